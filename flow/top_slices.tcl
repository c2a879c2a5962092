# Spine bus slices

source [file join [file dirname [info script]] top_setup.tcl]
load_checkpoint 2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [ord::microns_to_dbu 0.054]

# Index the registers by their RTL names, without the cell-kind suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_[A-Z0-9_]+_$} $name {} name
        dict set registers $name $inst
    }
}

# Row pieces by height, and the sites that taps and end caps hold
set pieces [dict create]
set occupied [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict lappend pieces $y [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc mark_sites {y from to} {
    global occupied site_width
    for {set site [expr {$from / $site_width}]} {$site < ($to + $site_width - 1) / $site_width} {incr site} {
        dict set occupied $y $site 1
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        set box [$inst getBBox]
        mark_sites [$box yMin] [$box xMin] [$box xMax]
    }
}

# Find the free sites nearest to x in the row at y, searching both ways or
# one way only. Returns the left edge and the row's orientation.
proc free_slot {x y width {direction both}} {
    global pieces occupied site_width
    if {![dict exists $pieces $y]} {
        error "slices: no row at y [ord::dbu_to_microns $y] um"
    }
    set sites [expr {($width + $site_width - 1) / $site_width}]
    set start [expr {int(round(double($x) / $site_width))}]
    for {set step 0} {$step < 4000} {incr step} {
        set candidates {}
        if {$direction in {both east}} {
            lappend candidates [expr {$start + $step}]
        }
        if {$direction in {both west} && $step > 0} {
            lappend candidates [expr {$start - $step}]
        }
        foreach site $candidates {
            set left [expr {$site * $site_width}]
            set inside ""
            foreach piece [dict get $pieces $y] {
                lassign $piece from to orient
                if {$left >= $from && $left + $sites * $site_width <= $to} {
                    set inside $orient
                }
            }
            if {$inside eq ""} {
                continue
            }
            set free 1
            for {set i 0} {$i < $sites} {incr i} {
                if {[dict exists $occupied $y [expr {$site + $i}]]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list $left $inside]
            }
        }
    }
    error "slices: no free site near x [ord::dbu_to_microns $x] um in the row at y [ord::dbu_to_microns $y] um"
}

proc row_y {microns} {
    set core [$::block getCoreArea]
    set row_height [ord::microns_to_dbu 0.27]
    return [expr {[$core yMin] + int(round(([ord::microns_to_dbu $microns] - [$core yMin]) / double($row_height))) * $row_height}]
}

proc place_at {inst left y orient} {
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    mark_sites $y [$box xMin] [$box xMax]
}

# The inverter behind a register's QN that drives the register's bus bit
proc bus_driver {inst} {
    set net [[$inst findITerm QN] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [string match INV* [[$load getMaster] getName]]} {
            lappend drivers $load
        }
    }
    if {[llength $drivers] != 1} {
        return ""
    }
    return [lindex $drivers 0]
}

set sites [open $results_dir/slices.tsv w]
puts $sites "register\tx_um\ty_um"
set driver_master [$db findMaster $bus_driver_cell]

# Place one register, with its bus driver resized and set just east of it
proc place_bit {name x y direction {keep_wire 0}} {
    global registers sites driver_master
    if {![dict exists $registers $name]} {
        return 0
    }
    set inst [dict get $registers $name]
    set driver [bus_driver $inst]
    set width [[$inst getMaster] getWidth]
    if {$driver ne ""} {
        $driver swapMaster $driver_master
        set width [expr {$width + [$driver_master getWidth]}]
    }
    lassign [free_slot $x $y $width $direction] left orient
    place_at $inst $left $y $orient
    if {$driver ne ""} {
        place_at $driver [expr {$left + [[$inst getMaster] getWidth]}] $y $orient
        if {$keep_wire} {
            $driver setDoNotTouch 1
            [[$driver findITerm Y] getNet] setDoNotTouch 1
        }
    }
    puts $sites [format "%s\t%.3f\t%.3f" $name [ord::dbu_to_microns $left] [ord::dbu_to_microns $y]]
    return 1
}

proc report_group {group placed expected} {
    puts "slices: $group, $placed of $expected registers placed"
    if {$placed != $expected} {
        error "slices: $group is incomplete"
    }
}

# Centre of an instance pin
proc pin_centre {inst_name pin} {
    set iterm [[$::block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "slices: no pin $inst_name/$pin"
    }
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Broadcast banks: bit i of column c under beat_data[i] of the column's
# tiles, folded over the band's rows in bit order
set band_bottom [row_y $broadcast_band_y]
set row_height [ord::microns_to_dbu 0.27]
for {set column 0} {$column < 8} {incr column} {
    set placed 0
    for {set bit 0} {$bit < 288} {incr bit} {
        lassign [pin_centre u_tile_$column "beat_data\[$bit\]"] x
        set y [expr {$band_bottom + ($bit % $broadcast_band_rows) * $row_height}]
        incr placed [place_bit "u_broadcast.stage\[$column\].u_stage.beat_q\[$bit\]" $x $y both 1]
    }
    report_group "broadcast bank $column" $placed 288
}

# Broadcast controls: each coefficient and flag register of a column under
# its pin of the column's tiles
set band_bottom [row_y $broadcast_band_y]
for {set column 0} {$column < 8} {incr column} {
    set controls [list write_q coef_write apply_q coef_apply north_valid_q beat_valid north_first_q beat_first \
        south_valid_q beat_valid south_first_q beat_first]
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend controls "index_q\[$bit\]" "coef_index\[$bit\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend controls "value_q\[$bit\]" "coef_value\[$bit\]"
    }
    set placed 0
    set row 0
    foreach {register pin} $controls {
        lassign [pin_centre u_tile_$column $pin] x
        set y [expr {$band_bottom + ($row % $broadcast_band_rows) * $row_height}]
        incr placed [place_bit "u_broadcast.stage\[$column\].u_stage.$register" $x $y both 1]
        incr row
    }
    report_group "broadcast controls $column" $placed 19
}

# Decision merge stages: bit j under dec_data[j] of the column's tiles
set band_bottom [row_y $merge_band_y]
for {set column 0} {$column < 8} {incr column} {
    set placed 0
    for {set bit 0} {$bit < 64} {incr bit} {
        lassign [pin_centre u_tile_$column "dec_data\[$bit\]"] x
        set y [expr {$band_bottom + ($bit % $merge_band_rows) * $row_height}]
        incr placed [place_bit "u_merge.stage\[$column\].u_stage.data_q\[$bit\]" $x $y both 1]
    }
    report_group "merge stage $column" $placed 64
}

# SRAM of one ring slice
proc ring_sram {slice side} {
    foreach inst [$::block getInsts] {
        if {[string match "u_beat_ring.bank?$slice?.u_$side.*" [string map {\\ {}} [$inst getName]]]
            && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            return $inst
        }
    }
    error "slices: no $side SRAM in ring slice $slice"
}

# ADC capture: each slice's 64 bits west of its even SRAM, level with the
# write data pins. Ring read registers: east of the odd SRAM, level with the
# read data pins.
set halo [ord::microns_to_dbu $macro_halo]
for {set slice 0} {$slice < 5} {incr slice} {
    set even [ring_sram $slice even]
    set odd [ring_sram $slice odd]
    set width [expr {$slice < 4 ? 64 : 32}]

    set placed 0
    for {set bit 0} {$bit < $width} {incr bit} {
        lassign [pin_centre [$even getName] "wdata_in\[$bit\]"] pin_x pin_y
        set y [row_y [ord::dbu_to_microns $pin_y]]
        set x [expr {[[$even getBBox] xMin] - $halo - [ord::microns_to_dbu 2.0]}]
        incr placed [place_bit "u_adc_capture.data_q\[[expr {64 * $slice + $bit}]\]" $x $y west]
    }
    report_group "ADC capture slice $slice" $placed $width

    set placed 0
    for {set bit 0} {$bit < $width} {incr bit} {
        lassign [pin_centre [$odd getName] "rdata_out\[$bit\]"] pin_x pin_y
        set y [row_y [ord::dbu_to_microns $pin_y]]
        set x [expr {[[$odd getBBox] xMax] + $halo}]
        incr placed [place_bit "u_beat_ring.beat_q\[[expr {64 * $slice + $bit}]\]" $x $y east 1]
    }
    report_group "ring read slice $slice" $placed $width
}

# Clock divider: the axi_clk divider and the phase register beside the clk
# root at the west end, where the settings give their site. Left to the
# placer, the 1.1 GHz grade's netlist drew both 50 um east, toward the
# slave that reads the phase, and the divider's long output wire took a
# repair buffer into axi_clk.
if {[info exists clock_divider_site]} {
    lassign $clock_divider_site site_x site_y
    set y [row_y $site_y]
    set placed 0
    foreach name {u_clock_reset.axi_divider_q u_clock_reset.axi_phase_q} {
        if {![dict exists $registers $name]} {
            continue
        }
        set inst [dict get $registers $name]
        lassign [free_slot [ord::microns_to_dbu $site_x] $y [[$inst getMaster] getWidth] east] left orient
        place_at $inst $left $y $orient
        puts $sites [format "%s\t%.3f\t%.3f" $name [ord::dbu_to_microns $left] [ord::dbu_to_microns $y]]
        incr placed
    }
    report_group "clock divider" $placed 2
}

close $sites
save_checkpoint 3_slices
