Peacock-SCE chip integration notes
==================================

Peacock-SCE goes to chip integration as one hard block, ``peacock_engine``,
in ASAP7 at 1.0 GHz. It holds eight copies of the hardened logic-only tile
``peacock_tile``, 26 SRAMs and the engine's own logic. The chip carries 12
copies of the block around its fabric. Each copy takes its operand stream
from the fabric router, exchanges challenges and round words with the
transcript unit, and sits on the chip's register ring. These notes give what
the chip team needs to place, route, power, clock, reset and test it.

The notes describe release 1.3.1. Release 1.3 added a 1.1 GHz speed grade
to the same block. One layout of each level is closed at a clk period of
909 ps and is signed off in two grades, the specification's 1.0 GHz and
1.1 GHz (section Speed grades).

Release 1.3.1 is release 1.3 with one RTL change in the engine's job
control. ``peacock_job_control`` now refuses an EQ_ROW or EQ_COL access,
with the error status and ERROR.REFUSED, in any cycle in which the feeder's
readout takes the table macros, as in the cycle after a tlast abort.
Function, ports, outline, macros, grades, port budgets and
bounds are those of release 1.3. Every pin keeps its edge and layer, but the
new engine layout moved 701 of the 880 signal pins along their edges, so
the chip must take the positions from release 1.3.1's LEF (section Pins).

The engine was synthesized and laid out again on build r14 at design commit
569642d (flow 16b9817). The tile was rebuilt there too and is byte-identical
to release 1.3's, so ``handoff/MANIFEST`` marks every tile file the same and
every engine file changed against release 1.3's manifest. All four
configurations gave SIGNOFF PASS under ``--release`` on that build, the
tile's with release 1.3's figures, and the hand-off checks passed in both
grades.
The tables call build r14 "release build" where a figure comes from the
flow, ``make handoff`` or our own checks. Every figure is given once, in the
section Figures or in the table it belongs to, with the name of the run or
build that produced it.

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
0.096 um (two tracks) apart. The bits of a bus do not follow their index
along the edge, so the chip's router must take each position from
``peacock_engine.lef``.

.. table:: Pin sides in the release build (``build/handoff/engine/peacock_engine.lef``)

   =====  =====  ===============================================  ======================
   edge   layer  ports                                            span along the edge
   =====  =====  ===============================================  ======================
   south  M5     s_axis_tdata[511:0], s_axis_tvalid,              x 191.004 to 252.924
                 s_axis_tlast, s_axis_tready, rst_n (x 211.836),
                 scan_en (x 222.492), clk (x 225.420)
   south  M5     scan_in[39:0], scan_out[39:0]                    x 173.820 to 277.020
   east   M4     chal_valid, chal_ready, chal_data[31:0],         y 118.140 to 126.588
                 round_ready, round_valid, round_data[95]
                 (y 119.196)
   east   M4     round_data[94:0], except round_data[31] and      y 159.804 to 174.300
                 round_data[63] (y 131.580 and 131.676)
   west   M4     ring_in_data[15:0], ring_in_frame,               y 116.508 to 129.084
                 ring_out_data[15:0], ring_out_frame,
                 ring_clk (y 126.012), ring_rst_n (y 120.348)
   north  M5     scan_in[96:40], scan_out[96:40]                  x 173.820 to 277.020
   =====  =====  ===============================================  ======================

The clk pin is 0.192 um long. Its nearest neighbours are s_axis_tdata[63],
0.240 um (five tracks) to the east, and scan_en, 2.928 um to the west. The
tracks on either side of clk are free, so the chip's clock wire can be
shielded up to the pin.

The chains of the south row's tiles (0 to 39) enter on the south edge and
all others on the north edge, so that no tile chain crosses the spine. Each
tile's 20 scan pins stand together, at the end of the span nearest to its
column:

.. table:: Scan pin groups (x of the pin centres, um)

   ===============  ==========================  ============================
   group            south edge                  north edge
   ===============  ==========================  ============================
   first column     tile 0, 173.820 to 175.644  tile 4, 173.820 to 175.644
   second column    tile 1, 194.460 to 196.284  tile 5, 194.460 to 196.284
   engine's chains  \-                          80 to 96, 215.100 to 235.068
   third column     tile 2, 254.556 to 256.380  tile 6, 254.556 to 256.380
   fourth column    tile 3, 275.196 to 277.020  tile 7, 275.196 to 277.020
   ===============  ==========================  ============================

Tile 1's group on the south edge lies inside the stream span, between
s_axis_tdata pins.

Every port is registered next to its pin. The chip's side of each path is
bounded by the block's port budgets. An input budget is the time that the
chip may take from its launching clock edge to the engine's pin. An output
budget is the time that the chip may take from the pin to its capturing
register, setup included. Both count from the clock arrival at the
reference register that the hand-off SDC of the corner names for the port's
clock, the register nearest the mean arrival at the engine's own registers
at that corner (sections Clocks and Constraints). Every input was timed
driven by a BUFx4_ASAP7_75t_L and every output against 5 fF.

.. table:: Port budgets in ps (``peacock_engine_func_CORNER.sdc``, ``peacock_engine_shift_CORNER.sdc``)

   ===========================================  ========  ===========  ============  ==========
   ports                                        clock     input max    output max    shift mode
   ===========================================  ========  ===========  ============  ==========
   s_axis_tvalid, s_axis_tdata, s_axis_tlast,   clk       400          400           2,000
   s_axis_tready
   chal_valid, chal_data, chal_ready            clk       500          500           2,000
   round_ready, round_valid, round_data         clk       500          500           2,000
   ring_in_*, ring_out_*                        ring_clk  2,250        2,250         2,000
   scan_in[95:0], scan_out[95:0]                clk       500          500           2,000
   scan_en                                      clk       500          \-            2,000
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
   M7     vertical    0.544       8.64 a net               VSS x 4.280, VDD x 5.368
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
the chip's own supply network to the bumps. Release 1.3's drops, and the
tile's in release 1.3.1, are well inside both limits. We take the chip's
share as 3% less the engine's drop and the tile's drop on the same rail. The
sum bounds the block's worst drop from above, because the engine's drop at a
tile's supply pins cannot exceed the engine's worst. That remainder is given
in the section Figures and will move with the release runs' drops. The chip
team must hold the drop of its bumps, package and grid to it.

Each grade's power runs the workload at its own clk period, so the 1.1 GHz
figure is the larger by the part that scales with the clock (section
Figures, and the breakdown by cause in ``runs/release-1.3.rst``). The static
drop grows with it. Sign-off's power at TT on the workload fell from
271.7 mW in release 1.1 to about 180 mW in release 1.2, because each SRAM now sees a clock
edge only in a cycle that it reads or writes (``runs/power-1.rst``). The
macros' Liberty charges every clock edge, and the register files' ports are
enabled for about 0.5% of the workload's cycles. A workload that keeps the
register files busier will draw more, up to 2.7 mW for each of the 32
register-file clock pins at full activity.

The power figures are estimates. They rest on the SRAMs' typical Liberty
power plus the specification's own figure for each macro (4.0 mW for each
256x128, 2.0 mW for each 128x64 and 1.2 mW for each 256x32), and the
activity comes from a simulation without cell delays, so glitch power is
left out.

Clocks
------

clk (1.0 GHz, 1.1 GHz in the faster grade) enters at the south edge and ring_clk (200 MHz) at the west
edge. The two are asynchronous to each other, and the chip's constraints
must declare them so. Both run at 100 MHz in shift mode. Inside the block,
clk has a balanced trunk up the feeder column to the tiles and a tree for
the engine's own registers, and ring_clk has a small tree at the west end.

``peacock_engine_clock.rpt`` gives, at SS, TT and FF, the earliest early,
the mean midway and the latest late arrival from each clock pin at the
engine's registers, at the tiles' clock pins and registers, at the SRAM
clock pins and at the registers next to the ports of each interface,
derates included. Each hand-off SDC counts the port budgets from one
reference register for each clock, the one nearest the mean arrival at the
engine's registers at its own corner. The means of the release build are
below.

.. table:: Mean clock arrival in ps (``build/handoff/engine/peacock_engine_clock.rpt``, release build, both grades)

   =====================================  ========  ====  =====  =====  =====
   sinks                                  clock     pins  SS     TT     FF
   =====================================  ========  ====  =====  =====  =====
   engine's registers                     clk       4906  423.0  312.6  249.8
   reference register                     clk       1     423.1  312.6  249.7
   ports, operand stream                  clk       515   429.0  315.1  250.4
   ports, challenge                       clk       34    415.3  307.1  245.2
   ports, round output                    clk       98    417.2  308.6  246.5
   ports, scan of the clk chains          clk       40    419.2  310.9  249.5
   tile clock pins                        clk       8     218.0  170.1  145.5
   registers inside the tiles             clk       8     397.9  302.3  250.4
   SRAM clock gates (clock pin)           clk       42    203.3  157.3  133.0
   SRAM clock pins                        clk       42    264.0  200.1  165.4
   engine's registers                     ring_clk  363   135.3  99.3   78.5
   reference register                     ring_clk  1     135.3  99.3   78.5
   ports, ring                            ring_clk  34    134.5  98.6   77.8
   ports, scan of the ring_clk chain      ring_clk  2     136.0  99.7   78.6
   =====================================  ========  ====  =====  =====  =====

The reference registers' midway arrivals are those that the SDC writer
logged (``build/handoff/work/engine_sdc_CORNER.log``), one register for each
corner. The writer's means agree with the report's within 0.1 ps.

Each SRAM clock pin sits behind a clock gate of its own (ICGx5, 42 in all),
enabled by the macro's registered ce, ren or wen and open in reset and with
scan_en high, so in shift mode every macro takes every edge. The report
gives the gates' clock pins and the macro pins behind them. The gates
belong to the block's own tree and need nothing from the chip.

The chip is balanced to the reference register's arrival as follows:

- The 12 engines are the same block, so every clk pin takes the same arrival
  from the chip's clock root, and every ring_clk pin likewise.
- The fabric router's stream port registers and the transcript unit's
  challenge and round registers for each engine take the arrival at that
  engine's clk pin plus the reference register's clk arrival. The ring
  registers of the chip's own ring node take the ring_clk arrival plus the
  reference register's ring_clk arrival.
- A neighbouring engine on the ring then launches and captures in step with
  its neighbours without further work, since all have the same arrival at
  their pins and the same tree inside.
- The target differs by corner, so the chip's tree must track the block's
  from SS to FF. Any difference between the chip's register and the
  reference comes out of the port budget for setup and out of the zero
  minimum for hold.

The port registers themselves sit within 8 ps of the reference at every
corner, the operand stream's 5.9 ps later at SS and the challenge's 7.8 ps
earlier. The block's timing already holds the port registers at their own
arrivals, so a chip that balances its registers to an interface's mean
instead of the reference gives up that difference from the budget.

The Liberty views carry clock-tree path arcs from clk and ring_clk. Their
bounds run from the earliest sink (for clk the tiles' clock pins) to the
latest register, and neither is the reference. The chip's tree builder
should therefore take the reference register's arrival as the insertion
delay of each engine's clk and ring_clk pin, rather than balance to those
arcs.

The specification allows 595 ps from the clk pin to any register of the
block, the tiles' registers included, and every clk register must fall
within a window of 100 ps. Both are inside the block and the chip's tree
adds nothing to them. The measured figures are in the section Figures.

A chip run that times the engine flat should read the hand-off SDC of its
corner, whose reference registers are fixed. The block's own constraints
pick the reference at run time, and in a flat run they take the mean over
the tiles' registers too, which moves the reference. In run flat-3 that moved it
by about 24 ps later at FF and five round_data outputs missed hold; on the
909 ps layouts the tiles' registers set a mean 19 to 36 ps earlier at SS,
which the engine's flow now allows for (Peacock-SCE plan, section Speed
grade of 1.1 GHz). The flat check of the release build passes in both
grades (section Figures).

Resets
------

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
active low and asynchronous, and each goes to a three-flop synchronizer in
its own domain. rst_n is bounded to one clk period from its pin in
function mode (1,000 ps at 1.0 GHz, 909 ps at 1.1 GHz) and ring_rst_n to
909 ps, and both are bounded to 909 ps in shift mode, in both grades. The
chip needs no timing relation between either reset and its clock. The
Liberty views have no hold arc on either pin, and their setup arc to the
pin's own clock is moved so that it states the bound (section Timing
views). A chip that times the resets as asynchronous inputs can replace both
arcs by that bound.

Three rules bind the chip:

- The fabric router's stream port to an engine and the transcript unit's
  port to that engine must be reset by the same rst_n as the engine. A
  transfer pending at a reset is then withdrawn by its sender, and the
  engine keeps s_axis_tready and chal_ready low from the fourth clk edge
  after rst_n falls on (one edge more in silicon) until the next start, so
  the next job starts on its own operand A and its own round 0. A transfer
  at one of the first four edges still takes place and belongs to the job
  that the reset ends. No order is needed between the engine and its
  neighbours leaving reset, because the engine accepts nothing on these
  ports until the next start.
- rst_n must be low for at least 32 clk cycles and ring_rst_n for at least
  12 ring_clk cycles, each with the other clock running. The same counts
  hold in shift mode. The derivation is in the Peacock-SCE plan, section
  Resets.
- No frame may reach ring_in_data before the fourth ring_clk edge after
  ring_rst_n rises, the fifth in silicon, where the synchronizer can take
  one edge more. Until that edge the ring node is held by the synchronized
  ring reset and drops what arrives: a request to this engine gets no
  response and no retry, and a frame for another node is not forwarded,
  its slot leaving as idle words.

The Peacock-SCE interface specification (section Stream rules) adds a rule
for the host, which must stop the fabric router's stream to an engine before
it clears that engine's ERROR.STREAM.

Round port
----------

The transcript unit takes n + 1 words from round_data for a job of length n
and sends n challenges. From release 1.1, bit 95 of round_data (bit 31 of
the g2 field) is FINAL: 1 on the last word of a job, {0, b(rho), a(rho)},
and 0 on every round word. The transcript unit does not see CTRL.length,
which the host writes over the ring, so FINAL is how it knows that no
chal_ready will follow. A transcript unit built for release 1.0 or 1.0.1
reads every field as before, because every field holds a canonical element
and bit 31 of each was 0 there. It must not wait for chal_ready after a
word with FINAL set.

FINAL is part of the word. It is held with the other bits while round_valid
waits for round_ready, and a word of the next job, whether it follows a
tlast abort, a reset or the previous job back to back, carries 0 until that
job's own last word. Between words bit 95 keeps the last word's value, as the
other bits do, so the transcript unit should read it only with round_valid
high. The word's fields are tabled in the Peacock-SCE interface
specification, section Round word.

Register ring
-------------

The ring ports carry 16 data bits and a frame bit each way on ring_clk at
200 MHz, asynchronous to clk. A frame is three words with ring_in_frame high
on the first. Outside a ring reset, the engine forwards every frame that it
does not take three cycles after it arrives, and fills gaps with idle words
(frame low, data 0).
An engine is one node of the chip's ring, taking ring_in from the node
before it and driving the node after it from ring_out. The crossing to clk
is inside the ring master, through two 4-entry FIFOs with Gray pointers, and
the chip has no path between the clocks to time. The frame format and
register map are in the Peacock-SCE interface specification, section
Register ring.

During a ring reset ring_out_frame is low and ring_out_data is 0 from the
fourth ring_clk edge after ring_rst_n falls, so a frame that was leaving can
be cut short. The next engine on the ring sees idle words. The ring port
takes frames again from the fourth ring_clk edge after ring_rst_n rises,
and a frame that arrives before then is dropped, as during the reset
(section Resets).

Scan
----

The block has 97 full-scan chains on scan_in[96:0] and scan_out[96:0]. Chain
10t + c is chain c of tile t, chains 80 to 95 are the engine's own clk
chains and chain 96 is the ring_clk chain. No chain mixes clocks. The chains
shift at 100 MHz on both clocks with scan_en high, and scan_en is also the
test enable of every clock gate. In function scan_en must be held low, and
scan_out is then not defined. Capture runs with scan_en low, as in function,
and has no constraints of its own.

.. table:: Scan chains of the release build (scan flush on the final netlist)

   =============================  ========  ===================  ==================
   chains                         clock     flops                scan_out
   =============================  ========  ===================  ==================
   10t + c, c = 0 to 8 (72)       clk       281 each             inverted
   10t + 9 (8)                    clk       272 each             true
   80 to 94                       clk       307 each             inverted
   95                             clk       301                  inverted
   96                             ring_clk  363                  inverted
   =============================  ========  ===================  ==================

Our own scan flush on the release build shifted 16 bits beyond each chain's
length through all 97 chains in simulation of the netlist written from the
final DEF, with no bit wrong. That netlist includes the ECO's 97 buffers on
the round outputs, and the 110 spare flip-flops are off the chains. No test
patterns were generated and no fault coverage is known. The SRAMs have no
built-in self-test and no test access other than through the functional
logic.

Spare cells
-----------

From release 1.2 both levels carry clusters of spare cells for metal-only
ECOs. The flow places them after global placement, where the logic is, and
legalization takes them to sites beside it. The core is cut into squares
(50 um in the engine, 40 um in the tile), and each square that holds enough
of the level's own logic cells after global placement gets one cluster at
its centre. A centre that falls on a macro or its halo moves to the logic
cell nearest to it. The tile's squares cut its core into four, so every
logic cell of the tile is within about 28 um of its square's centre in a
straight line, as the engine's are within 35 um.

.. table:: One cluster (all LVT, ``_ASAP7_75t_L``)

   ===========  =====  ==================  ===========================
   cell         count  area each (um2)     connection
   ===========  =====  ==================  ===========================
   NAND2x1      4      0.087               inputs on the tie, output open
   NOR2x1       4      0.087               inputs on the tie, output open
   INVx2        4      0.058               input on the tie, output open
   AOI22x1      2      0.146               inputs on the tie, output open
   OAI22x1      2      0.146               inputs on the tie, output open
   XOR2x1       2      0.175               inputs on the tie, output open
   BUFx4        2      0.102               input on the tie, output open
   DFFHQNx1     2      0.292               D and CLK on the tie, QN open
   TIELOx1      1      0.044               drives the cluster's tie net
   TIEHIx1      1      0.044               output open
   ===========  =====  ==================  ===========================

A cluster has 24 cells and 2.74 um2. The gates are the x1 kinds that
synthesis maps to, because the xp kinds are dont_use in synthesis and
layout. The spare flip-flops are DFFHQNx1, since the scan flop is dont_use
outside the flow's scan swap, and they are on no scan chain. The gates, the
ties and each cluster's tie net (``spare_CLUSTER_low``) are dont_touch in the
database, so repair neither uses nor removes them. The flip-flops are free
of dont_touch, because a dont_touch flip-flop stops the clock tree builder.
Each cell is named ``spare_CLUSTER_KIND_N``, where the cluster ``xCyR`` is
the column and row of its square, counted from the core's lower left corner.

Every stage from global placement on counts the spares before it writes its
database, and stops if one was removed, resized, moved more than 15 um
(engine) or 10 um (tile) from its cluster's point, or joined to anything
but its tie. The final stage writes ``build/LEVEL/spares.tsv`` with the
name, master, centre and cluster of every free spare, and the totals.
Leakage there is the TT Liberty's leakage_power without a state condition,
summed over the supply pins, because the kit's cells give no
cell_leakage_power. With the inputs held low, as they are, report_power at
TT gives about 15% less (105.2 nW for the tile and 657.3 nW for the engine
in run spares-1).

.. table:: Spare cells per level (``build/LEVEL/spares.tsv`` of the release
   build; the distances are from development run spares-1)

   ======  ========  =====  ==========  ============  ====================
   level   clusters  cells  area (um2)  leakage at    logic cell to its
                                        TT (nW)       nearest cluster (um)
   ======  ========  =====  ==========  ============  ====================
   tile    4         96     10.96       123.8         median 18.8, max 40.0
   engine  23        552    63.04       711.9         median 26.5, max 130.1
   ======  ========  =====  ==========  ============  ====================

The distances are along x and y, from each logic cell's origin in the final
DEF. The engine's farthest logic cells are in the sparse squares without a
cluster. Each copy of the tile brings its own four clusters. The engine's
count follows its placement: in run spares-1, placed against the tile views
with spares, it took 24 clusters, and the release build took 23.

A metal ECO takes a spare in three steps:

- ``make spare-find LEVEL=engine KIND=NAND2x1 AT='X Y'`` names the free
  spare of that kind nearest to the point (um) in the level's final DEF,
  with its distance. It passes over any spare with an input off its tie or
  an output with a load, and ``--spare NAME`` refuses such a spare with
  exit 1.
- The ECO script calls ``spare_take NAME`` (``flow/common/spares.tcl``) on
  the level's final database, which lifts dont_touch from the spare and its
  tie net and lists the spare as taken, then moves the inputs from the tie
  to their nets, removes the wires of every touched net, and routes them
  incrementally.
- ``spare_hold`` holds the tie nets again, and the count then passes over
  the taken spares and checks the rest. ``make spare-trial`` runs these
  steps for one spare of every kind on a copy of each level's final
  database, in ``build/LEVEL/spare_trial/``.

A spare flip-flop's CLK must be joined to a leaf of its clock by the ECO.
Until then our own checks (the placement gates, the layout check, the
tile's clock report and the scan flush) count the spare flip-flops apart
from the unclocked and unscanned registers.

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

Each macro instance is named ``u_macro`` inside the instance in the table
(``u_land0.u_macro`` and so on). The kit has no layout of any of the three,
and in particular none of the 128x64 register file. The merge must therefore
wait for layouts from the memories' supplier, each with its origin where its
LEF has it. Each empty cell is placed with its instance's location and
orientation, so a merge by cell name puts every macro in place. We read the
release build's ``peacock_engine.gds`` and found exactly these three cells
empty, and the 26 SRAM and 8 tile placements equal to those of the final
DEF. The GDS database unit is 0.00025 um.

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

``make handoff`` writes every file of both levels into
``build/handoff/tile/`` and ``build/handoff/engine/`` from the released
databases: each level's final database (``build/tile``, ``build/engine``).
It then writes ``build/handoff/MANIFEST``, which
names the release, the last commit that changed the design's sources
(``rtl/``, ``constraints/``, ``designs/``, ``models/``) and the
last that changed the flow (``flow/``, ``tools/``), each followed by
``dirty`` where those paths had uncommitted changes. It gives the SHA-256 of
every file and marks each as ``same``, ``changed`` or ``new`` against
release 1.3's manifest (``handoff/releases/MANIFEST-1.3``), and lists
that release's files that are gone. ``make handoff-refresh`` copies
the text views and the manifest into ``handoff/`` of this repository, and
sign-off holds those copies equal to the rebuilt ones. GDS, netlists and
SPEF stay in ``build/handoff/`` only.

.. table:: Files of each level (``LEVEL`` is ``engine`` or ``tile``)

   =================================  =========  ==============================================
   file                               committed  content
   =================================  =========  ==============================================
   ``peacock_LEVEL.gds``              no         layout, the engine's holding the tile's as a
                                                 cell and the SRAMs as empty cells
   ``peacock_LEVEL.lef``              yes        abstract: outline, pins, supply pins,
                                                 obstructions
   ``peacock_LEVEL_MODE_CORNER.lib``  yes        timing views, one for each mode and corner
   ``peacock_LEVEL.v``                no         final netlist without fill, tap and decap
                                                 cells, the engine's instantiating
                                                 peacock_tile and the SRAM macros
   ``peacock_LEVEL_ss.spef``,         no         parasitics, one extraction copied three times
   ``_tt.spef``, ``_ff.spef``
   ``peacock_LEVEL_MODE_CORNER.sdc``  yes        constraints, one file for each mode (``func``,
                                                 ``shift``) and corner (``ss``, ``tt``, ``ff``)
   ``peacock_LEVEL_clock.rpt``        yes        clock arrivals at SS, TT and FF
   ``peacock_LEVEL_pg.v``             no         netlist with supplies and physical cells
                                                 (section Supply netlist)
   =================================  =========  ==============================================

The SPEF is OpenROAD's extraction of the final DEF with the kit's rules and
via resistances, as sign-off extracts. The kit's rules hold one process
corner, so the three files of a level are the same extraction and have the
same SHA-256.

The chip places only the engine. The tile's files are there because the
engine's layout contains the tile and its netlist instantiates it, so a flat
netlist, flat timing or a hierarchical layout check needs them.

Speed grades
------------

From release 1.3 one layout of each level, closed at a clk period of
909 ps, is signed off in two speed grades: the specification's 1.0 GHz and
1.1 GHz. The grades differ in the clk period of function mode, in the
engine's rst_n bound, which is one clk period, and in the tile's ring output
budget, which is the period less 300 ps. The engine's port budgets, ring_clk,
shift mode and every other bound are the same in both. The chip team takes
one GDS, LEF, netlist, supply netlist, SPEF and set of timing views for both
grades, and the SDCs of the grade that it times.

.. table:: Hand-off files by speed grade (``LEVEL`` is ``engine`` or ``tile``)

   ============================================  =======  =============================================
   file                                          grade    what the grade sets in it
   ============================================  =======  =============================================
   ``peacock_LEVEL_func_CORNER.sdc``             1.0 GHz  clk period 1,000 ps, engine's rst_n bound
                                                          1,000 ps, tile's node_out_* budget 700 ps
   ``peacock_LEVEL_shift_CORNER.sdc``            1.0 GHz  nothing, the same as the 1.1 GHz file
   ``peacock_LEVEL_1p1ghz_func_CORNER.sdc``      1.1 GHz  clk period 909 ps, engine's rst_n bound
                                                          909 ps, tile's node_out_* budget 609 ps
   ``peacock_LEVEL_1p1ghz_shift_CORNER.sdc``     1.1 GHz  nothing, the same as the 1.0 GHz file
   ``peacock_LEVEL_MODE_CORNER.lib``             both     nothing
   ``peacock_LEVEL.gds``, ``peacock_LEVEL.lef``  both     nothing
   ``peacock_LEVEL.v``, ``peacock_LEVEL_pg.v``   both     nothing
   ``peacock_LEVEL_CORNER.spef``                 both     nothing
   ``peacock_LEVEL_clock.rpt``                   both     nothing
   ============================================  =======  =============================================

The 1.0 GHz files keep the names of the earlier releases. Every hand-off
SDC names its grade in a comment at its head and sets the clk period as a
number, so it reads without the flow's environment. The two shift files of a
corner differ only in that comment, and both are handed off so that each
grade has a complete set.

The timing views are written in the 1.0 GHz grade. A grade's period enters
a view only through the reset setup arcs, which are moved by the period of
the sampling clock less the bound (section Timing views). rst_n's bound in
function mode is one clk period and every other bound is 909 ps against a
clock that the grade leaves alone. Both grades therefore give the same arcs.

``make handoff-checks`` runs the SDC check and the view comparison in each
grade (``handoff-check-1p0ghz``, ``handoff-check-1p1ghz``,
``view-compare-1p0ghz``, ``view-compare-1p1ghz``). The SDC check compares
each grade's files with the sign-off runs of that grade (configurations
``tile`` and ``engine`` at 1.0 GHz, ``tile_1p1ghz`` and ``engine_1p1ghz`` at
1.1 GHz), and the view comparison times the one set of views with each
grade's SDCs against flat timing. ``make handoff-check-bad`` also compares
the tile's 1.0 GHz file in function mode at SS with the 1.1 GHz sign-off
run, which must fail as optimistic.

Constraints
-----------

Each hand-off SDC reads on its own in a timing session with the hand-off
netlist and the SPEF and kit's Liberty of its corner (and, for the engine,
the tile's functional view of that corner or the tile as its netlist and
SPEF). ``make handoff-check`` reads the tile's views that the engine's
sign-off reads, those the flow writes for placing the engine. It does not source the sign-off command's
helper. It is the level's own SDC of that mode with the budgets made fixed.
The port delays count from the clock arrival at one named register for each
clock, and every exception keeps its reason in the comment above it. A chip
reads the file of the mode and corner that it times, for example
``peacock_engine_func_ss.sdc`` for functional timing at SS. The files of one
mode differ only in their reference registers, and none may be read at
another corner.

Each reference register is chosen as sign-off chooses it. For each corner,
``make handoff`` loads the final DEF, the hand-off SPEF and that corner's
Liberty alone in OpenROAD, reads the level's functional SDC and takes the
register that the sign-off helper returns, which is the register whose
midway between early and late arrival lies nearest the mean over the level's
registers (clock gates and macros apart). Both modes take the functional
choice, because the kit's clock-gate view stops the clock at every gate in
shift mode. The registers below are those that the sign-off runs of
release 1.3.1 named at each corner in both modes, at both levels in both
grades.

.. table:: Reference registers of the release build, clock arrivals in ps (``build/handoff/work/LEVEL_sdc_CORNER.log``, both grades)

   ======  ========  ======  =========================================================================  ===============
   level   clock     corner  reference pin                                                              early / late
   ======  ========  ======  =========================================================================  ===============
   engine  clk       SS      ``u_eq_broadcast.bc_group[41]$_SDFF_PP0_/CLK``                             395.0 / 451.2
   engine  clk       TT      ``u_feeder.gen_stage[0].gen_lane[1].word[42]$_DFFE_PP_/CLK``               291.6 / 333.5
   engine  clk       FF      ``u_feeder.gen_stage[3].gen_lane[2].word[97]$_DFFE_PP_/CLK``               233.1 / 266.4
   engine  ring_clk  SS      ``u_ring_master.u_request_fifo.g_entry[0].entry_data[29]$_SDFF_PP0_/CLK``  125.0 / 145.6
   engine  ring_clk  TT      ``u_ring_master.u_request_fifo.g_entry[2].entry_data[17]$_SDFF_PP0_/CLK``  91.8 / 106.7
   engine  ring_clk  FF      ``u_ring_master.u_request_fifo.g_entry[0].entry_data[11]$_SDFF_PP0_/CLK``  72.9 / 84.1
   tile    clk       SS      ``u_reduce1.reduced[8]$_SDFF_PP0_/CLK``                                    166.2 / 193.6
   tile    clk       TT      ``g_mult2.u_mult2.product_stage1[18]$_DFF_P_/CLK``                         121.6 / 142.7
   tile    clk       FF      ``g_mult3.u_mult3.operand_a[8]$_SDFF_PP0_/CLK``                            96.8 / 113.1
   ======  ========  ======  =========================================================================  ===============

Before, one register for each clock served all three corners. It was
picked with the three corners loaded together, and with the helper run in
the router, where it also counts the 26 SRAM clock pins as sinks and so
puts the clk mean 0.4 to 0.7 ps early. Registers whose midway arrivals lie
within 0.5 ps of each other can still differ by 2 ps in their late arrival,
because their spread from early to late differs. At TT the old clk
register's late arrival was 2.1 ps before that of sign-off's register, and
the engine's worst setup paths (scan_out[3] in function mode, rst_n to its
synchronizer in shift mode) moved by as much. In run sdc-check-2 six engine
setup figures differed from sign-off's by 1.0 to 2.1 ps, pessimistic in
function mode and optimistic in shift mode.

``make handoff-check`` reads every file at its own corner in a fresh OpenSTA
session and compares the worst setup and hold with sign-off's. A figure
fails where it is more than 1 ps off sign-off's, or more than 0.05 ps above
it, which allows for rounding only. In run sdc-check-3 all 24 figures (two
levels, two modes, three corners) equal sign-off's to 0.001 ps.
``make handoff-check-bad`` reads the engine's SS file in shift mode at TT.
In release 1.0.1 its setup read 0.95 ps above sign-off's, inside 1 ps, and
the check failed it as optimistic.

The kit's clock-gate view (``ICGx*``) turns its CLK to GCLK arc off while SE
is held at 1. In shift mode every gated register is then unclocked, so a
session in shift mode needs a copy of the kit's sequential views without the
``when`` condition on that arc. ``make handoff-check`` writes such a copy.

Timing views
------------

Each level has one timing view for each mode and corner,
``peacock_LEVEL_MODE_CORNER.lib`` (``func`` or ``shift``, ``ss``, ``tt`` or
``ff``), with the library name ``peacock_LEVEL_MODE_CORNER`` and the cell
``peacock_LEVEL``. A chip reads the view of the mode and corner that it
times, beside the SDC of the same name. The functional views leave out the
scan paths, which scan_en holds closed, and the shift views the functional
ones, so neither serves the other mode.

Each view is written in a session with its corner alone, from the hand-off
netlists and the hand-off SPEF of that corner, with every tile of the engine
as its own netlist and parasitics. No view is written from another view.
The session reads the level's own SDC of the mode without its driving cells
(``flow/handoff/timing_view.tcl``), and the kit's sequential views without
the clock gates' scan_en condition, as in ``make handoff-check``.

The views carry the block's on-chip variation in every arc. The writer puts
the SDC's derates (0.95 early, 1.05 late, 0.90 and 1.10 on the SRAMs) into
the setup and hold arcs, but leaves the clock-to-output and clock-tree
arcs underated, and the chip's cell derates reach delay arcs and not check
arcs. ``flow/handoff/finish_view.py`` therefore scales every delay arc by
0.95 (early arcs, those with an ``sdf_cond``) or 1.05 (late arcs). The
chip's SDC must then time the block's cell at a derate of 1.0, for example

::

  set_timing_derate -early -cell_delay 1.0 [get_cells u_engine*]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_engine*]

and keep its own derates on its cells and nets, the nets to the block's
pins among them. A chip that leaves the block at its own derate of 0.95 and
1.05 reads its delay arcs 5% pessimistic on both sides and its check arcs
as given.

Liberty gives a pin one lumped capacitance, so a driver outside the block
sees neither the RC of the port's net nor the slew that reaches the block's
first cell, and the table between its transition points is linear. For the
clk pin of release 1.0.1's view (18.8 fF at SS, 18.4 fF in the release
build's), a BUFx4 driver gave 24.90 ps into the lumped pin against 23.13 ps
into the extracted net, and the view's arc behind the pin was within 0.15 ps
of flat timing. To keep the view from ever reading optimistic, the
finishing step times each view in a top of its own against flat timing of
the level, both with the hand-off SDC's driving cell
(BUFx4_ASAP7_75t_L at every input) and load (5 fF at every output), and
moves the arcs of each port by what the view reads optimistic there, plus a
guard of 0.5 ps:

.. table:: Boundary corrections of the release build (largest optimism before the step over the three corners, ps)

   ======  ===========  =============
   level   func         shift
   ======  ===========  =============
   tile    0.25 - 0.36  0.25 - 0.36
   engine  3.24 - 3.62  3.24 - 3.62
   ======  ===========  =============

The setup arcs of an input move up by the setup optimism, its hold arcs by
the hold optimism, and an output's early arcs down by its hold optimism. An
output's late arcs move by its setup gap either way, up where the view reads
optimistic and down where it reads pessimistic, so that every output comes
to the guard. Before the step the release build's engine views read up to
4.83 ps pessimistic at the scan outputs and 4.71 ps at the round outputs,
close to the 5 ps that the comparison below allows. A driver weaker than
BUFx4 at the clk pin makes the lumped pin later still, so a chip that drives
clk with a weaker cell should time the pin with its own driver again.

The writer leaves out every exception with ``-through`` or ``-to``. The
crossings between clk and ring_clk lie inside the block and have no
counterpart in the view. The reset bounds are restated from the port alone:
rst_n and ring_rst_n have no hold arc, and each setup arc to the pin's own
clock is moved by the latest clock arrival at the synchronizer and by the
period less the bound, so that it states the bound of section Resets, which
gives the same arcs in both grades. The chip then
checks that arc against the clock with its uncertainty (30 ps on clk, 150 ps
on ring_clk) and the latest arrival at the synchronizer, where flat timing of
the bound ignores both, so the two arcs read 40 to 42 ps and 156 to 159 ps
stricter than flat timing. A chip that times the resets as asynchronous
inputs can replace both arcs by the bound above. The view carries no
common-path credit for the block's clock tree. Port paths have one end
outside the block and need none, but a chip path that leaves the block and
returns to it loses the credit of the shared trunk, which is pessimistic.

``make view-compare`` times every view in a top of its own and the level
flat, both in the router's timer from the hand-off SDC of its mode and
corner with the budgets counted from the clock edge at the port, and
compares each port's worst setup and hold slack class by class. A class
fails where the view reads more optimistic than flat timing by more than
0.005 ps, or more pessimistic by more than 5 ps (45 ps and 165 ps for the
setup of rst_n and ring_rst_n, for the reason above). It runs once for each
grade (``view-compare-1p0ghz``, ``view-compare-1p1ghz``), the one set of
views against flat timing with that grade's SDCs. Both grades passed on the
release build. ``make view-compare-bad`` gives the check release 1.0's
engine view at SS, which describes another layout. On the release build the
check fails it in 12 of the 15 port classes, the resets and scan_en apart,
and at the tiles' scan outputs by 84.86 ps optimistic for hold
(scan_out[39]).

Supply netlist
--------------

Each level has a netlist with supplies, ``peacock_LEVEL_pg.v``, for chip
LVS and for power-aware simulation. It is written from the final database
with the supply pins included and holds every component of the final DEF.
Every instance has its VDD and VSS pins on the nets of those names, and the
module has VDD and VSS as ``inout`` ports. Without the supply pins and the
fill and tap cells it is ``peacock_LEVEL.v``, instance for instance and pin
for pin, as we found by comparing the two files of each level on the release
build. The file is built, not committed, and the hand-off manifest gives its
SHA-256.

.. table:: Instances of the supply netlists by LEF class (release build, ``make handoff-pg-check``)

   ============  ==========================================  =======  =========
   class         masters                                     tile     engine
   ============  ==========================================  =======  =========
   CORE          logic cells, 124 in the tile and 157 in     23,418   59,959
                 the engine
   CORE TIEHIGH  TIEHIx1_ASAP7_75t_L                         4        35
   CORE TIELOW   TIELOx1_ASAP7_75t_L                         4        53
   CORE SPACER   FILLER_ASAP7_75t_L                          65,854   1,405,299
   CORE SPACER   FILLER_ASAP7_75t_SL                         250      353,189
   CORE SPACER   FILLERxp5_ASAP7_75t_L                       6,739    16,770
   CORE SPACER   FILLERxp5_ASAP7_75t_SL                      57       4,990
   CORE WELLTAP  TAPCELL_ASAP7_75t_L                         885      17,330
   BLOCK         fakeram_256x128                             0        8
   BLOCK         fakeregfile_128x64                          0        16
   BLOCK         fakeram7_256x32                             0        2
   BLOCK         peacock_tile                                0        8
   all                                                       97,211   1,857,659
   ============  ==========================================  =======  =========

The physical-only cells are the four fill masters and the tap cell. Neither
level places a decap cell. Every master in both files has a VDD and a VSS pin
in its LEF, and none has a supply pin of another name.

The netlist leaves these to the chip:

- The engine's file instantiates ``peacock_tile`` as a cell with its supply
  pins. The tile's contents come from ``peacock_tile_pg.v``, so chip LVS
  reads both files as a hierarchy of two levels.
- The SRAMs are cells with their supply pins and nothing inside. The kit has
  neither a layout nor a transistor netlist of the three memories, so LVS of
  the merged GDS cannot cover them and can only compare them at their pins
  until the supplier's views arrive (section SRAMs).
- The kit's cell netlists have subcircuits for the tap, tie and decap cells
  but none for FILLER and FILLERxp5, which hold no devices. An LVS deck must
  take the fill cells as empty cells or drop them.
- The platform's Verilog cell models have no supply ports, so a power-aware
  simulation needs cell models with VDD and VSS.

``make handoff-pg-check`` reads each file with the level's final DEF and the
LEF of every master. It fails unless the instances are exactly the DEF
components with their masters, each LEF supply pin is on the special net
that the DEF gives it, no signal pin is on a supply net, and the ports and
signal nets equal the DEF's pins and nets. Both levels passed on the release
build. ``make handoff-pg-check-bad`` gives the check three damaged copies of
the tile's file (a logic cell without its VSS connection, a tap cell with
VSS on VDD, a missing fill cell), and each was refused for its fault alone.
No LVS run and no power-aware simulation has used these netlists yet.

Figures
-------

Every figure comes from release 1.3.1's build r14, whose engine was laid
out at design commit 569642d (flow 16b9817): the release runs of the four
configurations (release-tile-1.3.1 and release-tile_1p1ghz-1.3.1 at commit
1e3ee28, release-engine-1.3.1 and release-engine_1p1ghz-1.3.1 at d5befed,
all SIGNOFF PASS under ``--release``), and, where marked "release build",
the flow's own reports, ``make handoff`` and our own checks on that build.
The tile's figures equal release 1.3's, and the engine's equal its renewed
record.

.. table:: Figures of the block

   ===============================================  ============================================  ======================
   figure                                           1.0 GHz / 1.1 GHz                             run
   ===============================================  ============================================  ======================
   engine setup slack at SS, own constraints        +107.1 / +16.1 ps                             release-engine(_1p1ghz)
   engine hold slack at FF, own constraints         +10.0 ps, both                                release-engine(_1p1ghz)
   tile setup slack at SS / hold slack at FF        +116.4 / +10.2 ps, +25.4 / +10.2 ps           release-tile(_1p1ghz)
   flat setup / hold with the tiles, SS             +106.95 / +31.00 ps, +15.95 / +31.00 ps       release build
   flat setup / hold with the tiles, FF             +243.74 / +10.47 ps, +152.74 / +10.47 ps      release build
   latest late clk arrival, SS (limit 595 ps)       465.6 ps, both                                release build
   clk skew over all registers, SS / FF             68.6 / 38.7 ps, both                          release build
   (limit 100 ps)
   least SRAM clock advance at FF (at least 45 ps)  59.2 ps, both                                 release build
   largest SRAM clock-pin slew, SS / FF             55.1 / 28.2 ps, both                          release build
   (limit 227 ps)
   engine static drop, VDD (limit 2.0%)             0.49% / 0.53% (u_tile2's supply pins)         release-engine(_1p1ghz)
   engine static drop, VSS (limit 2.0%)             0.84% / 0.90% (a clock buffer)                release-engine(_1p1ghz)
   tile static drop, VDD / VSS (limit 1.0%)         0.27 / 0.23%, 0.30 / 0.25%                    release-tile(_1p1ghz)
   left for the chip of 3%, VDD / VSS               2.24 / 1.93%, 2.17 / 1.85%                    the two above
   power at TT on the workload                      179.6 / 189.2 mW, 149.0 / 155.9               release-engine(_1p1ghz)
   (goals 195 / 205 mW)                             mW of it in the SRAMs
   power of one tile, counted eight times above     7.107 / 7.734 mW                              release-tile(_1p1ghz)
   spare cells, engine / tile                       552 / 96 cells, 63.0 / 11.0 um2               release build
   ===============================================  ============================================  ======================

The clock arrivals are in the section Clocks. The skew, the SRAM advance
and the slews come from our own clock check
(``build/engine/engine_clock.rpt``), which takes each register's latency as
the midway of its early and late arrival. The latest late arrival is that of
the engine's registers in ``peacock_engine_clock.rpt``.

The flat check reads the block's own constraints, so its reference register
is taken from the mean over the tiles' registers too (section Clocks), and
it lowers the output budgets by that register's spread as the flow does. In
shift mode it gives the same holds as in function mode, with setup at
+408.43 ps at SS and +612.33 ps at FF.

Not checked
-----------

- The SRAM merge with real SRAM views has not been done, since no layouts
  exist. DRC and LVS of the merged GDS have not been run.
- Sign-off's LVS traces the GDS's metal and vias to the cells'
  pins, because the kit has no LVS deck. No device was extracted, the SRAMs
  were taken as their LEF pins and the tiles were traced to their pins only.
- Sign-off's DRC ran on part of the die's windows (267 of 1,334 in release 1.0), with the
  SRAMs as their LEF pins. Markers in 14 rules that stock blocks break too
  were not judged, and the kit has no antenna rules.
- Only R0 was timed and analysed. The mirrored orientations and the origin
  table in section Outline rest on the symmetry of the views.
- The specification's split of the 3% leaves the chip no share by limit. The
  chip's share in section Figures rests on the measured drops.
- The static drop is the only supply analysis. Dynamic drop,
  electromigration and the chip's own grid and package were not analysed.
- The views' boundary corrections are measured with the hand-off SDC's
  driving cell and load only, and the views were compared with flat timing
  in the router's timer only (``runs/release-1.0.1.rst``).
- The shift SDCs take the reference registers that the functional SDC gives.
  Sign-off named the same registers in shift mode on the release build,
  but the SDC writer does not check this for a new layout.
- No scan patterns, fault coverage or memory test exist.
- The spare cells' trial connection (``make spare-trial``) was checked for
  routing and DRC only, with no timing of the new loads.
