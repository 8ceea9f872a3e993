#!/usr/bin/env python3
"""Coupling of the top's nets that run over the tiles, from the routed DEF and its SPEF."""

import argparse
import re
import sys
from collections import defaultdict

TILE_WIDTH = 132.408
TILE_HEIGHT = 88.29
# A top wire that only reaches onto a tile pin stays within a few um of the pin edge
LEAST_LENGTH = 5.0


def tiles_and_routes(def_path):
    """Tile boxes in um, and for each net the wire length over a tile per layer."""
    scale = 1000.0
    boxes = []
    over = defaultdict(lambda: defaultdict(float))
    section = None
    net = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END"):
                section = None
            elif section == "components" and " cvu_tile " in line:
                x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line).groups()
                x, y = float(x) / scale, float(y) / scale
                boxes.append((x, y, x + TILE_WIDTH, y + TILE_HEIGHT))
            elif section == "nets":
                if line.startswith("    - ") or line.startswith("- "):
                    net = line.split()[1].replace("\\", "")
                routed = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
                if not routed or net is None:
                    continue
                layer, rest = routed.groups()
                points = []
                last = None
                for px, py in point.findall(rest):
                    x = last[0] if px == "*" else float(px) / scale
                    y = last[1] if py == "*" else float(py) / scale
                    last = (x, y)
                    points.append(last)
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    for left, bottom, right, top in boxes:
                        if x0 == x1 and left < x0 < right:
                            low, high = max(min(y0, y1), bottom), min(max(y0, y1), top)
                            if high > low:
                                over[net][layer] += high - low
                        elif y0 == y1 and bottom < y0 < top:
                            low, high = max(min(x0, x1), left), min(max(x0, x1), right)
                            if high > low:
                                over[net][layer] += high - low
    return boxes, over


def coupling(spef_path, wanted):
    """Total and coupling capacitance (fF) of the wanted nets."""
    names = {}
    figures = {}
    net = None
    in_caps = False
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2 and net is None \
                    and not line.startswith("*D_NET"):
                names[fields[0]] = fields[1].replace("\\", "")
                continue
            if fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = name if name in wanted else ""
                if net:
                    figures[net] = [float(fields[2]) * 1000.0, 0.0]
                in_caps = False
            elif fields[0] == "*CAP":
                in_caps = True
            elif fields[0] in ("*RES", "*CONN", "*END"):
                in_caps = False
                if fields[0] == "*END":
                    net = ""
            elif in_caps and net and len(fields) == 4:
                figures[net][1] += float(fields[3]) * 1000.0
    return figures


def scale_coupling(spef_path, factor, out_path):
    """Copy the SPEF with every coupling capacitance scaled, and each net's total to match."""
    with open(spef_path) as source, open(out_path, "w") as target:
        block = []
        in_caps = False
        for line in source:
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                block = [line]
                added = 0.0
                in_caps = False
                continue
            if block:
                if fields and fields[0] == "*CAP":
                    in_caps = True
                elif fields and fields[0] in ("*RES", "*CONN", "*END"):
                    in_caps = False
                if in_caps and len(fields) == 4:
                    value = float(fields[3])
                    added += value * (factor - 1.0)
                    line = f"{fields[0]} {fields[1]} {fields[2]} {value * factor:.6g}\n"
                block.append(line)
                if fields and fields[0] == "*END":
                    head = block[0].split()
                    block[0] = f"{head[0]} {head[1]} {float(head[2]) + added:.6g}\n"
                    target.writelines(block)
                    block = []
                continue
            target.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, help="also write a SPEF with the coupling scaled by this")
    parser.add_argument("--scaled-spef")
    arguments = parser.parse_args()

    if arguments.scale is not None:
        scale_coupling(arguments.spef, arguments.scale, arguments.scaled_spef)

    boxes, reaching = tiles_and_routes(arguments.def_path)
    over = {net: layers for net, layers in reaching.items() if sum(layers.values()) >= LEAST_LENGTH}
    if len(boxes) != 8:
        sys.exit(f"FAIL  coupling: {len(boxes)} tile instances in {arguments.def_path}, expected 8")
    figures = coupling(arguments.spef, set(reaching))
    reach_shares = sorted(coupled / total for total, coupled in figures.values() if total)
    missing = [net for net in over if net not in figures]
    rows = []
    for net, layers in over.items():
        if net not in figures:
            continue
        total, coupled = figures[net]
        rows.append((coupled / total if total else 0.0, net, total, coupled, sum(layers.values()),
                     ",".join(sorted(layers))))
    rows.sort(reverse=True)
    shares = sorted(row[0] for row in rows)
    upper = sorted(row[0] for row in rows if "M6" in row[5] or "M7" in row[5])
    lines = [f"{len(reach_shares)} nets enter the tiles' outline; coupling share of total capacitance: "
             f"median {reach_shares[len(reach_shares) // 2]:.1%}, "
             f"90th percentile {reach_shares[int(len(reach_shares) * 0.9)]:.1%}",
             f"{len(rows)} nets run at least {LEAST_LENGTH:g} um over the tiles; coupling share of total capacitance: "
             f"median {shares[len(shares) // 2]:.1%}, 90th percentile {shares[int(len(shares) * 0.9)]:.1%}, "
             f"largest {shares[-1]:.1%}",
             f"{len(upper)} of them on M6 or M7 (row chains in the bands, south pins): "
             f"median {upper[len(upper) // 2]:.1%}, largest {upper[-1]:.1%}",
             f"{'net':40} {'share':>6} {'total fF':>9} {'coupled fF':>10} {'um over tiles':>13} layers"]
    for share, net, total, coupled, length, layers in rows[:40]:
        lines.append(f"{net:40} {share:6.1%} {total:9.2f} {coupled:10.2f} {length:13.1f} {layers}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if missing:
        print(f"FAIL  coupling: {len(missing)} nets over the tiles have no parasitics, e.g. {missing[:3]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
