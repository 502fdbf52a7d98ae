lassign $argv source target top
set ports [lrange $argv 3 end]
if {$target eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh tools/remove_ports.tcl NETLIST COPY TOP PORT.."
    exit 2
}

set file [open $source]
set text [read $file]
close $file

# HEADER
set start [string first "module $top (" $text]
if {$start < 0} {
    puts stderr "remove_ports: module $top not found in $source"
    exit 1
}
set open [expr {$start + [string length "module $top ("]}]
set close [string first ");" $text $open]
set names [lmap name [split [string range $text $open [expr {$close - 1}]] ,] {string trim $name}]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "remove_ports: $top has no port $port"
        exit 1
    }
}
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
set text [string replace $text $open [expr {$close - 1}] [join $kept ",\n    "]]

# DECLARATIONS
# A removed output stays as a wire, so its drivers remain and nothing reads it.
foreach port $ports {
    set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?(\\s+)$port;" $text "\\1wire\\2\\3$port;" text]
    if {$count != 1} {
        puts stderr "remove_ports: $count output declarations of $port in $top"
        exit 1
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
