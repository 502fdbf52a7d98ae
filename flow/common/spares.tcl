proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] && ![string match spare_* [$inst getName]]}]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The plan of a database is kept in the block's string properties: spare_plan holds
# {cluster x y} in DBU for each cluster, and spare_kinds the masters and counts of one.
proc spare_read_plan {} {
  set block [ord::get_db_block]
  set plan [odb::dbStringProperty_find $block spare_plan]
  set kinds [odb::dbStringProperty_find $block spare_kinds]
  if {$plan eq "NULL" || $kinds eq "NULL"} {
    return {}
  }
  return [list [$plan getValue] [$kinds getValue]]
}

proc spare_used {} {
  set used [odb::dbStringProperty_find [ord::get_db_block] spare_used]
  return [expr {$used eq "NULL" ? {} : [$used getValue]}]
}

proc spare_name {cluster master index} {
  return spare_${cluster}_[regsub {_ASAP7_75t_\w+$} $master {}]_$index
}

proc spare_cluster_cells {cluster kinds} {
  set names {}
  foreach tie [list [lindex $::tie_low 0] [lindex $::tie_high 0]] {
    lappend names [spare_name $cluster $tie 0] $tie
  }
  foreach {master count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend names [spare_name $cluster $master $index] $master
    }
  }
  return $names
}

# INSERTION
proc spare_insert {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tie_master [lindex $::tie_low 0]
  set high_master [lindex $::tie_high 0]

  foreach master [concat $tie_master $high_master [dict keys $::spare_kinds]] {
    foreach pattern [concat $::dont_use_cells $::placement_dont_use] {
      if {[string match $pattern $master]} {
        error "spares: $master is a dont_use kind ($pattern)"
      }
    }
    if {[$db findMaster $master] eq "NULL"} {
      error "spares: no master $master"
    }
  }
  if {[lindex [spare_read_plan] 0] ne ""} {
    error "spares: the database holds spares already"
  }

  # Blocks and their halos, to keep clusters off them
  set halo [expr {round($::macro_halo * $dbu)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # Logic cells by square
  set side [expr {round($::spare_square * $dbu)}]
  set logic [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [spare_logic_cell $inst]} {
      lassign [spare_centre $inst] x y
      dict lappend logic [list [expr {($x - [$core xMin]) / $side}] [expr {($y - [$core yMin]) / $side}]] [list $x $y]
    }
  }

  set plan {}
  set cell_count 0
  foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $logic]]] {
    if {[llength [dict get $logic $key]] < $::spare_least} {
      continue
    }
    lassign $key column row
    set cluster x${column}y${row}
    set x [expr {min([$core xMin] + $column * $side + $side / 2, [$core xMax] - $dbu)}]
    set y [expr {min([$core yMin] + $row * $side + $side / 2, [$core yMax] - $dbu)}]

    # A centre on a block or its halo moves to the square's logic cell nearest to it.
    set inside 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    if {$inside} {
      set best {}
      foreach point [dict get $logic $key] {
        set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap {*}$point]
        }
      }
      lassign $best - x y
    }
    lappend plan $cluster $x $y

    # Cells stand in rows of four around the point, and legalization takes them to sites.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    set index 0
    foreach {name master} [spare_cluster_cells $cluster $::spare_kinds] {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } elseif {$master eq $tie_master && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation [expr {$x + ($index % 4 - 2) * $dbu}] [expr {$y + ($index / 4 - 3) * $row_height}]
      $inst setPlacementStatus PLACED
      incr index
      incr cell_count
    }
  }
  if {[llength $plan] == 0} {
    error "spares: no square of $::spare_square um holds $::spare_least logic cells"
  }
  odb::dbStringProperty_create $block spare_plan $plan
  odb::dbStringProperty_create $block spare_kinds $::spare_kinds
  puts [format "spares: %d cells in %d clusters, squares of %g um with %d or more logic cells" \
    $cell_count [expr {[llength $plan] / 3}] $::spare_square $::spare_least]
}

# Gates, ties and tie nets are held from repair. The flip-flops are left free, because a
# dont_touch flip-flop stops the clock tree builder. This runs after the supplies are
# joined, since odb refuses to connect a dont_touch instance.
proc spare_hold {} {
  set block [ord::get_db_block]
  lassign [spare_read_plan] plan kinds
  set used [spare_used]
  foreach {cluster x y} $plan {
    foreach {name master} [spare_cluster_cells $cluster $kinds] {
      set inst [$block findInst $name]
      if {$name ni $used && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    [$block findNet spare_${cluster}_low] setDoNotTouch 1
  }
}

# TAKING A SPARE
# A metal ECO takes a spare by name before it rewires it. The spare and its cluster's tie
# net lose dont_touch, since odb refuses to edit either, and the spare is listed as used,
# so that the count passes it over. spare_hold afterwards holds the tie net again.
proc spare_take {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_(x\d+y\d+)_} $name -> cluster]} {
    error "spares: no spare $name"
  }
  if {$name in [spare_used]} {
    error "spares: $name is used already"
  }
  $inst setDoNotTouch 0
  [$block findNet spare_${cluster}_low] setDoNotTouch 0
  set used [odb::dbStringProperty_find $block spare_used]
  if {$used eq "NULL"} {
    odb::dbStringProperty_create $block spare_used [list $name]
  } else {
    $used setValue [concat [$used getValue] [list $name]]
  }
  return $inst
}

# COUNT
# Every spare of the plan but those taken must stand with its master, near its cluster,
# with its inputs on its cluster's tie and its outputs open. Returns a list of
# {name master x y cluster} in DBU of the free spares.
proc spare_check {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [spare_read_plan] plan kinds
  if {$plan eq ""} {
    error "spares: no spare plan in the database at $stage"
  }
  set limit [expr {$::spare_move_limit * $dbu}]
  set used [spare_used]
  set problems {}
  set cells {}
  set farthest 0
  set area 0
  foreach {cluster x y} $plan {
    set tie_net [$block findNet spare_${cluster}_low]
    if {$tie_net eq "NULL"} {
      lappend problems "net spare_${cluster}_low removed"
    } elseif {![$tie_net isDoNotTouch]} {
      lappend problems "net spare_${cluster}_low lost dont_touch"
    }
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
          lappend problems "tie net spare_${cluster}_low reaches [[$iterm getInst] getName]"
        }
      }
    }
    foreach {name master} [spare_cluster_cells $cluster $kinds] {
      if {$name in $used} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "$name removed"
        continue
      }
      set actual [[$inst getMaster] getName]
      if {$actual ne $master} {
        lappend problems "$name is $actual, not $master"
      }
      lassign [spare_centre $inst] cx cy
      set gap [expr {hypot($cx - $x, $cy - $y)}]
      set farthest [expr {max($farthest, $gap)}]
      if {$gap > $limit} {
        lappend problems [format "%s moved %.1f um from its cluster" $name [expr {$gap / $dbu}]]
      }
      set sequential [[$inst getMaster] isSequential]
      if {[$inst isDoNotTouch] == $sequential} {
        lappend problems "$name is [expr {$sequential ? {} : {not }}]dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          if {[$iterm getNet] eq "NULL"} {
            lappend problems "$name/[[$iterm getMTerm] getName] is on no supply"
          }
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$master eq [lindex $::tie_low 0] && [$iterm isOutputSignal]} {
          if {$net eq "NULL" || $net ne $tie_net} {
            lappend problems "$name/$pin drives [expr {$net eq {NULL} ? {nothing} : [$net getName]}], not its tie net"
          }
        } elseif {[$iterm isInputSignal]} {
          if {$net eq "NULL" || $net ne $tie_net} {
            lappend problems "$name/$pin is on [expr {$net eq {NULL} ? {no net} : [$net getName]}], not its tie"
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend problems "$name/$pin drives [$net getName]"
        }
      }
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      lappend cells [list $name $actual $cx $cy $cluster]
    }
  }
  if {[llength $problems] > 0} {
    foreach problem [lrange [lsort -unique $problems] 0 19] {
      puts "spares: $problem"
    }
    error "spares: [llength [lsort -unique $problems]] problems at $stage"
  }
  puts [format "spares: %d cells in %d clusters, %.2f um2, unchanged at %s (farthest %.1f um from its cluster), %d taken by ECOs" \
    [llength $cells] [expr {[llength $plan] / 3}] [expr {double($area) / $dbu / $dbu}] $stage \
    [expr {$farthest / $dbu}] [llength $used]]
  return $cells
}

# TABLE
# Leakage is the TT Liberty's leakage_power without a state condition, summed over the
# supply pins. The kit's cells give no cell_leakage_power.
proc spare_leakage {masters} {
  set values [dict create]
  foreach file [glob $::lib_dir/asap7sc7p5t_*_LVT_TT_nldm_*.lib*] {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    if {![regexp {leakage_power_unit : "1pW"} $text]} {
      error "spares: $file gives leakage in a unit other than pW"
    }
    foreach master $masters {
      set start [string first "cell ($master)" $text]
      if {$start < 0} {
        continue
      }
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      set total 0.0
      set found 0
      foreach {- group} [regexp -all -inline {leakage_power \(\) \{([^\}]*)\}} $body] {
        if {![string match *when* $group] && [regexp {value : ([-0-9.eE+]+);} $group -> value]} {
          set total [expr {$total + $value}]
          incr found
        }
      }
      if {$found > 0} {
        dict set values $master $total
      }
    }
  }
  foreach master $masters {
    if {![dict exists $values $master]} {
      error "spares: no TT leakage for $master"
    }
  }
  return $values
}

proc spare_table {cells file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [lsort -unique [lmap cell $cells {lindex $cell 1}]]
  set leakage [spare_leakage $masters]
  set area 0.0
  set power 0.0
  set table [open $file w]
  puts $table "name\tmaster\tx_um\ty_um\tcluster"
  foreach cell $cells {
    lassign $cell name master x y cluster
    set lib_master [[ord::get_db] findMaster $master]
    set area [expr {$area + double([$lib_master getWidth]) * [$lib_master getHeight] / $dbu / $dbu}]
    set power [expr {$power + [dict get $leakage $master]}]
    puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster]
  }
  puts $table [format "# total\t%d cells\t%.2f um2\t%.1f nW leakage at TT" [llength $cells] $area [expr {$power / 1000}]]
  puts $table "# taken by ECOs\t[llength [spare_used]]\t[join [spare_used] { }]"
  close $table
  puts [format "spares: %s, %d cells, %.2f um2, %.1f nW leakage at TT" $file [llength $cells] $area [expr {$power / 1000}]]
}
