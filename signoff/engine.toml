include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"
patience = 2                   # eight tiles' GDS in a 450 x 280 um die

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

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
