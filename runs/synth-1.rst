synth-1: first synthesis at full size
=====================================

The tile was synthesized for MULTIPLIERS = 2, 3 and 4 and the engine's own
logic with the tile left as eight instances, at the slow corner with LVT
cells only and ideal clocks. The tile RTL is that of commit be204dc (the
parameter changed in a scratch copy for 2 and 3), and the engine RTL that
of commit 56a2cae with the ring master first committed in 62448fe.

===============  =======  =====  =========  ===========
netlist          cells    flops  area um2   worst slack
===============  =======  =====  =========  ===========
tile, M = 2      15,199   2,163  2,118      -21.8 ps
tile, M = 3      17,960   2,439  2,441      -8.2 ps
tile, M = 4      20,203   2,679  2,760      -26.5 ps
engine, own      24,327   5,070  3,322      -82.5 ps
===============  =======  =====  =========  ===========

Decision: MULTIPLIERS = 4, the value nearest the 26,000-cell estimate. The
tile stays 22% under it. The engine's own logic is 62% over its 15,000-cell
estimate, within the 45,000 that the size check allows.

The worst tile paths run from the multiplier operands into the stage-1
partial products (-26.5 ps at u_mult0.product_stage1[136]) and from the
reduced bind product into the bound-pair registers (-24.5 ps). In the
engine, 189 of the 200 worst endpoints lie in the adder tree's column add
(-82.5 ps at column_sum[170]), followed by the challenge entry reduction
(-32.5 ps) and the stream data path into the landing write register
(-14.5 ps). These are fixed in the RTL: the column add is split over two
stages, the challenge reduction and the stream path get a stage each, and
the multiplier's partial products are rebalanced.

Both netlists were proved equal to their RTL by the equivalence checker.
Not run: layout, scan, timing with a clock tree.
