lassign $argv top clocks constants findings
set libraries [lrange $argv 4 end]
if {$findings eq "" || ![llength $libraries]} {
    puts stderr "usage: tclsh tools/eqcheck_job.tcl TOP CLOCKS CONSTANTS FINDINGS LIBERTY.."
    exit 2
}

proc quoted {words} {
    return "\[[join [lmap word $words {string cat ' $word '}] {, }]\]"
}

# An x, an undriven net or a full or parallel case in the RTL lets the netlist
# take any value there, so the golden must treat it as a don't-care.
set golden_x free
set file [open $findings]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $file

puts "input_paths:"
puts {  - ['in/ref.v', 'in/ref.v.boxes']}
puts {  - ['in/netlist.v', 'in/ref.v.boxes']}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
puts {hints: ['in/stages']}

# Several clocks: the checker then leaves glitches and crossings unjudged,
# which the crossing check of sign-off covers instead.
if {[llength $clocks] > 1} {
    puts "control_rule: off"
}
if {[llength $constants]} {
    puts "constants: {[join [lmap {name value} $constants {string cat $name {: } $value}] {, }]}"
}

puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
puts "threads: 2"
puts "budget_wall_s: 3600"
