020: The grade's open items at their causes, and the release layouts
====================================================================

This pass closes the findings of the review of run record 019 where their
causes lie, lays both levels out once more with all the fixes, and runs the
first step of the release procedure on those layouts: every sign-off
configuration with ``--record`` and the project's own checks at both
periods, from a clean checkout of commit 0f56bd6 with an empty build folder,
at four threads. The RTL is that of the grade's freeze (commit c0a5a4e) and
the testbench the locked one of fe43840.

.. image:: img/cvu_tile_020_final.png

.. image:: img/cvu_top_020_final.png

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Finding
     - Cause
     - Fix
   * - Flat timing at 909 ps missed setup on the ingress (-18.4 ps)
     - Two of the four HB cells on each ``in_data`` path came from the route
       ECO, whose hold repair pads ends that already meet its margin (252
       buffers where 3 ends missed). The other two come from the hold repair
       after the tree, at FF, against the reference register that the flow's
       constraints chose (``u_egress.fifo_entry[0][58]``): the reference
       launches at its early arrival and the ingress register captures at its
       late one, about 40 ps apart with the derates, and no common path is
       given back across a reference pin.
     - The route ECO repairs only the ends that miss its margin (``-hold_missed_only``,
       set in the flow's tool include). The ingress keeps the two or three HB
       cells from the tree. The same count on the egress, ``out_ready`` and
       AXI4-Lite ports found no ECO padding there.
   * - 17 tile input pins before their -20 ps minimum
     - The top's hold repair followed the tile's views, whose hold at an
       input is the tile's own need, 42 ps or more below the budget.
     - The top's layout stages read budget views of the tile, with each
       input's hold raised to the budget and each output's late arc raised
       to its maximum budget (``flow/top/tile_budget_view.tcl``). Six
       ``scan_out`` maximums, which run record 019's top also missed (up to
       617.9 ps against 600), are now held by the same views.
   * - One hold cell on a memory input
     - A register and a memory input shared a net after an inverter, and
       hold repair put the register's cell ahead of the fork.
     - The nets into the memories are kept from hold repair after the tree,
       at global routing and in the route ECO, and register branches short
       of hold on them get a BUFx2 of their own first (15 after the tree, 3
       in the route ECO).
   * - Global-route overflow at the top
     - East margin: the scan chains, ordered by x in a 22 um wide column,
       put 67.4 mm of scan wire there. Strip: the columns' payload muxes.
     - Chains in the margin run north and south (4.7 mm there). The strip
       is open (below).
   * - East clock branch
     - See the specification's Top clock tree.
     - Third attempt, not kept (62% shared, 200 tracks of overflow).
   * - The top's power did not follow the clock
     - ``cvu_top``'s configuration named no tile run, and its levels check
       took the grade's tile run (87.7 mW a tile at 0.909 ns).
     - ``cvu_top`` names ``build/signoff/cvu_tile/report.json``.

Other changes: ``out_ready``'s plain hold buffer now goes ahead of the data
pin of the endpoint that is short of hold, not behind the port buffer, since
two buffers there delayed ``read_select`` as well and flat timing missed it
by 13.1 ps on one build. Synthesis of the top is redone when the tile's view
changes in content. ``make signoff`` measures the port budgets, and ``make
handoff`` hands over both grades and runs after the sign-off.

How it was run
--------------

From a clean checkout of 0f56bd6 with an empty build folder: both levels to
GDS with their views (``make LEVEL=tile finish abstract``, then the top), then
``make signoff-levels`` and ``make signoff-grade-levels`` side by side (each
runs its tile and then its top with ``--record``), ``make signoff-grade-scripts``
beside them, and the own checks of ``make signoff`` (floorplan and scan
targets, gate cross-check, chain map, scan shift, flat timing, port budgets,
the March run and the measures, the IR split after the top runs). The top's
placement targets needed the top's placed DEF, which ``make signoff-grade``
did not write on a clean checkout; ``make LEVEL=top place`` and ``make
grade-targets-top`` were run by hand on the same build, and commit b49830d
adds the step. The same commit makes ``make grade-coupling`` fail when a path
through the tile pins fails, which it printed but did not judge; its figures
below were judged by hand on this build. Commit 39a0e91 adds the IR split of the
grade's two runs to ``make signoff-grade``, and it too was run on this build.
The layouts are those that the integration build of 0f56bd6 gave (the same
DEF of both levels), and ``make handoff`` wrote and checked its 18 files a
level from them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Static IR drop (estimate)
     - Power (mW, estimate)
   * - ``cvu_tile``
     - SIGNOFF PASS, 28 passed
     - +96.4
     - +7.2
     - 0.40%
     - 79.9
   * - ``cvu_tile_1g1``
     - SIGNOFF PASS, 28 passed
     - +5.4
     - +7.2
     - 0.43%
     - 87.7
   * - ``cvu_top``
     - SIGNOFF PASS, 29 passed
     - +141.7
     - +3.9
     - 0.25%
     - 654.2
   * - ``cvu_top_1g1``
     - SIGNOFF PASS, 29 passed
     - +50.7
     - +3.9
     - 0.27%
     - 718.1

``cvu_top`` now counts its tiles at 1.0 GHz, so its power falls from 716.9 mW
(run record 019, tiles at 0.909 ns) to 654.2 mW. The mutant draws catch
29 of 30 and 20 of 20 in the tile (coverage 100% of lines and branches) and
28 of 30 and 19 of 20 at the top (99.8% of lines and branches), with the survivors 7, 31 and 108 of run record 018 at the top.

Worst paths::

  cvu_tile_1g1 func SS  +5.4 ps   scan_in[16] -> sum_off[40]/SI, six BUFx2 hold buffers (176 ps)
                        +14.9 ps  ctl_clear -> ctl_clear_q/D (worst not from a scan port)
                        +17.3 ps  u_entry_square.sum_row[3] -> high_square[30] (lane 3, register to register)
  cvu_top    func FF    +3.9 ps   hold, out_ready -> u_egress.read_select/D
  cvu_top    func SS    +141.7 ps u_delta_divide.next_delta[3] -> low_product[39]
  cvu_top_1g1 func SS   +50.7 ps  the same path

The tile's chain end takes six hold buffers because its -20 ps minimum
budget asks for them, and the hold repair's 30 ps setup margin is measured at
placement.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz
     - 909 ps
   * - Flat timing, func and mbist, extracted wires
     - setup +93.1 ps at slow, hold +9.5 ps at FF
     - setup +2.1 ps at slow (``out_ready`` to ``snapshot_done_toggle``,
       port buffer, two BUFx2, AND2, AO33), hold +29.9 ps at slow and
       +9.5 ps at FF (inside tile 5's lane 0 multiplier, ``carry_row[3]``
       to ``sum_row[29]``'s scan input)
   * - Flat timing, shift
     - setup +5,644.6 ps, hold +9.5 ps at FF
     - the same
   * - March run, gate level, 72 memories
     - 5,775 cycles, flags over AXI4-Lite, fault run caught
     - the same at 909 ps
   * - Scan shift simulation
     - 20 tile chains (4,301 flops) and 186 top chains (41,249 flops with
       the tiles'), none failing
     -
   * - Port budgets on the routed top, 3 modes x 2 corners
     - 0 of 6 failed; earliest input bc_data[0] -9.4 ps at FF (minimum -20),
       latest output scan_out 582.1 ps at slow (maximum 600)
     -
   * - Placement targets
     - tile 8 of 8, top 6 of 6 (no hold cell on ``out_ready``, no HB
       cell as a clock buffer)
     -
   * - Coupling bound (paths through the tile pins)
     - hold +23.0 ps at FF with coupling removed
     - setup +49.8 ps at slow with coupling doubled
   * - SLVT share
     - tile 4.9%, top 9.3%
     -
   * - Floorplan, chains, M6 bands, tile clock
     - pass (tile 20, top 13 items; longest chains 216 and 280 flops)
     -
   * - IR split
     - tile 0.395% and top 0.245%, 0.641% in all (limits 0.5%, 2.5% and 3%); at 909 ps 0.434% and 0.269%, 0.704% in all
     -

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
   * - Tile cells, routed utilisation
     - 22,108, 53.41%
     - 22,081, 53.39%
   * - Top cells
     - 34,032
     - 34,365
   * - Tile hold cells (tree, global route, route ECO)
     - 838
     - 793 (486, 305, 0) and 18 branch buffers
   * - Hold cells on memory input paths
     - 1
     - 0
   * - Top hold cells (tree, route ECO)
     - 1,154 (902, 252)
     - 1,423 (1,417, 6), 202 of them into tile pins
   * - Top global-route overflow
     - 35 tracks
     - 49 tracks on 48 edges, strip over column 2
   * - AXI lead at the crossings after the tree
     - 
     - 209.3 ps at slow, 134.6 ps at FF

The top's hold cells grew by the budget views' cells on paths into the tile
pins (202, against none) and on scan chains (922 against 678), most of them
in the east margin, where the chains now run north and south and neighbouring
flops sit closer. Those from ports and registers into the strip's registers
fell from 424 to 259, the route ECO's padding of the ingress among them
(``make measure-cell-classes``).

Trials not kept
---------------

- The east clock branch, fenced (third attempt, specification's Top clock
  tree): 62% shared, 1,256 hold cells against 1,026, 200 tracks of overflow.
- Lower placement density over the reduction and divide (partial blockages,
  cell padding), a higher density target, the muxes fenced with their
  registers, lower fences, long strip nets on M6 and M7, the tile's pins
  interleaved and a strip eight rows taller: all gave more overflow.
- Hold repair after the tree without its padding of ends that meet the
  margin: the tile's global-route repair then took 333 hold cells and its
  route ECO 367.
- ``out_ready``'s hold buffers behind its port buffer at a threshold of 3 ps
  and of 0 ps: on one build a second buffer still went in.

Not run or open
---------------

- ``signoff run --release``: the next step of the release procedure.
- The top's global-route overflow (``signoff/pending``).
- The placement targets of review rows G1, G3 and G5 were not measured stage
  by stage.
- With coupling removed, two endpoints of the top outside the tile pins miss
  hold at FF by up to 2.3 ps; the coupling bound covers only the paths
  through the tile pins.
- No ATPG.
