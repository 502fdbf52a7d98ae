spares-1: spare cells in the layout flow of both levels
========================================================

The flow of release 1.2 builds clusters of spare cells at both levels after
global placement and counts them at every later stage (chip integration
notes, section Spare cells). We developed it in a scratch build outside
``build/``, on copies of release 1.1's databases (build rel-11), with the
router at 4 threads and release 1.1's tile views for the engine. The last
runs used the flow of commit 85b217d.

What ran
--------

- The tile and the engine from release 1.1's ``2_power.odb`` to the final
  database, with the new placement stage (global placement, scan stitch, tie
  repair, spares, supplies) and every later stage unchanged but for the
  count. Both levels ran three times as the scripts were tidied, the last
  with the scripts as committed, and the three final DEFs of each level
  were equal byte for byte. Each stage took under 90 s.
- The spares inserted on release 1.1's ``3_place_global.odb`` and the
  detail stage on it, for both levels.
- ``make spares-bad``: four damages to a copy of each level's placed
  database (a spare removed, resized to NAND2x2, moved 20 um, its input A
  joined to a logic cell's output net). The count fails on each with the
  expected line at both levels.
- The tile's detail stage on a copy of ``3_place_global.odb`` with one
  spare's input on a signal net stopped with ``spares: 1 problems at
  4_place_detail``.
- The insertion with two SDFHx1 added to the tile's kinds stopped with
  ``spares: SDFHx1_ASAP7_75t_L is a dont_use kind (SDF*)``.
- ``make spare-find-bad`` on the tile's final DEF, and the finder on both
  final DEFs and on the engine's trial DEF.
- ``make spare-trial`` on both final databases.
- Our own checks on the scratch databases: the layout checks of both levels,
  the tile's clock report, the engine's clock report, the placement gates of
  both levels, the Vt mix, the scan flush of both levels with its bad
  input, flat timing in both modes at SS and FF, and the four-state reset
  check on the netlists.
- Sign-off on the tile's scratch build, limited to structure, equiv,
  placement, routing, constrained and slack, all of which passed, with
  setup +89.6 ps at SS and hold +9.1 ps at FF (release-tile-1.1: +79.2 and
  +9.9 ps). The spares needed no entry in the configuration.

Spares built
------------

The engine has 44 squares of 50 um with logic after global placement, and
25 of them hold 500 cells or more. The plan of ECO 1 counted 28 such
squares in the final DEF, where repair has added about 15,000 cells, so the
rule taken after global placement gives three clusters fewer. Five cluster
centres (x1y3, x3y0, x3y1, x4y2, x7y3) fell on a macro or its halo and moved
to the nearest logic cell. The tile's four squares of 40 um hold 3,431 to
6,924 cells each.

======  ========  =====  ==========  ===============  ==========================
level   clusters  cells  area (um2)  leakage TT (nW)  farthest from its cluster
======  ========  =====  ==========  ===============  ==========================
tile    4         96     10.96       123.8            2.5 um
engine  25        600    68.53       773.8            9.6 um (x4y2)
======  ========  =====  ==========  ===============  ==========================

Legalization moved the engine's cluster x4y2, which stands at a macro's
edge, up to 9.6 um, so the engine's limit on a spare's move is 15 um and
the tile's 10 um. No spare moved after the detail stage. Every stage printed
its count line, for example::

    spares: 600 cells in 25 clusters, 68.53 um2, unchanged at 7_eco (farthest 9.6 um from its cluster), 0 taken by ECOs

Timing and area against release 1.1
-----------------------------------

====================================  ======================  ======================
figure (flow reports, clock checks)   release 1.1 (rel-11)    with spares (spares-1)
====================================  ======================  ======================
tile setup SS, detail                 +79.2 ps                +79.2 ps
tile setup SS, final                  +70.8 ps                +83.7 ps
tile hold FF, final                   +10.1 ps                +10.0 ps
tile design area, final               3,279 um2               3,280 um2
tile skew, SS / FF                    13.8 / 9.5 ps           22.6 / 13.6 ps
engine setup SS, detail               +28.4 ps                +0.01 ps
engine setup SS, final                +45.8 ps                +55.4 ps
engine hold FF, final                 +9.7 ps                 +9.3 ps
engine design area, final             69,202 um2              69,309 um2
engine skew, clk registers, SS / FF   69.2 / 49.4 ps          70.8 / 44.2 ps
router violations                     0                       0
====================================  ======================  ======================

The engine's detail stage repairs setup to a margin of 0, so its +0.01 ps
is the repair's end point on a slightly different placement. The clock
stage then reached +45.2 ps. The tile's skew rose by 8.8 ps at SS over its
2,801 register clock pins, within the tree's bound of 40 ps and the limit
of 80 ps. We did not look for the cause beyond the changed placement.

Flat timing passed in both modes at both corners. Its worst setup in
function at SS fell from +50.7 ps (release build) to +17.2 ps, on the path
from the scan register u_tile4/u_control.g_source[1].g_multiplier[3].g_bit.source_bit
to scan_out[43]. The scratch engine was placed against release 1.1's tile
views, so the new tile's boundary is not the one the engine was built for.
With release 1.1's tile netlist and parasitics under the new engine, flat
setup read +45.1 ps. Hold at FF read +8.3 ps against +3.5 ps. A release
builds the engine on the new tile's views, and the flat figure must be
taken again there.

A last engine run placed the engine against views of the tile with spares,
written from the scratch tile's final database with its own extraction
(release views come from the hand-off's extraction). Its placement gave 24
clusters (576 cells, 65.78 um2) and the rest passed as before, with final
setup +45.6 ps and hold +9.1 ps in the flow's report. Flat timing in
function read +32.6 / +24.0 ps at SS and +215.6 / +9.1 ps at FF. The worst
setup at SS is the same kind of path as in the release build (a tile's last
scan register to its chain's scan_out port, here u_tile4 to scan_out[43]),
18 ps shorter of slack, and we did not trace why.

The trial
---------

For each kind but the ties, the trial took the spare nearest the own logic
cell nearest the core's centre, moved one input (D for the flip-flop) from
the tie to that cell's output net, and routed the touched nets again. All
eight kinds routed with no violation at both levels, the count then found
the eight taken spares passed over and the rest as built, and the finder
refused a taken spare on the trial DEF::

    PASS spare_trial: 8 of 8 kinds routed clean
    refused spare_x4y2_NAND2x1_2: input A is on net29976, not its tie spare_x4y2_low

The spares were 31 to 34 um from the chosen cell at both levels.

What failed and was fixed
-------------------------

- The first damage run on the engine stopped in the damage script itself,
  which named cluster x0y0. The engine has no cluster there, so the damage
  now takes the first cluster of the database's plan.
- The placement gates failed on the tied clock pins of the spare
  flip-flops (8 in the tile, 50 in the engine) as unclocked registers. The
  gate now counts a spare's CLK apart only where it stands on its cluster's
  tie net, and the gate's damage with an unclocked register still fails it
  (9 unclocked pins, 8 of them spares).
- The layout check counted the spare flip-flops as flops on no chain, and
  the tile's clock report would have timed their tied clock pins. Both now
  leave the spares apart.
- The scan flush failed on both levels with ``114 sequential cells without
  scan`` in the engine (its 50 spare flip-flops and the tiles' 64). It now
  counts a DFFHQNx1 named as a spare apart and prints the count, and passed
  on both final DEFs (10 and 97 chains). Its bad input, the broken chain,
  still fails it.

Not checked
-----------

- No release build was made with the spares. The figures above come from
  the scratch build, whose placement gates also failed on the constraints
  item only because the scratch stages read the SDC by another path.
- The flat setup at SS fell from +50.7 ps to +32.6 ps on a tile's scan
  output path, and the cause was not found.
- The engine's sign-off was not run on a build with spares, and the tile's
  only for the checks listed above. A release with spares will move the
  recorded cell area and wire length, so the sign-off record needs new
  rows.
- The trial's new loads were routed but not timed.
- The leakage in ``spares.tsv`` is the Liberty's figure without state
  conditions. ``report_power -corner tt`` on the spares of the final
  databases, which sees their inputs held low, gave 105.2 nW for the tile
  and 657.3 nW for the engine, against 123.8 and 773.8 nW. A NAND2x1, for
  example, leaks 378 pW in that state and 853 pW in the Liberty's
  stateless figure.
- The spare flip-flops have no scan access, and a flip-flop taken by an ECO
  joins no chain.
