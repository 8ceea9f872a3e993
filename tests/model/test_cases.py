"""The committed cases match their generator and replay through the model."""

import subprocess
import sys
from pathlib import Path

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
    assert len(committed) == 31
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
                                  "k_change"])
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
