Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked concrete
cases through it and recomputed its budgets, and reported only faults that
they could show with a failing case. Findings R1 to R12 come from that review.
A later review of the plan found S1 to S5. Every fix is now part of the
specification and of Interface.

The last column names the test or run that covers each finding. Bench runs
are named as the testbench names them (``+test=NAME``), and the model's tests
are in ``tests/model``. A name says what covers the finding, not that it
passes, which the run table in ``runs/`` records. Flow runs that have not
been made yet are marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one set of x_i registers per tile, the next tick's broadcast
       replaces x_i about 32 cycles into a 512-cycle sweep. Rows 1 to 15 then
       use ``x_i(n+1) x_j(n)`` whenever ticks come back to back.
     - high
     - Two sets of 16 x_i registers, one for each x buffer bank.
     - ``workload`` (back-to-back ticks against the model)
   * - R2
     - A snapshot started right after the sweep scales its first beats,
       ``C_00`` among them, with the previous tick's delta and mu, because
       the divide ends tens of cycles later (Specification, Cycles at the
       ports). A snapshot before any tick has no delta at all.
     - high
     - The scalers load delta and mu when the divide ends and hold back read
       credits until then. A core reset sets delta and mu to 0. The start
       latency has a bound in Interface.
     - ``snapshot`` (right after a tick whose delta changed, and before the
       first tick)
   * - R3
     - Without framing, a core reset or ``mbist_mode`` in mid-tick leaves a
       source that was not reset sending its 7th beat as beat 0, and every
       later tick pairs the wrong assets. The egress has the same case.
     - high
     - ``in_last`` on the 16th beat. After a core reset, beats are dropped up
       to the first ``in_last``. A short or long tick is dropped and sets
       ``FRAME_ERR``. A reset in mid-snapshot ends it without ``out_last``
       and sets ``SNAP_ABORT``.
     - ``framing`` (short and long ticks), ``reset_core`` (mid-tick with the
       source not reset, and mid-snapshot), ``tests/model`` framing tests
   * - R4
     - Leaving ``mbist`` or ``shift`` left March patterns in the x buffer and
       the memories, a bank still marked full, and a clear that could start
       while the collars still selected BIST. ``mbist_mode`` was untimed and
       reached the 72 collars in different cycles.
     - high
     - Mode pins change only while ``rst_n`` is asserted (``test_mode``
       while both resets are, after S4). A core reset
       empties both banks and drops a partial tick and a pending snapshot,
       and the memories are cleared when it ends. The 72 flags are copied
       into AXI registers at the end of a run.
     - ``mbist`` (func after mbist after func, against the model),
       ``mbist_fault`` (flags read after the core reset)
   * - R5
     - With plain timed crossings, a one-cycle AXI command is seen on two
       ``clk`` edges (two snapshots, 8,192 beats), and a one-cycle core event
       can fall between two ``axi_clk`` edges. Zero source latency on
       ``axi_clk`` hides the outside divider's delay from the hold checks.
     - medium
     - Every crossing is a level or a toggle. ``axi_clk`` is a generated
       clock of ``clk`` on its port, with the divider's delay range as
       source latency.
     - ``axi`` (commands in both phases of ``axi_clk``), ``reset_cross``
       (resets in each cycle of a crossing), the sign-off crossing check
   * - R6
     - Rounding the update toward minus infinity biases every entry by
       ``-2^(k-1)`` LSB in steady state, which is 16,384 LSB at ``k = 15``
       and 16% of a typical off-diagonal entry.
     - medium
     - Round to nearest with the rounding bit as the stage 3 carry, and
       ``C_new = p`` at ``k = 0``. The dither of S1 later replaced the
       constant rounding bit.
     - ``tests/model`` (no bias at ``k = 15``), ``extremes`` (``k = 15``)
   * - R7
     - ``delta = S_dev / (2^k S_off)`` shrinks about twice as far as the
       EWMA's estimator variance gives (0.625 against 0.315 at ``k = 6``).
     - medium
     - ``delta = min(1, S_dev / ((2^(k+1) - 1) S_off))``, derived in the
       specification.
     - ``tests/model`` (delta at several ``k``, the clamp, ``S_off = 0``),
       ``extremes``, ``workload``
   * - R8
     - With snapshot requests sent west from the east end, a nearer tile's
       data returns ahead of a farther tile's last beats. Each change of tile
       costs bubbles or a collision, and a FIFO shorter than the round trip
       caps the rate.
     - medium
     - Requests travel east along each row with the data's register stages,
       so every tile has the same round trip, and the FIFO holds one round
       trip.
     - ``snapshot`` (``FIGURE snapshot_cycles`` of 4,096 with ``out_ready``
       high), ``stalls`` (random ``out_ready``)
   * - R9
     - A 25 um strip has about 911 tracks on M4 and M6, and the buses of the
       plan needed about 906, leaving nothing for the strip's cells, its
       grid and the tile pins' jogs.
     - high
     - The two row chains (about 262 bits each) run in the reserved M6 band
       over their own row of tiles, with their registers in the strip. The
       strip's height comes from a track count.
     - top floorplan with its track count (run 004), the routed top with no
       router violation (runs 009, 010)
   * - R10
     - An x buffer in the middle of the memory row faces the back of a
       covariance memory, whose obstruction blocks its 210 pins, and its
       collar needs a channel that makes the row 131 to 133 um wide.
     - medium
     - The x buffer stands centred below the row with its pins toward the
       lanes. The tile outline comes from the first synthesis's area (about
       130 x 87 um).
     - tile floorplan and placement (runs 001, 003)
   * - R11
     - A lane channel (269 um2 of rows) cannot hold the collar, all loop
       stages and a hold buffer for each of its 288 memory inputs (about 217
       to 300 um2).
     - medium
     - Only the collar muxes, the stage 0 and stage 4 registers, the read
       registers and the hold buffers stay in the channel. Stages 2 and 3
       sit below the row.
     - tile placement (103 to 125 um2 of cells in each channel, run 002),
       hold at the fast corner at sign-off (+3 ps, run 008)
   * - R12
     - With 136 mW of memories and the logic (about 1.8 W/mm2), supply
       points at the bumps alone give about 3% drop at the top, while a
       tile's own drop is about 0.2%. The 1% tile and 2% top split put the
       margin at the wrong level.
     - medium
     - 0.5% for the tile and 2.5% for the top. Supply sources are the pad
       areas on the M9 straps, at most 50 um apart for each rail.
     - the sign-off ``ir`` check of the tile (passed, run 008) and of the
       top (run 011)
   * - S1
     - Rounding to nearest with a constant ``2^(k-1)`` has a dead zone, so
       small variances never fall. At ``k = 12``, a return of 64 on every
       tenth tick settles at 2048 instead of about 410.
     - medium
     - A dither from a 16-bit shift register per lane replaces the constant.
       Only the carry out of ``d[k-1:0] + r`` enters the stage 3 adder, and
       the sequence is fixed in Interface.
     - ``tests/model`` (the ``k = 12`` case settles near 410),
       ``workload`` (dither matched bit for bit)
   * - S2
     - Resetting one domain alone flipped toggles that the other domain
       took as events. An AXI reset could start an unrequested snapshot,
       and a core reset could look like a finished March run and erase the
       BIST flags.
     - high
     - A receiver ignores toggles while either domain is in reset and takes
       their present value as its new reference, so no reset creates an
       event.
     - ``reset_core``, ``reset_axi``, ``reset_cross``, ``reset_random``
   * - S3
     - The eight tiles are identical and had no input telling them which
       rows they own, so none could pick its x_i from the broadcast or find
       its diagonal.
     - high
     - A static input ``tile_id[2:0]``, tied off per instance at the top.
     - ``workload`` (all eight tiles against the model)
   * - S4
     - Scan capture had no timed mode, and leaving scan did not reset the
       AXI domain, whose flops then held shifted data.
     - high
     - Capture is timed in ``shift`` with ``scan_en`` left free.
       ``test_mode`` changes only while both resets are asserted.
     - setup and hold in ``shift`` at sign-off (runs 008, 011), the scan
       shift simulation through all 186 chains, ``reset_random`` (test pins
       random while both resets are asserted, then ``func``)

   * - S5
     - A tick whose ``in_last`` comes early, on beat 10, while the other bank
       is swept, has already sent 20 words to the tiles. Passing on
       ``bc_last`` would mark the bank full, and holding it back would leave
       the next good tick rotated by 20 words.
     - high
     - ``bc_last`` before word 31 means a discard. The tile drops the words
       of the free bank and fills it again from word 0, so the bank being
       swept is untouched.
     - ``framing`` (ticks of 1 to 32 beats between good ticks, and a tick of
       10 beats during the previous tick's sweep, results against the model)

Four more faults were found by running the design or reading the testbench
rather than by review.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Two ticks filled both x buffer banks before a sweep started (during
       the clear after a reset, or during a snapshot), and the tiles swept
       the newer bank first and then the same bank again.
     - high
     - Each tile sweeps its banks in the order they were filled.
     - ``workload``, ``stalls`` (run record 006)
   * - B2
     - With the mode pins random in a reset and ``scan_en`` falling two
       cycles before the reset ended, the final tile netlist left reset with
       shifted data in its control registers and sent an unrequested beat.
       The RTL, which has no scan muxes, could not show it.
     - medium
     - Each reset stays asserted for its minimum length after the mode pins
       settle (Interface), and the testbench holds to that rule.
     - ``reset_random`` on the final netlists (sign-off gate simulation)
   * - B3
     - ``out_ready``, with 500 ps of its cycle taken outside, drove the
       enables of the 129 egress output flops through a buffer tree. Setup
       missed by 15.9 ps at the top and by 29.4 ps in flat timing (run
       record 011).
     - medium
     - Two output registers used in turn. ``out_ready`` moves only the read
       pointer and the occupancy flops, and the FIFO pops on flops alone.
     - setup at sign-off, ``snapshot`` (4,096 cycles with ``out_ready``
       high), ``stalls`` (``out_ready`` toggling every cycle and low on
       ``out_last``)
   * - B4
     - A snapshot requested right after a core reset waits for the memory
       clear, and its first beat left 152 to 156 cycles after the request.
       Interface allowed 96 cycles after a request with no sweep in progress
       and did not mention the clear. No run requested a snapshot then.
     - low
     - Interface now says what the design does: the clear ends at most 140
       cycles after ``rst_n`` rises, and a snapshot requested before then
       starts after it, with its first beat at most 96 cycles after the
       clear ends. The RTL is unchanged.
     - ``reset_core`` (snapshot requested in the clear)

One further point was a correction of an estimate, not a fault. The top
will likely need 20,000 to 23,000 cells (the egress FIFO, the chain registers
and four scalers) against the planned 18,000. The planned size is corrected
from the first synthesis, and no function is cut or padded to meet it.

Speed grade 1.1 GHz
-------------------

The plan of the 1.1 GHz speed grade (Specification, Speed grade 1.1 GHz) was
reviewed before any design work by a reviewer who had no part in it and
worked from the requirements, the specification and the plan alone. The
review worked concrete cases through the plan (the loop and the port paths at
0.909 ns, the tile's budgets at both corners, hold at FF after the tree
changes, the March run at speed, and resets and mode changes against each new
stage) and reported only faults that it could show with a failing case.
Findings G1 to G11 come from that review, and the plan in the specification
carries every fix. G5 and G11 hold only in part, and their rows say which part
did not. Flow runs are marked planned, because no design work on the grade has
been done yet. The bench cases for G5 and G7 run on the RTL of release 1.0.1,
and each was seen to fail on the fault of its row (Verification, Faults at a
tick boundary).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan split only the weighted sum. The slice products of stage 1
       stay as in release 1.0 and miss by 63.4 to 76.3 ps at 0.909 ns, and only
       synthesis at 909 ps (+2.3 ps by its estimate) stood between them and the
       +60 ps target at placement.
     - high
     - The multiplier keeps two stages. Stage 1 reduces the partial products
       to two carry-save rows, and stage 2 is one 32-bit add. The latency is
       unchanged, so the read request and the squares need no new register,
       and delta and the first beat come at the cycles in Specification,
       Cycles at the ports.
     - ``workload`` (products and sums against the model), ``snapshot``
       (first beat within 96 cycles); run 020: no multiplier endpoint misses
       setup at 909 ps in the placed tile (the only miss before repair is a
       chain end at -7.8 ps), and sign-off of ``cvu_tile_1g1`` reads the
       worst register-to-register path at +17.3 ps (the entry squarer). The
       +60 ps target at placement was not measured stage by stage, and stays
       open as such
   * - G2
     - The lead of the AXI tree was put at 75 ps at slow and 105 ps at FF
       from a delay chain that scales more weakly than the core tree, which
       gives less lead at FF, not more (35 ps with a = 0.6, b = 0.7 and a
       100 ps chain). The March done toggle's crossing is then about 40 ps
       short of hold at FF, and at slow the plan's figures leave -63 ps before
       the path, which slow hold did not check.
     - medium
     - The delay chain is replaced by clock buffers of the core tree's type.
       The lead is set from the built trees: at least 190 ps at slow and
       100 ps at FF. Crossings into ``axi_clk`` need +10 ps of hold at slow
       and at FF with no hold cell, and a short one gets a plain buffer or
       distance.
     - run 021: the AXI tree leads the crossing registers by 201.7 ps at
       slow and 124.5 ps at FF after the tree, no hold cell stands on a
       crossing into ``axi_clk`` (``make measure-cell-classes``), and
       sign-off of ``cvu_top`` and ``cvu_top_1g1`` times every crossing at
       slow and FF
   * - G3
     - The FIFO head launches on the east branch at 509 ps into the output
       registers at about 440 ps. Its +80 ps target at placement leaves
       +11 ps after the skew and -23 ps after the derates. The plan also still
       called the select 18-way.
     - medium
     - Paths from the FIFO and its pointer into the output stage get a target
       of +150 ps at placement. The select is 19-way.
     - run 020: sign-off of ``cvu_top_1g1`` times the FIFO into the output
       registers at slow and FF with the routed wires, and no such path is
       among the failing or worst ones; the +150 ps target at placement was
       not measured on its own. The east branch that this row assumed was
       built three times and not kept (Specification, Top clock tree), so
       the FIFO and the output stage hang on the stock tree
   * - G4
     - Counting the stages that the plan named gives about 913 new flops a
       tile, not 650, and 57.6% utilisation, against 54% in the requirements
       and the floorplan check. The plan did not say which limit the layout
       shared with 1.0 GHz is held to.
     - medium
     - Counted again by cell class on release 1.0.1's routed tile
       (6,087.7 um2, 54.27%): the grade adds 348 flops and about 129 um2,
       55.4% of the same core. The memories, clocked 53 to 62 ps after their
       registers at FF in release 1.0, are clocked level with them, which
       takes about 114 um2 of hold cells off the memory inputs and leaves
       54.4% (estimate). The tile is held to 54% within one point as in
       release 1.0. HB hold cells and a folded squarer are the reserves, and
       a placed tile outside 52.3 to 54.3% takes the squarer or has its
       outline derived again.
     - ``make measure-cell-classes`` on release 1.0.1's routed tile (run);
       floorplan check on the grade's placed tile at 53.3% within one point
       (run record 018: 52.3%), memory clock pins within 10 ps of their
       registers at FF after the tree (run record 018: -17.5 to +12.0 ps, so
       not met for two memories), floorplan check on the grade's routed tile
       at 54% within one point (run record 018: 53.54%)
   * - G5
     - The plan moved the dither carry into stage 2, which misses by 43.5 ps,
       so that ``k`` of two ticks would be needed at once at a tick boundary
       when ``CTRL.K`` changes during a tick.
     - low, not medium: the ``k`` case does not occur, and the timing part is
       one 5.4 ps path
     - The ``k`` case does not hold, because every entry carries its own
       ``k`` through the stages, as in release 1.0. The timing part holds in
       another form: release 1.0 already forms the carry in stage 2, where its
       chain misses by 5.4 ps. The carry now comes from the ``d`` register in
       stage 3, beside the shift, and the dither steps with stage 3.
     - ``workload`` (dither matched bit for bit), ``axi`` (case
       ``k_change``, back-to-back ticks with ``CTRL.K`` changed during the
       first); run 020: no endpoint of stages 2 to 4 misses setup in the
       placed tile at 909 ps. The +80 ps target at placement was not measured
       stage by stage, and stays open as such
   * - G6
     - Spacing the band's 262 chain wires took all 453 tracks, and the
       fallback of a shield between every pair needs 523, so neither left
       room to route or a way to pass ``make grade-coupling``.
     - medium
     - A track budget: 90 tracks kept free, 101 for free tracks or shields
       beside the nets that fail with coupling doubled, worst first. The
       fallback stays within the same 101 tracks.
     - global route overflow of the grade's top (run record 021: 21 tracks
       in the strip over column 2, open after three attempts, see the
       pending list), ``make grade-coupling`` (run record 021: +21.4 ps of
       setup with coupling doubled and +27.4 ps of hold without it through
       the tile pins, so the repair covers no net and uses none of the
       tracks)
   * - G7
     - With ticks back to back, the cycle that resolves tick N's last carry is
       the one in which tick N+1's first term arrives. Resolved in the
       accumulator, either the tick grows to 513 cycles or 2^24 of ``S_dev``
       moves from one tick to the next.
     - low
     - The output registers take ``{upper + carry, lower}`` in the resolve
       cycle, the accumulator loads the new first term with a carry of 0, and
       the carry flops are cleared by the core reset and ignored on a sweep's
       first term.
     - ``extremes`` (case ``sum_carry``, ticks back to back whose sums carry
       on each sweep's last add, delta compared per tick), ``reset_core``
       (reset in mid-sweep, then a tick)
   * - G8
     - The one-hot read pointers and ``credits_left`` had no reset value. At
       0 the head select picks nothing and every beat is 0, and with no
       credit the first beat never leaves.
     - low
     - After a core reset every pointer copy is one-hot at entry 0,
       ``fifo_nonempty`` is 0, the credit count 19 and ``credits_left`` 1.
     - four-state simulation after reset, ``reset_core`` (snapshot after the
       first tick that follows a core reset)
   * - G9
     - If snapshot reads also passed the new read-request register, the round
       trip would be 18 against 19 credits, and 4,096 beats would take about
       4,312 cycles.
     - low
     - No change beyond G1, whose fix removes the new read-request register.
       The round trip grows only by the scalers' stage, to 17 cycles with 19
       beats of FIFO.
     - ``snapshot`` (``FIGURE snapshot_cycles`` of 4,096 with ``out_ready``
       high)
   * - G10
     - By the plan's own rule ``sum_valid`` leaves the tile 117 ps, not about
       120 ps, and ``snap_valid`` had no tile figure. ``scan_in`` would keep
       +28.9 ps with its hold delay, under the hold repair's 30 ps setup
       margin, so the repair could not restore it.
     - low
     - 117 and 154 ps stated, both valid paths reported before the top's
       budgets are frozen, +30 ps at placement. The top's share of
       ``scan_in`` is at most 640 ps.
     - sign-off of the grade's tile with the measured budgets, hold at FF on
       the ``scan_in`` pins (run record 018: SIGNOFF PASS at both clocks,
       setup +18.3 ps at 0.909 ns and hold +5.9 ps at FF)
   * - G11
     - 10 ns of ``axi_clk`` at 1.818 ns is 5.5 cycles. Rounded up to 6, the
       ``scan_en`` multicycle would be optimistic by 0.9 ns, and the plan
       named only the 11 cycles of ``clk``.
     - low
     - Holds in part. The script already rounded down and wrote 5, so no
       constraint was wrong. The plan now states both counts, and the script
       rounds them down explicitly and stops on any other figure that would
       need rounding.
     - ``make grade-sdc``, run: the same lines at 909 ps, and a stop at
       909.09 ps

Memory clock change
~~~~~~~~~~~~~~~~~~~

The grade clocks each memory level with the registers that drive it, with a
BUFx12f on a tap chosen by arrival, and takes the hold cells off the memory
inputs (Specification, Speed grade 1.1 GHz, Area taken back). This change was
examined the same way, on release 1.0.1's routed tile (its netlist and
extracted wires, the grade's constraints at 909 ps, one corner a session).
For every memory input the hold check at FF was taken with its hold cells
removed and the memory's clock moved level with the launching register, with
the 5% derates kept on the parts of both branches below their common buffer.
This is an estimate, because removing a cell also changes its driver's load.

Several areas were worked through and found sound. Setup into the memory
inputs stays positive at 909 ps even with every hold cell kept (+63.5 ps in
``mbist`` and +313.7 ps in ``func``), so stage 0, stage 5 and the March
engine's writes hold. The read paths out of the memories into the read
registers and the collars' compare and fail flags have +88.2 ps now and gain
about 79 ps. No tile port path passes a memory pin, because ``snap_data``
comes from the read registers through its own output flops and
``mbist_fail`` from the collars' flags through output flops, and the port
budgets count from the registers' mean clock, which leaves the memories out.
The tile's views change in one figure only. The clock pin's maximum tree path
(150.3 to 191.4 ps in the fast view) belongs to the memories and falls to
about that of the registers (100.0 to 143.2 ps), so the top's tree and its
delay buffers before the tile clock pins must be built again from the new
views. A BUFx12f scales from FF to slow about as a leaf buffer does (28.6 to
56.8 ps at 50 fF, against 25.0 to 47.1 ps for a leaf BUFx10), so a memory
6.6 ps late at FF is about 13 ps late at slow, against the +78.8 ps of slow
hold in the plan, which was not read again here. Hold does not depend on the
period, and setup at 1.0 GHz has 91 ps more than at 909 ps.
The tap can be chosen by FF arrival in the flow's session with both corners
loaded. There ``report_arrival -scene fast`` gave the arrivals of a session
with the fast corner alone (147.13 to 165.85 ps at ``u_cmem0``'s ``rclk``),
and without ``-scene`` it stops with an error.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - "Within 10 ps" leaves no hold margin. The +6.8 ps of the plan leaves
       out the derates on the parts of the branches that are not common.
       With them, ``u_cmem3``'s ``ren_in`` from lane 1's
       ``stage0_read_enable[1]`` keeps +4.5 ps with the memory exactly
       level and -6.0 ps with it 10 ps late. Over both modes, 165 inputs
       are under the repair's 10 ps hold margin when level and 351 when
       10 ps late (174 of them below zero). That needs about 166 to 375
       BUFx2 cells, against the reserve of about 70.
     - medium
     - The target after the tree is a hold slack, not a skew. Every memory
       input must keep at least +10 ps at FF with no hold cell and the
       derates counted, in ``func`` and ``mbist``. The reserve is set from
       that count. With 375 BUFx2 (27.3 um2) the routed tile reads about
       54.6% against the 54.4% estimate, still within 55.0%. HB cells give
       the same delay in less area.
     - run 017: the hook keeps the tap that leaves the inputs the most hold
       slack, memories 3.8 to 9.9 ps late at FF after the tree, inputs'
       worst hold before repair -12.0 ps (x buffer) and 444 hold cells
       (36.1 um2) on memory inputs after routing; the routed tile misses
       the floorplan check for other reasons (56.03%)
   * - M2
     - The plan's figure covers the functional drivers only. In ``mbist``
       the collars' command registers drive the memory pins through the
       pattern logic. ``u_xmem``'s ``waddr_in[2]`` from
       ``u_xmem_collar.command_address[2]`` is -7.5 ps with the memory
       level and no hold cell, and three of the x buffer's and
       ``u_cmem3``'s mask pins are at or below zero.
     - medium
     - The hold target of M1 covers ``mbist``, which the flow already times
       together with ``func``. The collars' command registers are placed on
       the leaves that clock their memory's lane registers, or their inputs
       keep hold cells within the reserve.
     - run 020: sign-off of ``cvu_tile_1g1`` reads every memory input's
       hold at FF in ``mbist`` at +23.2 ps or more (worst ``u_cmem6``'s
       ``waddr_in[3]`` from its collar's ``command_address[3]``), and
       +20.9 ps in ``func``, with no hold cell on a memory input path
   * - M3
     - Some memories' drivers sit on other branches of the tree, so no single
       tap shares much of the tree with all of them. All of the x buffer's
       functional drivers (``bc_data_q``, ``bc_valid_q``, ``write_count``,
       the sweep registers) share only ``clkbuf_1_0_0`` with its tap, while
       its collar sits under ``clkbuf_4_6``. At ``clkbuf_1_0_0`` the common
       path gives back 6.2 ps instead of the 13.3 ps at a fourth-level
       buffer, and the 69 ps after it cost 6.9 ps of derate instead of about
       2.7 ps. ``u_xmem``'s ``wdata_in[35]`` from ``bc_data_q[35]`` keeps
       +5.8 ps when level and -4.7 ps when 10 ps late. Lane 2's
       ``write_entry`` reaches ``u_cmem4`` and ``u_cmem5`` from a leaf that
       shares only ``clkbuf_1_0_0`` (28 pins each), and lane 3's reaches
       ``u_cmem6`` and ``u_cmem7`` through ``clkbuf_2_3_0`` (60 each).
     - medium
     - The hook chooses the tap by the worst hold slack of the memory's
       inputs with the derates counted, not by arrival. The drivers of each
       memory, and the x buffer's ``bc_data_q`` with its collar, are kept
       under one second-level buffer of the tree. Inputs left with a high
       common point count against the reserve of M1.
     - run 017: tap chosen by worst hold slack at either corner with the
       derates counted, reported for each memory after the tree. Run 019:
       each memory's launching registers, collar command registers and
       ``bc_data_q`` among them, under BUFx12f buffers behind a BUFx4 on the
       memory buffer's tap (five clusters a tile, the lanes' two memories
       together), memories 26 to 37 ps before their registers at FF; one
       hold cell left on a memory input in the routed tile, on a net that
       also reaches a register, 838 hold cells in all against 1,167. Run
       020: the nets into the memories are kept from hold repair and their
       register branches get buffers of their own, no hold cell on a memory
       input path, 793 hold cells in all
   * - M4
     - The plan says the memories move 40 to 50 ps earlier. That figure is
       the skew at slow after the derates, which stay. The clock itself
       moves by the nominal skew at slow, 75 to 84 ps, which is 71 to 80 ps
       after the early derate. The worst setup path into a memory,
       ``u_xmem``'s ``wdata_in[2]`` in ``mbist`` from
       ``u_xmem_collar.command_address[0]`` (+135.2 ps now), falls to
       +63.5 ps with its ten hold cells kept. No path fails.
     - low
     - The plan states 71 to 80 ps and the +63.5 ps floor, and the hold
       repair keeps its 30 ps setup margin on memory inputs.
     - run 020: sign-off of ``cvu_tile_1g1`` at 0.909 ns reads the worst
       setup into a memory input at SS at +253.7 ps in ``func``
       (``u_cmem1``'s ``wmask_in[0]``) and +218.0 ps in ``mbist``
       (``u_cmem7``'s ``wdata_in[28]`` from its collar's
       ``command_address[0]``)
