# FLOP SWAP
# The kit's scan flop has the same D, CLK and QN pins as DFFHQN plus SE and SI, but odb
# refuses swapMaster between masters of different pin counts, so each flop is rebuilt in place.
proc scan_swap_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan enable net $scan_enable not found"
  }

  # One buffer takes the port, and repair grows the tree behind it.
  set tree_net [odb::dbNet_create $block scan_enable_tree]
  foreach iterm [$enable_net getITerms] {
    $iterm connect $tree_net
  }
  set root [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_enable_root]
  [$root findITerm A] connect $enable_net
  [$root findITerm Y] connect $tree_net

  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set inst_name [$inst getName]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend pins [[$iterm getMTerm] getName] $net
        }
      }
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
      foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
      }
      if {$status ni {NONE UNPLACED}} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
      }
      [$scan_inst findITerm SE] connect $tree_net
      incr swapped
    } elseif {![regexp {^(SDFH|ICG)} $name]} {
      lappend refused "[$inst getName] ($name)"
    }
  }
  if {[llength $refused] > 0} {
    error "flops without a scan equivalent: [lrange $refused 0 9]"
  }
  puts "scan: swapped $swapped flops to SDFH"
  return $swapped
}

# CLOCK ROOT
# Walks back from a clock pin through buffers, inverters and clock gates to the port.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL"} {
        set next $term
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_flops_by_clock {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    dict lappend domains $root $inst
  }
  return $domains
}

# LOCATION ORDER
# Flops are ordered along a serpentine over horizontal bands, so each cut of the list is a compact
# patch of the core.
proc scan_serpentine {insts bands} {
  set core [[ord::get_db_block] getCoreArea]
  set bottom [$core yMin]
  set band_height [expr {max(1, ([$core yMax] - $bottom) / $bands)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, ($y - $bottom) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# CHAIN ENDS
proc scan_free_output {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan port $port not found"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  return $net
}

proc scan_output_net {inst index} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_link_$index]
    $output connect $net
  }
  return $net
}

# STITCH
# chains: clock port and the scan port indices that its chains take
proc scan_stitch {chains max_length avoid_last} {
  set block [ord::get_db_block]
  # A chain's last flop may stand far from its port, and in the engine a scan output
  # runs on to a pin in the feeder's span, so the buffer after it is an x4.
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set domains [scan_flops_by_clock]
  set link 0
  foreach {clock ports} $chains {
    if {![dict exists $domains $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops [dict get $domains $clock]
    set count [llength $ports]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    # An over-long chain is stitched all the same, and the layout check fails on it.
    if {$length > $max_length} {
      puts "scan: WARNING clock $clock has [llength $flops] flops for $count chains, $length a chain, over $max_length"
    }
    set ordered [scan_serpentine $flops [expr {2 * $count}]]
    for {set chain 0} {$chain < $count} {incr chain} {
      set port [lindex $ports $chain]
      set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

      # A chain must not end on the first stage of a synchronizer.
      for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
        if {$avoid_last eq "" || ![regexp $avoid_last [[lindex $members $last] getName]]} {
          break
        }
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

      set previous [$block findNet scan_in\[$port\]]
      if {$previous eq "NULL"} {
        error "scan port scan_in\[$port\] not found"
      }
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst [incr link]]
      }
      set out_net [scan_free_output scan_out\[$port\]]
      set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$port]
      [$out_buffer findITerm A] connect $previous
      [$out_buffer findITerm Y] connect $out_net
      lassign [[lindex $members end] getLocation] x y
      $out_buffer setLocation $x $y
      $out_buffer setPlacementStatus PLACED
      puts "scan: chain $port on $clock, [llength $members] flops"
    }
  }
}
