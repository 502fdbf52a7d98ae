Hand-off 1: views for chip integration, and the engine's timing views against flat timing
=========================================================================================

``make handoff`` was run on a copy of the signed-off build (layouts of runs
route-tile-1 and route-engine-3 with its ECO, sign-off runs signoff-tile-7
and signoff-engine-5 in ``build/signoff/``). That build predates the RTL
change of commit a87d610, so make was given ``-o build/tile/synth.done -o
build/engine/synth.done`` to take the existing databases; no synthesis or
layout stage ran, and the engine's GDS, streamed again because the tile LEF's
absolute path in its command had changed, came out byte for byte equal
(SHA-256 d896d2e1...). Logs are in ``build/handoff/work/`` and
``build/handoff/check/``.

Manifest
--------

After the last change to the flow (commit f206504), ``build/handoff`` was
removed and ``make handoff`` run twice from nothing, then once more on the
result. The three manifests are equal, so every view repeats byte for byte.
Commit 99c5279 then took the header lines off the helper scripts, which
changes no view; ``make handoff`` gave the same sums with that commit, and
the committed ``handoff/MANIFEST`` begins:

::

  commit 99c52791e60de053ebdf1dcfc8fefb5689eb00b3
  6197914efb2ca56f7ccddbcffde59dc64cc654e65b64c2a313f9f800bef47f47  tile/peacock_tile.lef
  86d776a95d19b740d3661dbd24f1719910f0387bf40e394787e9d239ae233c6d  tile/peacock_tile.gds
  842eabf749ecc5b476e0122a6c931d378b4a8f905ef2d90b5fe788385e31b7df  engine/peacock_engine_ss.lib
  d896d2e1d631a5a60d80dfbc414482151f04175d2e7671f0e65e34d7cee6ff98  engine/peacock_engine.gds
  4385b685c05634e1e2b8e676997fc0e7442c857bbcca8b9e2060f2579af227c8  engine/peacock_engine_ss.spef

The GDS files and the tile's views are those that sign-off read in
signoff-tile-7 and signoff-engine-5 (their SHA-256 in ``report.json``).
After ``make handoff-refresh``, ``signoff run signoff/LEVEL.toml --only
rebuilt`` passed 8 of 8 items at each level (``build/signoff-runs/rebuilt-tile``
and ``rebuilt-engine``).

Parasitics and timer
--------------------

The first SDC check read the flow's own SPEF (``build/tile/final.spef``)
and ran in the router's timer. Neither matched sign-off:

=====================================================  ============  ===========
tile, func                                             setup SS      setup FF
=====================================================  ============  ===========
sign-off (signoff-tile-7)                              73.465 ps     213.648 ps
router's timer, sign-off's SPEF, sign-off's FF pin     72.795 ps     201.473 ps
OpenSTA, the flow's SPEF                               66.886 ps     212.613 ps
OpenSTA, OpenROAD's extraction of the final DEF        73.465 ps     213.766 ps
=====================================================  ============  ===========

The router's extraction of the tile has 24.24 pF of net capacitance in all,
OpenROAD's from the DEF 22.14 pF, equal to sign-off's to the last digit of
the SPEF totals. The router's timer times the capture side of an output
delay with a reference pin on the reference register's early arrival, with
reconvergence credit (node_out_data[13] at FF: required time 367.9 ps
against 380.0 ps in sign-off's report). The hand-off SPEF is therefore
OpenROAD's extraction of the final DEF with the kit's via resistances, and
the SDC check runs in OpenSTA. The SPEF header's date is blanked so that a
rebuild gives the same file.

SDC check
---------

Each hand-off SDC names one reference register for each clock, the one
nearest the mean midway arrival at SS, TT and FF together:

======  ========  ==========================================================  ========================
level   clock     reference register                                          off the mean (SS/TT/FF)
======  ========  ==========================================================  ========================
tile    clk       ``u_rf_port_a.raddr[4]$_SDFFE_PP0P_/CLK``                   +0.03 / +0.03 / -0.03 ps
engine  clk       ``u_adder_tree.spine_sum[16]$_DFF_P_/CLK``                  +0.03 / +0.04 / +0.03 ps
engine  ring_clk  ``u_ring_master.u_request_fifo.g_entry[1].entry_data[27]``  -0.09 / -0.11 / 0.00 ps
======  ========  ==========================================================  ========================

``make handoff-check`` read each of the four SDCs at each corner in a fresh
OpenSTA session with the hand-off netlist and SPEF (and the tile's views for
the engine), and compared the worst slacks with sign-off's
``report.json``:

::

  level   mode   corner check   sign-off_ps  hand-off_ps  diff_ps
  tile    func   ss     setup        73.465       73.465    0.000
  tile    func   tt     setup       173.736      174.071    0.335
  tile    func   ff     setup       213.648      213.311   -0.337
  tile    shift  ss     setup      7517.738     7519.254    1.516
  engine  func   ss     setup        48.452       50.566    2.114
  engine  func   tt     setup       158.724      157.438   -1.286
  engine  func   ff     setup       213.091      212.681   -0.410
  FAIL handoff_sdc: tile shift ss setup: 7519.254 ps against 7517.738 ps
  FAIL handoff_sdc: engine func ss setup: 50.566 ps against 48.452 ps
  FAIL handoff_sdc: engine func tt setup: 157.438 ps against 158.724 ps

Every hold figure and every other setup figure (24 in all) is within 1 ps,
most of them exact. The three misses are port paths (the engine's worst at
SS runs from scan_in[38] into tile 3). Sign-off picks the register nearest
the mean at the one corner it times, so it names a different register at
each corner, and a register's early and late spread and its shared clock
path with the port's register move the slack by a few ps. With sign-off's
SS register put into the SDC by hand, the engine's functional setup at SS
read 48.452 ps and the tile's shift setup at SS 7517.738 ps, both exact. One
SDC for each mode can name only one register, so the misses stay open: the
hand-off SDC is 2.1 ps optimistic against sign-off at the engine's SS setup.

The check was seen to fail on a bad input: ``make handoff-check-bad`` gives
it ``constraints/tile_func.sdc``, which sources the sign-off helper, and it
stops with ``FAIL sdc_check tile func ss: the SDC still uses
'/opt/signoff'``.

Clock arrivals
--------------

The report's mean arrival at the registers equals sign-off's
``clock_arrival`` figure at every corner within 1 ps: tile 176.4, 129.5 and
102.6 ps (sign-off 176.4, 129.4, 102.6), engine clk 398.2, 293.6 and 233.6 ps
(398.2, 293.6, 233.6), ring_clk 134.7, 98.7 and 78.1 ps (134.6, 98.7, 78.1).

Timing views against flat timing
--------------------------------

``make view-compare`` times the flat engine (every tile as its netlist and
SPEF) and each view in a top of its own, in OpenSTA at SS and FF, in
functional mode. Both read the hand-off SDC with the budgets counted from
the clock edge at the port, since the reference register is not in the view.
The view's session keeps the derates on every cell, as a chip's SDC must,
and leaves out what names inner pins. Each port's worst setup and hold slack
is compared; a view is optimistic where its slack is larger.

Before the fix, with the views as the flow wrote them:

- ``rst_n`` and ``ring_rst_n`` had ordinary setup and hold arcs. Their bound
  (1,000 ps from the pin to the synchronizer, no hold) has ``-to`` and was
  left out, so the view was 357 ps (rst_n) and 3,970 ps (ring_rst_n) looser
  at SS than flat timing, and it asked for a hold that the block does not
  need.
- Without derates on the view's cell, every clock-to-output was 15 to 44 ps
  optimistic. The writer gives underated delays, so a user must derate the
  view's cell as any other.
- With derates, the minimum clock-to-output was still 3 to 10 ps late (hold
  optimistic) and setup a few ps pessimistic, because the view was written
  from the router's extraction.

Fix (commit f206504, ``flow/engine/timing_view.tcl``): the reset exceptions
lose their ``-to`` once the script has checked that each reset port reaches
only its synchronizer, which drops the hold arcs; the setup arcs are moved
by the latest clock arrival at the synchronizer and the clock's period less
the bound, so that they state the bound (rst_n +399.6 ps, ring_rst_n
+4128.7 ps at SS); and the views read the hand-off SPEF.

Worst optimism of the view over flat timing in ps (view slack less flat
slack at the most optimistic port of the class; a negative figure means the
view is pessimistic at every port):

======================  ===============  ======  ==============  =====  ===============  ======  ==============  =====
class                   SS setup before  after   SS hold before  after  FF setup before  after   FF hold before  after
======================  ===============  ======  ==============  =====  ===============  ======  ==============  =====
stream inputs           -0.3             +2.1    +4.8            -1.8   +0.4             +2.2    +2.4            -2.2
challenge inputs        +1.8             +2.0    +1.4            -2.2   +1.9             +2.2    -0.7            -2.5
round_ready             -0.9             +1.7    -0.3            -2.6   +0.6             +2.1    -1.3            -2.7
ring inputs             +1.4             +0.4    -0.8            -0.4   +0.7             +0.2    -0.4            -0.3
scan_in, clk chains     +4.7             +3.1    +10.2           -0.3   +2.7             +2.3    +6.7            -0.6
scan_in[96], ring_clk   -2.6             +0.0    +0.6            -0.1   -0.3             -0.0    -0.1            -0.1
rst_n                   +356.8           -36.2   extra arc       none   +201.4           -39.7   extra arc       none
ring_rst_n              +3969.8          -159.7  extra arc       none   +3920.1          -156.0  extra arc       none
s_axis_tready           +0.7             -2.1    -1.3            +1.5   +0.3             -2.8    -0.7            +2.1
chal_ready              -4.5             -2.3    +3.1            +1.3   -3.3             -2.8    +2.3            +1.7
round outputs           -1.9             -2.3    +7.0            +2.0   -2.3             -2.9    +4.2            +2.2
ring outputs            -2.5             -0.4    +7.3            +0.4   -1.2             -0.2    +3.3            +0.2
scan_out, clk chains    +4.5             -2.2    +9.8            +12.7  +5.6             -2.7    +4.0            +7.9
scan_out[96], ring_clk  -1.1             -0.6    +0.3            +0.1   +0.7             -0.3    -0.5            +0.1
======================  ===============  ======  ==============  =====  ===============  ======  ==============  =====

For rst_n and ring_rst_n, "extra arc" is the hold arc that the block does
not have; after the fix neither side has one. The full tables are
``build/handoff/compare/comparison.txt``.

What is open:

- The scan outputs of the clk chains, which leave the tiles, stay
  optimistic for hold, by 12.7 ps at SS and 7.9 ps at FF, more than before
  the fix (9.8 and 4.0 ps). The engine's view is written with the tile's views inside,
  and the tile's views are still written from the router's extraction.
  Changing that changes the tile's views and therefore the engine's
  floorplan inputs, so it needs a new engine layout and was not done here.
- The other clk ports are within 3.1 ps either way. Every clk class moved
  by about 2 ps in the same sense (input setup and output hold optimistic,
  input hold and output setup pessimistic), as if the view's clock arrived
  2 ps later than in flat timing, while the ring_clk classes agree within
  0.4 ps. The cause was not found. The view's setup and hold arcs also carry
  no derate, and a chip's cell derates do not reach check arcs.
- Shift mode, TT and the tile's own views were not compared with flat
  timing.
