read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance 1.0
set problems {}

set map [open $::env(SLICE_MAP)]
gets $map header
set slices [dict create]
set count 0
while {[gets $map line] >= 0} {
  if {[llength [split $line \t]] != 5} {
    lappend problems "unreadable line: $line"
    continue
  }
  lassign [split $line \t] name slice bit site_x site_y
  incr count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is missing"
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set distance [expr {hypot($x - $site_x, $y - $site_y)}]
  if {$distance > $tolerance} {
    lappend problems [format "%s is %.2f um from its site" $name $distance]
  }
  dict lappend slices $slice [list $bit $x $y]
}
close $map
if {$count == 0} {
  lappend problems "the slice map lists no register"
}

# BIT ORDER
foreach slice [dict keys $slices] {
  set previous ""
  foreach entry [lsort -integer -index 0 [dict get $slices $slice]] {
    lassign $entry bit x y
    if {$previous ne "" && $y <= [lindex $previous 2]} {
      lappend problems "$slice bit $bit stands at or below bit [lindex $previous 0]"
    }
    set previous $entry
  }
}

if {[llength $problems] > 0} {
  puts "FAIL slices: [llength $problems] problems, [join [lrange $problems 0 4] {; }]"
  foreach problem $problems {
    puts "  slices: $problem"
  }
  exit 1
}
puts "PASS slices ($count registers in [dict size $slices] slices, within $tolerance um, bit order rising)"
