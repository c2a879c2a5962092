# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set failed 0

# Clock periods
check_locked_periods $mode

# Setup and hold at every loaded corner
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side -corner $corner]
    if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
      puts "FAIL: $mode $corner: no constrained path gives a $check slack"
      exit 1
    }
    set slack_ps [expr {$slack * $time_unit_ps}]
    if {$slack_ps < 0} {
      puts [format "FAIL  %s %s worst %s slack %.1f ps" $mode $corner $check $slack_ps]
      report_checks -path_delay $side -corner $corner -group_path_count 1 -format full_clock_expanded
      set failed 1
    } else {
      puts [format "ok    %s %s worst %s slack %.1f ps" $mode $corner $check $slack_ps]
    }
  }
}

if {$failed} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
