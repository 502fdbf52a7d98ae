route-engine-3: a denser top grid, then a hold ECO on the round word outputs
============================================================================

Why
---

The engine's whole sign-off run signoff-engine-4 (commit 63b676c, layout
route-engine-2) passed every check but one:

::

  FAIL  ir           0 of 2 items passed, 5006 s
        fail drop/VDD: 3.2374 % (at most 2), 22.7 mV at u_rfa0.u_macro (7.474, 92.544)
        fail drop/VSS: 3.3017 % (at most 2), 23.1 mV at u_rfb3.u_macro (443.362, 92.16)
  SIGNOFF FAIL engine (not signed off): 28 passed; failed: ir

Read from its own reports: the sign-off extraction gives M7, M8 and M9
0.401 ohm a square, as much as M6, and the workload's power was 273 mW, of
which 240 mW in the macros (each register file 7.5 mW: its Liberty's power
for the workload plus the specification's 2.0 mW). The worst points are the
register files on the die's west and east edges, about 30 um beyond the
outermost bump column of their rail. The largest currents near them ran in
the M8 straps (2 mA on one 1.6 um strap) and in the M9 strap between a pad
and the M8 straps beyond it. With one 1.6 um M8 strap a net every 25 um
(6.4% of the layer), a uniform draw over those 30 um alone gives about
14 mV.

Change (commit 783f6e4)
-----------------------

M8 carries a 1.6 um strap pair every 6.4 um (25% of the layer a net), and
four 1.6 um M9 straps of each net lie under each 16 um pad, 4 um apart, all
within the pad; the bump model's feed points were regenerated from the new
grid by flow/engine/bumps.py. Both widths are those that already passed the
sign-off deck. A scratch static estimate with the router's own analysis, on
the same cell powers for both grids (its powers are lower than sign-off's),
halved the worst drop:

=========  ================  ================
rail       old grid          new grid
=========  ================  ================
VDD        17.2 mV (2.46%)   8.7 mV (1.25%)
VSS        17.3 mV (2.47%)   8.4 mV (1.20%)
=========  ================  ================

That estimate is no sign-off figure; the sign-off run below gives it.

The new grid moved placement a little: after routing the flow's worst setup
slack is +5.9 ps (was +22.3), on the tile 0 scan output to scan_out[3], and
hold +7.2 ps (was +4.8). Router violations 0.

Flat timing then failed at FF (run clean-2, both modes):

::

  FAIL flat_timing func ff: negative hold slack; setup_wns=201.52 ...
       hold_wns=-0.82 hold_tns=-2.53 hold_endpoints=5

All five are round_data outputs (bits 39, 14, 86, 34, 29). An output's
budget counts from the clock's mean arrival, which flat timing takes over
the tiles' registers too (its reference pin was a register of tile 7, at
255.5 ps against about 232 ps over the engine's own), and each bit leaves
its register through a single inverter.

ECO (commit a95b552)
--------------------

The scripted stage flow/engine/eco.tcl takes the routed database, puts one
BUFx2 between that inverter and each of the 96 round_data pins, lets only
the new cells move, and routes incrementally: 0 violations, the engine's
own setup and hold unchanged (+5.9 / +7.2 ps), and flat hold at FF +7.2 ps
in both modes. The ECO's database is byte-identical on a second run.

Sign-off (signoff-engine-5, commit 8f84a83, build clean-2)
----------------------------------------------------------

::

  PASS  mutants      2 of 2 items passed, 950 s
  PASS  drc          3 of 3 items passed, 2881 s
  PASS  slack        36 of 36 items passed, 3038 s
  PASS  power        4 of 4 items passed, 3227 s
  PASS  ir           2 of 2 items passed, 5001 s
        note: static, with ideal supplies: VDD at the 1908 points of
        power.sources; VSS at the 1620 points of power.sources
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

Static drop 1.66% on VDD (11.6 mV) and 1.53% on VSS, against 2.0%; setup
+48.5 ps at SS and hold +6.3 ps at FF in both modes; 273 mW, of which
240 mW in the macros; lines 99.3%, branches 98.1%; mutants 26 of 30 and
14 of 20; DRC and router violations 0. The scratch estimate's ratio had
put the drop near 1.65%. The tile's run on the same build, signoff-tile-7,
passed too (26 checks), and our own checks all passed there (make -k
own-checks, flat hold at FF +7.2 ps).
