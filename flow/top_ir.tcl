# Top static IR drop

# The drop is read at the typical corner, as sign-off reads it, with each
# supply fed at its bumps on M9. The tiles draw the power that tile_power_mw
# gives until their own power run replaces it; the cells and SRAMs draw what
# their Liberty gives at the default activity.
source [file join [file dirname [info script]] top_setup.tcl]

read_views
set lib_dir $platform_dir/lib/NLDM
foreach flavor {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_TT_nldm_211120.lib.gz
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_liberty [dict get $tile_libs slow]
read_db $results_dir/$env(IR_STAGE).odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxdsp_tile"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw * 1e-3}]
    }
}
report_power

# Find the centres of one net's M9 straps
proc strap_centres {net_name} {
    set centres {}
    foreach wire [[$::block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    return [lsort -real -unique $centres]
}

# Lay the bumps as a checkerboard of the two nets at bump_pitch, and feed
# each net at every strap of its own under each of its pads
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set supply [dict create VDD 0.70 VSS 0.0]
set bumps [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        dict lappend bumps $net [list [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
    }
}

set worst 0.0
foreach net {VDD VSS} {
    set straps [strap_centres $net]
    set source_file $results_dir/ir_$net.src
    set channel [open $source_file w]
    set sources {}
    foreach bump [dict get $bumps $net] {
        lassign $bump x y
        set under {}
        set nearest [lindex $straps 0]
        foreach strap $straps {
            if {abs($strap - $x) <= $bump_pad / 2} {
                lappend under $strap
            }
            if {abs($strap - $x) < abs($nearest - $x)} {
                set nearest $strap
            }
        }
        if {$under eq ""} {
            set under [list $nearest]
        }
        foreach strap $under {
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" $strap $y $source_size [dict get $supply $net]]
            lappend sources [format "\[\"M9\", %.3f, %.3f\]" $strap $y]
        }
    }
    close $channel
    puts "ir: $net sources [join $sources {, }]"

    analyze_power_grid -net $net -vsrc $source_file -voltage_file $results_dir/ir_$net.csv
}
