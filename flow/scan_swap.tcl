# Scan flop swap

# Replace each plain flop by its scan twin under the same name. Both store the complement of their
# data on QN, so D, CLK and QN carry over and the function stays the same while scan_en is low.
# The masters differ in their pins, so the instance is made anew rather than swapped.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    # Keep the reset synchronizers off the chains, so that no chain ends on a first stage
    if {[regexp {(^|\.)u_(core|bus)_reset\.stages\\?\[[0-9]+\\?\]} [$inst getName]]} {
        lappend kept "[$inst getName] ($master)"
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend kept "[$inst getName] ($master)" }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { utl::error FLW 911 "no scan twin for $master" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
puts "scan: [llength $kept] sequential cells left as they are"
foreach line [lsort $kept] { puts "scan:   $line" }
