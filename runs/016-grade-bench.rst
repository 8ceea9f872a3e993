016: The speed grade's configurations, bench cases and area
===========================================================

Before any RTL or layout work on the 1.1 GHz grade, the testbench gets the
cases that the grade's review asked for, and the grade gets its sign-off
configurations and an area plan from measured figures. Nothing in the RTL,
the constraints or the layouts of release 1.0.1 changed, so its figures
stand. The bench as it stands at the end of this record is the one that the
grade is held to.

Configurations
--------------

``signoff/cvu_tile_1g1.toml`` and ``signoff/cvu_top_1g1.toml`` include the
grade's locked limits, read the constraints that ``make grade-sdc`` writes and
the design files ``designs/cvu_tile_1g1.json`` and ``designs/cvu_top_1g1.json``
(``clk`` at 0.909 ns, ``axi_clk`` at 1.818 ns), and run the same testbench. The
top's configuration counts each 128x64 memory at 2.2 mW and each 64x64 at
1.1 mW. The layouts that they name under ``build/grade`` do not exist yet.
Both validate, and their lock, design and bench checks pass on release
1.0.1's RTL with the bench at the grade's clocks (before the new cases):

.. code-block:: text

   signoff 1.6d: cvu_tile_1g1 (block, asap7)
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 130 s
   signoff 1.6d: cvu_top_1g1 (block, asap7)
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 125 s
   figures: bench_tick_cycles=512 bench_snapshot_cycles=4096 bench_mbist_cycles=5776

CI now writes the grade's constraints and runs these three checks of both
configurations on every change.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Addition
     - Run
     - Seen failing on
   * - ``k_change``: ``CTRL.K`` written during the first of two ticks,
       played with a snapshot between the sweeps and back to back
     - ``axi``
     - the lane's last stages using the current sweep's ``k``
   * - ``sum_carry``: four ticks back to back whose ``S_dev``, ``S_off``
       and trace carry out of their lower halves on a sweep's last add
     - ``extremes``
     - the last carry dropped, or moved into the next tick, in each sum
   * - ``MBIST_START`` while ``rst_n`` is low, in both modes and on every
       edge around the fall of the reset
     - ``mbist``
     - the start decode taking the core reset through an ``axi_clk``
       register
   * - ``SNAPSHOT`` requested during the memory clear after a core reset
     - ``reset_core``
     - a snapshot allowed during the clear, and a clear of 240 cycles
   * - first beat of a snapshot requested in a sweep, timed from
       ``TICK_COUNT`` against Interface's 96 cycles
     - ``snapshot``
     - read credits held 90 cycles longer

The patches stay out of the repository. The verification notes name each one
with its failing message. The audit of the bench against the grade's longer
latencies found one check that rested on an allowance that Interface does
not give (the last row), and it found the design outside Interface in one
place. A snapshot requested right after a core reset waits for the memory
clear, and its first beat left 152 to 156 cycles after the request, while
Interface gave 96 cycles. Interface now states the clear's bound of 140 cycles
after ``rst_n`` rises and that such a snapshot starts after it (design review
B4). The RTL is unchanged.

On the RTL of release 1.0.1 at commit fe43840, all twelve runs pass at both
levels (top bench 16 of 16 items, tile 15 of 15), in the RTL and four-state
simulators, and the model's 69 tests pass. No run takes more than 1.2 s of
its 20 s.

Mutants and coverage
--------------------

Both draws were repeated at fe43840 with their settings unchanged.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - ``cvu_tile``
     - 29 of 30 (limit 26)
     - 20 of 20 (limit 14)
     - 11
   * - ``cvu_top``
     - 29 of 30 (limit 26)
     - 19 of 20 (limit 14)
     - 6, 106

The survivors are those of release 1.0.1, with the same verdicts, and no new
one appeared. Coverage reads 99.8% of lines and 99.7% of branches at the top (two lines
of the divide unreached, as before) and 100% of both in the tile's own RTL.
The top's draw and coverage come from the CI run on a clean clone of
fe43840, which passed all 20 steps.

Area
----

``make measure-cell-classes`` now gives the area of every class. Release
1.0.1's routed tile (the layout of run 013) holds 6,087.7 um2 of its
11,218.3 um2 core, 54.27%, the figure of the floorplan check:

.. code-block:: text

   memories 2,481.2   scan flops 1,464.5   synthesised logic 1,758.1
   timing repair 52.7   hold cells 152.0   clock tree 35.9   taps 89.2
   port buffers 27.3   scan_en and mbist_mode trees 24.7   other 2.1

Of the hold cells, 119.7 um2 sit on memory inputs, because every memory is
clocked 53 to 62 ps after the registers that drive it at FF. The grade adds
about 129 um2 (55.4%), and clocking the memories level with their registers
takes about 114 um2 back, which gives 54.4% as an estimate. The
specification (Speed grade 1.1 GHz, Power, scan and area) gives the tables,
two reserves and what the first placed tile of the grade decides.

Not done
--------

No RTL, constraint or layout of the grade exists, and the sign-off command
ran only its lock, design, bench, coverage and mutant checks. The area
figures for the grade are estimates. Those of the multipliers, the sums and
the folded squarer come from trial syntheses of sketches that are not in the
repository. The memory clock change has not been built. The moved-carry
faults were seen failing on the tick that loses the carry, never on the tick
that gains it alone. The trace's last add can carry only in tile 7, so the
tile's own bench (``u_tile_0``) cannot see a trace carry fault.
