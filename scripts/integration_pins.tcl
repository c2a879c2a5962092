# Pin sides and layers of a block LEF

if {$argc != 1} {
    puts "FAIL: usage: tclsh scripts/integration_pins.tcl BLOCK.lef"
    exit 1
}
set path [lindex $argv 0]
if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
}
set channel [open $path]
set text [read $channel]
close $channel

# Read the outline
if {![regexp {MACRO (\S+)} $text -> macro] || ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    puts "FAIL: no MACRO or SIZE in $path"
    exit 1
}
set symmetry [expr {[regexp {\n\s*SYMMETRY ([^;]*);} $text -> value] ? [string trim $value] : "none"}]
puts "pins: $macro $width x $height um, symmetry $symmetry"

# Collect each pin's layers and edge, line by line
set tolerance 0.001
set groups {}
set pins 0
set name ""
foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
        incr pins
        set use SIGNAL
        set bus [regsub {\[[0-9]+\]$} $name {}]
        set layer ""
        continue
    }
    if {[regexp {^  (END|OBS)} $line]} {
        set name ""
        continue
    }
    if {$name eq ""} {
        continue
    }
    if {[regexp {USE (\S+) ;} $line -> use] || [regexp {LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    if {![regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $line -> x0 y0 x1 y1]} {
        continue
    }
    if {$x0 <= $tolerance} {
        set edge west
        set along [expr {($y0 + $y1) / 2}]
    } elseif {$x1 >= $width - $tolerance} {
        set edge east
        set along [expr {($y0 + $y1) / 2}]
    } elseif {$y0 <= $tolerance} {
        set edge south
        set along [expr {($x0 + $x1) / 2}]
    } elseif {$y1 >= $height - $tolerance} {
        set edge north
        set along [expr {($x0 + $x1) / 2}]
    } else {
        set edge inside
        set along [expr {($x0 + $x1) / 2}]
    }
    set key [list $use $bus $edge $layer]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count low high
        dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
    } else {
        dict set groups $key [list 1 $along $along]
    }
}
if {$pins == 0} {
    puts "FAIL: no PIN in $path"
    exit 1
}

# Report one line per port group, edge and layer
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key use bus edge layer
    lassign [dict get $groups $key] count low high
    puts [format "pins: %-6s %-16s %-6s %-4s %5d shapes  %9.3f to %9.3f um" $use $bus $edge $layer $count $low $high]
}
puts "pins: $pins pins read"
