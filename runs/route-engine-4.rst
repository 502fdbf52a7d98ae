route-engine-4: output budgets as sign-off counts them, scan ports by row, and the rebuild on RTL change 1
==========================================================================================================

Why
---

On the signed-off layout (eco-engine-1) the flow's final report gave the
engine's worst setup slack as +5.9 ps, on u_tile0/scan_out[3] to the port
scan_out[3], while sign-off (signoff-engine-5) gave that path +58.2 ps and
its worst path +48.5 ps. The flow was therefore repairing the scan outputs
against a figure 52 ps too low.

Cause
-----

We timed the same layout in the flow's timer with the committed SDC, once
with the flow's SPEF and once with sign-off's own (parasitics/SS.spef),
and compared the path with the one in sign-off's shift-mode report, which
prints it in full. The data arrivals agree to 0.1 ps (837.47 ps against
837.4 ps with sign-off's SPEF), and with sign-off's SPEF the flow read
+3.9 ps, so neither the parasitics nor the corner nor the tile's view
(the same file in both, by checksum) is the cause. The difference is in the
required time, that is in the reference register of the output budget:

- Sign-off counts an output's setup budget from the late clock arrival at
  the reference register (425.6 ps at SS), the router's timer from its
  early arrival (371.3 ps). The 5% early and late derates on the clock
  path put about 52 ps between the two at SS.
- The flow read the constraints before any parasitics existed, so the
  helper picked its reference register (u_adder_tree.spine_sum[144]) on
  arrivals without wires. Read after the SPEF it picks one nearer the mean
  (u_adder_tree.column_raw[36]), worth 4 ps on this path.

Inputs are not affected: both timers launch an input budget from the late
arrival, and the flow's worst input path (scan_in[38] to u_tile3) read
+52.6 ps against sign-off's +48.5 ps.

Fix (commit a235439)
--------------------

Once the tree stands, every stage that times the layout (clock tree,
global route, routed, ECO, final) now reads the constraints again after
its parasitics, and lowers each maximum output delay that has a reference
register by that register's spread between late and early arrival at SS
(``align_output_budgets`` in ``flow/common/stage.tcl``). The budget itself
is unchanged: the flow now counts the same 500 ps from the same arrival as
sign-off. Minimum output delays are left as they were, so hold at the
outputs stays on the safe side (see below).

On the signed-off layout, the same timing session with the fix gave:

==================================  ===========  ==========  ==========
path (setup, SS)                    flow before  flow after  sign-off
==================================  ===========  ==========  ==========
u_tile0/scan_out[3] to scan_out[3]  +5.9 ps      +61.4 ps    +58.2 ps
scan_in[38] to u_tile3/scan_in[8]   +52.6 ps     +48.8 ps    +48.5 ps
scan_in[8] to u_tile0/scan_in[8]    \-           +53.8 ps    +57.7 ps
adder tree to column_raw[31]        \-           +52.4 ps    +52.0 ps
worst setup                         +5.9 ps      +48.8 ps    +48.5 ps
worst hold (FF)                     +7.2 ps      +7.2 ps     +6.3 ps
round_data[39] hold (FF)            \-           +31.7 ps    +44.7 ps
==================================  ===========  ==========  ==========

Hold at an output still reads 13 to 17 ps worse in the flow than at
sign-off, because the router's timer takes the reference register's late
arrival there and credits the common clock path, where sign-off takes the
early arrival. We left it so, since it errs on the safe side. One set of
port delays serves both corners, so setup at FF on the outputs is read
better than sign-off's by the difference between the SS and FF spreads
(about 20 to 30 ps by reasoning, not measured), where the slack is over
200 ps.

Scan ports by row
-----------------

With the right figure the repairs spent less on the scan outputs, and the
first rebuild on the new RTL (below, layout A) left them the thinnest
paths after routing: +14.3 ps on u_tile0/scan_out[1] to scan_out[1]. All
97 chains entered on the north edge, so the south row's chains crossed
the spine, 250 um and more. The south row's chains (0 to 39) now enter on
the south edge of the feeder column, each column's chains at the end of the
span nearest to it, and the north row's and the engine's own chains stay on
the north edge. The engine's own chains are ordered around their own ports,
which are unchanged. The budgets are the same.

Rebuild on RTL change 1
-----------------------

Both levels were rebuilt from the netlists of commit a87d610 on the fixed
outline. Synthesis gave the tile 21,331 cells (2,801 flops, 2,906.6 um2) and
left the engine's netlist as it was. Figures are from each stage's report
in build/LEVEL/ (4_place_detail.rpt, 5_clock.rpt, 6_global_route.rpt,
final.rpt) and the routing logs.

=================  ==========  ==========  =================  ===============
stage              tile        engine A    engine, ports by   engine on the
                                           row (route-engine  signed-off RTL
                                           -4)                (eco-engine-1)
=================  ==========  ==========  =================  ===============
start utilization  58.0%       52.0%       52.0%              52.0%
placed WNS         +79.2 ps    -54.2 ps    +28.1 ps           -54.2 ps
placed TNS         0           -157.3 ps   0                  -157 ps
clock tree WNS     +64.7 ps    +25.2 ps    +74.8 ps           \-
global route WNS   +56.6 ps    +26.6 ps    +47.8 ps           \-
final WNS (SS)     +70.8 ps    +14.3 ps    +61.8 ps           +5.9 ps
final hold (FF)    +10.1 ps    +7.7 ps     +9.3 ps            +7.2 ps
router violations  0           0           0                  0
cell area          3,279 um2   69,859 um2  69,151 um2         69,754 um2
=================  ==========  ==========  =================  ===============

The engine's areas include the macros and tiles. After the port change the
engine's worst setup path is in the adder tree (u_adder_tree.spine_sum[217]
to column_raw), and scan_out[1] reads +79.9 ps.

Sign-off and our own checks
---------------------------

``signoff run --only slack,electrical`` on route-tile-2 (slack-tile-1,
build/signoff-runs/slack-tile/) and on route-engine-4 (slack-engine-1,
build/signoff-runs/slack-engine/) compare with the flow's final reports as
below (setup at SS, hold at FF, func mode).

=================================================  ==========  ==========
path                                               flow        sign-off
=================================================  ==========  ==========
engine: spine_sum[217] to column_raw[127]          +61.8 ps    +66.0 ps
engine: spine_sum[65] to column_raw[63]            +65.5 ps    +73.1 ps
engine: spine_sum[65] to column_raw[62]            +72.8 ps    +79.1 ps
engine: u_tile0/scan_out[1] to scan_out[1]         +79.9 ps    +79.9 ps
engine: word[37] to word[44] of lane 3, group 2    +9.3 ps     +8.9 ps
tile: worst setup (u_mult0.product_stage1[185])    +70.8 ps    +82.9 ps
tile: worst setup, any path                        +70.8 ps    +79.2 ps
tile: worst hold                                   +10.1 ps    +9.9 ps
=================================================  ==========  ==========

The register paths read 4 to 12 ps worse in the flow than at sign-off, on
the safe side; the tile's worst register path is the one outside 10 ps.
Both runs passed both groups (tile: slack 30 of 30,
electrical 13 of 13; engine: slack 36 of 36, electrical 13 of 13), with
setup +79.2 / +66.0 ps at SS and hold +9.9 / +8.9 ps at FF:

::

  PASS  electrical   13 of 13 items passed, 2155 s
  PASS  slack        36 of 36 items passed, 2156 s
  figures: period_ns=1 setup_slack_ns=0.066009 hold_slack_ns=0.008875
  SIGNOFF PARTIAL engine (not signed off): 2 passed; ...

``make -k own-checks`` passed every check (build/own-checks.log):

- floorplan: starting utilization 58.0% (tile) and 52.0% (engine), placed
  59.2% and 54.1%, pins on their sides, channels, keep-outs, 97 engine
  chains of at most 363 flops and 10 tile chains of at most 281;
- slices: 2,207 registers in 56 slices within 1.0 um;
- tile clock: insertion 173 to 187 ps at SS and 98 to 107 ps at FF, skew
  13.8 and 9.5 ps, clock-pin slew 24.4 ps at TT (build/tile/clock.rpt);
- engine clock: clk registers 398 to 428 ps at SS, with the tiles'
  registers 363 to 434 ps (skew 71.5 ps at SS, 41.3 ps at FF), least SRAM
  advance 56.3 ps at FF (build/engine/engine_clock.rpt);
- Vt mix: SLVT 0.36% (tile) and 17.0% (engine);
- flat timing, setup and hold: func SS +16.8 / +18.1 ps, func FF
  +212.5 / +9.3 ps, shift SS +483.4 / +18.1 ps, shift FF +706.9 / +9.3 ps;
- scan flush of both levels (10 and 97 chains) and the four-state reset
  check.

``make -k check-bad`` caught all 11 damaged copies (7 of the tile, 4 of
the engine), among them the floorplan copy with 3% of the core added,
which starts at 61.0% and fails the utilization check
(build/tile/damage/utilization.check.log).

Both floorplans were run once more after the last edits to the scripts
(the check's pin-side rule and a comment), and gave byte-identical
databases, so every later stage kept its result, and the final DEFs,
netlist, GDS and views have the checksums of the runs above.

What was not run
----------------

- No whole sign-off run was made on this build, only the slack and
  electrical groups at each level, so DRC, LVS, IR drop, power and the
  mutants are unjudged on the new layouts.
- Flat timing (our own check) counts the mean over the tiles' registers
  too and does not move the output delays, so its worst setup at SS,
  scan_out[81] at +16.8 ps, is the router's timer's figure. Sign-off reads
  that output +94.3 ps at the engine level.
- The output budgets of the timing views (flow/tile/timing_view.tcl,
  flow/engine/timing_view.tcl) are not moved; the views were written from
  the new layouts as before.
- The engine's picture in the documents was not redrawn.
