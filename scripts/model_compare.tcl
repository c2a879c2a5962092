# Boundary paths through the tile's timing model

foreach name {FLAT_TOP_NETLIST FLAT_SDC FLAT_CORNERS MODEL_LIBS MODEL_TILE_LIB MODEL_SPEF MODEL_CLASSES MODEL_COMPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner $::env(FLAT_CORNERS)
if {[llength $corner] != 1} {
  puts "FAIL: give one corner in FLAT_CORNERS"
  exit 1
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
foreach path [concat $::env(MODEL_LIBS) $::env(MODEL_TILE_LIB) $::env(FLAT_TOP_NETLIST) $::env(MODEL_SPEF) \
                $::env(FLAT_SDC) $::env(MODEL_CLASSES)] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

# Top with the tile as its timing model
define_corners $corner
foreach lib $::env(MODEL_LIBS) {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $::env(MODEL_TILE_LIB)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rxdsp_top
read_spef -corner $corner $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "top with [get_full_name [get_lib_cells -of_objects [get_cells u_tile_0]]] from $::env(MODEL_TILE_LIB)"
set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
puts [format "worst %s slack at the top %.1f ps, %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] \
  [sta::time_sta_ui [$worst slack]] [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]

proc pins_named {name} {
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$found eq ""} {
    set found [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq ""} {
    puts "FAIL: no pin or port $name in the top"
    exit 1
  }
  return $found
}

# The same route at the top: into the tile's input pin, out of its output pin, or
# wholly outside the tiles
set in [open $::env(MODEL_CLASSES) r]
gets $in header
set out [open $::env(MODEL_COMPARE_OUT) w]
puts $out "class\tflat_ps\tmodel_ps\tdifference_ps\tstartpoint\tendpoint\tmodel_endpoint"
set compared 0
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] class flat_ps start end exit_port entry_port
  if {$class eq "inside"} {
    continue
  }
  if {$class eq "top_only"} {
    set route [list -from [pins_named $start] -to [pins_named $end]]
    set model_end $end
  } elseif {$class eq "tile_to_top"} {
    set route [list -through [pins_named $exit_port] -to [pins_named $end]]
    set model_end $end
  } elseif {$class eq "top_to_tile"} {
    set route [list -from [pins_named $start] -to [pins_named $entry_port]]
    set model_end $entry_port
  } else {
    set route [list -through [pins_named $exit_port] -to [pins_named $entry_port]]
    set model_end $entry_port
  }
  set path_end [lindex [find_timing_paths -path_delay $side -corner $corner {*}$route] 0]
  if {$path_end eq ""} {
    puts "FAIL: no $class path at the top for [join $route]"
    exit 1
  }
  set model_ps [sta::time_sta_ui [$path_end slack]]
  set difference [expr {$model_ps - $flat_ps}]
  puts $out [join [list $class $flat_ps [format %.1f $model_ps] [format %+.1f $difference] $start $end $model_end] "\t"]
  puts [format "%-12s flat %8.1f ps  model %8.1f ps  (%+.1f)  at %s" $class $flat_ps $model_ps $difference $model_end]
  report_checks -path_delay $side -corner $corner {*}$route -format full_clock_expanded -fields {input slew cap} -digits 2
  incr compared
}
close $in
close $out
if {$compared == 0} {
  puts "FAIL: no path outside the tiles in $::env(MODEL_CLASSES)"
  exit 1
}
puts "model_compare: $compared paths in $::env(MODEL_COMPARE_OUT)"
