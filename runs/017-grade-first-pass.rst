017: The speed grade's first full pass
======================================

This is the first layout of the 1.1 GHz grade: the grade's RTL at both
levels, the memory clock change, and one routed tile and one routed top,
each closed by the flow at 0.909 ns. All four sign-off configurations read
the same netlists, DEFs and GDS of each level, and only their constraints
and design files differ. It is a first pass and it is not clean. Each miss
is listed in ``signoff/pending`` with its cause and the fix that is planned.

.. image:: img/cvu_tile_017_final.png

.. image:: img/cvu_top_017_final.png

RTL and cells
-------------

The tile's RTL carries review rows G1, G5 and G7 and the top's G8, G9, the
scalers' fourth stage, the reduction's landing register and the divide's
split product. The testbench is the one of commit fe43840, unchanged. Both
levels pass it at both clocks (``--only design,bench``, before layout):

.. code-block:: text

   cvu_tile      PASS  bench  15 of 15 items passed, 136 s
   cvu_tile_1g1  PASS  bench  15 of 15 items passed, 136 s
   cvu_top       PASS  bench  16 of 16 items passed, 137 s
   cvu_top_1g1   PASS  bench  16 of 16 items passed, 121 s
   FIGURE tick_cycles 512, snapshot_cycles 4096, mbist_cycles 5776

A snapshot requested in a sweep now leaves its first beat 19 cycles after
``TICK_COUNT`` shows the tick, three more than release 1.0.1, within the
96 cycles of Interface. The tile's ``sum_valid`` leaves two cycles later
(the loop's sixth stage and the carry), and the top waits on it, not on a
count. ``make check-multiplier`` compares the carry-save multiplier with a
signed multiply over every multiplicand against 24 corner values both ways
round and 4M random pairs, and failed on three broken copies.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned
     - Ceiling
     - First synthesis at 909 ps
     - Routed
   * - Tile
     - 26,000
     - 23,402 (release 1.0)
     - 52,000
     - 22,029 cells, 4,357 registers, 5,586.4 um2
     - 24,509
   * - Top
     - 18,000
     - 32,000
     - 64,000
     - 26,588 cells, 6,841 registers
     - 34,613

Mutants and coverage were drawn again on the grade's RTL with their
settings. The tile catches 29 of 30 over all modules and 20 of 20 in control
logic, with 100% of lines and branches covered. Its survivor, mutant 12 (bit
2 of lane 1's ``stage0_word`` inverted), is the release's mutant 11 under a
new number, with the same verdict: the lane swap proof (``make
check-lane-swap``) passes on the grade's RTL.
The top catches 27 of 30 and 19 of 20, with 99.8% of lines and branches
covered. Two of its four survivors are release 1.0's (mutants 6 and 106,
now 7 and 108), and two are new and have no test yet (verification notes).

Memory clock change
-------------------

The memory clock change was reviewed before it was built (design review,
rows M1 to M4). Following M1 and M3, the hook that hangs each memory on the
register tree no longer picks the tap by arrival alone: of the tree nets
within 40 um, the eight whose arrival with the buffer lies nearest the
launching registers' are timed in turn, and the one that leaves the
memory's inputs the most hold slack at either corner, with setup above
30 ps, is kept. The buffer is a BUFx12f. After the tree:

.. code-block:: text

   Memory clock u_cmem0.u_ram: on clkbuf_leaf_38_clk/A, +11.4 ps against 65 launching registers at FF, inputs hold +0.7 ps, setup +329.0 ps
   Memory clock u_cmem7.u_ram: on clkbuf_leaf_146_clk/A, +9.3 ps against 65 launching registers at FF, inputs hold +6.6 ps, setup +288.4 ps
   Memory clock u_xmem.u_ram: on clkbuf_leaf_51_clk/A, +3.9 ps against 92 launching registers at FF, inputs hold -12.0 ps, setup +303.7 ps
   memory clock skew u_cmem0.u_ram slow: +17.2 ps
   memory clock skew u_cmem0.u_ram fast: +9.9 ps

The memories are clocked 3.8 to 9.9 ps after their launching registers at
FF and 13.7 to 17.2 ps at slow, against 53 to 62 ps at FF in release 1.0.
The routed tile has 444 hold cells (36.1 um2) on memory inputs, against
1,395 (119.7 um2) in release 1.0.1, and 955 hold cells in all (78.3 um2).
The x buffer is the worst case that M3 foresaw: its drivers sit on other
branches, and no tap gives its inputs positive hold before repair.

Area and the decision rule
--------------------------

The placed tile fills 54.8% of the core by the floorplan check, above the
plan's 53.3% plus one point, and the routed tile 56.03%, above 55.0%
(``make measure-cell-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0.1 (um2)
     - Grade (um2)
   * - Synthesised logic
     - 1,758.1
     - 1,884.4
   * - Registers
     - 1,464.5
     - 1,589.0
   * - Timing repair
     - 52.7
     - 63.1
   * - Hold cells
     - 152.0
     - 78.3
   * - Clock tree and memory clock buffers
     - 35.9
     - 39.3
   * - Counted by the floorplan check
     - 6,087.7 (54.27%)
     - 6,285.1 (56.03%)

Route (a) took back the hold cells as planned, and the registers grew by
124.5 um2 against the plan's 126.9 um2. The synthesised logic grew by
126.3 um2 where the plan expected about 4 um2 less (the carry-save
multipliers' -65.2 and synthesis at 909 ps' +61.3), so the trial sketches'
figures for the multipliers did not hold in the whole tile. By the plan's rule
(placed above 54.3% and at most 55.6%) the squarers take the folded array
before the grade's RTL freeze, which takes about 151 um2 (1.35 points), to
about 54.7% routed. That change and the tile's second layout are the next
step, so the RTL is not frozen.

Placement targets
-----------------

.. code-block:: text

   PASS lane 0 d register within 35 um of its read registers: farthest bit 23.2 um from the read registers' centre
   FAIL lane 3 d register within 35 um of its read registers: farthest bit 43.7 um from the read registers' centre
   PASS lane 0 square_entry below the memory row: 0 of 16 bits above 53.568 um
   PASS u_egress.read_select within 10 um of out_ready: 6.9 um
   PASS u_egress.snapshot_done_toggle within 10 um of out_ready: 9.2 um
   FAIL no hold cell on out_ready: 26 cells to the registers: input142:HB1xp67_ASAP7_75t_L ... hold10208:HB4xp67_ASAP7_75t_R ...
   PASS no HB cell as a clock buffer: 0
   AXI lead at the crossings: 208.8 ps slow, 124.5 ps fast

``make grade-targets-tile`` and ``make grade-targets-top`` print these lines
(lanes 1 and 2 and the other output flops pass as well). The first AXI
chain, sized from its first buffer's step, overshot to a lead of 53.3 and
42.2 ps. The chain is now measured buffer by buffer. The top's port buffer
on ``out_ready`` is an HB1xp67 and three hold cells lie on the input, so the
port buffers must be barred from the hold cell family at the top. The east
clock branch and the crosstalk repair over the tiles (G6) were not built in
this pass, and ``make grade-coupling`` was not run. Global routing ended
with 1 track of overflow in the tile and 37 at the top. Detailed routing
left no violation at either level. The top has 5,468 cells of timing repair
and 1,054 hold cells. The tile's port budgets were not measured again on
this top, so the tile keeps release 1.0's.

Timing
------

The flow's own figures after the route ECO, at 0.909 ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Utilisation
     - SLVT share
   * - Tile
     - -15.5 (``scan_in`` ports only)
     - +0.6
     - 56.0%
     - 19.3%
   * - Top
     - +14.8
     - +18.0
     - 78.5% (tiles counted)
     - 8.4%

Flat timing across both levels, with each level's own extracted wires
(``make flat-timing`` at 1.0 GHz and the grade's flat sessions at 0.909 ns,
``make grade-flat_routed_MODE_CORNER``), met in every mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at slow (ps)
     - Hold at slow (ps)
     - Hold at FF (ps)
   * - 1.0 GHz, func and mbist
     - +99.2
     - not reported
     - +10.0
   * - 0.909 ns, func and mbist
     - +8.2
     - +29.8
     - +10.0
   * - 0.909 ns, shift
     - +5,805.1
     - +29.8
     - +10.0

The worst setup path at 0.909 ns is the one that the plan singled out:

.. code-block:: text

   Startpoint: out_ready (input port clocked by clk)
   Endpoint: u_egress.snapshot_done_toggle$_SDFFE_PP0P_
    500.0  999.2 v input external delay
     27.6 1028.9 v input142/Y (HB1xp67_ASAP7_75t_L)
     20.7 1049.6 ^ _49656_/Y (NAND2xp5_ASAP7_75t_L)
     46.2 1095.9 ^ _49692_/Y (OR2x2_ASAP7_75t_R)
     16.1 1112.0 v _49693_/Y (INVxp67_ASAP7_75t_R)
     30.9 1142.9 v hold10819/Y (HB1xp67_ASAP7_75t_R)
     63.5 1206.4 v _49694_/Y (AO33x2_ASAP7_75t_R)
     59.9 1266.3 v hold9969/Y (HB2xp67_ASAP7_75t_R)
            8.2   slack (MET)

It passes an HB input buffer and two hold cells (118 ps), which the plan's
rule for ``out_ready`` bars. The worst hold paths are scan paths inside the
tiles (``u_tile_1/offdiagonal_upper[0]`` to ``u_tile_1/trace_upper[10]/SI``
at FF and ``u_tile_0/first_flags[7]`` to ``u_tile_0/trace_lower[11]/SI`` at
slow). The 1.0 GHz sessions name the same setup path and report hold at FF
only.

Own checks
----------

.. code-block:: text

   gate_mbist: clean run: STATUS 0x00000010 5775 clk cycles after the accepted start, flags 000000000000000000, limit 50000
   gate_mbist: 72 memories, 2 runs, 0 errors
   scan_shift: cvu_tile: 20 chains of 4357 flops in all, 282 shifts, 64 bits compared a chain, 0 chains failing
   scan_shift: cvu_top: 186 chains of 41697 flops in all, 344 shifts, 64 bits compared a chain, 0 chains failing
   chain_map: cvu_tile: 20 chains, 20 of its own with 4357 flops (217 to 218 a chain)
   chain_map: cvu_top: 186 chains, 26 of its own with 6841 flops (63 to 280 a chain)
   cvu_tile: 24509 cells, RVT 17063, LVT 2709, SLVT 4737, SLVT share 19.3% (limit 32%)
   cvu_top: 34613 cells, RVT 26503, LVT 5578, SLVT 2532, SLVT share 7.3% (limit 32%)

The memory clear keeps its 128 writes in the RTL. On the routed netlists at
0.909 ns (the gate-level bench of ``cvu_top_1g1``, run ``reset_core``),
snapshots requested 7, 73 and 135 cycles after ``rst_n`` rose left their
first beat 159 cycles after it, and one requested at 153 cycles left at 175.
The bench prints no figure for the clear itself, so its length is seen only
through those first beats, as the verification notes say.

The March run ran on the routed netlists at a 909 ps clock
(``+clk_period_ps=909``), with the fail flags read over AXI4-Lite, and its
second run with a stuck bit failed as it must. The chain map was
regenerated from the new netlists.

Sign-off
--------

Each configuration ran once with its own output folder and four or fewer
jobs. The top's runs were started while the other runs held the machine,
and the first ``cvu_top`` run was ended by the system when memory ran out,
so it was started again. Neither top run had reached its DRC and mutant
checks when the pass landed.

.. code-block:: text

   SIGNOFF FAIL cvu_tile (not signed off): 27 passed; failed: slack, record
   SIGNOFF FAIL cvu_tile_1g1 (not signed off): 27 passed; failed: slack, record
   cvu_top: 17 checks passed, none failed, not finished (drc, mutants and others)
   cvu_top_1g1: 22 checks passed; failed: sdc; power and ir stopped on the configuration; not finished

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Static IR drop (estimate)
     - Failing items by class
   * - ``cvu_tile``
     - +76.3
     - -0.5 at FF, +18.2 at slow
     - 0.39%
     - hold at FF on three ``scan_in`` paths, record
   * - ``cvu_tile_1g1``
     - -14.7 (``scan_in``)
     - -0.5 at FF, +18.2 at slow
     - 0.43%, memories at 2.2 and 1.1 mW
     - setup on six ``scan_in`` paths, hold as ``cvu_tile``, record
   * - ``cvu_top``
     - +117.1
     - +17.8
     - not reached
     - none so far
   * - ``cvu_top_1g1``
     - +26.1
     - +17.8
     - 0.36%, tiles by their views
     - chain-end port delays of 181.8 ps against at least 0.2 ns

The tile's misses all sit on ``scan_in``, whose budgets are still release
1.0's top shares. Review row G10 foresaw this, and the fix is to measure the
budgets on the grade's top, with the top's share of ``scan_in`` at most
640 ps, and to lay the tile out again. The record check compares with
``runs/signoff.csv``, which holds release 1.0.1's figures and no row for the
grade's configurations. The grade's chain ends at the top follow the plan's
fifth of the period (181.8 ps), which the grade's limits do not allow, so
``make grade-sdc`` must keep them at 200 ps. The top's grade run first
stopped in power and IR, because its configuration named the memories'
power although they lie inside the tiles. The power now stands in the
tile's grade configuration, and both checks were run again on their own
(tile 0.43%, top 0.36%, both passing, estimates).

After the pass
--------------

The folded squarers were merged after this pass. Placed with them in its own
build folder, the tile reads 52.34% (3,301.5 um2 of cells), within the
rule's 52.3 to 54.3%, so route (a) stands, and lane 3's ``d`` register lies
37.8 um from its read registers. Synthesis at 909 ps gives 19,900 cells and
4,301 registers (5,322.8 um2, 263.6 um2 less than before). The layouts of
this record are those of the RTL before that merge (commit b73bdb9 for the
flow), so the next pass lays both levels out again, and the grade's RTL is
frozen only once that pass calls for no further RTL change. Every miss above
is in ``signoff/pending`` with its planned fix.
