# Tile pins

# The long south edge faces the spine. The clock sits at its middle with the
# control and scan pins beside it, the beat bus spreads over both halves and
# the decisions take the east end. The pass-through enters on the west edge
# and leaves on the east edge at the same heights, in the northern half, so
# that neighbouring tiles join straight across the channel.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Expand a bus into its bit names, lowest first
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Spread pins evenly from one point to another along an edge
proc spread_pins {names edge layer from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        if {[get_ports -quiet $name] eq ""} {
            error "pins: no port $name"
        }
        set position [expr {$from + $index * $step}]
        switch $edge {
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
            east  { set location [list $::die_width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# South edge: the clock at the middle, controls beside it
set middle [expr {$die_width / 2}]
set control_pitch 0.288
set west_controls [concat rst_n beat_valid beat_first coef_write coef_apply [bits coef_index 5] [bits coef_value 8]]
set east_controls [concat scan_en test_mode [bits scan_in 4] [bits scan_out 4]]
set west_end [expr {$middle - $control_pitch * ([llength $west_controls] + 1)}]
set east_start [expr {$middle + $control_pitch * ([llength $east_controls] + 1)}]
place_pin -pin_name clk -layer M3 -location [list $middle 0] -force_to_die_boundary
spread_pins $west_controls south M3 [expr {$west_end + $control_pitch}] [expr {$middle - $control_pitch}]
spread_pins $east_controls south M3 [expr {$middle + $control_pitch}] [expr {$east_start - $control_pitch}]

# South edge: beat bus on both halves, decisions at the east end
set edge_keepout 1.5
set beat_bits [bits beat_data 288]
spread_pins [lrange $beat_bits 0 143] south M3 $edge_keepout [expr {$west_end - $control_pitch}]
spread_pins [concat [lrange $beat_bits 144 287] [bits dec_data 64] dec_valid] south M3 \
    [expr {$east_start + $control_pitch}] [expr {$die_width - $edge_keepout}]

# West and east edges: the pass-through, valid first from the north corner
set pass_pitch 0.096
set pass_top [expr {$die_height - $edge_keepout}]
set pass_bottom [expr {$pass_top - 128 * $pass_pitch}]
spread_pins [concat dac_in_valid [lreverse [bits dac_in_data 128]]] west M4 $pass_top $pass_bottom
spread_pins [concat dac_out_valid [lreverse [bits dac_out_data 128]]] east M4 $pass_top $pass_bottom

# Check that every port has its pin
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] was not placed"
    }
}
