#!/usr/bin/env python3
"""Copies of the top and the tile, as cvu_top_m31 and cvu_tile_m31, with bit 7 of tile 7's sum_off register inverted."""

import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BIT = 7


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"mutate.py: '{old.strip()}' found {text.count(old)} times in {where}, expected once")
    return text.replace(old, new)


def mutant_tile(text, variant):
    # The register becomes sum_off_q, and the port sees its output with the bit inverted
    where = "rtl/tile/cvu_tile.sv"
    text = replace_once(text, "module cvu_tile\n", "module cvu_tile_m31\n", where)
    text = replace_once(text, "  localparam int SumHalf = SumBits / 2;\n",
                        "  localparam int SumHalf = SumBits / 2;\n\n"
                        "  logic [SumBits-1:0] sum_off_q;\n"
                        f"  assign sum_off = sum_off_q ^ (SumBits'(1) << {BIT});\n", where)
    text = replace_once(text, "      sum_off <= '0;\n", "      sum_off_q <= '0;\n", where)
    load = ("      if (last_flags[10]) begin\n"
            "        sum_off <= {offdiagonal_upper + SumHalf'(offdiagonal_carry), offdiagonal_lower};\n"
            "      end\n")
    loaded = load.replace("sum_off <=", "sum_off_q <=")

    # Synthesis turns the register's enable into a multiplexer that feeds back
    # its own output, so with the output inverted the register holds the
    # inverted value. The offset variant keeps the true value instead.
    if variant == "hold":
        loaded = loaded.replace("      end\n", "      end else begin\n        sum_off_q <= sum_off;\n      end\n")
    return replace_once(text, load, loaded, where)


def mutant_top(text):
    where = "rtl/top/cvu_top.sv"
    text = replace_once(text, "module cvu_top\n", "module cvu_top_m31\n", where)
    return replace_once(text, "  cvu_tile u_tile_7 (\n", "  cvu_tile_m31 u_tile_7 (\n", where)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=("hold", "offset"),
                        help="hold: the register's hold path reads the inverted output; offset: it does not")
    parser.add_argument("out", type=Path, help="folder of the copies")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    tile = mutant_tile((ROOT / "rtl/tile/cvu_tile.sv").read_text(), arguments.variant)
    (arguments.out / "cvu_tile_m31.sv").write_text(tile)
    top = mutant_top((ROOT / "rtl/top/cvu_top.sv").read_text())
    (arguments.out / "cvu_top_m31.sv").write_text(top)


if __name__ == "__main__":
    main()
