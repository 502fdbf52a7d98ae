# SLICE COLUMNS
# bands: {base_fraction {regex ..}}. Each register bus whose name matches a regex of a band
# becomes one column of that band, bit i on row base + i, and is fixed. fields splits a bus
# that packs several words ({low high row_offset} for each, by the bus's last name) into
# one column a word, each bit on the row of its arithmetic weight.
proc slice_buses {pattern} {
  set buses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![regexp "^(?:$pattern)" $name]} {
      continue
    }
    if {[regexp {^(.*?)(?:_reg)?(?:\\?\[(\d+)\\?\]|_(\d+)_)(?:\$.*)?$} $name -> bus bit alternative]} {
      if {$bit eq ""} {
        set bit $alternative
      }
      dict set buses $bus $bit $inst
    }
  }
  return $buses
}

proc slice_columns {buses fields} {
  set columns {}
  foreach bus [lsort -dictionary [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set leaf [lindex [split $bus ./] end]
    # Valid and control bits are too narrow to form a column.
    if {[dict size $bits] < 16} {
      continue
    }
    if {![dict exists $fields $leaf]} {
      lappend columns $bus [dict map {bit inst} $bits {list $bit $inst}]
      continue
    }
    set word 0
    foreach field [dict get $fields $leaf] {
      lassign $field low high offset
      set rows {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        if {![dict exists $bits $bit]} {
          error "slice $bus has no bit $bit"
        }
        dict set rows $bit [list [expr {$bit - $low + $offset}] [dict get $bits $bit]]
      }
      lappend columns $bus.$word $rows
      incr word
    }
  }
  return $columns
}

proc place_slices {bands fields map_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set map [open $map_file w]
  puts $map "instance\tslice\tbit\tx_um\ty_um"
  set placed 0
  foreach band $bands {
    lassign $band fraction patterns
    set base [expr {int($fraction * [llength $rows])}]
    set columns {}
    foreach pattern $patterns {
      set columns [concat $columns [slice_columns [slice_buses $pattern] $fields]]
    }
    set count [expr {[llength $columns] / 2}]
    if {$count == 0} {
      error "slice band $fraction: no register matches $patterns"
    }
    set site [expr {round(0.054 * $dbu)}]
    set origin [$core xMin]
    set left [expr {$origin + $site * ((2 * $dbu) / $site)}]
    set right [expr {[$core xMax] - 4 * $dbu}]
    set pitch [expr {$count > 1 ? ($right - $left) / ($count - 1) : 0}]
    if {$count > 1 && $pitch < 3 * $dbu} {
      error "slice band $fraction: $count columns leave a pitch under 3 um"
    }
    set column 0
    foreach {bus bits} $columns {
      set column_x [expr {$left + $site * (($column * $pitch) / $site)}]
      foreach bit [lsort -integer [dict keys $bits]] {
        lassign [dict get $bits $bit] row_offset inst
        set row_index [expr {$base + $row_offset}]
        if {$row_index >= [llength $rows]} {
          error "slice $bus bit $bit falls above the core"
        }
        set row [lindex $rows $row_index 1]
        set y [lindex [$row getOrigin] 1]
        set width [[$inst getMaster] getWidth]
        set x $column_x
        # Step past a tap or an earlier slice register in the same row.
        set moved 1
        while {$moved} {
          set moved 0
          foreach span [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
              set x [expr {$origin + $site * (($high - $origin + $site - 1) / $site)}]
              set moved 1
            }
          }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taps $y [list $x [expr {$x + $width}]]
        puts $map [format "%s\t%s\t%d\t%.3f\t%.3f" [$inst getName] $bus $bit \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr placed
      }
      incr column
    }
    puts "slices: band at row $base, $count columns"
  }
  close $map
  puts "slices: $placed registers fixed"
}
