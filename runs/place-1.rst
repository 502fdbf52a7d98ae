place-1: first placement of both levels
=======================================

Both levels were taken through floorplan, power grid, scan swap and stitch
and detailed placement with the synthesis netlists of run synth-1 (tile
with four multipliers). Timing is at the slow corner with ideal clocks,
scan flops, clock gates, 5% derates and 30 ps uncertainty.

=======  ===========  ===========  =============  ===============
level    utilization  setup WNS    setup TNS      worst path
=======  ===========  ===========  =============  ===============
tile     58% / 59.4%  +0.6 ps      0              stage-1 partial products
engine   52% / 53.7%  -198.7 ps    -4,602 ps      adder tree, column_sum to total_g2
=======  ===========  ===========  =============  ===============

About 300 ps of the engine's worst path was buffered wire: the column sums
were placed anywhere between x = 146 and 359 um while the total sits at
x = 361 um, and the rest was a 4-input mod-p add in one cycle. The column add
was split over two cycles in the RTL (run synth-2), and placement regions
later guided the tree along the spine to the east end (run route-engine-1).
The engine's own scan chains held 428 flops each in 11 chains, over the
limit of 400, so the engine was given 16 clk chains.
