021: Busy flags carried through an AXI reset
============================================

An AXI reset during a snapshot or a March run cleared ``STATUS.SNAP_BUSY``
and ``MBIST_BUSY`` while the core went on. The flags were registers of the
AXI side, set by an accepted command and cleared by the matching done event,
and the AXI reset returned them to 0 with nothing to bring them back. So
``STATUS`` read 0 during the snapshot or run, a second ``COMMAND`` was
answered ``OKAY`` (a second snapshot was queued behind the first, and the
March engines started again), and a core reset that then cut the snapshot
did not set ``SNAP_ABORT``, which follows the busy flag.

While the AXI domain is in reset, each flag is now loaded from a level of the
core: a snapshot pending in the tick control or streaming in the egress, and
the March run's ``run_active``. A flag carried out of the reset also clears
when its level falls, because a done toggle that changes during the AXI
reset is no event. The egress's level compares a new start toggle with the
done toggle, so ``out_ready`` drives no new flop. The tile is unchanged, and
the top is laid out again.

.. image:: img/cvu_top_021_final.png

The tile's layout is that of run record 020 (the same cells, slack, power and
IR drop), so its picture there stands.

The test
--------

The testbench is locked, so the cases are an own bench,
``checks/axi_reset_busy/axi_reset_busy_tb.sv`` (verification notes). It runs
on the RTL in ``make ci``, on the final netlists in ``make signoff`` and
``make signoff-grade``, and as the extra bench of ``cvu_top`` and
``cvu_top_1g1``, which the coverage and mutant checks use.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 426f129
     - This RTL
   * - ``STATUS`` after an AXI reset in mid-snapshot
     - 0x0
     - 0x4
   * - ``STATUS`` after a core reset cuts that snapshot
     - 0x0
     - 0x2 (``SNAP_ABORT``)
   * - ``COMMAND.SNAPSHOT`` after an AXI reset, snapshot streaming
     - ``OKAY``, a second snapshot follows the first
     - ``SLVERR``, 4,096 beats in all
   * - ``STATUS`` after an AXI reset during a March run
     - 0x0
     - 0x8
   * - ``COMMAND.MBIST_START`` after that reset
     - ``OKAY``, the run ends after 6,808 cycles
     - ``SLVERR``, the run ends after 5,776 cycles

The left column is from a scratch copy of the bench whose failures do not
stop it; the bench itself stops at its first check on that RTL. On this RTL
it passes on the RTL (1.5 s) and on the final netlists at 1,000 and 909 ps
(3.9 and 3.5 s).

How it was run
--------------

Both levels were built to GDS in an empty build folder, at four threads,
from the stage inputs of commit 9776f54, which later commits leave unchanged.
The own checks of ``make signoff-scripts`` and ``make signoff-grade-scripts``
ran on those layouts, then ``signoff run --record`` for ``cvu_tile`` and
``cvu_tile_1g1`` at commit a8cebce and for ``cvu_top`` and ``cvu_top_1g1`` at
82e4518 (which adds the extra bench), then the IR splits and the bench on the
netlists. In the first pass of the own checks, the chain map check failed
because the top's own chains had moved by a few flops; ``make chain-map``
wrote the new map (committed in 9776f54) and the check then passed. The IR
splits failed until the sign-off runs had written their reports, and passed
after them. The first sign-off runs, at 9776f54, failed their lock check and
were stopped: that commit had put the cases into the locked testbench, and
a8cebce returns it to the locked content. This is not the clean checkout that
a release asks for.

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
     - +133.6
     - +9.3
     - 0.29%
     - 654.2
   * - ``cvu_top_1g1``
     - SIGNOFF PASS, 29 passed
     - +42.6
     - +9.3
     - 0.32%
     - 718.1

The tile's figures equal run record 020's. The mutant draws catch 29 of 30
and 20 of 20 in the tile (100% of lines and branches) and 28 of 30 and 19 of
20 at the top (99.8% of lines and branches), the same counts with the locked
testbench alone. The top's survivors are 7, 31 and 109; 109 is the read
enable of memory 1 of tile 3 stuck at 1, mutant 108 of run record 020 under
a new number, since the new RTL moves the draw's numbering.

Worst paths::

  cvu_top     func SS  +133.6 ps  u_delta_divide.next_delta[9] -> high_product[32]
  cvu_top_1g1 func SS  +42.6 ps   the same path
  cvu_top     func FF  +9.3 ps    hold, scan_in[165] -> u_core_reset_sync first stage
  cvu_tile_1g1 func SS +5.4 ps    scan_in[16] -> sum_off[40]/SI, as in run record 020

``out_ready`` into ``read_select``, the top's worst hold in run record 020
(+3.9 ps), is no longer the worst. The new crossings into ``axi_clk`` (the
two levels into the busy flags) hold no hold cell and are timed in every
mode at slow and FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 GHz
     - 909 ps
   * - Flat timing, func and mbist, extracted wires
     - setup +103.2 ps at slow (``out_ready`` to ``out_full``), hold
       +9.5 ps at FF (tile 4's lane 0 multiplier, ``carry_row[3]`` to
       ``sum_row[29]``'s scan input)
     - setup +12.2 ps at slow (the same path), hold +29.9 ps at slow and
       +9.5 ps at FF
   * - Flat timing, shift
     - setup +6,041.7 ps, hold +9.5 ps at FF
     - the same
   * - March run, gate level, 72 memories
     - flags over AXI4-Lite, fault run caught
     - the same at 909 ps
   * - AXI-reset busy bench, gate level
     - pass
     - pass
   * - Scan shift simulation
     - 20 tile chains and 186 top chains, none failing (longest 216 and
       280 flops)
     -
   * - Port budgets on the routed top, 3 modes x 2 corners
     - 0 of 6 failed; earliest input ``scan_in[16]`` -9.9 ps at slow and
       ``bc_data[61]`` -9.2 ps at FF (minimum -20); the output nearest its
       maximum ``sum_valid``, 660.3 ps against 700
     -
   * - Placement targets
     - tile 8 of 8, top 6 of 6
     -
   * - Coupling bound (paths through the tile pins)
     - hold +27.4 ps at FF with coupling removed
     - setup +21.4 ps at slow with coupling doubled
   * - SLVT share
     - tile 4.9%, top 8.5%
     -
   * - Floorplan, chains, M6 bands, tile clock, chain map
     - pass (tile 20, top 13 items)
     -
   * - IR split (limits 0.5% tile, 2.5% top, 3% in all)
     - tile 0.395%, top 0.292%, 0.687% in all
     - tile 0.434%, top 0.321%, 0.755% in all

Report lines::

  grade flat routed func slow setup: worst 12.2 ps, TNS 0.0 ps, 0 failing endpoints
  flat func slow setup: worst slack 103.2 ps (out_ready -> u_egress.out_full$_SDFFE_PP0P_/D)
  port budgets: 0 of 6 runs failed
  crosstalk fast hold, coupling x0.0: worst 0.8 ps, 0 of 14874 endpoints failing; through tile pins worst 27.4 ps
  crosstalk slow setup, coupling x2.0: worst -29.3 ps, 6 of 14876 endpoints failing; through tile pins worst 21.4 ps
  SIGNOFF PASS cvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
   * - Top cells
     - 34,365
     - 34,240
   * - Top hold cells
     - 1,423
     - 1,489, none on a crossing into ``axi_clk``
   * - Top global-route overflow
     - 49 tracks on 48 edges
     - 21 tracks on 21 edges, strip over column 2 (x 366 um, y 95 um)
   * - AXI lead at the crossings after the tree
     - 209.3 ps at slow, 134.6 ps at FF
     - 201.7 ps at slow, 124.5 ps at FF
   * - Tile cells, routed utilisation, hold cells
     - 22,081, 53.39%, 793
     - the same layout

The top's flow ends with +29.1 ps of setup at 909 ps and +11.6 ps of hold in
its own report.

Not run or open
---------------

- ``signoff run --release``: release 1.1 is not made.
- The top's global-route overflow stays in ``signoff/pending`` (21 tracks).
- The new bench drops each AXI reset at one point of its sequence and in one
  ``axi_clk`` phase, with no access in flight.
- With coupling doubled at 909 ps, 6 of the top's endpoints outside the
  tile pins miss setup by up to 29.3 ps. The coupling bound judges only the
  paths through the tile pins (worst +21.4 ps).
- The placement targets of review rows G1, G3 and G5 were not measured stage
  by stage.
- No ATPG.
