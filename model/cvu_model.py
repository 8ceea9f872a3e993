"""Bit-exact reference model of bilge-cvu."""

import numpy as np

# Sizes
ASSETS = 128
TILE_ROWS = 16
LANES = 4
BEATS_PER_TICK = 16
RETURNS_PER_BEAT = 8
ENTRIES_PER_BEAT = 4
SNAPSHOT_BEATS = ASSETS * ASSETS // ENTRIES_PER_BEAT
UPDATES_PER_TICK = TILE_ROWS * ASSETS // LANES

# Number formats
ONE = 1 << 15
HALF = 1 << 14
MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK128 = (1 << 128) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(array):
    return ((array + (1 << 31)) & MASK32) - (1 << 31)


# Dither generators

LFSR_PERIOD = (1 << 16) - 1


def lfsr_seed(lane):
    return 0xACE1 ^ (lane * 0x1111)


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1
    return ((state << 1) & MASK16) | feedback


def lfsr_sequence(seed, length):
    states = [seed]
    while len(states) < length:
        states.append(lfsr_step(states[-1]))
    return states


# One full period per lane, so the state after n steps is STATES[lane, n % period]
STATES = np.array([lfsr_sequence(lfsr_seed(lane), LFSR_PERIOD) for lane in range(LANES)], dtype=np.int64)

# Lane of each column, and the position of each entry in its lane's order within a tick
LANE = np.arange(ASSETS) % LANES
ORDER = (np.arange(ASSETS) % TILE_ROWS)[:, None] * (ASSETS // LANES) + (np.arange(ASSETS) // LANES)[None, :]

DIAGONAL = np.eye(ASSETS, dtype=bool)


def high_half(array):
    return array >> 16


def saturate32(array):
    return np.clip(array, -(1 << 31), (1 << 31) - 1)


def shrinkage(s_dev, s_off, k):
    if s_off == 0:
        return ONE
    return min(ONE, (s_dev << 15) // (((1 << (k + 1)) - 1) * s_off))


# Tile accumulators
# Each tile adds one term a cycle, the sum over its lanes of one row and column
# group, in sweep order. The speed grade splits the accumulators into halves
# and carries between them one cycle late, so the carry of the last add is the
# one that has to be resolved after the sweep.
TILES = ASSETS // TILE_ROWS
SUM_SPLIT = 24
TRACE_SPLIT = 18


def sweep_terms(entries):
    """Terms of each tile's accumulator in sweep order, one row per tile."""
    groups = entries.reshape(TILES, TILE_ROWS, ASSETS // LANES, LANES).sum(axis=3)
    return groups.reshape(TILES, UPDATES_PER_TICK)


def last_carry(terms, split):
    """Carry out of bit split - 1 on the last add of each row of terms."""
    mask = (1 << split) - 1
    before = terms[:, :-1].sum(axis=1)
    return ((before & mask) + (terms[:, -1] & mask)) >> split


class Core:
    """Covariance state, dither generators and the per-tick results of the core domain."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.c = np.zeros((ASSETS, ASSETS), dtype=np.int64)
        self.steps = 0
        self.ticks = 0
        self.delta = 0
        self.mu = 0
        self.s_dev = 0
        self.s_off = 0
        self.trace = 0

    def dither(self, k):
        index = (self.steps + ORDER) % LFSR_PERIOD
        return STATES[LANE[None, :], index] & ((1 << k) - 1)

    def tick(self, returns, k):
        x = np.asarray(returns, dtype=np.int64)
        assert x.shape == (ASSETS,) and x.min() >= -(1 << 15) and x.max() < (1 << 15)
        assert 0 <= k <= 15

        # Update
        p = np.outer(x, x)
        d = p - self.c
        if k == 0:
            c_new = p
        else:
            c_new = wrap32(self.c + ((d + self.dither(k)) >> k))
        self.steps += UPDATES_PER_TICK

        # Sums, with each entry's terms kept for the tiles' accumulators
        h_dev = high_half(saturate32(d))
        h_off = np.where(DIAGONAL, 0, high_half(c_new))
        self.deviation_squares = h_dev * h_dev
        self.offdiagonal_squares = h_off * h_off
        self.trace_terms = np.where(DIAGONAL, c_new, 0)
        self.s_dev = int(np.sum(self.deviation_squares)) & MASK48
        self.s_off = int(np.sum(self.offdiagonal_squares)) & MASK48
        self.trace = int(np.sum(self.trace_terms))

        # Shrinkage target and intensity
        self.mu = self.trace >> 7
        self.delta = shrinkage(self.s_dev, self.s_off, k)

        self.c = c_new
        self.ticks = (self.ticks + 1) & MASK32

    def tile_carries(self):
        """Carry out of each tile's lower half on the last add of the sweep (S_dev, S_off, trace)."""
        return (last_carry(sweep_terms(self.deviation_squares), SUM_SPLIT),
                last_carry(sweep_terms(self.offdiagonal_squares), SUM_SPLIT),
                last_carry(sweep_terms(self.trace_terms), TRACE_SPLIT))

    def snapshot_entries(self):
        target = np.where(DIAGONAL, self.delta * self.mu, 0)
        return ((ONE - self.delta) * self.c + target + HALF) >> 15

    def snapshot_beats(self):
        entries = self.snapshot_entries().reshape(-1).tolist()
        beats = []
        for n in range(SNAPSHOT_BEATS):
            beat = 0
            for e in range(ENTRIES_PER_BEAT):
                beat |= (entries[ENTRIES_PER_BEAT * n + e] & MASK32) << (32 * e)
            beats.append(beat)
        return beats


# Ingress beats

def tick_beats(returns):
    beats = []
    for b in range(BEATS_PER_TICK):
        beat = 0
        for e in range(RETURNS_PER_BEAT):
            beat |= (int(returns[RETURNS_PER_BEAT * b + e]) & MASK16) << (16 * e)
        beats.append(beat)
    return beats


def beat_returns(beat):
    return [signed(beat >> (16 * e), 16) for e in range(RETURNS_PER_BEAT)]


class Framer:
    """Turns accepted ingress beats into ticks and counts framing errors."""

    def __init__(self):
        self.errors = 0
        self.reset()

    def reset(self):
        self.discarding = True
        self.beats = []

    def beat(self, data, last):
        if self.discarding:
            self.discarding = not last
            return None

        self.beats.append(data & MASK128)
        if len(self.beats) < BEATS_PER_TICK and not last:
            return None

        beats = self.beats
        self.beats = []
        if len(beats) == BEATS_PER_TICK and last:
            return [x for beat in beats for x in beat_returns(beat)]

        # Short and long ticks are dropped, a long one with its beats up to the next in_last
        self.errors += 1
        self.discarding = not last
        return None


# AXI4-Lite registers

OKAY = 0
SLVERR = 2

ID = 0x000
CTRL = 0x004
COMMAND = 0x008
STATUS = 0x00C
TICK_COUNT = 0x010
DELTA = 0x014
MU = 0x018
MBIST_FAIL0 = 0x020
MBIST_FAIL1 = 0x024
MBIST_FAIL2 = 0x028

ID_VALUE = 0x43565501
CTRL_RESET = 0x6

SNAPSHOT = 1 << 0
MBIST_START = 1 << 1

FRAME_ERR = 1 << 0
SNAP_ABORT = 1 << 1
SNAP_BUSY = 1 << 2
MBIST_BUSY = 1 << 3
MBIST_DONE = 1 << 4
MBIST_FAIL = 1 << 5
CORE_RESET = 1 << 6

READABLE = {ID, CTRL, COMMAND, STATUS, TICK_COUNT, DELTA, MU, MBIST_FAIL0, MBIST_FAIL1, MBIST_FAIL2}
CORE_REGISTERS = {TICK_COUNT, DELTA, MU}
READ_ONLY = {ID, TICK_COUNT, DELTA, MU, MBIST_FAIL0, MBIST_FAIL1, MBIST_FAIL2}


def strobe_mask(strobe):
    return sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)


class Registers:
    """Register file seen at the AXI4-Lite slave, one accepted write and read per cycle.

    The core side is given by core (ticks, delta, mu), core_in_reset and
    mbist_mode. Accepted commands are counted in snapshot_requests and
    mbist_starts for the caller to act on.
    """

    def __init__(self, core=None):
        self.core = core if core is not None else Core()
        self.core_in_reset = False
        self.mbist_mode = False
        self.snap_busy = False
        self.mbist_busy = False
        self.snapshot_requests = 0
        self.mbist_starts = 0
        self.axi_reset()

    def axi_reset(self):
        self.ctrl = CTRL_RESET
        self.sticky = 0
        self.mbist_done = False
        self.fail_flags = 0

    @property
    def k(self):
        return self.ctrl & 0xF

    def status(self):
        value = self.sticky
        value |= SNAP_BUSY if self.snap_busy else 0
        value |= MBIST_BUSY if self.mbist_busy else 0
        value |= MBIST_DONE if self.mbist_done else 0
        value |= MBIST_FAIL if self.fail_flags else 0
        value |= CORE_RESET if self.core_in_reset else 0
        return value

    def value(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return self.status()
        if address == TICK_COUNT:
            return self.core.ticks
        if address == DELTA:
            return self.core.delta
        if address == MU:
            return self.core.mu & MASK32
        if address in (MBIST_FAIL0, MBIST_FAIL1, MBIST_FAIL2):
            return (self.fail_flags >> (32 * ((address - MBIST_FAIL0) // 4))) & MASK32
        return 0

    def read_response(self, address):
        address &= 0xFFC
        if address not in READABLE:
            return SLVERR, 0
        if address in CORE_REGISTERS and self.core_in_reset:
            return SLVERR, 0
        return OKAY, self.value(address)

    def write_response(self, address, data, strobe):
        address &= 0xFFC
        written = data & strobe_mask(strobe)
        if address not in READABLE or address in READ_ONLY:
            return SLVERR

        if address == CTRL:
            self.ctrl = (self.ctrl & ~strobe_mask(strobe) | written) & 0xF
            return OKAY

        if address == STATUS:
            self.sticky &= ~(written & (FRAME_ERR | SNAP_ABORT))
            return OKAY

        # COMMAND, where a clear byte 0 strobe leaves no command
        command = written & (SNAPSHOT | MBIST_START)
        if command == SNAPSHOT | MBIST_START:
            return SLVERR
        if command == SNAPSHOT:
            if self.core_in_reset or self.mbist_mode or self.snap_busy:
                return SLVERR
            self.snap_busy = True
            self.snapshot_requests += 1
        if command == MBIST_START:
            if self.core_in_reset or not self.mbist_mode or self.mbist_busy:
                return SLVERR
            self.mbist_busy = True
            self.mbist_done = False
            self.fail_flags = 0
            self.mbist_starts += 1
        return OKAY

    def cycle(self, write=None, read=None, frame_error=False, snapshot_abort=False):
        """One axi_clk cycle: the read sees the state before the write, and events win over a clear."""
        read_result = self.read_response(read) if read is not None else None
        write_result = self.write_response(*write) if write is not None else None
        if frame_error:
            self.sticky |= FRAME_ERR
        if snapshot_abort:
            self.sticky |= SNAP_ABORT
        return write_result, read_result

    def write(self, address, data, strobe=0xF):
        return self.cycle(write=(address, data, strobe))[0]

    def read(self, address):
        return self.cycle(read=address)[1]

    # Core-side events

    def snapshot_end(self):
        self.snap_busy = False

    def mbist_end(self, flags):
        self.mbist_busy = False
        self.mbist_done = True
        self.fail_flags = flags & ((1 << 72) - 1)

    def assert_core_reset(self):
        if self.snap_busy:
            self.sticky |= SNAP_ABORT
        self.core_in_reset = True
        self.snap_busy = False
        self.mbist_busy = False
        self.core.reset()

    def release_core_reset(self):
        self.core_in_reset = False
