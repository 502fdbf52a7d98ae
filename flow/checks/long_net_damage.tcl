read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set range_property $::env(LAYER_RANGE_PROPERTY)
set damage_layer [$tech findLayer $::env(DAMAGE_LAYER)]

# LONGEST SEGMENT
# The net with the longest straight piece of wire on a layer of its range is taken, and
# that piece is laid again on the damage layer along the same track.
set best_length 0
foreach net [$block getNets] {
  set property [odb::dbIntProperty_find $net $range_property]
  if {$property eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set low [expr {[$property getValue] >> 8}]
  set high [expr {[$property getValue] & 255}]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer NULL
  set previous ""
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2 3 6 7}} {
      set layer [$decoder getLayer]
      if {$op < 6} {
        set previous ""
      }
    } elseif {$op in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      set level [$layer getRoutingLevel]
      if {$previous ne "" && $level >= $low && $level <= $high && [$layer getDirection] eq [$damage_layer getDirection]} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$length > $best_length} {
          set best_length $length
          set best [list $net $x1 $y1 $x2 $y2 [$layer getName]]
        }
      }
      set previous $point
    }
  }
}
if {$best_length == 0} {
  error "no net of a layer range has a wire along [$damage_layer getName]"
}

# COPY ON THE DAMAGE LAYER
lassign $best net x1 y1 x2 y2 from
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $damage_layer ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y2
$encoder end

set marker [open $::env(DAMAGED_NET) w]
puts $marker [$net getName]
close $marker
puts [format "damage: %s has its %.3f um on %s laid again on %s" [$net getName] \
  [expr {$best_length / double([$block getDbUnitsPerMicron])}] $from [$damage_layer getName]]
write_db $::env(DAMAGED_DB)
