Verification
============

The design is verified at its ports against the bit-exact reference model,
by a self-checking testbench that was written from the specification and
Interface, not from the RTL. The model writes the cases that the testbench
replays, and has its own tests. The sign-off command runs the testbench on the
RTL, measures its coverage and draws mutants, and runs it again on the
synthesised and final netlists.

Testbench runs
--------------

The testbench runs once for each entry below, in the RTL simulator and in the
four-state simulator. All twelve pass. Every run also checks that no control
output is unknown after reset, that ready and valid stay low in a reset, that
ingress never takes beats in two consecutive cycles, and that no snapshot beat
arrives unrequested.

The testbench checks its own stimulus too. Every change of ``mbist_mode``
comes 8 ``clk`` cycles or more after ``rst_n`` falls, every change of
``test_mode`` that long after both resets fall, and each reset then stays
asserted for 16 more ``clk`` cycles. ``scan_en`` is high only with
``test_mode``. A stimulus outside these windows fails the run, as a copy of
the testbench that lowered ``mbist_mode`` 4 cycles into the reset did.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Figure
   * - ``workload``
     - twelve ticks back to back, then a snapshot against the model
     - ``tick_cycles`` 512 (at most 512)
   * - ``snapshot``
     - a snapshot before any tick, one right after a tick whose delta
       differs from the one before, and one requested during a sweep, its
       first beat timed from ``TICK_COUNT`` (see Latencies below); the
       last beat held 1, 3 and 80 cycles with ``out_ready`` falling as
       ``out_last`` shows (status and a refused ``SNAPSHOT`` during the
       hold), and two snapshots with ``out_ready`` toggling every cycle
     - ``snapshot_cycles`` 4,096
   * - ``stalls``
     - random gaps on ingress and random ``out_ready``, ticks arriving
       during a snapshot, the first beat held 100 cycles, long random
       stall runs
     -
   * - ``framing``
     - short and long ticks, ``FRAME_ERR`` and its clear, resynchronisation,
       ticks of 1, 10 and 15 beats while the previous tick's sweep runs
       (some with the next good tick right behind), results against the
       model
     -
   * - ``axi``
     - every register, reset values, strobes, every ``SLVERR`` outcome, a
       read and a write in one cycle, commands in both phases of ``axi_clk``,
       ``CTRL.K`` changed in the first of two ticks, with a snapshot between
       their sweeps and with the sweeps back to back (case ``k_change``)
     -
   * - ``mbist``
     - a March run over all 72 memories, the flags read over AXI4-Lite,
       ``MBIST_START`` while ``rst_n`` is low (below), resets around the
       run, ``MBIST_START`` in each of the 12 cycles after a core reset
       (refused, or a run with no early ``MBIST_DONE``), then a functional
       run against the model
     - ``mbist_cycles`` 5,776 (at most 50,000)
   * - ``mbist_fault``
     - all 72 memories faulty (all 72 flags), then one fault in each tile
       (exactly that flag), flags kept through the reset back to ``func``
     -
   * - ``reset_core``
     - a core reset in mid-tick and in mid-snapshot, an access in the first
       cycle after it, the cycle in which it takes effect, and ``SNAPSHOT``
       requested during the memory clear after a core reset (below)
     -
   * - ``reset_axi``
     - an AXI reset during a sweep, during a snapshot and with a response
       held, both resets together at their minimum length
     -
   * - ``reset_cross``
     - resets at every position around a command and an event that cross
       between the clocks
     -
   * - ``reset_random``
     - every input random before and during reset, then traffic
     -
   * - ``extremes``
     - ``k`` of 0 (the delta clamp), 14 (delta low enough for the snapshot
       to show every entry's rounding) and 15, returns of -32768 everywhere,
       ``S_off`` of 0, four ticks back to back whose sums carry on the last
       add of a sweep, each tick's delta read during the next sweep (case
       ``sum_carry``)
     -

Starts during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``mbist`` run writes ``MBIST_START`` while ``rst_n`` is low. First the
reset is held: the write is refused in ``mbist`` mode, again after
``mbist_mode`` has fallen inside the reset, and again after it has risen, and
each time ``STATUS`` shows ``CORE_RESET`` beside the bits of the run before
(``MBIST_DONE``). Then ``rst_n`` falls in each of 16 cycles around a write,
so that the write lands on every edge from the thirteenth of the reset down
to the first, and three times before the fall. The testbench records on
which edge of ``rst_n`` low each write was taken. Interface lets the reset act two or three cycles after the
pin falls, so a write taken on the fourth edge or later must be answered
with ``SLVERR`` and leave ``STATUS`` as it was. A write taken before the fall
must be accepted, and the reset then ends its run with ``MBIST_DONE`` low.
On the second and third edges either outcome is allowed. The run fails
unless writes landed before the fall and on the fourth and fifth edges, which
are the two phases of ``axi_clk``. A March run started after the last of
these resets must then end with no flag. The RTL refuses from the third edge
on.

At the speed grade the path of the core reset into the AXI registers misses
by 84.8 ps (Specification, Top: crossings into the AXI domain). A register on
it is the obvious RTL fix, and the specification rejects it. We made a copy of the RTL
whose start decode takes the core reset through one ``axi_clk`` register.
Every run of the testbench without this case passes on it. With the case the
``mbist`` run fails with ``MBIST_START on edge 4 of a core reset answered
OKAY``.

Latencies
~~~~~~~~~

The speed grade lengthens latencies inside the top (Specification, Cycles at
the ports, which gives the latencies of delta and of the first beat). delta
and the first beat come later, the snapshot round trip grows from 16 to 17
cycles and the egress FIFO from 18 to 19 beats, and the tiles' sums arrive
two cycles later. We read every check of the testbench for a figure that
rests on one of these. None compares a latency with the design's own value.
The checks that count cycles hold the design to a bound of Interface, and the
waits that place stimulus leave room for the added cycles:

.. list-table::
   :header-rows: 1

   * - Check (run)
     - Bound in Interface
     - Verdict
   * - 4,096 cycles from first to last beat with ``out_ready`` high
       (``snapshot``)
     - ``FIGURE snapshot_cycles``
     - kept, fails an egress FIFO shorter than its round trip
   * - first beat at most 96 cycles after a request with no sweep (every
       run but ``stalls``)
     - 96 cycles after the request
     - kept
   * - first beat of the snapshot requested during a sweep (``snapshot``)
     - 96 cycles after the end of the sweep
     - changed, below
   * - first beat of a snapshot requested during the memory clear
       (``reset_core``)
     - 96 cycles after the clear, which ends at most 140 cycles after
       ``rst_n`` rises
     - new, below
   * - ready and valid low from the fifth edge of a reset, and on the first
       two edges after it
     - a reset acts two or three cycles after its pin moves
     - kept
   * - ``MBIST_START`` refused from the fourth edge of a core reset
       (``mbist``)
     - the same
     - new
   * - ``SNAP_BUSY`` low in the first read after the last beat
       (``snapshot``)
     - the completion reaches the AXI side within two cycles (the
       ``SNAP_ABORT`` rule)
     - kept
   * - ``tick_cycles`` and ``mbist_cycles``
     - 1,024 and 50,000 cycles
     - kept
   * - bad ticks inside a sweep (``framing``), a check of the stimulus
     - none, the sweep is bounded by the release of its bank or by
       ``TICK_COUNT``
     - kept, 10 cycles to spare with the grade's 3 more to the bank's
       release
   * - stimulus 24 cycles (``snapshot``) and 40 cycles (``axi``) after a
       tick's last beat, to land in its sweep
     - none, the sweep starts 7 cycles after the last beat
     - kept, the grade does not change the ingress or the tick control
   * - stimulus 128 cycles (``framing``) and 150 cycles (``axi``) after a core
       reset, past the memory clear
     - the clear's 128 cycles
     - kept, the clear holds sweeps and snapshots off for 136 cycles in the
       RTL and in the grade's plan

The ``snapshot`` run used to time the first beat of the snapshot requested
during a sweep from the tick's last beat, against 512 + 96 + 96 cycles. The
second 96 was an allowance for the start of the sweep, which Interface does
not bound, and it let the first beat come about 180 cycles after the sweep's
end. The end of a sweep is not seen at the ports, but a tick is counted in
``TICK_COUNT`` only after its sweep has ended. The run now polls
``TICK_COUNT`` while the snapshot streams and fails when the first beat
comes more than 96 cycles after the read that shows the tick. In the
sign-off of run record 021 the run's log gives 13 cycles after that read, on
the RTL in both top configurations and on ``cvu_top_1g1``'s final netlist.

We checked the testbench on copies of the RTL that add the grade's
latencies at the ports, and on copies that hold the read credits back
further. The first beat is counted from the end of the tick control's sweep
count, with a probe in the copies' testbench:

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - First beat after the sweep
     - Testbench
   * - as committed
     - 62 cycles
     - all runs pass
   * - sums 3 cycles later, divide 1 cycle later, a fourth scaler stage
       (round trip 17, FIFO 19)
     - 67 cycles
     - all runs pass
   * - the same, with credits held 29 cycles longer
     - 96 cycles
     - all runs pass
   * - the same, with credits held 90 cycles longer
     - 157 cycles
     - ``snapshot`` fails with ``first beat 103 cycles after TICK_COUNT
       showed the tick swept during the request``. The old check passed it
       (676 cycles after the tick's last beat).

The new check does not see a delay before the divide ends, because
``TICK_COUNT`` moves with delta. A snapshot requested while the memory clear
runs, right after a core reset, leaves its first beat 152 to 156 cycles after
the request (``reset_cross``, with a print in a copy of the testbench). That
was beyond the 96 cycles that Interface gave a request with no sweep in
progress. Interface now says that such a snapshot starts after the clear, and
``reset_core`` bounds it as described next.

Snapshots in the memory clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the ``reset_core`` run the memories hold the entries of two
ticks, whose ``MU`` from the model is not 0. A core reset follows, then
``COMMAND.SNAPSHOT``, and this is done four times, with the request taken 6,
73, 135 and 153 cycles after ``rst_n`` rises. The first is the earliest write
that the testbench issues once the reset has surely ended in the core, three
cycles after the pin, and the AXI side took it at once. The last lands after
the 140 cycles within which Interface ends the clear. Ticks 1 and 2 are sent
again after each snapshot.

Each snapshot must have 4,096 beats, all zero. Its first beat must leave at
most 96 cycles after the later of the request and the clear's bound, which is
236 cycles after ``rst_n`` rises for the first three. The first beat must also
leave no sooner than 130 cycles after ``rst_n`` rises, because the reset ends
two cycles after the pin at the earliest and the clear takes 128 cycles.

The lower bound is what catches a snapshot that starts inside the clear. The
zero check can't, on this design. The clear writes one word of every memory
per cycle in row order, and the snapshot reads a word of tile 0's memories
every four cycles, also in row order, so once the clear has begun the reads
never overtake it and the snapshot shows zeros anyway.

.. list-table::
   :header-rows: 1

   * - Request after ``rst_n`` rises
     - First beat after ``rst_n`` rises
     - First beat after the request
     - Bound after ``rst_n`` rises
   * - 6 cycles
     - 158 cycles
     - 152 cycles
     - 130 to 236
   * - 73 cycles
     - 158 cycles
     - 85 cycles
     - 130 to 236
   * - 135 cycles
     - 158 cycles
     - 23 cycles
     - 130 to 236
   * - 153 cycles
     - 174 cycles
     - 21 cycles
     - 130 to 249

Each check failed on a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - Testbench
   * - ``snapshot_start`` without ``!clear_busy`` (``cvu_tick_control``)
     - ``reset_core`` fails with ``first beat of the snapshot requested 6
       cycles after rst_n rose came 27 cycles after it, before the clear can
       have ended (130)``. Every other run passes.
   * - ``TileClearCycles`` of 240 instead of 136, so the clear ends about
       100 cycles late
     - ``reset_core`` fails with ``first beat of the snapshot requested 6
       cycles after rst_n rose came 262 cycles after it, limit 236``.
       ``framing`` fails too, on its own check that a bad tick lands inside
       a sweep.
   * - the first copy, with the clear also running from word 127 down
       (``cvu_tile``)
     - ``reset_core`` fails earlier, on the snapshot requested in the first
       cycle after a reset (``snapshot has 98 wrong beats``), and
       ``reset_cross`` fails too. A copy of the testbench that makes these
       requests first fails with ``snapshot requested 7 cycles after rst_n
       rose has 96 non-zero beats``.

Busy flags across an AXI reset
------------------------------

The testbench is locked, so the cases for ``SNAP_BUSY`` and ``MBIST_BUSY``
across an AXI reset are a bench of their own,
``checks/axi_reset_busy/axi_reset_busy_tb.sv``. It drives ``cvu_top`` at its
ports with ``out_ready`` high and every reset at its minimum length.

- After two ticks, a snapshot is requested and an AXI reset falls after 100
  beats. ``STATUS`` must then read exactly ``SNAP_BUSY``. A core reset cuts
  the snapshot, no ``out_last`` may follow, and ``STATUS`` must read exactly
  ``SNAP_ABORT``.
- A second snapshot is requested and crossed by an AXI reset in the same way.
  ``COMMAND.SNAPSHOT`` must then get ``SLVERR``, ``STATUS`` must read
  ``SNAP_BUSY`` until the last beat, and exactly 4,096 beats must leave with
  ``out_last`` on the last. ``STATUS`` must read 0 16 cycles later, and no
  beat may follow in the next 256 cycles.
- A March run is started, and an AXI reset falls 1,000 cycles into it.
  ``STATUS`` must read exactly ``MBIST_BUSY``, and ``COMMAND.MBIST_START``
  must get ``SLVERR``. The run must end within 200 cycles of a clean run's
  5,776, which a restart would exceed by about 1,000, with ``MBIST_DONE`` set
  and the fail copies 0.

``make axi-reset-busy`` runs it on the RTL (in ``make ci``), and ``make
gate-axi-reset-busy`` on the layout netlists at 1,000 and 909 ps (in ``make
signoff`` and ``make signoff-grade``). The sign-off configurations of the top
name it as an extra bench, so that coverage and the mutant draws use it as
well. On the RTL before the busy flags were carried through the AXI reset it
fails at its first check (``STATUS`` read 0 where 0x4 was expected). Each
reset falls at one point in its sequence and in one ``axi_clk`` phase, and no
access is in flight during it.

Coverage and mutants
--------------------

The runs cover 99.8% of the RTL's lines and 99.7% of its branches, against
90% for each (sign-off's coverage check on the top, which holds the tile's
RTL too). With the cases added for the speed grade (run record 016) the
mutant check caught 29 of 30 mutants over all modules and 20 of 20 in
control logic in the tile's draw, and 29 of 30 and 19 of 20 in the top's,
against 26 and 14, as in release 1.0.1's clean run. The survivors are the
same.

Every survivor of the mutant draws of release 1.0's clean run is listed
below with its verdict. A survivor that a new test catches is named with the
run that fails on it. Three change no port in any cycle within the rules of
Interface, and they stay in the draws as survivors.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Verdict
   * - ``cvu_tile``, all
     - 11, bit 2 of lane 1's ``stage0_word`` inverted (``cvu_lane``)
     - survives, changes no port; proved for one lane with its memories
   * - ``cvu_tile``, all
     - 14, bit 8 of ``product[15:0] - entry[15:0]`` inverted in the
       dithered sum (``cvu_lane``)
     - caught by ``extremes`` (case ``k14``)
   * - ``cvu_tile``, all
     - 16, ``entry[14]`` stuck at 1 in ``product[15:0] - entry[15:0]``
       (``cvu_lane``)
     - caught by ``extremes`` (case ``k14``)
   * - ``cvu_tile``, control
     - 103, ``draining`` held high whenever the engine is not running
       (``cvu_mbist_engine``)
     - caught by ``mbist`` (``MBIST_START`` after a core reset)
   * - ``cvu_top``, all
     - 6, ``mbist_mode`` stuck at 0 in ``!mbist_mode`` where the clear is
       marked issued (``cvu_tick_control``)
     - survives, changes no port within Interface (traced)
   * - ``cvu_top``, control
     - 106, the read enable of memory 1 of tile 3 stuck at 1
       (``cvu_mbist_collar``)
     - survives, changes no port within Interface (traced)

The draws were repeated on the grade's RTL (run record 017) with the same
settings. The tile's draw catches 29 of 30 and 20 of 20, with 100% of lines
and branches covered. Its survivor, mutant 12, is mutant 11 above under a
new number, and ``make check-lane-swap`` passes on the grade's RTL. The
top's draw catches 27 of 30 and 19 of 20, with 99.8% of lines and 99.8% of
branches covered (lines 119 and 120 of ``cvu_delta_divide`` are not
reached). Its survivors 7 and 108 are mutants 6 and 106 above. Two are new:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Verdict
   * - ``cvu_top``, all
     - 31, bit 7 of tile 7's ``sum_off`` output register inverted
       (``cvu_tile``)
     - survives, changes no port (traced, ``make check-sum-off``)
   * - ``cvu_top``, all
     - 32, the reset of lane 3's ``square_update`` in tile 6 taken away
       (``cvu_lane``)
     - survives. The two valid flops are loaded from the write stage's
       valid in every cycle, so an unknown value after reset is gone two
       cycles later, long before the clear ends and a sweep can start. This
       is reasoning over the RTL, not a proof or a trace.

The draws on the RTL with the folded squarers (run record 018, sign-off runs
of the grade's second layouts) catch 29 of 30 and 20 of 20 in the tile, with
100% of lines and branches, and 28 of 30 and 19 of 20 at the top, with
99.8% of lines and branches. The top's survivors are 7, 31 and 108 as
above. Mutant 32 of the earlier draw is not among this draw's mutants, so its
verdict above still rests on reasoning alone.

The draws of run record 020's sign-off runs, on the same RTL, give the same
counts: 29 of 30 and 20 of 20 in the tile with 100% of lines and branches, and
28 of 30 and 19 of 20 at the top with 99.8% of lines and branches. The tile's
survivor is mutant 14, bit 2 of lane 1's stage 0 word inverted, which is
mutant 11 above under a new number (``make check-lane-swap``), and the top's
are 7, 31 and 108 as before.

The draws of run record 021's sign-off runs, on the RTL whose busy flags are
carried through an AXI reset and with the bench for those flags as the top's
extra bench, give the same counts, also with the locked testbench alone. The
top's survivors are 7, 31 and 109, and 109 is mutant 108 of the earlier draws
(the read enable of memory 1 of tile 3 stuck at 1) under a new number.

Mutants 14 and 16 change the rounding carry of the dithered update for
``k`` of 8 to 15 (14) and of 14 and 15 (16). The ``k15`` case selected both,
but its delta clamps to 1.0 on every tick, so its snapshot shows only
``delta * mu`` and hides every entry's rounding. The case ``k14`` has returns
at a tenth of the workload's volatilities, so delta falls to 0.007 and then
0.045 within three ticks, and its snapshot after tick 3 shows the entries.
Both mutants fail ``extremes`` there, on ``DELTA`` or on the snapshot.

Bit 2 of a lane's stage 0 word inverted (mutant 11) moves every access of
that lane from word ``a`` to word ``a`` xor 4. The register feeds only the
read address of the lane's two memories and, through the later stages,
their write address, so reads and updates move together. The clear takes its
word from the tile's own counter and writes zeros to all 128 words, and the
top starts no sweep or snapshot until it has ended, so from then on the
mutant holds at word ``a`` xor 4 what the design holds at word ``a`` and
every read returns the same data. The March engine drives the memories with
its own addresses and writes before it reads. ``make check-lane-swap``
proves this for one lane with its two memories, from a reset and a clear,
by induction. A bounded run that would show its invariants reachable after a
real clear (145 steps) was not finished.

Mutant 103 keeps the March engine draining once a run or a reset has ended,
so every tile raises its done a few cycles after the core reset ends,
without a start. The top ends a run on the cycle in which all eight tiles
report done, and a start that reaches the top before that cycle is ended
there at once, with ``MBIST_DONE`` and flags from no run. The ``mbist`` run
therefore writes ``MBIST_START`` in each of the 12 cycles after a core reset
and reads ``STATUS`` for 100 cycles after each accepted start. On the mutant
the first of them fails with ``STATUS`` 0x00000010 (``MBIST_DONE`` without
``MBIST_BUSY``) right after the start.

Mutant 6 lets the tick control mark the clear issued, and count its 136
cycles, in ``mbist`` mode as well. We traced every reader. The ``clear``
pulse itself still needs ``mbist_mode`` low. ``clear_issued`` and the count
reach only ``clear_busy``, which only holds off a sweep start and a snapshot
start. In ``mbist`` mode neither can start in either design, because
``in_ready`` stays low from the reset on, so no tick fills a bank, and
``COMMAND.SNAPSHOT`` is refused, so no request crosses to the core. The two
designs differ only while ``mbist_mode`` is high, and Interface lets the pin
fall only inside a core reset, which resets all three registers before the
first cycle in ``func``. The testbench now moves ``mbist_mode`` inside that
window, and no run tells the mutant apart.

Mutant 106 reads memory 1 of tile 3 in every cycle instead of only when its
lane asks. Its read data goes to three places: the lane's entry register,
which is used by the update only in the cycle after a read of that memory
(the update and write enables come from the same issue as the read enable),
the snapshot register of the tile, which loads only on a snapshot read, and
the BIST compare, which is enabled only in the cycle after a March read. In
each of those cycles the mutant performs the same read as the design, at the
same address and with the same write in the same cycle, so the data are the
same. The extra reads land in cycles whose data nothing uses. The memory's
write pins are unchanged, and the stuck-bit fault model of the testbench
acts on the read address alone, so no fault makes the extra reads visible.

Mutant 31 inverts the Q pin of tile 7's ``sum_off`` register in a netlist
where the load enable is a multiplexer that feeds Q back, so after each load
bit 7 flips in every cycle. The column takes a tile's sums only while its
``sum_valid`` is high, which is exactly one cycle after the load, and in
that cycle the bit is back to its true value. We read the mutant this way
from the draw's note and because a plain offset of 128 on the output would
not survive. It moves ``S_off`` by 128, and ``extremes`` fails on it at case
``k14`` (``DELTA`` 0x00005655 after tick 1, expected 0x00008000).

``make check-sum-off`` runs ``cvu_top`` beside a copy whose tile 7 has the
register changed as the draw changes it, over three ticks with ``k`` of 3
and a snapshot, and compares every output port of the two in every cycle.
It also checks ``DELTA``, ``MU`` and the sum of the snapshot beats against
the model. The model picks the returns so that moving tile 7's ``S_off`` by
128 changes ``DELTA`` by one on ticks 2 and 3, with bit 7 of the tile's sum
clear on one tick and set on the other. On this stimulus the copy's
``sum_off`` differs in 3,049 of 6,087 cycles, never while ``sum_valid`` is
high, and no port differs. The check then runs a copy whose register holds
the true value and offsets only its output, and expects it to fail, which
it does on ``DELTA`` after tick 2 (0x00007945, design 0x00007946). This is
one trace and the reasoning above, not a proof, and the sign-off draw still
counts mutant 31 as a survivor.

Faults at a tick boundary
-------------------------

The review of the speed grade (Design review, G5 and G7) found two ways in
which one tick can spoil the next when ticks come back to back: the last
entries of a sweep updated with the next sweep's ``k``, and the carry of a
sweep's last add lost or moved into the next tick once the grade splits the
tiles' accumulators. The cases ``k_change`` (run ``axi``) and ``sum_carry``
(run ``extremes``) cover them. Each was seen to fail on copies of the RTL
patched with the fault, kept out of the repository. The RTL of release 1.0.1
has one wide accumulator per sum, so the sum patches emulate the grade's
fault. They take the carry out of bit 23 (bit 17 for the trace) of the last
add of a sweep, from that add's own operands, and subtract it from the sum.
The moved form also keeps it in a flop and adds it to the next sweep's first
term.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - First failure of the case
   * - ``cvu_lane.sv``, late ``k``
     - the shift of stage 3 and the dither mask of stage 2 use the lane's
       ``issue_shift`` input, the current sweep's ``k``, instead of the copy
       that travels with the entry
     - ``k_change back to back mu after tick 1: read of 0x018 gave
       0x003ad000, expected 0x003c9046``
   * - ``cvu_tile.sv``, ``S_dev`` carry dropped
     - ``deviation_sum`` loses 2^24 when the add in the cycle of
       ``last_flags[8]`` carries out of bit 23
     - ``sum_carry delta after tick 2: read of 0x014 gave 0x00004989,
       expected 0x000049fd``
   * - ``cvu_tile.sv``, ``S_dev`` carry moved
     - as above, and the next first term gains 2^24
     - ``sum_carry delta after tick 2: read of 0x014 gave 0x000049e0,
       expected 0x000049fd``
   * - ``cvu_tile.sv``, ``S_off`` carry dropped
     - the same for ``offdiagonal_sum``
     - ``sum_carry delta after tick 2: read of 0x014 gave 0x00004aca,
       expected 0x000049fd``
   * - ``cvu_tile.sv``, ``S_off`` carry moved
     - the same for ``offdiagonal_sum``
     - ``sum_carry delta after tick 2: read of 0x014 gave 0x000049cb,
       expected 0x000049fd``
   * - ``cvu_tile.sv``, trace carry dropped
     - ``trace_sum`` loses 2^18 when the add in the cycle of
       ``last_flags[6]`` carries out of bit 17
     - ``sum_carry mu after tick 1: read of 0x018 gave 0x01a6cd8c, expected
       0x01a6d58c``
   * - ``cvu_tile.sv``, trace carry moved
     - as above, and the next first term gains 2^18
     - ``sum_carry mu after tick 1: read of 0x018 gave 0x01a6cd8c, expected
       0x01a6d58c``

With the late ``k`` only the back-to-back play of ``k_change`` fails. The play
with a snapshot between the sweeps passes, as it must, because the next sweep
starts long after the last entry has been written. No run other than
``extremes`` fails on a dropped or moved ``S_off`` carry or on a dropped
``S_dev`` carry, since the workload's last terms are about 2^20 and seldom
carry. A moved ``S_dev`` carry also fails ``workload``, ``stalls`` and the
runs that replay ``delta_step``, and both trace faults fail most runs, because
entry (127, 127) makes tile 7's last trace add carry on many ticks. The two
trace faults were seen in ``sum_carry`` itself with a copy of the testbench
that plays that case first in ``extremes``, since ``k0`` fails before it.

The trace's last add carries only in tile 7 (Testbench cases), so in tiles 0
to 6 a lost or moved trace carry changes nothing, and the tile's sign-off
bench, which watches ``u_tile_0``, can't see it there.

Own checks
----------

Each of the project's own checks was seen to fail once on a bad input, kept
out of the repository:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that failed it
   * - reference model tests
     - 45 deliberately wrong copies of the model, among them a constant
       rounding bit, a wrong dither seed or tap and a wrong delta factor
   * - floorplan and scan targets
     - a placed tile with one memory flipped and one pin moved, a chain with
       one scan input cut, a top with a tile flipped and a pin on the wrong
       edge, a top whose die is 2.16 um wider than the floorplan derives
   * - verdict of a four-state simulation
     - four small benches: one that prints ``BENCH FAIL`` before
       ``BENCH PASS``, one whose last verdict line is not ``BENCH PASS``, one
       that stops on ``$fatal`` and one that never ends (20 s time-out)
   * - SLVT share
     - a placed tile with every cell renamed to SLVT
   * - BIST map
     - an RTL copy with a memory renamed and a tile tied to the wrong number
   * - no unknown control output after reset
     - an RTL copy whose ``bvalid`` is not reset
   * - layout checks of the flow
     - a constraint naming a missing port, a macro left unplaced, a supply
       pin left unconnected
   * - equivalence in the flow
     - a gate changed in the placed netlist
   * - the testbench's own mode-pin stimulus within Interface
     - a copy of the testbench that lowers ``mbist_mode`` 4 cycles into a
       core reset (``mbist`` and ``mbist_fault`` fail on it)
   * - lane word swap proof
     - a lane copy that inverts bit 2 of the read address but not of the
       write address, and one whose ``read_entry`` depends on ``stage0_word``
   * - tile 7's ``sum_off`` beside the design
     - the copy that only offsets the output by 128 (in every run of the
       check), an unchanged tile as the copy, and the model's ``DELTA`` after
       tick 3 and its snapshot sum each changed by one

The flow's equivalence check compares the netlist with its scan outputs
removed. It therefore missed a netlist fault that joined a flop's constant
input to a scan output, which the sign-off command's equivalence check found
(run 007 of the run records).
