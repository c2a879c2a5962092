# Core clock skew across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]

if {[llength $corners] != 1} {
  puts "FAIL: give one corner in FLAT_CORNERS, because pin arrivals are read over all loaded corners"
  exit 1
}

# Clock periods
check_locked_periods [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]

set limit_ps 100.0
set clock_names [expr {[info exists ::env(SKEW_CLOCKS)] ? $::env(SKEW_CLOCKS) : "clk axi_clk"}]

# Measure the tree itself, so the derates of the timing checks are taken off
unset_timing_derate

foreach name $clock_names {
  if {[get_clocks -quiet $name] eq ""} {
    puts "FAIL: clock $name is not defined by $::env(FLAT_SDC)"
    exit 1
  }
}

# Rising clock arrival at every register clock pin but the clock gates'
# Skew is the latest late arrival less the earliest early one, as the clock latency report counts it.
set latest -1e30
set earliest 1e30

# Leave out the divider that makes axi_clk: its output is a clock, and its own
# clock is taken early on purpose so that the axi_clk registers line up with
# the clk registers. Every register that it clocks is counted.
set clock_sources [expr {[info exists ::env(SKEW_CLOCK_SOURCES)] ? $::env(SKEW_CLOCK_SOURCES) : "u_clock_reset.axi_divider_q*"}]
set sources 0
array set group_min {}
array set group_max {}
set counted 0
set gates 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_clock_gate]} {
    incr gates
    continue
  }
  set source 0
  foreach pattern $clock_sources {
    if {[string match $pattern [get_full_name $instance]]} {
      set source 1
    }
  }
  if {$source} {
    puts "left out as the source of a clock: [get_full_name $pin]"
    incr sources
    continue
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  set wanted 0
  foreach name $names {
    if {[lsearch -exact $clock_names $name] >= 0} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set full_name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
      puts "FAIL: no clock arrival at $full_name"
      exit 1
    }
  }
  set late [expr {$late * $time_unit_ps}]
  set early [expr {$early * $time_unit_ps}]
  incr counted
  if {$late > $latest} {
    set latest $late
    set latest_pin $full_name
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin $full_name
  }

  # Group by tile instance and clock for the report
  set group "top"
  foreach tile $tiles {
    if {[string first "$tile/" $full_name] == 0} {
      set group $tile
      break
    }
  }
  set group "$group [lindex $names 0]"
  if {![info exists group_min($group)] || $early < $group_min($group)} {
    set group_min($group) $early
  }
  if {![info exists group_max($group)] || $late > $group_max($group)} {
    set group_max($group) $late
  }
}

if {[llength $clock_sources] > 0 && $sources == 0} {
  puts "FAIL: no register matches the clock sources $clock_sources"
  exit 1
}
if {$counted == 0} {
  puts "FAIL: no register clock pin on [join $clock_names {, }]"
  exit 1
}

foreach group [lsort -dictionary [array names group_min]] {
  puts [format "  %-18s arrival %7.1f to %7.1f ps" $group $group_min($group) $group_max($group)]
}
set skew [expr {$latest - $earliest}]
set corner [lindex $corners 0]
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest %.1f ps at %s" $latest $latest_pin]
if {$skew > $limit_ps} {
  puts [format "FAIL  %s skew %.1f ps over %d clock pins (limit %.0f ps, %d clock gates left out)" \
    $corner $skew $counted $limit_ps $gates]
  exit 1
}
puts [format "ok    %s skew %.1f ps over %d clock pins (limit %.0f ps, %d clock gates left out)" \
  $corner $skew $counted $limit_ps $gates]
