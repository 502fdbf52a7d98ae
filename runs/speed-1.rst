speed-1: closure at 909 ps for the 1.1 GHz grade
================================================

Release 1.3 closes one layout of each level at a clk period of 909 ps and
signs it off at 1.0 GHz and at 1.1 GHz (plan, section Speed grade of
1.1 GHz). Every table below is ``flow/checks/path_classes.py`` on the named
run: sign-off's ``timing/func/SS/sta.tsv`` for a level (its ``--only slack``
runs), or the endpoint list of our flat timing (``make flat-timing`` with
``ENDPOINTS``) at 909 ps in func mode at SS. A class appears where it has an
endpoint in the file. The flat lists hold endpoints under 100 ps of slack
for the baseline and under 40 ps for the later builds, so a class missing
from them has more slack than that.

Before: release 1.2 at 909 ps
-----------------------------

Run speed-base: release 1.2's routed databases (build rel-12, commit
6218b88) timed with the grade's constraints (commit d385bc4), by
``signoff run signoff/tile_1p1ghz.toml --only slack`` and
``signoff/engine_1p1ghz.toml --only slack``, and flat timing at 909 ps.

=============================================  ========  ========  ===========
class, func mode at SS                         failing   worst ps  under 20 ps
=============================================  ========  ========  ===========
**tile alone** (tile_1p1ghz, slack)
tile multiplier stage 1                        1         -1.4      62
tile multiplier stage 2 and accumulators       1         -0.5      12
input ports (node_id, operands)                0         +9.4      4
tile internal, other                           0         +6.7      23
clock-gate enables                             0         +107.8    0
**engine** (engine_1p1ghz, slack)
scan_in ports into the tiles                   13        -25.3     29
adder tree: column sums to group totals        16        -12.7     35
adder tree: spine to column sums               1         -1.6      24
scan_out ports                                 0         +15.5     1
out of the SRAMs                               0         +18.6     1
into the SRAMs                                 0         +50.8     0
clock-gate enables, the 42 SRAM gates          0         +99.8     0
clock-gate enables, other gates                0         +58.5     0
tile to engine / engine to tile                0         +68.5 /   0
                                                         +92.0
input ports / output ports                     0         +124.6 /  0
                                                         +182.1
**flat**, both netlists and parasitics
adder tree: column sums to group totals        23        -18.5     48
adder tree: spine to column sums               3         -12.9     35
tile multiplier stage 1                        120       -7.3      881
tile multiplier stage 2 and accumulators       16        -7.3      187
scan_out ports                                 2         -5.2      5
tile internal, other                           16        -4.5      672
out of the SRAMs                               0         +18.3     1
scan_in ports                                  0         +14.4     2
engine internal, other                         0         +10.8     3
tile to engine / engine to tile                0         +55.1 /   0
                                                         +79.4
clock-gate enables, other gates                0         +51.4     0
clock-gate enables, the 42 SRAM gates          0         +98.1     0
=============================================  ========  ========  ===========

Sign-off read the tile at -1.4 ps and the engine at -25.3 ps. Flat timing
read -18.5 ps (the adder tree's column sums to the group totals, a 31-bit
add modulo p after 150 um of spine) and -7.3 ps inside the tiles, which it
times 6 ps worse than the tile alone because the engine's tree reaches the
eight tile pins up to 6 ps apart. Hold held everywhere: tile +9.1 ps, engine
+10.1 ps, flat +3.4 ps at SS and +7.2 ps at FF. The largest class was the
engine's scan inputs into the tiles, scan_in[33] to u_tile3/scan_in[3],
whose 500 ps budget counts from the engine's mean register arrival, long
wires from the feeder's span to the corner tiles.

Attempt 1: the flow at 909 ps
-----------------------------

Build r13-dev, commit d385bc4: synthesis, placement, the tree, repair and
routing at 909 ps, nothing else changed.

=============================================  ==========  ==========  ==========
class, worst ps at SS in func mode             speed-base  attempt 1   attempt 3
=============================================  ==========  ==========  ==========
tile alone, multiplier stage 1                 -1.4        +64.7       see below
engine, scan_in ports                          -25.3       +33.7
engine, column sums to group totals            -12.7       +110.9
engine, spine to column sums                   -1.6        +53.1
engine, scan_out ports                         +15.5       +30.2
engine, all                                    -25.3       +27.1
flat, column sums to group totals              -18.5       +98.1
flat, tile multiplier stage 1                  -7.3        +52.7
flat, scan_out ports                           -5.2        -0.01
=============================================  ==========  ==========  ==========

Retargeting alone closed the tile (+48.0 ps), the engine (+27.1 ps) and
every class in flat timing but one: the engine chain 94's last register,
u_adder_tree.spine_sum[268], 285 um from scan_out[94], at -0.01 ps. The
engine times its outputs from the mean arrival of its own registers, about
387 ps at SS, most of them behind gates; flat timing counts them from the
mean that the tiles' 22,000 registers set, 356 ps, so a path that passes the
engine's flow by 30 ps can miss flat.

Attempt 2
---------

Build r13-dev2, commits d6170b1 and 4234e7c: the tile's ring output budget
derived at 909 ps (plan, section Speed grade of 1.1 GHz), and an output
guard in the engine's flow meant to hold its clk outputs 35 ps tighter than
sign-off. The guard had its sign wrong and relaxed them instead (found in
attempt 3). Flat timing read +20.0 ps at SS, with the worst path a scan
output, hold +29.9 ps at SS and +9.6 ps at FF; sign-off gave the tile
+48 ps and the engine +39.0 ps. Two findings came with it:

- The tile at 1.0 GHz drew 7.213 mW (limit 7.12), 7.848 mW at 1.1 GHz.
  Synthesis at 909 ps had mapped the multipliers with more, faster cells:
  combinational power rose from 3.73 to 3.87 mW.
- The engine counted its tiles at 0 mW (122.4 mW) in a power run taken
  after tile runs of the power check alone. An engine takes a tile's own
  power from a whole run only, so the record's tile runs are whole runs
  (``make signoff-record``).

Attempt 3
---------

Builds r13-dev3 and the tile trials. Each change was judged on a routed
layout, which takes about eight minutes for both levels here.

- The long-net rule (next section).
- The output guard with the right sign, 40 ps, and a hold guard of 20 ps on
  the inputs, after a stream input's hold read -0.02 ps flat at FF.
- An x4 buffer after each chain's last flop.
- The tile synthesized with a price on switching (the kit's clock gates
  barred, so that synthesis infers none) and its spare slack beyond 30 ps
  given back to power after the tree. Tile power at 1.0 GHz: 7.213 mW, then
  7.200 mW with the power recovery alone, 6.758 mW with synthesis's power
  goal, which had inferred 20 clock gates with no test enable, and 7.099 mW
  with the gates barred.

The output guard's wrong sign showed in this series: each larger guard made
the scan outputs worse in flat timing (-4.3, -14.3, -36.2 ps), and a path
report put the flow's required time 44 ps after the flat one. With the sign
right, flat timing read +14.3 ps, the worst path no longer a scan output.

Long nets off their layers
--------------------------

``make long-nets`` (``flow/checks/long_nets.tcl``) reads the router's record
of each net's layer range and fails on a net held to M6 and M7 that has a
connected run of M2 to M5 wire longer than the allowance.

=========================  ===========  ======================================
routing                    nets held    runs over 1.0 um (over 2.5 um)
=========================  ===========  ======================================
rel-12 (release 1.2)       1,148        1 (0)
r13-dev (attempt 1)        2,068        11 (1: 12.6 um of M5 beside u_land3)
r13-dev2 (attempt 2)       1,700        1 (0)
r13-dev3, straps moved     2,454        5 (0), the longest 2.0 um
=========================  ===========  ======================================

The misses of attempt 1 lay within one routing cell of an M7 strap pair,
eight of eleven in the channels at the landing SRAMs' pin edges, where an
offset of 1.0 um put the pairs on the edges of u_land0 and u_land2. The
pairs now stand 1.8 um clear of every landing and table SRAM pin edge (the
most that the 8.64 um pitch allows for all six). The scan ports' chains had
lost the rule: repair rebuilt them from buffers whose nets took no layers
from the nets they replaced, and they ran on M4 and M5. The flow now lays
the rule again on the scan ports' buffer trees after each repair (about
700 nets); laying it on every long tree held 16,000 to 28,000 nets and the
router had 189,000 violations left after its third pass, so that run was
stopped. What is left are jogs of up to 2 um onto M5 beside the strap pairs
in the feeder's column, and the check allows 2.5 um.

After: the release build
------------------------

Build rel-13 at commit 9fdd8f3, with the tile synthesized at the whole
period (commit f682302) and the SRAM branch's padding mended (9fdd8f3):
sign-off's record runs record-tile_1p1ghz-1.3 and record-engine_1p1ghz-1.3
(``--only`` the recorded checks for the engine, a whole run for the tile),
and our flat timing at 909 ps.

=============================================  ==========  ==========  ==========
class, worst ps at SS in func mode, 909 ps     speed-base  attempt 1   rel-13
=============================================  ==========  ==========  ==========
tile alone, multiplier stage 1                 -1.4        +64.7       +45.9
tile alone, stage 2 and accumulators           -0.5        +62.8       +40.6
tile alone, input ports                        +9.4        +48.0       +25.4
engine, scan_in ports into the tiles           -25.3       +33.7       +6.0
engine, column sums to group totals            -12.7       +110.9      +78.1
engine, spine to column sums                   -1.6        +53.1       +30.3
engine, scan_out ports                         +15.5       +30.2       +35.3
engine, out of / into the SRAMs                +18.6 /     +77.0 /     +55.9 /
                                               +50.8       +104.7      +95.4
engine, clock-gate enables, SRAM / other       +99.8 /     +184.1 /    +204.7 /
                                               +58.5       +78.1       +99.7
engine, tile to engine / engine to tile        +68.5 /     +83.3 /     +85.7 /
                                               +92.0       +134.1      +117.4
flat, tile multiplier stage 2                  -7.3        +57.1       +30.5
flat, tile multiplier stage 1                  -7.3        +52.7       +35.5
flat, column sums to group totals              -18.5       +98.1       over 40
flat, scan_in ports                            +14.4       +70.5       +28.1
flat, scan_out ports                           -5.2        -0.01       +15.1
flat, all                                      -18.5       -0.01       +15.1
=============================================  ==========  ==========  ==========

The flat list of rel-13 holds endpoints under 40 ps, so its other classes
have more. Sign-off gives the engine +6.0 ps at 909 ps and +97.0 ps at
1,000 ps, the tile +25.4 and +116.4 ps, and hold +10.2 ps at FF at both
levels in both grades and both modes. The worst engine class at the end is
the one that was worst at the start, the scan inputs into the corner tiles.
Flat timing's thinnest is a scan output again, u_adder_tree.column_sum[89]
to scan_out[81] at +15.1 ps; rel-13's first engine layout, before the SRAM
branch was mended, read +30.5 ps flat with a tile's multiplier stage the
thinnest.

Not done
--------

- The flat hold margin at FF on one layout of attempt 3 was +3.2 ps (an
  engine chain's last flop to scan_out[89]). On rel-13 it is +10.3 ps, the
  thinnest a scan input of the feeder's stream registers.
- No adder-tree stage was added and no Vt was forced: the flow's own repair
  chose SLVT where it needed it (rel-13: engine 23.1%, tile 0.8%).
- The engine's margin at 909 ps is +6.0 ps, on the scan inputs into the
  corner tiles, and flat timing's +15.1 ps. Neither was pushed further.
