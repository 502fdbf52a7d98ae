set kit_dir [expr {[info exists ::env(ASAP7_KIT)] ? $::env(ASAP7_KIT) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $kit_dir/lib/NLDM

# LEF
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_lefs {
  read_lef $macro
}

# CORNERS
# The SRAMs have a typical view only, so the same file stands in at both corners. A timing
# view is written in a session with its corner alone (CORNERS=ff), because with both loaded
# the fast view takes the slow clock-to-output.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
    }
  }
  foreach view $macro_libs {
    read_liberty -corner $corner $view
  }
}

# CELL CHOICE
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* TAPCELL* FILLER* DECAP*}

# SLVT is kept for timing repair after the tree, so placement and its repairs use LVT.
set placement_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# WIRES
# The kit gives M8 and M9 no resistance, which stops power grid analysis, so they take the
# extraction rules' values. Clock wires are estimated on M5, at about a third of the kit's
# blended clock resistance.
proc set_kit_wire_rc {} {
  source $::kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}
