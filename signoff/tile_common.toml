# The tile's macros, scan ports, allowances, own bench, faults and hand-off views, shared
# by the configurations of both speed grades (signoff/tile.toml at 1.0 GHz and
# signoff/tile_1p1ghz.toml at 1.1 GHz), which differ in their limits, their functional
# mode's clk period and their port budgets.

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
