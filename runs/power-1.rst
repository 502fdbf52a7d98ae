power-1: power recovery of release 1.2
======================================

Release 1.0 and 1.1 signed the engine off at 271.7 mW at TT on the workload.
Release 1.2 recovers power at the same clock, outline and bars. Every figure
here is sign-off's power check on a routed layout, broken down by ``flow/checks/power_breakdown.py`` from the run's
``power/instances.tsv``, its activity table and the engine's final netlist,
whose tables are quoted below as it prints them.
A layout of the engine takes about six minutes here, so each change was
judged on a routed database rather than at placement.

Before: the merged mainline
---------------------------

Run power-base, build r12-dev: the first build of the merged mainline, with
the final word's flag in the RTL (design sources of commit 40bae2c), the flow
of release 1.1 and release 1.1's tile. Sign-off gave 271.61 mW:

==============  ==========  ===========  ==============
figure (mW)     power-base  power-gate1  record-engine-1.2
==============  ==========  ===========  ==============
power           271.61      179.63       180.28
internal        127.85      36.17        37.15
switching       16.80       16.52        16.71
leakage         3.55        3.54         3.54
clock           3.56        2.94         2.99
sequential      6.00        6.00         5.98
combinational   21.62       21.54        22.76
macro           240.43      149.14       148.55
==============  ==========  ===========  ==============

In run power-base the parts add up to sign-off's figure: 148.21 mW in the
engine's own instances and macros, 57.00 mW for eight tiles at the 7.125 mW of the tile's
own run, and 66.40 mW of the specification's macro adders. Per SRAM kind,
with each enable's share of the workload's cycles from the activity of the
same run (mean over the macros of the kind, and the largest):

::

    ====================  =====  ======  ======  =====  =====  ======  ==============================
    SRAM kind             count  clock   data    leak.  adder  total   enables, share of cycles
                                 pins    pins                          (mean / largest)
    ====================  =====  ======  ======  =====  =====  ======  ==============================
    fakeram_256x128           8   21.52    0.68   1.03   32.0   55.23  ce 87.1% / 87.1%, we 43.6% / 43.6%
    fakeregfile_128x64       16   86.08    0.00   2.06   32.0  120.15  ren 0.5% / 0.5%, wen 0.3% / 0.4%
    fakeram7_256x32           2    5.38    0.02   0.26    2.4    8.05  ce 43.9% / 43.9%, we 0.7% / 0.7%
    ====================  =====  ======  ======  =====  =====  ======  ==============================

The engine's own logic, each unnamed cell counted in the unit that most of
the cells it drives belong to, in mW:

::

    ==============================  ======  ========  ========  =======  =======
    engine's own logic              cells   internal  switching leakage  total
    ==============================  ======  ========  ========  =======  =======
    u_feeder                         36670    12.286    12.882    0.098   25.267
    clock tree                         416     1.334     2.211    0.003    3.548
    u_eq_broadcast                    3017     0.724     0.912    0.007    1.643
    u_round_sequencer                 2323     0.181     0.002    0.013    0.196
    u_ring_master                     2735     0.168     0.011    0.006    0.185
    u_adder_tree                     12031     0.047     0.064    0.059    0.171
    u_job_control                      854     0.125     0.019    0.002    0.146
    top level (ports, ties, scan)     3919     0.002     0.004    0.012    0.018
    all of it                        62096                                31.180
    ==============================  ======  ========  ========  =======  =======

The free-running macro clocks were the largest cause by far. Each clock pin
is charged 1.345 pJ on each edge in the macros' Liberty, whatever the
enables say, so the 16 register files' 32 clock pins took 86.1 mW while their
ports were enabled for 0.3 to 0.5% of the cycles, the landing banks 21.5 mW
at 87% and the tables 5.4 mW at 44%. Next come the tiles (57.0 mW), the
specification's fixed adders (66.4 mW) and the feeder (25.3 mW). Of the
feeder's, its named registers take 5.2 mW (lane staging 3.1 mW, the stream
and landing data 1.9 mW) and the logic and repeaters that the netlist puts
with it about 20 mW, switching on every beat of the fold.

Change 1: SRAM clock gates
--------------------------

The goal of 195 mW went into ``signoff/engine.toml`` with its reason
(commit c85df8d) after run power-base and before the first power run of a
change. Commit aa7c815 put a clock gate in front of every macro clock pin (plan,
section SRAM clock gates), and commit ecd7157 built them into the clock
tree. Run power-gate1, build wt-gate: the gated RTL and clock script on the
flow of release 1.1 without spare cells, with the tile resynthesized (its
logic unchanged, only its clock gates' instance names) and counted at
release 1.1's 7.125 mW. Sign-off gave 179.63 mW, 92.0 mW less: 91.4 mW at
the macro clock pins (85.6 at the register files, 2.8 at the landing banks,
which keep 87% of their edges, and 3.0 at the tables) and 0.6 mW in the
clock tree, which lost the register files' buffers:

::

    ====================  =====  ======  ======  =====  =====  ======  ==============================
    SRAM kind             count  clock   data    leak.  adder  total   enables, share of cycles
                                 pins    pins                          (mean / largest)
    ====================  =====  ======  ======  =====  =====  ======  ==============================
    fakeram_256x128           8   18.77    0.77   1.03   32.0   52.58  ce 87.1% / 87.1%, we 43.6% / 43.6%
    fakeregfile_128x64       16    0.46    0.00   2.06   32.0   34.53  ren 0.5% / 0.5%, wen 0.3% / 0.4%
    fakeram7_256x32           2    2.37    0.02   0.26    2.4    5.04  ce 43.9% / 43.9%, we 0.7% / 0.7%
    ====================  =====  ======  ======  =====  =====  ======  ==============================

::

    ==============================  ======  ========  ========  =======  =======
    engine's own logic              cells   internal  switching leakage  total
    ==============================  ======  ========  ========  =======  =======
    u_feeder                         33577    12.173    12.959    0.105   25.237
    clock tree                         342     1.096     1.692    0.002    2.789
    u_eq_broadcast                    2800     0.732     0.893    0.007    1.632
    u_ring_master                     2762     0.177     0.017    0.005    0.199
    u_round_sequencer                 2296     0.181     0.001    0.009    0.191
    u_job_control                      849     0.131     0.042    0.002    0.175
    SRAM clock gates                    42     0.037     0.100    0.000    0.138
    u_adder_tree                     11691     0.027     0.015    0.042    0.084
    top level (ports, ties, scan)     3758     0.002     0.004    0.012    0.018
    u_reset_sync                         9     0.004     0.001    0.000    0.005
    all of it                        58374                                30.482
    ==============================  ======  ========  ========  =======  =======

The 42 gates cost 0.14 mW. The register tree came out two levels deeper
than in the baseline build (12 against 10) for the same 4,906 sinks, and the
first gated layout then padded the trunk by one buffer to follow it, which
took the tile pins to 244.9 to 247.5 ps at SS, outside the trunk window of
200 to 245 ps (engine clock report of that layout). The pad step (about
29 ps) is larger than the target's tolerance, so ``pad_branch`` now takes a
pad out again when it would carry the trunk past 245 ps less 15 ps of
routing growth. The layout above is the one with that fix: tile pins 215.1
to 217.8 ps, skew with the tiles' registers 68.5 ps at SS and 38.8 ps at FF,
least SRAM advance 59.2 ps at FF and 97.2 ps at SS, largest macro clock-pin
slew 54.8 ps at SS and 28.1 ps at FF.

The tile
--------

The tile's 7.125 mW (release 1.1) is almost all its two fold multipliers,
accumulators and staging, which work on every beat of both folds (about
65,500 of the workload's 75,200 cycles). Multipliers 2 and 3 serve only the
rounds and are already behind their own clock gates, and the tile's leakage
is 0.03 mW, so neither a Vt swap nor more gating has a cause to act on, and
we changed nothing in its logic. The tile of the development build (gate
names changed, spare cells added, run power-tile-dev) gave 7.060 mW.

After: release 1.2
------------------

Run record-engine-1.2 on build r12-dev, the layout of release 1.2 with the
gates and the spare cells at both levels, whose final DEFs equal those of
the release build rel-12 byte for byte, gave 180.28 mW (goal 195 mW), with
the tiles at their own run's 7.060 mW:

::

    ====================  =====  ======  ======  =====  =====  ======  ==============================
    SRAM kind             count  clock   data    leak.  adder  total   enables, share of cycles
                                 pins    pins                          (mean / largest)
    ====================  =====  ======  ======  =====  =====  ======  ==============================
    fakeram_256x128           8   18.77    0.70   1.03   32.0   52.51  ce 87.1% / 87.1%, we 43.6% / 43.6%
    fakeregfile_128x64       16    0.46    0.00   2.06   32.0   34.53  ren 0.5% / 0.5%, wen 0.3% / 0.4%
    fakeram7_256x32           2    2.37    0.02   0.26    2.4    5.04  ce 43.9% / 43.9%, we 0.7% / 0.7%
    ====================  =====  ======  ======  =====  =====  ======  ==============================

::

    ==============================  ======  ========  ========  =======  =======
    engine's own logic              cells   internal  switching leakage  total
    ==============================  ======  ========  ========  =======  =======
    u_feeder                         33584    13.088    13.236    0.112   26.436
    clock tree                         403     1.144     1.685    0.002    2.832
    u_eq_broadcast                    2644     0.709     0.886    0.007    1.601
    u_ring_master                     2893     0.180     0.019    0.006    0.206
    u_round_sequencer                 2249     0.182     0.003    0.011    0.196
    u_job_control                      830     0.136     0.034    0.002    0.173
    SRAM clock gates                    42     0.037     0.100    0.000    0.138
    u_adder_tree                     11667     0.042     0.019    0.039    0.100
    top level (ports, ties, scan)     4305     0.002     0.004    0.013    0.020
    u_reset_sync                        24     0.010     0.001    0.000    0.011
    all of it                        58890                                31.724
    ==============================  ======  ========  ========  =======  =======

Against run power-gate1 the tiles are 0.5 mW lower and the engine's own
logic 1.2 mW higher, most of it in the feeder. That layout differs in the
spare cells and in the ECO stage's hold repair on the routed wires. The
difference was not traced further. The release run's figure is in the
README, and the release run compares it with this record.

What failed or went unchecked
-----------------------------

- The first gated layout failed our own clock check on the trunk window
  (above). Its power was not measured.
- The gain was judged on routed development layouts with sign-off's own
  power check, not at placement, because an engine layout takes six
  minutes here and the check needs a routed database.
- Run power-gate1 counted the tiles at release 1.1's 7.125 mW, because its
  tile had only renamed gates. The release figure counts the tile of its
  own run.
- The activity comes from sign-off's simulation without cell delays, so
  glitch power is left out, and the macros' power is that of their
  typical Liberty and the specification's adders, an estimate.
- No change beyond the SRAM gates was tried at the engine, since one
  change met the goal with 15 mW to spare. The next causes would be the
  feeder's lane staging and landing data (25 mW) and the landing banks'
  clock pins, enabled on 87% of the cycles (18.8 mW).
