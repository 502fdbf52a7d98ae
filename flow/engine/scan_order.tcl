# CHAIN ORDER
# The engine's own scan ports stand together on the north edge, so the flops of each
# clock are cut into sectors as seen from those ports, and each chain runs out along its
# sector and back. Every chain then starts and ends beside its ports, which keeps the port
# paths short.
proc engine_scan_chains {insts count pole_x pole_y} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set angle [expr {atan2(double($pole_y - $y), double($x - $pole_x))}]
    set distance [expr {abs($x - $pole_x) + abs($y - $pole_y)}]
    lappend keyed [list $angle $distance $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set length [expr {([llength $keyed] + $count - 1) / $count}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set sector [lsort -integer -index 1 [lrange $keyed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
    set out {}
    set back {}
    set rank 0
    foreach item $sector {
      if {$rank % 2 == 0} {
        lappend out [lindex $item 2]
      } else {
        set back [linsert $back 0 [lindex $item 2]]
      }
      incr rank
    }
    lappend chains [concat $out $back]
  }
  return $chains
}

# STITCH
proc engine_scan_stitch {chains max_length avoid_last} {
  set block [ord::get_db_block]
  # A chain's last flop may stand far from its port, and in the engine a scan output
  # runs on to a pin in the feeder's span, so the buffer after it is an x4.
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set domains [scan_flops_by_clock]

  set pole_x 0
  set pole_y 0
  set pins 0
  foreach {clock ports} $chains {
    foreach port $ports {
      foreach name [list scan_in\[$port\] scan_out\[$port\]] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
          continue
        }
        set box [$bterm getBBox]
        set pole_x [expr {$pole_x + ([$box xMin] + [$box xMax]) / 2}]
        set pole_y [expr {$pole_y + ([$box yMin] + [$box yMax]) / 2}]
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "scan ports are not placed"
  }
  set pole_x [expr {$pole_x / $pins}]
  set pole_y [expr {$pole_y / $pins}]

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
    foreach port $ports members [engine_scan_chains $flops $count $pole_x $pole_y] {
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
