012: Closure work and two release runs
======================================

Run 011 left the top with a setup miss on ``out_ready``, 3,534 router-check
markers at the tile pins, a failing gate simulation and a tile run that had
not judged the tile's latest GDS. Each was taken at its cause, and the tile's
port budgets were measured on the routed top. This record closes with one
``make signoff`` from a clean checkout, build folder empty, at four threads.

Egress and ``out_ready``
------------------------

``out_ready`` (500 ps taken outside) drove the enables of the 129 egress
output flops, and setup missed by 15.9 ps at the top and by 29.4 ps flat.
The egress now has two output registers filled and emptied in turn. The FIFO
pops whenever one of them is free, which depends on flops alone, and
``out_ready`` moves only the read pointer and the occupancy flops. The bench
keeps one beat a cycle (4,096 cycles a snapshot, 512 a tick) and gained
deterministic backpressure: ``out_ready`` toggling every cycle for two whole
snapshots, falling in the cycle that ``out_last`` shows (held 1, 3 and 80
cycles), and held before the first beat. Each new check was seen to fail on a
faulty egress copy. With the old tile views the flow routed the top at +44 ps
setup.

Router markers at the tile pins
-------------------------------

Every marker sat at the inner end of a tile pin. At 193 of the tile's 403 M5
pins the tile's own wire leaves the pin on M5, and the abstract wrote that
wire as an obstruction. An obstruction has no net, so its corners at the end
of the top's wire on the pin read as another net inside the M5 end-of-line
keep-out (EOLKEEPOUT 0.025 um, CORNERONLY). For example, pin ``bc_data[4]`` of
``u_tile_0`` is the port rectangle 2.832 0 2.856 0.4 and the obstruction was
2.832 0.4 2.856 0.419 (the cover of the tile's via to M4), while the top's M5
wire ran onto the pin from outside. The abstract now writes such a wire as a
second rectangle of the pin's own port, so the top sees the real metal with
its net, and no other net's metal is opened to the top's router. The check on
run 011's top with the new abstract gave 0 markers (3,534 before).

Tile port budgets
-----------------

``make measure-port-budget`` reads the routed top at each corner in a session
of its own and states the delay at every tile pin from the tile's mean clock
arrival. The worst and best figures per group and the budgets derived from
them are in the integration notes (Tile interface). Only the two valid
outputs (675 and 712 ps measured), the BIST flags (a best of -11 ps) and the
chain ends in the functional modes (up to 614 ps) lay outside the plan's
600/0 ps, and those budgets changed. The tile closed against them at
+12.2 ps setup and +4.5 ps hold in the flow.

Cell classes and hold buffers
-----------------------------

``make measure-cell-classes`` sorts every cell of a level by the step that
made it and groups the hold buffers by the paths that they sit on. On run
011's top, 3,843 of 31,308 cells were hold buffers, and 2,558 of them sat on
tile-output to strip paths. All of those came from the hold ECO after
detailed routing, which repaired against estimates from the global routes.
Through the same pins the extracted top had 60 to 80 ps of hold left at the
fast corner, so the estimates, not a clock mismatch, had put about 2,000
endpoints under the ECO's 10 ps margin. The ECO now reads the extraction of
the routed wires. On the same layout it added 577 buffers where the estimates
had asked for 1,019.

A bound on the clock tree's skew was tried first (``-max_skew 25``), since the
strip registers' clock arrivals spread over about 65 ps at the fast corner.
The tree builder reported it unreachable with skew on purpose and built a
balanced tree, and the ECO then added 2,108 buffers, so the bound was dropped.

With the tile's new budgets, the routed top then missed setup by 39.9 ps on
57 paths from the divider's diagonal term into the scalers, launched 66 ps
later on the tree than they are captured. The ECO therefore repairs setup on
the extracted wires first (margin 15 ps, 84 cells resized, most to a faster
threshold), then hold, and routes again the nets of every new, resized or
moved cell: setup +13.3 ps, hold +17.5 ps, no router violation.

Release runs
------------

Run A is one ``make signoff`` from a clean checkout at 937d05f, build folder
empty, four threads. Run B is the same at 9c408fd, after the route ECO gained
slew repair. Neither had reached the project's own scripts when this record
was written, since the top's DRC and mutant checks take about 45 minutes, so
scan shift, the four-state check, flat timing, the March run and the measures
were not repeated here (run 011 has their last results). ``runs/signoff.csv``
holds run B's tile figures and still run 011's top figures. The tile's port
budgets were measured on run A's routed top: every tile pin stays within them
in all six mode and corner runs.

.. code-block:: text

   run A  SIGNOFF FAIL cvu_tile: 27 passed; failed: electrical
          fail slew/func/SS: 1 pins over; worst hold2886/Y 0.4603 ns (at most 0.32)
   run A  cvu_top  FAIL electrical  slew/*/SS: 4 pins over; worst
          u_egress.fifo_entry[15][114]$_DFFE_PP_/SI 0.3247 ns (at most 0.32)
   run A  cvu_top  FAIL ir  drop/VDD: 3.7003 % (at most 2.5), 25.9 mV at u_tile_0
                            drop/VSS: 3.3783 % (at most 2.5), 23.6 mV at u_tile_4
   run A  cvu_top  PASS slack 54 of 54, routing, gatesim 24 of 24, mutants, rtl,
                   coverage, crossings, equiv, lvs, clocks, sdc and the rest
   run B  SIGNOFF PASS cvu_tile: 28 passed
   run B  cvu_top  PASS electrical 19 of 19, slack 54 of 54, coverage, bench
          FAIL ir  drop/VDD: 3.7003 %, drop/VSS: 3.3781 %

The tile's slew miss in run A was a hold buffer (BUFx2) left to drive twelve
register-file write-mask pins; the route ECO, now shared by both levels,
repairs slew on the extracted wires first, and run B passed. The top's IR drop
is a new miss: the sign-off command now finds the tile's own run on the GDS
that the top uses and adds its power (79.7 mW a tile, 650 mW in all) to the
top's analysis, where run 011 had counted the top's own 12.7 mW alone (0.27%).
The top's grid therefore has to be strengthened (more supply points on the M9
straps or wider M8 and M9 straps), which is the next work. The levels, DRC and
mutant checks of run B had not finished at the time of writing.

.. list-table::
   :header-rows: 1

   * - Top
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Hold buffers
     - Cells
   * - Run 011
     - -3.6
     - +11.5
     - 3,843
     - 31,308
   * - Run A (937d05f)
     - +13.3
     - +17.5
     - 1,674 at 171b617's layout
     - 31,818
   * - Run B (9c408fd)
     - +21.5
     - +16.7
     - not counted
     - 31,808

.. image:: img/cvu_top_012_final.png


Gate simulation of ``reset_random``
-----------------------------------

The failure at cycle 7920 was the testbench's. Its AXI release check stayed
armed through scan test and fired while ``axi_rst_n`` was still low, on ports
holding data that the last shift had put into ``bvalid``, ``wready`` and their
neighbours on the chain. Interface lets ports hold shifted data until a reset
that spans scan test takes effect again after ``test_mode`` falls. The RTL and
the synthesised netlist have no scan muxes, so they showed zeros. The bench
also drove ``scan_en`` high with ``test_mode`` low, which Interface forbids.
The release checks now need the pin high, onset checks need a real fall of
the pin, the stream monitors wait for ``rst_n`` to rise after such a reset, and
``scan_en`` is random only with ``test_mode`` high. Seeds 1 to 30 of
``reset_random`` then passed on run 011's final netlist and on the RTL, and an
RTL copy that raises ``arready`` right after the AXI release still fails three
runs. The bench still moves ``mbist_mode`` from the first cycle of a reset,
earlier than the 8 cycles that Interface allows; that was not changed.
