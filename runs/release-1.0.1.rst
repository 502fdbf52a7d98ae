Release 1.0.1
=============

Release 1.0.1 changes the hand-off views and constraints of release 1.0 and
nothing else. The design sources, the layout of both levels and their
netlists, GDS, LEF, SPEF and clock reports are those of release 1.0, and
``handoff/MANIFEST`` marks each of them ``same since 1.0``. What changed:

- One timing view for each level, mode and corner, written from the hand-off
  netlists and SPEF with every tile of the engine as its netlist, carrying
  the block's derates in every arc and corrected at its boundary, so that no
  class of ports reads optimistic against flat timing.
- One SDC for each level, mode and corner, each naming the reference
  register that sign-off names at that corner.
- A netlist with supply connections and physical cells for each level.
- ``make view-compare`` for both levels, both modes and three corners,
  ``make handoff-check`` with a bound on optimism, ``make handoff-pg-check``,
  each with a bad input, and ``make handoff-checks`` to run them all.

From a clean checkout of commit 83cf194 with an empty build folder (build
rel-101), the tile's run release-tile-1.0.1 and the engine's run
release-engine-1.0.1 both gave SIGNOFF PASS with ``--release`` against the
committed record (tile 29 checks, engine 32 checks, [[rebuilt]] 15 of 15 at
each level). Every figure of both reports equalled release 1.0's but the
simulation's run time, so the record was not renewed. Our own checks passed on the same build, ``make handoff``
rebuilt every committed hand-off file byte for byte and a manifest equal to
``handoff/MANIFEST``, and ``make handoff-checks`` passed.

Causes
------

Each difference between the views of release 1.0 and flat timing was traced
to its source before a writer was changed. The figures are from the dev
build of the release-1.0 layout (build rel-1), at SS unless stated.

**The flat reference.** Run view-compare-2 timed the engine flat in OpenSTA
3.1.0, which reads a tile's SPEF with ``-path`` short of capacitance at the
tile's port nets. On the net of ``u_tile6/scan_out[2]`` it counted 4.47 to
4.61 fF of the 5.92 fF that the tile's extraction gives, and none of the
engine side's 0.19 fF, so 5.19 fF in all. The router's timer counts 6.11
fF, the sum of both files. The hold path from
``u_tile6/u_mult0.product_stage2[8]$_DFF_P_`` to scan_out[62] arrived at
601.10 ps in OpenSTA and at 605.30 ps in the router's timer (clock
transition 0), and the view's arc gave 604.74 ps. Of the 6.6 ps that
view-compare-2 read at the scan outputs, 3.07 ps stand against the router's
flat timing, which our own flat-timing check also uses. The comparison now
runs both sides in the router's timer.

**A view of views.** Release 1.0's engine view was written from the routed
database, with each tile as its own view. Written from the flat netlists
instead, the same engine view reads the scan outputs 5.8 ps optimistic at SS
and 4.2 ps at FF in the old comparison (6.6 and 4.4 before), and the worst
class 2.17 ps against 3.07 ps in the new one. Release 1.0.1 writes every view
so.

**The lumped pin.** Liberty gives a pin one capacitance. The view gives the
clk pin 18.8 fF at SS, the net from the pin to the first buffer, and the
hand-off SDC's driving cell (BUFx4_ASAP7_75t_L) gives 24.90 ps into the lumped pin
against 23.13 ps into the extracted net. The view's arc behind the pin was
exact: clk to round_data[75] took 464.76 ps in the view and 464.61 ps flat.
The clock thus reached the view about 2 ps late, which is optimistic for
input setup and output hold, the pattern that release 1.0 found in every clk
class. Between its points of clock transition (0, 40, 80, 160 and 295 ps)
a table is linear, which adds a few tenths. Before the boundary step the
views read up to 1.14 ps optimistic at the tile and 2.31 ps at the engine.

**Derates.** A tile view at SS was written twice, with and without the SDC's
derates. All 2,288 delay tables (572 clock-to-output arcs, both edges, early
and late) came out equal, and every one of the 1,052 setup and hold tables
differed (a setup row moved from 84.26 to 95.72 ps). The writer thus puts the
derates into the check arcs and leaves the delay arcs underated, the reverse
of release 1.0's note. A chip's cell derate reaches only the delay arcs, so
release 1.0's views were right for a chip that derated the block's cell,
which the comparison did. Release 1.0.1's views carry the derates in every
arc, and the chip times the block's cell at 1.0.

**Common path.** Every path of a view has one end outside the block, so no
common-path credit inside the block applies to it. A chip path that leaves
an engine and returns to it loses the credit of the shared trunk, which is
pessimistic. This was reasoned, not measured.

**The SDC's reference register.** Sign-off picks the register nearest the
mean clock arrival at each corner, with that corner alone. Release 1.0's
writer picked one for all three corners with the three loaded, and in the
router's timer, where the sign-off helper also counts the 26 SRAM clock pins
(4,932 sinks against 4,906) and finds a mean 0.38 to 0.74 ps early. At TT the
register it chose arrived 2.12 ps before sign-off's on the late edge, and the
engine's worst setup paths (scan_out[3] in function mode, rst_n in shift
mode) moved by as much.

Fixes
-----

- ``flow/handoff/timing_view.tcl`` writes each view in a session with one
  corner, from the hand-off netlists and SPEF and the level's SDC of the
  mode without driving cells, with the kit's sequential views without the
  clock gates' scan_en condition (as the hand-off SDC check reads them).
- ``flow/handoff/finish_view.py derate`` scales every delay arc by 0.95
  (early) or 1.05 (late) and moves the reset ports' setup arcs to their
  bounds.
- ``flow/handoff/finish_view.py boundary`` moves each port's arcs by what the
  derated view reads optimistic against flat timing in a top of its own,
  with the hand-off SDC's driving cell and load, plus 0.5 ps for the tables'
  interpolation. This margin stands for a limit of the format, a pin with
  one lumped capacitance, and its size is below.
- ``flow/handoff/write_sdc.tcl`` writes one SDC for each mode and corner in
  OpenROAD, with the register that the helper returns with that corner alone.

The engine's flow and its sign-off still read the tile's views that the flow
writes (``build/tile/peacock_tile_CORNER.lib``, release 1.0's), so the
engine's layout and its sign-off figures stay those of release 1.0.

Views against flat timing
-------------------------

``python3 flow/handoff/view_table.py build/handoff RUNS`` on the release
build gives, for each view and check, the largest optimism of any port
against flat timing (a negative figure is the least pessimism): release
1.0's view of that level and corner (``make view-compare-1.0``, its
functional view also in shift mode), the view before the boundary step, and
the hand-off view, with the hand-off view's largest pessimism outside the
resets.

======  =====  ======  =====  ============  ===============  ==============  ===============
level   mode   corner  check  1.0 optimism  before boundary  1.0.1 optimism  1.0.1 pessimism
======  =====  ======  =====  ============  ===============  ==============  ===============
tile    func   ss      setup  +1.13         +1.13            -0.50           +2.04
tile    func   ss      hold   +1.14         +1.14            -0.50           +1.79
tile    func   tt      setup  +1.03         +1.03            -0.50           +2.10
tile    func   tt      hold   +1.03         +1.03            -0.50           +1.72
tile    func   ff      setup  +0.91         +0.91            -0.50           +1.75
tile    func   ff      hold   +0.93         +0.93            -0.50           +1.56
tile    shift  ss      setup  +1.13         +1.13            -0.50           +2.04
tile    shift  ss      hold   +1.14         +1.14            -0.50           +1.79
tile    shift  tt      setup  +1.03         +1.03            -0.50           +2.10
tile    shift  tt      hold   +1.03         +1.03            -0.50           +1.72
tile    shift  ff      setup  +0.91         +0.91            -0.50           +1.75
tile    shift  ff      hold   +0.93         +0.93            -0.50           +1.56
engine  func   ss      setup  +2.75         +2.10            -0.50           +3.91
engine  func   ss      hold   +3.07         +2.17            -0.50           +2.84
engine  func   tt      setup  +2.75         +2.28            -0.50           +3.79
engine  func   tt      hold   +2.95         +2.31            -0.50           +3.06
engine  func   ff      setup  +2.49         +2.21            -0.50           +3.45
engine  func   ff      hold   +2.73         +2.23            -0.50           +2.97
engine  shift  ss      setup  +8968.08      +2.10            -0.50           +3.91
engine  shift  ss      hold   +3.07         +2.17            -0.50           +2.84
engine  shift  tt      setup  +8965.03      +2.28            -0.50           +3.79
engine  shift  tt      hold   +2.95         +2.31            -0.50           +3.06
engine  shift  ff      setup  +8962.91      +2.21            -0.50           +3.45
engine  shift  ff      hold   +2.73         +2.23            -0.50           +2.97
======  =====  ======  =====  ============  ===============  ==============  ===============

Release 1.0's functional view read rst_n about 8,965 ps optimistic in shift
mode, where the clock's period is ten times longer and its moved reset arc no
longer states the bound, so a functional view cannot serve shift mode.

The reset ports are the one class outside 5 ps. Each bound stands as a setup
arc to the clock that samples it, which the chip checks with that clock's
uncertainty (30 ps on clk, 150 ps on ring_clk) and its latest arrival at the
synchronizer, while flat timing of the bound ignores both. rst_n reads 32 to
41 ps and ring_rst_n 155 to 159 ps stricter than flat timing.

One class of the engine at SS, from ``build/handoff/compare/comparison.txt``:

::

  level  mode  corner class                    ports check   flat_ps  view_ps optimism_ps ...  pessimism_ps
  engine func  ss     scan_out, clk chains        96 setup    -374.8   -378.5       -2.58 ...          3.91
  engine func  ss     scan_out, clk chains        96 hold      474.3    473.8       -0.50 ...          0.50
  engine func  ss     round outputs               97 hold      456.9    456.4       -0.50 ...          0.50
  engine func  ss     stream inputs              514 setup     722.6    722.1       -0.50 ...          0.50
  engine func  ss     stream inputs              514 hold     -298.4   -301.1       -2.54 ...          2.67

``make view-compare-bad`` gives the comparison release 1.0's engine view at
SS, timed as it was meant to be (the chip's derates on its delay arcs):

::

  FAIL view_compare: engine_func_ss scan_out, clk chains hold: the view is 3.07 ps optimistic at scan_out[24]

Constraints against sign-off
----------------------------

``make handoff-check`` reads every hand-off SDC at its own corner in a fresh
OpenSTA session with the hand-off netlist and SPEF and compares the worst
setup and hold with the sign-off runs' figures.

::

  level   mode   corner check   sign-off_ps  hand-off_ps  diff_ps
  engine  func   ss     setup        43.782       43.782   -0.000
  engine  func   tt     setup       157.190      157.190    0.000
  engine  func   ff     hold          9.242        9.242    0.000
  engine  shift  ss     setup       525.648      525.648    0.000
  engine  shift  tt     setup       649.897      649.897    0.000
  tile    func   ss     hold         24.515       24.515    0.000
  PASS handoff_sdc: 24 figures within 1.0 ps of sign-off, none above it by more than 0.05 ps

In run sdc-check-2 (release 1.0) six engine setup figures differed by 1.0 to
2.1 ps and the tile's by up to 0.35 ps. All 24 now equal sign-off's to
0.001 ps.

``make handoff-check-bad`` refuses the flow's SDC, which sources the
sign-off helper, and the engine's SS shift file read at TT, whose setup reads
0.95 ps above sign-off's.

Supply netlists
---------------

``make handoff-pg-check`` holds each ``peacock_LEVEL_pg.v`` against its
level's final DEF and LEFs.

::

  PASS pg_check tile: 98635 instances as in the DEF, 197270 supply pins on VDD VSS, 25304 signal nets as in the DEF
  PASS pg_check engine: 1861198 instances as in the DEF, 3722396 supply pins on VDD VSS, 63918 signal nets as in the DEF

``make handoff-pg-check-bad`` refuses a tile copy with a cell left without
its VSS connection, one with a tap cell's VSS on VDD, and one without a fill
cell, each for its fault alone.

Commands
--------

The release commit was cloned into a new folder, with ``build/`` a link to
an empty cache folder, and run in order:

::

  make -k signoff SIGNOFF_FLAGS='-j 8 --release'
  make handoff
  make -k -j 4 handoff-checks

The first compares with the committed record (``runs/signoff.csv``) and does
not write it.

The report lines of the release runs:

::

  PASS  rebuilt      15 of 15 items passed, 7 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=271.68 period_ns=1 setup_slack_ns=0.043782 hold_slack_ns=0.009242 ...
  SIGNOFF PASS engine: 32 passed; not applicable: frozen, antenna
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=7.125 period_ns=1 setup_slack_ns=0.079245 hold_slack_ns=0.009896 ...
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Flat timing on the release build, as in release 1.0: function SS +50.7 /
+24.5 ps, FF +242.2 / +4.0 ps; shift SS +531.9 / +24.5 ps, FF +715.4 /
+4.0 ps (setup / hold). The flow, views and hand-off took 24 minutes, the
tile's sign-off 17 and the engine's 104, our own checks 3 and the hand-off
checks 2.5. The machine was shared with run ci-7 for its first 15 minutes.
``.ci/run`` passed in a fresh clone with an empty HOME on commit 990a37e
(run ci-7, 9 steps, 15 minutes).

What failed or went unchecked
-----------------------------

- The boundary corrections are measured with the hand-off SDC's driving cell
  (BUFx4_ASAP7_75t_L) and load (5 fF). A weaker clock driver at the chip
  makes the lumped pin later still, and no other driver or load was timed.
- Flat timing and the views were compared in the router's timer only. Which
  of it and OpenSTA reads the hierarchical SPEF right was judged from the
  sums of the two files, not from a third extraction.
- No chip-level top with twelve engines was timed. The comparison puts one
  view in a top of its own.
- scan_en has no arc in either mode's views, since each mode holds it
  constant. The change of mode is not timed.
- The engine's sign-off and flow read the tile's flow views of release 1.0,
  not release 1.0.1's hand-off views of the tile.
- No LVS run and no power-aware simulation has used the supply netlists. The
  SRAMs have neither layout nor transistor netlist in the kit.
- The shift SDCs take the functional choice of reference register. Sign-off
  named the same registers in shift mode on this build, but the writer does
  not check it on a new layout.
