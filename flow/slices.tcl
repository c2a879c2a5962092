# Datapath slices

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 2_pdn

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_height 0.27
set site_width 0.054
set flop_pitch 1.62

# Index the registers by their RTL names, without the cell-kind suffix that
# synthesis appends (u_ffe_0.line[3][5] for u_ffe_0.line[3][5]$_DFF_P_)
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_[A-Z0-9_]+_$} $name {} name
        dict set registers $name $inst
    }
}

# Rows by index, and the sites that taps and end caps already hold
set rows [lsort -real -index 0 [lmap row [$block getRows] {
    list [ord::dbu_to_microns [lindex [$row getOrigin] 1]] $row
}]]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        set row [expr {int(round(([ord::dbu_to_microns [$box yMin]] - $core_y0) / $row_height))}]
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
}

set sites [open $results_dir/slices.tsv w]
puts $sites "register\tx_um\ty_um"

# Put one register at the first free site at or east of (x, y) and fix it.
# Returns 0 where synthesis left no such register.
proc place_register {name x y} {
    global registers occupied rows sites core_x0 core_y0 core_x1 row_height site_width
    if {![dict exists $registers $name]} {
        return 0
    }
    set inst [dict get $registers $name]
    set width [[$inst getMaster] getWidth]
    set row [expr {max(0, min([llength $rows] - 1, int(floor(($y - $core_y0) / $row_height))))}]
    set left [ord::microns_to_dbu [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]]
    set step [ord::microns_to_dbu $site_width]
    set spans [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span from to
            if {$left < $to && $left + $width > $from} {
                set left [expr {$left + int(ceil(double($to - $left) / $step)) * $step}]
                set moved 1
            }
        }
    }
    if {$left + $width > [ord::microns_to_dbu $core_x1]} {
        error "slices: no free site for $name in row $row"
    }
    lassign [lindex $rows $row] row_y row_object
    $inst setOrient [$row_object getOrient]
    $inst setLocation $left [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    dict lappend occupied $row [list $left [expr {$left + $width}]]
    puts $sites [format "%s\t%.3f\t%.3f" $name [ord::dbu_to_microns $left] $row_y]
    return 1
}

# Report each group, and stop where a query found nothing
proc report_group {group placed expected} {
    puts "slices: $group, $placed of $expected registers placed"
    if {$placed == 0} {
        error "slices: no register of $group was found"
    }
}

# Pass-through: a column of flops beside the west pins, each level with the
# pin that feeds it. Their wires run east in the band of horizontal tracks
# that the pins span, above the FFE.
set placed 0
set band_bottom $core_y1
for {set bit -1} {$bit < 128} {incr bit} {
    if {$bit < 0} {
        set pin dac_in_valid
        set flop dac_out_valid
    } else {
        set pin "dac_in_data\[$bit\]"
        set flop "dac_out_data\[$bit\]"
    }
    set box [[$block findBTerm $pin] getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set band_bottom [expr {min($band_bottom, $y)}]
    incr placed [place_register $flop [expr {$core_x0 + ($bit + 1) % 3 * $flop_pitch}] $y]
}
report_group pass-through $placed 129

# FFE: taps from west to east, newest first, tributary 0 above tributary 1.
# Each tap holds its delay-line byte in one column and its active and pending
# coefficient bytes in the next, bit 0 lowest.
set taps 0
while {[dict exists $registers "u_ffe_0.line\[$taps\]\[0\]"]} {
    incr taps
}
set ffe_x0 [expr {$core_x0 + 0.20 * $core_width}]
set ffe_x1 [expr {$core_x0 + 0.66 * $core_width}]
set ffe_top [expr {$band_bottom - 1.0}]
set ffe_bottom [expr {$core_y0 + 0.18 * $core_height}]
set tap_pitch [expr {($ffe_x1 - $ffe_x0) / $taps}]
set tributary_height [expr {($ffe_top - $ffe_bottom) / 2}]
set bit_pitch [expr {floor($tributary_height / 8 / $row_height) * $row_height}]
for {set tributary 0} {$tributary < 2} {incr tributary} {
    set placed 0
    set base [expr {$ffe_top - ($tributary + 1) * $tributary_height}]
    for {set k 0} {$k < $taps} {incr k} {
        set x [expr {$ffe_x0 + $k * $tap_pitch}]
        set index [expr {6 + $tributary * $taps + $k}]
        for {set b 0} {$b < 8} {incr b} {
            set y [expr {$base + $b * $bit_pitch}]
            incr placed [place_register "u_ffe_$tributary.line\[$k\]\[$b\]" $x $y]
            incr placed [place_register "u_ffe_$tributary.active\[[expr {8 * $k + $b}]\]" [expr {$x + $tap_pitch / 2}] $y]
            incr placed [place_register "u_bank.g_coef\[$index\].value\[$b\]" [expr {$x + $tap_pitch / 2}] [expr {$y + $row_height}]]
        }
    }
    report_group "FFE $tributary ($taps taps)" $placed [expr {24 * $taps}]
}

# Detectors: tributary 0 in the north half of the east part, tributary 1 in
# the south half. The path metrics stand as four state columns of eight bits
# at the west side of each; the survivors fill the rest, one column of four
# states for each bit position, folded back and forth in bit order.
set detector_x0 [expr {$core_x0 + 0.70 * $core_width}]
set detector_x1 [expr {$core_x1 - 1.0}]
set detector_height [expr {($core_height - 2.0) / 2}]
set survivor_x0 [expr {$detector_x0 + 5 * $flop_pitch}]
set per_fold [expr {int(($detector_x1 - $survivor_x0) / $flop_pitch)}]
set folds [expr {int(ceil(48.0 / $per_fold))}]
set fold_height [expr {$detector_height / $folds}]
set state_pitch [expr {floor($fold_height / 4 / $row_height) * $row_height}]
set metric_pitch [expr {floor($detector_height / 8 / $row_height) * $row_height}]
for {set tributary 0} {$tributary < 2} {incr tributary} {
    set base [expr {$core_y0 + 1.0 + (1 - $tributary) * $detector_height}]
    set unit "u_detector_$tributary"

    set placed 0
    for {set state 0} {$state < 4} {incr state} {
        for {set b 0} {$b < 8} {incr b} {
            incr placed [place_register "$unit.u_add_compare_select.g_state\[$state\].path_q\[$b\]" \
                [expr {$detector_x0 + $state * $flop_pitch}] [expr {$base + $b * $metric_pitch}]]
        }
    }
    report_group "path metrics $tributary" $placed 32

    set placed 0
    for {set position 0} {$position < 48} {incr position} {
        set fold [expr {$position / $per_fold}]
        set step [expr {$position % $per_fold}]
        if {$fold % 2} {
            set step [expr {$per_fold - 1 - $step}]
        }
        set x [expr {$survivor_x0 + $step * $flop_pitch}]
        for {set state 0} {$state < 4} {incr state} {
            set y [expr {$base + $fold * $fold_height + $state * $state_pitch}]
            incr placed [place_register "$unit.u_survivor_exchange.g_state\[$state\].survivor_q\[$position\]" $x $y]
        }
    }
    report_group "survivors $tributary" $placed 192
}

close $sites
save_checkpoint 3_slices
