foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def [file normalize $::env(SCAN_DEF)]
write_verilog [file normalize $::env(SCAN_NETLIST)]
