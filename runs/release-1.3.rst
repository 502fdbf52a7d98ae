release-1.3: the release build of release 1.3
=============================================

Release 1.3 is built in one build, rel-13, begun as a clean clone of the
repository with an empty build folder at commit f682302, whose design and
flow closed the 1.1 GHz grade on the development builds (``runs/speed-1.rst``).
The clone took later commits by ``git pull``, and each stage was redone
where the content of its inputs changed. The record of all four
configurations was renewed there and committed (7ec35d1). The release runs
then ran on this build at commit c67dcaf, which changes no design source or
flow since 185ed79 (the hand-off manifest names the last commit of each),
as one command, followed by the hand-off and its checks::

    make -k signoff SIGNOFF_FLAGS='-j 8 --release'
    make handoff
    make -k -j 4 handoff-checks

The first such command passed three configurations and lost the fourth to
the machine's memory (section The release runs); the second, on the same
build with nothing beside it, gave SIGNOFF PASS for all four.

Commands and times
------------------

=====================================================  ==========  ==========  ==============================
command                                                commit      minutes     result
=====================================================  ==========  ==========  ==============================
``make -j 4 signoff-views``                            f682302     15          both levels to GDS, views,
                                                                               hand-off files
``make -j 3 flat-timing long-nets vt-mix``             f682302     2           all passed
``make handoff-refresh``, committed as 9722823         df6b451     1           both grades' SDCs, views
``make signoff-record``                                9722823     (stopped)   stopped after 4 minutes, see
                                                                               below
``make check-engine-clock`` and the floorplan checks   9722823     1           least SRAM advance at FF
                                                                               41.2 ps, under 45
``make -j 4 signoff-views``                            9fdd8f3     8           the engine from its clock
                                                                               stage on
``make -k -j 3 check-engine-clock flat-timing``        9fdd8f3     2           all passed
``long-nets vt-mix``
``make handoff-refresh``, committed as 3b6f005         9fdd8f3     1           the engine's views again
``make -k -j 2 own-checks``, spare checks              3b6f005     4           all passed
``make signoff-record``: tiles (whole runs)            3b6f005     27          both SIGNOFF PASS, 29 checks
``make signoff-record``: engines (recorded checks)     3b6f005     82          both 10 of 10 passed
``signoff run ... --only ir`` for both engine grades   3b6f005     30          both passed
``make -k view-compare-1p0ghz view-compare-1p1ghz``    3b6f005     3           failed, 5.16 ps pessimistic
``make handoff``, both view comparisons                a0bb845     2           passed in both grades
``make handoff-refresh``, committed as 84ac99d         7ec35d1     1           the Liberty views again
``make handoff-refresh``, committed as 185ed79         ba784be     1           the manifest's flow commit
``make -k signoff SIGNOFF_FLAGS='-j 8 --release'``     c67dcaf     155         tiles and engine_1p1ghz SIGNOFF
(first)                                                                        PASS; the engine's run killed
                                                                               for memory in its faults check
order test: tile and engine power runs (S2)            c67dcaf     130         each engine grade counted its
                                                                               own grade's tile
``make -k signoff SIGNOFF_FLAGS='-j 8 --release'``     c67dcaf     145         all four SIGNOFF PASS, our own
                                                                               checks passed
(second)
``make handoff``, ``make -k -j 4 handoff-checks``      c67dcaf     5           all passed, each bad input
                                                                               refused, manifest as committed
=====================================================  ==========  ==========  ==============================

The first engine layout of rel-13 put the landing SRAMs' clock pins
41.2 ps ahead of their driving registers at FF, under the 45 ps that hold
into them needs (plan, section Clock tree). At the clock stage the register
tree's padding had overshot its target by 13 ps, and the SRAM branch, padded
to the register arrival less 130 ps, overshot its own by another 12 ps. The
SRAM branch's padding now stops at its target (commit 9fdd8f3), and the
record runs that had started were stopped, since the new layout changes the
engine's views and the hand-off manifest.

Own checks on rel-13 at commit 9fdd8f3
--------------------------------------

========================================  ======================================
check                                     result
========================================  ======================================
flat timing, func SS, 1.0 / 1.1 GHz       setup +106.1 / +15.1 ps, hold +31.0 ps
flat timing, func FF, 1.0 / 1.1 GHz       setup +266.8 / +175.8 ps, hold +10.3 ps
flat timing, shift SS / FF                setup +402.1 / +619.0 ps, hold +31.0 /
                                          +10.3 ps
SRAM advance at FF / SS                   55.7 / 101.5 ps (at least 45 ps at FF)
SRAM clock-pin slew at SS / FF            54.4 / 27.6 ps (at most 227 ps)
long nets of the M6-M7 rule               2,353, none off beyond 2.5 um
SLVT share, tile / engine                 0.8% / 23.1%
tile starting utilization                 58.7% (target 58%)
========================================  ======================================

The record
----------

The record was renewed on rel-13 at commit 3b6f005 by ``make
signoff-record``: both tile grades in whole runs side by side, then both
engine grades in runs of the recorded checks, each counting its tiles at
the record's tile run of its grade ("each peacock_tile counts with the
7.734 mW of its own run" in record-engine_1p1ghz-1.3). The figures against
release 1.2's record:

==================  ===================  ==============  ==============  ==============
configuration       figure               release 1.2     1.3, 1.0 GHz    1.3, 1.1 GHz
==================  ===================  ==============  ==============  ==============
tile                power_mw             7.060           7.107           7.734
tile                setup_slack_ns       0.0896          0.1164          0.0254
tile                hold_slack_ns        0.0091          0.0102          0.0102
tile                synth_cells          21,331          21,920          21,920
tile                cell_area_um2        3,254.4         3,315.5         3,315.5
engine              power_mw             180.28          179.42          189.02
engine              setup_slack_ns       0.0657          0.0970          0.0060
engine              hold_slack_ns        0.0101          0.0102          0.0102
engine              synth_cells          22,947          23,312          23,312
engine              cell_area_um2        7,008.4         6,899.2         6,899.2
engine              wire_length_um       1,003,000       1,010,100       1,010,100
==================  ===================  ==============  ==============  ==============

The engine's power at 1.1 GHz is 9.6 mW above 1.0 GHz's: 4.6 mW in its own
instances (1.9 mW of it the SRAMs' clock and data pins) and 5.0 mW in the
tiles, while leakage and the macro adders stay. The goals are 195 and
205 mW. The breakdown by cause of
both grades, by ``flow/checks/power_breakdown.py`` on the record runs:

::

    ==============  ==============  ==============
    figure (mW)     record-engine   record-engine_1p1ghz
    ==============  ==============  ==============
    power           179.42          189.02
    internal        36.23           39.39
    switching       16.37           17.80
    leakage         3.56            3.56
    clock           2.95            3.22
    sequential      6.00            6.53
    combinational   21.40           23.23
    macro           149.08          156.04
    instances       56.17           60.75
    tiles (8x)      56.85           61.87
    macro adders    66.40           66.40
    ==============  ==============  ==============

    ====================  ==========  ==========
    SRAM kind, total mW   1.0 GHz     1.1 GHz
    ====================  ==========  ==========
    fakeram_256x128       52.65       54.35
    fakeregfile_128x64    34.53       34.57
    fakeram7_256x32       5.04        5.25
    ====================  ==========  ==========

The engine's static drop, from runs of the IR check alone on the same
build, and the same in the release runs: 0.49% VDD and 0.80% VSS at 1.0 GHz, 0.54% and 0.86% at 1.1 GHz
(limit 2%), the worst at a clock buffer in the feeder's column. The tile's:
0.27% and 0.23%, 0.30% and 0.25% (limit 1%).

The release runs
----------------

The first ``make -k signoff SIGNOFF_FLAGS='-j 8 --release'`` (13:15 to
15:50) ran the two tile grades side by side (24 minutes, both SIGNOFF PASS)
and then the two engine grades side by side. engine_1p1ghz gave SIGNOFF
PASS after 131 minutes. The 1.0 GHz engine's run had passed 31 checks when
the kernel's out-of-memory killer ended it in its faults check (its
process held 10.8 GB); beside the two engine runs stood a whole tile run
with 8 jobs and an engine power run of the order test, which were started
there to use idle cores and took the memory. The command was run again on
the same build with nothing beside it (16:17 on), and its runs are the
release runs below. Every layout stage was found unchanged and nothing but
sign-off ran again.

Excerpts of the second command's runs (``build/signoff-runs/signoff-CONFIG.log``)::

    release-tile-1.3: SIGNOFF PASS tile: 30 passed; not applicable: frozen, macros, antenna, levels
    figures: synth_cells=21920 cell_area_um2=3315.5 wire_length_um=1.3428e+05 power_mw=7.1068
      period_ns=1 setup_slack_ns=0.11645 hold_slack_ns=0.010183 timed_endpoints=11818
    release-tile_1p1ghz-1.3: SIGNOFF PASS tile_1p1ghz: 30 passed; not applicable: frozen, macros, antenna, levels
    figures: power_mw=7.7335 period_ns=0.909 setup_slack_ns=0.025448 hold_slack_ns=0.010183
    release-engine-1.3: SIGNOFF PASS engine: 32 passed; not applicable: frozen, antenna
    figures: synth_cells=23312 cell_area_um2=6899.2 wire_length_um=1.0101e+06 power_mw=179.42
      period_ns=1 setup_slack_ns=0.097029 hold_slack_ns=0.01023 timed_endpoints=32740
      exceptions=42 excepted_endpoints=508 max_delays_ns=1.909
      note: each peacock_tile counts with the 7.107 mW of its own run
    release-engine_1p1ghz-1.3: SIGNOFF PASS engine_1p1ghz: 32 passed; not applicable: frozen, antenna
    figures: power_mw=189.02 period_ns=0.909 setup_slack_ns=0.006029 hold_slack_ns=0.01023
      max_delays_ns=0.909
      note: each peacock_tile counts with the 7.734 mW of its own run
    sdc: tile 20 of 20, engine 23 of 23 items, in both grades
    ir: engine drop/VDD 0.49 / 0.535 %, drop/VSS 0.80 / 0.859 % (at most 2)
    record: tile 17 of 17, engine 18 of 18 items, in both grades
    make handoff-checks: PASS handoff_sdc: 24 figures within 1.0 ps of sign-off (engine, tile),
      and the same for (engine_1p1ghz, tile_1p1ghz); PASS view_compare: 12 views no more
      optimistic than flat timing, and within 5.0 ps of it (each grade); PASS pg_check tile
      and engine

The figures equal the record's in every recorded figure and those of the
first command's runs in every figure; the record check passed in each.

The view comparison
-------------------

``make view-compare-1p0ghz`` and ``-1p1ghz`` failed on the views of
3b6f005: the engine's were 5.05 to 5.16 ps pessimistic at its scan outputs
and round outputs at SS and TT, over the 5 ps allowed. The boundary step had
only moved a port's arcs by what the view read optimistic. It now moves an
output's late arcs by its setup gap either way (commit a0bb845), and both
comparisons passed on the same build, the two grades giving the same gaps.

The order test (design review S2)
---------------------------------

Both tile grades share one GDS, so an engine that took the newest tile
report on it would count the other grade's tile power whenever that grade
ran last. The test ran whole tile runs in both orders on rel-13, each
followed by the power check of the engine grade whose tile ran first, with
the other grade's tile run the newer:

==========================================  =====  ==============================
run, in order                               ended  result
==========================================  =====  ==============================
tile: the first release command's run       13:39  SIGNOFF PASS, 7.107 mW
(build/signoff/tile)
tile_1p1ghz: whole run (order-tile_1p1ghz)  14:48  SIGNOFF PASS, 7.734 mW
engine: power check alone, its tile_run     15:00  "each peacock_tile counts with
the first above (order-engine)                     the 7.107 mW of its own run",
                                                   179.42 mW
tile: whole run (order-tile)                15:45  SIGNOFF PASS, 7.107 mW
engine_1p1ghz: power check alone, its       16:04  "each peacock_tile counts with
tile_run order-tile_1p1ghz                         the 7.734 mW of its own run",
(order-engine_1p1ghz)                              189.02 mW
==========================================  =====  ==============================

Each engine grade counted its own grade's tile, and each power figure
equals its record. The test ran the power check alone, not the record
check; the release runs then counted each tile at its grade's release tile
run as well. A first power run of engine_1p1ghz named the first release
command's tile_1p1ghz folder, which the second release command began to
empty while it ran; it was stopped and run again on order-tile_1p1ghz.

Not run or open
---------------

- No build started anew at the final commit: rel-13 began at f682302 and
  took the later commits by ``git pull``, each stage redone where the
  content of its inputs changed.
- The order test ran the engines' power check alone, not their record.
- The first release command's 1.0 GHz engine run did not finish (memory),
  so that command did not pass as a whole; the second did.
