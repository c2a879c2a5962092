# Placed design check

foreach name {PLACED_DEF PLACED_SDC PLACED_LEFS PLACED_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(PLACED_DEF) $::env(PLACED_SDC) $::env(PLACED_LEFS) $::env(PLACED_LIBS)] {
  if {![file readable $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
}
set supplies [expr {[info exists ::env(PLACED_SUPPLIES)] ? $::env(PLACED_SUPPLIES) : "VDD VSS"}]
set failures 0

# Views and the placed design
foreach lef $::env(PLACED_LEFS) {
  read_lef $lef
}
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
puts "placed_check: $::env(PLACED_DEF)"

# Count object queries in the constraints that find nothing
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [checked_COMMAND {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
foreach sdc $::env(PLACED_SDC) {
  set empty_queries {}
  read_sdc $sdc
  if {[llength $empty_queries] > 0} {
    puts "FAIL  constraints $sdc: [llength $empty_queries] queries match nothing"
    foreach query [lrange $empty_queries 0 19] {
      puts "      $query"
    }
    incr failures
  } else {
    puts "ok    constraints $sdc: every query matches"
  }
}

# Endpoints without a timing check
sta::with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set unconstrained 0
set names {}
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\[(WARNING|INFO) [A-Z]+-\d+\]} $line]} {
    puts "note  $line"
  } elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend names $name
  } else {
    puts "FAIL  cannot read this line of the setup check: $line"
    incr failures
  }
}
if {$unconstrained != [llength $names]} {
  puts "FAIL  the setup check counts $unconstrained unconstrained endpoints and lists [llength $names]"
  incr failures
} elseif {$unconstrained > 0} {
  puts "FAIL  $unconstrained unconstrained endpoints: [join [lrange $names 0 9] {, }]"
  incr failures
} else {
  puts "ok    no unconstrained endpoint"
}

# Legal placement of cells and macros
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  placement is not legal: $message"
  incr failures
} else {
  puts "ok    placement is legal"
}

# Supply nets in one piece and reaching every cell
foreach net $supplies {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  supply $net: $message"
    incr failures
  } else {
    puts "ok    supply $net is connected"
  }
}

if {$failures > 0} {
  puts "placed_check: FAIL, $failures checks"
  exit 1
}
puts "placed_check: PASS"
