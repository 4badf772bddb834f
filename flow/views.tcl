# Hand-off views of one corner or mode

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set layout $::env(VIEWS_LAYOUT)

# Write the scan shift constraints with both corners loaded
# The port budgets take their reference pins from the final clock tree, as the functional
# constraints of the final layout do, so the shift mode is read on the layout and written out flat.
if {$::env(VIEW_CORNER) eq "shift"} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
    }
    read_db $layout.odb
    foreach corner {slow fast} { read_spef -corner $corner $layout.spef }
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/pimc_shift.sdc
    write_sdc -no_timestamp $views/pimc_shift.sdc
    puts "views: wrote $views/pimc_shift.sdc"
    exit
}

# Read the final layout with the libraries of this corner only
# With both corners in one session, the fast view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $layout.odb
read_sdc $work/timing_views.sdc
set_propagated_clock [all_clocks]
read_spef $layout.spef

# Leave the source latency out of the model, which starts at the clock ports
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pimc_$corner $views/pimc_$corner.lib
puts "views: wrote $views/pimc_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pimc.lef
    puts "views: wrote $views/pimc.lef"
}
