# Top floorplan

source [file join [file dirname [info script]] top_setup.tcl]

read_views
read_timing_libraries
read_verilog $env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Take the sizes from the tile abstract and the SRAM
set tile_master [$db findMaster rxdsp_tile]
set sram_master [$db findMaster fakeregfile_128x64]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Size the die around two rows of eight tiles and the spine, in whole sites and rows
set row_height 0.27
set site_width 0.054
set die_width [expr {ceil((2 * $end_column + 8 * $tile_width + 7 * $tile_channel) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $core_margin + 2 * $tile_height + $spine_height) / $row_height) * $row_height}]
set spine_south [expr {$core_margin + $tile_height}]
set spine_north [expr {$spine_south + $spine_height}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, spine from y %.3f to %.3f um" \
    $tile_width $tile_height $die_width $die_height $spine_south $spine_north]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the tile rows, the north row in R0 and the south row mirrored, so
# that both spine edges face the spine. The north row is taken down to the
# M4 pitch, because place_macro moves a tile onto the tracks of its pins and
# must not push it past the core.
set track_pitch 0.048
set north_y [expr {floor(($die_height - $core_margin - $tile_height) / $track_pitch) * $track_pitch}]
for {set column 0} {$column < 8} {incr column} {
    set x [expr {$end_column + $column * ($tile_width + $tile_channel)}]
    place_macro -macro_name u_tile_$column -location [list $x $north_y] -orientation R0
    place_macro -macro_name u_tile_[expr {$column + 8}] -location [list $x $core_margin] -orientation MX
}

# Find one SRAM by its instance name
proc find_sram {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAMs match $pattern, not one"
    }
    return [[lindex $found 0] getName]
}

set sram_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master} {
        incr sram_count
    }
}
if {$sram_count != 12} {
    error "floorplan: the netlist has $sram_count SRAMs, not 12"
}

# Move an SRAM east to the first place where an M5 track (offset 0.012,
# pitch 0.048) runs 0.012 um outside its pin edge. The router then takes
# each pin out on M4 and drops its via beside the SRAM. With a track over
# the pins, the vias' M4 ends reach the SRAM's own M4 rails 0.024 um
# behind the pins and break their spacing.
proc on_pin_track {x orientation} {
    set edge [expr {$orientation eq "MY" ? $x + $::sram_width + 0.012 : $x - 0.012}]
    set step [expr {ceil(($edge - 0.012) / 0.048 - 1e-6) * 0.048 + 0.012 - $edge}]
    return [expr {round(($x + $step) * 1000) / 1000.0}]
}

# Place the ring as five back-to-back pairs, even beat west and odd beat
# east. Each pair turns its pins outward, to the logic in the gaps. The
# SRAMs sit in the middle of the spine, on the M4 pitch like their pins.
# The two SRAMs of a pair stand at least pair_gap apart: the track rule
# would otherwise leave 0.008 um between their M1 to M3 obstructions, which
# breaks the spacing of those layers.
set sram_y [expr {round(($spine_south + ($spine_height - $sram_height) / 2) / 0.048) * 0.048}]
set slice 0
foreach {even odd} $ring_srams {
    set x [on_pin_track [expr {$end_column + $ring_gap + $slice * (2 * $sram_width + $ring_gap)}] R0]
    place_macro -macro_name [find_sram $even] -location [list $x $sram_y] -orientation R0 -exact
    set x [on_pin_track [expr {$x + $sram_width + $pair_gap}] MY]
    place_macro -macro_name [find_sram $odd] -location [list $x $sram_y] -orientation MY -exact
    incr slice
}

# Place the decision SRAMs face to face at the east end, with the write
# merge and the read registers in the gap between them
set x [on_pin_track [expr {$die_width - $end_column - 2 * $sram_width - $decision_gap}] MY]
place_macro -macro_name [find_sram [lindex $decision_srams 0]] -location [list $x $sram_y] -orientation MY -exact
set x [on_pin_track [expr {$x + $sram_width + $decision_gap}] R0]
place_macro -macro_name [find_sram [lindex $decision_srams 1]] -location [list $x $sram_y] -orientation R0 -exact

# Bar V4 over each SRAM just inside its pin column. The supply rails there
# start 0.048 um behind the pin edge, and a via that the router drops on the
# M5 track 0.036 um inside reaches a rail with its M4 end. The blockage keeps
# the cut spacing (0.034 um) to the vias on the track outside the pins.
set v4 [[$db getTech] findLayer V4]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set west [expr {[$box xMax] - [ord::microns_to_dbu 0.1]}]
        set east [expr {[$box xMax] - [ord::microns_to_dbu 0.04]}]
    } else {
        set west [expr {[$box xMin] + [ord::microns_to_dbu 0.04]}]
        set east [expr {[$box xMin] + [ord::microns_to_dbu 0.1]}]
    }
    odb::dbObstruction_create $block $v4 $west [$box yMin] $east [$box yMax]
}

# Fix the macros with their halos and check that each lies in the core
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "floorplan: [$inst getName] reaches outside the core"
        }
    }
}
report_macros

# Keep logic out of the channels between tiles. The blockages are soft, so
# repair and hold buffers for the pass-through may still go there.
for {set column 0} {$column < 7} {incr column} {
    set west [expr {$end_column + ($column + 1) * $tile_width + $column * $tile_channel}]
    set east [expr {$west + $tile_channel}]
    create_blockage -soft -region [list $west $spine_north $east [expr {$die_height - $core_margin}]]
    create_blockage -soft -region [list $west $core_margin $east $spine_south]
}

source $flow_dir/top_scan_swap.tcl

# Cut the rows around the macros and place taps. The end caps are tap cells
# too, which covers the short rows beside the tiles.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

source $flow_dir/top_pins.tcl

report_design_area
save_checkpoint 1_floorplan
write_def $results_dir/1_floorplan.def
