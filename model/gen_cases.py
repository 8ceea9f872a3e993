#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases from fixed seeds."""

import argparse
import math
import random
from collections import namedtuple
from pathlib import Path

import numpy as np

import cvu_model as model

LOW = -(1 << 15)
HIGH = (1 << 15) - 1


def clip(value):
    return max(LOW, min(HIGH, round(value)))


def market_returns(generator, volatility, loading, scale=1.0):
    """One tick of returns from a market factor, four sector factors and noise."""
    market = generator.gauss(0.0, 1.0)
    sectors = [generator.gauss(0.0, 1.0) for _ in range(4)]
    returns = []
    for asset in range(model.ASSETS):
        common = loading[asset] * (0.8 * market + 0.6 * sectors[asset % 4])
        own = math.sqrt(1.0 - loading[asset] ** 2) * generator.gauss(0.0, 1.0)
        returns.append(clip(scale * volatility[asset] * (common + own)))
    return returns


def market(seed, ticks, scale=1.0):
    generator = random.Random(seed)
    volatility = [generator.uniform(1500.0, 9000.0) for _ in range(model.ASSETS)]
    loading = [generator.uniform(0.55, 0.95) for _ in range(model.ASSETS)]
    return [market_returns(generator, volatility, loading, scale) for _ in range(ticks)]


def delta_step(seed):
    # A quiet third tick after two alike ones drops delta from near 1 to under 0.1
    generator = random.Random(seed)
    base = [clip(generator.gauss(0.0, 6000.0)) for _ in range(model.ASSETS)]
    nearby = [clip(x + generator.gauss(0.0, 300.0)) for x in base]
    quiet = [clip(generator.gauss(0.0, 200.0)) for _ in range(model.ASSETS)]
    return [base, nearby, quiet]


def small(seed):
    # One sign per tick keeps every product, and so every entry, at or above zero
    generator = random.Random(seed)
    signs = [1, -1, 1]
    return [[sign * generator.randint(0, 100) for _ in range(model.ASSETS)] for sign in signs]


def settling(seed):
    # Two alike ticks of positive returns, then a third at 0.68 times the first,
    # where C has come to 7/16 of p and so most d fall between 0 and 2^16
    generator = random.Random(seed)
    base = [generator.uniform(100.0, 1500.0) for _ in range(model.ASSETS)]
    return [[clip(scale * x * (1.0 + generator.gauss(0.0, 0.02))) for x in base] for scale in (1.0, 1.0, 0.68)]


def nearby_pair(seed):
    # The second tick stays close to the first, so delta falls well below 1.0 after it
    generator = random.Random(seed)
    base = [clip(generator.gauss(0.0, 6000.0)) for _ in range(model.ASSETS)]
    return [base, [clip(x + generator.gauss(0.0, 600.0)) for x in base]]


# Assets that meet in the last entry group of some tile: row 16t+15 and columns 124 to 127
LAST_GROUP_ASSETS = sorted({model.TILE_ROWS * tile + model.TILE_ROWS - 1 for tile in range(model.TILES)}
                           | set(range(model.ASSETS - model.LANES, model.ASSETS)))


def large_last_group(seed, ticks):
    # Returns of about 16,000 to 26,000 on those assets make the squares of each
    # tile's last add large enough to carry out of the lower half
    generator = random.Random(seed)
    returns = market(seed, ticks)
    size = {asset: generator.choice((-1, 1)) * generator.uniform(15600.0, 26000.0) for asset in LAST_GROUP_ASSETS}
    for tick in returns:
        for asset in LAST_GROUP_ASSETS:
            tick[asset] = clip(size[asset] * (1.0 + generator.gauss(0.0, 0.05)))
    return returns


CASES = [
    # name, k of each tick, returns, snapshots after these ticks
    ("workload", [5] * 12, market(5101, 12), [12]),
    ("delta_step", [3] * 3, delta_step(5102), [0, 2, 3]),
    ("k0", [0] * 2, market(5103, 2), [1, 2]),
    ("k15", [15] * 4, market(5104, 4), [4]),
    ("k14", [14] * 3, market(5107, 3, 0.1), [3]),
    ("min_returns", [1] * 3, [[LOW] * model.ASSETS] * 3, [3]),
    ("small", [2] * 3, small(5106), [3]),
    ("post_mbist", [2] * 3, settling(5111), [3]),
    ("k_change", [3, 9], nearby_pair(5120), [1, 2]),
    ("sum_carry", [1] * 4, large_last_group(5258, 4), [4]),
]


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def deviation_squares(core, returns):
    x = np.asarray(returns, dtype=np.int64)
    deviation = model.high_half(model.saturate32(np.outer(x, x) - core.c))
    return deviation * deviation


def tile_lane_sums(array):
    # Sum over the entries of each tile t and lane l
    tiles = model.ASSETS // model.TILE_ROWS
    blocks = array.reshape(tiles, model.TILE_ROWS, model.ASSETS // model.LANES, model.LANES)
    return blocks.sum(axis=(1, 2))


def deviation_bit_changes(core, squares, k):
    # Tiles and lanes whose deviation squares, each with bit 0 inverted, change delta
    changes = tile_lane_sums((squares ^ 1) - squares)
    return {(tile, lane) for (tile, lane), change in np.ndenumerate(changes)
            if model.shrinkage(core.s_dev + int(change), core.s_off, k) != core.delta}


def scaler_bit_changes(core):
    # Scaler lanes and product bits (0 to 14) where a bit stuck at 1 changes the snapshot
    product = core.c * (model.ONE - core.delta)
    addend = np.where(model.DIAGONAL, core.delta * core.mu, 0) + model.HALF
    scaled = (product + addend) >> 15
    changes = set()
    for bit in range(15):
        changed = ((product | (1 << bit)) + addend) >> 15 != scaled
        changes |= {(lane, bit) for lane in range(model.LANES) if changed[:, lane::model.LANES].any()}
    return changes


def late_k_results(ticks, ks, late_entries):
    # Mu after tick 1 and the snapshot after tick 2 when the last updates of
    # every lane in tick 1 take the k of tick 2
    first = model.Core()
    first.tick(ticks[0], ks[0])
    second = model.Core()
    second.tick(ticks[0], ks[1])
    core = model.Core()
    core.c = np.where(model.ORDER >= model.UPDATES_PER_TICK - late_entries, second.c, first.c)
    core.steps = first.steps
    mu = int(np.trace(core.c)) >> 7
    core.tick(ticks[1], ks[1])
    return mu, core.snapshot_beats()


SUMS = (("S_dev", model.SUM_SPLIT), ("S_off", model.SUM_SPLIT), ("trace", model.TRACE_SPLIT))


def carry_faults(results, ks, tiles):
    # Sums whose last carry, in the given tiles, changes delta or mu when it is
    # dropped, or when it is moved into the next tick
    seen = set()
    for index, (name, split) in enumerate(SUMS):
        dropped = [int(result.carries[index][tiles].sum()) << split for result in results]
        moved = [now - before for now, before in zip(dropped, [0] + dropped[:-1])]
        for fault, changes in (("dropped", dropped), ("moved", moved)):
            for result, change, k in zip(results, changes, ks):
                sums = [result.s_dev, result.s_off, result.trace]
                sums[index] -= change
                delta = model.shrinkage(sums[0] & model.MASK48, sums[1] & model.MASK48, k)
                if delta != result.delta or sums[2] >> 7 != result.mu:
                    seen.add((name, fault))
    return seen


Result = namedtuple("Result", "s_dev s_off trace delta mu carries")


def run_case(name, ks, ticks, snapshots, folder):
    core = model.Core()
    results = []
    snaps = {}
    sensitivity = {"deviation": set(), "scaler": set()}
    if 0 in snapshots:
        snaps[0] = core.snapshot_beats()
    for number, (returns, k) in enumerate(zip(ticks, ks), start=1):
        squares = deviation_squares(core, returns)
        core.tick(returns, k)
        sensitivity["deviation"] |= deviation_bit_changes(core, squares, k)
        results.append(Result(core.s_dev, core.s_off, core.trace, core.delta, core.mu, core.tile_carries()))
        if number in snapshots:
            snaps[number] = core.snapshot_beats()
            sensitivity["scaler"] |= scaler_bit_changes(core)

    beats = [beat for returns in ticks for beat in model.tick_beats(returns)]
    deltas = [result.delta for result in results]
    mus = [result.mu & model.MASK32 for result in results]
    write_lines(folder / f"{name}.ticks.hex", beats, 32)
    write_lines(folder / f"{name}.info.hex", [len(ticks)] + ks + deltas + mus, 8)
    for number, snap in snaps.items():
        write_lines(folder / f"{name}.snap_{number}.hex", snap, 32)
    return results, sensitivity, snaps


def check(name, ks, ticks, results, sensitivity, snaps):
    # Each case must show the condition it was written for
    assert len(ks) == len(ticks)
    if name == "k0":
        assert results[0].delta == model.ONE, "k0 tick 1 must clamp delta"
    if name == "small":
        assert all(result.s_off == 0 and result.delta == model.ONE for result in results), "small must keep S_off at 0"
    if name == "delta_step":
        assert results[2].delta != results[1].delta, "delta_step must change delta on tick 3"
    if name == "k14":
        # Delta must stay below 1.0, or the snapshot hides the rounding of every entry
        assert results[2].delta < model.ONE // 8, "k14 tick 3 must keep delta low"
    if name == "min_returns":
        assert all(result.s_off > 0 for result in results)
    if name == "post_mbist":
        # Low bits of the squares reach an output only through delta, and low
        # product bits of the scaler only through the rounding of a diagonal entry
        assert all(result.delta < model.ONE for result in results[1:]), "post_mbist must not clamp delta"
        assert len(sensitivity["deviation"]) == 32, "post_mbist delta must show bit 0 of every tile and lane"
        assert (1, 6) in sensitivity["scaler"], "post_mbist snapshot must show bit 6 of scaler lane 1"
    if name == "k_change":
        # The last entries of tick 1 reach mu through entry (127, 127), and the
        # snapshot after tick 2 only while delta stays below 1.0
        assert ks[0] != ks[1] and results[1].delta < model.ONE, "k_change must change k and keep delta low"
        mu, snap = late_k_results(ticks, ks, 4)
        assert mu != results[0].mu, "k_change mu must show a late k in tick 1"
        assert snap != snaps[2], "k_change snapshot must show a late k in tick 1"
    if name == "sum_carry":
        # A lost or moved last carry must show in delta or mu, for every sum,
        # and for S_dev and S_off also from tile 0 alone
        faults = {(sum_name, fault) for sum_name, _ in SUMS for fault in ("dropped", "moved")}
        assert carry_faults(results, ks, slice(None)) == faults, "sum_carry must show every last carry fault"
        tile_faults = {fault for fault in faults if fault[0] != "trace"}
        assert carry_faults(results, ks, slice(0, 1)) >= tile_faults, "sum_carry must show tile 0's last carries"


def carry_report(results):
    lines = []
    for number, result in enumerate(results, start=1):
        parts = []
        for (name, _), carries in zip(SUMS, result.carries):
            tiles = " ".join(str(tile) for tile in np.flatnonzero(carries)) or "none"
            parts.append(f"{name} in {tiles}")
        lines.append(f"  tick {number}, last add carries: " + ", ".join(parts))
    return lines


def main():
    default = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=default, help="output folder")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, ks, ticks, snapshots in CASES:
        results, sensitivity, snaps = run_case(name, ks, ticks, snapshots, arguments.out)
        check(name, ks, ticks, results, sensitivity, snaps)
        deltas = " ".join(str(result.delta) for result in results)
        k_text = str(ks[0]) if len(set(ks)) == 1 else " then ".join(str(k) for k in ks)
        print(f"{name}: k {k_text}, {len(ticks)} ticks, delta {deltas}, "
              f"square bit 0 seen in {len(sensitivity['deviation'])} of 32 tile lanes, "
              f"{len(sensitivity['scaler'])} scaler lane bits seen")
        if name == "sum_carry":
            print("\n".join(carry_report(results)))


if __name__ == "__main__":
    main()
