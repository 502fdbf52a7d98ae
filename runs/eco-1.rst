ECO 1: the final word's flag
============================

ECO 1 marks the final word of a job in round_data[95] (FINAL, the
interface specification, section Round word) on release 1.0's engine, as a
change to a frozen layout. The frozen RTL, testbench, model and flow are left
as they are, so ``make`` still rebuilds release 1.0's engine database, and
the base configuration ``signoff/engine.toml`` still signs it off. The
change is:

- ``eco/eco1/rtl.patch``, ``testbench.patch``, ``model.patch`` and
  ``reset_check.patch``, applied by ``make eco1-copy`` to a copy of the
  sources under ``build/eco1``, whose model then writes the copy's cases;
- the stage ``flow/engine/eco1.tcl``, run by ``make eco1-layout`` on the
  engine's final database (``build/engine/final.odb``, after its timing ECO
  stage and fill), which writes ``build/engine_eco1``;
- its own sign-off configuration ``signoff/engine_eco1.toml``, which
  includes the engine's locked limits unchanged, takes the copy as its
  design and bench, and holds the layout to release 1.0's final DEF with a
  [frozen] table and goals of its own.

The ECO is metal-only: no cell was added, removed, resized or moved, fill
included, and three nets were routed again.

The ECO's files are kept in ``runs/eco-1/`` at the paths they have in
commit 68ed673 (release 1.1): the four patches under ``eco/eco1/``, the stage
``flow/engine/eco1.tcl``, its make include ``flow/eco.mk`` with
``flow/eco/design_json.py``, the configuration ``signoff/engine_eco1.toml``
and its planted faults under ``tests/faults/eco1/``. They run only in a
checkout of that commit, where the Makefile includes ``flow/eco.mk``. No
build, check or CI step of later commits reads them, since the flag has been
in the mainline sources since release 1.2.

Reading the netlist
-------------------

In release 1.0's RTL the round word register loads
``{1'b0, total_g2, 1'b0, total_g1, 1'b0, total_g0}`` behind the gated clock
round_clk. Synthesis kept bits 31, 63 and 95 as flip-flops of their own with
their D on one tie-low cell (``build/engine/synth.v``)::

    DFFHQNx1_ASAP7_75t_L \u_round_sequencer.round_data[95]$_DFF_P_  (
      .QN(_05230_),
      .CLK(_09612_),
      .D(_27127_)
    TIELOx1_ASAP7_75t_L _44532_ (
      .L(_27127_)

Scan insertion made it a scan flip-flop and the flow gave it a tie cell of
its own, placed beside it. The final netlist (``build/engine/final.v``)::

    SDFHx1_ASAP7_75t_L \u_round_sequencer.round_data[95]$_DFF_P_  (.CLK(clknet_leaf_2__09612_),
       .QN(_05230_),
       .D(net28379),
       .SE(net438),
       .SI(net49456));
    TIELOx1_ASAP7_75t_L \u_round_sequencer.round_data[95]$_DFF_P__28379  (.L(net28379));

- Clock: clknet_leaf_2__09612_, a leaf of round_clk behind the round word's
  clock gate, as for every other round_data bit.
- Output: QN drives rebuffer38239 (BUFx3), then _27240_ (INVx2) and the
  hold buffer eco_round_hold_95 of the timing ECO to the port, so the port
  shows D. QN also feeds SI of ``u_round_sequencer.gather_b[16]``, the next
  flop of its scan chain. SE and SI are the chain's and stay as they are.
- Place: the flip-flop at (447.61, 154.17) um, MX, and its tie cell at
  (447.88, 152.28) um.

A flip-flop of its own with a tied input is there, so the change could be
metal-only. final_word (``u_round_sequencer.final_word$_SDFFE_PP0P_``, at
(435.73, 117.99) um) has only QN. The stage follows its fan-out through
buffers and inverters and finds 11 nets that carry final_word true. The
nearest to the flag's D is _24511_, the output of the inverter _41993_
(INVx1) at (405.00, 117.99) um, 77.5 um away.

The patched RTL writes the flag as ``round_data[95] <= final_word`` in the
same process as the other bits, outside the reset branch, because the
flip-flop has no reset term in front of its D. The clock gate is open in
reset and final_word is cleared at the first edge of the synchronized
reset, so the flag is 0 from the second. The minimum reset is 32 cycles.

The ECO script
--------------

``flow/engine/eco1.tcl`` finds every object by query and stops if the
netlist is not as read above (the flag's D net must hold the flag and one
tie-low cell). Then:

1. ``set_net_routing -reset`` on every signal net (reason below).
2. ``global_route -start_incremental``, the wires of net28379 and _24511_
   destroyed, the D pin moved from net28379 to _24511_,
   ``global_route -end_incremental``.
3. ``detailed_route``, ``check_antennas``, ``global_connect``.
4. The final database, DEF and netlist, extraction, the stage's timing
   report with the flag's own paths at SS and FF, and power.

The tie cell stays on net28379, which now has no load, so that no cell and
no base layer changes.

The first attempt
~~~~~~~~~~~~~~~~~

The first form of the stage destroyed net28379 and left the tie cell's
output open, and routed with the placement's long-net rule in force. Run
eco1-frozen (``--only frozen``) read 15 nets rerouted against the goal of
10, and one cell removed: the tie cell, which sign-off no longer counts
with nothing on its pin. Of the 15 nets, 12 lay 100 to 360 um from the ECO,
at x = 84 to 94 um and x = 348 um. A route of release 1.0's final database
with no edit at all changed 18 nets, among them the same ones. They are
long nets of the placement's rule (``set_net_routing -layers M6-M7``, 1,104
nets), seven of which miss it, and the router reworks them and their
neighbours on every call. With the rule dropped before the route, the call
with no edit changed no net, and the ECO changed three: _24511_, net28379
(wire removed) and net52292, which the router moved in its second iteration
to clear one M4 spacing violation that the new wire made in its first. The
new wire is short and no other net is routed, so no rule is needed for it.

[frozen] figures
----------------

The goals were written in ``signoff/engine_eco1.toml`` after the stage's
first trial route and before any of its frozen figures had been counted or any
sign-off run of the ECO, from the size of the change: one pin moves from one
net to another, so no cell may change, and the two nets and a few
neighbours may be routed again (at most 10). They were not changed after.

==================  ======  ==============  =======================
figure              goal    eco1-frozen     release-engine_eco1-1.1
==================  ======  ==============  =======================
cells_added         0       0               0
cells_removed       0       1               0
cells_resized       0       0               0
cells_moved         0       0               0
nets_rerouted       10      15              3
==================  ======  ==============  =======================

Every [frozen] item (ports, pins, pin_order, outline, placement,
clock_tree, base_layers) had 0 changes in both runs.

Release 1.1
-----------

From a clean clone of commit 68ed673 with an empty build folder (build
rel-11), ``make -k signoff SIGNOFF_FLAGS='-j 8 --release'`` rebuilt both
levels and the ECO, and gave SIGNOFF PASS under ``--release`` in all three
runs against the committed record: release-tile-1.1 (29 checks),
release-engine-1.1 (release 1.0's engine, 31 checks) and
release-engine_eco1-1.1 (ECO 1, 33 checks, [[rebuilt]] 15 of 15, [frozen] 7
of 7 and every goal met, five faults caught). The two engine runs ran side by
side at ``-j 8`` each, in about 135 minutes. The layout, views and our own
checks had been built from commit dfd4ce8 and the clone was moved to
68ed673, which adds only the record row, before the sign-off runs, so make
rebuilt nothing. Every figure of the tile's and the base engine's reports
equals the record, so only the row engine_eco1 was recorded (run
record-engine_eco1, build eco-dev), and every figure of the release run
equals that row. Our own checks passed on the same build, ``make handoff``
rebuilt every committed hand-off file byte for byte, and ``make -k
handoff-checks`` passed: the 24 SDC figures of both levels within 1 ps of
sign-off's, the engine's against ECO 1's run, the 12 views never optimistic
against flat timing and within 5 ps of it (every class as in release 1.0.1
to 0.01 ps), the supply netlists against the final DEFs, and every bad
input refused. The manifest marks every tile file ``same`` and the engine's
LEF and six SDCs ``same``, and the engine's GDS, netlists, SPEF, timing
views and clock report ``changed`` against release 1.0.1. With the
scan-flush rule of commit 7c78615, both levels' flushes passed on the final
DEFs of this build.

Timing and power
----------------

The flag's own paths, from the stage's report (``build/engine_eco1/final.rpt``):
final_word to the flag's D has +705.8 ps of setup at SS and +68.6 ps of hold
at FF. The flow's worst figures did not move (setup +45.85 ps against +45.84
ps, hold +9.69 ps), and no slew, capacitance or fanout limit is broken.

Sign-off, release 1.0's engine (record) against ECO 1 (run
record-engine_eco1, build eco-dev, ``--only`` the recorded checks):

=============================  ==============  ==============
figure                         release 1.0     ECO 1
=============================  ==============  ==============
setup slack, worst (func SS)   +43.782 ps      +43.782 ps
hold slack, worst (func FF)    +9.242 ps       +9.242 ps
setup and hold, every mode     as above        equal at every
and corner                                     mode and corner
timed endpoints                32,654          32,656
power at TT on the workload    271.681 mW      271.681 mW
wire length                    998,187 um      998,266 um
vias                           583,489         583,502
synthesis cells                22,714          22,713
=============================  ==============  ==============

The two new timed endpoints are the flag's D and its port, which a constant
flag left untimed. The power rose by 0.06 uW. The patched RTL was
synthesized again for sign-off's equivalence check (``files.synth``), and
synthesis mapped the engine's logic differently in many places (AND2x2 726
to 766, INVx1 4,423 to 4,385, for example), so its count of 22,713 is not
one cell fewer at the flag, as the message of commit 68ed673 says. The layout is release 1.0's, and its cells did
not change.

Flat timing with the tiles as netlists (our own check, build eco-dev) gave
the same figures but at the outputs of the clk domain, which all moved by
0.43 ps: at FF, func setup +242.15 to +242.58 ps, shift setup +715.42 to
+714.99 ps and hold in both modes +3.95 to +3.52 ps (round_valid, as
before). The flag's register now has
a timed path to its port, so it joins the registers whose mean clock arrival
sets the output budgets, and the reference register changed
(``build/engine_eco1/flat_timing_func_ff_budgets.sdc``). SS moved by 0.01
ps.

Spare cells for the next base-layer release
-------------------------------------------

This ECO needed no spare cell, because the flag had a flip-flop of its own.
The next change may not be so kind, and the engine has no spare cells. The
next base-layer release should place clusters of spare cells where the
engine's own logic is, built by the flow after global placement and never
used by repair. The figures are from the ECO's final DEF (build eco-dev).

- Where: the engine's own logic is 58,639 cells (6,744 um2), and 28 of the
  42 squares of 50 um that hold any of it hold 500 cells or more (54,039 in
  all). One cluster goes at the centre of each of these 28 squares, so a
  spare is within about 35 um of any logic cell there.
- What, per cluster: four NAND2xp5, four NOR2xp33, four INVx2, two
  AOI22xp5, two OAI22xp5, two XOR2xp5, two BUFx4 and two SDFHx1, with one
  TIELOx1 and one TIEHIx1: 24 cells, 2.3 um2.
- In all: 672 cells and 65 um2, 1.1% of the engine's own cells and 1.0% of
  their area. Each square has at least 316 um2 of fill today, so the
  clusters take area from fill and move no cell.
- Ties: every input of a spare gate on its cluster's TIELOx1, outputs open.
  The gates are set dont_touch so that repair neither uses nor removes them.
  The flip-flops' D, SI, SE and CLK go to the tie cell too, and they are
  left free of dont_touch, because a dont_touch flip-flop stops the clock
  tree builder. A metal ECO then joins a spare flip-flop's CLK to the
  nearest leaf of its clock.
- Scan: the spare flip-flops stay off the chains, so a chain needs no
  change when one is used.

Own checks
----------

``make eco1-checks`` runs, on the ECO's database, the checks that release
1.0 ran on the engine. All passed on build eco-dev and on the release build:

- equivalence of the ECO's netlist (fill and taps left out, scan_en held at
  0) with the patched RTL, proved; the same netlist with the flag on
  final_word's inverted copy is refused (``eco1-equivalence-bad``);
- flat timing in both modes at SS and FF (section Timing and power);
- the Vt mix (SLVT 18.77%, limit 28%), and insertion and skew
  (``build/engine_eco1/engine_clock.rpt``) within 0.1 ps of release 1.0's
  (skew over every clk register 69.1 ps against 69.2 ps at SS);
- the scan flush of all 97 chains on the ECO's final DEF;
- the four-state reset check on the patched RTL and on the ECO's netlists,
  which now also holds the flag known after reset and 0 before the first
  job, and fails on a copy whose flag register never loads.

Commands
--------

::

    make eco1-copy eco1-layout eco1-views
    make -k eco1-checks
    make handoff
    signoff run signoff/engine_eco1.toml --only frozen --out build/signoff-runs/eco1-frozen
    make signoff-record-eco1
    make -k signoff SIGNOFF_FLAGS='-j 8 --release'
    make -k -j 4 handoff-checks

Not checked
-----------

- No spare cell was built. The plan above rests on the ECO's DEF and has
  not been placed, routed or timed.
- The ECO's database no longer carries the placement's long-net rule, so a
  later stage on it would route long nets without it. Release 1.0's
  database keeps it.
- No mutant of the ECO configuration's draw falls in the flag's logic. The
  flag rests on the bench's checks and the two flag faults
  (``doc/verification.rst``, section ECO 1 testbench).
- The ECO changed the wire of net52292 beside the new wire. Its timing is in
  the sign-off figures, which did not move, and was not looked at alone.
- Reading our own scan-flush rule for this ECO showed that release 1.0's
  engine flush read ``7_route.def``, the routed DEF before the timing ECO,
  because 7_route sorts after 7_eco. The rule now takes a level's final
  DEF (commit 7c78615, after the release commit), and both levels' flushes
  pass on their final DEFs.
