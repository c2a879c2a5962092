# Flat worst paths by class

source [file join [file dirname [info script]] flat_load.tcl]

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
if {![info exists ::env(FLAT_CLASSES_OUT)] || $::env(FLAT_CLASSES_OUT) eq ""} {
  puts "FAIL: FLAT_CLASSES_OUT is not set"
  exit 1
}
if {[llength $corners] != 1} {
  puts "FAIL: give one corner in FLAT_CORNERS"
  exit 1
}
set corner [lindex $corners 0]
set side [expr {$corner eq "slow" ? "max" : "min"}]

proc tile_of {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return ""
}

# Split startpoints and endpoints between the tiles and the top
set tile_starts {}
set top_starts {}
foreach pin [all_registers -clock_pins] {
  if {[tile_of [get_full_name $pin]] ne ""} {
    lappend tile_starts $pin
  } else {
    lappend top_starts $pin
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend top_starts $port
  }
}
set tile_ends {}
set top_ends [all_outputs]
foreach pin [concat [all_registers -data_pins] [get_pins -hierarchical */ENA]] {
  if {[tile_of [get_full_name $pin]] ne ""} {
    lappend tile_ends $pin
  } else {
    lappend top_ends $pin
  }
}
puts "startpoints: [llength $tile_starts] in tiles, [llength $top_starts] at the top"
puts "endpoints: [llength $tile_ends] in tiles, [llength $top_ends] at the top"

# Data pins of a path from its start on, leaf pins only
proc data_pins {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start [lsearch -exact $pins [$path_end startpoint]]
  return [lrange $pins $start end]
}

# The tile port whose net a pin is on, or nothing. The flow names a port's
# net after the port, on both sides of the port buffer.
proc tile_port {pin tile} {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[string first "$tile/" $net] != 0} {
    return ""
  }
  set port [get_pins -quiet [string map {[ \\[ ] \\]} $net]]
  if {$port eq "" || ![get_property $port is_hierarchical]} {
    return ""
  }
  return $net
}

# Worst path of each class, with the tile ports it crosses
set out [open $::env(FLAT_CLASSES_OUT) w]
puts $out "class\tslack_ps\tstartpoint\tendpoint\texit_port\tentry_port"
set tile_inputs [get_pins -hierarchical u_tile_*/* -filter "direction == input"]
set found {}
foreach {class starts through ends} [list inside $tile_starts {} $tile_ends \
                                          tile_to_tile $tile_starts $tile_inputs $tile_ends \
                                          tile_to_top $tile_starts {} $top_ends \
                                          top_to_tile $top_starts {} $tile_ends \
                                          top_only $top_starts {} $top_ends] {
  set options [list -from $starts -to $ends]
  if {$through ne ""} {
    lappend options -through $through
  }
  foreach path_end [find_timing_paths -path_delay $side -corner $corner {*}$options \
                      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    set from_tile [tile_of $start]
    set to_tile [tile_of $end]
    set row_class $class
    if {$class eq "inside" && $from_tile ne $to_tile} {
      set row_class tile_to_tile
    }
    if {[dict exists $found $row_class]} {
      continue
    }

    # Ports where the path leaves its start's tile and enters its end's
    set exit_port ""
    set entry_port ""
    set pins [data_pins $path_end]
    if {$row_class ne "inside" && $from_tile ne ""} {
      foreach pin $pins {
        if {[get_property $pin direction] eq "output" && [tile_of [get_full_name $pin]] eq $from_tile} {
          set exit_port [tile_port $pin $from_tile]
          if {$exit_port ne ""} {
            break
          }
        }
      }
    }
    if {$row_class ne "inside" && $to_tile ne ""} {
      foreach pin [lreverse $pins] {
        if {[get_property $pin direction] eq "input" && [tile_of [get_full_name $pin]] eq $to_tile} {
          set entry_port [tile_port $pin $to_tile]
          if {$entry_port ne ""} {
            break
          }
        }
      }
    }
    if {($from_tile ne "" && $row_class ne "inside" && $exit_port eq "") ||
        ($to_tile ne "" && $row_class ne "inside" && $entry_port eq "")} {
      puts "FAIL: cannot find the tile ports on the path from $start to $end"
      exit 1
    }
    set slack_ps [sta::time_sta_ui [$path_end slack]]
    dict set found $row_class 1
    puts $out [join [list $row_class [format %.1f $slack_ps] $start $end $exit_port $entry_port] "\t"]
    puts [format "%-12s %8.1f ps  %s -> %s" $row_class $slack_ps $start $end]
    set route [list -from [$path_end startpoint]]
    foreach port [list $exit_port $entry_port] {
      if {$port ne ""} {
        lappend route -through [get_pins [string map {[ \\[ ] \\]} $port]]
      }
    }
    report_checks -path_delay $side -corner $corner {*}$route -to [$path_end endpoint] \
      -format full_clock_expanded -fields {input slew cap} -digits 2
  }
  if {![dict exists $found $class]} {
    puts "no constrained $class path in $mode at $corner"
  }
}
close $out
puts "flat_classes: wrote $::env(FLAT_CLASSES_OUT)"
