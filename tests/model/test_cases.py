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
    assert len(committed) == 27
    for name in committed:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


@pytest.mark.parametrize("name", ["workload", "delta_step", "k0", "k15", "k14", "min_returns", "small", "post_mbist"])
def test_case_replays(name):
    info = hex_lines(CASES / f"{name}.info.hex")
    k, ticks = info[0], info[1]
    deltas = info[2:2 + ticks]
    mus = info[2 + ticks:]
    assert len(mus) == ticks

    beats = hex_lines(CASES / f"{name}.ticks.hex")
    assert len(beats) == 16 * ticks

    # The bench opens with one beat that carries in_last, which the block discards
    framer = model.Framer()
    assert framer.beat(0, True) is None
    core = model.Core()
    snaps = {int(path.name.split("_")[-1].split(".")[0]): path for path in CASES.glob(f"{name}.snap_*.hex")}
    assert snaps
    if 0 in snaps:
        assert set(hex_lines(snaps[0])) == {0}
    for number in range(1, ticks + 1):
        for b in range(16):
            returns = framer.beat(beats[16 * (number - 1) + b], b == 15)
        core.tick(returns, k)
        assert (core.delta, core.mu) == (deltas[number - 1], mus[number - 1])
        if number in snaps:
            lines = snaps[number].read_text().splitlines()
            assert len(lines) == 4096 and all(len(line) == 32 for line in lines)
            assert [int(line, 16) for line in lines] == core.snapshot_beats()
    assert framer.errors == 0
