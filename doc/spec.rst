Specification
=============

bilge-cvu keeps the covariance matrix of 128 asset returns as an
exponentially weighted moving average and gives it out on request, shrunk
toward a scaled identity. Every tick brings one return per asset. The block
folds the products of the tick's returns into the 128 x 128 matrix, measures
how noisy the matrix still is, and turns that into a shrinkage intensity
delta. A snapshot then streams (1 - delta) C + delta mu I, where mu is the
mean variance. Shrinkage matters because an estimate of this size is noisy.
At ``k = 6`` the average spans about 127 ticks, no more than the number of
assets, so the raw matrix is close to singular.

The block is built as eight identical hardened tiles (``cvu_tile``, instances
``u_tile_0`` to ``u_tile_7``) and a top (``cvu_top``). Tile ``t`` owns rows
``16t`` to ``16t+15`` and updates them in place in its own memories. The top
feeds the tiles, reduces their sums into delta and mu, streams snapshots and
holds the AXI4-Lite registers. The kit is ASAP7 and the core clock is
1.0 GHz. What is seen at the ports and registers is specified in Interface,
which wins wherever this page differs. Figures marked planned are estimates
that the runs replace.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Return ``x``
     - signed Q1.15, 16 bits
     - zero-mean, as sent by the source
   * - Product ``p = x_i x_j``
     - signed Q2.30, 32 bits
     - exact, the largest is ``(-1)(-1) = 1.0``
   * - Entry ``C_ij``
     - signed Q2.30, 32 bits
     - two entries to a 64-bit memory word
   * - Difference ``d = p - C``
     - signed, 33 bits
     - kept in full for the update, saturated to 32 bits for the sums
   * - ``S_dev``, ``S_off``
     - unsigned, 48 bits
     - squares of the upper 16 bits, so the scale cancels in their ratio
   * - Tile trace
     - signed, 36 bits
     - sum of 16 diagonal entries
   * - ``delta``
     - unsigned Q1.15, 16 bits
     - 32768 is 1.0
   * - ``mu``
     - signed Q2.30, 32 bits
     - trace divided by 128
   * - Decay shift ``k``
     - 4 bits, 0 to 15
     - weight ``a = 2^-k`` of the newest tick

Diagonal entries never go negative, because ``p`` is never negative there and
the update moves ``C`` toward ``p`` by at most the whole distance. An entry
is at most ``2^30``, so the trace of 128 entries is at most ``2^37`` and mu
fits 32 bits.

Data flow
---------

Tick and broadcast
~~~~~~~~~~~~~~~~~~

A tick is 16 beats of 128 bits on the ingress stream, eight returns a beat,
with ``in_last`` on the 16th. The top splits each beat into two 64-bit words
and sends them on two consecutive cycles along the strip to all eight tiles
(``bc_valid``, ``bc_data``, ``bc_last``), with a register stage at each tile
column. Ingress therefore takes at most one beat every two cycles, which is
32 cycles a tick and far below the 512 cycles of a sweep.

Each tile has an x buffer of 64 words of 64 bits (``u_xmem``), split into two
banks of 32 words. Word ``w`` of a tick holds returns ``4w`` to ``4w+3``, and
it is written into word ``w`` of the free bank. While the words pass, the tile
also copies its own 16 returns (words ``4t`` to ``4t+3``, found from its
``tile_id``) into one of two sets of x_i registers. There is one set for each
bank, because the next tick arrives while the sweep of the current one still
needs its x_i.

Sweeps and lanes
~~~~~~~~~~~~~~~~

When a bank is full and the tiles are not busy with a sweep, the clear or a
snapshot's reads, the top raises ``ctl_sweep`` with ``k`` in all tiles in the
same cycle. A tile has four lanes. Lane ``l`` handles the columns with
``j mod 4 = l`` and owns two covariance memories, ``u_cmem(2l)`` and
``u_cmem(2l+1)``. In each cycle the four lanes work on one row ``i`` and the
four neighbouring columns ``4c`` to ``4c+3``. Those four returns are exactly
x buffer word ``c``, so a single read gives every lane its x_j, and x_i comes
from the registers. A sweep walks the 16 rows in ascending order and the 32
column groups of each row in ascending order, which is 512 cycles with no
bubble between rows or between back-to-back ticks.

Within a lane, entry ``(i, 4c + l)`` lives in memory ``u_cmem(2l + c[2])``
at word ``{i_local, c[4:3], c[1]}``, in the upper half when ``c[0]`` is set.
The two entries of a word are read in consecutive cycles and written in
consecutive cycles with complementary half masks, so they never overwrite
each other. The mapping also keeps a word from being read in the cycle it is
written, which the memories answer with unknown data. An entry is written
five cycles after it is read (Read-modify-write loop), and the entry read in
that cycle is five column groups further on, possibly in the next row. Two
entries share a word only when their groups differ in bit 0 alone, and the
words of two rows differ in ``i_local``, so the two are never in one word.

Update
~~~~~~

Every entry is updated once per tick:

.. code-block:: text

   C_new = C + ((d + r) >>> k)      for k = 1 to 15
   C_new = p                        for k = 0

This is ``(1 - 2^-k) C + 2^-k p`` with the division rounded by a dither
``r``, a random number of ``k`` bits. Because ``r`` is below ``2^k``, adding
it changes the shifted value by at most one, and only the carry out of
``d[k-1:0] + r`` has to reach the adder of stage 4. ``k`` is sampled from
``CTRL.K`` when the sweep starts, so a write to ``CTRL`` never splits a
tick.

The dither replaced rounding to nearest with a constant ``2^(k-1)``, which
has a dead zone. Take ``k = 12`` and an asset whose return is 64 (LSB) on
every tenth tick and 0 otherwise. The true mean of ``x^2`` is 410. With the
constant, a tick with ``p = 0`` moves ``C`` by ``floor((2048 - C) / 4096)``,
which is 0 for any ``C`` up to 2048, so ``C`` climbs by one on each tenth tick
and settles at 2048, five times too high. A floor instead of rounding fails
the other way, with a bias of ``-2^(k-1)`` LSB on every entry. With a dither
that is uniform over ``[0, 2^k)``, the expected step is exactly ``d / 2^k``,
so neither dead zone nor bias is left and ``C`` wanders around 410. The low
bits of the shift register are close enough to uniform (it never holds zero,
which costs a bias below ``2^-16`` of a step).

Each lane has its own 16-bit linear feedback shift register, seeded after a
core reset and stepped once for every entry that the lane updates (also at
``k = 0``). ``r`` is its low ``k`` bits before the step. The polynomial, the
seeds and the order are in Interface (Update and sums), because the result
depends on them bit for bit. Every tile starts from the same seeds, so tiles
see the same dither sequence on different entries.

Read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~

The requirements allow six cycles from read address to the write of the same
entry, since a snapshot follows a sweep with no longer drain. The loop takes
all six, so the shift and the add each have a stage of their own. The x
buffer read and the 16 x 16 multiply run ahead of the loop, so ``p`` meets
``C`` in stage 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Ends in
     - Placed in
   * - 0
     - read address and enable through the collar mux
     - memory read port
     - lane channel
   * - 1
     - memory read (218 ps), half select
     - read register
     - lane channel
   * - 2
     - ``d = p - C``, 33 bits
     - ``d`` register
     - below the memory row
   * - 3
     - ``d >>> k``, 33 bits, and the dither carry
     - shifted register, carry flop
     - below the memory row
   * - 4
     - ``C + (d >>> k)`` with the carry
     - write data register
     - lane channel
   * - 5
     - write data, address and half mask through the collar mux
     - memory write port
     - lane channel

The stage budget at 1.0 GHz starts from 1,000 ps less 30 ps of setup
uncertainty. Logic is derated late by 5% and the memories, which have only a
typical view, by 10%. The capturing clock's early derate on the part of the
tree after the common point costs about 10 ps more. So a stage has about
``(970 - 10) / 1.05 = 914`` ps for logic and setup, counted before derating.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fixed cost
     - Left for logic and wire (planned)
   * - 0, 5
     - memory setup 50 ps, counted as 55 ps
     - about 860 ps for flop, collar mux, hold buffer and wire
   * - 1
     - memory clock to output 218 ps, 240 ps derated
     - about 685 ps for the half select and the read register's setup
   * - 2
     - none
     - about 910 ps for a 33-bit subtract and up to 35 um of wire
   * - 3
     - none
     - about 910 ps for a 4-bit shift over 33 bits and the dither carry
   * - 4
     - none
     - about 910 ps for a 32-bit add and the wire into the lane channel

Setup is not the problem in this loop. Hold into the memories is, and the
floorplan is built around it. Every memory input asks for 50 ps of hold in
its Liberty at every corner, which we count as 55 ps for the typical-only
view, and the hold uncertainty adds 8 ps, so 63 ps must pass before the
input may change. At the fast corner a scan flop's clock to output is about
40 ps and the collar mux about 17 ps, about 55 ps with the early derate. So
every input falls short by about 8 ps and needs at least one hold buffer
(a delay cell of about 15 to 20 ps at the fast corner). That is 144 buffers
for each covariance memory and 142 for the x buffer, 1,294 a tile, all in
the lane channels and beside the x buffer. The memories' clock pins sit on
the same tree leaves as these registers, because any clock skew toward the
memory adds to the shortfall.

Sums, trace and delta
~~~~~~~~~~~~~~~~~~~~~

Off the loop, each lane squares the upper 16 bits of the saturated ``d`` of
every entry and, where ``i != j``, those of ``C_new``. The squares go into two
48-bit sums per tile, ``S_dev`` and ``S_off``. The tile also adds its 16 new
diagonal entries for the trace. After the sweep's last write the tile sends
the three sums with a one-cycle ``sum_valid``. They travel east on the row
chains, and the top adds the eight tiles' values.

Then ``mu = trace >> 7`` and

.. code-block:: text

   delta = min(1, S_dev / ((2^(k+1) - 1) S_off)),    delta = 1 when S_off = 0

This is how the factor comes about. An EWMA with weight ``a`` of independent
products, each of variance ``V``, has the variance

.. code-block:: text

   Var(C) = a^2 V (1 + (1-a)^2 + (1-a)^4 + ...) = a^2 V / (1 - (1-a)^2)
          = V a / (2 - a)

With ``a = 2^-k`` that is ``V / (2^(k+1) - 1)``. ``S_dev`` sums ``(p - C)^2``
over the matrix, which estimates the summed variance ``V`` of the products
(slightly more, by the variance of ``C``). So ``S_dev / (2^(k+1) - 1)``
estimates the summed variance of ``C``. That is the noise that shrinkage weighs against the off-diagonal signal
``S_off``. As an example, at ``k = 6`` with ``S_dev = 40 S_off`` we get
``delta = 40 / 127 = 0.315``. Dividing by ``2^k`` instead would give 0.625
and shrink almost twice as far.

The top divides once per tick, sequentially. The clamp is decided first by a
compare (``S_dev >= (2^(k+1) - 1) S_off`` gives 32768). Otherwise the
quotient is below ``2^15`` and takes 15 steps of restoring division. The
cycles from the end of the top's sweep until delta is ready, through the
loop's drain, the row chains and the divide, are in Speed grade 1.1 GHz,
Cycles at the ports.

Snapshot
~~~~~~~~

A snapshot is requested with ``COMMAND.SNAPSHOT``. It starts after the sweep
in progress, so it always shows one tick's ``C`` with that tick's delta and
mu. Sweeps wait until its last read has returned from the tiles, while
ingress goes on filling the free bank. The tick control releases them on the
egress's reads-done. The beats still in the FIFO and the output registers
have been read by then, so the next sweep cannot change them.
The top reads four entries a cycle in row-major order from the tile that owns
the row, and four scalers at the east end send

.. code-block:: text

   S_ij = ((32768 - delta) C_ij + [i == j] delta mu + 16384) >>> 15

as one 128-bit beat a cycle, 4,096 beats, with ``out_last`` on the last.

Read requests are made at the east end, run west to the start of the rows,
and then travel east along each row with the same register stages as the
returning data. Every tile then has the same round trip of 17 cycles (16 in
release 1.0, whose scalers had one stage less), and a change of tile leaves no
bubble. The egress FIFO holds one round trip of beats and the two cycles that
a credit takes to return, 19 beats (18 in release 1.0), and the request
side only
issues a read when it holds a credit for its beat. A stall on ``out_ready``
therefore loses and repeats nothing, and with ``out_ready`` high the 4,096
beats leave on consecutive cycles.

The FIFO's head goes to two output registers that are filled and emptied in
turn, with ``out_data`` and ``out_last`` selected by a one-bit read pointer.
The FIFO pops whenever one of them is free, which depends only on flops.
``out_ready`` therefore moves just the read pointer and the occupancy flops
(``out_valid`` and a full flag), and never the enables of the 258 data flops.
With ``out_ready`` high one register is written while the other is read, so
the rate stays one beat a cycle. A single output register whose enable
followed ``out_ready`` missed setup by 15.9 ps at the top (run record 011).

The scalers load delta and mu when the divide ends and hold back every credit
until then, so no beat uses an older delta. Speed grade 1.1 GHz, Cycles at
the ports gives the cycles until the first beat leaves, after a request with
no sweep in progress and after the end of a sweep in progress at the request.
Before the first tick
after a core reset, ``C``, delta and mu are all 0, so a snapshot streams
zeros.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``mbist``
     - ``shift``
     - Drives
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - tiles, streams, tick control, reduction, divide, BIST
   * - ``axi_clk``
     - 2.0 ns, ``clk`` divided by two outside the block
     - 10 ns
     - AXI4-Lite slave and its registers

The two clocks are synchronous, so every path between them is timed and none
needs a synchroniser. The SDC declares ``axi_clk`` as a clock generated from
``clk`` and divided by two on its own port. The timer finds no path from the
``clk`` pin to the ``axi_clk`` pin, so the outside divider's delay range from
the integration notes goes into the uncertainty of the crossings rather than
into a source latency, which would also put false skew between the AXI
registers themselves. Each rising edge of
``axi_clk`` comes 20 to 80 ps after a rising edge of ``clk``. So a crossing in
either direction is a 1 ns path, and the divider's delay comes off the setup
of paths into ``clk`` registers and adds to the hold of paths into
``axi_clk`` registers (up to 80 ps plus the 8 ps hold uncertainty, which
needs hold buffers on those paths). The two trees are balanced against each
other at the crossing registers, so only the divider's range is left over.

Every signal that crosses is a level or a toggle, never a one-cycle pulse.
The core cannot tell on which of its edges ``axi_clk`` rises, so a one-cycle
AXI command would be seen on two ``clk`` edges (two snapshots, 8,192 beats)
and a one-cycle core event could fall between two ``axi_clk`` edges. A toggle
changes its value once per event. The receiver keeps the value it last saw
and reports an event when the two differ. A level must stay for at least two
``clk`` cycles to be seen in the AXI domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Kind
   * - snapshot request, March start
     - AXI
     - toggle
   * - snapshot done, March done, framing error
     - core
     - toggle
   * - ``CTRL.K``, sampled at the start of a sweep
     - AXI
     - level
   * - tick count, delta, mu, the 72 fail flags
     - core
     - level, every bit changing in one ``clk`` cycle
   * - core in reset
     - core
     - level
   * - snapshot in progress, March run active
     - core
     - level
   * - AXI in reset
     - AXI
     - level

``SNAP_BUSY`` and ``MBIST_BUSY`` are flags of the AXI side. Each is set when
the slave changes its request toggle and cleared by the event of the matching
done toggle, so there is no window in which a busy level from the core has
not arrived yet. A core reset also clears them, and sets ``SNAP_ABORT`` if a
snapshot was busy. While the AXI domain is in reset, each flag is loaded
instead from the core's level for its work: a snapshot is in progress from its
request until its ``out_last`` beat is taken, and a March run from its start
until its end. So a snapshot or run that goes on through an AXI reset keeps
its flag, a second command is refused, and a core reset that cuts the
snapshot still sets ``SNAP_ABORT``. A done toggle that changes during the AXI
reset is no event, so a flag loaded from a level also clears when that level
falls. The fail flags are stable when the March done toggle
changes, so the copy into the AXI registers is a timed capture of steady
levels.

A receiver ignores toggles while either domain is in reset, and takes the
toggle's present value as its new reference while either is in reset. So the
value a toggle gets from a reset never counts as an event. Toggle registers
are reset like any other, so the four-state simulation sees no unknown
control output, and the order of events at the start of a reset matters. A
toggle register changes at the first edge after its domain's synchronised
reset is asserted. The receiver therefore takes the other domain's synchronised
reset directly, as a timed path without a register of its own, and sees the
reset at that same edge.

Floorplan
---------

Tile
~~~~

The tile is sized from its cell and memory area at the required 54%
utilisation and 1.5:1 aspect:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
     - Basis
   * - Eight covariance memories
     - 2,247 um2
     - 8.36 x 33.6 um each
   * - x buffer
     - 234 um2
     - 8.36 x 28.0 um
   * - Standard cells, routed
     - 3,507 um2
     - 23,212 cells in the first routed tile (run 002), scan flops, the
       clock tree and hold buffers included
   * - Taps
     - 85 um2
     - 2,924 taps of 0.029 um2
   * - Sum
     - 6,073 um2
     -
   * - Core at 54%
     - 11,247 um2
     - 130.2 x 86.4 um at 1.5:1

The plan had put the standard cells at 26,000 (3,640 um2). The first
synthesis gave 20,196 cells, and placement, the clock tree and repair add
about a fifth to the area, so the core is sized from the routed tile rather
than from synthesis. With a margin of four rows and a die of 1.5:1, the core
is 2,412 sites by 319 rows (130.248 x 86.13 um) and the die 132.408 x
88.29 um, and the routed tile fills the core to 54.2% (run 003).

.. list-table::
   :header-rows: 1

   * - Object
     - Placement
   * - Covariance memories
     - one row along the north edge, flush with the core edge, in four
       mirrored pairs. Pair ``l`` is lane ``l``'s two memories, with their pin
       edges (all on M4) facing each other across a 12 um lane channel. The
       four pairs take ``4 x (2 x 8.36 + 12) = 114.9`` um, and the remaining
       15 um go between and beside the pairs.
   * - Lane channels
     - collar muxes, stage 0 and stage 5 registers, read registers and hold
       buffers only. With a 2 um keep-out along each memory, a channel has
       ``8 x 33.6 = 269`` um2 of rows.
   * - Loop stages 2 and 3
     - just below the memory row, under their lane's channel
   * - x buffer
     - centred below the memory row, with its pin edge toward the lanes'
       multipliers, and its own collar beside the pins
   * - Lanes
     - multipliers, squarers and sums below, then tile control and the March
       engine
   * - Pins
     - all on the south edge, with the registered pin interface along it

The lane channels are narrower than the stock tap rule allows for, so taps
there are placed by our own script.

A tile has 403 pins: the broadcast (66), control (6), snapshot request (10)
and data (129), sums (133), BIST (12), scan (40 at 20 chains), test mode
inputs (2), ``tile_id`` (3), clock and reset. On the 130 um south edge that
is one pin per 0.32 um, or one per seven M5 tracks at 48 nm.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Size
     - Basis
   * - Width
     - about 575 um
     - four tiles of 130 um and three channels of 10 to 12 um (550 to
       556 um), with about 10 um at each end for the stream pins' cells
   * - Height
     - about 215 um
     - two tiles of 87 um and a strip of 25 to 30 um (199 to 204 um), with
       6 to 8 um at the north and south edges for pin cells and the grid

The tiles ``u_tile_4`` to ``u_tile_7`` form the north row in R0 and
``u_tile_0`` to ``u_tile_3`` the south row in MX, each row numbered from west
to east, so that both rows have their pins facing the strip. The channels
between tiles are plain and at most 12 um wide.

The strip's height is set by a track count. Along the strip run the
broadcast (66 tracks), control and snapshot requests (about 20), and BIST
flags, done bits and scan (about 300), about 386 long horizontal tracks in
all. M4 gives 20.8 tracks and M6 15.6 tracks per um of height, 36.5 together,
so a 25 um strip has 911 and a 30 um strip 1,094. We keep the long buses to
about 35 to 42% of them, which leaves the rest for the strip's own cells,
their pin access, the tile pins' jogs and the grid. That gives 25 to 30 um,
and the first floorplan fixes the figure.

Each row's snapshot data and sums (``snap_valid``, ``snap_data``,
``sum_valid`` and the three sums, 262 bits) do not run in the strip. They run
east on a pipelined chain whose registers stand in the strip, and whose wires
use the reserved M6 band over their own row of tiles. A third of the M6 tracks
over an 87 um tile is ``29 / 0.064 = 453`` tracks, so the chain fills about
60% of the band. Before this split the strip would have needed about 906 of
its 911 tracks at 25 um.

Ingress pins (131) are on the west edge beside the strip, and egress pins
(131) on the east edge. At 27 um of strip they take one M4 track in four. The
AXI4-Lite (106), clock and reset (4), mode (3) and scan pins (372 at 186
chains) are on the south edge, 485 pins on 575 um. They reach the strip
through the channels and over the south tiles on M7. The AXI slave, its
registers and the BIST control sit in the middle of the strip, and the
divider, scalers and egress FIFO at the east end.

Routing layers
~~~~~~~~~~~~~~

Tiles route on M1 to M6. In each tile a third of the M6 tracks, in horizontal
bands, is left free in the layout and the abstract for the top's buses. The
top routes on M1 to M7 and keeps M8 and M9 for power.

Power grid and IR drop
----------------------

The tile grid has M1 and M2 rails, M5 straps across the memories' M4 supply
pins, and M6 straps that are the tile's supply pins, kept out of the
reserved bands. The top grid has M7 straps down to the tiles' M6 pins and the
strip's grid, and M8 and M9 straps above. Its supply sources are bump pad
areas on the M9 straps, at most 50 um apart for each rail, so the 575 x 215 um
top of the plan needs at least 12 x 5 = 60 of them per rail. The built top is
595.08 x 214.92 um and has 96 pads of 16 um per rail, on a 25 um checkerboard
of the two rails.

The requirements allow 3% static drop per rail, counting each 128x64 memory
at 2 mW and each 64x64 memory at 1 mW. That is 136 mW for the 72 memories.
With the logic the block draws about 1.8 W/mm2 (planned), about 220 mW on
0.124 mm2, or 320 mA at the typical corner's 0.70 V, about 5 mA a source.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
     - Why this share
   * - Tile
     - 0.5%
     - 3.5 mV
     - the tile's M6 pins are fed over its whole area from the top's M7
       straps, so its current only runs a few um sideways. We expect about
       0.2% (planned, 27 mW a tile).
   * - Top
     - 2.5%
     - 17.5 mV
     - the current of all 226,000 cells and 72 memories crosses the M9, M8
       and M7 mesh from the bumps. M9 is thin, so each bump is modelled as
       the strap area under its pad rather than one point.

The drops add, since the tile's grid hangs on the top's. Every IR figure rests
on the abstract memory models and the fixed memory powers, and is an
estimate.

The top's analysis takes a tile's current at the centre of each supply pin
shape of the tile's abstract. The tile draws its current along each M6 strap,
at every M5 strap below it, so the abstract gives each strap as abutting
pieces of one M5 pitch (2.16 um) rather than one 130 um shape. With a single
shape, a strap's whole current (5.7 mA) entered at its middle, 4.4 um from the
nearest M7 strap, and the top read 3.7% of drop, nearly all of it in that
stretch of M6.

Clock tree
----------

``clk`` enters at the middle of the south edge, runs up the middle channel
(between ``u_tile_1`` and ``u_tile_2``) to the middle of the strip, and is
spread from there east and west to the eight tile clock pins and the strip's
registers. ``axi_clk`` enters beside it and drives only the middle of the
strip. Its tree is balanced with the core tree at the crossing registers.

In each tile the memories' clock pins hang on the register tree instead of on
a tree of their own. A memory clocked later than its registers would lose hold
margin on all of its 144 inputs, and the memories' views ask for 50 ps of hold
on every input. At the speed grade each memory goes under one tap with the
registers that launch into it (the lane's write and read registers and its
collar's command registers; a lane's two memories share them and form one
cluster): the registers get BUFx12f buffers of their own, one for every 24 of
them by location, behind a BUFx4 delay cell, and the memories' BUFx12f buffers
hang on the same tap as the delay cell. The memories are then clocked 26 to
37 ps before their registers at FF and 51 to 66 ps at slow, and share all of the tree with them but the last one or two
cells (run record 019). The tap is the one within reach that keeps the
registers' mean arrival nearest its former value. The top balances its strip
registers against each tile's insertion delay from the tile's timing view.

Clock gates, synchronisers and memories are instantiated behind our own
wrappers.

Framing and errors
------------------

After a core reset the top discards beats up to and including the first
``in_last``, so a source that was not reset comes back into step at its next
tick. A tick whose ``in_last`` comes early, or not on the 16th beat, is
discarded and sets the sticky ``STATUS.FRAME_ERR``. The top knows this when
it accepts the beat concerned, before it broadcasts that beat's words. It
ends the tick toward the tiles with ``bc_last`` on a word other than word 31,
and a tile that sees that drops the words of the free bank and starts again
at word 0. Only the free bank and its x_i set are touched, so a discarded tick
changes no result.

A core reset during a snapshot ends it without ``out_last``. The AXI side
sets ``STATUS.SNAP_ABORT`` itself when it sees the core in reset while a
snapshot is requested or streaming, so no event has to cross.

Resets
------

Each domain has its own reset pin, ``rst_n`` for ``clk`` and ``axi_rst_n``
for ``axi_clk``. Each is synchronised by two registers in its own domain and
then used as a synchronous reset. The top passes the synchronised core reset
to the tiles through one register stage next to each tile column, and each
tile registers it again at its edge. While a domain is in reset its ports
accept nothing. The reset pins feed nothing but their synchronisers, also in
scan test, where the synchronisers' scan flops give the tester the reset.

A core reset alone clears the core domain. It empties both x buffer banks,
drops a partial tick and a pending snapshot, ends a snapshot or March run,
sets delta and mu to 0 and re-seeds the dither. The memories are not reset.
When the reset ends, every tile clears its eight covariance memories in
parallel (128 cycles) before the first sweep, so no result depends on
power-up contents or on patterns left by the March run. The AXI registers
keep their values, and ``STATUS.CORE_RESET`` shows the reset. An AXI reset
alone returns the AXI registers to their reset values and abandons an access
in flight while the core goes on. With both asserted, the block returns to
its state after power-up, apart from the memories, which the clear
overwrites. Interface lists the effects exactly.

ASAP7's scan flops have no asynchronous reset, so no functional flop has one.
The tile control commands (``ctl_``, ``snap_``, ``mbist_start``) pass the same
two register stages as the tiles' reset, so a tile never sees a command from
before its reset ends.

The minimum lengths in Interface (16 ``clk`` cycles for ``rst_n``, 8
``axi_clk`` cycles for ``axi_rst_n``, so 16 ns for each) cover the following.

.. list-table::
   :header-rows: 1

   * - What must be cleared
     - Cycles of ``clk`` needed
     - Reasoning
   * - The synchroniser
     - 2 to 3 on each edge
     - The pin is asynchronous, so the internal reset starts and ends two or
       three cycles late. A 16-cycle pin gives at least 15 cycles inside.
   * - The tile reset pipeline
     - 2 of delay, no loss
     - The column and edge registers delay the tiles' reset by two cycles
       but do not shorten it, so every tile flop sees at least 15 cycles.
   * - Flushed pipelines
     - at most 12
     - Registers on the strip's chains may take their valid bits from a
       reset first stage instead of being reset each (planned at most 12
       stages). 15 cycles flush the longest.
   * - The crossings
     - 4 for the other domain to see the level twice
     - ``axi_clk`` samples the core's reset level every second ``clk`` cycle,
       so 15 cycles give at least seven samples, and each receiver re-takes
       its toggle references. An AXI reset of 8 ``axi_clk`` cycles likewise
       leaves at least 7 inside, 14 ``clk`` samples for the core side.
   * - Mode pins
     - 2
     - A mode pin changed in the last cycle of the reset pin still has two
       cycles before the internal reset ends.

No reset creates an event in the other domain. A snapshot request, a March
start or a finished run is a toggle, and the receiver ignores it during
either reset.

Modes
-----

There are three modes, set by ``test_mode``, ``scan_en`` and
``mbist_mode`` (table in Interface, Test and modes). ``func`` times
everything functional at 1.0 GHz and 500 MHz. ``mbist`` times the March
engines through the collars to the memories at 1.0 GHz, and the AXI slave.
The streams accept nothing while ``mbist_mode`` is high. ``shift`` times the
chains at 100 MHz, and because ``scan_en`` is left free there, it times
capture at 100 MHz in the same mode.

The mode pins are static for timing, which the rules make true.
``mbist_mode`` changes only while ``rst_n`` is asserted, so the core reset
clears whatever the other mode left and the collars all change in one reset.
``test_mode`` changes only while both resets are asserted, because scan
leaves arbitrary data in the AXI flops too. ``scan_en`` is held low while
``test_mode`` is low. A mode pin moves only once the resets are in effect,
8 ``clk`` cycles after the pins fall, and the resets stay asserted for their
minimum lengths after it settles: a shift moves every register, so the reset
must act for its whole length with ``scan_en`` low, and the synchronised
reset takes a few cycles to reach the tiles after the pins fall.

Memory BIST
-----------

Each tile has one March engine that drives its nine collars in parallel. It
sends an address and short pattern codes, and each collar expands them into
its own data and mask words, compares the read data and keeps a sticky fail
flag (``mbist_fail[m]``, ``m`` = 0 to 7 for ``u_cmem0`` to ``u_cmem7`` and 8 for
``u_xmem``). The collar mux sits on every memory input and is selected by
``mbist_mode``.

The run is March C- over four data backgrounds, followed by masked-write
elements. March C- has ten operations per word, one a cycle, so four
backgrounds over 128 words take ``4 x 10 x 128 = 5,120`` cycles. The
masked-write elements write with each half mask and read back (three
operations per word, 384 cycles), because every functional write uses a half
mask. With the pipeline's fill and the hand-over between elements the run
takes 5,776 cycles (the testbench's mbist run on the RTL) for all 72
memories at once, against the bound of 50,000. The x buffer's collar covers
its 64 words within the same run. No element reads a word in the cycle it is
written.

An AXI write of ``COMMAND.MBIST_START`` in ``mbist`` mode starts all eight
engines in the same cycle. When they have all finished, the top copies the 72
flags into the AXI registers ``MBIST_FAIL0`` to ``MBIST_FAIL2``. The copies
stay through the core reset that returns the block to ``func``.

Scan
----

Every flop is on a scan chain of at most 300 flops, and no chain leaves its
tile or the top. AXI-domain flops have chains of their own, because
``axi_clk`` is a separate clock in capture. A tile has 20 chains, room for
6,000 flops. The top has 24 core chains and 2 AXI chains, room for 7,200 and
600, and 186 chains in all at its pins. Flops are swapped for scan flops after
the floorplan, and chains are stitched by location after global placement.
``scan_out`` is tied low in the RTL. The chain counts are set in ``cvu_pkg``
from the first synthesis.

Budgets to watch
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - At risk from
   * - Lane loop
     - 6 of 6 stages, about 860 ps free in stages 0 and 5
     - collar mux and wire in the lane channel
   * - Memory hold
     - 63 ps needed (50 ps in Liberty counted as 55, plus 8 ps
       uncertainty) against about 55 ps of flop and mux at the fast corner,
       on 144 inputs per memory
     - at least one hold buffer on every input (1,294 per tile, about
       75 um2)
   * - Lane channel area
     - about 130 um2 used of 269 um2: collar muxes 38, hold buffers 17,
       about 100 registers 36, collar compare and pattern logic 35
       (planned)
     - anything else placed in the channel
   * - Tile cells
     - 23,266 routed (run 003), against 26,000 planned
     - hold buffers, which synthesis does not count
   * - Top cells
     - 32,000 planned, corrected from the first estimate of 18,000 after
       release 1.0 placed 32,310 (run 013); the ceiling is twice that,
       64,000, and 52,000 a tile
     - egress FIFO, chain registers and four scalers, a size to correct and
       not logic to cut
   * - Tile pins
     - 403 on a 130 um edge
     - none expected
   * - Strip tracks
     - about 386 of 911 to 1,094
     - the south pins' wiring crossing the strip
   * - M6 band
     - 262 chain bits in 453 tracks
     - power straps that stray into the band
   * - Crossing hold
     - up to 88 ps more on paths into ``axi_clk`` registers
     - a divider delay outside 20 to 80 ps
   * - SLVT
     - at most 32% of cells at each level
     - closing the lane loop with SLVT
   * - IR drop
     - 0.5% tile, 2.5% top
     - memory power and the bump pitch

Speed grade 1.1 GHz
-------------------

The grade is the same block closed at a core clock of 0.909 ns, on one layout
that also signs off at 1.0 GHz. The ports, the registers, the cycles seen at
the ports and the port budgets stay as above, and so do the outlines (tile
132.408 x 88.29 um, top 595.08 x 214.92 um) and the pins. Its sign-off
configurations are ``cvu_tile_1g1`` and ``cvu_top_1g1``, with the modes,
clocks and port prefixes of release 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
   * - ``clk`` in ``func`` and ``mbist``
     - 909 ps
   * - ``axi_clk``
     - ``clk`` divided by two, 1,818 ps, synchronous
   * - Scan shift
     - 10 ns, unchanged
   * - Uncertainty, derates
     - 30 ps setup on ``clk``, 60 ps on ``axi_clk``, 8 ps hold, 5% OCV,
       hold also at FF
   * - Port budgets
     - 450 ps ingress, 500 ps egress, 900 ps AXI4-Lite, both ways
   * - SLVT share
     - at most 32% at each level
   * - Scan chains
     - at most 300 flops, within one level
   * - Static IR drop
     - 0.5% tile, 2.5% top, with a 128x64 memory at 2.2 mW and a 64x64 at
       1.1 mW

The grade's constraints are not written by hand. ``scripts/grade_sdc.py``
writes them from the committed ones with the period and what follows from it
as the only change: the clock, the reset bounds of one period (909 and
1,818 ps) and the cycles of ``scan_en`` in the layout variants. The top's
chain ends in the functional modes keep their 200 ps, the least that the
grade's limits allow outside the block (run record 017 read 181.8 ps, a fifth
of the period, and failed that limit). Those
are the cycles of each clock in the 10 ns shift period, rounded down so that
``scan_en`` never gets more than its 10 ns: 11 of ``clk`` and 5 of
``axi_clk``, where 10 / 1.818 gives 5.5. Nothing else is rounded, and the
script stops on any figure that it does not know or that would need rounding.
The tile's port budgets are measured delays of the routed top, so they
are kept until they are measured again on the grade's top.

Stage budget
~~~~~~~~~~~~

A stage at 0.909 ns has 909 ps less 30 ps of uncertainty and about 10 ps of
early derate on the capturing tree, which is ``(879 - 10) / 1.05 = 828`` ps
for logic, wire and setup before derating, against 914 ps at 1.0 GHz. Release
1.0 timed at 0.909 ns (run record 015) misses by up to 76.5 ps in the tile,
84.8 ps at the top and 90.7 ps flat, in twelve classes of path. Hold after
routing is met at FF in every mode. The changes below are designed from those
classes. Each names the figure that it must reach at placement, in the flow's
own timing with ideal clocks at the slow corner, so that slack is left after
the clock tree, whose derates and skew cost the top's paths 30 to 80 ps in
release 1.0 (run record 015), and after routing.

Cycles at the ports
~~~~~~~~~~~~~~~~~~~

The tick, the snapshot stream and the March run keep their cycles. The new
register stages lengthen internal latencies, and the one that reaches a port,
the first beat of a snapshot, stays within its bound in Interface. The tiles'
sums come two cycles later (the loop's sixth stage and the sums' carry) and
the reduction's total one more (its landing register). The product of delta
and mu now takes two cycles after the quotient, where release 1.0 built it
alongside the quotient bits, which adds one cycle to a divided delta and two
to a clamped one. The first beat comes one cycle later again, for the
scalers' added stage. The multipliers keep their two stages, so the read
requests and the squares add nothing.

The table below is the one place that states the latencies of delta and of the
first beat. They are counted in rising edges of ``clk``: from the edge on
which the tick control's sweep count reaches 0, or the edge that accepts the
``COMMAND`` write, to the edge after which delta holds its new value or
``out_valid`` is high. The beat is taken on the next edge with ``out_ready``
high. Where two figures are given, the first is for a tick whose delta is
clamped to 1 and the second for one that is divided. They were counted in RTL
simulations in ``func`` mode, with ``out_ready`` high, ``axi_clk`` at half of
``clk`` as in Interface and 15 ticks of returns at ``K`` 6 and then 1, by a
probe on the tick control, the divide and ``out_valid`` in a scratch bench
that is not committed: one of this design, and one of release 1.0.1's RTL for
release 1.0, whose RTL it keeps. Every clamped tick of a run gave the same
count and so did every divided one. The 14 cycles between the two (15 in
release 1.0, whose divide took one step more) are the divide's steps in the
RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Grade
     - Bound
   * - Tick
     - 512 cycles
     - 512 cycles
     - 512
   * - Snapshot, first to last beat
     - 4,096 cycles
     - 4,096 cycles
     - 4,096
   * - Read address to write of the same entry
     - 5 cycles
     - 6 cycles
     - 6
   * - delta ready after the top's sweep ends
     - 28 cycles clamped, 43 divided
     - 33 cycles clamped, 47 divided
     - none of its own
   * - First beat after the end of the sweep in progress at the request
     - 47 cycles clamped, 62 divided
     - 53 cycles clamped, 67 divided
     - 96 (Interface)
   * - First beat after the ``COMMAND`` write, with no sweep in progress
     - 20 cycles
     - 21 cycles
     - 96 (Interface)
   * - Memory clear after a core reset
     - 131 cycles
     - 131 cycles, since the clear enters at the write stage
     - 136 (``TileClearCycles``)
   * - March run
     - 5,776 cycles
     - 5,776 cycles
     - 50,000

Tile: multipliers and squarers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has three 16 x 16 multipliers (``u_product``, ``u_deviation_square``,
``u_entry_square``) in two stages, three slice products (16 x 6, 16 x 5 and
16 x 5) and then their weighted sum. Both stages miss. The weighted sum misses
by up to 76.5 ps, and the slice products by 63.4 ps in ``u_product``,
66.7 ps in ``u_deviation_square`` and 76.3 ps in ``u_entry_square``, whose
hold buffers are dealt with below. Each slice ends in its own carry-propagate
add, and synthesis at 1.0 ns built those adds and the weighted sum as chains
(15 FAx1 and 5 MAJx2 cells in the worst). Synthesis at 909 ps alone meets
these paths by 2.3 ps in its estimate, which layout would not keep.

So ``cvu_multiplier`` keeps two stages and puts all of its carry-propagate
work into the second. Stage 1 forms the partial products of the signed
array (Baugh-Wooley, 16 rows and a constant) and reduces them with full adders
in six levels to two rows, a sum and a carry, which are registered. Stage 2
adds the two rows in one 32-bit add. Stage 1 then holds an AND and six full
adders, about 330 ps, and stage 2 one two-input add, under 250 ps with the
carry network that synthesis builds at this clock. Each leaves about 500 ps of
the 828 for the flop, its setup and the wire. The two rows take at most 63
flops, against 66 for the three slice products.

The latency does not change, so ``p`` still meets ``C`` in stage 2 of the loop
and the lane's read requests keep their registers. The x buffer read and the
multiply run ahead of the loop as before. A third stage in the multiplier would
instead need one more register on the read request and one more cycle for the
squares.

The loop's sixth stage (below) puts the new entry one cycle after the
deviation: ``stage4_deviation`` is still loaded at the end of stage 3, but
``write_entry`` now at the end of stage 4. ``square_update`` and
``square_diagonal`` keep following the write stage for the entry square, and
the deviation square gets two valid flops of its own, taken from stage 3's
valid.

The squarer of ``C_new`` reads ``write_entry``, the stage 4 register in the
lane channel, whose outputs also drive the memory's write data. The hold
buffers that the memory inputs need sit on that shared net (106 ps before the
squarer's first gate). The squarer gets its own register, ``square_entry``,
loaded with ``updated[31:16]`` in the same cycle as ``write_entry`` and placed
below the memory row beside the squarer, so no hold buffer lies on its path.

At placement, every path into, within and out of the 12 multipliers and
squarers of a tile must have at least +60 ps, in stage 1 and in stage 2. The
change adds 64 flops a tile for ``square_entry`` and 8 for the deviation
squares' valid, and stage 1 takes about 36 fewer.

The squarers (``u_deviation_square``, ``u_entry_square``) are ``cvu_squarer``,
the folded array of the second reserve (Area taken back), with the ports'
timing of ``cvu_multiplier`` and the same two stages. Each cross product
a_i a_j (i < j) is taken once at twice its weight and a_i a_i is a_i. The
cross products with the sign bit are inverted, and 2^16 makes up for them,
since a square of 16 bits never reaches bit 31. Bit 1 of a square is always 0,
and a_1 + a_0 a_1 in column 2 is written as a_1 & !a_0 there and a_0 a_1 in
column 3. That leaves 137 terms, at most 9 to a column, which a Dadda tree
reduces in four levels (78 full adders and 27 half adders) to one term in
each of columns 0 and 2 and a sum row and a carry row over columns 3 to 30.
Stage 2 adds the rows in one 28-bit add. A squarer holds 58 flops in stage 1
and 30 in stage 2, against 63 and 32 in the multiplier, which is 56 fewer a
tile. The RTL is written as fixed wiring by ``make squarer-rtl``
(``scripts/squarer_gen.py``), since a tree built by loops at elaboration
took the bench's simulator minutes to compile. ``make check-squarer``
compares every one of the 65,536 values with x * x and with
``cvu_multiplier`` at the same cycle.

Tile: read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop takes its sixth stage, which release 1.0 held in reserve. Release
1.0's stage 3 misses by 51.6 ps because it holds both the 4-bit shift of ``d``
(about 450 ps) and the 32-bit add (about 350 ps) and ends in the lane channel.
The grade gives the shift and the add a stage each (stages 3 and 4 in
Read-modify-write loop), and the mapping of entries to words keeps a word from
being read in the cycle that it is written (Sweeps and lanes). A clear writes
outside sweeps, and the March engine has its own path through the collars, so
neither is affected. The new stage's valid bit is reset like the others, and
its data flops, like those of the other stages, need none, because the valid
bits gate every write.

The dither carry moves from stage 2 to stage 3. Release 1.0 forms it in stage 2
from ``p`` and ``C``, beside the subtract, through a 16-bit three-input add
whose carry chain misses by 5.4 ps at 909 ps (flat, run record 015). In the
grade it is formed from the ``d`` register, as bit ``k`` of ``d[15:0] + r``
against bit ``k`` of ``d``, in parallel with the shift, and one flop a lane
takes it to the add of stage 4. The dither register steps with stage 3's
valid instead of stage 2's, so every entry gets the same ``r`` as before and
the sequence in Interface does not change. Every entry carries its own ``k``
through the stages, as in release 1.0. When the last entry of one tick is in
stage 3 and the first of the next tick is in stage 2, each uses its own
``k``, so a write to ``CTRL.K`` during a tick changes neither.

Stage 2 is then the subtract alone, from the read register in the channel to
the ``d`` register below the row (-43.5 ps in release 1.0). It has no spare
stage left, so it relies on the adder structure that synthesis builds at
909 ps and on placement: the ``d`` register of each lane within 35 um of its
read registers. At placement, stages 2 to 4 must each have at least +80 ps.

Tile: sums
~~~~~~~~~~

The 48-bit accumulators ``deviation_sum`` and ``offdiagonal_sum`` and the
36-bit ``trace_sum`` miss by up to 68.8 ps, and the pair sums by 33.6 ps. Each
accumulator becomes two halves (24 bits for the 48-bit sums, 18 for the trace)
with the carry of the lower half registered and added to the upper half one
cycle later. After the last add of a sweep one more cycle resolves the last
carry, so ``sum_valid`` comes one cycle later. The pair and total adds stay as
they are and take the wider networks of synthesis at 909 ps. At placement,
every sum path must have at least +60 ps.

Ticks can follow each other with no bubble, so the next sweep's first term
arrives in the cycle that resolves the last carry. The last carry is therefore
resolved in the output registers, not in the accumulator. In that cycle
``sum_dev``, ``sum_off`` and ``sum_trace`` take ``{upper + carry, lower}``,
while the accumulator loads the new sweep's first term with its carry input
forced to 0. The carry flops are cleared by the core reset and ignored on a
sweep's first term, so a reset in mid-sweep or a scan session leaves nothing
for the next sweep. The squares reach 2^30 and the lower half carries on most
adds, so otherwise nearly every tick boundary would move 2^24 of ``S_dev``
from one tick to the next.

Top: egress and ``out_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``out_ready`` misses by 77.3 ps at the top and 90.7 ps flat. Its delay
counts from the mean clock arrival (509 ps at the top, 523 ps flat) while the
egress registers are clocked at 439 ps, and the input passes a hold cell and
an input buffer of a hold cell type (89 ps), and then 290 um of rebuffered wire
west to ``snapshot_done_toggle``, which the placer put in the middle of the
strip beside the AXI slave that reads it. The RTL of the output stage already lets
``out_ready`` reach four flops only (``read_select``, ``out_valid``,
``out_full``, ``snapshot_done_toggle``), through an AND and a choice. Those
four flops, with the two output registers and the input buffer, are placed in
a region within 10 um of the ``out_ready`` pin at the east edge, so the path is
the pin, one plain buffer and at most three gates. The toggle's output then
crosses the strip to the AXI slave as a crossing into ``axi_clk``, which has
about 700 ps for it. The egress output stage
stays on its early branch of the tree (about 440 ps), because the outputs keep
only +48.3 ps (``out_last``) at 0.909 ns and would lose what a later clock
gives the input. Without the hold cells the hold of these four endpoints at FF
drops from +56.4 ps by their delay at FF, about 45 ps by estimate. It must
stay at least +5 ps, or the endpoint that is short gets a plain buffer ahead
of its data pin instead of a hold cell. The buffers once went behind the port
buffer, where each BUFx2 (about 9 ps of hold at FF, about 28 ps of setup at
slow) delayed all four endpoints. ``snapshot_done_toggle``, two gates from the
pin, is short of hold, and ``read_select``, four gates away, is short of
setup: with two buffers there, flat timing at 909 ps missed setup on
``read_select`` by 13.1 ps.

In release 1.0 the read pointer is decoded into an 18-way head select of 129
bits (-58.2 ps), and the FIFO count reaches the credits through a compare
(-50.3 ps). In the grade the FIFO holds 19 beats (see the scalers below). The
read pointer becomes one-hot, in four copies, one for each 32-bit quarter of
the 19-way head select, and two flags, ``fifo_nonempty`` and
``credits_left``, are kept as registers computed from the next state, so that
``pop`` and ``issue`` depend on flops alone. A core reset sets every copy of
the pointer to entry 0, ``fifo_nonempty`` to 0, the credit count to 19 and
``credits_left`` to 1. Reset to 0, a pointer copy would select nothing and
every beat would leave as zeros, and with no credit the first read would never
be issued.

The FIFO and its pointer are clocked near the column registers' mean arrival
(509 ps), and the output stage on its early branch (about 440 ps). The head select and ``pop`` into the output registers and
their occupancy flops therefore lose about 69 ps to the later launch, and
about 34 ps more to the derates after the tree, because the two branches
share little of it. In the other direction, from the occupancy flops to the
pointer, the skew helps setup, and hold at FF takes its delay from the repair.

At placement, ``out_ready`` must have at least +200 ps (ideal clocks, so the
mean-arrival offset of about 70 ps is not yet in it), with no hold cell on
the input. The paths from the FIFO and its pointer into the output stage must
have at least +150 ps, and the other egress control paths at least +80 ps.

Top: scalers, reduction and divide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scaler computes a 32 x 16 product in one stage and misses by 74.4 ps at
the top. It gets a third stage: two 32 x 8 products, their sum, and then the
addend and rounding. ``ScalerStages`` goes from 3 to 4, the snapshot round
trip from 16 to 17 cycles, and ``EgressDepth``, which is derived from it, from
18 to 19 beats, so the stream keeps one beat a cycle. The first beat leaves
one cycle later.

The sum reduction misses by 58.5 ps from the column registers of column 3 to
the pair sums at the east end, and the divide by 31.5 ps on the product of
delta and mu. The row chains' sums get a landing register next to the
reduction, as the snapshot beats already have, and the product of the divide
is split into two stages like the scalers'. Each adds one cycle to delta.

At placement, the scalers, the reduction and the divide must each have at
least +60 ps.

Top: crossings into the AXI domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI side takes the core's synchronised reset directly, so that it sees a
reset at the same edge as the toggles that the reset changes. That path reaches
105 AXI registers and misses by 84.8 ps, and the AXI command decode into the
fail copies by 30.9 ps in ``mbist``. Neither is long in logic: each is a
crossing into ``axi_clk`` with 88 ps of hold uncertainty, so the hold repair
put 500 ps and 320 ps of hold cells into them, on the trunk and at the
leaves, and the AXI registers keep about 60 ps of hold at FF. The two trees
start at different ports, so the derates act on both whole trees (about
50 ps together) and nothing is given back.

The fix is in the tree, not in the RTL, so that the order of the reset and the
toggles stays as specified. The AXI registers at the crossings are clocked
ahead of the core registers, and this lead has to cover hold into
``axi_clk`` at both corners, where hold is signed off. At each corner the
lead and the shortest crossing's clock to output and wire must together cover
the 88 ps of hold uncertainty (the divider's 80 ps and 8 ps), the derates of
the two trees (about 50 ps at slow and 30 ps at FF) and the flop's hold time.
The shortest crossing is the March done toggle into its reference register,
both beside the AXI slave, with about 70 ps of clock to output at slow and
40 ps at FF and a few um of wire. So the lead must be at least 70 ps at slow
and 80 ps at FF, plus the hold time and the 10 ps that the criterion below
keeps.

The lead must hold at FF, where every clock delay shrinks, so it cannot rest
on the delay buffers of release 1.0's AXI root, which scale more weakly than
the core tree and would lose lead at FF. The chain of 13 delay buffers at the root of the AXI tree is
replaced by clock buffers of the core tree's own type, which scale with the
core tree (its latency at FF is 0.54 to 0.59 of that at slow, run record 015).
The lead is set from the built trees at both corners: at least 190 ps at
slow, which gives 103 to 112 ps at FF, and at least 100 ps at FF as measured,
which leaves 10 ps for the flop's hold time. Setup into the AXI domain then has
909 - 60 - 36 - 190 - 50 = 573 ps for a path of about 300 ps.

The crossings the other way, into ``clk`` (the request toggles, ``CTRL.K``
and the AXI reset level, about ten registers), gain the lead for setup and
must make it up for hold, with about 250 ps of data path at slow and 145 ps at
FF. The repair adds that there, with over 500 ps of setup to spare. The AXI
ports count from the AXI registers' own mean arrival, so their budgets do not
move.

No crossing into ``axi_clk`` may hold a hold cell at any stage. After the
tree, every crossing into ``axi_clk`` must have at least +150 ps of setup at
slow and at least +10 ps of hold at slow and at FF, and the lead is reported
at both corners. A crossing that falls short of hold gets a plain buffer or a
receiving register placed further from its source, which its setup room
allows.

Top clock tree
~~~~~~~~~~~~~~

The core tree reaches the top's registers at 294 to 551 ps at the slow corner
(median 509 ps). The strip's column registers are balanced against the tiles'
insertion delay and stay so: every tile register within 20 ps of its strip
registers at both corners. The east end is the problem. In the scalers,
launch and capture share only the first two buffers of the tree (about
100 ps, 13.5 ps given back), so the derates take about 34 ps of the rest, and
``local_factor`` at 510 ps launches into ``product`` at 436 ps. The column
registers (509 ps) also launch into the reduction at 444 ps, and the FIFO
(520 ps) into the output registers at 441 ps.

The tree that is built is the tree builder's own below the trunk, with the
tiles' delay chains and the AXI chain described above. The plan asked for a
branch of its own for the egress, scalers, reduction and divide: one clock
buffer driving all their registers, clocked at the column registers' mean,
with at least 80% of their insertion delay shared. It was built three times
and not kept. Each attempt put the registers within 20 ps of each other and
their mean within 5 ps of the column registers', but none reached the shared
delay, and each cost hold cells and routing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - Shared at slow
     - Hold cells after the tree
     - Global-route overflow
   * - Run record 018: egress (without its output stage), reduction and
       divide, 4,616 registers
     - 43%
     - 1,771 (905 without)
     - 60 tracks (13 without)
   * - Run record 019: scalers, reduction and divide, 2,089 registers at
       x 240 to 590 um
     - 53%
     - 1,601 (901 without)
     - 69 tracks (35 without)
   * - Run record 020: the same 1,998 registers fenced into the strip's east
       end (x 329.5 to 568.0 um), fence released after global placement
     - 62%
     - 1,256 (1,026 without)
     - 200 tracks (11 without)

The depth of the local tree limits it. At slow each stage of the tree takes
45 to 50 ps and the registers sit at about 490 ps, so 80% leaves about 98 ps
below the branch buffer, which is the buffer and one stage of leaves. Two
thousand registers need at least 32 leaf buffers, which one buffer cannot
drive: 70 leaves on one BUFx24 gave 206 ps of slew and still 63%. The buffer,
a middle stage and the leaves take 158 to 187 ps, which caps the share at
about 68%. Fencing the registers densely enough to shorten that tree packs
2,000 um2 of cells into rows that hold 1,866 um2 beside column 3, so the fence
reaches over column 2 and the strip's tracks overflow. The stock tree already
shares 88% of the insertion delay on the median path within that logic (47%
on the worst), and the paths that the branch was to protect are timed and
met with it (`Top: scalers, reduction and divide`_).

Repair settings
~~~~~~~~~~~~~~~

Hold cells cost the grade more than any single path: 500 ps on the core reset
crossing, 320 ps on the AXI command, 89 ps on ``out_ready`` and 106 ps before
the squarers, all placed while setup still had room at 1.0 GHz. The grade's
repairs keep hold cells off setup-critical inputs:

- hold repair after the tree and in the route ECO keeps a setup margin of
  30 ps (``repair_timing -hold -setup_margin 30``), so it never spends setup
  slack below that;
- a net whose loads are both hold-critical and setup-critical is split in the
  RTL or by placement (``square_entry`` above), and hold cells go on the
  hold-critical branch only;
- port input buffers are plain buffers, never cells of the hold cell family,
  and ``out_ready`` gets no hold cell;
- setup repair keeps its margins of release 1.0 (15 ps at the top and 5 ps in
  the tile in the route ECO).

At the top these are built as follows. Port buffers are BUFx2, and the
hold cell family (HB1xp67 to HB4xp67) is barred from every repair except
hold repair, which the resizer would otherwise use to shrink port buffers.
During hold repair the port buffers and the cone of ``out_ready`` are kept
from it. While the hold of ``out_ready``'s endpoints at FF is then below
5 ps, the endpoint that is shortest of hold gets a plain buffer (BUFx2) ahead
of its data pin, one at a time and at most four, so that the other endpoints
keep their setup slack.

The route ECO repairs hold only at the ends that miss its margin. The layout
tool's hold repair by default also pads ends that already meet the margin, and
in run record 019's route ECO it added 252 buffers where three ends missed,
two HB1xp67 (66 ps at slow) on each ingress data bit. Flat timing at 909 ps then
missed setup on those paths by 18.4 ps. Hold repair after the tree keeps its
padding, since routing takes up to 20 ps of hold from the placement estimate
(with the padding off there as well, the tile's global-route repair needed 333
hold cells and its route ECO 367 more).

The ingress data paths still need hold cells after the tree. Their minimum
input delay of 0 counts from the reference register, whose early arrival
launches them, while the ingress register captures at its late arrival, and
OpenSTA gives back no common path between the two. At FF the window is about
40 ps (the derates on a 270 ps tree, with the registers a few ps apart), so
with the 8 ps uncertainty, the register's hold time and the repair's 20 ps
margin each data bit takes an HB3xp67 and an HB2xp67 (about 135 ps at slow).

In the tile, the nets into the memories are kept from hold repair after the
tree, at global routing and in the route ECO. A net there that also reaches a
register's logic, such as ``bc_data_q`` into ``u_xmem`` and ``row_returns``,
otherwise took that register's hold buffer ahead of the fork, which delayed
the memory input as well. Where such a register branch is short of hold after
the tree, it first gets a BUFx2 of its own, so that its hold buffers go behind
it.

SLVT stays at most 32% of the cells. Release 1.0 has 6.6% in the tile and 7.2%
at the top, and we plan for at most 20%.

Tile port budgets
~~~~~~~~~~~~~~~~~

The top's shares at the tile pins are measured delays of the routed top plus
a margin, so the period does not change them, but the tile's part does. With
release 1.0's shares, the tile keeps 129 ps for ``sum_valid`` (top share
750 ps) and 169 ps for ``scan_in`` (710 ps). In the functional modes the
chain ends miss by up to 39.1 ps in the tile, where three hold buffers stand
between ``scan_in`` and the first flop. On the grade's routed top the budgets
are measured again at both corners over all eight tiles, and each maximum is
the worst measured delay plus 50 ps instead of 100 ps, with at least 150 ps
left to the tile. The top's chain ends in the functional modes keep 200 ps
outside the block, as in release 1.0.

The two valid outputs are the exception to the 150 ps. Their top paths take
675 ps (``snap_valid``) and 712 ps (``sum_valid``), so by the rule the tile
keeps 909 - 30 - 725 = 154 ps and 909 - 30 - 762 = 117 ps. Release 1.0's
routed tile meets ``sum_valid`` within 129 ps at 0.909 ns, which does not
show 117 ps, and no tile figure for ``snap_valid`` was read. The grade's placed
and routed tiles report both valid outputs' paths, each must have at least
+30 ps against 117 and 154 ps at placement, and the top's budgets are frozen
only after that.

``scan_in`` needs hold delay in the tile. Release 1.0 has three hold cells
there (115 ps at slow), and the tile's path with them is 208.1 ps. The rule
would give the top 610 - 18 + 50 = 642 ps and leave the tile 237 ps, so that
path would keep +28.9 ps, below the 30 ps of setup that the hold repair keeps,
and the repair could not put the delay back. The top's share of ``scan_in``
is therefore at most 909 - 30 - 208.1 - 30 = 640 ps, whatever the measured
delay gives, and the top keeps the 48 ps that are left of its margin.

The budgets were measured on the grade's first two routed tops (run record
018). The worst delays in func and mbist at either corner were 382.0 ps at
the data inputs (``bc_valid``), 334.5 ps at the data outputs, 599.5 ps at
``snap_valid``, 649.8 ps at ``sum_valid``, 592.9 ps at ``scan_in`` and
509.3 ps at ``scan_out``, and the best were 2.0 to 2.1 ps at ``scan_in`` and
``bc_data``, -3.3 ps at ``snap_valid`` and -26.8 ps at the BIST flags. The
release rule's floor of 600 ps stays, since the tile's sign-off
configuration asks for it at every port, so the tile's budgets are 600 ps
for the data ports and the BIST flags, 650 ps for ``snap_valid``, 700 ps
for ``sum_valid``, 640 ps for ``scan_in`` and 600 ps for ``scan_out``, with
minimums of -20 ps on the data ports and ``scan_in``, -30 ps on
``snap_valid``, -50 ps on the BIST flags and 0 elsewhere. The valid outputs
thus keep 209 and 259 ps in the tile rather than 117 and 154 ps. The tile
was laid out again with these budgets once, and the top laid out on it
meets them at both corners in every mode (``make measure-port-budget``).

The top's hold repair follows the tile's minimums, not the tile's own hold.
The tile's views ask at each input only for the hold of the tile's own
paths, 42 ps or more below the budget, so after the memory clock change
(run record 019) the top let data reach 11 inputs at slow up to 11.0 ps
before their minimum. The top's layout stages therefore read budget views of
the tile, which the build writes for each corner from the tile's views and
its routed netlist and parasitics. In them, each input's hold against
``clk`` is raised to the tile's mean register clock arrival plus the input's
minimum budget, and the rest is unchanged. The mean is measured on the routed
tile as the port-budget check measures it (227.8 ps at slow and 126.7 ps at
FF, which lie 89.9 and 51.8 ps above the view's ``min_clock_tree_path``).
The budget bounds a delay and carries no clock uncertainty, so the views give
the top's 8 ps of hold uncertainty back. The same views hold the tile
outputs to their maximum budgets. Each output's late clock-to-output arc is
raised, where it is shorter, to the tile's mean register clock arrival plus
the period less the output's maximum output delay, divided by the top's late
derate of 1.05, which the top applies to the arc again. The tile's SDC charges
its own 30 ps of setup uncertainty, so the views give the top's 30 ps back,
and the route ECO's 15 ps of setup margin stands between the repair and the
budget. Run record 019's top took up to 617.9 ps of the 600 ps budget at
``scan_out``, since the tile's own view launches the chain ends about 170 ps
earlier than the budget allows. Sign-off, the top's own views and the checks
read the tile's views as written.

Crosstalk on the nets over the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 turns off the router's crosstalk buffering before the top's global
route, because it took 16,000 buffers. No sign-off limit asks for it, but that
is no evidence that crosstalk is small, so we measured it on the routed top
(run record 015). Of the 3,212 nets that enter the tiles' outline, coupling is
a median 39.7% of a net's capacitance (64.6% at the 90th percentile), and on
the 376 nets on M6 and M7 over the tiles a median 16.7%, up to 76.9%. With every
coupling capacitance doubled, the paths through the tile pins go from +21.4 ps
to -119.9 ps at 0.909 ns. That bound is pessimistic, but it is too large to
dismiss, so the grade restores the repair on the nets over the tiles.

To keep the repair's buffers few, some of the row chains' wires in the M6
bands are spaced or shielded, within a track budget. A band has 453 tracks for
262 chain bits, 191 to spare. We keep 90 of them (20%) free for the router's
jogs and pin access, which leaves 101 for spacing and shields. They go to the
chain nets on the paths that fail with coupling doubled in run record 015,
worst first: one free track beside each, or one grounded shield track between
two of them, which serves both. The repair runs with the rest of the hook's
settings of release 1.0. The global route must end with no overflow and the
repair must add at most 3,000 buffers. On the grade's routed top,
``make grade-coupling`` must then give, through the tile pins, at least 0 ps of
setup at slow with coupling doubled and at least 0 ps of hold at FF with
coupling removed.

If the repair overflows again, the fallback stays within the same 101 tracks:
shields replace the free tracks beside the worst nets, and the repair is
limited to the nets that still fail with coupling doubled. The same figure
applies. A shield between every pair of chain wires would need 523 tracks and
does not fit.

Run record 018 tried the repair first. On the grade's top it added 4,637
buffers on 4,612 nets, over the 3,000 allowed. The fallback then applies,
and on the same top no path through the tile pins fails with coupling
doubled: ``make grade-coupling`` reads +36.2 ps of setup at slow with
coupling doubled and +27.3 ps of hold at FF with it removed. The repair
therefore covers no net, none of the 101 tracks is used, and the router's
cures stay off as in release 1.0. On run record 021's top the figures are
21.4 and 27.4 ps of slack. Away from the tile pins, 6 endpoints in the strip
miss setup by up to 29.3 ps with coupling doubled (34 by up to 65.2 ps in
run record 018). That bound is not a limit, and every endpoint of the top
meets setup with the extracted coupling (+30.6 ps at worst) and hold with
coupling removed (+0.8 ps at worst).

Power, scan and area
~~~~~~~~~~~~~~~~~~~~

The memories count at 2.2 and 1.1 mW and the logic's power grows with the
clock, about 10% in all. Release 1.0 reads 0.35% in the tile and 0.33% at the
top, so about 0.39% and 0.37% are expected against 0.5% and 2.5%, on the same
grids, and these remain estimates on the abstract memory models.

The tile goes from 4,015 to about 4,363 flops, 219 a chain in 20 chains, and
the top from 5,973 to about 6,670, within its 24 core and 2 AXI chains of 300.

The grade keeps the tile's outline, and the floorplan check holds the routed
tile to 54% within one point, counting cells, taps and memories over the
130.248 x 86.13 um core (11,218.3 um2) and leaving out decaps and fillers.
``make measure-cell-classes`` counts release 1.0.1's routed tile, which is the
layout of run 013, at 6,087.7 um2, or 54.27%:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share of the core
   * - Memories, eight 128x64 and the x buffer
     - 9
     - 2,481.2
     - 22.1%
   * - Scan flops (3,962 SDFHx1, 53 SDFHx2 and SDFHx3)
     - 4,015
     - 1,464.5
     - 13.1%
   * - Synthesised logic
     - 16,128
     - 1,758.1
     - 15.7%
   * - Timing repair (rebuffered and rebuilt logic)
     - 705
     - 52.7
     - 0.5%
   * - Hold cells
     - 1,786
     - 152.0
     - 1.4%
   * - Clock tree (159 tree buffers, 9 memory clock buffers)
     - 168
     - 35.9
     - 0.3%
   * - Port buffers
     - 361
     - 27.3
     - 0.2%
   * - Buffer trees of ``scan_en`` and ``mbist_mode``
     - 206
     - 24.7
     - 0.2%
   * - Scan output buffers and tie cells
     - 33
     - 2.1
     - 0.0%
   * - Taps
     - 3,060
     - 89.2
     - 0.8%
   * - Counted by the floorplan check
     - 26,471
     - 6,087.7
     - 54.27%

Decaps and fillers take another 4,236.9 um2 of the rows and are not counted.
A flop takes 0.3648 um2 on average. The twelve multipliers hold half of the
logic, 879 um2 in the fan-in of their registers, with 80.8 um2 for
``u_product`` and 68.0 um2 for each squarer in a lane and 12 um2 of shared
buffers. Most
hold cells sit on memory inputs:

.. list-table::
   :header-rows: 1

   * - Hold cells on
     - Cells
     - Area (um2)
   * - register to covariance memory input
     - 1,037
     - 88.7
   * - register to x buffer input
     - 279
     - 24.3
   * - nets that feed a memory input and registers (``write_entry`` with
       the squarer of ``C_new``, the collars' command codes with their
       compare registers)
     - 79
     - 6.7
   * - input port to its register (169 on ``bc_data``)
     - 203
     - 17.6
   * - scan chains (58 after ``scan_in``)
     - 173
     - 13.4
   * - outputs and reset
     - 15
     - 1.2

The memory inputs need them because every memory is clocked 53 to 62 ps after
the registers that drive its inputs at FF (39 to 52 ps at slow). Its clock
buffer, a BUFx4, takes 57 ps to drive the two clock pins' 50 fF, where a leaf
buffer of the tree takes 21 ps. The tile's list of barred cells names the HB
cells with every other fractional drive, so its hold repair used BUFx2 (974)
and BUFx4 (755) and only 52 HB cells. The top bars none of them.

What the grade adds
^^^^^^^^^^^^^^^^^^^

Every figure here is an estimate. Flops are counted at 0.3648 um2 each, the
mean of the tile's 4,015. A figure "synthesised alone" comes from a trial
synthesis of a sketch of that one block at 909 ps. The sketches are not part of
the repository and cannot be run from it, and the grade's first synthesis
replaces their figures.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - Area (um2)
     - Basis
   * - Loop's sixth stage: shifted ``d`` (33), ``C`` for the add (32),
       write word (7), memory select, half and diagonal (3), dither carry
       and valid (2), in each of 4 lanes
     - +308
     - +112.3
     - mean flop
   * - ``square_entry``, 16 in each lane
     - +64
     - +23.3
     - mean flop
   * - Deviation squares' valid, 2 in each lane
     - +8
     - +2.9
     - mean flop
   * - Accumulators' carries (3) and one more stage of the sweep's end
       flag for ``sum_valid`` (1)
     - +4
     - +1.5
     - mean flop
   * - Multipliers' stage 1 registers, two rows instead of three slice
       products
     - -36
     - -13.1
     - at most 63 flops against 66, 12 multipliers
   * - Multipliers' adders. Stage 1 gains about 59 full adders (a Dadda
       reduction takes 196 for the 16 x 16 array and 137 for the three
       slices) and loses the slices' three carry-propagate adds, and stage 2
       loses its row of full adders.
     -
     - -65.2
     - the two forms synthesised alone at 909 ps: 77.9 against 79.8 um2 of
       logic for ``u_product``, 62.6 against 69.8 um2 for a squarer
   * - Synthesis at 909 ps
     -
     - +61.3
     - release 1.0's RTL against the grade's constraints (run record 015):
       5,423.7 against 5,362.4 um2, 40.1 um2 of it in the multipliers
   * - Sums in halves, dither carry from the ``d`` register
     -
     - 0
     - each synthesised alone at 909 ps: -1.6 um2 for a 48-bit sum, and
       6.8 um2 for the new carry against 7.0 um2 a lane in the carry's fan-in
       now
   * - Clock tree for the new flops
     -
     - +3.0
     - 35.0 um2 of tree buffers for 4,015 flops
   * - ``scan_en`` tree and scan-chain hold cells for the new flops
     -
     - +3.1
     - 22.5 and 13.4 um2 for 4,015 flops
   * - Hold cells after the split of ``write_entry``
     -
     - 0
     - the memory inputs still need their delay, and the tile's paths
       between registers hold one hold cell in all
   * - Hold repair with 30 ps of setup margin
     -
     - 0
     - 75 hold cells lie on paths with less than +30 ps at 909 ps: 25 on
       ``write_entry``, which the split takes off the squarer, and 50 at the
       chain ends, which the top's share of ``scan_in`` leaves at +30 ps
   * - Sum
     - +348
     - +129.2
     -

Synthesis at 909 ps grows the synthesised cells by 2.1%, and cells and
memories together by 1.1%. With nothing taken back, the grade's routed tile
would fill 6,216.9 um2 of the core, 55.42%, and miss the check.

Area taken back
^^^^^^^^^^^^^^^

The outline, the pins and the top's floorplan and budgets stay, and the tile
gets its area back from the hold cells on memory inputs. The memories are
clocked level with the registers that drive them, so each memory's clock pins
must arrive within 10 ps of those registers at FF after the tree. The hook
that hangs each memory on the register tree chooses its tap by arrival instead
of distance, and its buffer becomes a BUFx12f, which drives 50 fF in 27.7 ps
at FF against 55.1 ps for the BUFx4. In release 1.0's routed tile, with that
skew removed and no hold cell (the slack less the delay of its hold cells),
every memory input keeps at least +6.8 ps of hold at FF and 20 of the 1,294
keep less than +20 ps, and at slow the least is +78.8 ps. Setup into the
memory inputs has at least +135 ps at 909 ps, so the 40 to 50 ps that the
memories move earlier costs no path, and the read paths out of them gain as
much.

As built in run record 019, each memory shares one tap with its launching
registers and is clocked 26 to 37 ps before them at FF (Clock tree, above), not
level: with the views' 50 ps of hold on every input, a level memory still
took 163 to 172 hold cells on its inputs in trial layouts. Clocked ahead, the
routed tile has one hold cell left on a memory input, on a net that also
reaches a register, against 443 in run record 018.

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um2)
     - Core
     - Basis
   * - Release 1.0.1's routed tile
     - 6,087.7
     - 54.27%
     - measured
   * - With the grade's changes
     - 6,216.9
     - 55.42%
     - table above
   * - Memories clocked level with their registers
     - -114.0
     -
     - 1,395 hold cells (119.7 um2) on memory inputs, about 5% kept for the
       inputs that the tree leaves short
   * - Grade, routed
     - 6,102.9
     - 54.40%
     - estimate

That leaves 67 um2 (0.6 point) below 55.0% for more timing repair at 909 ps
than the 52.7 um2 of release 1.0, whose synthesised logic kept its area
through the layout. Two reserves follow, each with its own basis.

The first is the hold cell family. The kit's delay per area, from its Liberty
(RVT, 20 ps input slew, 0.7 fF load, mean of rise and fall):

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Slow (ps)
     - Fast (ps)
     - Slow (ps/um2)
     - Fast (ps/um2)
   * - BUFx2
     - 0.0729
     - 28.9
     - 16.5
     - 396
     - 226
   * - BUFx4
     - 0.1021
     - 37.5
     - 21.3
     - 367
     - 209
   * - HB1xp67
     - 0.0583
     - 32.6
     - 17.7
     - 559
     - 304
   * - HB2xp67
     - 0.0729
     - 49.8
     - 26.2
     - 683
     - 359
   * - HB3xp67
     - 0.0875
     - 68.9
     - 34.8
     - 787
     - 398
   * - HB4xp67
     - 0.1021
     - 89.9
     - 44.3
     - 880
     - 434

The tile's hold cells give 183 ps/um2 at FF as built (25.2 ns in 138.0 um2 on
the worst hold paths through them), so HB3xp67 and HB4xp67 give the same delay
in 0.42 to 0.46 of the area. An HB cell costs about 15% more setup at slow for
each ps of hold at FF than a buffer does, which the memory inputs and
``bc_data`` can afford. If the tree leaves the memories more than 10 ps late,
the tile's hold repair may use HB1xp67 to HB4xp67, as the top's 1,661 hold
cells of release 1.0 do, while port buffers stay plain buffers (Repair
settings). On all hold cells that takes back about 83 um2, and the routed tile
reads about 54.7%. With the memories level it takes about 21 um2 more.

The second reserve is a squarer of its own. Of the 256 partial products of a
16 x 16 square, 120 are pairs that occur twice, so a folded array adds 136
terms with 78 full adders instead of 196. Synthesised alone at 909 ps it takes
43.7 um2 of logic against 62.6 um2 for ``cvu_multiplier`` used as a squarer,
151 um2 (1.35 points) for the eight squarers of a tile. It was not taken at
once, because the routed tile would then fall to about 53.0%, the check's
lower bound. The grade's first placed tile read 54.8% by the floorplan
check, so by the rule under Placement the squarers now take it.

Placement
^^^^^^^^^

Placement to routing adds 1.71 points in release 1.0 (52.56% placed in run
015's rebuild, whose routed tile is the same, and 54.27% routed), of which
1.35 are hold cells and 0.32 the tree. With the memories level the grade adds
about 0.73 point, so the floorplan check's growth of 1.7 points becomes 0.7
for the grade, and its placed tile is held to 53.3% within one point (52.3 to
54.3%), which matches 53.0 to 55.0% routed. The estimate for the grade's
placed tile is 53.67%. The first placed tile of the grade decides:

- Between 52.3 and 54.3%, the route stands. The memory clock skew and the
  hold cells are then measured after the tree, and the HB reserve is taken if
  the memories are more than 10 ps late.
- Above 54.3% and at most 55.6%, the squarers take the folded array before
  the grade's RTL freeze, and the tile is placed again.
- Above 55.6%, below 52.3%, or still above 54.3% with the folded squarers,
  the tile's outline is derived again at 1.5:1 and 54% from that placed tile
  and its measured growth. The top's floorplan, channels and outline, the
  tile's pins and M6 bands, and the tile's port budgets then follow it, and
  the die-area goal is set at the grade's RTL freeze.

The routed tile is therefore held to 54% within one point, as in release 1.0,
and the grade's locked limits need no change.
