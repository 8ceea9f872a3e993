Integration notes
=================

bilge-cvu is a streaming covariance engine of 595.08 x 214.92 um in ASAP7. It
takes 128 returns a tick on a 128-bit ingress stream, keeps their EWMA
covariance matrix in 72 register file memories inside eight hardened tiles,
and sends shrunk snapshots out on a 128-bit egress stream. An AXI4-Lite slave
at half the core clock controls it. These notes are for the engineer who
places the block in a chip. Interface is the contract on ports, registers and
numbers, and the specification explains the design.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts, into
``build/handoff/cvu_tile/`` and ``build/handoff/cvu_top/``. The top's views
contain the tiles, and the tile's views are handed over too, for flat timing and
for checks inside the block. One layout of each level serves both speed grades
(see Speed grades), so each folder holds one GDS, LEF, netlist and SPEF, and
the constraints of both grades. Each folder has a short README that names the
commit the views were made from and says which file belongs to which grade.
A view that can't be made stops make, the folder is written afresh on every
run, and make fails when a file of the table below is missing or empty.
``make handoff-check`` repeats that test on a folder.

``make handoff`` runs after the sign-off of both grades (``make signoff`` and
``make signoff-grade``), because it hands over their IR drop results. It stops
when a sign-off report is missing or was made on another GDS than the one it
hands over, so the IR figures always belong to the layout in the folder.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Rests on
   * - GDS
     - ``cvu_tile.gds``, ``cvu_top.gds``
     - the flow's GDS merge of the final layout, with the tiles merged into
       the top
     - the kit's cell layouts. The register files are empty cells (see
       Estimates).
   * - LEF
     - ``cvu_tile.lef``, ``cvu_top.lef``
     - the abstract writer on the final database, with pins, supply pins and
       obstructions
     - the final layout. The tile's abstract is closed outside its pin strip
       and leaves a third of the M6 tracks free in bands for the top.
   * - Liberty
     - ``*_slow.lib``, ``*_fast.lib``
     - a timing model in ``func`` for each corner, slow (SS, 0.63 V, 100 C)
       and fast (FF, 0.77 V, 0 C), each written in a session of its own with
       the built clock tree and the extracted wires, for both grades
     - the kit's libraries of that corner and the register files' typical
       view
   * - Liberty, typical
     - ``*_typical_estimate.lib``
     - the same at TT, 0.70 V, 25 C
     - an estimate, because no sign-off check times the typical corner
   * - Netlist
     - ``cvu_tile.v``, ``cvu_top.v``
     - the final Verilog netlist that the flow wrote, with the scan chains
       stitched and the tiles as instances in the top's, without fill, decap
       and tap cells
     - the final database
   * - SPEF
     - ``*_slow.spef``, ``*_fast.spef``
     - extraction (``extract_parasitics``) of the final database with the
       platform's extraction rules, written by ``write_spef`` once for each
       corner
     - the ASAP7 rules file, which holds one model, so the two files are
       equal. The top's files hold its own nets, and flat timing reads the
       tile's file once for each of ``u_tile_0`` to ``u_tile_7``.
   * - SDC, 1.0 GHz
     - ``*_func.sdc``, ``*_mbist.sdc``, ``*_shift.sdc``
     - the mode's constraints from ``constraints/``, read on the final
       database with the parasitics of both corners and written out again
     - the final clock tree, which sets the register that the port delays
       count from
   * - SDC, 1.1 GHz
     - ``*_1g1_func.sdc``, ``*_1g1_mbist.sdc``, ``*_1g1_shift.sdc``
     - the same from the grade's constraints, which ``make grade-sdc`` writes
       from ``constraints/``
     - the same clock tree and register
   * - Tile pin tables
     - ``cvu_tile_pins.csv`` (1.0 GHz), ``cvu_tile_1g1_pins.csv`` (1.1 GHz)
     - the pin table script, from the final tile layout and the tile's
       constraints of the grade (see Tile pins)
     - the pins of the final layout
   * - Scan chain map
     - ``cvu_top_chain_map.csv``
     - the chain map script, which traces every chain through the netlists
       of both levels (see Scan chain map)
     - the handed-over netlists
   * - BIST map
     - ``cvu_top_bist_map.csv``
     - the BIST map script, from the flag numbering of Interface, checked
       against both netlists and placed from both final layouts (see BIST
       map)
     - the handed-over netlists and layouts
   * - IR drop
     - ``cvu_tile_ir_drop_estimate.csv``, ``cvu_top_ir_drop_estimate.csv``
     - the static drop of each rail, copied from the sign-off reports of the
       level's two configurations (see Power)
     - the abstract memory models, so every figure is an estimate

The committed constraints count every port delay from the register nearest
the mean clock arrival, which a procedure of the sign-off command finds on the
built tree. An integrator needs the constraints as they were signed off, but
in a form that any timer reads. The hand-off SDC therefore names that register
as the reference pin of each port delay, holds the mode pins by case analysis,
and needs neither that procedure nor the layout flow's own settings (the flow
times ``func`` with ``scan_en`` and ``mbist_mode`` free). Times are in ps and
capacitances in fF. The reason for each exception stays in the committed
constraints.

Speed grades
------------

Release 1.1 has one layout of each level, signed off at two speeds: 1.0 GHz
(sign-off configurations ``cvu_tile`` and ``cvu_top``) and the 1.1 GHz grade
with a 909 ps core clock (``cvu_tile_1g1`` and ``cvu_top_1g1``). The integrator
takes the same GDS, LEF, netlist, SPEF and Liberty views at both grades, and
the constraints, tile pin table and IR figures of the grade that the chip
runs at:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk`` in ``func`` and ``mbist``
     - 1,000 ps
     - 909 ps
   * - ``axi_clk`` in ``func`` and ``mbist``
     - 2,000 ps
     - 1,818 ps
   * - Both clocks in ``shift``
     - 10,000 ps
     - 10,000 ps
   * - Constraints
     - ``cvu_top_func.sdc``, ``cvu_top_mbist.sdc``, ``cvu_top_shift.sdc``
     - ``cvu_top_1g1_func.sdc``, ``cvu_top_1g1_mbist.sdc``,
       ``cvu_top_1g1_shift.sdc``
   * - Tile pin table
     - ``cvu_tile_pins.csv``
     - ``cvu_tile_1g1_pins.csv``
   * - Timing views
     - ``cvu_top_slow.lib``, ``cvu_top_fast.lib``
     - the same files
   * - IR drop
     - rows ``cvu_tile`` and ``cvu_top``
     - rows ``cvu_tile_1g1`` and ``cvu_top_1g1``

``make grade-sdc`` writes the grade's constraints from the committed ones and
changes only the figures that follow from the period. In the hand-off SDC of
``func`` and ``mbist`` these are the period of ``clk``, which ``axi_clk`` is
generated from, and at the top the bounds of one period on ``rst_n`` and of
two on ``axi_rst_n``. ``shift`` is the same at both grades. Every port delay and
every uncertainty keeps its figure in ps, so the outside budgets of the top's
ports (see Clocks) hold at both grades, and the block's own paths from and to its pins
have 91 ps less at 1.1 GHz (182 ps in the AXI domain).

The Liberty views are timing models of the final layout in ``func``, written
with the grade's constraints. Written again with the 1.0 GHz constraints, the
slow and fast views of both levels came out byte for byte the same, because
the model holds the layout's arcs and no period. The integrator reads the same
``*_slow.lib`` and ``*_fast.lib`` at both grades and times them at the chip's
period.

Clocks
------

``clk`` is the core clock, 1.0 GHz in use and in memory BIST, or 1.1 GHz
(909 ps) at the speed grade. ``axi_clk`` is
``clk`` divided by two outside the block, so that every rising edge of
``axi_clk`` comes with a rising edge of ``clk``. The block times the two as
synchronous clocks and has no synchroniser between them. The SDC takes the
outside divider's delay, from the ``clk`` pin to the ``axi_clk`` pin, as 20
to 80 ps, and adds it to the uncertainty of the crossings: 88 ps of hold into
the AXI domain and 140 ps of setup out of it. The integrator must keep the divider and its
wiring within that range at every corner, because hold on the crossings
depends on it.

In ``shift`` both clocks run at 100 MHz. The tester drives ``axi_clk`` at the
rate of ``clk`` through the same outside path, so that it keeps the same 20 to
80 ps offset, which capture in ``shift`` relies on.

The block's timing allows for this much uncertainty from outside:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 30 ps
     - 8 ps
   * - ``axi_clk``
     - 60 ps
     - 8 ps

Port timing at the top, measured from the mean clock arrival at the port
registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget
   * - Ingress (``in_*``), both ways
     - ``clk``
     - 450 ps
   * - Egress (``out_*``), both ways
     - ``clk``
     - 500 ps
   * - AXI4-Lite, both ways
     - ``axi_clk``
     - 900 ps

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and may be asserted and released at any time, alone or together.
Each is synchronised inside the block by two registers of its own clock and
then used as a synchronous reset, so its clock must run while it is asserted.
The integrator must keep each reset asserted for at least its minimum
length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At 1.0 GHz
     - At 1.1 GHz
     - In ``shift``
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 16 ns
     - 14.6 ns
     - 160 ns
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - 16 ns
     - 14.6 ns
     - 80 ns

A core reset alone keeps the AXI registers, and an AXI reset alone lets the
core finish its sweep or snapshot. Neither is seen as a command by the other
domain. After ``rst_n`` is released the tiles clear their memories for 128
cycles before the first sweep. Ingress may take a tick in that time.
Interface lists the effects of each reset.

Mode pins
---------

The mode pins are static for timing, and the integrator must change them
only as follows:

.. list-table::
   :header-rows: 1

   * - Pin
     - May change
   * - ``test_mode``
     - only while both ``rst_n`` and ``axi_rst_n`` are asserted
   * - ``mbist_mode``
     - only while ``rst_n`` is asserted
   * - ``scan_en``
     - only while ``test_mode`` is high, and held low otherwise

A memory test from the chip goes like this:

#. Assert ``rst_n``, set ``mbist_mode`` high, and release ``rst_n``.
#. Write ``COMMAND.MBIST_START`` over AXI4-Lite.
#. Poll ``STATUS`` until ``MBIST_DONE`` is set (at most 50,000 ``clk`` cycles
   after the write).
#. Assert ``rst_n``, set ``mbist_mode`` low, and release ``rst_n``.
#. Read ``MBIST_FAIL0`` to ``MBIST_FAIL2``, which keep their values through
   that reset.

The streams accept nothing while ``mbist_mode`` is high.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
   * - West
     - ingress stream, beside the strip of top logic
     - 131
   * - East
     - egress stream, beside the strip
     - 131
   * - South
     - AXI4-Lite (106), ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n`` in
       the middle, mode pins (3), ``scan_in`` and ``scan_out`` (186 each)
     - 485
   * - North
     - none
     - 0

Inside the block, every tile pin is on the tile's edge that faces the strip,
403 pins on a 130 um edge.

Tile pins
---------

The hand-off holds a tile pin table for each grade, ``cvu_tile_pins.csv`` at
1.0 GHz and ``cvu_tile_1g1_pins.csv`` at 1.1 GHz. Both are generated from the
final tile layout and the tile's constraints of that grade, and
``doc/tile_pins.csv`` is the committed copy at 1.0 GHz (``make pin-table``).
A table has one row for each of the tile's 405 pins. A row gives the
direction, side and layer of the pin, its centre in um from the tile's lower
left corner, its clock, and for each mode the clock's period and the maximum
and minimum input or output delay in ps, as the tile's constraints set them
(Tile port budgets). The last column names the modes that hold the pin
constant. The two tables differ only in the period of ``func`` and ``mbist``,
since the delays keep their figures at the grade.

Every signal pin is on M5 on the south edge of the tile master, centred at
y = 0.2 um, in the order of ``flow/tile/pin_order.txt``. The north row of tiles
stands in R0 and the south row in MX, so the pins of both rows face the strip.
From west to east:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Count
     - x (um)
   * - ``bc_*``
     - in
     - 66
     - 1.26 to 22.24
   * - ``ctl_*``
     - in
     - 6
     - 22.57 to 24.20
   * - ``snap_req``, ``snap_row``, ``snap_col``
     - in
     - 10
     - 24.49 to 27.42
   * - ``snap_valid``, ``snap_data``
     - out
     - 129
     - 27.76 to 69.13
   * - ``sum_valid``, ``sum_dev``, ``sum_off``, ``sum_trace``
     - out
     - 133
     - 69.42 to 112.09
   * - ``mbist_mode``, ``mbist_start``
     - in
     - 2
     - 112.43 to 112.76
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 10
     - 113.05 to 115.98
   * - ``test_mode``, ``scan_en``
     - in
     - 2
     - 116.32 to 116.60
   * - ``scan_in``
     - in
     - 20
     - 116.94 to 123.08
   * - ``scan_out``
     - out
     - 20
     - 123.42 to 129.56
   * - ``clk``
     - in
     - 1
     - 129.85
   * - ``rst_n``, ``tile_id``
     - in
     - 4
     - 130.19 to 131.15

``VDD`` and ``VSS`` are the tile's M6 straps (see Power). The script stops
without writing the table when a mode leaves a signal pin without a maximum
and a minimum delay, unless the pin is the clock or held constant in that mode,
and when a pin does not lie on exactly one edge of the tile.

Tile port budgets
-----------------

Every tile input is registered at the tile's edge, and every tile output
comes from a register. The top's strip registers stand next to each tile
column, a short wire from the tile's pins. The budgets therefore split the
cycle at the tile's pins. They were measured on the grade's routed top, at
both corners, in ``func`` and ``mbist`` and over all eight tiles (run record
018, ``make measure-port-budget``), as the delay at each tile pin counted from
the tile's mean clock arrival (the top's latency at the tile's clock pin plus
the tile's insertion delay). Each maximum is the worst measured delay plus
50 ps, rounded up to 10 ps and never less than 600 ps. Each minimum is the
best measured delay less 20 ps, rounded down to 10 ps, and 0 at most. The
measured delays are given in the specification (Tile port budgets).

The top's share is the same in ps at both grades. The tile keeps the period
less the top's share and the 30 ps of setup uncertainty, which is 91 ps less
at 1.1 GHz:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Top's share, max and min (ps)
     - Tile's part at 1.0 GHz and 1.1 GHz (ps)
   * - ``bc_*``, ``ctl_*``, ``snap_req``, ``snap_row``, ``snap_col``,
       ``mbist_mode``, ``mbist_start``, ``rst_n``, ``tile_id``, ``test_mode``
     - in
     - 600, -20
     - 370, 279
   * - ``snap_data``, ``sum_dev``, ``sum_off``, ``sum_trace``
     - out
     - 600, -20 (-30 in ``shift``)
     - 370, 279
   * - ``snap_valid``
     - out
     - 650, -30
     - 320, 229
   * - ``sum_valid``
     - out
     - 700, 0
     - 270, 179
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 600, -50
     - 370, 279
   * - ``scan_in`` (functional modes)
     - in
     - 640, -20
     - 330, 239
   * - ``scan_out`` (functional modes)
     - out
     - 600, 0
     - 370, 279
   * - ``scan_in``, ``scan_out``, ``scan_en`` (``shift``)
     - in, out
     - 4,000 (``scan_en`` 4,170), -20 on ``scan_in`` and 0 otherwise
     - 5,970 (``scan_en`` 5,800) at both grades

The top's share of ``scan_in`` is held to 640 ps, whatever the measured delay
gives, so that the tile keeps room for the hold delay that its chain ends need.
The BIST flags reach the top's flag copies slightly before the tile's mean
clock, so the tile holds them 50 ps. ``tile_id`` and ``test_mode`` are
constant at the top and keep 600 ps. In ``shift`` the chain ends and
``scan_en`` come from the top's test pins across the strip without
registers, and the 10 ns shift period is the same at both grades.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The tile's supply
pins are its M6 straps, outside the bands kept for the top. The top's supply
pins are bump pad areas on its M9 straps: 16 um pads on a 25 um lattice,
alternating between the rails like a checkerboard, so that the pads of one
rail are 50 um apart along rows and columns. The die holds 96 pads of each
rail. ``flow/top/power_sources.toml`` lists the points on the M9 straps under
each pad (generated from the grid by ``flow/top/bumps.tcl``), and the chip's
bumps must land on these pad areas.

The static IR drop inside the block is at most 3% of the supply per rail,
from the bump to the cell, split as 0.5% in the tile and 2.5% at the top,
because the two drops add. It is computed at the typical corner (0.70 V) with
the sign-off command's workload. The requirements count each 128x64 memory at
2 mW and each 64x64 memory at 1 mW. The sign-off command adds these figures
to the power that the memories' abstract Liberty gives (about 5.5 mW each at
the workload at 1.0 GHz and 6.2 mW at 1.1 GHz), so the figures below are
higher than the requirements' count and err on the safe side.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power (mW, typical corner)
     - Drop on ``VDD``
     - Drop on ``VSS``
   * - ``cvu_tile`` (1.0 GHz)
     - 79.9 a tile, of which 66.7 in its nine memories
     - 0.40% (2.77 mV)
     - 0.39% (2.72 mV)
   * - ``cvu_tile_1g1`` (1.1 GHz)
     - 87.7 a tile, of which 73.2 in its nine memories
     - 0.43% (3.04 mV)
     - 0.43% (2.99 mV)
   * - ``cvu_top`` (1.0 GHz)
     - 654.2 for the block, the eight tiles included
     - 0.28% (1.95 mV)
     - 0.29% (2.04 mV)
   * - ``cvu_top_1g1`` (1.1 GHz)
     - 718.1 for the block, the eight tiles included
     - 0.31% (2.14 mV)
     - 0.32% (2.25 mV)

The drops of the two levels add to 0.67% on ``VDD`` and 0.68% on ``VSS`` at
1.0 GHz, and to 0.74% and 0.75% at 1.1 GHz, against 3%. The figures are from
the sign-off runs of run record 021 and rest on the abstract memory models,
so they are estimates. The hand-off carries them for each level in
``*_ir_drop_estimate.csv``, one row a rail and configuration, with the worst
instance and its location. Each top run counts the tiles with the tile's own
run at the same clock.

The top's analysis takes each tile's current at the centre of every supply
pin shape of the tile's abstract. The abstract therefore gives each M6 strap
as abutting pieces one M5 strap pitch (2.16 um) long, which is where the tile
draws its current. With one shape a strap, the whole current of a strap
entered at its middle, up to 4.4 um from the nearest M7 strap, and the top
read 3.7% (run record 012). The drop ahead of the bumps is the chip's.

Estimates
---------

The memories are abstract models (``fakeregfile_128x64`` and
``fakeregfile_64x64``). Their cells in the GDS are empty, and the chip must
merge the real memory layouts. Their Liberty is a typical view only, used at
every corner with a 10% derate. Every figure that rests on these models is an
estimate: the timing through the memories, the memory power, the total
power and the IR drop.

What was run and what was not
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Not run
   * - Scan
     - chains stitched at both levels, every chain shifted in a gate-level
       simulation of the final netlists, shift and capture timed at sign-off
     - no ATPG, so there are no test patterns and no fault coverage figure
   * - Memory BIST
     - the March run over all 72 memories on the final netlists, and a run
       with one stuck bit that sets exactly its flag
     - the real memories' fault behaviour, since the models are abstract
   * - Memories
     - abstract models with a typical Liberty view, used at every corner
       with a 10% derate
     - real layouts, real slow and fast timing views and real power views
   * - Timing
     - each level at sign-off in every mode at the slow and fast corners
       with extracted parasitics and 5% OCV, at 1.0 GHz and at 1.1 GHz, and
       flat timing across both levels with an own script
     - the typical corner (its Liberty view is an estimate), signal
       integrity
   * - Power and IR drop
     - static drop at the typical corner on the sign-off workload
     - dynamic drop, electromigration limits (the kit has none), the chip's
       drop ahead of the bumps
   * - Physical checks
     - the kit's DRC deck, LVS and the router's own checker at both levels
     - antenna rules (the kit has none), density fill


Scan chain map
--------------

The scan chain map (``cvu_top_chain_map.csv`` in the hand-off, committed as
``doc/chain_map.csv``) is traced by a script through the netlists of both
levels that are handed over. It is the same at both grades. For each
of the 186 chains at the top's pins it gives the index, its ``scan_in`` and
``scan_out`` ports, where it lies (a chain of a tile, a core chain of the top
or an AXI chain of the top), its clock, its flop count (at most 300) and the
flops in shift order. For a tile chain it also gives the tile's own
``scan_in`` and ``scan_out`` pins.

Shift runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz, and capture with ``scan_en`` low in the same mode. Every chain stays
inside one tile or the top, and the AXI-domain flops are on two chains of
their own, clocked by ``axi_clk``.

BIST map
--------

The BIST map (``cvu_top_bist_map.csv`` in the hand-off) is also written by a
script. It takes the flag numbering from Interface and the memories from the
RTL, checks that both handed-over netlists hold every tile and memory, and
places each memory from the final layouts of both levels. It is the same at
both grades. ``doc/bist_map.csv`` is the committed copy without the placement,
written from the RTL alone (``make bist-map``), so that CI can compare it
without a layout. For each of the 72
fail flags it gives the flag number ``9t + m``, the AXI register and bit that
holds it, the tile (``u_tile_t``), the memory wrapper (``u_cmem0`` to
``u_cmem7``, or ``u_xmem`` for ``m = 8``), the macro's instance path and
master, and its lower left corner in um and its orientation in ``cvu_top``. A failing flag then
leads straight to one placed memory.
