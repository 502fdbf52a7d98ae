source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# M1 rails carry the rows, doubled on M2 as the cell library expects. M5 and M6 straps
# stand every 16 rows (4.32 um), and the M6 straps become the supply pins that the engine's
# M7 straps land on.
define_pdn_grid -name tile_grid -pins $supply_pin_layer
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
