# Top scan flop swap

# Every flop of the top's own logic becomes its scan twin under the same
# name. The SRAMs and tiles are sequential blocks with their own views and
# stay as they are. SE goes to scan_en, SI stays open for the stitch.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the netlist has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} {
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
        error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

    # Keep the name and the nets, then replace the cell
    set instance_name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    foreach {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
