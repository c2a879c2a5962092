# Scan flop swap

# Each functional flop becomes its scan twin under the same name, on the same
# nets. SE goes to scan_en now and SI stays open until the chains are
# stitched. The twins have QN only, like the DFFHQN flops they replace.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the netlist has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [string match ICG* $name]} {
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
        error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan swap: no LEF master SDFHx${drive}_ASAP7_75t_$flavor"
    }

    # Record the old connections and location
    set instance_name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        lappend nets $term [[$inst findITerm $term] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]

    # Replace the instance
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    foreach {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
