release-1.2: the release build of release 1.2
=============================================

Release 1.2 was built from a clean clone of the repository with an empty
build folder (build rel-12) and signed off under ``--release`` at both
levels. The clone was made at commit 538110f, whose design and flow are
those of the release, and moved forward twice between runs, each time by
commits that changed only the record and notes.

Commands and times
------------------

=====================================================  ==========  ==========  ======================
command                                                commit      minutes     result
=====================================================  ==========  ==========  ======================
``make signoff-views``                                 538110f     36          both levels to GDS,
                                                                               views, hand-off files
``signoff run signoff/tile.toml -j 4 --release``       78f5677     47          SIGNOFF PASS, 30 checks
``make -k -j 2 own-checks``                            78f5677     3           all passed
``make -k spare-trial spares-bad spare-find-bad``      78f5677     1           all passed
``signoff run signoff/engine.toml -j 12 --release``    6218b88     104         SIGNOFF PASS, 32 checks
``make handoff``, ``make -k -j 4 handoff-checks``      6218b88     3           one target failed
``make handoff``, ``make -k -j 4 handoff-checks``      1680e44     2.5         all passed
=====================================================  ==========  ==========  ======================

These are the steps of ``make -k signoff SIGNOFF_FLAGS='-j 8 --release'``,
run one by one, because the engine's record was renewed while the tile's
release run went on. The tile's release ran beside the engine's record run
on the development build, and the spare checks beside the engine's release.

The record
----------

The record was renewed from the development build r12-dev: the tile by a
full sign-off run with ``--record`` (record-tile-1.2, SIGNOFF PASS, 29
checks) and the engine by sign-off's recorded checks with ``--record``
(record-engine-1.2, 10 of 10 passed). Both levels' final DEFs, synthesized
netlists and the engine's final netlist in r12-dev and rel-12 are equal
byte for byte, and both release runs' record checks passed (18 of 18 items
at the engine). The figures that moved against release 1.1's record:

======  ===================  ==============  ==============
level   figure               release 1.1     release 1.2
======  ===================  ==============  ==============
tile    power_mw             7.125           7.060
tile    setup_slack_ns       0.0792          0.0896
tile    hold_slack_ns        0.0099          0.0091
tile    cell_area_um2        3,252.9         3,254.4
tile    wire_length_um       133,523         133,662
engine  power_mw             271.68          180.28
engine  setup_slack_ns       0.0438          0.0657
engine  hold_slack_ns        0.0092          0.0101
engine  cell_area_um2        6,744.0         7,008.4
engine  synth_cells          22,714          22,947
engine  timed_endpoints      32,654          32,740
engine  wire_length_um       998,187         1,003,000
======  ===================  ==============  ==============

The engine's synthesized cells grew by the 42 SRAM clock gates and the
final flag's logic, its cell area by the spare cells, the gates and the
hold buffers of the ECO stage's repair on the routed wires. ECO 1's rows
left the record with its configuration.

Sign-off figures of the release runs
------------------------------------

::

    release-engine-1.2: SIGNOFF PASS engine: 32 passed; not applicable: frozen, antenna
    figures: synth_cells=22947 die_area_um2=1.2774e+05 cell_area_um2=7008.4
      wire_length_um=1.003e+06 power_mw=180.28 setup_slack_ns=0.065738
      hold_slack_ns=0.010081 timed_endpoints=32740
    ir: drop/VDD 0.51 %, drop/VSS 0.79 % (at most 2)
    mutants: all 90 % (27 of 30), control 75 % (15 of 20)
    faults: 8 of 8, the three SRAM clock faults by make macro-clock-checks
    release-tile-1.2: SIGNOFF PASS tile: 30 passed; not applicable: frozen, macros, antenna, levels

The hand-off checks
-------------------

The first run of the hand-off checks failed ``handoff-check-bad`` alone.
Its second part reads the engine's SS SDC in shift mode at TT and must see
the comparison with sign-off fail. It did fail::

    engine  shift  tt     setup       635.439      634.285   -1.154
    FAIL handoff_sdc: engine shift tt setup: 634.285 ps against 635.439 ps, off by more than 1.0 ps

but the target then looked for the word optimistic, which release 1.1's
layout gave. With release 1.2's reference registers the wrong corner reads
pessimistic. Commit 1680e44 makes the target require the miss either way,
and the second run passed every check (``PASS handoff_sdc: 24 figures
within 1.0 ps of sign-off``, the views within 5.0 ps of flat timing and
never optimistic, both supply netlists as in the DEF). The manifest names
the last flow commit, so it was renewed for 1680e44 (commit b4d5727). Every
other hand-off file is the one that the release runs held equal to the
rebuilt one.

What went unchecked
-------------------

- ``make -k signoff`` itself was not run as one command on rel-12; its steps
  were.
- The record comes from r12-dev, not from rel-12. The byte equality of the
  two builds' layouts stands for their equality.
- The SRAM clock checks are our own check and count in no sign-off
  bench, coverage or mutant figure.
