# Port slack of the top by interface

foreach name {PORTS_NETLIST PORTS_SDC PORTS_SLOW_LIBS PORTS_FAST_LIBS PORTS_SPEF_SLOW PORTS_SPEF_FAST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

proc require_file {path what} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL: $what $path is missing or empty"
    exit 1
  }
}

# Read the libraries of each corner, the tile's Liberty view among them
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(PORTS_[string toupper $corner]_LIBS) {
    require_file $lib "$corner library"
    read_liberty -corner $corner $lib
  }
}

# Read the top's netlist and its parasitics
require_file $::env(PORTS_NETLIST) "top netlist"
read_verilog $::env(PORTS_NETLIST)
link_design rxdsp_top
foreach corner {slow fast} {
  set spef $::env(PORTS_SPEF_[string toupper $corner])
  require_file $spef "parasitics at $corner"
  read_spef -corner $corner $spef
}

# Read the constraints as after the clock tree, as sign-off does
require_file $::env(PORTS_SDC) "constraints"
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
set time_unit_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
puts "ports: timed the top with $::env(PORTS_SDC)"

# Worst slack of the paths from or to one port group at one corner
proc group_slack {direction ports kind corner} {
  set paths [find_timing_paths -$direction $ports -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack] * $::time_unit_ps}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set groups {
  adc      from {adc_data[*] adc_valid}
  fec      to   {fec_data[*] fec_valid}
  pass_in  from {dac_in_data[*] dac_in_valid}
  pass_out to   {dac_out_data[*] dac_out_valid}
  axi_in   from {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                 s_axi_araddr[*] s_axi_arvalid s_axi_rready}
  axi_out  to   {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                 s_axi_rresp[*] s_axi_rvalid}
  phase    from {axi_clk_phase}
  scan_in  from {scan_in[*]}
  scan_out to   {scan_out[*]}
  resets   from {rst_n axi_rst_n}
}

# Report setup at the slow corner and hold at the fast corner
set reported 0
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    puts "FAIL: no port matches $patterns"
    exit 1
  }
  foreach {kind corner check} {max slow setup min fast hold} {
    set result [group_slack $direction $ports $kind $corner]
    if {$result eq ""} {
      puts [format "ports: %-8s %-5s %-4s untimed" $group $check $corner]
      continue
    }
    lassign $result slack start end
    puts [format "ports: %-8s %-5s %-4s %8.1f ps  %s to %s" $group $check $corner $slack $start $end]
    incr reported
  }
}
if {$reported == 0} {
  puts "FAIL: no port path was timed"
  exit 1
}
