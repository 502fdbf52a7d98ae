include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "build/eco1/designs/engine.json"
patience = 2                   # eight tiles' GDS in a 450 x 280 um die

# ECO 1: the final word's flag in round_data[95], on release 1.0's final database.
# make eco1-copy applies the patches of eco/eco1 to a copy of the sources, and the
# stage flow/engine/eco1.tcl joins the flag's D to final_word by wires alone.
[files]
synth = "build/engine_eco1/synth.v"
def = "build/engine_eco1/final.def"
gds = "build/engine_eco1/final.gds"

[frozen]
start = "build/engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "a metal-only change: the flag's flip-flop exists with its D on a tie-low cell, which stays in place on its net, now without a load"

# ECO GOALS
# The change moves one pin from one net to another. No cell may be added, removed,
# resized or moved. The two nets whose pins change are rerouted, and the detailed
# router may rip up a few neighbours where the new wire crosses them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# HAND-OFF VIEWS
# The engine's hand-off comes from the ECO's database.
[[rebuilt]]
committed = "handoff/engine/peacock_engine.lef"
built = "build/handoff/engine/peacock_engine.lef"

[[rebuilt]]
committed = "handoff/engine/peacock_engine_*.lib"
built = "build/handoff/engine/peacock_engine_*.lib"

[[rebuilt]]
committed = "handoff/engine/peacock_engine_*.sdc"
built = "build/handoff/engine/peacock_engine_*.sdc"

[[rebuilt]]
committed = "handoff/engine/peacock_engine_clock.rpt"
built = "build/handoff/engine/peacock_engine_clock.rpt"

[[rebuilt]]
committed = "handoff/MANIFEST"
built = "build/handoff/MANIFEST"

# FAULTS
# The base configuration's faults, retargeted at the copy, and two of the flag.
[[fault]]
patch = "tests/faults/eco1/round_latency_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/sum_latency_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/three_multipliers.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/flag_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1/flag_on_round_word.patch"
fails = "bench"
