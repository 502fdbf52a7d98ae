source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place_global
set_dont_use $placement_dont_use

# ELECTRICAL REPAIR
# The fanout bound makes repair split the wide nets of the scan_en and reset trees, whose
# slew alone would let one buffer drive a hundred pins.
set_max_fanout 64 [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 4_place_detail
report_stage 4_place_detail
