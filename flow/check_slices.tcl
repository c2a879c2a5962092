# Slice site check

# Every register that the slice script placed must still stand within 2 um of
# its site, with a scan flop master.
set limit 2.0
set sites_file $results_dir/slices.tsv
if {![file exists $sites_file]} {
    error "slice check: $sites_file is missing"
}
set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict set registers $name $inst
}

set channel [open $sites_file]
gets $channel
set checked 0
set failed 0
set worst 0.0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name x y
    if {![dict exists $registers $name]} {
        puts "slice check: $name is gone"
        incr failed
        continue
    }
    set inst [dict get $registers $name]
    lassign [$inst getLocation] left bottom
    set distance [expr {hypot([ord::dbu_to_microns $left] - $x, [ord::dbu_to_microns $bottom] - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit || ![string match SDFH* [[$inst getMaster] getName]]} {
        puts [format "slice check: %s at %.2f um from its site, as %s" $name $distance [[$inst getMaster] getName]]
        incr failed
    }
    incr checked
}
close $channel
puts [format "slice check: %d registers, %d off their sites, largest distance %.2f um" $checked $failed $worst]
if {$checked == 0 || $failed > 0} {
    error "slice check failed"
}
