include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"
patience = 2                   # eight tiles' GDS in a 450 x 280 um die

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

# HAND-OFF VIEWS
# The text views committed under handoff/ must equal those that make handoff
# rebuilds from the final database.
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
[[fault]]
patch = "tests/faults/round_latency_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sum_latency_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/three_multipliers.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_on_round_word.patch"
fails = "bench"

# The top-level testbench passes on these three, since only the macros' clock edges
# or held read data change, so the SRAM clock checks must fail them.
[[fault]]
patch = "tests/faults/sram_gate_open.patch"
command = "make macro-clock-checks"
says = "no_edge_while_idle"

[[fault]]
patch = "tests/faults/sram_gate_no_reset.patch"
command = "make macro-clock-checks"
says = "open_in_reset_and_scan"

[[fault]]
patch = "tests/faults/rf_read_not_held.patch"
command = "make macro-clock-checks"
says = "read_data_held"

# POWER
# Release 1.2 recovers power at the same clock, outline and bars. The SRAM macros' clocks
# ran free in release 1.0 (271.7 mW), and their Liberty charges each edge of each clock
# pin, so gating them by their enables, which are active for a few hundred of the
# workload's cycles at each register-file port and for under 90% at a landing bank, should
# save about 90 mW.
[[goal]]
figure = "power_mw"
max = 195
