release-1.3: the release build of release 1.3
=============================================

Release 1.3 is built in one build, rel-13, begun as a clean clone of the
repository with an empty build folder at commit f682302, whose design and
flow closed the 1.1 GHz grade on the development builds (``runs/speed-1.rst``).
The clone took later commits by ``git pull``, and each stage was redone
where the content of its inputs changed. The release runs have not run yet,
so no configuration of release 1.3 is signed off.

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
