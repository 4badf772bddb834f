# Timing report of a placed or routed stage

# Read both corners, the stage and its constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set stage [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $stage
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pimc_func.sdc"}]
set tree [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set ::clock_tree_built $tree
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} { set_wire_rc -clock -layer M5 }
set wires "global route"
if {[catch {estimate_parasitics -global_routing}]} {
    set wires placement
    estimate_parasitics -placement
}
puts "timing: $sdc on $stage, clocks [expr {$tree ? "propagated" : "ideal"}], wires from $wires"

# Report the summary
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
foreach corner {slow fast} {
    puts [format "timing: corner %s setup WNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
        [sta::total_negative_slack -min -corner $corner]]
}
if {$tree} {
    foreach clock {clk aclk} {
        report_clock_skew -clock $clock -setup
        report_clock_latency -clock $clock
    }
}
foreach clock {clk aclk} {
    set paths [find_timing_paths -path_group $clock -group_path_count 1]
    if {[llength $paths]} {
        puts [format "timing: group %s worst setup slack %.1f ps" $clock [get_property [lindex $paths 0] slack]]
    }
}

# Count failing endpoints by the units at their two ends
proc unit {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
    return "ports"
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack] }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
    puts [format "timing: failing %-36s %6d endpoints, worst %.1f ps" $key {*}$value]
}

# Write the worst paths in full
set out [expr {[info exists ::env(TIMING_REPORT)] ? $::env(TIMING_REPORT) : "$::env(REPORTS_DIR)/timing_paths.txt"}]
report_checks -path_delay max -path_group clk -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $out
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out
puts "timing: worst paths in $out"
