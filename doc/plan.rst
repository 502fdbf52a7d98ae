Peacock-SCE plan
================

Peacock-SCE proves one matrix product C = AB over the field of p = 2^31 - 1
for the inference-proof accelerator. It folds operand A against the row
equality weights and operand B against the column weights as they stream in,
then runs sumcheck over the inner index with the transcript unit, 11 rounds
at the full length.
The engine (module ``peacock_engine``, level ``engine``) holds eight copies
``u_tile0`` to ``u_tile7`` of one logic-only tile (module ``peacock_tile``,
level ``tile``), all 26 SRAMs and about 15,000 cells of its own logic, about
223,000 cells in all. It runs at 1.0 GHz in ASAP7.

What is seen at the ports and registers, the job sequence, the operand layout
and the tile's pass commands are given in the Peacock-SCE interface
specification. This note gives the design behind them and derives its sizes
and margins.

Arithmetic
----------

Every element is canonical, in [0, p-1]. Because 2^31 = 1 (mod p), a value
reduces by adding its 31-bit fields, with no division. This is the
division-free reduction for a Mersenne-like prime listed in The design space
of ECC hardware (slide 14, Algorithms for ECC). The accumulators follow the
multiply-accumulate datapath of An ECDSA Processor for RFID Authentication
(slide 8, 16-bit Datapath), whose 40-bit accumulator is wider than its 32-bit
products. We use a 64-bit accumulator for 62-bit products and defer the
reduction to the end of a sum.

- A product of two 31-bit values is below 2^62 and is added to a 64-bit
  accumulator unreduced. When the 64-bit add carries out, 4 is added back,
  since 2^64 = 4 (mod p). After a carry the wrapped sum is below 2^62, so
  the +4 never carries again. The add and the select on the carry are the
  accumulator's one-cycle loop.
- An accumulator is reduced only at the end of a fold row or a round, in two
  stages. Stage 1 adds bits 30:0, 61:31 and 63:62 into a 33-bit value.
  Stage 2 adds that value's bits 30:0 and 32:31, then subtracts p once if
  the result is p or more. The multiplier's reduced output for binding uses
  the same two stages.
- Every 32-bit value that enters (operand elements, table writes, challenges)
  is reduced on entry: bits 30:0 plus bit 31, then p subtracted once if
  needed.

Units
-----

.. table:: Tile units

   ====================  ========================================================
   unit                  content
   ====================  ========================================================
   multiplier            ``MULTIPLIERS`` copies (2 to 4, planned 3) of a pipelined
                         31 x 31 multiplier, with a raw 62-bit product for
                         accumulation and a reduced result for binding
   accumulators          G0 to G2, 64 bits with +4 on carry (G0 and G1 take
                         lanes 0 and 1 in a fold)
   reduce                the two-stage reduction and the entry reduction
   staging               lane and broadcast input registers, register-file read
                         registers, a1 - a0 and 2a1 - a0, bind add, multiplier
                         operand select
   tile control          the passes of the interface specification, with a
                         static product schedule for each ``MULTIPLIERS`` value
   ring node             TILE_STATUS and TILE_PRODUCTS
   register-file ports   addresses and write masks for RF_A and RF_B
   clock gates           one gate for each datapath group
   ====================  ========================================================

.. table:: Engine units

   ====================  ========================================================
   unit                  content
   ====================  ========================================================
   feeder                stream port, entry reduction, landing writes, bank
                         control, readout, the 2,048 flops of lane staging
   eq broadcast          u_eq_row and u_eq_col with their ring access, the weight
                         broadcast delayed by g cycles for lane group g, the
                         challenge broadcast
   round adder tree      three sums of eight tiles modulo p, registered at each
                         level
   round sequencer       job phases, rounds, challenges, gather, final word, ERROR
   ring master           chip ring node, the crossing, the register file, the
                         internal ring
   wrappers              SRAMs, synchronizers (``peacock_sync``), clock gates
                         (``peacock_clock_gate``)
   ====================  ========================================================

Fold datapath
-------------

A group is 16 operand rows, one for each fold lane L = 2t + l (tile t,
lane l), so group q is stream rows 16q to 16q + 15. It fills one landing
bank of four 256x128 SRAMs, four elements a word. Banks A (u_land0 to
u_land3) and B (u_land4 to u_land7) alternate, group q landing in bank
q mod 2.

Landing writes one beat a cycle. Word w (w = 0 to 63) of lane L is stored in
SRAM (w + L) mod 4 of the bank at address 16L + w/4 (integer division). Beat
j of a row carries words 4j to 4j + 3, so its four words go to four
different SRAMs at one address.

Readout of a group starts on the cycle after its last beat is written and
runs 256 cycles without a gap. Readout cycle 4w + g serves lane group g
(lanes 4g to 4g + 3, tiles 2g and 2g + 1) with word w of its four lanes,
which stand in four different SRAMs, so group g runs one cycle behind group
g - 1. Each lane holds one staged word and uses its four elements in the
four cycles before the next word arrives. In its own cycle i every lane
multiplies element i of its row by EQ[i], read once from the table and
delayed by g cycles for group g.

Landing takes all four ports of one bank every beat and readout all four of
the other every cycle, so the eight single-port macros are fully booked.
The bank takes the group after next only after the last read of the current
readout. With the last write of group q in cycle W, its readout occupies
cycles W + 1 to W + 256, group q + 1 lands in the other bank in the same
cycles, and group q + 2 writes its first beat at W + 257 at the earliest.
At the full stream rate that is exactly the next beat, so there is no spare
cycle. A gap in the stream only delays landing, because readout never
waits, and s_axis_tready stays high through a fold at any stream rate.

A block of 2^(n+4) beats therefore takes 2^(n+4) cycles at the full rate,
32,768 at n = 11, against the specification's limit of 32,800 for the
testbench figure ``fold_cycles``. The fold ends about 270 cycles after the
last beat: 256 readout cycles, the three-cycle stagger, the multiplier, the
two reduction stages and the register-file write. Each tile lane
accumulates its 256 products in G0 or G1, and the two lanes' results of row
q are written together as word q of RF_A (RF_B for operand B).

Round datapath
--------------

Each tile keeps its slice of a and b in its two 128x64 register files, word
m holding entries 2m and 2m + 1. Round 0 is the EVAL pass, which reads one
word of each file a cycle and starts the three products of the pair, so it
takes 128 cycles at n = 11.

Rounds r = 1 to n - 4 are BIND_EVAL passes of G = 2^(n-4-r) groups. Group u
reads words 2u and 2u + 1 of both files (two read cycles), starts four bind
products, writes the bound pair as word u of each file (one write cycle) and
starts the three evaluation products of the new pair. That is seven products
a group. With three multipliers the schedule is static and
software-pipelined over three groups in seven cycles:

- In each of the six read cycles two bind products start, together with one
  evaluation product of an earlier group.
- In the seventh cycle three evaluation products start.
- The three writes fall in three of the seven cycles.

This gives 21 products in 21 multiplier slots. The 127 groups of rounds 1 to
7 at n = 11 take about 297 cycles. With two multipliers the schedule is two
groups in seven cycles.

The tile is built with four multipliers. A group then starts every two
cycles, limited by its two read cycles, and its seven products fit in the
eight multiplier slots of those cycles. The 127 groups take 254 cycles. The
round rate is in proportion to the groups started in a cycle. The
specification's 24 pairs every five cycles is the figure for three groups
in seven cycles, and one group every two cycles gives 7/6 of it, 28 pairs
every five cycles.

The pass is in place without a hazard. Word x is read by group x/2 (rounded
down) and written by group x, and groups are read in order, so every word is
read before it is overwritten. In a cycle with both a read and a write, the
write address u is below the read address, so a register file is never read
and written at one address in one cycle.

A tile's reduced sums reach sum_g0 to sum_g2 within three cycles of its
final accumulator update. The adder tree adds the two tiles of each column
in the spine, then the columns, and registers the word at the east end in at
most five more cycles, so round_data follows in eight cycles (nine are
allowed).

With four multipliers the word of round r (1 to n - 4) follows the
acceptance of its challenge by exactly 2G + 22 cycles, where G = 2^(n-4-r),
counted as the interface specification counts them: from the clk edge that
takes the challenge to the clk edge at which round_valid rises.

=====================================================  ==========
segment                                                cycles
=====================================================  ==========
challenge register to the first group's launch         4
launches of groups 2 to G                              2(G - 1)
last group's launch to its final accumulator update    13
final update to sum_valid in the tile                  2
sum_valid to round_valid in the engine                 5
=====================================================  ==========

The challenge input register takes the challenge at the first edge. SETTLE,
the sequencer's command register, the tile's input register and the first
group's launch follow at the next four. The last group selects its bound
products at offsets 8 and 9, accumulates them three cycles later and takes
one more cycle because each action is registered, which gives the 13. The
tile registers sum_valid with the sums two edges after its final
accumulator update, so the engine sees them at the third, within the three
cycles above.

The testbench counts to the edge after the rise, the first that sees
round_valid high, one cycle more than the table. It allows nine cycles from
the final accumulator update to that edge, where the design takes eight
(the last two rows and that edge), so it bounds each round at 2G + 24
cycles in its count, 2G + 23 in the table's, and the step from a round of
G/2 groups to one of G groups at G + 2 cycles, as the specification does.
Rounds 1 to 7 of the workload take 254 + 7 x 22 = 408 cycles in the
table's count, and the testbench figure round_cycles gives them as
254 + 7 x 23 = 415.

After the challenge of round n - 4 every tile runs BIND_LAST and returns
(a_t, b_t). The engine gathers the eight pairs into tile 0 (about 20
cycles), which runs round n - 3 as EVAL on four words and rounds n - 2 and
n - 1 as BIND_EVAL with two and one groups (about 40 cycles in all). The
final BIND_LAST (about 10 cycles) gives the word {0, b(rho), a(rho)}. From
release 1.1 that word also carries FINAL in bit 95 (section The final
word's flag).

Job control and errors
----------------------

The round sequencer steps through the phases of STATUS.PHASE: idle, fold A,
fold B, round, gather, final. It starts the tile passes with cmd_valid, waits
for cmd_done from all eight tiles, raises round_valid with the tree's word
and raises chal_ready only while it waits for the challenge of the word it
has sent. It latches CTRL.LENGTH at the start.

The rules for refused accesses, tlast errors and the drain, and for resets,
are given in the Peacock-SCE interface specification (sections Stream rules,
Where accesses meet and Resets). In short, a refused access never changes the
job, and only a tlast error or a reset of clk returns the engine to idle.

Memories
--------

==================================  ===================  =======================  ================  =====================
instances                           macro                use                      ports             wrapper
==================================  ===================  =======================  ================  =====================
u_land0 to u_land7                  fakeram_256x128      landing banks A (0 to    1RW               ``peacock_land_ram``
                                                         3) and B (4 to 7)
u_rfa0 to u_rfa7, u_rfb0 to u_rfb7  fakeregfile_128x64   RF_A and RF_B of tile t  1R1W, write mask  ``peacock_rf_ram``
u_eq_row, u_eq_col                  fakeram7_256x32      row and column weights   1RW               ``peacock_table_ram``
==================================  ===================  =======================  ================  =====================

Every macro sits behind a wrapper, and simulation uses our own behavioural
model of each macro, because the kit has no register-file model with these
ports and its RAM models OR the written data into the old word. The tile
gives two mask bits, which the wrapper widens to the macro's bit mask. The
macros have typical timing views only, so every figure that rests on them is
an estimate.

Clocks and modes
----------------

========  ======  ============  ==========================  ===============================================
clock     period  shift period  uncertainty setup / hold    reaches
========  ======  ============  ==========================  ===============================================
clk       1.0 ns  10 ns         30 / 8 ps                   everything but the ring side of the ring master
ring_clk  5.0 ns  10 ns         150 / 8 ps                  the ring side of the ring master
========  ======  ============  ==========================  ===============================================

In the 1.1 GHz grade clk runs at 0.909 ns in func mode (section Speed grade
of 1.1 GHz). The tile has only clk. The two clocks are asynchronous. The only crossings
are the ring master's two 4-entry FIFOs with Gray pointers (requests and
responses), the two reset synchronizers and the reset notifications. Paths
between the clocks are held to 909 ps, one period of the faster clock in
the faster grade, so that the bits of a Gray pointer change within one
sampling period in both grades (section Speed grade of 1.1 GHz).

The modes are ``func`` (scan_en = 0) and ``shift`` (scan_en = 1, both clocks
at 100 MHz). Clock gating is used throughout. Each gate's enable is ORed with
its domain's synchronized reset, so that gated registers take the reset, and
its test enable is scan_en.

Clock tree
~~~~~~~~~~

clk enters in the feeder column at the south edge. A balanced trunk runs up
the column to the spine and along the spine to the eight tile clock pins,
which sit at the middle of each tile's pin edge, with branches to the
engine's own registers. ring_clk has a small tree at the west end, held to
the same limits.

The specification allows 595 ps from the clk pin to any register and 350 ps
inside a tile, so the trunk must reach every tile pin within
595 - 350 = 245 ps. Every register of the engine must also fall within a
100 ps window. We build the tile tree for 310 to 350 ps, half of the tile's
80 ps skew limit, so the window is

  (T_max + 350) - (T_min + 310) = T_max - T_min + 40 ps,

and the tile pins may differ by up to 60 ps. We aim the trunk at 200 to
245 ps, which leaves 15 ps for variation. Tile registers then arrive between
510 and 595 ps, and the engine's own registers are balanced into that window.

SRAM clock pins are reported apart from the register skew, and each is
placed ahead of the registers that drive it:

- Hold into a macro needs 50 ps in its typical view, which we derate by 10%
  to 55 ps and add the 8 ps hold uncertainty, 63 ps in all. A flop's
  clock-to-output at FF is only about 30 ps (the kit's LVT view at light
  load), so without hold buffers the macro clock must arrive over 33 ps
  early. We ask for at least 45 ps at FF to leave room for OCV and for the
  clock's own variation.
- The kit's cells are about 1.9 times slower at SS than at FF (the same
  flop takes about 55 ps), so the advance is about 85 ps at SS. An advance
  set at SS instead (40 to 60 ps) would shrink to 22 to 32 ps at FF and fail
  hold.
- At SS a write path then has 1,000 - 85 - 55 - 30 = 830 ps. The landing
  and table writes start at registers beside the macro pins and keep over
  700 ps of setup slack, so even a path of a few hundred ps has room for the
  advance.
- The advance helps the macros' read paths, and their clock-to-output
  (0.22 ns typical) is far above the advance plus a register's hold.

SRAM clock gates
~~~~~~~~~~~~~~~~

From release 1.2 every SRAM clock pin sits behind a clock gate of its own in
the macro's wrapper, one for each landing and table macro and one for each
port of a register file (rclk and wclk apart), 42 in all. The gate's enable is
the registered ce, ren or wen that the macro samples on the same edge, so
the gate stops exactly the edges on which the macro would do nothing. An
enable taken from the next cycle's value would pass the edge that loads
wen and stop the one that writes. Like every gate, it is open while its
domain's reset is low (the register files' gates take their tile's reset
stage, the others the engine's synchronized reset), and scan_en is its
test enable, so in shift mode every macro takes every edge, as it did
before the gates.

The kit's ICGx1 drives a 25 fF macro clock pin with about 144 ps and a
291 ps slew at SS, over the macros' 0.227 ns limit, and repair cannot
resize an ICG. The wrapper therefore instantiates ICGx5:

=========  ================  ================  ==============
cell       delay SS / FF     slew SS / FF      into
=========  ================  ================  ==============
ICGx1      144 / 67 ps       291 / 133 ps      25 fF, Liberty
ICGx4      59 / 31 ps        78 / 37 ps        25 fF, Liberty
ICGx5      55 / 30 ps        65 / 32 ps        25 fF, Liberty
=========  ================  ================  ==============

Each gate stands beside the pin that it drives, so nothing follows it. The
clock script finds every macro pin through its gate and takes the gates off
clk before the register tree is built, so that they join no register
branch. The register files' gates hang on the column nodes of the trunk,
where the files' buffers hung in release 1.1, and the landing and table
gates on the SRAM branch, which is padded so that the macro pins behind the
gates keep the advance. A gate costs its delay over the buffer that it
replaces, about 10 ps at FF, against release 1.1's least advance of 61 ps.
The engine clock report gives each macro pin's arrival, advance and slew at
SS and FF and fails on an advance under 45 ps at FF or a slew over 227 ps.

Resets
------

rst_n and ring_rst_n are synchronized in their own domains by three flops.
Every flop is reset synchronously, because the kit's scan flops have no
asynchronous reset. In the clk domain the engine's logic and the clk side
of the ring master take the synchronizer's output. Two register stages later
it reaches the tiles' rst_n pins, and every flop of the tile takes it from
the pin.

Each domain sends its synchronized reset to the other through a 3-stage
synchronizer. A side closes its FIFO ports while either its own reset or the
other side's notification is asserted, and the other side's reset-done must
come back through its synchronizer before the ports open again. While a clk
reset keeps the ring side closed, a new ring request gets a retry and every
queued one the error status; during a ring reset the ring node drops every
frame (interface specification, section Resets). Requests carry an epoch
bit that toggles on every ring reset, and a response of an old epoch is
dropped. The clk side's pointer clear is held back by eight clk cycles,
because that clear is not Gray coded and the ring side, whose notification
can arrive one ring cycle late, must have closed its port before it
happens.

The stage counts below are those of the RTL, in edges of each clock; each
synchronizer can take one destination edge more in silicon.

.. table:: Reset handshake of the ring crossing

   ======================  =====================================  ===========================================
   event                   ring side (ring_clk edges)              clk side (clk edges)
   ======================  =====================================  ===========================================
   rst_n falls             closed after 3, with a retry for a      closed at once; pointers cleared 8 later
                           new request and errors for queued
                           ones; pointers cleared at the 4th
   rst_n rises             open after 3                            open after 8
   ring_rst_n falls        in reset after 3; cleared, outputs      closed 3 after the ring side; cleared at
                           idle at the 4th                         the next edge
   ring_rst_n rises        open after 3                            open 3 after the ring side
   ======================  =====================================  ===========================================

A clk reset must last until the ring side has seen it, the delayed clk
pointer clear has happened inside it, and the ring side's own pointer clear
has happened and reached the clk side while the clk side's synchronizers
are still held clear. The last takes longest. Counted from the fall of
rst_n, rst_n reaches the ring side's synchronizer within the crossing bound
of 0.909 ns, the notification takes up to 4 ring edges with the metastable
one (20 ns), the ring side clears its pointers one ring edge later (5 ns),
and the cleared pointer reaches the clk side's synchronizer within
0.909 ns more, 26.8 ns in all. The clk side's synchronizers are released by
the eight-stage delayed copy of rst_n and first sample 8 clk periods after
rst_n rises at the earliest, so a reset of length L needs L + 8 clk periods
above 26.8 ns:

=======  ==========  =========  ===========  ==========  ====================
grade    clk period  8 periods  L above      L at least  margin against 32
=======  ==========  =========  ===========  ==========  ====================
1.0 GHz  1.0 ns      8.0 ns     18.8 ns      19 cycles   13 cycles
1.1 GHz  0.909 ns    7.3 ns     19.5 ns      22 cycles   10 cycles
=======  ==========  =========  ===========  ==========  ====================

The other needs are shorter and run at the same time. The ring side sees a
reset that spans one ring edge, 5.9 ns with the bound, and the delayed clk
pointer clear comes 8 clk edges after rst_n falls (9 with the metastable
one). The clk domain's own pipeline, the synchronizer (4 edges worst case),
the two engine stages to the tiles' rst_n pins and the first edge at the
tiles' flops, gated ones included since every clock gate is open in reset,
makes 7 cycles. rst_n must be low for at least 32 clk cycles, which leaves
13 cycles of margin at 1.0 GHz and 10 at 1.1 GHz.

A ring reset needs its synchronizer to see it on one edge, and the clk side
then sees the notification for at least one ring period, five clk cycles,
which is enough for its 3-stage synchronizer. This needs 2 ring_clk cycles.
ring_rst_n must be low for at least 12 ring_clk cycles (60 ns), so the
margin is 10 cycles, and the whole assertion half of the handshake (3 ring
edges, 3 clk edges and the ring side's reset-done back, about 44 ns) lies
inside the reset. In shift mode, with both clocks at 10 ns, the ring side's
clear reaches the clk side by 0.909 + 40 + 10 + 0.909 = 51.8 ns, before the
delayed copy can release the clk side's synchronizers at any length, so
rst_n needs the 9 cycles of the delayed clear and the 32 cycles leave 23.
The 12 ring_clk cycles keep their margin of 10.

Power
-----

- The tile grid is M1 rails with M5 and M6 straps, and its supply pins are
  on M6.
- The engine's own cell areas use the same pattern. The engine adds M7
  straps that drop onto the tiles' M6 pins, then M8 and M9 straps, which
  carry power only. M5 straps cross the SRAMs' M4 supply bars.
- M7 to M9 have about the sheet resistance of M6 (0.4 ohm a square in the
  sign-off extraction), so the top straps must be dense rather than thick.
  The first grid, one 1.6 um M8 strap a net every 25 um and one M9 strap a
  pad, dropped 3.2% at the engine (run signoff-engine-4), worst at the
  register files on the west and east edges, 30 um beyond the outermost
  bump column of their rail. M8 now carries a 1.6 um strap pair every
  6.4 um (25% of the layer for each net), and four 1.6 um M9 straps of each
  net lie under each 16 um pad, 4 um apart.
- The chip feeds each rail from bumps on a 50 um grid, the VDD and VSS grids
  offset by 25 um, so the M9 straps alternate VDD and VSS at a 25 um pitch
  and every bump lands on a strap of its rail. Each bump is a 16 um pad on
  the M9 straps, and the sign-off feed points are the strap segments under
  it.
- Static drops add across the hierarchy, so the 3% limit is divided: 1.0%
  of the supply inside a tile and 2.0% at the engine.
- Macro power for analysis is 4.0 mW for each 256x128, 2.0 mW for each
  128x64 and 1.2 mW for each 256x32, 66.4 mW for the 26 macros. These are
  estimates. The sign-off power check adds them to the power that the
  macros' Liberty views give for the workload (run signoff-engine-4: 7.5 mW
  for each 128x64, 6.9 mW for each 256x128, 4.0 mW for each 256x32, 183 mW
  for the 26 macros), so its drop rests on more macro power than the
  estimates alone.
- SLVT is at most 28% of the cells at each level. Synthesis and repair use
  LVT first and SLVT only where timing needs it.
- The macros' Liberty charges 1.345 pJ on each edge of each clock pin,
  whatever the enables say. On the workload the register files' ports are
  enabled for about 0.5% of the cycles, the tables for 44% and the landing
  banks for 87%, so from release 1.2 the SRAM clock gates (section SRAM
  clock gates) stop every macro clock in a cycle with its enable low. That
  took sign-off's power at TT on the workload from 271.6 mW to about
  180 mW (``runs/power-1.rst``), against the goal of 195 mW.

Floorplan
---------

::

  275 +--------+--+--------+---------------+--------+--+--------+
      |   T4   |c |   T5   |    bank B     |   T6   |c |   T7   |  MX
  206 +--------+--+--------+  u_land4-7    +--------+--+--------+
      | RF RF     RF RF    |   eq tables   | RF RF     RF RF    |
 ring | ring master        | feeder logic  |         adder tree | chal
 west |     lane staging and broadcast delays along the spine    | round
      | RF RF     RF RF    |    bank A     | RF RF     RF RF    | east
   69 +--------+--+--------+  u_land0-3    +--------+--+--------+
      |   T0   |c |   T1   |               |   T2   |c |   T3   |  R0
    0 +--------+--+--------+---------------+--------+--+--------+
      0        80 90      170      ^      270      350 360     440 um
                             stream, clk

- Tiles of 80 x 69 um stand in two rows of four facing the spine, the south
  row at R0 with its pins on its north edge and the north row mirrored
  (MX). The channels c between tiles of a row are plain (routing, grid,
  repeaters) and 10 um wide.
- The feeder column is 100 um wide and runs from the south edge to the north
  edge between tiles 1 and 2 (5 and 6). Bank A stands in its south half and
  bank B in its north half, each as two pairs of macros whose pin edges face
  a logic channel. A band along the south edge holds the stream port
  registers, the entry reduction and the clk reset synchronizer. The eq
  tables sit at the column's centre, where the broadcast starts.
- Each tile's two register files stand in the spine in front of its pins,
  their pin edges facing each other across a short channel. The lane staging
  and the broadcast delay registers lie along the spine. The adder tree and
  the challenge and round registers are at the east end, the ring master at
  the west end.
- Pins: the stream, clk, rst_n and scan_en on the south edge inside the
  feeder column, the challenge and round ports on the east edge, the ring,
  ring_clk and ring_rst_n on the west edge, and scan_in and scan_out inside
  the feeder column. The chains of the south row's tiles (0 to 39) enter on
  the south edge and all others on the north edge, each tile column's
  chains at the end of the span nearest to it and the engine's own chains
  in the middle, so that no tile chain crosses the spine.
- Tiles route on M1 to M6 and the engine on M1 to M7. A tile has 555
  pins on its 81 um north edge, every one on M5 at two tracks' pitch
  (0.096 um), which gives room for about 840.

Utilization is the placed netlist's cell area, with scan flops swapped in and
before the clock tree and repair, plus the macro and tile outlines, over the
core:

  U = (A_cells + A_macros + A_tiles) / A_core

For the first estimate a scan flop (SDFHx1) is 0.3645 um2 and the other
cells average 0.085 um2, about one NAND2x1.

.. table:: Outline, estimate and as built

   ======================================================  ==========================================  ==========================================
   item                                                    estimate                                    as built (runs route-tile-1, route-engine-1)
   ======================================================  ==========================================  ==========================================
   tile cells with scan flops                              3,500 scan flops and 22,500 others,         2,803 scan flops, 21,396 cells in all,
                                                           3,189 um2                                   3,113 um2 at the floorplan
   tile core at 58%                                        5,498 um2, outline 80 x 69 um               core 5,368 um2, die 81.054 x 70.200 um
                                                                                                       (5,690 um2)
   engine tiles                                            8 x 5,520 um2                               8 x 5,690 um2
   engine macros                                           16,432 um2                                  16,432 um2
   engine cells with scan flops                            2,253 um2                                   3,600 um2 at the floorplan
   engine core at 52%                                      120,857 um2, outline 440 x 275 um           core 126,158 um2, die 451.008 x 283.230 um
                                                                                                       (127,739 um2, 1.59:1)
   ======================================================  ==========================================  ==========================================

The outline was computed this way from the synthesized netlist, with its
flops counted as scan flops. The width is the four tiles, two channels and
the feeder column, and the spine is what remains of the height. Since the
RTL freeze the outline is fixed, and the floorplan scripts take the dies in
the table as given. On the netlist after RTL change 1 (run route-engine-4)
the tile starts at 58.0% (3,111 um2 of cells) and the engine at 52.0%.

Our floorplan check reads the starting figure from the floorplan's DEF,
taps apart. It passes while that figure lies within one point of the target
(57% to 59% for the tile, 51% to 53% for the engine) and the placed
utilization stays within 70% for the tile and 65% for the engine.

Tile port budgets
-----------------

The engine's port budgets (400 ps on the stream, 500 ps on the challenge
and round ports, 2.25 ns on the ring, counted from the mean clock arrival)
apply at the engine pins, and every engine pin is registered next to it. A
tile port therefore sees only paths between engine registers or macros and
tile registers, and we split the period at each tile port group as
below. The table gives the 1.0 GHz split; section Speed grade of 1.1 GHz
derives the 909 ps one. The budgets count from the mean clock arrival and go into the tile's
sign-off configuration. Hold across the boundary is checked on the flat
engine.

=====================================  =========  ==========  =====================================================
ports                                  input      output      reason
=====================================  =========  ==========  =====================================================
``op_*``, ``bc_data``, ``cmd_*``,      600 ps                 An engine register's clock-to-output (60 ps) and up
``node_id``                                                   to 450 ps of spine wire and buffering; the tile keeps
                                                              about 370 ps to its input registers.
``rst_n``                              400 ps                 Not registered on entry and fanned out to every flop,
                                                              so it keeps about 570 ps for the tile's reset tree.
``cmd_done``, ``sum_*``                           600 ps      The outputs are registered and use about 80 ps.
``rfa_rdata``, ``rfb_rdata``           350 ps                 The macro's 0.227 ns clock-to-output derated by 10%
                                                              (0.25 ns), 50 ps of wire and 50 ps for the macro's
                                                              clock advance.
``rfa_*``, ``rfb_*`` addresses,                   300 ps,     The macro's setup (55 ps derated), its clock advance
enables, write data and masks                     min -20 ps  of 85 ps at SS and 50 ps of wire, with margin. For
                                                              hold, 55 ps plus 8 ps uncertainty less the 45 ps
                                                              advance at FF leaves 20 ps to keep at the pin.
``node_in_*``                          400 ps                 Decoded before its first register in the ring node.
``node_out_*``                                    700 ps      Registered; the hop to the next tile keeps 130 ps
                                                              for the wire.
``scan_*``                             500 ps     500 ps      The engine's budget for other ports.
every port, shift mode                 2.0 ns     2.0 ns      The engine's shift budgets; the register-file outputs
                                                              keep their -20 ps minimum.
=====================================  =========  ==========  =====================================================

Minimum delays are 0 except where the table says otherwise. ``rst_n`` and
``node_in_*`` are the two tile inputs that reach logic before a register;
every other tile input is registered on entry.

Speed grade of 1.1 GHz
----------------------

From release 1.3 one layout of each level is closed at a clk period of
909 ps and signed off in two grades, the specification's 1.0 GHz
(``signoff/tile.toml``, ``signoff/engine.toml``) and 1.1 GHz
(``signoff/tile_1p1ghz.toml``, ``signoff/engine_1p1ghz.toml``). Both grades
read the same constraint files. The functional SDCs take the clk period from
``CLK_PERIOD_PS``, which each configuration sets for its func mode and the
flow sets to 909. Shift mode, ring_clk, the uncertainties, the derates and
every port budget of the engine are the same in both grades, in ps.

Reset and crossing bounds. The grade's crossing bound of 909 ps holds in
every mode. The timing views restate each set_max_delay as a setup arc moved
by the period less the bound, so we choose the bounds to give the same arcs
in both grades: rst_n into its synchronizer in func mode is one period of
its grade (1,000 or 909 ps, an arc moved by 0), and every other bound
(ring_rst_n, the ten crossings, and all of them in shift mode) is 909 ps in
both grades. One set of timing views then serves both grades, and
``make view-compare`` holds it to flat timing with each grade's SDC.

Tile port budgets at 909 ps. The engine's side of every tile port is a
register's clock-to-output, wire and buffers, or a macro's clock-to-output
or setup, none of which shrinks with the period, so these external budgets
stay in ps and the tile's side loses the 91 ps. The tile's own paths at
those ports are registered on entry or short, and keep at least 279 ps. The
ring between tiles is the exception, because both sides of the hop are
tiles:

=====================  ==========  ==========  =======================================================
ports                  1.0 GHz     1.1 GHz     reason
=====================  ==========  ==========  =======================================================
``node_in_*`` input    400 ps      400 ps      The sending tile's register and output stage and the
                                               130 ps of wire between tiles.
``node_out_*`` output  700 ps      609 ps      The wire and the next tile's decode, the period less
                                               300 ps, so that the two budgets add up to the period
                                               less the uncertainty and plus the wire.
every other port       as above    as above    The engine's side, unchanged in ps.
=====================  ==========  ==========  =======================================================

Closure at 909 ps. ``runs/speed-1.rst`` times release 1.2's routed layouts
with the grade's constraints and sorts the failing paths by class. The
engine's scan ports into and out of the tiles missed by 25 ps, the adder
tree's column sums to the group totals by 13 ps, the tile's multiplier
stage by 1.4 ps and, in flat timing, the tiles' multipliers by 7 ps and the
adder tree by 18 ps. What closed them, in that order:

- The flow targets the grade: synthesis, placement, the tree, repair and
  routing all run at 909 ps. That alone closed the adder tree and the
  multipliers at both levels and in flat timing.
- The engine's flow times its clk outputs against budgets 40 ps larger
  than sign-off's, and its inputs' hold against minimum delays 20 ps
  smaller. The engine's timer sees the tiles as views, so its budgets count
  from the mean arrival of the engine's own registers, while in flat timing
  the tiles' 22,000 registers set a mean 19 to 36 ps earlier at SS.
- The scan ports' buffer chains are held to M6 and M7 after every repair.
  Repair rebuilt them from new buffers, whose nets took no layers from the
  nets they replaced, and they ran on M4 and M5 at 1.3 ps/um.
- Each chain's last flop drives its scan output through an x4 buffer.
- The tile is synthesized at the whole period rather than 94% of it, with a
  price on switching, and gives its spare slack beyond 30 ps back to power
  after the tree, so that at 1.0 GHz it stays within release 1.0's 7.12 mW
  and its starting utilization within a point of 58%.
- The SRAM clock branch is padded up to its target and never past it, which
  keeps the advance at FF above 45 ps.

No RTL changed, so the round latency stays 8 cycles, and no adder-tree
stage was added.

Scan
----

- Full scan, with chains of at most 400 flops that never mix clocks.
- The tile has 10 chains (scan_in[9:0]), 350 flops each at the estimated
  3,500.
- The engine brings all 80 tile chains and its own 16 clk chains and one
  ring_clk chain to scan_in and scan_out[96:0]. Index 10t + c is chain c of
  tile t, indices 80 to 95 are the engine's clk chains and 96 is the
  ring_clk chain. The engine's own logic has about 5,100 clk flops after
  synthesis (run synth-1 counted 5,070 in all), which 11 chains could not
  hold under 400 flops each, so 16 chains leave room for the pipeline
  stages that timing closure adds.
- Flops are swapped to scan flops after the floorplan and stitched by
  location after the first global placement. scan_en gets a buffer tree.
- Each synchronizer's stages stay together on a chain, and no chain ends on
  a first stage, so that a possibly metastable flop never drives a scan_out
  pin.

Sizes
-----

===========  ================  ===================================  ======
level        cells (estimate)  flops (estimate)                     SRAMs
===========  ================  ===================================  ======
tile         26,000            3,500                                none
engine, own  15,000            3,500, of which 2,048 lane staging   26
total        223,000           31,500                               26
===========  ================  ===================================  ======

``MULTIPLIERS`` (2 to 4) is set after the first synthesis to the value that
brings the tile nearest 26,000 cells. The table below is filled from that
first synthesis run.

.. table:: Synthesis results (run ``synth-1``, slow corner, LVT, ideal clocks)

   ===============  ============  =======  ===============  ==============
   netlist          cells         flops    cell area (um2)  worst slack
   ===============  ============  =======  ===============  ==============
   tile, M = 2      15,199        2,163    2,118            -21.8 ps
   tile, M = 3      17,960        2,439    2,441            -8.2 ps
   tile, M = 4      20,203        2,679    2,760            -26.5 ps
   engine, own      24,327        5,070    3,322            -82.5 ps
   total, M = 4     185,951       26,502   25,402
   ===============  ============  =======  ===============  ==============

``MULTIPLIERS`` is set to 4, the value nearest 26,000 cells. Even so the
tile is 5,800 cells (22%) under the estimate, and the engine's own logic
is 9,300 cells over it, mostly in the feeder (11,800 cells, 3,100 flops) and
the adder tree (6,200 cells). The total is 17% under 223,000. We neither pad
nor cut function to reach the estimate. The engine's total counts the eight
tiles at their own synthesis.

RTL freeze
----------

The RTL was frozen at commit e3ff6b3 (its last RTL change then was commit
36d8938). It met line and branch coverage of 90% with the mutant bars at
both levels (runs signoff-tile-6 and signoff-engine-4 in runs/). Any
later RTL change needs a reason from a report, a review or a failing test,
and is recorded with it in runs/. At the freeze the floorplan gave the
outline in the table above: a tile die of 81.054 x 70.200 um (5,690 um2)
and an engine die of 451.008 x 283.230 um (127,739 um2). The outline has
been fixed since, and the floorplan scripts take it as given.

One RTL change followed the freeze (``runs/rtl-change-1.rst``). The tile
had logic that the engine never exercises: the TILE_FLAGS register, set by
a command that arrives during a pass, and the early end of a pass with a
count of zero. The round sequencer sends a command only once every tile
has raised cmd_done, and every count it sends is a power of two, so
neither case can be reached from the engine's ports. Both were removed,
and two assertions in the tile's control now check the engine's side of
that rule in every run.

The final word's flag
---------------------

The transcript unit does not see CTRL.length, so it could not tell the final
word from a round word. From release 1.1, bit 95 of round_data is 1 on the
final word and 0 on every round word (the interface specification, section
Round word).

The flag's flip-flop, ``u_round_sequencer.round_data[95]``, is clocked by
the round word's gated clock and loads final_word, which the sequencer sets
in the SETTLE state before the final pass and clears at every start, abort
and reset. The RTL gives the flip-flop no reset term of its own, as in
release 1.1, where the flip-flop of the frozen layout had none. The gate is
open in reset and final_word is cleared at the reset's first edge, so the
flag is 0 from the second, well inside the 32-cycle minimum reset.

Release 1.1 (commit 68ed673) made the change as ECO 1 on release 1.0's
frozen layout. Patches were applied to a copy of the sources, and a
metal-only stage moved the flag's D pin from its tie-low cell to the nearest
true copy of final_word (run record ECO 1). From release 1.2 the flag is in
the mainline sources, and the flow builds the engine with it from
synthesis on.

Hand-off to chip integration
----------------------------

``make handoff`` builds what chip integration takes of both levels under
``build/handoff/``, from the released databases (the engine's after the ECO
stage, ``flow/engine/eco.tcl``: one hold buffer on each round_data output,
``runs/route-engine-3.rst``): the GDS (the engine's with the tile's GDS
inside and the SRAMs as empty cells to be merged from the kit's views), the
abstract LEF, a timing view and an SDC for each mode and for each of SS, TT
and FF, the final netlist with and without supplies, the SPEF of each
corner, and the clock-arrival report for balancing the chip's tree. The SDCs
need nothing of the sign-off installation.
``MANIFEST`` identifies every file. The text views are committed in
``handoff/``, whose notes give the files, the empty SRAM cells and what a
user of the timing views must know.

Each timing view is written in a session with its corner alone, from the
hand-off netlists and SPEF with every tile as its netlist and from the
mode's constraints without their driving cells, so the fast view carries
the fast clock-to-output and no driving cell is counted into the clock arc.
Every arc carries the block's derates, and each port's arcs are corrected
for the lumped pin against flat timing. The writer leaves out path
exceptions with -through or -to. The reset bounds are therefore restated
from their ports alone and their setup arcs moved to the bound; the
crossing bounds lie inside the block. ``make view-compare`` holds every view
of both levels, both modes and three corners to flat timing
(``runs/release-1.0.1.rst``).

What the chip does with these files is in ``doc/integration.rst``.

Slice placement
---------------

The flow places each tile's multiplier pipeline, accumulator and staging
registers in bit-ordered slice columns, bit i on row i, and fixes them before
global placement. The rest of the logic is placed around them. Our own check
then holds every scripted register within 1 um of its site after
legalization, with bit order monotonic along each slice.
