route-engine-1: the engine from placement to GDS, and flat timing
=================================================================

The engine of commit 5607a2e, placed against the routed tile's views.

==============  ==========  ======  ==========  ============================
stage           WNS (SS)    TNS     hold (FF)   note
==============  ==========  ======  ==========  ============================
synthesis       +21.9 ps    0       \-          22,714 cells, 5,269 flops
placed          -57.0 ps    -261    -18.6 ps    tile scan paths only
clock tree      +12.7 ps    0       +10.0 ps    3,312 hold buffers
global route    +14.0 ps    0       +10.0 ps    no overflow
routed, final   +13.0 ps    0       +9.3 ps     0 router violations
==============  ==========  ======  ==========  ============================

Causes and fixes on the way:

- Scan pins on the west edge made chains up to 460 um long, and the scan
  ports missed by 315 ps. The pins moved to the north edge of the feeder
  column, and the engine's own chains are stitched by sector from them.
- The placer pulled every unit into the feeder column. Regions now guide
  global placement (adder tree by column toward the east end, sequencer
  east, ring master west, lane staging before each tile's operand pins) and
  are removed before legalization, since the legalizer treats them as
  fences.
- Spine nets were repaired into chains of small buffers. Nets over 150 um
  are routed on M6 and M7 and setup repair runs at placement.
- Tile column 0 sat off the 0.432 um grid and left 1,251 M4 violations at
  its register files; snapped, it routed with none.

Clock tree at SS (FF): engine registers 381 to 419 ps (224 to 245), tile
pins 205 to 211 ps (137 to 141), all clk registers within 68 ps (43), latest
arrival 445 ps, SRAM clock pins at least 100 ps (52 ps) ahead of their
drivers, ring_clk registers 131 to 136 ps.

Flat timing (flow/checks/flat_timing.tcl, both final netlists and
parasitics, every tile copy):

==========  =========  =========  ===============================================
mode        setup SS   hold SS    hold FF
==========  =========  =========  ===============================================
func        +5.7 ps    -2.3 ps    +0.7 ps
shift       +471 ps    -2.3 ps    +0.7 ps
==========  =========  =========  ===============================================

The hold miss is scan_in[88] into the feeder's scan input. All three worst
flat paths are port paths: flat, the mean clock arrival that the port
budgets count from includes the tiles' registers, which moves every budget
by 17 to 23 ps against the engine timed with the tile's view. Inside the
tiles flat timing equals the tile alone (setup +64.5 ps, hold +10.2 ps in
every copy).
