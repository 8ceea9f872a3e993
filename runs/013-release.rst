013: The top's IR drop, and the release run
===========================================

Run 012 left one class of miss: the top's static IR drop read 3.70% on VDD
and 3.38% on VSS against its 2.5% share, once the sign-off command counted
the tiles' own power (79.7 mW a tile) in the top's analysis. This record
finds the cause, fixes it in the tile's abstract, and closes with one
``make signoff`` from a clean checkout (build folder empty, four threads) at
commit 6aedabf, after a first such run at a0746c8.

Cause
-----

The drop sat at the tile instances (25.9 mV at ``u_tile_0``), and the top's
own cells read under 0.7%. The analysis writes the current of every segment
of the grid, and in the tile's area it showed the whole drop in the M6 pin
straps. The analysis takes a block's current at the centre of each supply pin
shape, and the tile's abstract gave each of its 20 M6 straps a rail as one
130 um shape. So each strap's 5.7 mA entered at its middle and ran sideways
to the nearest M7 strap of the top, 4.4 um away on 0.288 um of M6
(0.38 ohm a square), which alone is 23 mV.

.. code-block:: text

   M6 -> M6  78.732, 43.626 -> 83.104, 43.626   4.02 mA   (injection to the first via)
   M6 -> M7  83.104, 43.626                     3.86 mA
   u_tile_0,VDD,M1,78.7320,50.1060,0.674098

The grid above it was not the limit: with the same bumps, M8 and M9 carried
each tile's current with under 2 mV of drop.

Fix
---

The tile draws its current all along each strap, at every M5 strap below
it. The abstract (``flow/common/abstract.tcl``) now writes each M6 supply
strap as abutting pieces one M5 pitch (2.16 um) long, 61 a strap and 2,440
in all, with the same outline as before. The tile's own layout and its own
analysis are unchanged, and so is the metal: the top's grid, router and DRC
see the same shapes. A first test on run 012's top, with only the abstract
changed, read 0.27% and 0.39%. We kept the bumps and straps of run 012.

The top was then rebuilt on the new abstract, whose pin shapes its grid and
router read, so the layout moved. We did not trace which step moved it. The
top's flow came out at +6.0 ps setup and
+17.2 ps hold (+21.5 and +16.7 in run 012) with 32,310 cells. Sign-off reads
+4.7 ps setup on ``out_ready`` to ``u_egress.snapshot_done_toggle``, which is
thin but met.

.. list-table::
   :header-rows: 1

   * - Top
     - VDD drop
     - VSS drop
     - Setup (sign-off)
     - Hold (sign-off)
   * - Run 012, run B
     - 3.70%
     - 3.38%
     - met
     - met
   * - This run
     - 0.33%
     - 0.31%
     - +4.7 ps
     - +16.8 ps

Release runs
------------

The first ``make signoff NUM_CORES=4`` from a clean clone, at a0746c8,
rebuilt both levels in about 15 minutes, and the layouts were identical to
those of the working tree. The sign-off command passed at both levels:

.. code-block:: text

   SIGNOFF PASS cvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   drc: 329599 markers lie in 14 rules that stock blocks break too, and are not judged

Of the own scripts, all passed but two, and both were faults of the make
rules, not of the design. The tile's floorplan check found no placed DEF,
since make signoff builds only the final views, and the chain map check ran
before anything had made ``build/gatelevel``. Run by hand, the check also
showed that the committed chain map no longer matched the top's netlist,
whose chains were stitched again on the new abstract. Commit 6aedabf fixes
both rules and regenerates the map, and changes nothing else.

The second ``make signoff NUM_CORES=4``, from a new clean clone at 6aedabf,
rebuilt the same layouts (identical figures at both levels) in 118 minutes
in all and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS cvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   chain-map-check: doc/chain_map.csv matches the netlists
   scan_shift: cvu_tile: 20 chains of 4015 flops in all, 265 shifts, 64 bits compared a chain, 0 chains failing
   scan_shift: cvu_top: 186 chains of 38093 flops in all, 308 shifts, 64 bits compared a chain, 0 chains failing
   gate_mbist: clean run: STATUS 0x00000010 5775 clk cycles after the accepted start, flags 000000000000000000, limit 50000
   gate_mbist: 72 memories, 2 runs, 0 errors
   flat timing: 0 of 6 sessions failed (tile from the flow's SPEF, top routed from the flow's SPEF)
   measures: 0 of 5 failed

``signoff run --release`` on the same clone gave SIGNOFF PASS for cvu_tile
(29 passed) and for cvu_top (30 passed). Its record check compared with the
figures that the run's ``--record`` wrote, which are committed as
``runs/signoff.csv``; they equal those of the run at a0746c8, which were
copied into the clone before the top's release run reached that check.
This commit, 6aedabf, is release 1.0.

The own scripts of the run at 6aedabf:

.. list-table::
   :header-rows: 1

   * - Own script
     - Result
   * - Floorplan targets, top
     - 13 passed
   * - Floorplan targets, tile
     - 20 passed (at a0746c8, could not run: no placed DEF)
   * - Four-state check on the gate netlists
     - ``xcheck PASS``
   * - Chain map
     - matches the netlists (at a0746c8, could not run: no folder)
   * - Scan shift, every chain of both levels
     - ``scan_shift PASS`` at each level
   * - Gate-level March run
     - ``gate_mbist PASS``
   * - Flat timing, func, mbist and shift, slow and fast
     - 6 of 6 sessions met: setup +0.3 ps (func and mbist), hold +10.5 ps
   * - SLVT share
     - tile 6.6%, top 7.2%
   * - Tile outline, utilisation, M6 bands, tile clock at the boundary
     - passed
   * - IR split
     - tile 0.347%, top 0.331%, 0.678% in all (limit 3%)

The tile layout is the one of run 012 (picture ``img/cvu_tile_012_final.png``).

.. image:: img/cvu_top_013_final.png

Not checked
-----------

The bench still moves ``mbist_mode`` from the first cycle of a reset, earlier
than the eight cycles that Interface asks for, and ``tools/sim_run.sh``
passes the simulator's exit status, which is 0 on a bench failure line; its
callers judge the verdict line. The top's setup margin is 4.7 ps from a single
run.
