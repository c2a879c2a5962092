# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing_libraries
read_verilog $env(NETLIST)
link_design $design
read_constraints

# Sum the cell area as it will stand after the scan swap
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the core for the utilization and aspect ratio, in whole rows and sites,
# unless the settings fix it in sites and rows (a speed grade keeps the
# outline of the level that it replaces)
set row_height 0.27
set site_width 0.054
if {[info exists core_sites]} {
    set core_width [expr {$core_sites * $site_width}]
    set core_height [expr {$core_rows * $row_height}]
    puts [format "floorplan: fixed core of %d sites by %d rows, cells at %.1f %% of it" \
        $core_sites $core_rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
} else {
    set core_area [expr {$cell_area * $area_growth / $utilization}]
    set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width * $aspect_ratio / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/scan_swap.tcl

# Place taps and end caps. A tap every 25 um of row keeps every cell well
# inside the kit's 30 um limit, also across the staggered rows.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

source $flow_dir/pins_$env(FLOW_LEVEL).tcl

report_design_area
save_checkpoint 1_floorplan
