# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Read the constraints as sign-off reads them, with the port delays on the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Bar the weak cells and the clock inverters
source $::env(FLOW_SCRIPTS)/repair_cells.tcl

# Extract the routed wires and annotate both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

# Print the worst slack of each corner and count the failing endpoints
proc report_slack {label} {
    set failing 0
    foreach corner $::env(CORNERS) {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts [format "eco: %s corner %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $corner $setup [sta::total_negative_slack -max -corner $corner] \
            $hold [sta::total_negative_slack -min -corner $corner]]
        if {$setup < 0 || $hold < 0} { incr failing }
    }
    return $failing
}

# Record each instance's master and place
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Find ports that meet logic with no buffer or inverter between
# Timing repair after placement can remove a port's buffer as it would any other.
proc unbuffered_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} { continue }
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

extract_routed 5_4_eco_before
set corners_failing [report_slack "routed"]
set ports [unbuffered_ports]
puts "eco: [llength $ports] ports with no buffer"

if {$corners_failing == 0 && [llength $ports] == 0} {
    puts "eco: nothing to repair"
} else {
    set before [snapshot]
    remove_fillers
    global_route -start_incremental

    # Buffer the ports, after the port on an input and before it on an output
    foreach net $ports {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_net
        puts "eco: buffered port net [$net getName]"
    }

    # Repair on the extracted wires, then legalize the changed cells only
    if {$corners_failing} {
        repair_timing_helper
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Take the wires off every net whose pins were added, resized or moved
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

    # Fill the rows again and join the new cells to the supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    extract_routed 5_4_eco
    set corners_failing [report_slack "after repair"]
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco: done, $corners_failing corners with failing endpoints, [llength [unbuffered_ports]] ports with no buffer"
