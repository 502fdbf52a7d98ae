set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
read_def [file normalize $::env(DESIGN_DEF)]

# Rails and signal wires hide the cells at this scale.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Nets/Signal} {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options [file normalize $::env(PICTURE)]
