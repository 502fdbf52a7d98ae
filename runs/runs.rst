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
   * - clean-1
     - 39e45c5
     - tile, engine
     - make signoff from a clean clone: GDS, views, own checks; both DEFs
       byte-identical to route-tile-1 and route-engine-2
     - +73.5, +22.3
     - 0, 0
     - +9.6, +4.8
     - 0
     - 0, 0
     - 3,249, 69,705
     - signoff-clean-1.rst
   * - signoff-tile-6
     - 39e45c5
     - tile
     - sign-off, SIGNOFF PASS (26 checks), in clean-1
     - +73.5
     - 0
     - +9.6
     - \-
     - 0
     - 3,249
     - signoff-clean-1.rst
   * - eng-phys-1
     - 39e45c5
     - engine
     - sign-off physical and timing checks only: all finished ones pass,
       stopped before ir, macros, routing, levels
     - +22.3
     - 0
     - +4.8
     - \-
     - 0
     - 69,705
     - signoff-clean-1.rst
   * - signoff-engine-3
     - 39e45c5
     - engine
     - sign-off in clean-1, stopped; mutants 26 of 30 failed only on the
       stale pending row
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - signoff-clean-1.rst
   * - ci-2
     - 63b676c
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 9 of 9 steps passed
       in 17 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-engine-4
     - 63b676c
     - engine
     - sign-off in clean-1, FAIL on ir only (3.24% VDD, 3.30% VSS, limit
       2%); 28 checks passed, mutants 26 of 30 and 14 of 20
     - +30.3
     - 0
     - +5.8
     - \-
     - 0
     - 7,247 own cells
     - route-engine-3.rst
   * - release-tile-1
     - 63b676c
     - tile
     - sign-off with --release, SIGNOFF PASS (27 checks); mutants 26 of 30
       by the top-level testbench alone
     - +73.5
     - 0
     - +9.6
     - \-
     - 0
     - 3,249
     - signoff-clean-1.rst
   * - route-engine-3
     - 783f6e4
     - engine
     - GDS; M8 pair every 6.4 um, four M9 straps a pad
     - +5.9
     - 0
     - +7.2
     - 0
     - 0
     - 69,747 with macros and tiles
     - route-engine-3.rst
   * - flat-3
     - 783f6e4
     - engine with tiles
     - flat timing, FAIL at FF: hold -0.82 ps on five round_data outputs
     - +7.7
     - 0
     - +18.8 (SS), -0.8 (FF)
     - \-
     - \-
     - \-
     - route-engine-3.rst
   * - eco-engine-1
     - a95b552
     - engine
     - ECO stage on route-engine-3: 96 hold buffers, GDS and views
     - +5.9
     - 0
     - +7.2
     - 0
     - 0
     - 69,754 with macros and tiles
     - route-engine-3.rst
   * - clean-2
     - 8f84a83
     - tile, engine
     - own checks on eco-engine-1: all pass, flat hold at FF +7.2 ps
     - +7.7 (flat)
     - 0
     - +18.8 (SS), +7.2 (FF)
     - \-
     - \-
     - \-
     - route-engine-3.rst
   * - ci-3
     - e1bc4a1
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 9 of 9 steps passed
       in 18 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-tile-7
     - 8f84a83
     - tile
     - sign-off in clean-2, SIGNOFF PASS (26 checks)
     - +73.5
     - 0
     - +9.6
     - \-
     - 0
     - 3,249
     - route-engine-3.rst
   * - signoff-engine-5
     - 8f84a83
     - engine
     - sign-off in clean-2 on eco-engine-1, SIGNOFF PASS (29 checks); IR
       1.66% VDD, 1.53% VSS; 273 mW
     - +48.5
     - 0
     - +6.3
     - \-
     - 0
     - 7,296 own cells
     - route-engine-3.rst
   * - ci-4
     - 3442ca5
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 9 of 9 steps passed
       in 19 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - route-tile-2
     - a235439
     - tile
     - GDS and views on RTL change 1, fixed outline, output budgets as
       sign-off counts them; starting utilization 58.0%
     - +70.8
     - 0
     - +10.1
     - 0
     - 0
     - 3,279
     - route-engine-4.rst
   * - slack-tile-1
     - a235439
     - tile
     - sign-off slack and electrical only, on route-tile-2: both pass
     - +79.2
     - 0
     - +9.9
     - \-
     - \-
     - \-
     - route-engine-4.rst
   * - route-engine-4
     - a235439
     - engine
     - first layout on RTL change 1 with output budgets as sign-off counts
       them, all scan ports north; placed WNS -54.2 ps
     - +14.3
     - 0
     - +7.7
     - 0
     - 0
     - 69,859 with macros and tiles
     - route-engine-4.rst
   * - route-engine-4
     - 65449da
     - engine
     - GDS and views, south row's scan ports on the south edge; placed WNS
       +28.1 ps; starting utilization 52.0%
     - +61.8
     - 0
     - +9.3
     - 0
     - 0
     - 69,151 with macros and tiles
     - route-engine-4.rst
   * - slack-engine-1
     - 65449da
     - engine
     - sign-off slack and electrical only, on route-engine-4: both pass
     - +66.0
     - 0
     - +8.9
     - \-
     - \-
     - \-
     - route-engine-4.rst
   * - checks-5
     - 65449da
     - tile, engine
     - make -k own-checks and make -k check-bad on route-tile-2 and
       route-engine-4: all pass, 11 of 11 damaged copies caught
     - +16.8 (flat)
     - 0
     - +18.1 (SS), +9.3 (FF)
     - \-
     - \-
     - \-
     - route-engine-4.rst
   * - handoff-1
     - f206504
     - tile, engine
     - make handoff on the signed-off build, run twice with equal
       manifests; hand-off SDC check in OpenSTA: 21 of 24 worst slacks
       within 1 ps of signoff-tile-7 and signoff-engine-5, three port-path
       setup figures off by 1.3 to 2.1 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - handoff-1.rst
   * - mutants-engine-1
     - a87d610
     - engine
     - bench, coverage, mutants: pass (27 of 30, 15 of 20)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants-1.rst
   * - mutants-tile-1
     - a87d610
     - tile
     - bench, coverage, mutants: pass (26 of 30, 18 of 20, the same by the
       top-level testbench alone)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants-1.rst
   * - faults-engine-2
     - 1c67672
     - engine
     - bench and faults: pass (15 of 15, 3 of 3 faults fail the bench)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants-1.rst
   * - mutants-engine-2
     - 18afbc7
     - engine
     - bench, coverage, mutants with the new checks: pass (27 of 30, 15 of
       20)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants-1.rst
   * - mutants-tile-2
     - 18afbc7
     - tile
     - bench, coverage, mutants with the new checks: pass (26 of 30, 18 of
       20, the same by the top-level testbench alone)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants-1.rst
   * - handoff-1
     - f206504
     - engine
     - timing views at SS and FF against flat timing, port by port:
       reset arcs and parasitics of the views mended, scan outputs from the
       tiles still optimistic for hold
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - handoff-1.rst
   * - route-engine-5
     - cde46b3
     - engine
     - GDS and views with the tile's views from the hand-off extraction,
       every engine stage listing them; flat timing then failed (scan_out[3]
       -4.7 ps, round_valid hold -4.1 ps at FF)
     - +45.8
     - 0
     - +9.7
     - 0
     - 0
     - \-
     - release-1.0.rst
   * - route-engine-5
     - aa46a70
     - engine
     - ECO with round_valid buffered (97 buffers), flat output budgets as
       sign-off counts them: flat timing passes in both modes at SS and FF
     - +45.8
     - 0
     - +9.7
     - 0
     - 0
     - \-
     - release-1.0.rst
   * - ci-5
     - 1d8be27
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 9 steps passed
       in 21 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.0.rst
   * - clean-3
     - 104ad30
     - tile, engine
     - clean checkout, empty build: both levels to GDS, views and make
       handoff; own checks all pass; the sign-off step stopped because a
       release cannot record
     - +50.7 (flat)
     - 0
     - +24.5 (SS), +4.0 (FF)
     - 0
     - 0
     - \-
     - release-1.0.rst
   * - record-tile-1
     - 104ad30
     - tile
     - sign-off checks whose figures are recorded, with --record: pass
     - +79.2
     - 0
     - +9.9
     - \-
     - \-
     - 3,253
     - release-1.0.rst
   * - record-engine-1
     - 104ad30
     - engine
     - sign-off checks whose figures are recorded, with --record: pass
     - +43.8
     - 0
     - +9.2
     - \-
     - \-
     - 6,744 (own cells)
     - release-1.0.rst
   * - release-tile-1.0
     - 104ad30
     - tile
     - whole sign-off run with --release: SIGNOFF PASS, 29 checks
     - +79.2
     - 0
     - +9.9
     - \-
     - 0
     - 3,253
     - release-1.0.rst
   * - release-engine-1.0
     - 104ad30
     - engine
     - whole sign-off run with --release: SIGNOFF PASS, 32 checks
     - +43.8
     - 0
     - +9.2
     - \-
     - 0
     - 6,744 (own cells)
     - release-1.0.rst
   * - sdc-check-2
     - 104ad30
     - tile, engine
     - hand-off SDCs in a fresh OpenSTA session against the release runs:
       tile within 0.35 ps, engine holds exact, six engine setup figures
       1.0 to 2.1 ps off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.0.rst
   * - view-compare-2
     - 104ad30
     - engine
     - timing views at SS and FF against flat timing on clean-3: scan
       outputs of the clk chains 6.6 ps optimistic for hold at SS (12.7 ps
       before), other clk ports about 2 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.0.rst
   * - ci-6
     - a73f51f
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME on the release commit:
       9 steps passed in 20 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.0.rst
   * - sdc-check-3
     - 323fc6e
     - tile, engine
     - one hand-off SDC for each mode and corner against the release-1.0
       sign-off runs: all 24 figures equal sign-off's to 0.001 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.0.1.rst
   * - view-compare-3
     - 83cf194
     - tile, engine
     - 12 hand-off views (two modes, SS, TT, FF) against flat timing on the
       dev build of the release-1.0 layout: every class 0.50 to 3.91 ps
       pessimistic, the resets apart; release 1.0's engine view 3.07 ps
       optimistic
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.0.1.rst
   * - release-tile-1.0.1
     - 83cf194
     - tile
     - whole sign-off run with --release against the committed record:
       SIGNOFF PASS, 29 checks, figures equal to release-tile-1.0
     - +79.2
     - 0
     - +9.9
     - \-
     - 0
     - 3,253
     - release-1.0.1.rst
   * - release-engine-1.0.1
     - 83cf194
     - engine
     - whole sign-off run with --release against the committed record:
       SIGNOFF PASS, 32 checks, figures equal to release-engine-1.0
     - +43.8
     - 0
     - +9.2
     - \-
     - 0
     - 6,744 (own cells)
     - release-1.0.1.rst
   * - handoff-checks-1
     - 83cf194
     - tile, engine
     - make handoff-checks on build rel-101: SDCs, views and supply
       netlists pass, each bad input refused, every committed hand-off file
       rebuilt byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.0.1.rst
   * - ci-7
     - 990a37e
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 9 steps passed in 15
       minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.0.1.rst
   * - eco1-frozen
     - ce612ee
     - engine, ECO 1
     - first form of the stage (tie net removed, long-net rule kept):
       sign-off --only frozen, every item 0 changes, 15 nets rerouted
       against the goal of 10 and the tie cell counted as removed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 6,744 (own cells)
     - eco-1.rst
   * - eco1-mutants-2
     - 223d194
     - engine, ECO 1
     - the copy's bench, coverage and mutants: 27 of 30 and 15 of 20
       caught, survivors the base engine's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - verification.rst
   * - eco1-faults-2
     - 223d194
     - engine, ECO 1
     - the copy's bench and its five faults: each fault fails the bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - verification.rst
   * - record-engine_eco1
     - 14b42de
     - engine, ECO 1
     - sign-off --record on the recorded checks, build eco-dev: 10 passed,
       the row engine_eco1 of runs/signoff.csv
     - +43.8
     - 0
     - +9.2
     - \-
     - 0
     - 6,744 (own cells)
     - eco-1.rst
   * - eco1-dev2
     - 14b42de
     - engine, ECO 1
     - sign-off --only on the layout, timing and deck checks, build
       eco-dev: 13 passed (DRC, LVS, IR, clocks, gate simulation among
       them)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - eco-1.rst
   * - ci-8
     - dfd4ce8
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 10 steps passed in 26.5
       minutes, with three sign-off runs on the machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - eco-1.rst
   * - release-tile-1.1
     - 68ed673
     - tile
     - sign-off --release on build rel-11: SIGNOFF PASS, 29 checks
     - +79.2
     - 0
     - +9.9
     - \-
     - 0
     - 3,253
     - eco-1.rst
   * - release-engine-1.1
     - 68ed673
     - engine, release 1.0
     - sign-off --release on build rel-11: SIGNOFF PASS, 31 checks
     - +43.8
     - 0
     - +9.2
     - \-
     - 0
     - 6,744 (own cells)
     - eco-1.rst
   * - release-engine_eco1-1.1
     - 68ed673
     - engine, ECO 1
     - sign-off --release on build rel-11: SIGNOFF PASS, 33 checks, 3 nets
       rerouted, no cell changed
     - +43.8
     - 0
     - +9.2
     - \-
     - 0
     - 6,744 (own cells)
     - eco-1.rst
   * - handoff-checks-2
     - 68ed673
     - tile, engine
     - make handoff-checks on build rel-11: SDCs (the engine's against ECO
       1's run), views and supply netlists pass, each bad input refused,
       every committed hand-off file rebuilt byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - eco-1.rst
   * - spares-1
     - 85b217d
     - tile, engine, with spare cells
     - scratch build from release 1.1's power stage to the final database,
       spare trial routed clean, six sign-off checks of the tile passed
     - +83.7, +55.4
     - 0
     - +10.0, +9.3
     - \-
     - 0
     - 3,280, 69,309
     - spares-1.rst
   * - power-base
     - 40bae2c
     - engine, merged mainline
     - routed (build r12-dev), sign-off power only: 271.61 mW
     - +57.9
     - 0
     - +8.1
     - \-
     - 0
     - \-
     - power-1.rst
   * - gate-layout-1
     - aa7c815
     - engine, SRAM clock gates
     - routed (build wt-gate, the clock script of ecd7157 before its pad
       ceiling); own clock check failed, tile pins 244.9 to
       247.5 ps at SS past the trunk window of 245 ps
     - +28.2
     - 0
     - +9.1
     - \-
     - 0
     - \-
     - power-1.rst
   * - power-gate1
     - ecd7157
     - engine, SRAM clock gates, no spares
     - routed (build wt-gate), own clock check passed, sign-off power only:
       179.63 mW
     - +53.3
     - 0
     - +8.2
     - \-
     - 0
     - \-
     - power-1.rst
   * - r12-dev
     - f19f79c
     - tile, engine, gates and spares
     - routed; the ECO stage's hold repair on the routed wires took the
       flow's hold from -0.08 to +7.2 ps; own checks passed
     - +83.7, +66.4
     - 0
     - +10.0, +7.2
     - \-
     - 0
     - 3,280, 69,466
     - power-1.rst
   * - power-tile-dev
     - f19f79c
     - tile
     - sign-off power only on build r12-dev: 7.060 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - power-1.rst
   * - record-tile-1.2
     - 538110f
     - tile
     - full sign-off with --record on build r12-dev: SIGNOFF PASS, 29 checks
     - +89.6
     - 0
     - +9.1
     - \-
     - 0
     - 3,254
     - power-1.rst
   * - ci-9
     - 6b5dd01
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 9 of 9 steps, 27 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-tile-1.2
     - 78f5677
     - tile
     - sign-off --release on build rel-12: SIGNOFF PASS, 30 checks
     - +89.6
     - 0
     - +9.1
     - \-
     - 0
     - 3,254
     - release-1.2.rst
   * - ci-10
     - 78f5677
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 10 of 10 steps, 19 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - record-engine-1.2
     - 78f5677
     - engine
     - sign-off's recorded checks with --record on build r12-dev: 10 of 10
       passed, 180.28 mW
     - +65.7
     - 0
     - +10.1
     - \-
     - 0
     - 7,008
     - power-1.rst
   * - release-engine-1.2
     - 6218b88
     - engine
     - sign-off --release on build rel-12: SIGNOFF PASS, 32 checks,
       180.28 mW
     - +65.7
     - 0
     - +10.1
     - \-
     - 0
     - 7,008
     - release-1.2.rst
   * - spare-checks-1
     - 78f5677
     - tile, engine
     - make spare-trial spares-bad spare-find-bad on build rel-12: 8 of 8
       kinds routed clean at each level, every damage caught
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - release-1.2.rst
   * - handoff-checks-3
     - 1680e44
     - tile, engine
     - make handoff-checks on build rel-12: SDCs, views and supply netlists
       pass, each bad input refused (the first run at 6218b88 failed one
       bad-input target, release-1.2.rst)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.2.rst
   * - speed-base
     - d385bc4
     - tile, engine
     - release 1.2's routed databases (build rel-12) timed with the 1.1 GHz
       grade's constraints: tile -1.4 ps, engine -25.3 ps, flat func SS
       -18.5 ps
     - -25.3 (engine)
     - \-
     - +9.1 (tile)
     - \-
     - \-
     - \-
     - speed-1.rst
   * - speed-1 attempt 1
     - d385bc4
     - tile, engine
     - build r13-dev, the flow at 909 ps: tile +48.0 ps, engine +27.1 ps,
       flat func SS -0.01 ps (scan_out[94]), 11 long nets off their layers
     - +27.1 (engine)
     - 0
     - +9.0 (tile)
     - \-
     - 0
     - \-
     - speed-1.rst
   * - speed-1 attempt 2
     - 4234e7c
     - tile, engine
     - build r13-dev2: tile +48 ps, engine +39.0 ps, flat +20.0 ps, tile
       7.213 mW at 1.0 GHz (over 7.12), engine counted its tiles at 0 mW
       after tile runs of the power check alone
     - +39.0 (engine)
     - 0
     - +10.0
     - \-
     - 0
     - 69,285 (engine)
     - speed-1.rst
   * - speed-1 attempt 3
     - 0abb534
     - tile, engine
     - builds r13-dev3 and tile trials: output guard's sign mended, scan port
       trees on M6-M7, straps moved, tile synthesis priced for switching
       (7.099 mW at 1.0 GHz); flat +14.3 ps, long nets pass
     - \-
     - 0
     - \-
     - \-
     - 0
     - \-
     - speed-1.rst
   * - ci-11
     - 0b400d8
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 9 of 10 steps, the tile's
       starting utilization 59.6% failed the floorplan checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - speed-1.rst
   * - ci-12
     - df6b451
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 10 of 10 steps, early
       sign-off of all four configurations, 23 min beside the record runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - record-tile-1.3, record-tile_1p1ghz-1.3
     - 3b6f005
     - tile
     - whole sign-off runs with --record on build rel-13: both SIGNOFF PASS,
       29 checks, 7.107 and 7.734 mW
     - +116.4, +25.4
     - 0
     - +10.2
     - \-
     - 0
     - 3,315
     - release-1.3.rst
   * - record-engine-1.3, record-engine_1p1ghz-1.3
     - 3b6f005
     - engine
     - sign-off's recorded checks with --record on build rel-13: 10 of 10
       passed each, 179.42 and 189.02 mW
     - +97.0, +6.0
     - 0
     - +10.2
     - \-
     - 0
     - 6,899
     - release-1.3.rst
   * - ir-engine-1.3, ir-engine_1p1ghz-1.3
     - 3b6f005
     - engine
     - sign-off's IR check alone on build rel-13: 0.49 / 0.80% and 0.54 /
       0.86% (VDD / VSS)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.3.rst
   * - ci-13
     - e51144c
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 10 of 10 steps, 19 min,
       beside two sign-off runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-1.3 first command
     - c67dcaf
     - tile, engine
     - make -k signoff SIGNOFF_FLAGS='-j 8 --release' on build rel-13: tile,
       tile_1p1ghz and engine_1p1ghz SIGNOFF PASS; the 1.0 GHz engine's run
       was killed for memory in its faults check, with order-test runs beside
       it
     - +6.0 (engine_1p1ghz)
     - 0
     - +10.2
     - \-
     - 0
     - \-
     - release-1.3.rst
   * - order-1.3
     - c67dcaf
     - tile, engine
     - design review S2's order test on build rel-13: whole tile runs in both
       orders, then each engine grade's power check alone; each counted its
       own grade's tile (179.42 and 189.02 mW)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.3.rst
   * - release-tile-1.3, release-tile_1p1ghz-1.3
     - c67dcaf
     - tile
     - sign-off --release on build rel-13 (make -k signoff, second command):
       both SIGNOFF PASS, 30 checks, 7.107 and 7.734 mW
     - +116.4, +25.4
     - 0
     - +10.2
     - \-
     - 0
     - 3,315
     - release-1.3.rst
   * - release-engine-1.3, release-engine_1p1ghz-1.3
     - c67dcaf
     - engine
     - sign-off --release on build rel-13 (the same command): both SIGNOFF
       PASS, 32 checks, 179.42 and 189.02 mW
     - +97.0, +6.0
     - 0
     - +10.2
     - \-
     - 0
     - 6,899
     - release-1.3.rst
   * - handoff-checks-4
     - c67dcaf
     - tile, engine
     - make handoff and make -k -j 4 handoff-checks on build rel-13 after the
       release runs: SDCs of both grades, views, supply netlists pass, each
       bad input refused
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.3.rst
   * - ci-14
     - 3107816
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 10 of 10 steps, 19 min,
       the machine otherwise idle
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tlast-old-1.3.1, tlast-fix-1.3.1
     - 420435e, 569642d
     - engine
     - sign-off --only design,bench with the locked testbench on release
       1.3's RTL: tlast run fails (EQ_COL[0x15] read answered
       0x00AB0014); on the fixed RTL 16 of 16 bench runs pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.3.1.rst
   * - layout-engine-1.3.1
     - 569642d
     - engine
     - synthesis to GDS, views and hand-off files on build r14 (8
       minutes); the flow's own report at 909 ps with its output guards
     - -3.64
     - -3.64
     - +10.47
     - 15 gcells over by one track at global route
     - 0
     - 6,886
     - release-1.3.1.rst
   * - slack-engine_1p1ghz-1.3.1
     - 569642d
     - engine
     - sign-off --only slack,electrical at 1.1 GHz: both passed
     - +16.1
     - 0
     - +10.0
     - \-
     - \-
     - \-
     - release-1.3.1.rst
   * - own-checks-1.3.1
     - 1e3ee28
     - tile, engine
     - make -k -j 3 own-checks on build r14: all passed, each bad input
       refused; flat func SS +106.95 / +15.95 ps
     - +15.95 (flat, 1.1 GHz)
     - 0
     - +10.47 (flat)
     - \-
     - \-
     - \-
     - release-1.3.1.rst
   * - release-tile-1.3.1, release-tile_1p1ghz-1.3.1
     - 1e3ee28
     - tile
     - sign-off --release on build r14, side by side: both SIGNOFF PASS,
       30 checks, 7.107 and 7.734 mW, every figure release 1.3's
     - +116.4, +25.4
     - 0
     - +10.2
     - \-
     - 0
     - 3,316
     - release-1.3.1.rst
   * - func-engine-1.3.1
     - 499b6ff
     - engine
     - sign-off --only lock,design,bench,coverage,mutants,gatesim: all
       six passed, mutants 27 of 30 and 15 of 20, coverage 99.44% and
       98.30%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.3.1.rst
   * - record-engine-1.3.1, record-engine_1p1ghz-1.3.1
     - 4def192
     - engine
     - sign-off --only of the recorded checks with --record, each
       counting its grade's release tile run: 10 of 10 passed, 179.64 and
       189.25 mW
     - +107.1, +16.1
     - 0
     - +10.0
     - \-
     - \-
     - 6,886
     - release-1.3.1.rst
   * - ci-15
     - 4def192
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 10 of 10 steps, 12
       min, beside the engine's record runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-engine-1.3.1, release-engine_1p1ghz-1.3.1
     - d5befed
     - engine
     - sign-off --release on build r14, side by side: both SIGNOFF PASS,
       32 checks, 179.64 and 189.25 mW, every recorded figure as the record
     - +107.1, +16.1
     - 0
     - +10.0
     - \-
     - 0
     - 6,886
     - release-1.3.1.rst
   * - handoff-checks-5
     - d5befed
     - tile, engine
     - make -k -j 4 handoff-checks on build r14 after the release runs: SDCs
       of both grades, views, supply netlists pass, each bad input refused
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-1.3.1.rst
   * - ci-16
     - bbeaef4
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 10 of 10 steps, 12 min,
       the machine otherwise idle
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-1.3.1-command
     - e27b773
     - tile, engine
     - make -k signoff SIGNOFF_FLAGS='-j 8 --release' as one command on
       build r14 (97 min): all four SIGNOFF PASS with the release runs'
       figures, our own checks passed
     - +107.1, +16.1 (engine)
     - 0
     - +10.0 (engine)
     - \-
     - 0
     - 6,886
     - release-1.3.1.rst
   * - tile-multipliers-1
     - 5f9aa52
     - tile, M = 2, 3
     - make tile-multipliers tile-multipliers-bad on build r15 (this
       checkout with an empty build folder): the tile's bench passed with
       2 and 3 multipliers at seeds 1 and 2, and failed with 2 on the
       damaged tile control (BIND_EVAL G=64 sums), as it must
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-17
     - 5f9aa52
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 11 of 11 steps, 12 min,
       the tile's bench at 2 and 3 multipliers and its bad input among them
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-18
     - 592a071
     - tile, engine
     - .ci/run in a fresh clone with an empty HOME: 11 of 11 steps, 11 min,
       the machine otherwise idle
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
