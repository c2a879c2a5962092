# Clock insertion delay at one corner

source [file join [file dirname [info script]] flat_load.tcl]

if {[llength $corners] != 1} {
  puts "FAIL: give one corner in FLAT_CORNERS, because pin arrivals are read over all loaded corners"
  exit 1
}
set corner [lindex $corners 0]

# Measure the tree itself, without the derates of the timing checks
unset_timing_derate

# Sort every register clock pin into its group
set groups {}
set gates 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_clock_gate]} {
    incr gates
    continue
  }
  set name [get_full_name $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[string match "u_clock_reset.axi_divider_q*" [get_full_name $instance]]} {
    set group "divider"
  } elseif {[string match "u_tile_*" $name]} {
    set group "tile registers"
  } elseif {[get_property $instance ref_name] eq "fakeregfile_128x64"} {
    set group "SRAM clock pins"
  } elseif {[lsearch -exact $clocks axi_clk] >= 0} {
    set group "top axi_clk registers"
  } elseif {[lsearch -exact $clocks clk] >= 0} {
    set group "top clk registers"
  } else {
    continue
  }

  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
      puts "FAIL: no clock arrival at $name"
      exit 1
    }
  }
  dict lappend groups $group [list [expr {$early * $time_unit_ps}] [expr {$late * $time_unit_ps}]]
}
puts "sorted the clock pins at $corner, $gates clock gates left out"

# Report the earliest, mean and latest arrival of each group
set expected {"top clk registers" "top axi_clk registers" "SRAM clock pins" "tile registers" "divider"}
foreach group $expected {
  if {![dict exists $groups $group]} {
    puts "FAIL: no clock pin in the group $group"
    exit 1
  }
}
set earliest 1e30
set latest -1e30
foreach group $expected {
  set low 1e30
  set high -1e30
  set sum 0.0
  set count 0
  foreach pair [dict get $groups $group] {
    lassign $pair early late
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$group ne "divider"} {
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
  }
  puts [format "insertion %-8s %-22s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" \
    $corner $group $count $low [expr {$sum / $count}] $high]
}
puts [format "insertion %-8s span without the divider %.1f ps" $corner [expr {$latest - $earliest}]]
