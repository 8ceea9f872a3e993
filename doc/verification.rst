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
       differs from the one before, and one requested during a sweep; the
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
       read and a write in one cycle, commands in both phases of ``axi_clk``
     -
   * - ``mbist``
     - a March run over all 72 memories, the flags read over AXI4-Lite,
       resets around the run, then a functional run against the model
     - ``mbist_cycles`` 5,776 (at most 50,000)
   * - ``mbist_fault``
     - all 72 memories faulty (all 72 flags), then one fault in each tile
       (exactly that flag), flags kept through the reset back to ``func``
     -
   * - ``reset_core``
     - a core reset in mid-tick and in mid-snapshot, an access in the first
       cycle after it, the cycle in which it takes effect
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
       ``S_off`` of 0
     -

Coverage and mutants
--------------------

The runs cover 99.8% of the RTL's lines and 99.5% of its branches, against
90% for each (sign-off's coverage check on the top, which holds the tile's
RTL too). The mutant check catches 29 of 30 mutants over all modules and 19
of 20 in control logic, against 26 and 14.

The mutants below survive, and no test at the ports can catch them within the
rules of Interface:

- In the tick control, the clear's bookkeeping may start in ``mbist`` mode
  when ``!mbist_mode`` is stuck at 0. The clear itself stays off there, the
  collars give the memories to the March engine in that mode anyway, and
  ``mbist_mode`` changes only under a core reset, which wipes the difference.
- In a collar, a read enable stuck at 1 reads the memory in every cycle. Data
  is used only in the cycle after a real read, which reads the same address
  either way, so the extra reads land in cycles whose results are discarded.
- In the tile's draw, bit 2 of a lane's stage 0 word (``stage0_word``,
  lane 1) inverted moves every access of that lane from word ``a`` to word
  ``a`` xor 4. The register feeds only the read address of the lane's two
  memories and, through the later stages, their write address, so reads and
  updates move together. The clear takes its word from the tile's own
  counter and writes zeros to all 128 words, and the top starts no sweep or
  snapshot until it has ended, so from then on the mutant holds at word
  ``a`` xor 4 what the design holds at word ``a`` and every read returns the
  same data. The March engine drives the memories with its own addresses
  and writes before it reads. ``make check-lane-swap`` proves this for one
  lane with its two memories, from a reset and a clear, by induction.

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
   * - lane word swap proof
     - a lane copy that inverts bit 2 of the read address but not of the
       write address, and one whose ``read_entry`` depends on ``stage0_word``

The flow's equivalence check compares the netlist with its scan outputs
removed. It therefore missed a netlist fault that joined a flop's constant
input to a scan output, which the sign-off command's equivalence check found
(run 007 of the run records).
