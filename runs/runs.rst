Runs
====

One row for each run. WNS and TNS are setup figures at the slow corner, hold
is the worst hold slack at the fast corner, area is the cell area, and DRC is
the router's violation count after detailed routing. A dash means the stage
did not produce the figure. Flow figures come from the flow's own reports,
sign-off figures from the sign-off command.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - be204dc
     - tile, M = 2, 3, 4
     - synthesis
     - -21.8, -8.2, -26.5
     - -186.7 (M = 2)
     - \-
     - \-
     - \-
     - 2,118, 2,441, 2,760
     - synth-1.rst
   * - synth-1
     - 56a2cae
     - engine, own logic
     - synthesis
     - -82.5
     - \-
     - \-
     - \-
     - \-
     - 3,322
     - synth-1.rst
   * - place-1
     - e88601b
     - tile, engine
     - detailed placement
     - +0.6, -198.7
     - 0, -4,602
     - -6.5, -18.4 (no tree)
     - \-
     - \-
     - 3,420, 5,955
     - place-1.rst
   * - synth-2
     - 223c0b3
     - tile, engine
     - synthesis
     - +70.2, +54.6
     - 0, 0
     - \-
     - \-
     - \-
     - 2,909, 3,222
     - synth-2.rst
   * - route-tile-1
     - ddec832
     - tile
     - GDS and views
     - +64.5
     - 0
     - +10.2
     - 0 (50 to 60 edges over the reserve)
     - 0
     - 3,275
     - route-tile-1.rst
   * - signoff-tile-1
     - ddec832
     - tile
     - sign-off, FAIL
     - +73.5
     - 0
     - +9.6
     - \-
     - 0
     - 3,249
     - route-tile-1.rst
   * - route-engine-1
     - 5607a2e
     - engine
     - GDS
     - +13.0
     - 0
     - +9.3
     - 0 (34 edges over the reserve)
     - 0
     - 69,977 with macros and tiles
     - route-engine-1.rst
   * - flat-1
     - 5607a2e
     - engine with tiles
     - flat timing
     - +5.7
     - 0
     - -2.3 (SS), +0.7 (FF)
     - \-
     - \-
     - \-
     - route-engine-1.rst
   * - route-engine-2
     - 911ede2
     - engine
     - GDS
     - +22.3
     - 0
     - +4.8
     - 0 (34 edges over the reserve)
     - 0
     - 69,705 with macros and tiles
     - route-engine-2.rst
   * - flat-2
     - 911ede2
     - engine with tiles
     - flat timing
     - +14.7
     - 0
     - +9.6 (SS), +4.8 (FF)
     - \-
     - \-
     - \-
     - route-engine-2.rst
   * - signoff-tile-3
     - e3ff6b3
     - tile
     - sign-off, FAIL on a stale pending row only
     - +73.5
     - 0
     - +9.6
     - \-
     - 0
     - 3,249
     - route-tile-1.rst
   * - signoff-tile-4
     - 911ede2
     - tile
     - sign-off, FAIL on mutants (25 of 30)
     - +73.5
     - 0
     - +9.6
     - \-
     - 0
     - 3,249
     - route-tile-1.rst
   * - mut-tile-1
     - f1ea899
     - tile
     - bench, coverage, mutants: pass (27 of 30, 17 of 20)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ../doc/verification.rst
   * - signoff-engine-1
     - 5607a2e
     - engine
     - sign-off, stopped; electrical failed on 21 port buffers
     - +13.0
     - 0
     - +9.3
     - \-
     - 0
     - 69,977
     - route-engine-2.rst
   * - signoff-engine-2
     - 911ede2
     - engine
     - sign-off, unfinished; mutants 24 of 30
     - +22.3
     - 0
     - +4.8
     - \-
     - 0
     - 69,705
     - route-engine-2.rst
   * - signoff-tile-5
     - f1ea899
     - tile
     - sign-off, SIGNOFF PASS (26 checks)
     - +73.5
     - 0
     - +9.6
     - \-
     - 0
     - 3,249
     - route-tile-1.rst
