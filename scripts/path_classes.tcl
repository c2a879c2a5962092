# Worst setup paths by class

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
if {$env(FLOW_LEVEL) eq "top"} {
    source $flow_dir/top_setup.tcl
} else {
    source $flow_dir/setup.tcl
}
set stage $env(CLASSES_STAGE)
set tree_built [expr {$stage ni {3_place}}]

# Load the stage, with extracted wires where the stage wrote them and wires
# estimated from placement before that
load_checkpoint $stage $tree_built 0
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set spef $results_dir/${stage}_slow.spef
if {[file exists $spef]} {
    read_spef -corner slow $spef
    puts "classes: wires from $spef"
} else {
    estimate_parasitics -placement
    puts "classes: wires estimated from placement"
}
set ::clock_tree_built $tree_built
read_sdc $env(CLASSES_SDC)
set_dont_use $dont_use_cells
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
puts "classes: $stage, constraints $env(CLASSES_SDC), period [get_property [get_clocks clk] period] ps"

# Name a path's end by its port or register, without bit indices
proc end_class {pin} {
    set name [get_full_name $pin]
    regsub -all {\[[0-9]+\]} $name {} name
    regsub {\$_[A-Z0-9_]+_} $name {} name
    regsub {/[A-Z0-9]+$} $name {} name
    regsub {u_tile_[0-9]+/} $name {u_tile/} name
    regsub {^(u_[a-z]+)_[0-9]+\.} $name {\1.} name
    return $name
}

# Collect the worst path of every end at the slow corner
set classes [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set key "[end_class [$path startpoint]] -> [end_class [$path endpoint]]"
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $classes $key]} {
        dict set classes $key [list $slack 0 0]
    }
    lassign [dict get $classes $key] worst ends failing
    dict set classes $key [list [expr {min($worst, $slack)}] [incr ends] [expr {$failing + ($slack < 0)}]]
}

# Print the classes from the worst
set rows {}
dict for {key value} $classes {
    lappend rows [list $key {*}$value]
}
set limit [expr {[info exists env(CLASSES_ROWS)] ? $env(CLASSES_ROWS) : 60}]
foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$limit - 1}]] {
    lassign $row key worst ends failing
    puts [format "class: %8.1f ps %6d ends %6d failing  %s" $worst $ends $failing $key]
}
puts "classes: [dict size $classes] classes"
