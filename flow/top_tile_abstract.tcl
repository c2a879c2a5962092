# Provisional tile abstract for the top

# Until the tile's flow writes its views, the top reads this abstract of an
# earlier tile checkpoint. Its timing has no clock tree and estimated wires
# at best, so every top figure that rests on it is provisional.
source [file join [file dirname [info script]] setup.tcl]

set corner $env(VIEW_CORNER)
set out $env(ABSTRACT_DIR)
file mkdir $out

# Read one corner alone, so that its view takes no other corner's delays
read_views
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach flavor {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${tag}_nldm_211120.lib.gz
}
# Behind the clock tree (stage 4 on) the clock is propagated, so that the
# view carries the tile's insertion delay and the small load of its root
set stage $env(ABSTRACT_FROM)
set tree_built [expr {[scan $stage %d] >= 4}]
set ::clock_tree_built $tree_built
read_db $results_dir/$stage.odb
read_sdc $views_sdc_file
source $platform_dir/setRC.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Time the placed cells on estimated wires, unplaced ones without wires
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        incr placed
    }
}
if {$placed > 1000} {
    estimate_parasitics -placement
}

write_timing_model -library_name rxdsp_tile_$corner -cell_name rxdsp_tile $out/rxdsp_tile_$corner.lib
# The abstract states no symmetry; the south row needs the tile mirrored in X
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rxdsp_tile.lef
    set channel [open $out/rxdsp_tile.lef]
    set text [read $channel]
    close $channel
    set channel [open $out/rxdsp_tile.lef w]
    puts -nonewline $channel [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $text]
    close $channel
}
puts "abstract: $out/rxdsp_tile_$corner.lib from $stage, $placed placed cells, clock tree [expr {$tree_built ? "built" : "ideal"}]"
