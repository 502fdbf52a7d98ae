set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
read_db $::env(DESIGN_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# INTERFACES
# Port patterns of each interface, with the clock that times them.
if {$level eq "engine"} {
  set clocks {clk ring_clk}
  set compute_chains {}
  for {set chain 0} {$chain < 96} {incr chain} {
    lappend compute_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set interfaces [list \
    "operand stream" clk {s_axis_tvalid s_axis_tdata* s_axis_tlast s_axis_tready} \
    "challenge" clk {chal_valid chal_data* chal_ready} \
    "round output" clk {round_valid round_data* round_ready} \
    "ring" ring_clk {ring_in_data* ring_in_frame ring_out_data* ring_out_frame} \
    "scan, clk chains" clk $compute_chains \
    "scan, ring_clk chain" ring_clk {scan_in[96] scan_out[96]}]
} else {
  set clocks {clk}
  set interfaces {
    "engine inputs" clk {op_* bc_data* cmd_valid cmd_pass* cmd_count* node_id*}
    "reset" clk {rst_n}
    "tile outputs" clk {cmd_done sum_*}
    "internal ring" clk {node_in_* node_out_*}
    "register files" clk {rfa_* rfb_*}
    "scan" clk {scan_in* scan_out*}
  }
}
set macro_masters {peacock_tile fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}

proc arrival {corner pin clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
    error "clock arrival: no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# Earliest early, mean of the midways and latest late arrival over pins, with an offset
# {earliest mean latest} added for registers behind a tile's clock pin.
proc spread {corner pins clock {offsets {}}} {
  if {![llength $pins]} {
    error "clock arrival: an empty group for $clock in $corner"
  }
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  foreach pin $pins {
    lassign [arrival $corner $pin $clock] early late
    lassign [expr {[dict exists $offsets $pin] ? [dict get $offsets $pin] : {0 0 0}}] first middle last
    set earliest [expr {min($earliest, $early + $first)}]
    set latest [expr {max($latest, $late + $last)}]
    set sum [expr {$sum + ($early + $late) / 2 + $middle}]
  }
  return [list $earliest [expr {$sum / [llength $pins]}] $latest]
}

# SINKS
# Clock gates sit ahead of their registers on purpose and are left out, as are macros.
set registers [dict create]
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
    set ref [get_property [$pin instance] ref_name]
    if {![string match ICG* $ref] && $ref ni $macro_masters} {
      lappend pins $pin
    }
  }
  dict set registers $clock $pins
}

# From release 1.2 each SRAM clock pin sits behind a clock gate of its own, whose clock
# pin is reported too.
proc sram_gate_pin {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "clock arrival: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
  }
  return [get_pins [[$driver getInst] getName]/CLK]
}

set block [ord::get_db_block]
set tile_pins {}
set sram_pins {}
set sram_gate_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "peacock_tile"} {
    lappend tile_pins [get_pins [$inst getName]/clk]
  } elseif {$master in $macro_masters} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend sram_gate_pins [sram_gate_pin $iterm]
      }
    }
  }
}

# TILE TREE
# The tile's own report gives, at each corner, the earliest, mean and latest arrival at its
# registers from its clock pin.
set tile_tree [dict create]
if {$level eq "engine"} {
  set handle [open $::env(TILE_REPORT)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(ss|tt|ff)\s+clk\s+registers\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)} $line -> corner first middle last]} {
      dict set tile_tree $corner [list $first $middle $last]
    }
  }
  close $handle
  foreach corner $corners {
    if {![dict exists $tile_tree $corner]} {
      error "clock arrival: no $corner register row in $::env(TILE_REPORT)"
    }
  }
}

# PORT REGISTERS
# The clock pins of the registers that an interface's ports reach without passing another
# register. A tile met there stands for the registers behind its pins.
proc port_registers {patterns} {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "clock arrival: no port matches $patterns"
  }
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      set instance [$pin instance]
      set ref [get_property $instance ref_name]
      if {$ref eq "peacock_tile"} {
        lappend found [get_pins [get_full_name $instance]/clk]
      } elseif {![string match ICG* $ref]} {
        foreach clock_pin [get_pins -of_objects $instance -filter "is_register_clock==1"] {
          lappend found $clock_pin
        }
      }
    }
  }
  return [lsort -unique $found]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "peacock_$level clock arrivals in ps from each clock pin, extracted wires, derates included"
puts $report ""
puts $report [format "%-6s %-9s %-30s %6s %9s %9s %9s" corner clock group pins earliest mean latest]
foreach corner $corners {
  set rows {}
  foreach clock $clocks {
    lappend rows $clock registers [dict get $registers $clock] {}
  }
  if {$level eq "engine"} {
    set behind [dict create]
    foreach pin $tile_pins {
      dict set behind $pin [dict get $tile_tree $corner]
    }
    lappend rows clk "tile clock pins" $tile_pins {} clk "tile registers" $tile_pins $behind \
      clk "SRAM clock gates" $sram_gate_pins {} clk "SRAM clock pins" $sram_pins {}
  }
  foreach {clock group pins offsets} $rows {
    lassign [spread $corner $pins $clock $offsets] earliest mean latest
    puts $report [format "%-6s %-9s %-30s %6d %9.1f %9.1f %9.1f" $corner $clock $group [llength $pins] $earliest $mean $latest]
  }
  foreach {group clock patterns} $interfaces {
    set pins [port_registers $patterns]
    set offsets [dict create]
    foreach pin $pins {
      if {[get_property [$pin instance] ref_name] eq "peacock_tile"} {
        dict set offsets $pin [dict get $tile_tree $corner]
      }
    }
    lassign [spread $corner $pins $clock $offsets] earliest mean latest
    puts $report [format "%-6s %-9s %-30s %6d %9.1f %9.1f %9.1f" $corner $clock "ports: $group" [llength $pins] $earliest $mean $latest]
  }
  puts $report ""
}
puts $report "Each mean is that of the midway of the early and late arrival at each pin. Tile registers"
puts $report "and port registers inside a tile add the tile's own earliest, mean and latest arrival"
puts $report "behind its clock pin to the arrival at that pin."
close $report
puts [exec cat $::env(REPORT)]
