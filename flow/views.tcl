# Hand-off views of one corner

# Read the final layout with the libraries of this corner only
# With both corners in one session, the fast view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
if {$corner eq "slow"} {
    set libraries $::env(SLOW_LIB_FILES)
} else {
    set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries { read_liberty $library }
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $views/pimc_views.sdc
set_propagated_clock [all_clocks]
read_spef $views/pimc.spef

# Leave the source latency out of the model, which starts at the clock ports
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pimc_$corner $views/pimc_$corner.lib
puts "views: wrote $views/pimc_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pimc.lef
    puts "views: wrote $views/pimc.lef"
}
