# Clock tree

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 3_place

# Build the tree from LVT buffers. The skew bound keeps the port registers
# within 30 ps of the mean arrival, which the port budgets count from.
estimate_parasitics -placement
set tree_options [expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew {*}$tree_options
set_propagated_clock [all_clocks]

# Read the constraints again against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Swap the hold cells for hold buffers of the same Vt. Their delay is within a
# few percent of BUFx2's at every corner for about 40 % less power, and hold is
# repaired again after, because a chain of them is a little faster.
if {[info exists hold_cell_swap]} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]] &&
            [regexp {^BUFx(2|4)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
            $inst swapMaster [[ord::get_db] findMaster ${hold_cell_swap}_ASAP7_75t_$flavor]
            incr swapped
        }
    }
    puts "cts: $swapped hold cells swapped to $hold_cell_swap"
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
source $flow_dir/report_stage.tcl
source $flow_dir/check_slices.tcl
save_checkpoint 4_cts
