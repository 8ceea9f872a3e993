014: Release 1.0.1, better tests for the mutant survivors
=========================================================

Release 1.0.1 changes the testbench, its cases and the project's own
scripts, and leaves the RTL, the constraints and the layouts of release 1.0
as they were. The review of release 1.0's clean run found six mutant
survivors over the two levels' draws, a testbench that moved ``mbist_mode``
earlier than Interface allows, and three scripts that could pass on a bad
input. This record gives what each change caught and the clean run that
signs the release off.

Mutant survivors
----------------

Each survivor was repeated by hand on a patched copy of the RTL in a build
folder. Three are now caught by a new test, and three change no port within
Interface and stay survivors (verification notes, Coverage and mutants).

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Before
     - Now
   * - ``cvu_tile``, all
     - 14, carry bit 8 inverted in the dithered sum
     - survived: only ``k15`` selects it, and its delta clamps to 1.0
     - caught by ``extremes``, case ``k14`` (``DELTA`` after tick 3)
   * - ``cvu_tile``, all
     - 16, ``entry[14]`` stuck at 1 in the same sum
     - survived, as 14
     - caught by ``extremes``, case ``k14`` (``DELTA`` after tick 2)
   * - ``cvu_tile``, control
     - 103, ``draining`` held high while the engine is idle
     - survived: no start came in the first cycles after a core reset
     - caught by ``mbist`` (a start in each of the 12 cycles after a reset)
   * - ``cvu_tile``, all
     - 11, lane 1's word address bit 2 inverted
     - survived
     - survives; every access moves to word ``a`` xor 4 alike, proved for one
       lane with its memories (``make check-lane-swap``)
   * - ``cvu_top``, all
     - 6, ``!mbist_mode`` stuck at 0 in ``clear_issued``
     - survived
     - survives; every reader traced, no port differs within Interface
   * - ``cvu_top``, control
     - 106, a collar's read enable stuck at 1
     - survived
     - survives; every reader traced, the extra reads are never used

The hint that 103 ends the drain two cycles early did not hold. The
mutant holds ``draining`` high whenever the engine is not running, so each
tile reports done a few cycles after a core reset with no start, and a start
written in those cycles ends at once with flags from no run:

.. code-block:: text

   BENCH FAIL mbist at cycle 6286: STATUS 0x00000010 after MBIST_START 0 cycles after a core reset answered OKAY

The new starts were all accepted on the RTL, so the case in which a start is
refused during a reset is not reached by this test.

For 14 and 16 the case ``k14`` uses returns at a tenth of the workload's
volatilities, so delta falls to 0.045 by tick 3 and the snapshot shows each
entry's rounding:

.. code-block:: text

   k14 delta after tick 3: read of 0x014 gave 0x000005cf, expected 0x000005cb
   k14 delta after tick 2: read of 0x014 gave 0x000000e3, expected 0x000000e5

The proof for 11 runs in CI (about 20 s). A bounded run that would show its
induction invariants reachable after a full clear (145 steps) was stopped
unfinished, and no formal proof was finished for 6; both verdicts of the top
rest on a trace of every reader.

Mode pins in the testbench
--------------------------

The testbench now moves ``mbist_mode`` 8 ``clk`` cycles after ``rst_n``
falls and holds ``rst_n`` for 16 more cycles, in every place that changes
the pin. A monitor in the testbench fails a run when its own stimulus moves a
mode pin outside Interface's window or releases a reset too early. A copy
that lowers ``mbist_mode`` 4 cycles into a reset failed ``mbist`` and
``mbist_fault`` on it. The clear after the return to ``func``, the reseeded
dither and the flags that survive a core reset are checked as before.

Scripts
-------

- ``tools/sim_run.sh`` now fails on a failure line, on a run without a final
  PASS line, on a crash and on a time-out. It failed on four small bad
  benches, one for each.
- The top's floorplan check derives the outline from the tile's abstract and
  the floorplan's sizes (595.08 x 214.92 um) and failed on a die 2.16 um
  wider.
- Flat timing names the worst path of each session. At this release:

.. code-block:: text

   pass  flat func slow setup: worst slack 0.3 ps (out_ready -> u_egress.snapshot_done_toggle$_SDFFE_PP0P_/D)
   pass  flat func fast hold: worst slack 10.5 ps (u_tile_0/gen_lane[2].u_lane.stage4_deviation[7]$_DFF_P_/QN
         -> u_tile_0/gen_lane[2].u_lane.stage4_deviation[10]$_DFF_P_/SI)
   pass  flat shift slow setup: worst slack 5943.5 ps (scan_en -> u_tile_3/snap_flags[2]$_SDFF_PP0_/SE)

``mbist`` gives the same paths as ``func``, and shift hold the same path as
``func``.

Release runs
------------

One ``make signoff NUM_CORES=4`` ran from a clean clone of commit 0e020e6
with an empty build folder and ended with exit status 0 in 120 minutes.
The layouts came out as in run 013 (tile 23,402 cells, top 32,310), and the
figures that its ``--record`` wrote were identical to the committed
``runs/signoff.csv``, so no figures commit was needed. Commit 803cab6 adds
only README text to 0e020e6. ``signoff run --release`` then ran on a new
clean clone of 803cab6, whose layouts were rebuilt at four threads in an
empty build folder, with eight jobs of the sign-off command. Its record
check compared the figures with ``runs/signoff.csv`` as committed.

.. code-block:: text

   SIGNOFF PASS cvu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --release at 803cab6:
   SIGNOFF PASS cvu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cvu_tile``
     - ``cvu_top``
   * - Setup, slow corner
     - +20.0 ps
     - +4.7 ps
   * - Hold, fast corner
     - +10.1 ps
     - +16.8 ps
   * - Mutants, all modules
     - 29 of 30 (limit 26)
     - 29 of 30 (limit 26)
   * - Mutants, control logic
     - 20 of 20 (limit 14)
     - 19 of 20 (limit 14)
   * - Power (estimate)
     - 79.7 mW
     - 650.4 mW
   * - Static IR drop (estimate)
     - 0.347%
     - 0.331%

The tile's draw went from 27 and 19 of release 1.0's clean run to 29 and
20, and the top's stays at 29 and 19, its two survivors being 6 and 106.

The layouts are those of run 013 (picture ``img/cvu_top_013_final.png``).

The project's own scripts of the same run:

.. list-table::
   :header-rows: 1

   * - Own script
     - Result
   * - Floorplan targets, tile and top
     - tile 20 passed, top 13 passed (outline against the derived 595.08 x
       214.92 um)
   * - Four-state check on the gate netlists
     - ``xcheck PASS``
   * - Chain map
     - matches the netlists
   * - Scan shift, every chain of both levels
     - 20 tile chains of 4,015 flops, 186 top chains of 38,093 flops, none
       failing
   * - Gate-level March run
     - 5,775 cycles, no flag; the fault run sets exactly flag 53
   * - Flat timing, func, mbist and shift, slow and fast
     - 6 of 6 sessions met: setup +0.3 ps, hold +10.5 ps
   * - Measures (SLVT share, outline, tile clock, M6 bands, IR split)
     - 5 of 5 passed: SLVT share, tile outline, tile clock at the boundary,
       M6 bands, IR split (0.347% + 0.331% = 0.678%, limit 3%)

Not checked
-----------

The top's setup margin is 4.7 ps, and 0.3 ps in flat timing, from single
runs. No ATPG was run. The refused start during a reset is not reached by the
new BIST test, and the two top survivors rest on a trace, not a proof.
