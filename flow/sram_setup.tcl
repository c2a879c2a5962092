# Setup slack at the SRAMs' input pins of a routed top, at the slow corner
# alone, in one mode's constraints

source [file join [file dirname [info script]] top_setup.tcl]
set sdc_file $env(TIMING_SDC)

# The slow corner only, as the sign-off times it
proc read_timing_libraries {} {
    set lib_dir $::platform_dir/lib/NLDM
    define_corners slow
    foreach flavor {L R SL} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}VT_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}VT_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
    read_liberty [dict get $::tile_libs slow]
}

load_checkpoint 6_final 1 0
read_spef $results_dir/6_final_slow.spef
read_constraints
set_propagated_clock [all_clocks]
puts "sram setup: $results_dir/6_final.odb, constraints $sdc_file"

# Every data, address and enable pin of every SRAM
set pins {}
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    incr srams
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && ![regexp {/[rw]clk$} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
}
if {$srams != 12} {
    error "sram setup: $srams SRAMs, not 12"
}

# Worst setup path to each pin, grouped by the pin's name without its index
set worst [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [$path endpoint]]
    regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {} group
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $pin]
    }
    incr count
}
if {$count == 0} {
    error "sram setup: no setup path to the SRAMs' pins"
}
set output [open $env(SRAM_SETUP_REPORT) w]
puts $output "pins\tworst_slack_ps\tpin"
set all {}
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] slack pin
    puts $output [format "%s\t%.1f\t%s" $group $slack $pin]
    lappend all [list $slack $pin]
}
close $output
lassign [lindex [lsort -real -index 0 $all] 0] slack pin
puts [format "sram setup: %d of %d input pins of 12 SRAMs have a setup path, worst %.1f ps at %s" $count [llength $pins] $slack $pin]
report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded -digits 1
