release-1.3: the release build of release 1.3
=============================================

Release 1.3 is built in one build, rel-13, begun as a clean clone of the
repository with an empty build folder at commit f682302, whose design and
flow closed the 1.1 GHz grade on the development builds (``runs/speed-1.rst``).
The clone took later commits by ``git pull``, and each stage was redone
where the content of its inputs changed. The record of all four
configurations was renewed there and committed (7ec35d1). The release runs
have not run yet, so no configuration of release 1.3 is signed off. They
are to run on this build, at 185ed79 or a later commit that changes no
design source or flow (the hand-off manifest names the last commit of each)::

    make -k signoff SIGNOFF_FLAGS='-j 8 --release'
    make handoff
    make -k -j 4 handoff-checks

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
build: 0.49% VDD and 0.80% VSS at 1.0 GHz, 0.54% and 0.86% at 1.1 GHz
(limit 2%), the worst at a clock buffer in the feeder's column. The tile's:
0.27% and 0.23%, 0.30% and 0.25% (limit 1%).

The view comparison
-------------------

``make view-compare-1p0ghz`` and ``-1p1ghz`` failed on the views of
3b6f005: the engine's were 5.05 to 5.16 ps pessimistic at its scan outputs
and round outputs at SS and TT, over the 5 ps allowed. The boundary step had
only moved a port's arcs by what the view read optimistic. It now moves an
output's late arcs by its setup gap either way (commit a0bb845), and both
comparisons passed on the same build, the two grades giving the same gaps.

Not run
-------

- The release runs, ``make handoff`` and ``make -k handoff-checks`` after
  them (the SDC check needs the release runs' figures).
- The order test of design review S2 with whole tile runs.
- Runs of sign-off's sdc and electrical checks on both engine grades
  (``--only sdc,electrical``) were started at the end of the session: the
  electrical check passed on both (13 of 13 items), and the sdc check had
  not finished after 40 minutes and was stopped, so the engine's sdc check
  of the 1.1 GHz grade (design review S1) has not run. The tile's passed in
  both grades in the record's whole runs.
