synth-2: synthesis after the RTL timing fixes
=============================================

The multiplier's stage 1 now forms five partial products instead of four,
the adder tree's column add takes two cycles, the challenge reduction has a
cycle of its own and each tile gets its own last reset stage (commit
a4f921a). RTL changes alone did not reach positive slack, because synthesis
sized every path to its own estimate of the layout, which left out the
constraints' 5% late derate and aimed at the whole period. Counting the
derate and aiming at 94% of the period (commit 223c0b3) gave:

===========  ==============  ==============  =======  =====
level        WNS before      WNS after       cells    flops
===========  ==============  ==============  =======  =====
tile         -26.5 ps        +70.2 ps        21,396   2,803
engine own   -82.5 ps        +54.6 ps        22,802   5,270
===========  ==============  ==============  =======  =====
