"""The committed cases match their generator and replay through the model."""

import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import cvu_model as model

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def hex_lines(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert generated == committed
    assert len(committed) == 34
    for name in committed:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def replay(name):
    """Ticks of a committed case through the framer and the model, with the case's info."""
    info = hex_lines(CASES / f"{name}.info.hex")
    ticks = info[0]
    assert len(info) == 1 + 3 * ticks
    ks = info[1:1 + ticks]
    deltas = info[1 + ticks:1 + 2 * ticks]
    mus = info[1 + 2 * ticks:]

    beats = hex_lines(CASES / f"{name}.ticks.hex")
    assert len(beats) == 16 * ticks

    # The bench opens with one beat that carries in_last, which the block discards
    framer = model.Framer()
    assert framer.beat(0, True) is None
    core = model.Core()
    yield 0, core
    for number in range(1, ticks + 1):
        for b in range(16):
            returns = framer.beat(beats[16 * (number - 1) + b], b == 15)
        core.tick(returns, ks[number - 1])
        assert (core.delta, core.mu) == (deltas[number - 1], mus[number - 1])
        yield number, core
    assert framer.errors == 0


@pytest.mark.parametrize("name", ["workload", "delta_step", "k0", "k15", "k14", "min_returns", "small", "post_mbist",
                                  "k_change", "sum_carry"])
def test_case_replays(name):
    snaps = {int(path.name.split("_")[-1].split(".")[0]): path for path in CASES.glob(f"{name}.snap_*.hex")}
    assert snaps
    if 0 in snaps:
        assert set(hex_lines(snaps[0])) == {0}
    for number, core in replay(name):
        if number in snaps and number > 0:
            lines = snaps[number].read_text().splitlines()
            assert len(lines) == 4096 and all(len(line) == 32 for line in lines)
            assert [int(line, 16) for line in lines] == core.snapshot_beats()


def test_k_change_changes_k():
    info = hex_lines(CASES / "k_change.info.hex")
    assert info[:3] == [2, 3, 9]


def test_sum_carry_carries_on_last_add():
    # Every sum must carry out of its lower half on the last add of some sweep.
    # The trace can do so only in tile 7, whose last entry (127, 127) is the
    # only diagonal entry that a tile adds last.
    seen = {"S_dev": set(), "S_off": set(), "trace": set()}
    for number, core in replay("sum_carry"):
        if number == 0:
            continue
        for name, carries in zip(seen, core.tile_carries()):
            seen[name] |= {(number, int(tile)) for tile in np.flatnonzero(carries)}
    print({name: sorted(ticks_tiles) for name, ticks_tiles in seen.items()})
    assert any(tile == 0 for _, tile in seen["S_dev"])
    assert any(tile == 0 for _, tile in seen["S_off"])
    assert seen["trace"] and all(tile == 7 for _, tile in seen["trace"])
