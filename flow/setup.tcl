# Flow setup

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $env(PLATFORM_DIR)
set results_dir $env(RESULTS_DIR)
# A level's settings, or a speed grade's, which start from the level's own
if {[info exists env(FLOW_SETTINGS)]} {
    source $env(FLOW_SETTINGS)
} else {
    source $flow_dir/$env(FLOW_LEVEL).cfg
}
file mkdir $results_dir

# Read the technology, the cells and the macros
proc read_views {} {
    set lef_dir $::platform_dir/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# Read Liberty for the slow and fast corners
proc read_timing_libraries {} {
    set lib_dir $::platform_dir/lib/NLDM
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach flavor {L R SL} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${tag}_nldm_211120.lib.gz
        }
        foreach lib $::macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Read the constraints, wire values and barred cells
proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    # Clock nets run on M5, whose resistance is a third of the platform's
    # clock estimate.
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
}

# Load and save stage checkpoints. Behind the clock tree the port budgets
# count from a register near the mean clock arrival, which the constraints
# pick as they are read: wires are estimated first, so that the pick does not
# rest on a timing without wires. A stage that extracts reads the constraints
# itself, afterwards.
proc load_checkpoint {name {tree_built 0} {constraints 1}} {
    set ::clock_tree_built $tree_built
    read_timing_libraries
    read_db $::results_dir/$name.odb
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    if {!$constraints} {
        return
    }
    if {$tree_built} {
        source $::platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_checkpoint {name} {
    write_db $::results_dir/$name.odb
    puts "checkpoint: $::results_dir/$name.odb"
}
