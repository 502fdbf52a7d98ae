source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(LEVEL) setup.tcl]
read_db $::env(DESIGN_DB)
if {[catch {spare_check [file rootname [file tail $::env(DESIGN_DB)]]} message]} {
  puts "FAIL $message"
  exit 1
}
puts "PASS spares"
