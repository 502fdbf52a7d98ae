lassign $argv level top file_list sdc out
if {$out eq ""} {
    error "usage: gatesyn tools/synth.tcl LEVEL TOP FILE_LIST SDC OUT_DIR"
}
file mkdir $out/reports

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LVT comes first, so it gives the units, the flops and the clock gates. SLVT
# adds logic cells only.
set vts [setting SYNTH_VT LVT]
if {[lindex $vts 0] ne "LVT"} {
    error "SYNTH_VT must name LVT first, not $vts"
}
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach vt [lrange $vts 1 end] {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Macros have typical views only, read last since they are in ns and pF
set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef]
foreach vt [lrange $vts 1 end] {
    read_lef [glob $platform/lef/asap7sc7p5t_28_[string map {LVT L SLVT SL} $vt]_1x_*.lef]
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# The layout flow swaps DFFHQN for SDFH after the floorplan, so every flop
# must be one that has a scan twin. The platform bars the small xp and x1p
# cells as well. Clock gates come from the RTL alone, where each takes
# scan_en as its test enable, so synthesis infers none.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
set read_words [list -top $top]
foreach module [setting SYNTH_BLACKBOX ""] {
    lappend read_words -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS ""] {
    lappend read_words -parameter $parameter
}
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file
read_rtl {*}$read_words {*}$sources

# REGISTERS
# Registers keep the names and polarity of the RTL, also where they are
# constant or equal from reset, because the sign-off RTL check pairs them by
# name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, and the
# tree builder balances gated and free branches, so clocks are ideal here as
# they are in layout before the tree. Otherwise the estimated tree depth would
# be added to every input and taken from every output.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated in the RTL and must stay, also where an enable
# folds to a constant.
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# LAYOUT ESTIMATE
# The estimate leaves out the constraints' 5% late derate and aims at the whole
# period, so a netlist sized to it misses by 15 to 55 ps in the path report.
# Aim at 94% of the period with the derate counted, to keep margin for
# placement. The tile aims at the whole period (SYNTH_AIM): at 909 ps it kept
# 48 ps of slack at 94%, and the larger netlist took its starting utilization
# to 59.6% and its power at 1.0 GHz past release 1.0's.
set_layout_estimate -figures [list derate 0.05 aim [setting SYNTH_AIM 0.94]]

# SYNTHESIS
file delete -force $out/synth_stages
set goal [setting SYNTH_GOAL balanced]
synthesize -goal $goal -stages $out/synth_stages

write_netlist $out/synth.v
set reports $out/reports
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cell_usage.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_checks -path_count 10 > $reports/synth_paths.rpt
report_checks -path_count 200 -format end > $reports/synth_endpoints.rpt
report_check_types > $reports/synth_design_rules.rpt

# CELL COUNTS
# Counts by cell and by threshold flavour; logic leaves out buffers and ties.
set count_total 0
set count_flops 0
set count_buffers 0
set count_ties 0
set count_gates 0
set count_macros 0
set count_boxes 0
array set by_cell {}
array set by_vt {}
set area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[info exists by_cell($ref)]} { incr by_cell($ref) } else { set by_cell($ref) 1 }
    if {$ref in $macros} { incr count_macros; continue }
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $ref -> flavour]} { incr count_boxes; continue }
    incr count_total
    set area [expr {$area + [get_property $cell area]}]
    if {[info exists by_vt($flavour)]} { incr by_vt($flavour) } else { set by_vt($flavour) 1 }
    if {[string match DFF* $ref]} { incr count_flops }
    if {[string match ICG* $ref]} { incr count_gates }
    if {[string match TIE* $ref]} { incr count_ties }
    if {[string match BUF* $ref] || [string match HB* $ref]} { incr count_buffers }
}
set counts [open $reports/synth_counts.txt w]
puts $counts "level $level"
puts $counts "top $top"
puts $counts "cells $count_total"
puts $counts "logic_cells [expr {$count_total - $count_buffers - $count_ties}]"
puts $counts "flops $count_flops"
puts $counts "clock_gates $count_gates"
puts $counts "buffers $count_buffers"
puts $counts "ties $count_ties"
puts $counts "macros $count_macros"
puts $counts "black_boxes $count_boxes"
puts $counts [format "cell_area_um2 %.1f" $area]
foreach flavour [lsort [array names by_vt]] {
    puts $counts [format "vt %s %d %.1f%%" $flavour $by_vt($flavour) [expr {100.0 * $by_vt($flavour) / $count_total}]]
}
set late 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {[get_property $pin slack_max] < 0} { incr late }
}
puts $counts [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $counts "late_endpoints $late"
puts $counts [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
foreach ref [lsort [array names by_cell]] {
    puts $counts "cell $ref $by_cell($ref)"
}
close $counts
