Peacock-SCE chip integration notes
==================================

Peacock-SCE goes to chip integration as one hard block, ``peacock_engine``,
in ASAP7 at 1.0 GHz. It holds eight copies of the hardened logic-only tile
``peacock_tile``, 26 SRAMs and the engine's own logic. The chip carries 12
copies of the block around its fabric. Each copy takes its operand stream
from the fabric router, exchanges challenges and round words with the
transcript unit, and sits on the chip's register ring. These notes give what
the chip team needs to place, route, power, clock, reset and test it.

The figures come from the last signed-off build, run clean-2 of commit
8f84a83, and from the sign-off runs signoff-engine-5 and signoff-tile-7 on
that build. The tile's RTL has changed since (RTL change 1, commit a87d610,
removed logic that the engine never reaches), so the views that the chip
takes will come from the release build, and its run will renew the figures.
Every figure that a run produced is given once, in the section Figures or in
the table it belongs to, with the name of that run.

Outline
-------

The outline is 451.008 x 283.230 um (127,739 um2). It has been fixed since
the RTL freeze, and the floorplan takes it as given. The core is inset by
1.08 um on every side. The tiles stand in two rows of four with the feeder
column between tiles 1 and 2 (5 and 6), as the Peacock-SCE plan shows in
section Floorplan.

The views describe the block at R0. Every layer keeps its preferred
direction under R0, MX, MY and R180, so the chip can place the block in any
of these. A quarter turn is not possible, because the pins sit on M4 and M5
in those layers' own directions. A mirrored copy also mirrors its pin sides,
so the stream edge of an MX copy faces north.

The origin decides whether the pins land on the chip's tracks and whether
the supply pads land on the chip's bumps. The table assumes the kit's track
offsets (0.012 um on a 0.048 um pitch for M4 and M5) counted from the chip's
origin, VDD bumps on multiples of 50 um and VSS bumps 25 um off in both
directions. It is derived from the LEF and the grid settings, and no chip
floorplan has been checked against it.

.. table:: Origin of the block for each orientation

   ===========  =========================  ==========================
   orientation  origin modulo 0.048 um     origin modulo 50 um
                (x, y), pins on tracks     (x, y), pads on bumps
   ===========  =========================  ==========================
   R0           0.000, 0.000               11.420, 25.000
   MX           0.000, 0.042               11.420, 41.770
   MY           0.024, 0.000               37.572, 25.000
   R180         0.024, 0.042               37.572, 41.770
   ===========  =========================  ==========================

Both conditions cannot hold exactly at once, because 50 um is not a multiple
of 0.048 um. The pins should stay on track and the pads take the offset. The
four M9 straps under a pad are 13.6 um across, so a 16 um pad covers all of
them with the origin up to 1.2 um off its bump phase in x. The sign-off
analysis placed the pads exactly at the bump phase.

Pins
----

Every signal pin stands on the outline, and all but clk reach 0.084 um into
it. The pins on the south and north edges are on M5 and those on the east
and west edges are on M4, each 0.024 um wide. Neighbouring pins are at least
0.096 um (two tracks) apart, except clk. The bits of a bus do not follow
their index along the edge, so the chip's router must take each position
from ``peacock_engine.lef``.

.. table:: Pin sides as built in run clean-2 (``peacock_engine.lef``)

   =====  =====  ===============================================  ======================
   edge   layer  ports                                            span along the edge
   =====  =====  ===============================================  ======================
   south  M5     s_axis_tvalid, s_axis_tdata[511:0],              x 194.940 to 250.140
                 s_axis_tlast, s_axis_tready, rst_n (x 214.620),
                 scan_en (x 219.900), clk (x 225.420)
   east   M4     chal_valid, chal_ready, chal_data[31:0],         y 118.620 to 122.556
                 round_ready, round_valid
   east   M4     round_data[95:0]                                 y 154.332 to 180.732
   west   M4     ring_in_data[15:0], ring_in_frame,               y 117.372 to 126.492
                 ring_out_data[15:0], ring_out_frame,
                 ring_clk (y 124.860), ring_rst_n (y 120.444)
   north  M5     scan_in[96:0], scan_out[96:0]                    x 173.820 to 277.020
   =====  =====  ===============================================  ======================

The clk pin is 0.192 um long and stands one track (0.048 um) from
s_axis_tdata[334] on one side and s_axis_tdata[450] on the other. The chip's
clock wire therefore cannot be widened or shielded at the pin.

The scan pins on the north edge fall into five groups from west to east: the
chains of tiles 0 and 4, of tiles 1 and 5, the engine's own chains 80 to 96,
the chains of tiles 2 and 6, and those of tiles 3 and 7.

Every port is registered next to its pin. The chip's side of each path is
bounded by the block's port budgets. An input budget is the time that the
chip may take from its launching clock edge to the engine's pin. An output
budget is the time that the chip may take from the pin to its capturing
register, setup included. Both count from the mean arrival of the port's
clock at the engine's own registers (section Clocks). Every input was timed
driven by a BUFx4_ASAP7_75t_L and every output against 5 fF.

.. table:: Port budgets in ps (``peacock_engine_func.sdc``, ``peacock_engine_shift.sdc``)

   ===========================================  ========  ===========  ============  ==========
   ports                                        clock     input max    output max    shift mode
   ===========================================  ========  ===========  ============  ==========
   s_axis_tvalid, s_axis_tdata, s_axis_tlast,   clk       400          400           2,000
   s_axis_tready
   chal_valid, chal_data, chal_ready            clk       500          500           2,000
   round_ready, round_valid, round_data         clk       500          500           2,000
   ring_in_*, ring_out_*                        ring_clk  2,250        2,250         2,000
   scan_in[95:0], scan_out[95:0], scan_en       clk       500          500           2,000
   scan_in[96], scan_out[96]                    ring_clk  500          500           2,000
   ===========================================  ========  ===========  ============  ==========

Every minimum is 0 ps. rst_n and ring_rst_n have no budget (section Resets).

Routing
-------

The tiles route on M1 to M6 and the engine on M1 to M7. M8 and M9 carry
power only. ``peacock_engine.lef`` obstructs M1 to M9 over the whole
outline, so the chip routes nothing across the block. Its signals meet the
pins at the edges, and its supply reaches the block only through the bumps
on the M9 straps.

.. table:: Layers inside the outline

   =====  ==========  ============================  ============================
   layer  preferred   tile                          engine
          direction
   =====  ==========  ============================  ============================
   M1     vertical    cell pins, rails              cell pins, rails
   M2     horizontal  signals, rails                signals, rails
   M3     vertical    signals                       signals
   M4     horizontal  signals, clock                signals, clock, east and
                                                    west pins
   M5     vertical    signals, clock, straps, tile  signals, clock, straps,
                      pins                          south and north pins
   M6     horizontal  signals, clock, straps,       signals, clock, straps
                      supply pins
   M7     vertical    not used                      signals, clock, straps
   M8     horizontal  not used                      straps
   M9     vertical    not used                      straps, supply pins
   =====  ==========  ============================  ============================

Power
-----

The block has one supply, VDD and VSS, with no power domains. The supply
pins are the M9 straps, 36 of each net, running north to south from
1.071 um above the bottom edge to about 1 um below the top edge. Below them M8 straps run east to
west and M7 straps north to south, and the M7 straps drop onto the tiles' M6
supply pins. The centres below are measured from the block's origin at R0
(``flow/engine/power.tcl``).

.. table:: Top straps

   =====  ==========  ==========  =======================  ==============================
   layer  direction   width (um)  pitch (um)               centre of the first strap (um)
   =====  ==========  ==========  =======================  ==============================
   M7     vertical    0.544       8.64 a net               VSS x 2.080, VDD x 3.168
   M8     horizontal  1.6         6.4 a net                VSS y 3.080, VDD y 6.280
   M9     vertical    1.6         4 straps 4 um apart,     VSS x 7.580, VDD x 32.580
                                  a group every 50 um
   =====  ==========  ==========  =======================  ==============================

M8 gives 25% of the layer to each net. The nine M9 groups of each net stand
under the bump columns, VSS groups centred at x = 13.58 + 50i um and VDD
groups at x = 38.58 + 50i um (i = 0 to 8).

The static drop was analysed with a bump model. Each bump is a 16 um pad on
the four M9 straps of its rail, VDD pads centred at y = 25 + 50j um (j = 0
to 5) and VSS pads at y = 50 + 50j um (j = 0 to 4), 54 VDD pads and 45 VSS
pads in all. Under each pad the model sets nine feed points, 2 um apart, on
each strap (eight under the top row of VDD pads, where the straps end), with
the supply ideal at every point. ``flow/engine/bumps.py`` writes these
points from the power stage's DEF, and they stand in ``[power.sources]`` of
``signoff/engine.toml``. The chip's bumps must meet the pads where the model
has them (section Outline), or the analysis does not hold.

The specification allows a static drop of 3% of the supply on each rail. The
Peacock-SCE plan (section Power) gives 1.0% of it to the tile and 2.0% to
the engine, counted from the feed points, so the limits leave nothing for
the chip's own supply network to the bumps. What the block measured is less.
We take the chip's share as 3% less the engine's drop and the tile's drop on
the same rail. The sum overstates the block's worst drop, since the engine's
worst point is a register file at the west or east edge and not a tile. That
remainder is given in the section Figures and will move with the release
run's drops. The chip team must hold the drop of its bumps, package and grid
to it.

The power figures are estimates. They rest on the SRAMs' typical Liberty
power plus the specification's own figure for each macro (4.0 mW for each
256x128, 2.0 mW for each 128x64 and 1.2 mW for each 256x32), and the
activity comes from a simulation without cell delays, so glitch power is
left out.

Clocks
------

clk (1.0 GHz) enters at the south edge and ring_clk (200 MHz) at the west
edge. The two are asynchronous to each other, and the chip's constraints
must declare them so. Both run at 100 MHz in shift mode. Inside the block,
clk has a balanced trunk up the feeder column to the tiles and a tree for
the engine's own registers, and ring_clk has a small tree at the west end.

``peacock_engine_clock.rpt`` gives, at SS and FF, the arrival from each
clock pin at the engine's registers, at the tiles' clock pins and registers
and at the SRAM clock pins. Latency there is midway between the early and
the late arrival, with derates. The port budgets count from the mean arrival
of the port's clock at the engine's own registers, among which are the port
registers. The report does not list the port registers apart.

The chip is balanced to that mean as follows:

- The 12 engines are the same block, so every clk pin takes the same arrival
  from the chip's clock root, and every ring_clk pin likewise.
- The fabric router's stream port registers and the transcript unit's
  challenge and round registers for each engine take the arrival at that
  engine's clk pin plus the engine's mean clk arrival. The ring registers of
  the chip's own ring node take the ring_clk arrival plus the mean ring_clk
  arrival.
- A neighbouring engine on the ring then launches and captures in step with
  its neighbours without further work, since all have the same arrival at
  their pins and the same tree inside.
- The target differs by corner (section Figures), so the chip's tree must
  track the block's from SS to FF. Any difference between the chip's
  register and the mean comes out of the port budget for setup and out of
  the zero minimum for hold.

The Liberty views carry clock-tree path arcs from clk and ring_clk. Their
bounds run from the earliest sink (for clk the tiles' clock pins) to the
latest register, and neither is the mean. The chip's tree builder should
therefore take the report's mean as the insertion delay of each engine's clk
and ring_clk pin, rather than balance to those arcs.

The specification allows 595 ps from the clk pin to any register of the
block, the tiles' registers included, and every clk register must fall
within a window of 100 ps. Both are inside the block and the chip's tree
adds nothing to them. The measured figures are in the section Figures.

A chip run that times the engine flat with the engine's own SDC takes the
mean over the tiles' registers too. In run flat-3 that moved the reference
later by about 24 ps at FF, and five round_data outputs missed hold until
the ECO of run eco-engine-1 put a buffer on each round_data output. The
views and the block were signed off against the engine's own registers.

Resets
------

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
active low and asynchronous, and each goes to a three-flop synchronizer in
its own domain, bounded to 1.0 ns from its pin. The chip needs no timing
relation between either reset and its clock, but note that the Liberty views
carry setup and hold arcs on both pins, because the view writer leaves out
the block's exceptions with -to. The chip must treat both pins as
asynchronous and not close timing on those arcs.

Two rules bind the chip:

- The fabric router's stream port to an engine and the transcript unit's
  port to that engine must be reset by the same rst_n as the engine. A
  transfer pending at a reset is then withdrawn by its sender, and the
  engine keeps s_axis_tready and chal_ready low until the next start, so the
  next job starts on its own operand A and its own round 0. No order is
  needed between the engine and its neighbours leaving reset, because the
  engine accepts nothing on these ports until the next start.
- rst_n must be low for at least 32 clk cycles and ring_rst_n for at least
  12 ring_clk cycles, each with the other clock running. The same counts
  hold in shift mode. The derivation is in the Peacock-SCE plan, section
  Resets.

The Peacock-SCE interface specification (section Stream rules) adds a rule
for the host, which must stop the fabric router's stream to an engine before
it clears that engine's ERROR.STREAM.

Register ring
-------------

The ring ports carry 16 data bits and a frame bit each way on ring_clk at
200 MHz, asynchronous to clk. A frame is three words with ring_in_frame high
on the first. The engine forwards every frame that it does not take three
cycles after it arrives, and fills gaps with idle words (frame low, data 0).
An engine is one node of the chip's ring, taking ring_in from the node
before it and driving the node after it from ring_out. The crossing to clk
is inside the ring master, through two 4-entry FIFOs with Gray pointers, and
the chip has no path between the clocks to time. The frame format and
register map are in the Peacock-SCE interface specification, section
Register ring.

During a ring reset ring_out_frame is low and ring_out_data is 0 from the
fourth ring_clk edge after ring_rst_n falls, so a frame that was leaving can
be cut short. The next engine on the ring sees idle words.

Scan
----

The block has 97 full-scan chains on scan_in[96:0] and scan_out[96:0]. Chain
10t + c is chain c of tile t, chains 80 to 95 are the engine's own clk
chains and chain 96 is the ring_clk chain. No chain mixes clocks. The chains
shift at 100 MHz on both clocks with scan_en high, and scan_en is also the
test enable of every clock gate. In function scan_en must be held low, and
scan_out is then not defined. Capture runs with scan_en low, as in function,
and has no constraints of its own.

.. table:: Scan chains as stitched in run clean-2 (scan flush on the routed netlist)

   =============================  ========  ===================  ==================
   chains                         clock     flops                scan_out
   =============================  ========  ===================  ==================
   10t + c, c = 0 to 8 (72)       clk       281 each             inverted
   10t + 9 (8)                    clk       274 each             true
   80 to 94                       clk       307 each             inverted
   95                             clk       301                  inverted
   96                             ring_clk  363                  inverted
   =============================  ========  ===================  ==================

Our own scan flush shifted 16 bits beyond each chain's length through all 97
chains in simulation of the routed netlist, with no bit wrong. That netlist
is the routed one before the ECO, which touched only the round_data outputs.
No test patterns were generated and no fault coverage is known. The SRAMs
have no built-in self-test and no test access other than through the
functional logic.

SRAMs
-----

The engine's GDS holds the tile's layout and the kit's standard cells. The
26 SRAM instances refer to empty cells, named as the macros, that the chip
must fill from the memory views:

.. table:: SRAM cells left empty in ``peacock_engine.gds``

   ===================  ==============================  =====  ==========================
   cell                 instances                       count  kit views
   ===================  ==============================  =====  ==========================
   fakeram_256x128      u_land0 to u_land7              8      LEF, typical Liberty,
                                                               Verilog model, no GDS
   fakeregfile_128x64   u_rfa0 to u_rfa7,               16     LEF, typical Liberty,
                        u_rfb0 to u_rfb7                       Verilog model, no GDS
   fakeram7_256x32      u_eq_row, u_eq_col              2      LEF, typical Liberty,
                                                               Verilog model, no GDS
   ===================  ==============================  =====  ==========================

The kit has no layout of any of the three, and in particular none of the
128x64 register file. The merge must therefore wait for layouts from the
memories' supplier, each with its origin where its LEF has it. Each empty
cell is placed with its instance's location and orientation, so a merge by
cell name puts every macro in place. The GDS database unit is 0.00025 um.

The kit's Verilog models do not serve for simulation of the block, because
its register-file model has other ports and its RAM models OR the written
data into the old word. The block's own simulation uses the behavioural
models in ``models/`` of this repository.

The SRAMs' timing views are typical only. The block derates their cell
delays by 10% either way (0.90 early, 1.10 late) at every corner, in place
of the 5% that every other cell takes, so every path into or out of an SRAM
at SS and FF is an estimate scaled from typical data. Hold into the macros
rests on the same data, and the SRAM clock pins run ahead of their driving
registers for it. The macros' own power is an estimate too (section Power).
When the real memories have corner views, the chip team must time the block
again with them, and the SRAM clock advance and the static drop must be
checked again.

Hand-off files
--------------

``make handoff`` builds the files into ``build/handoff/tile/`` and
``build/handoff/engine/``, and writes ``build/handoff/MANIFEST`` with the
SHA-256 of each file and the commit that they were built from. The text
views (LEF, Liberty, SDC and the clock reports) are also committed in
``handoff/``. Netlists, parasitics and layouts stay in ``build/handoff/``
only.

.. table:: Files for each level (``<level>`` is ``engine`` or ``tile``)

   ==============================  ============================================================
   file                            content
   ==============================  ============================================================
   peacock_<level>.gds             layout, the engine's with the tile's inside and the SRAMs as
                                   empty cells
   peacock_<level>.lef             abstract view: outline, pins, supply pins, obstructions
   peacock_<level>.v               final netlist, the engine's instantiating peacock_tile and
                                   the SRAM macros
   peacock_<level>_ss.lib,         timing views, one for each corner, each written in a
   _tt.lib, _ff.lib                session with its corner alone
   peacock_<level>_ss.spef,        parasitics extracted in each corner's session, from the one
   _tt.spef, _ff.spef              set of RC rules that the kit has for all corners
   peacock_<level>_func.sdc,       the level's own constraints in function and shift mode
   _shift.sdc
   peacock_<level>_clock.rpt       clock arrivals at SS and FF
   ==============================  ============================================================

The chip places only the engine. The tile's files are there because the
engine's layout contains the tile and its netlist instantiates it, so a flat
netlist, flat timing or a hierarchical layout check needs them.

The timing views leave out the block's exceptions with -through or -to (the
reset bounds and the crossings), so a view may be tighter than the block on
those paths, and they have not been compared with flat timing of the engine.

Figures
-------

.. table:: Figures of the signed-off build (commit 8f84a83)

   ===============================================  ================================  ================
   figure                                           value                             run
   ===============================================  ================================  ================
   engine setup slack at SS, own constraints        +48.5 ps                          signoff-engine-5
   engine hold slack at FF, own constraints         +6.3 ps                           signoff-engine-5
   flat setup / hold with the tiles, SS             +7.7 / +18.8 ps                   clean-2
   flat setup / hold with the tiles, FF             +201.5 / +7.2 ps                  clean-2
   mean clk arrival, engine's registers, SS / FF    396.4 / 231.9 ps                  clean-2
   clk arrival, engine's registers, SS              382.4 to 416.2 ps                 clean-2
   clk arrival, engine's registers, FF              224.0 to 244.1 ps                 clean-2
   latest late clk arrival, SS (limit 595 ps)       444.8 ps                          clean-2
   clk arrival, tiles' registers, SS / FF           367.0 to 433.3 / 232.9 to         clean-2
                                                    268.1 ps
   clk skew over all registers, SS / FF             66.3 / 44.1 ps                    clean-2
   (limit 100 ps)
   mean ring_clk arrival, SS / FF                   136.2 / 78.8 ps                   clean-2
   least SRAM clock advance at FF (at least 45 ps)  64.5 ps                           clean-2
   clk pin capacitance, SS / TT / FF                17.3 / 17.5 / 17.9 fF             clean-2
   ring_clk pin capacitance, SS / TT / FF           2.8 / 2.9 / 3.0 fF                clean-2
   engine static drop, VDD (limit 2.0%)             1.66% (11.6 mV at u_rfa0)         signoff-engine-5
   engine static drop, VSS (limit 2.0%)             1.53% (10.7 mV at u_rfb3)         signoff-engine-5
   tile static drop, VDD / VSS (limit 1.0%)         0.26% / 0.25%                     signoff-tile-7
   left for the chip of 3%, VDD / VSS               1.08% / 1.22% (7.5 / 8.6 mV at    signoff-engine-5,
                                                    0.7 V)                            signoff-tile-7
   feed points of the bump model, VDD / VSS         1,908 / 1,620                     signoff-engine-5
   power at TT on the workload                      273.3 mW, 240.4 mW of it in the   signoff-engine-5
                                                    SRAMs
   power of one tile, counted eight times above     7.12 mW                           signoff-tile-7
   ===============================================  ================================  ================

Not checked
-----------

- The SRAM merge with real SRAM views has not been done, since no layouts
  exist. DRC and LVS of the merged GDS have not been run.
- Sign-off LVS traced the GDS's metal and vias to the cells' pins, because
  the kit has no LVS deck. No device was extracted, the SRAMs were taken as
  their LEF pins and the tiles were traced to their pins only.
- Sign-off DRC ran on 267 of the die's 1,334 windows, with the SRAMs as
  their LEF pins. Markers in 15 rules that stock blocks break too were not
  judged, and the kit has no antenna rules.
- The engine has had no release run, and no views have been built from the
  RTL after RTL change 1.
- Only R0 was timed and analysed. The mirrored orientations and the origin
  table in section Outline rest on the symmetry of the views.
- The specification's split of the 3% leaves the chip no share by limit. The
  chip's share in section Figures rests on the measured drops.
- The static drop is the only supply analysis. Dynamic drop,
  electromigration and the chip's own grid and package were not analysed.
- The timing views were not compared with flat timing, and their arcs on
  rst_n and ring_rst_n do not match the block's asynchronous constraints.
- The mean arrival at the port registers alone is not reported.
- No scan patterns, fault coverage or memory test exist.
- The block's constraints source the sign-off command's SDC helper for their
  reference pin. Whether ``peacock_engine_func.sdc`` and
  ``peacock_engine_shift.sdc`` read without it has not been checked.
- ``make handoff`` and its manifest had not been built when these notes were
  written. The figures were read from the build's own copies of the views
  and reports in run clean-2.
