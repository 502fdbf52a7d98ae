include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"
patience = 2                   # eight tiles' GDS in a 450 x 280 um die

# The 1.0 GHz grade of the one layout closed at a clk period of 909 ps.
[vars]
# The tile run whose power each copy counts: the tile's sign-off run of the same grade
# (make signoff-record points it at the record's run).
tile_run = "build/signoff/tile"

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

# MODES
# Both grades read the same SDC files; the functional one takes the grade's clk period
# from CLK_PERIOD_PS, and shift mode is the same in both.
[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# THE TILE
[[macro]]
name = "peacock_tile"
lef = "build/tile/peacock_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/peacock_tile_ss.lib", typical = "build/tile/peacock_tile_tt.lib", fast = "build/tile/peacock_tile_ff.lib" }
report = "$tile_run/report.json"

# POWER
# Release 1.2 recovers power at the same clock, outline and bars. The SRAM macros' clocks
# ran free in release 1.0 (271.7 mW), and their Liberty charges each edge of each clock
# pin, so gating them by their enables, which are active for a few hundred of the
# workload's cycles at each register-file port and for under 90% at a landing bank, should
# save about 90 mW.
[[goal]]
figure = "power_mw"
max = 195
