source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place_global
set_dont_use $placement_dont_use

# LONG WIRES
# Nets that cross a good part of the spine are kept to M6 and M7, whose resistance is a
# third of the layers below, and repair then buffers them for those layers.
long_net_rule

# ELECTRICAL REPAIR
# The fanout bound makes repair split the wide nets of the scan_en and reset trees, whose
# slew alone would let one buffer drive a hundred pins.
set_max_fanout 64 [current_design]
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# The spine carries many register-to-register wires of 150 to 400 um, which slew repair
# alone leaves as chains of small buffers, so setup is repaired on the placement already.
repair_timing -setup -setup_margin 0
long_net_trees

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 4_place_detail
report_stage 4_place_detail
