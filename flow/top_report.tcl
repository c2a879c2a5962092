# Top stage report

# Count the top's own cells apart from the macros, taps and fill
set own_cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr own_cells
    if {[string match BUF* $name]} {
        incr buffers
    }
}
puts "report: top cells $own_cells without macros, taps and fill, $buffers of them buffers"

# Worst setup slack at the slow corner apart from the scan ports. In the
# layout constraints the scan ports carry a core-clock budget, which their
# paths along the whole spine cannot meet; they matter only in shift.
set worst ""
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    if {![string match scan_* $start] && ![string match scan_* $end] && ![string match */scan_* $end]} {
        set worst $path
        break
    }
}
if {$worst eq ""} {
    error "report: no timed path starts outside the scan ports"
}
puts [format "report: worst setup slack (slow) outside the scan ports %.1f ps, from %s to %s" \
    [expr {[$worst slack] * 1e12}] [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]

# Worst hold slack at the fast corner, scan paths included
puts [format "report: worst hold slack (fast) %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
