015: Release 1.0 at 0.909 ns, the failing path classes
=======================================================

The 1.1 GHz grade keeps the function, the outlines, the pins and the port
budgets of release 1.0 and shortens the core clock to 0.909 ns. Before any
design work we timed release 1.0's own databases against the grade's
constraints, to find what stands in the way. Both levels were rebuilt from a
clean clone at commit fe21450 with ``NUM_CORES=4`` and came out as in run 013
(tile 23,402 cells, top 32,310 cells, the top's flow at +6.0 ps setup and
+17.2 ps hold at 1.0 ns). Nothing in the layouts or in release 1.0's
constraints was changed.

Constraints
-----------

``make grade-sdc`` writes the grade's constraints into
``build/grade/constraints`` with ``scripts/grade_sdc.py``. The script reads
the six committed SDC files and changes only the period and what follows from
it. Every number on a command line must belong to a known figure, kept or
derived, or the script stops. It stopped as it should on three altered copies
(an unknown ``set_max_transition 320``, a reset bound of 950 ps and an ingress
budget of 455 ps). These lines differ:

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - 1.0
     - Grade
   * - tile and top, ``func`` and ``mbist``
     - ``create_clock clk``
     - 1000
     - 909
   * - tile ``func``, layout variant
     - ``scan_en`` multicycle, setup and hold (and the comment)
     - 10 and 9
     - 11 and 10
   * - top ``func`` and ``mbist``
     - chain ends, a fifth of the period, four lines
     - 200
     - 181.8
   * - top ``func``, layout variant
     - ``scan_en`` multicycle to ``clk``, setup and hold (and the comment)
     - 10 and 9
     - 11 and 10
   * - top ``func`` and ``mbist``
     - ``set_max_delay`` from ``rst_n`` and from ``axi_rst_n``
     - 1000 and 2000
     - 909 and 1818

The multicycle counts are the cycles of each clock in the 10 ns shift period,
rounded down so that ``scan_en`` never gets more than its 10 ns: 11 of
``clk`` (11.001) and 5 of ``axi_clk`` (5.5), which stays. No other figure is
rounded. A period whose figures do not come out in whole tenths of a ps stops
the script, as 909.09 ps did. The script was made to round down explicitly and
to stop on such a period after the sessions below were run. It writes the same
lines at 909 ps, so the sessions stand. The shift constraints are unchanged. The uncertainties, derates, loads and the ports' 450, 500 and
900 ps are kept. The tile's port budgets are kept as well, because they are
the top's measured delays with a margin, not shares of the period (Integration
notes, Tile port budgets). So at 909 ps the tile's own part of each boundary
path is 91 ps shorter than at 1.0 ns.

What was run
------------

``make grade-paths`` runs one session of OpenSTA (``sta``) for each level,
stage, mode and corner, 30 in all, and sorts every failing endpoint into the
classes of ``checks/grade_paths/classes.tcl``. It fails on a missing or
unparsed report and on a failing endpoint that no class takes. The sessions
read:

- the tile and the top after placement, on the placement estimate of their
  wires, with ideal clocks that have the leaves' slew of 30 ps. The top reads
  the tile's timing view of the corner;
- the tile and the top after the final step, with the flow's SPEF and
  propagated clocks;
- both levels flat, the tile's netlist and SPEF in each of the eight
  instances, as in our flat timing.

``make grade-coupling`` measures the coupling of the top's nets over the
tiles, and ``make grade-synth`` synthesises both levels against the grade's
constraints for the synthesis estimate only. The sign-off command was not run
on the grade.

Results
-------

Setup is from the slow corner and hold from the fast one. The ``mbist``
sessions found the same paths as ``func``, with one more class. ``shift``
met setup and hold at both levels, flat too.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup, failing endpoints
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - tile, placed
     - 237
     - -115.5
     - -8,344
     - -24.2 (84 endpoints, before the tree and repair)
   * - tile, routed
     - 278
     - -76.5
     - -9,319
     - +10.5
   * - top, placed
     - 212
     - -142.6
     - -10,596
     - -36.5 (104 endpoints, before the tree and repair)
   * - top, routed
     - 300 (299 in ``mbist``)
     - -84.8
     - -13,696
     - +17.1
   * - flat, routed
     - 2,268 (2,267 in ``mbist``)
     - -90.7
     - -82,795
     - +10.5

Hold after routing is met in every mode at the fast corner, as it is at
1.0 ns, since nothing in a hold check depends on the period here.

Classes
-------

Counts, WNS and TNS are those of the routed sessions in ``func`` (flat where
the class is seen flat). Every count in the flat column includes all eight
tiles.

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Count
     - WNS (ps)
     - TNS (ps)
     - Cause
   * - ``out_ready`` into the egress
     - top, flat
     - 4, 4
     - -77.3, -90.7
     - -148, -202
     - port delay counts from a register at 509 ps (523 ps flat), the
       capture at 439 ps, 89 ps of hold cells on the input, and the
       toggle 290 um from the pin
   * - core reset into the AXI registers
     - top, flat
     - 105
     - -84.8
     - -6,035
     - 500 ps of hold cells in the reset's fan-out, and two trees with no
       common part
   * - lane multipliers, weighted sum
     - tile, flat
     - 56, 448
     - -76.5
     - -2,233, -17,864
     - a carry chain of 15 FAx1 and 5 MAJx2 cells, built for 1.0 ns
   * - lane multipliers, partial products
     - tile, flat
     - 145, 1,144
     - -76.3
     - -5,254, -41,515
     - 16 x 6 products built for 1.0 ns, and 106 ps of hold cells shared with the
       memory's write data
   * - snapshot scalers
     - top, flat
     - 126
     - -74.4
     - -6,107
     - a 32 x 16 product in one cycle, and launch and capture share 100 ps of a
       440 to 510 ps tree
   * - tile sums
     - tile, flat
     - 23, 176
     - -68.8
     - -610, -4,774
     - 48-bit accumulators and 33-bit pair sums as chains
   * - sum reduction
     - top, flat
     - 22
     - -58.5
     - -515
     - 48-bit pair and total adds at the east end
   * - egress FIFO control
     - top, flat
     - 34
     - -58.2
     - -768
     - read pointer decoded into an 18-way, 129-bit head select, and count into
       credits
   * - lane loop, stages 2 and 3
     - tile, flat
     - 25, 200
     - -51.6
     - -612, -4,892
     - shift and 32-bit add of stage 3, 33-bit subtract of stage 2
   * - tile chain ends
     - tile
     - 29
     - -39.1
     - -610
     - the tile keeps a top share of 710 ps for ``scan_in`` (and 720 ps for
       ``scan_out``), measured at 1.0 ns
   * - delta divide
     - top, flat
     - 9
     - -31.5
     - -123
     - diagonal product and remainder steps
   * - AXI command into the fail copies (``mbist`` only)
     - top, flat
     - 1
     - -30.9
     - -31
     - 320 ps of hold cells on the write decode
   * - top chain ends, egress output (placed only)
     - top
     - 5, 1
     - -41.2, -1.8
     - -117, -2
     - placement estimate, met after routing

The flat sessions add no class of their own. Each flat class is a tile or top
class, and the flat ``out_ready`` path is 13.4 ps worse than the top's
because the flat mean clock arrival also counts the tiles' registers.

Five classes were expected from the paths of release 1.0 at 1.0 GHz, and
this is what 0.909 ns shows of each:

.. list-table::
   :header-rows: 1

   * - Expected
     - At 0.909 ns
   * - ``out_ready`` to ``u_egress.snapshot_done_toggle``
     - confirmed, -77.3 ps at the top and -90.7 ps flat, with the same cells.
       The toggle also stands 290 um from the pin.
   * - ``u_core_reset_sync`` to ``s_axi_rdata[20]`` and ``fail_copy``
     - confirmed, -84.8 ps on 105 endpoints. The cause is 500 ps of hold cells
       on a crossing into ``axi_clk``.
   * - the scalers' multipliers
     - confirmed, -74.4 ps on 126 endpoints
   * - ``u_product`` and ``u_entry_square`` sums
     - confirmed and wider: ``u_deviation_square`` too, the partial
       products as well as the sums (201 endpoints a tile), and 106 ps of
       hold buffers ahead of ``u_entry_square``
   * - top tree of 440 to 520 ps, sharing about 100 ps
     - confirmed for the scalers (13.5 ps given back). For the reduction, the
       egress and the divide the shared part is longer (about 50 ps given
       back), and the loss is a launch 65 to 80 ps later than the capture.
       The top's registers span 294 to 551 ps.

``out_ready``
~~~~~~~~~~~~~

This is the path that run 013 signed off at +4.7 ps. The reference register of
the port delay is ``u_column_3.broadcast_data[56]`` at 509.3 ps at the top
(``at_mean_arrival``) and a tile register at 522.7 ps flat, while
``u_egress.snapshot_done_toggle`` is clocked at 439.0 ps:

.. code-block:: text

                      500.0 1009.3 v input external delay
     1    1.0   15.8    2.1 1011.4 v out_ready (in)
     1    0.5   14.9   31.9 1043.2 v hold9593/Y (HB1xp67_ASAP7_75t_R)
     2    0.9   26.0   57.0 1100.2 v input133/Y (HB2xp67_ASAP7_75t_R)
     2    1.0   14.3   23.2 1123.5 v _46413_/Y (AND2x2_ASAP7_75t_SL)
     1    9.4   43.7   34.6 1158.1 v _46443_/Y (AND2x2_ASAP7_75t_SL)
     1   17.0   52.8   40.8 1204.5 v rebuffer4312/Y (BUFx3_ASAP7_75t_SL)
     1   12.1   40.1   39.9 1256.2 v rebuffer4311/Y (BUFx3_ASAP7_75t_SL)
     2   19.7   60.3   42.9 1306.4 v rebuffer4310/Y (BUFx3_ASAP7_75t_SL)
     1    0.6   25.1   15.4 1334.7 ^ _46444_/Y (INVx1_ASAP7_75t_SL)
     1    0.6   19.2   29.0 1363.8 ^ _46445_/Y (AO33x2_ASAP7_75t_SL)
                            1363.8   data arrival time
                            1286.6   data required time (capture at 1348.0)
                             -77.3   slack (VIOLATED)

The three rebuffers carry ``take && out_last`` 290 um west to the toggle,
which the placer put in the middle of the strip beside the AXI slave that reads
it.
The other three endpoints are ``read_select`` (-47.5 ps), ``out_full``
(-18.3 ps) and ``out_valid`` (-5.3 ps). The outputs of the egress keep
+48.3 ps (``out_last``), and the hold of the ``out_ready`` endpoints at the
fast corner is +56.4 to +117.6 ps with the hold cells in place.

Core reset into the AXI domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI side takes the core's synchronised reset directly (Specification,
Clocks and crossings), and 105 AXI registers read it: every ``s_axi_rdata``
bit through the SLVERR choice and every fail copy through the crossing hold.
The path is a crossing into ``axi_clk`` with 88 ps of hold uncertainty, so
the hold repair put delay cells into it, on the trunk and again at the
leaves, while setup still had room at 1.0 ns:

.. code-block:: text

     4   11.1   39.0   58.9 1472.3 v u_core_reset_sync.u_sync.second_stage$_DFF_P_/QN
     1    0.7   27.7   86.7 1559.5 v hold8490/Y (HB3xp67_ASAP7_75t_R)
     1    0.7   28.4   83.2 1642.8 v hold8491/Y (HB3xp67_ASAP7_75t_R)
     9   13.3   41.0   56.1 1698.9 v rebuffer2313/Y (BUFx5_ASAP7_75t_R)
     2    2.3   46.9   79.5 1780.6 v hold8485/Y (HB2xp67_ASAP7_75t_R)
     ...
     1    0.7   23.2   55.8 2042.7 ^ _28642_/Y (AO32x1_ASAP7_75t_R)
     1    1.0   34.8   70.3 2176.9 ^ hold8688/Y (HB3xp67_ASAP7_75t_R)
     1    0.7   21.2   33.1 2293.9 ^ hold9817/Y (HB1xp67_ASAP7_75t_R)
                      -60.0 2244.9   inter-clock uncertainty
                        0.0 2244.9   clock reconvergence pessimism
                             -84.8   slack (VIOLATED)

Eight hold cells take 500 ps of the 821 ps data path, and the AXI endpoints
keep about 60 ps of hold at the fast corner. The core register is clocked at
504 ps and the AXI register at 487 ps through the AXI root's chain of 13
delay buffers. The two trees start at different ports, so no pessimism is
given back and the 5% derates act on both whole trees. The ``mbist`` class
of the AXI command into the fail copies is the same pattern: 320 ps of hold
cells on the write decode of ``s_axi_awaddr``.

Multipliers, sums and the loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis builds each sum, difference and product with a carry network as
wide as the clock needs and no wider. At 1.0 ns its estimate met with 3 ps
to spare, so the networks came out as chains, as in the worst multiplier
path of the tile:

.. code-block:: text

     3    2.2   39.1   75.8  292.3 v u_entry_square.low_product[6]$_DFF_P_/QN
     1    0.7   46.1   21.1  344.3 ^ _31557_/CON (FAx1_ASAP7_75t_SL)
     ... 14 further FAx1, 5 MAJx2, 4 INV, AOI21, AND2, NAND2, NOR2 ...
     1    0.5   19.6   12.0 1120.3 ^ _31651_/Y (XNOR2x1_ASAP7_75t_SL)
                       17.3 1076.1   clock reconvergence pessimism
                             -76.5   slack (VIOLATED)

The partial products of the squarer of ``C_new`` start at ``write_entry``,
the stage 4 register in the lane channel, whose output also feeds the memory's
write data. Three hold buffers on that shared net (106 ps) come before the
squarer's first gate. The tile's 48-bit accumulators run through chains of
AND cells (``deviation_sum[16]`` to ``deviation_sum[47]``, -68.8 ps), and
stage 3 of the loop spends 400 ps on the 4-bit shift and 330 ps on the add
(``stage3_shift[3]`` to ``write_entry[31]``, -51.6 ps). Stage 2,
``entry`` to ``stage3_difference``, misses by 43.5 ps.

Synthesis against the grade's constraints (``make grade-synth``) gives the
tile 20,730 cells (+2.2%) and meets the internal paths by its estimate with
2.3 ps to spare. It misses by 86 ps on ``sum_valid`` to its port, whose
budget leaves the tile 129 ps. The top takes 25,492 cells (+3.5%) and meets
with 4 ps. At 1.0 ns the same estimate read +3 ps, and layout then gave
+12 to +20 ps, so synthesis alone leaves the grade with little margin.

Top clock tree
~~~~~~~~~~~~~~

Launch and capture share little of the tree in the scalers: ``local_factor`` at
510.3 ps and ``product`` at 435.8 ps share only ``clkbuf_0_clk`` and
``clkbuf_1_0_0_clk``, so the pessimism given back is 13.5 ps, and the derates
take about 34 ps of the rest. The tree builder also used an HB3xp67 (77.5 ps)
as a branch delay. For the sum reduction, the egress control and the divide
the common part is longer (50.6 to 52.1 ps given back), but each launches from
a register at 508 to 520 ps and captures at 436 to 448 ps. The registers of
the top spread from 294 to 551 ps at the slow corner (median 509 ps) and from
172 to 298 ps at the fast one.

Coupling over the tiles
-----------------------

The top's global route runs with the router's crosstalk repair turned off.
``make grade-coupling`` reads the routed DEF and the flow's SPEF. Of the
3,212 top nets that enter the tiles' outline (pin nets, band chains, south
pins), coupling is a median 39.7% of a net's capacitance and 64.6% at the
90th percentile. Of the 576 that run at least 5 um over a tile, 376 run on M6
or M7, with a median of 16.7% and up to 76.9%. As a bound, with every coupling
capacitance doubled (aggressors switching against the victim), the paths
through the tile pins go from +21.4 ps to -119.9 ps (17 endpoints) at the
slow corner at 0.909 ns. With coupling removed (switching with it) hold stays
met, +5.5 ps overall and +31.9 ps through the tile pins. The bound is far
too pessimistic to sign off with, but the coupling is large, so we cannot
argue that the repair is not needed.

.. list-table::
   :header-rows: 1

   * - Top, routed, ``func``
     - Worst slack (ps)
     - Through tile pins (ps)
   * - setup, slow, coupling as extracted
     - -84.8
     - +21.4
   * - setup, slow, coupling doubled
     - -195.5
     - -119.9
   * - hold, fast, coupling as extracted
     - +17.1
     - +43.5
   * - hold, fast, coupling removed
     - +5.5
     - +31.9

What was not run
----------------

The sign-off command was not run on the grade, so its own extraction, its
port skew check and its ``mean`` reference may differ by a few ps from
these sessions (the top's ``out_ready`` path reads -77.3 ps here, where
4.7 - 91 = -86.3 ps would follow from sign-off at 1.0 ns). The timing views
of the tile used by the top were written with 1.0 ns constraints, which
changes no arc. The placed sessions use ideal clocks, so their boundary and
crossing figures only show where the tree must act. The tile's port budgets
were not measured again at 0.909 ns, since a delay on the routed top does
not depend on the period, but the budgets must be measured again on the grade's
top. No signal-integrity timing with timing windows was run. The register
files' figures rest on their typical-only models and are estimates.
