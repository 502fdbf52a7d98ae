include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
design = "designs/tile.json"
# The mutants' equivalence proofs on the tile need more than the default time.
patience = 3

# The 1.0 GHz grade of the one layout closed at a clk period of 909 ps.
[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# MODES
# Both grades read the same SDC files; the functional one takes the grade's clk period
# from CLK_PERIOD_PS, and shift mode is the same in both.
[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# PORT BUDGETS
# Derived in the plan, section Tile port budgets
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "node_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rfa_rdata"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rfb_rdata"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rfa_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [-0.02, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rfb_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [-0.02, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rfa_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [-0.02, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rfb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [-0.02, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# POWER
# The layout is closed at 909 ps for the 1.1 GHz grade. At 1.0 GHz the tile keeps the
# power of release 1.0's tile, which the engine's goal of 195 mW counts eight times.
[[goal]]
figure = "power_mw"
max = 7.12
