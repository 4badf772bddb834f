# Constraint check of the placed design

# Read the slow libraries and the placed design
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed
set sdc $::env(CHECK_SDC)
puts "check_constraints: $sdc on $placed"

# Note every query of the constraints that finds nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::all_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::all_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
read_sdc $sdc
foreach miss $::unmatched { puts "FAIL: the constraint query '$miss' matches nothing" }

# Check for endpoints, ports and clock pins without constraints
set clean [check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
    -multiple_clock -loops -generated_clocks]
if {!$clean} { puts "FAIL: check_setup found gaps in $sdc, listed above" }

if {$clean && ![llength $::unmatched]} {
    puts "check_constraints: PASS"
} else {
    puts "check_constraints: FAIL"
}
