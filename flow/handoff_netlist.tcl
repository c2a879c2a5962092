# Simulation netlist without fill and tap cells

set results_dir $env(RESULTS_DIR)
set output $env(HANDOFF_NETLIST)
read_db $results_dir/6_final.odb

# Leave out every fill and tap master, which carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
            lappend physical $name
        }
    }
}
if {![llength $physical]} {
    error "handoff: no fill or tap masters found in $results_dir/6_final.odb"
}
file mkdir [file dirname $output]
write_verilog -remove_cells $physical $output

# Check that none is left and count what is
set channel [open $output]
set text [read $channel]
close $channel
set left [regexp -all -line {^\s*(FILLER|TAPCELL|DECAP)\S*\s} $text]
if {$left} {
    error "handoff: $left fill or tap cells left in $output"
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
        incr cells
    }
}
puts "handoff: $output, $cells cells without [llength $physical] fill and tap masters"
