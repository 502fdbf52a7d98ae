include = ["signoff/engine_1p1ghz.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine_1p1ghz.json"
patience = 2                   # eight tiles' GDS in a 450 x 280 um die

# The 1.1 GHz grade of the one layout closed at a clk period of 909 ps.
[vars]
# The tile run whose power each copy counts: the tile's sign-off run of the same grade
# (make signoff-record points it at the record's run).
tile_run = "build/signoff/tile_1p1ghz"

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
vars = { CLK_PERIOD_PS = "909" }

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
# The workload runs at the grade's period of 909 ps. Release 1.2's 180.3 mW at 1.0 GHz has
# about 110 mW that scales with the clock (the tiles, the SRAM clock pins and the engine's
# logic), which gives about 191 mW at 1.1 GHz; the goal leaves 14 mW for the sizing and
# faster cells that closure at 909 ps needs, and no more.
[[goal]]
figure = "power_mw"
max = 205
