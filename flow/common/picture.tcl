set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
read_def [file normalize $::env(DESIGN_DEF)]

# Rails, straps and signal wires hide the cells at this scale.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Nets/Signal Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width {*}$options [file normalize $::env(PICTURE)]
