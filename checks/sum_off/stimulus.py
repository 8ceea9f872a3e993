#!/usr/bin/env python3
"""Ticks whose DELTA moves when tile 7's S_off moves by 128, with the model's results."""

import argparse
import copy
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import cvu_model as model  # noqa: E402

K = 3
SEED = 6082
TILE = 7
BIT = 7
LOW = -(1 << 15)
HIGH = (1 << 15) - 1

# After a clamped first tick, tile 7's sum with bit 7 clear on tick 2 and set on tick 3
WANTED_BITS = (0, 1)
TUNED_ASSET = 0
TUNE_RANGE = 3000


def clip(value):
    return max(LOW, min(HIGH, round(value)))


def tile_sum(core):
    rows = slice(TILE * model.TILE_ROWS, (TILE + 1) * model.TILE_ROWS)
    return int(core.offdiagonal_squares[rows].sum()) & model.MASK48


def offset_delta(core, k):
    """DELTA with bit 7 of tile 7's S_off inverted."""
    own = tile_sum(core)
    s_off = (core.s_off - own + (own ^ (1 << BIT))) & model.MASK48
    return model.shrinkage(core.s_dev, s_off, k)


def tuned_tick(core, returns, wanted_bit):
    # Step one return away from its drawn value until the tick lands on a
    # rounding boundary of the divide with the wanted bit in tile 7's sum
    for step in range(2 * TUNE_RANGE + 1):
        change = (step + 1) // 2 * (1 if step % 2 else -1)
        trial = list(returns)
        trial[TUNED_ASSET] = clip(returns[TUNED_ASSET] + change)
        after = copy.deepcopy(core)
        after.tick(trial, K)
        if (after.delta < model.ONE and offset_delta(after, K) != after.delta
                and (tile_sum(after) >> BIT) & 1 == wanted_bit):
            return trial
    raise SystemExit(f"stimulus.py: no return within {TUNE_RANGE} of the drawn one puts the tick on a boundary")


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for ticks.hex and expect.hex")
    arguments = parser.parse_args()

    # Returns
    generator = random.Random(SEED)
    base = [clip(generator.gauss(0.0, 6000.0)) for _ in range(model.ASSETS)]
    core = model.Core()
    ticks = [base]
    core.tick(base, K)
    results = [(core.delta, offset_delta(core, K), core.mu, tile_sum(core))]
    for wanted_bit in WANTED_BITS:
        nearby = [clip(x + generator.gauss(0.0, 300.0)) for x in base]
        returns = tuned_tick(core, nearby, wanted_bit)
        core.tick(returns, K)
        ticks.append(returns)
        results.append((core.delta, offset_delta(core, K), core.mu, tile_sum(core)))

    # The snapshot after the last tick, as the sum of its beats
    snapshot_sum = sum(core.snapshot_beats()) & model.MASK128

    arguments.out.mkdir(parents=True, exist_ok=True)
    beats = [beat for returns in ticks for beat in model.tick_beats(returns)]
    write_lines(arguments.out / "ticks.hex", beats, 32)
    expected = [len(ticks), K] + [delta for delta, _, _, _ in results] \
        + [mu & model.MASK32 for _, _, mu, _ in results] + [snapshot_sum]
    write_lines(arguments.out / "expect.hex", expected, 32)

    for number, (delta, moved, mu, own) in enumerate(results, start=1):
        print(f"tick {number}: DELTA {delta}, {moved} with S_off moved by 128, "
              f"MU {mu}, tile {TILE} sum {own} (bit {BIT} {(own >> BIT) & 1})")


if __name__ == "__main__":
    main()
