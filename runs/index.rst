Runs
====

Each row is one run that decided something. Setup and hold are the worst
slack at the slow and fast corners of the flow's own timing in functional
mode, after the stage reached (before the clock tree, clocks are ideal).
Overflow is the global router's, and DRC is the detailed router's count.
Area is standard-cell area without taps and fill. Figures on the register
files rest on their typical-only abstract models and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - tile
     - placement
     - +31.7
     - 0
     - -9.6 (ideal clock)
     - n/a
     - n/a
     - 3,322
     - `001 <001-tile-first-placement.rst>`_
   * - 002
     - tile
     - GDS
     - +22.9
     - 0
     - +4.4
     - 0
     - 0 (416 before the fix)
     - 3,507
     - `002 <002-tile-first-route.rst>`_
   * - 003
     - tile
     - GDS
     - +15.3
     - 0
     - +4.3
     - 0
     - 0
     - 3,511
     - `003 <003-tile-outline.rst>`_
   * - 004
     - top
     - placement (placeholder tile view)
     - -54 (route estimate)
     - -659
     - -65 (ideal clock)
     - 6 tracks
     - n/a
     - 4,580
     - `004 <004-top-floorplan.rst>`_
   * - 005
     - top
     - placement
     - -13.3
     - -15.1
     - -52.4 (ideal clock)
     - n/a
     - n/a
     - 4,293
     - `005 <005-top-placement.rst>`_
   * - 006
     - both
     - testbench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `006 <006-bench-bank-order.rst>`_
   * - 007
     - tile
     - sign-off
     - +18.2
     - 0
     - +5.5
     - 0
     - 0
     - 3,511
     - `007 <007-tile-signoff-first.rst>`_
   * - 008
     - tile
     - sign-off
     - +25.6
     - 0
     - +3.0
     - 0
     - 0
     - 3,520
     - `008 <008-tile-signoff.rst>`_
   * - 009
     - top
     - GDS
     - +12.4
     - 0
     - +0.6
     - none short of tracks
     - 28
     - 4,466
     - `009 <009-top-route.rst>`_
   * - 010
     - top
     - GDS
     - -3.6
     - -5.7
     - +11.5
     - none short of tracks
     - 0
     - 4,598
     - `010 <010-top-closure.rst>`_
   * - 011
     - both
     - sign-off
     - tile +25.6, top -15.9
     - top -117
     - tile +3.0, top met
     - n/a
     - top 3,534 checker markers
     - n/a
     - `011 <011-top-signoff.rst>`_
   * - 012
     - both
     - sign-off
     - tile +20.0, top met
     - 0
     - tile +6.4, top met
     - n/a
     - 0 (checker and router)
     - tile 3,518, top 4,710
     - `012 <012-closure.rst>`_
   * - 013
     - both
     - sign-off at 6aedabf, release 1.0 (``--release``: PASS at both levels)
     - tile +20.0, top +4.7
     - 0
     - tile +10.1, top +16.8
     - n/a
     - 0 (checker and router)
     - tile 3,518, top 4,759
     - `013 <013-release.rst>`_
   * - 014
     - both
     - sign-off at 0e020e6, release 1.0.1 at 803cab6 (``--release``: PASS at both levels)
     - tile +20.0, top +4.7
     - 0
     - tile +10.1, top +16.8
     - n/a
     - 0 (checker and router)
     - tile 3,518, top 4,759
     - `014 <014-release-1.0.1.rst>`_
   * - 015
     - both
     - release 1.0's layouts timed at 0.909 ns (no new layout)
     - tile -76.5, top -84.8, flat -90.7
     - tile -9,319, top -13,696, flat -82,795
     - tile +10.5, top +17.1, flat +10.5
     - n/a
     - n/a
     - tile 3,518, top 4,759
     - `015 <015-grade-paths.rst>`_
   * - 016
     - both
     - speed grade configurations, bench cases and tile area (no new layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 3,518, top 4,759
     - `016 <016-grade-bench.rst>`_
   * - 017
     - both
     - the speed grade's first full pass, one layout for all four configurations (not signed off)
     - tile +76.3 at 1.0 GHz and -14.7 at 909 ps (``scan_in``), top +117.1 and +26.1
     - tile_1g1 -56.2
     - tile -0.5 (``scan_in``), top +17.8
     - tile 1, top 37 (global route)
     - 0 (router); sign-off DRC passed at the tile, not reached at the top
     - tile 3,714.6, top 5,294.8
     - `017 <017-grade-first-pass.rst>`_
   * - 018
     - both
     - the speed grade's second pass: folded squarers, measured tile budgets, lane regions, plain port buffers; one layout for all four configurations
     - tile +109.3 at 1.0 GHz and +18.3 at 909 ps, top +118.3 and +27.3
     - 0
     - tile +5.9, top +16.6
     - tile 0, top 13 (global route)
     - 0 (router); sign-off DRC passed at both levels
     - tile 3,435.8, top 5,226.4
     - `018 <018-grade-second-pass.rst>`_
   * - 019
     - both
     - the memories under one tap with their launching registers (review M3), layouts at a fixed 4 threads; FIFO bands and an east branch without the FIFO tried and not kept
     - tile +100.5 at 1.0 GHz and +9.5 at 909 ps, top +136.2 and +45.2; flat at 909 ps -18.4 (ingress)
     - 0 at sign-off; 34 in flat timing at 909 ps
     - tile +9.4, top +12.4
     - tile 0, top 35 (global route)
     - 0 (router); sign-off DRC passed at both levels
     - tile 3,421.1, top 5,228.5
     - `019 <019-grade-memory-clusters.rst>`_
   * - 020
     - both
     - review findings of run 019 at their causes (route ECO hold padding, tile budget views, memory input nets, east-margin scan order, the top's tile power); release layouts, first step of the release from a clean checkout
     - tile +96.4 at 1.0 GHz and +5.4 at 909 ps, top +141.7 and +50.7; flat at 909 ps +2.1
     - 0
     - tile +7.2, top +3.9
     - tile 0, top 49 (global route)
     - 0 (router); sign-off DRC passed at both levels
     - tile 3,419.3, top 5,215.0
     - `020 <020-grade-release-layouts.rst>`_
   * - 021
     - both
     - busy flags carried through an AXI reset (RTL change at the top, own bench); the top laid out again, the tile's layout unchanged
     - tile +96.4 at 1.0 GHz and +5.4 at 909 ps, top +133.6 and +42.6; flat at 909 ps +12.2
     - 0
     - tile +7.2, top +9.3
     - tile 0, top 21 (global route)
     - 0 (router); sign-off DRC passed at both levels
     - tile 3,419.3, top 5,199.1
     - `021 <021-busy-flags-axi-reset.rst>`_
