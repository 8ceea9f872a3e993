"""Tick sums, mu and delta against the formulas, written out entry by entry."""

import random

import numpy as np
import pytest

import cvu_model as model


def h(value):
    return ((value >> 16) & 0xFFFF) - (0x10000 if (value >> 31) & 1 else 0)


def sat(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def plain_results(before, after, x, k):
    s_dev = 0
    s_off = 0
    trace = 0
    for i in range(128):
        for j in range(128):
            s_dev += h(sat(x[i] * x[j] - before[i][j])) ** 2
            if i == j:
                trace += after[i][j]
            else:
                s_off += h(after[i][j]) ** 2
    if s_off == 0:
        delta = 32768
    else:
        delta = min(32768, (s_dev * 32768) // ((2 ** (k + 1) - 1) * s_off))
    return s_dev, s_off, trace, trace // 128, delta


@pytest.mark.parametrize("k", [0, 1, 3, 6, 10, 15])
def test_sums_and_delta(k):
    generator = random.Random(100 + k)
    core = model.Core()
    factor_loading = [generator.uniform(0.6, 0.95) for _ in range(128)]
    deltas = []
    for _ in range(6):
        market = generator.gauss(0.0, 1.0)
        x = [max(-32768, min(32767, round(6000.0 * (w * market + (1 - w * w) ** 0.5 * generator.gauss(0.0, 1.0)))))
             for w in factor_loading]
        before = core.c.tolist()
        core.tick(x, k)
        expected = plain_results(before, core.c.tolist(), x, k)
        assert (core.s_dev, core.s_off, core.trace, core.mu, core.delta) == expected
        deltas.append(core.delta)
    if k == 0:
        assert max(deltas) == 32768
    if k == 3:
        assert min(deltas) < 32768


def test_delta_division():
    assert model.shrinkage(1, 2, 0) == 16384
    assert model.shrinkage(1, 1, 1) == 10922
    assert model.shrinkage(3, 1, 1) == 32768
    assert model.shrinkage(70000, 1, 15) == 32768
    assert model.shrinkage(1, 1, 15) == 0
    assert model.shrinkage(5, 0, 4) == 32768


def test_zero_off_diagonal_sum():
    # Products of returns of one sign stay at or above zero, so the upper halves are 0
    core = model.Core()
    generator = random.Random(2)
    deviations = []
    for sign in (1, -1, 1):
        core.tick([sign * generator.randint(0, 100) for _ in range(128)], 2)
        assert core.s_off == 0
        assert core.delta == 32768
        deviations.append(core.s_dev)
    assert max(deviations) > 0


def test_small_negative_entry_counts():
    # The upper half of -1 is -1, so a small negative entry adds 1 to S_off
    x = [0] * 128
    x[0] = 1
    x[1] = -1
    core = model.Core()
    core.tick(x, 0)
    assert core.s_off == 2
    assert core.s_dev == 2


def test_deviation_saturates():
    # Unreachable from reset, but it fixes the saturation at the 32-bit limit
    core = model.Core()
    core.c[0, 0] = -(1 << 31)
    x = [0] * 128
    x[0] = -32768
    core.tick(x, 1)
    assert core.s_dev == 32767**2


def test_tile_terms_add_up():
    # The tiles' accumulators, term by term in sweep order, give the tick's sums
    generator = random.Random(7)
    core = model.Core()
    for _ in range(2):
        core.tick([generator.randint(-20000, 20000) for _ in range(128)], 2)
        terms = [model.sweep_terms(array) for array in
                 (core.deviation_squares, core.offdiagonal_squares, core.trace_terms)]
        assert terms[0].shape == (8, 512)
        assert int(terms[0].sum()) & model.MASK48 == core.s_dev
        assert int(terms[1].sum()) & model.MASK48 == core.s_off
        assert int(terms[2].sum()) == core.trace

        # Row 16t + 15, columns 124 to 127 are a tile's last term
        for tile in range(8):
            row = 16 * tile + 15
            assert terms[0][tile, -1] == core.deviation_squares[row, 124:].sum()
            assert terms[2][tile, -1] == (core.c[127, 127] if tile == 7 else 0)


def test_last_carry():
    terms = np.array([[0xFFFFFF, 1], [0xFFFFFE, 1], [1 << 24, 1 << 24], [0x800000, 0x1800000]])
    assert model.last_carry(terms, 24).tolist() == [1, 0, 0, 1]
    assert model.last_carry(np.array([[0x3FFFF, 0, 1]]), 18).tolist() == [1]
