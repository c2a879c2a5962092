# Top pins

# Place a pass-through pin on the die edge level with the tile pin it meets
proc place_level_pin {port tile tile_pin edge} {
    set iterm [[$::block findInst $tile] findITerm $tile_pin]
    if {$iterm eq "NULL" || [get_ports -quiet $port] eq ""} {
        error "pins: no $port or $tile/$tile_pin"
    }
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
    place_pin -pin_name $port -layer M4 -location [list $x $y] -force_to_die_boundary
}

# Copy the signal pins of a reference top's DEF, by name, layer, shape and
# status. The boxes are made in the database, because place_pin centres a pin
# on its location and moves a shape of odd width by one unit.
proc copy_pins {def_file} {
    set tech [ord::get_db_tech]
    set stream [open $def_file]
    set scale ""
    set count 0
    set name ""
    while {[gets $stream line] >= 0} {
        if {[string match "END PINS*" $line]} {
            break
        }
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
            set scale [expr {[$tech getDbUnitsPerMicron] / $def_units}]
            continue
        }
        if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
            set name [expr {[string match "*SPECIAL*" $rest] ? "" : $pin}]
        } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape [list $x1 $y1 $x2 $y2]
        } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pins: $name of $def_file is no port of this top"
            }
            foreach old [$bterm getBPins] {
                odb::dbBPin_destroy $old
            }
            set bpin [odb::dbBPin_create $bterm]
            lassign $shape x1 y1 x2 y2
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}] \
                [expr {($x + $x2) * $scale}] [expr {($y + $y2) * $scale}]
            $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
            incr count
            set name ""
        }
    }
    close $stream
    if {$scale eq "" || $count == 0} {
        error "pins: no units or no signal pins in $def_file"
    }
    puts "pins: $count signal pins copied from $def_file"
}

# A speed grade keeps the pins of the 1.0 GHz top, which its settings name
if {[info exists ::pin_reference_def]} {
    copy_pins $::pin_reference_def
} else {
    # Pass-through: the north row carries bits 127 to 0 and the valid, the south
    # row bits 255 to 128
    for {set bit 0} {$bit < 128} {incr bit} {
        place_level_pin "dac_in_data\[$bit\]" u_tile_0 "dac_in_data\[$bit\]" west
        place_level_pin "dac_out_data\[$bit\]" u_tile_7 "dac_out_data\[$bit\]" east
        place_level_pin "dac_in_data\[[expr {$bit + 128}]\]" u_tile_8 "dac_in_data\[$bit\]" west
        place_level_pin "dac_out_data\[[expr {$bit + 128}]\]" u_tile_15 "dac_out_data\[$bit\]" east
    }
    place_level_pin dac_in_valid u_tile_0 dac_in_valid west
    place_level_pin dac_out_valid u_tile_7 dac_out_valid east

    # Clock at the middle of the spine's west end
    set spine_middle [expr {$spine_south + $spine_height / 2}]
    place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -force_to_die_boundary

    # Give a group of ports a stretch of the spine's end, as shares of its height
    proc spine_pins {ports edge from to} {
        set region [format "%s:%.3f-%.3f" $edge \
            [expr {$::spine_south + $from * $::spine_height}] [expr {$::spine_south + $to * $::spine_height}]]
        set_io_pin_constraint -pin_names [get_ports $ports] -region $region
    }

    proc bit_range {name first last} {
        set names {}
        for {set i $first} {$i <= $last} {incr i} {
            lappend names "$name\[$i\]"
        }
        return $names
    }

    # West end: ADC north of the clock, AXI4-Lite south of it, each half's scan
    # inputs at the side of its tile row
    spine_pins [bit_range scan_in 0 7] left 0.96 1.0
    spine_pins {adc_data[*] adc_valid} left 0.56 0.96
    spine_pins {rst_n axi_rst_n axi_clk_phase scan_en test_mode} left 0.44 0.56
    spine_pins {s_axi_*} left 0.04 0.44
    spine_pins [bit_range scan_in 8 15] left 0.0 0.04

    # East end: FEC in the middle, scan outputs beside their rows
    spine_pins [bit_range scan_out 0 7] right 0.9 1.0
    spine_pins {fec_data[*] fec_valid} right 0.3 0.7
    spine_pins [bit_range scan_out 8 15] right 0.0 0.1

    place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
}

# Check that every port has its pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] was not placed"
    }
}
