# Flat hierarchy for timing

foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_SDC FLAT_SLOW_LIBS FLAT_FAST_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set top_module [expr {[info exists ::env(FLAT_TOP_MODULE)] ? $::env(FLAT_TOP_MODULE) : "rxdsp_top"}]
set tile_module [expr {[info exists ::env(FLAT_TILE_MODULE)] ? $::env(FLAT_TILE_MODULE) : "rxdsp_tile"}]
set tile_count [expr {[info exists ::env(FLAT_TILE_COUNT)] ? $::env(FLAT_TILE_COUNT) : 16}]
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "slow fast"}]

proc require_file {path what} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL: $what $path is missing or empty"
    exit 1
  }
}

# Libraries by corner
define_corners {*}$corners
foreach corner $corners {
  set variable FLAT_[string toupper $corner]_LIBS
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set"
    exit 1
  }
  foreach lib $::env($variable) {
    require_file $lib "$corner library"
    read_liberty -corner $corner $lib
  }
}

# Netlists of both levels, the tile's last so that it replaces any empty
# module of the same name in the top's netlist
require_file $::env(FLAT_TILE_NETLIST) "tile netlist"
require_file $::env(FLAT_TOP_NETLIST) "top netlist"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design $top_module

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $tile_module} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
puts "linked $top_module with [llength $tiles] instances of $tile_module: [join $tiles {, }]"
if {[llength $tiles] != $tile_count} {
  puts "FAIL: expected $tile_count instances of $tile_module, found [llength $tiles]"
  exit 1
}

# Parasitics of the top and of each tile copy
foreach corner $corners {
  set corner_name [string toupper $corner]
  foreach level {TOP TILE} {
    set variable FLAT_SPEF_${level}_$corner_name
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      puts "FAIL: $variable is not set"
      exit 1
    }
    require_file $::env($variable) "[string tolower $level] parasitics at $corner"
  }
  read_spef -corner $corner $::env(FLAT_SPEF_TOP_$corner_name)
  foreach tile $tiles {
    read_spef -corner $corner -path $tile $::env(FLAT_SPEF_TILE_$corner_name)
  }
  puts "read parasitics at $corner for the top and [llength $tiles] tiles"
}

# Constraints and derates
require_file $::env(FLAT_SDC) "constraints"

# Read the constraints as after the clock tree. Constraints that take their
# port budgets from the mean clock arrival then count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "constraints $::env(FLAT_SDC), derates 0.95 early and 1.05 late"

# Drop the D and ENA checks of cells whose SE the case analysis holds high.
# The Liberty gives each of these checks an unconditioned copy beside the ones
# under !SE, and the timer keeps that copy, so shift mode would otherwise time
# functional inputs into flops that load only SI, and into open clock gates.
set scan_flops {}
set clock_gates {}
foreach pin [get_pins -hierarchical */SE] {
  if {[sta::pin_sim_logic_value $pin] ne "1"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match SDFH* $ref]} {
    lappend scan_flops $cell
  } elseif {[string match ICG* $ref]} {
    lappend clock_gates $cell
  } else {
    puts "FAIL: [get_full_name $pin] is held high on $ref, which is neither a scan flop nor a clock gate"
    exit 1
  }
}
if {[llength $scan_flops] > 0} {
  set_disable_timing -from CLK -to D $scan_flops
}
if {[llength $clock_gates] > 0} {
  set_disable_timing -from CLK -to ENA $clock_gates
}
puts "SE held high: D checks off on [llength $scan_flops] scan flops, ENA checks off on [llength $clock_gates] clock gates"

set time_unit_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# Every loaded net must carry parasitics
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
        $report -> unannotated unannotated_pins partial partial_pins]} {
  puts "FAIL: cannot read the parasitic annotation report:\n$report"
  exit 1
}
if {[llength $unannotated_pins] != $unannotated || [llength $partial_pins] != $partial} {
  puts "FAIL: the parasitic annotation report lists a different number of pins than it counts"
  exit 1
}

# Drivers of nets without loads need no parasitics
set missing {}
foreach name [concat $unannotated_pins $partial_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FAIL: cannot find $name from the parasitic annotation report"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr loads
    }
    foreach other [get_ports -quiet -of_objects $net -filter "direction == output"] {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend missing $name
  }
}
puts "parasitics: [llength $missing] loaded drivers without them ($unannotated unannotated, $partial in part)"
if {[llength $missing] > 0} {
  puts "FAIL: parasitics are missing at [join [lrange $missing 0 19] {, }]"
  exit 1
}

# Hold every clock that the constraints define to the level's locked period
# of the mode. FLAT_LOCKED_PERIODS lists clock names or patterns, each with
# its period in ps, names before patterns.
proc check_locked_periods {mode} {
  foreach name {FLAT_LOCKED_PERIODS FLAT_LIMITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL: $name is not set"
      exit 1
    }
  }
  set locked $::env(FLAT_LOCKED_PERIODS)
  set limits $::env(FLAT_LIMITS)
  set failed 0
  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    puts "FAIL: $::env(FLAT_SDC) defines no clock"
    exit 1
  }
  foreach clock $clocks {
    set name [get_name $clock]
    set period [expr {[get_property $clock period] * $::time_unit_ps}]
    set wanted ""
    foreach {pattern value} $locked {
      if {[string match $pattern $name]} {
        set wanted $value
        break
      }
    }
    if {$wanted eq ""} {
      puts [format "FAIL  %s clock %s period %.1f ps, and %s locks none for it" $mode $name $period $limits]
      set failed 1
    } elseif {abs($period - $wanted) > 0.01} {
      puts [format "FAIL  %s clock %s period %.1f ps, locked %.1f ps" $mode $name $period $wanted]
      set failed 1
    } else {
      puts [format "ok    %s clock %s period %.1f ps, locked %.1f ps" $mode $name $period $wanted]
    }
  }

  # Each clock that the limits name must be defined
  foreach {pattern value} $locked {
    if {![regexp {[*?\[]} $pattern] && [get_clocks -quiet $pattern] eq ""} {
      puts [format "FAIL  %s clock %s is locked at %.1f ps and not defined by %s" $mode $pattern $value $::env(FLAT_SDC)]
      set failed 1
    }
  }
  if {$failed} {
    puts "clock periods: FAIL, $::env(FLAT_SDC) does not hold the periods that $limits locks in mode $mode"
    exit 1
  }
  puts "clock periods: those of $limits in mode $mode"
}
