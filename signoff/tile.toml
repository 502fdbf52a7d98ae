include = "signoff/tile.limits.toml"
design = "designs/tile.json"
# The mutants' equivalence proofs on the tile need more than the default time.
patience = 3

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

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

# The macros are needed where the engine's bench tests the tile in place
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["rfa_rdata[31]", "rfa_rdata[63]", "rfb_rdata[31]", "rfb_rdata[63]"]
reason = "bit 31 of every register-file entry is zero by the entry format, so the tile reads bits 30:0 of each half only"

# The tile alone, driven at its own ports: commands while a pass runs, passes
# of count zero and aborts in every pass, which the engine never sends
[[extra_bench]]
top = "peacock_tile_tb"
files = ["tb/peacock_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+verilator+seed+1", "+verilator+seed+2"]

# FAULTS
# The tile's bench runs the engine's RTL around it, so it must fail on the flag's faults too.
[[fault]]
patch = "tests/faults/flag_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_on_round_word.patch"
fails = "bench"

# HAND-OFF VIEWS
# The text views committed under handoff/ must equal those that make handoff
# rebuilds from the final database.
[[rebuilt]]
committed = "handoff/tile/peacock_tile.lef"
built = "build/handoff/tile/peacock_tile.lef"

[[rebuilt]]
committed = "handoff/tile/peacock_tile_*.lib"
built = "build/handoff/tile/peacock_tile_*.lib"

[[rebuilt]]
committed = "handoff/tile/peacock_tile_*.sdc"
built = "build/handoff/tile/peacock_tile_*.sdc"

[[rebuilt]]
committed = "handoff/tile/peacock_tile_clock.rpt"
built = "build/handoff/tile/peacock_tile_clock.rpt"

[[rebuilt]]
committed = "handoff/MANIFEST"
built = "build/handoff/MANIFEST"
