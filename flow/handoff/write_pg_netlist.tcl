read_db $::env(DESIGN_DB)

# The writer keeps the fill and tap cells, which have no timing view, so every
# instance of the database reaches the netlist with its supply pins.
write_verilog -include_pwr_gnd $::env(NETLIST)
puts "pg netlist: $::env(NETLIST), [llength [[ord::get_db_block] getInsts]] instances"
