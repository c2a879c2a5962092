# Stage report

# Count cells by kind; taps, fill and decaps are not cells of the design
set counts [dict create cells 0 flops 0 clock_gates 0 slvt 0 lvt 0 rvt 0]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match SDFH* $name] || [string match DFF* $name]} {
        dict incr counts flops
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_L  { dict incr counts lvt }
        *_ASAP7_75t_R  { dict incr counts rvt }
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "report: cells %d (flops %d, clock gates %d), cell area %.1f um2, core %.1f um2" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_gates] $cell_area $core_area]
puts [format "report: LVT %d, RVT %d, SLVT %d (%.1f %% of cells)" \
    [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
report_design_area

# Worst setup path at the slow corner
puts [format "report: worst setup slack (slow) %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
set path_end [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
if {$path_end ne ""} {
    set depth 0
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [$pin is_driver]} {
            incr depth
        }
    }
    puts "report: worst path from [get_full_name [$path_end startpoint]] to [get_full_name [$path_end endpoint]], $depth cells"
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout} -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
