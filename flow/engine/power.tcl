source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 rails (doubled on M2) and M5 and M6 straps serve the cells as in the tile. M7 straps
# run north to south over the tiles, M8 and M9 carry the supply from the bumps, which
# stand on a 50 um grid with VDD and VSS 25 um apart. The M9 pair pitch matches them.
# M7 to M9 have 0.4 ohm a square, as M6 has, so the top straps are no stronger than the
# lower ones. With one 1.6 um M8 strap a net every 25 um and one M9 strap a pad, the
# engine dropped 3.2% (signoff-engine-4), most of it in M8 between the outermost bump
# column and the die's edge, and in M9 between a pad and the M8 straps beyond it. M8
# now has a strap pair every 6.4 um, and four M9 straps of each net lie under each
# 16 um pad, 4 um apart, so that every one of them meets the pad.
define_pdn_grid -name engine_grid -pins $supply_pin_layer
add_pdn_stripe -grid engine_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid engine_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
# The M7 pairs stand at least 1.7 um clear of the landing and table SRAMs' pin edges, where
# an offset of 1.0 put them on the edges and long nets left M6 and M7 for M3 to M5 there.
add_pdn_stripe -grid engine_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 3.2
add_pdn_stripe -grid engine_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
foreach offset {6.5 10.5 14.5 18.5} {
  add_pdn_stripe -grid engine_grid -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset $offset
}

# V6 and V8 cuts need more room than the technology LEF gives, or the sign-off deck's via
# spacing and GDS wire checks fail.
add_pdn_connect -grid engine_grid -layers {M1 M2}
add_pdn_connect -grid engine_grid -layers {M2 M5}
add_pdn_connect -grid engine_grid -layers {M5 M6}
add_pdn_connect -grid engine_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engine_grid -layers {M7 M8}
add_pdn_connect -grid engine_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
# The M7 straps drop onto the tiles' M6 supply pins.
define_pdn_grid -name tile_grid -macro -cells peacock_tile -halo {0 0 0 0}
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# The M5 straps cross the macros' M4 supply bars.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
