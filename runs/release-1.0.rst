Release 1.0
===========

Release 1.0 is the build of commit 104ad30 (design sources as of commit
aa46a70) from a clean checkout with an empty build folder (build clean-3).
Both levels gave SIGNOFF PASS under ``--release`` on that one build, and every
one of our own checks passed on it.

Commands
--------

The checkout was cloned into a new folder, with ``build/`` a link to an empty
cache folder. In order:

::

  make -k signoff-runs SIGNOFF_FLAGS='-j 8 --release --record'
  signoff run signoff/tile.toml --only RECORD_CHECKS --record -j 4 --out build/signoff-runs/record-tile
  signoff run signoff/engine.toml --only RECORD_CHECKS --record -j 8 --out build/signoff-runs/record-engine
  signoff run signoff/tile.toml -j 8 --release
  signoff run signoff/engine.toml -j 8 --release
  make -k own-checks
  make view-compare
  make handoff-check

RECORD_CHECKS stands for lock, design, bench, size, placement, routing,
power, slack, constrained and exceptions, the checks whose figures
``runs/signoff.csv`` holds. The first command built both levels to GDS, the
views of both levels and ``make handoff``, then stopped at the sign-off
step: ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. The record was therefore renewed first in
runs of its own (record-tile-1, record-engine-1), and the release runs
followed on the same build. ``make signoff-record`` (commit ff98306) now
runs the two record runs, so a release is ``make signoff-record`` followed by
``make -k signoff SIGNOFF_FLAGS='-j 8 --release'``.

Changes since the last signed-off build
---------------------------------------

=========================================================  ===========================
change                                                     record
=========================================================  ===========================
tile logic that the engine cannot reach removed            ``rtl-change-1.rst``
(TILE_FLAGS, passes of count zero)
round latency assertions, round-rate bounds from the       ``mutants-1.rst``
four multipliers, three planted faults
outline fixed at the freeze, starting utilization checked  ``route-engine-4.rst``
output budgets counted as sign-off counts them, south      ``route-engine-4.rst``
row's scan chains on the south edge
make handoff, standalone SDC, clock-arrival reports,       ``handoff-1.rst``
committed views under [[rebuilt]]
engine views with reset bounds and the hand-off SPEF       ``handoff-1.rst``
tile views from the hand-off SPEF, every engine stage      commit cde46b3, below
listing the tile's views
round_valid buffered in the ECO, flat output budgets as    commit aa46a70, below
sign-off counts them
=========================================================  ===========================

The last two changes were made on the build of commit cde46b3
(route-engine-5). The tile's views were written from the router's
extraction, which gives the tile about 9% more capacitance than sign-off's,
and the engine's view then read the scan outputs that leave the tiles up to
12.7 ps optimistic for hold (``runs/handoff-1.rst``). Both levels' views now
read the hand-off SPEF. Only the engine's floorplan listed the tile's views
as an input, so with new views the floorplan came out the same and no later
stage ran again; every engine stage now lists them. The engine rebuilt on the
new views reads +45.8 ps setup and +9.7 ps hold in the flow, with 0 router
violations.

Flat timing on that layout then failed twice:

::

  FAIL flat_timing func ss: negative setup slack; setup_wns=-4.74 ... (scan_out[3])
  FAIL flat_timing func ff: negative hold slack; ... hold_wns=-4.10 (round_valid)

The setup miss is the output budget counted from the early arrival at the
reference register, which the layout stages already correct
(``runs/route-engine-4.rst``); flat timing now makes the same correction.
The hold miss is real in our timer: round_valid leaves its register through
one inverter like the round_data bits, which the ECO stage already buffers,
so round_valid now gets a buffer too (97 buffers, 0 router violations).

=====================  ==================  ==================
flat timing            before (cde46b3)    after (aa46a70)
=====================  ==================  ==================
func SS setup / hold   -4.74 / +24.45 ps   +50.67 / +24.45 ps
func FF setup / hold   +210.67 / -4.10 ps  +242.15 / +3.95 ps
shift SS setup / hold  +531.91 / +24.45    +531.91 / +24.45 ps
shift FF setup / hold  +715.42 / -4.10 ps  +715.42 / +3.95 ps
=====================  ==================  ==================

Sign-off on the release build
-----------------------------

Both release runs read the one build (``build/signoff/tile`` and
``build/signoff/engine`` of clean-3):

::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  SIGNOFF PASS engine: 32 passed; not applicable: frozen, antenna

====================================  ==================  ==================
figure                                release-tile-1.0    release-engine-1.0
====================================  ==================  ==================
setup slack at SS                     +79.2 ps            +43.8 ps
hold slack at FF                      +9.9 ps             +9.2 ps
static drop (limit)                   0.23% (1%)          1.66% VDD, 1.53%
                                                          VSS (2%)
power at TT on the workload           7.1 mW              271.7 mW
mutants, all / control                26 of 30, 18 of 20  27 of 30, 15 of 20
lines, branches                       99.7%, 97.5%        99.4%, 98.3%
DRC violations                        0                   0
die area (goal)                       5,690 um2 (5,690)   127,739 um2 (127,739)
synthesized cells                     21,331              22,714
====================================  ==================  ==================

Under ``--release`` the tile's own bench does not count, and the mutant
figures are those of the top-level testbench alone. The engine's three
faults each failed the bench as planted:

::

  PASS  faults  ... caught by bench:run/test=workload: %Error: peacock_engine.sv:954:
        Assertion failed in peacock_tb.dut.round_latency_bound: round word 8 cycles after th...
  ... Assertion failed in peacock_tb.dut.u_tile0.sum_latency_bound: sum_valid 3 cycles after...
  ... BENCH FAIL ... round 1 word came 172 cycles after its challenge, more than 152

The engine's levels check read the tile's release run (``signoff/tile
report.json says PASS``), and [[rebuilt]] found the 8 committed views of
each level equal to the rebuilt ones. The flow's final report of the engine
reads +45.8 ps setup and +9.7 ps hold, within 2 ps of sign-off.

Own checks on the release build
-------------------------------

``make -k own-checks`` passed every check on clean-3:

=====================================  ==============================================
check                                  result
=====================================  ==============================================
floorplan, tile                        starting 58.0% (target 58%), pins, chains
                                       (10, longest 281), scan enable, layers
floorplan, engine                      starting 52.0% (target 52%), keep-outs, 4
                                       channels of at most 10.0 um, 880 pins, 34
                                       macros, chains (97, longest 363)
slices                                 2,207 registers in 56 slices within 1.0 um
tile clock                             up to 187.2 / 107.1 ps (late 201.0 / 115.0), skew 13.8 / 9.5 ps
                                       (SS / FF)
engine clock                           registers with the tiles' 364.2 to 433.4 ps
                                       at SS (skew 69.2 ps), 49.4 ps at FF, least
                                       SRAM advance 61.2 ps at FF
four-state reset check, scan flush     pass, 97 chains flushed
Vt mix                                 SLVT 0.36% tile, 18.77% engine
flat timing, func                      SS +50.67 / +24.45 ps, FF +242.15 / +3.95 ps
flat timing, shift                     SS +531.91 / +24.45 ps, FF +715.42 / +3.95 ps
=====================================  ==============================================

Hand-off
--------

``make handoff`` on clean-3 wrote a manifest equal to the committed
``handoff/MANIFEST`` byte for byte (commit aa46a70 of the design sources, a
clean tree). Its first lines:

::

  commit aa46a7027ec244ee6f097e9eaa271a7accbe3982
  be8e5a1ce009dd0c70892ca1fc60a4cf70bb88376ef3330ad55b8e44d8921f1b  tile/peacock_tile.lef
  b5318cb762d6d4231d770bc66ec227c9973a89396257f5af8fce47f009b3e019  tile/peacock_tile.gds
  6be0c29e788f42892241d160cc953a40482cb3373a79e8b31757c10e7c76b993  engine/peacock_engine.lef
  8618ecb84bbde3e4f684a426f020e9055a4ced213414679a71c24f3cb480d1bc  engine/peacock_engine.gds

``make handoff-check`` (run sdc-check-2) timed each hand-off SDC in a fresh
OpenSTA session with the hand-off netlist and SPEF and compared the worst
slacks with the release runs. The tile's 12 figures agree within 0.35 ps,
and every engine hold figure is exact. The engine's six setup figures
differ by 1.0 to 2.1 ps, because the SDC names one reference register for
each clock while sign-off picks the register nearest the mean at each
corner:

::

  engine  func   ss     setup        43.782       42.758   -1.024
  engine  func   tt     setup       157.190      155.068   -2.122
  engine  func   ff     setup       219.080      217.560   -1.520
  engine  shift  ss     setup       525.648      526.671    1.023
  engine  shift  tt     setup       649.897      652.019    2.122
  engine  shift  ff     setup       720.856      722.376    1.520

The functional figures are pessimistic and the shift figures optimistic by
at most 2.1 ps, so the target of 1 ps is missed at 6 of 24 figures.

``make view-compare`` (run view-compare-2) compared the engine's views with
flat timing at SS and FF. The clk chains' scan outputs, which leave the
tiles, now read 6.6 ps optimistic for hold at SS and 4.4 ps at FF (12.7 and
7.9 ps in handoff-1, with the tile's views from the router's extraction).
The other clk ports are still about 2 ps optimistic in setup at the inputs
and in hold at the outputs, and the ring ports within 0.5 ps.

What failed or went unchecked
-----------------------------

- The first sign-off step of ``make -k signoff-runs`` stopped, since a
  release cannot write the record (above).
- The hand-off SDC misses 1 ps at six engine setup figures, and the views
  stay optimistic by up to 6.6 ps at the tiles' scan outputs.
- The release runs had the machine to themselves only in part. The record
  runs, CI (run ci-5) and our own checks ran beside them, so their times
  are not those of an idle machine.
- The SRAM merge, DRC and LVS of a merged GDS were not run, since the kit
  has no GDS for the three SRAMs. Shift mode, TT and the tile's views were
  not compared with flat timing.
