source [file join [file dirname [info script]] setup.tcl]
load_stage 2_power
set_dont_use $placement_dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.68

# REGIONS
# The regions only guide global placement. The legalizer takes a region as a fence and
# would push the logic between the registers out of it, so they are removed here.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
engine_scan_stitch $scan_chains $scan_max_length $sync_first_stage

# TIE CELLS
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]

# SPARES
# The spares come after the stitch and the tie repair, so that no chain takes their
# flip-flops and no tie net of theirs is split.
spare_insert

# SUPPLIES
# The scan-out buffers, tie cells and spares are added after the power stage, so
# their supply pins are joined to the grid here.
global_connect
spare_hold

save_stage 3_place_global
