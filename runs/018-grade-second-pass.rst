018: The speed grade's second pass
==================================

This pass lays both levels out again with the folded squarers, the tile
port budgets measured on the grade's own top, and the placement and repair
items that run record 017 left open. All four sign-off configurations read
the same netlist, DEF and GDS of each level. The RTL is that of commit
bf7eb4e (the folded squarers), unchanged since, and the testbench is the
locked one of fe43840.

.. image:: img/cvu_tile_018_final.png

.. image:: img/cvu_top_018_final.png

What changed
------------

- Tile: each lane's ``d`` register and ``square_entry`` are placed in an
  inclusive region under the lane's channel (6 um either side, 18 um down
  from the memory row, ``flow/tile/regions.tcl``). Held alone, the ``d``
  register left 9 of lane 3's ``square_entry`` bits above the row.
- Tile port budgets: measured on the grade's first two routed tops (below),
  and the tile laid out again with them once.
- Top: port buffers are BUFx2, and the hold cell family is barred from every
  repair except hold repair, which may not touch the port buffers either.
  Before that, the resizer had taken 375 of the 708 port buffers down to
  HB1xp67 and HB2xp67. ``out_ready``'s cone is kept from hold repair, and a
  plain buffer goes behind its port buffer while its hold at FF is below
  5 ps.
- Top: soft blockages over the strip's channel mouths between the tiles,
  and the egress output registers' region reaches the core's edge around
  the ``out_ready`` box.
- Grade constraints: the top's chain ends keep 200 ps in func and mbist.

Tile port budgets
-----------------

``make measure-port-budget`` on the grade's first top (018a, on a tile with
release 1.0's budgets) and second top (018b, on a tile with the lane regions
and a first set of budgets) gave, over func and mbist at both corners and
all eight tiles:

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst delay (ps)
     - Best delay (ps)
     - Budget, max / min (ps)
     - Release 1.0
   * - data inputs (``bc_*``, ``ctl_*``, ``snap_*`` in, resets)
     - 382.0 (``bc_valid``)
     - 2.1 (``bc_data``)
     - 600 / -20
     - 600 / 0
   * - data outputs (``snap_data``, ``sum_*``)
     - 334.5
     - 0.7 (``sum_trace``)
     - 600 / -20
     - 600 / 0
   * - ``snap_valid``
     - 599.5
     - -3.3
     - 650 / -30
     - 740 / 0
   * - ``sum_valid``
     - 649.8
     - 28.0
     - 700 / 0
     - 750 / 0
   * - BIST flags
     - 243.0
     - -26.8
     - 600 / -50
     - 600 / -40
   * - ``scan_in``
     - 592.9
     - 2.0
     - 640 / -20
     - 710 / -10
   * - ``scan_out``
     - 509.3
     - 86.4
     - 600 / 0
     - 720 / 0

Each maximum is the worst delay plus 50 ps, rounded up to 10 ps, with the
release's floor of 600 ps (the tile's sign-off configuration asks for it at
every port), and ``scan_in`` at the plan's cap of 640 ps. Each minimum is
the best delay less 20 ps, rounded down, and 0 at most. The first set, taken
from 018a alone and without the floor (430 ps at the data inputs, 660 ps at
``sum_valid``), served 018b's tile and was then dropped: the floor is asked
for, and 018b's top took ``sum_valid`` to 649.8 ps. On the
final top every tile pin lies within these budgets in func and mbist at
both corners and in shift at slow. In shift at FF the data outputs' best
delay was -6.1 ps against the minimum of 0 that shift had kept, so shift
now takes -30 ps there and the functional figures elsewhere. The tile's
sign-off runs below were repeated with that file.

Layout targets
--------------

``make grade-targets-tile`` and ``make grade-targets-top`` on the placed
databases, before detailed routing (the routed ones read the same):

.. code-block:: text

   PASS lane 0 d register within 35 um of its read registers: farthest bit 26.0 um from the read registers' centre
   PASS lane 3 d register within 35 um of its read registers: farthest bit 27.2 um from the read registers' centre
   PASS lane 3 square_entry below the memory row: 0 of 16 bits above 53.568 um
   PASS u_egress.read_select within 10 um of out_ready: 7.4 um
   PASS u_egress.snapshot_done_toggle within 10 um of out_ready: 9.1 um
   PASS no hold cell on out_ready: 18 cells to the registers: input133:BUFx2_ASAP7_75t_R _49439_:NAND2xp33_ASAP7_75t_R ...
   PASS no HB cell as a clock buffer: 0

Lanes 1 and 2 lie within 20.2 um and the other output flops within 8.9 um.
On the routed top one plain buffer (``out_ready_delay``) stands behind the
port buffer: hold at FF after the tree read +8.7 ps with it. The AXI lead is
198.2 ps at slow and 122.9 ps at FF. The floorplan check reads 52.3% for the
placed tile (52.3 to 54.3% asked), and the routed tile fills 53.54% of its
core (54% within one point). Hold repair keeps 30 ps of setup at both
levels.

Global routing ends with no overflow in the tile. The top ends with 13
tracks over the adjusted capacity on 13 gcell edges, each by one track, with
no violation after detailed routing. The soft blockages took it from 49 to
19, and the output registers' wider region to 13. The rest lies in the east
margin beside tiles 3 and 7, where the egress FIFO's read wires run north and
south, and in the strip above column 2's fence.

Not kept
--------

Crosstalk repair. With the router's cures of the nets over the tiles turned
back on, the route ECO added 4,637 buffers on 4,612 nets, against the plan's
3,000. By the plan's fallback the repair then covers only nets that still
fail through the tile pins with coupling doubled. ``make grade-coupling`` on
the final top finds none, so no cure and none of the 101 M6 tracks is used:

.. code-block:: text

   3549 nets enter the tiles' outline; coupling share of total capacitance: median 39.5%, 90th percentile 63.1%
   crosstalk slow setup, coupling x1.0: worst 19.3 ps, 0 of 14870 endpoints failing; through tile pins worst 87.1 ps, 0 of 2112 failing
   crosstalk slow setup, coupling x2.0: worst -65.2 ps, 34 of 14870 endpoints failing; through tile pins worst 15.0 ps, 0 of 2029 failing
   crosstalk fast hold, coupling x0.0: worst 4.4 ps, 0 of 14868 endpoints failing; through tile pins worst 42.0 ps, 0 of 2089 failing

The 34 endpoints that miss with coupling doubled lie in the strip, away from
the tile pins. Doubling every coupling capacitance is a bound, not a sign-off
limit, and those paths meet setup with the extracted coupling.

East clock branch. Built in a clone of this flow (run 018e): a BUFx16f amid
the 4,616 registers of the egress without its output stage, the reduction
and the divide, hung on the trunk where the branch's mean arrival meets the
column registers'.

.. code-block:: text

   East branch slow: the branch shares at least 43% of its registers' insertion delay (196.4 ps at the buffer's input)
   East branch slow: 4616 registers at 440.5 to 456.4 ps, mean 444.6, column registers' mean 446.3 ps
   East branch fast: 4616 registers at 250.6 to 269.3 ps, mean 258.6, column registers' mean 255.4 ps

The spread and the mean meet the plan, but the shared part of the insertion
delay is 43% against 80%, because the local tree has to cover the egress FIFO
along the 22 um east margin. Hold repair after the tree took 1,771 cells
instead of 905, global routing ended with 60 tracks of overflow instead of
13, and the top's setup fell from +19.3 to +17.1 ps. The branch is left out
and stays open.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis at 909 ps
     - Routed (all but physical cells)
     - Hold cells
     - SLVT share
   * - Tile
     - 19,889 cells, 4,301 registers, 5,317.6 um2
     - 22,432 (3,435.8 um2 of cells, 53.54% with taps and memories)
     - 1,167 (93.8 um2), 443 of them on memory inputs
     - 4.6%
   * - Top
     - 26,472 cells, 6,841 registers
     - 34,168
     - 1,373 (86.4 um2), 888 of them on scan chains
     - 7.2%

Eight tiles and the top hold 213,624 cells. The tile's 362 hold cells on
port-to-register paths come from the new minimum budgets. The memories are
clocked -17.5 to +12.0 ps from their launching registers at FF (-31.0 to
+18.6 ps at slow), and the x buffer's inputs keep -14.5 ps of hold before
repair on their best tap.

Own checks
----------

.. code-block:: text

   scan_shift: cvu_tile: 20 chains of 4301 flops in all, 280 shifts, 64 bits compared a chain, 0 chains failing
   scan_shift: cvu_top: 186 chains of 41249 flops in all, 344 shifts, 64 bits compared a chain, 0 chains failing
   chain_map: cvu_tile: 20 chains, 20 of its own with 4301 flops (215 to 216 a chain), 4301 flops in the netlist, 19 inverting
   chain_map: cvu_top: 186 chains, 26 of its own with 6841 flops (63 to 280 a chain), 6841 flops in the netlist, 159 inverting
   gate_mbist: clean run: STATUS 0x00000010 5775 clk cycles after the accepted start, flags 000000000000000000, limit 50000
   gate_mbist: fault run (u_tile_5 memory 8, word 37 bit 21 stuck at 1, flag 53): STATUS 0x00000030 5775 clk cycles after the accepted start, flags 000020000000000000, limit 50000
   cvu_tile: 22432 cells, RVT 18636, LVT 2769, SLVT 1027, SLVT share 4.6% (limit 32%)
   cvu_top: 34168 cells, RVT 25431, LVT 6286, SLVT 2451, SLVT share 7.2% (limit 32%)

The March run ran on the routed netlists with a 909 ps clock. The floorplan
checks of both levels passed (20 and 13 items), as did the four-state check
on the gate netlists. The chain map was regenerated.

Timing
------

The flow's own figures after the route ECO at 0.909 ns were +18.1 ps of
setup in the tile and +19.3 ps at the top. Flat timing across both levels,
with each level's own extracted wires (``make flat-timing`` at 1.0 GHz and
``make grade-flat_routed_MODE_CORNER`` at 0.909 ns), met in every mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at slow (ps)
     - Hold at slow (ps)
     - Hold at FF (ps)
   * - 1.0 GHz, func and mbist
     - +110.3
     - not reported
     - +10.2
   * - 0.909 ns, func and mbist
     - +19.3
     - +27.8
     - +10.2
   * - 0.909 ns, shift
     - +4,905.6
     - +27.8
     - +10.2

The worst setup path in func and mbist is in lane 3's scaler, from
``local_factor[11]`` to ``high_product[18]``, at both clocks. In shift it is
``scan_en`` into a lane register of tile 2. The worst hold paths are scan
paths inside the tiles (``u_product.carry_row[3]`` to ``sum_row[29]`` in tile
0 at FF, ``stage4_shifted[1]`` to ``stage4_shifted[0]`` in tile 1 at slow).
``out_ready`` no longer limits setup, and at FF it is the first path by
setup slack only at +210.4 ps.

Sign-off
--------

Each configuration ran with its own output folder and four jobs. The first
runs of ``cvu_tile``, ``cvu_tile_1g1`` and ``cvu_top_1g1`` failed only on
pending rows under which nothing failed any more, since a run reads the
pending list when it starts and the rows were taken out during those runs.
The first ``cvu_top`` run failed only ``levels``, because the tile's runs
stood in their own folders and not under ``build/signoff``, where the check
looks. The tiles then ran again with the shift budgets above, and the tops
again with the tile's runs linked there. ``cvu_top_1g1`` now names its
tile run at the grade's clock in its configuration.

.. code-block:: text

   SIGNOFF PASS cvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cvu_tile_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cvu_top_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Static IR drop (estimate)
     - Power (estimate)
   * - ``cvu_tile``
     - +109.3
     - +5.9 at FF
     - 0.39%
     - 79.7 mW
   * - ``cvu_tile_1g1``
     - +18.3 (``scan_in[13]``)
     - +5.9 at FF
     - 0.43%, memories at 2.2 and 1.1 mW
     - 87.5 mW
   * - ``cvu_top``
     - +118.3
     - +16.6 at FF (``out_ready``)
     - 0.31%, tiles by their views
     - 715.1 mW
   * - ``cvu_top_1g1``
     - +27.3 (lane 3's scaler)
     - +16.6 at FF (``out_ready``)
     - 0.32%, tiles by their views
     - 654.3 mW

The mutant draws catch 29 of 30 and 20 of 20 at the tile, with 100% of
lines and branches covered, and 28 of 30 and 19 of 20 at the top, with
99.8% of lines and branches. The top's survivors are 7 and 108, which are
release 1.0's 6 and 106, and 31, which ``make check-sum-off`` traces to
change no port (verification notes). The draw, on the RTL with the folded
squarers, is not run record 017's: run 017's survivor 32 (the reset of lane
3's ``square_update`` removed) is not among its mutants, and its verdict
still rests on reasoning alone. Every figure that rests on the register files' typical
views (timing into and out of them, power and IR drop) is an estimate. The
layouts are those of commit cef62b6, and the tile's shift constraints those
of commit 2d08d7e. The figures are recorded in ``runs/signoff.csv``.

Open
----

The grade's RTL calls for no change from this pass, and is frozen at commit
c0a5a4e. What stays open is in ``signoff/pending``: the east clock branch
(above), the top's 13 tracks of global-route overflow, and the memories'
hold (two memories more than 10 ps from their registers at FF, 443 hold
cells on memory inputs, and the drivers of each memory not yet under one
tree buffer, review M3).
