set report_path $::env(REPORT)
set allowance $::env(LONG_NET_ALLOWANCE)
set listed 25

proc finish {verdict lines} {
  set report [open $::report_path w]
  puts $report $verdict
  foreach line $lines {
    puts $report $line
  }
  close $report
  puts $verdict
  exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

if {[catch {read_db $::env(DESIGN_DB)} message]} {
  finish "FAIL long nets: cannot read $::env(DESIGN_DB): $message" {}
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish "FAIL long nets: $::env(DESIGN_DB) holds no design" {}
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LAYER LEVELS
set level_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set level_names [$layer getRoutingLevel] [$layer getName]
  }
}

# The router keeps the layer range of set_net_routing on each net as an integer property
# (named in tools/), the lowest routing level times 256 plus the highest. Nets that repair
# put behind new buffers carry it as well, so the property alone tells which nets the rule
# holds.
set range_property $::env(LAYER_RANGE_PROPERTY)

# WIRE RUNS OFF THE RANGE
# Wire outside the range is joined into runs at shared points, and vias stack at one
# point, so a pin's way down through several layers counts as one run.
proc find_root {parents_name point} {
  upvar 1 $parents_name parents
  while {$parents($point) ne $point} {
    set parents($point) $parents($parents($point))
    set point $parents($point)
  }
  return $point
}

proc off_runs {wire low high} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set level 0
  set previous ""
  while {1} {
    set op [$decoder next]
    switch $op {
      0 - 1 - 2 - 3 {
        set level [[$decoder getLayer] getRoutingLevel]
        set previous ""
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && ($level < $low || $level > $high)} {
          lappend segments [list $level {*}$previous {*}$point]
        }
        set previous $point
      }
      6 - 7 {
        set level [[$decoder getLayer] getRoutingLevel]
      }
      8 - 9 - 10 - 11 {}
      12 {
        break
      }
      default {
        error "wire opcode $op not understood"
      }
    }
  }

  array set parents {}
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    foreach point [list "$x1,$y1" "$x2,$y2"] {
      if {![info exists parents($point)]} {
        set parents($point) $point
      }
    }
    set parents([find_root parents "$x1,$y1"]) [find_root parents "$x2,$y2"]
  }
  set runs {}
  set layers {}
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    dict incr runs [find_root parents "$x1,$y1"] $length
    dict incr layers $level $length
  }
  return [list $runs $layers]
}

# RULE NETS
set rule_count 0
set ranges {}
set unrouted {}
set off {}
foreach net [$block getNets] {
  set property [odb::dbIntProperty_find $net $range_property]
  if {$property eq "NULL"} {
    continue
  }
  set name [$net getName]
  set value [$property getValue]
  set low [expr {$value >> 8}]
  set high [expr {$value & 255}]
  if {![dict exists $level_names $low] || ![dict exists $level_names $high] || $low > $high} {
    finish "FAIL long nets: $name holds the layer range $value, which names no routing layers" {}
  }
  incr rule_count
  set range "[dict get $level_names $low]-[dict get $level_names $high]"
  dict incr ranges $range

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  if {[catch {off_runs $wire $low $high} result]} {
    finish "FAIL long nets: cannot read the wire of $name: $result" {}
  }
  lassign $result runs layers
  set worst 0
  set worst_at ""
  set off_length 0
  dict for {point length} $runs {
    incr off_length $length
    if {$length > $worst} {
      set worst $length
      set worst_at $point
    }
  }
  if {$worst > $allowance * $dbu} {
    set by_layer [lmap {level length} [lsort -integer -stride 2 $layers] {
      format "%s %.3f" [dict get $level_names $level] [expr {$length / double($dbu)}]
    }]
    lassign [split $worst_at ,] x y
    lappend off [list $name $range [expr {$worst / double($dbu)}] [expr {$off_length / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $by_layer ", "]]
  }
}

# REPORT
set lines {}
lappend lines "design      $::env(DESIGN_DB)"
lappend lines "rule nets   $rule_count ([join [lmap {range count} $ranges {string cat "$range: $count"}] ", "])"
lappend lines [format "allowance   %.3f um of wire off the net's layers in one connected run" $allowance]
lappend lines "off layers  [llength $off]"
lappend lines "unrouted    [llength $unrouted]"
if {[llength $off] > 0} {
  lappend lines ""
  lappend lines [format "%-24s %-7s %9s %9s %9s %9s  %s" net layers "run um" "off um" "x um" "y um" "wire off the layers, um"]
  foreach entry [lrange [lsort -real -decreasing -index 2 $off] 0 [expr {$listed - 1}]] {
    lassign $entry name range worst off_length x y by_layer
    lappend lines [format "%-24s %-7s %9.3f %9.3f %9.3f %9.3f  %s" $name $range $worst $off_length $x $y $by_layer]
  }
  if {[llength $off] > $listed} {
    lappend lines "and [expr {[llength $off] - $listed}] more"
  }
}
foreach name [lrange [lsort $unrouted] 0 [expr {$listed - 1}]] {
  lappend lines "unrouted: $name"
}

if {$rule_count == 0} {
  finish "FAIL long nets: no net carries a layer range" $lines
}
if {[llength $off] > 0 || [llength $unrouted] > 0} {
  finish "FAIL long nets: [llength $off] of $rule_count nets off their layers, [llength $unrouted] unrouted" $lines
}
finish "PASS long nets: $rule_count nets on their layers" $lines
