release-1.3.1: the fix of the table access at a tlast abort
===========================================================

Release 1.3.1 changes one module of the engine's RTL. peacock_job_control
cleared busy at the edge after stream_error, while the feeder's readout
stopped only at the edge after abort. In the one cycle between, a table
access was passed on as table_request, lost the macros to weight_read in
peacock_eq_broadcast and was still answered from table_response: on the
release 1.3 RTL the locked testbench's ``tlast`` run read 0x00AB0014 for
EQ_COL[0x15], the previous access's value, where 0x00AB0015 was written,
and a write in that cycle was answered as done and lost. Job control now
takes weight_read as table_fold and refuses a table access while busy or
table_fold is high (commit 569642d).

The tile's RTL does not change. The engine was synthesized and laid out
again by the unchanged flow rather than mended by an ECO, because the
released database was no longer on the machine and the flow rebuilds it in
minutes. ECO 1's files, which no layout since release 1.2 needs, are kept in
``runs/eco-1/`` (run record ECO 1).

Commands and times
------------------

Build r14 is this checkout's build folder, empty at commit 0778c28 (release
1.3's last commit); the fix and the hand-off label were committed on it and
each stage was redone where the content of its inputs changed. The tile's
layout was made before the fix and is byte for byte release 1.3's.

==========================================  ==========  ========  ===============================
step                                        commit      minutes   result
==========================================  ==========  ========  ===============================
tile layout (1)                             0778c28     1         the tile to GDS and views,
                                                                  byte for byte release 1.3's
engine bench, old and fixed RTL (2)         420435e,    2         the tlast run fails on the old
                                            569642d               RTL, 16 of 16 on the fixed
engine layout (3)                           569642d     8         synthesis to GDS, views,
                                                                  hand-off files
engine slack at 1.1 GHz (4)                 569642d     17        both checks passed, setup
                                                                  +16.1 ps
hand-off refresh (5)                        16b9817     1         committed as 1e3ee28
own checks (6)                              1e3ee28     6         all passed, each bad input
                                                                  refused
tile release runs (7)                       1e3ee28     21        both SIGNOFF PASS, 30 checks
engine function checks (8)                  499b6ff     22        all six passed
engine record runs (9)                      4def192     47        both 10 of 10 passed, the
                                                                  record committed as d5befed
CI, run ci-15 (10)                          4def192     12        10 of 10 steps
engine release runs (11)                    d5befed     80        both SIGNOFF PASS, 32 checks
hand-off checks (12)                        d5befed     3         all passed, each bad input
                                                                  refused
one release command (13)                    e27b773     97        all four SIGNOFF PASS, our own
                                                                  checks passed
==========================================  ==========  ========  ===============================

The commands, by step number::

    (1)  make route-tile tile-views
    (2)  signoff run signoff/engine.toml --only design,bench --out build/signoff-runs/bench-engine-old
         signoff run signoff/engine.toml --only lock,design,bench --out build/signoff-runs/bench-engine-fix
    (3)  make -j 4 signoff-views
    (4)  signoff run signoff/engine_1p1ghz.toml --only slack,electrical -j 4 --out build/signoff-runs/slack-engine_1p1ghz
    (5)  make handoff && make handoff-refresh
    (6)  make -k -j 3 own-checks
    (7)  signoff run signoff/tile.toml -j 8 --release, and the same for tile_1p1ghz, side by side
    (8)  signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants,gatesim -j 4 --out build/signoff-runs/func-engine
    (9)  signoff run signoff/engine.toml --only RECORD --record -j 8 --out build/signoff-runs/record-engine -D tile_run=build/signoff/tile,
         and the same for engine_1p1ghz with build/signoff/tile_1p1ghz, side by side
    (10) bash .ci/run, in a fresh clone with HOME an empty folder
    (11) signoff run signoff/engine.toml -j 8 --release, and the same for engine_1p1ghz, side by side
    (12) make -k -j 4 handoff-checks
    (13) make -k signoff SIGNOFF_FLAGS='-j 8 --release'

RECORD stands for the recorded checks of ``make signoff-record``
(``lock,design,bench,size,placement,routing,power,slack,constrained,exceptions``),
TILE for ``tile`` and ``tile_1p1ghz`` and ENGINE for ``engine`` and
``engine_1p1ghz``. Each engine run of the record and of the release named
its grade's release tile run as ``tile_run`` (``build/signoff/tile`` and
``build/signoff/tile_1p1ghz``), as ``make signoff-record`` and ``make
signoff`` do with their own folders. The old RTL's bench ran in a second
worktree of 420435e with a build folder of its own. The engine's mutants,
coverage and gate-level runs were started beside the tile's release runs to
learn early whether the fix held on the netlists; they ran again in the
release runs.

The fault and the fix
---------------------

The locked testbench's ``tlast`` run, on release 1.3's RTL
(``build/signoff-runs/bench-engine-old``)::

    fail run/test=tlast: BENCH FAIL clk 38039 ring 7604:  read 0x115 data 0x00cd0015
      answered status 0 data 0x00ab0014, expected status 0 data 0x00ab0015

and on the fixed RTL (``bench-engine-fix``)::

    PASS  bench        16 of 16 items passed, 74 s

In gate-level simulation and under mutants the fixed engine passed in run
func-engine-1.3.1 (gatesim 24 of 24 items; mutants 27 of 30 over all
modules and 15 of 20 in control logic, as release 1.3; line and branch
coverage 99.44% and 98.30%). The mutants over the control logic are drawn
from a list that the new condition lengthens by one entry, so the survivors
96, 99, 102 and 108 of earlier releases are now numbered 97, 100, 103 and
109, with the same changes (``doc/verification.rst``).

The engine's layout
-------------------

The flow's own report of the new engine at 909 ps, with the output guard of
40 ps, reads -3.64 ps at SS (scan_in[93] into a feeder register through the
scan input's buffer chain), hold +10.47 ps at FF, and no DRC violation after
detailed routing; global routing left 15 gcells over their capacity by one
track. Sign-off, without the flow's guard, reads +16.1 ps at 1.1 GHz where
release 1.3's layout read +6.0 ps. The placement moved 701 of the 880 signal
pins along their edges, each on its own edge and layer.

==================  ===================  ==============  ==============
configuration       figure               release 1.3     release 1.3.1
==================  ===================  ==============  ==============
engine              power_mw             179.42          179.64
engine_1p1ghz       power_mw             189.02          189.25
engine              setup_slack_ns       0.0970          0.1071
engine_1p1ghz       setup_slack_ns       0.0060          0.0161
engine (both)       hold_slack_ns        0.0102          0.0100
engine (both)       synth_cells          23,312          23,273
engine (both)       cell_area_um2        6,899.2         6,886.2
engine (both)       wire_length_um       1,010,100       1,008,400
==================  ===================  ==============  ==============

Own checks on build r14
-----------------------

========================================  ======================================
check                                     result
========================================  ======================================
flat timing, func SS, 1.0 / 1.1 GHz       setup +106.95 / +15.95 ps, hold +31.00 ps
flat timing, func FF, 1.0 / 1.1 GHz       setup +243.74 / +152.74 ps, hold
                                          +10.47 ps
flat timing, shift SS / FF                setup +408.43 / +612.33 ps, hold +31.00
                                          / +10.47 ps
SRAM advance at FF / SS                   59.2 / 105.4 ps (at least 45 ps at FF)
SRAM clock-pin slew at SS / FF            55.1 / 28.2 ps (at most 227 ps)
engine skew, clk registers SS / FF        68.6 / 38.7 ps (at most 100 ps)
long nets of the M6-M7 rule               2,575, none off beyond 2.5 um
SLVT share, tile / engine                 0.8% / 25.8%
engine starting utilization               52.0% (target 52%)
equivalence of the hand-off netlist       equivalent (the bad input refused)
========================================  ======================================

The release runs
----------------

The four configurations ran under ``--release`` on build r14 against the
committed record: the tile's two grades side by side from 01:54 to 02:15,
and, after the engine's record had been renewed and committed, the engine's
two grades side by side from 03:09 to 04:29, with nothing beside them. Excerpts
(``build/signoff-runs/signoff-CONFIG.log``)::

    release-tile-1.3.1: SIGNOFF PASS tile: 30 passed; not applicable: frozen, macros, antenna, levels
    figures: synth_cells=21920 cell_area_um2=3315.5 wire_length_um=1.3428e+05 power_mw=7.1068
      period_ns=1 setup_slack_ns=0.11645 hold_slack_ns=0.010183 timed_endpoints=11818
    release-tile_1p1ghz-1.3.1: SIGNOFF PASS tile_1p1ghz: 30 passed; not applicable: frozen, macros, antenna, levels
    figures: power_mw=7.7335 period_ns=0.909 setup_slack_ns=0.025448 hold_slack_ns=0.010183
    release-engine-1.3.1: SIGNOFF PASS engine: 32 passed; not applicable: frozen, antenna
    figures: synth_cells=23273 cell_area_um2=6886.2 wire_length_um=1.0084e+06 power_mw=179.64
      period_ns=1 setup_slack_ns=0.10709 hold_slack_ns=0.010041 timed_endpoints=32740
      exceptions=42 excepted_endpoints=508 max_delays_ns=1.909
      note: each peacock_tile counts with the 7.107 mW of its own run
    release-engine_1p1ghz-1.3.1: SIGNOFF PASS engine_1p1ghz: 32 passed; not applicable: frozen, antenna
    figures: power_mw=189.25 period_ns=0.909 setup_slack_ns=0.016094 hold_slack_ns=0.010041
      max_delays_ns=0.909
      note: each peacock_tile counts with the 7.734 mW of its own run
    ir: engine drop/VDD 0.48943 / 0.53229 % at u_tile2, drop/VSS 0.83729 / 0.89929 % at
      clkbuf_leaf_4__09646_ (at most 2)
    mutants: engine 27 of 30 and 15 of 20 caught in both grades
    sdc: engine 23 of 23 items; rebuilt 21 of 21; faults 8 of 8; record 18 of 18, in both grades
    make handoff-checks: PASS handoff_sdc: 24 figures within 1.0 ps of sign-off (engine, tile),
      and the same for (engine_1p1ghz, tile_1p1ghz); PASS view_compare: 12 views no more
      optimistic than flat timing, and within 5.0 ps of it (each grade); PASS pg_check tile
      and engine

Every figure of the tile's runs equals release 1.3's record, and every
recorded figure of the engine's equals its renewed record. ``make -k signoff
SIGNOFF_FLAGS='-j 8 --release'`` then ran as one command on the same build
at commit e27b773 (04:48 to 06:25): nothing was rebuilt, the four
configurations gave SIGNOFF PASS again with every figure above and the same
drops, and our own checks passed. Its logs replaced those of the separate
runs in ``build/signoff-runs/``. The engine's
power by cause, by ``flow/checks/power_breakdown.py`` on the release runs,
against release 1.3's record runs:

::

    ==============  ==============  ==============  ==============  ==============
    figure (mW)     1.3, 1.0 GHz    1.3.1, 1.0 GHz  1.3, 1.1 GHz    1.3.1, 1.1 GHz
    ==============  ==============  ==============  ==============  ==============
    power           179.42          179.64          189.02          189.25
    internal        36.23           36.29           39.39           39.45
    switching       16.37           16.50           17.80           17.93
    leakage         3.56            3.60            3.56            3.60
    macro           149.08          148.97          156.04          155.93
    instances       56.17           56.38           60.75           60.98
    tiles (8x)      56.85           56.85           61.87           61.87
    ==============  ==============  ==============  ==============  ==============

Not run or open
---------------

- No build started anew from a clean clone at the final commit: r14 began
  as this checkout's empty build folder at 0778c28 and took the commits of
  the fix as they were made, each stage redone where the content of its
  inputs changed.
- The release runs named in the README ran as four ``signoff run``
  commands, in the order and pairing of ``make signoff``; the tile's runs
  served as the engine's ``tile_run`` in the record runs and the release
  runs alike. The one command repeated them afterwards.
- Design review S2's order test was not run again; each engine grade's
  power check named its grade's tile run explicitly.
- The locked testbench sweeps the access around one abort point; other
  abort points rest on the same condition in job control.
- ECO 1's files in ``runs/eco-1/`` were not run again; they run only at
  commit 68ed673.
