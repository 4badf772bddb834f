# Hand-off views of one corner or mode

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set layout $::env(VIEWS_LAYOUT)
set design $::env(DESIGN_NAME)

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
    write_sdc -no_timestamp $views/${design}_shift.sdc
    puts "views: wrote $views/${design}_shift.sdc"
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
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $work/${design}_bloated.lef

    # Collect the pin shapes of each layer, widened by the layer's spacing
    # The bloated abstract obstructs each used layer over the whole outline, pins included, so the
    # chip could not reach the M9 supply straps or the M4 and M5 signal pins. Each obstruction is
    # cut back to leave every pin of its layer clear by that layer's minimum spacing.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set clearances {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set name [$layer getName]
                set shape [odb::bloatSet [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                    [$layer getSpacing]]
                if {[dict exists $clearances $name]} { set shape [odb::orSet [dict get $clearances $name] $shape] }
                dict set clearances $name $shape
            }
        }
    }

    # Cut the obstruction of each pin layer
    set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set cut {}
    dict for {name clearance} $clearances {
        set rects {}
        foreach rect [odb::getRectangles [odb::subtractSet $outline $clearance]] {
            lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double([$rect xMin] - [$die xMin]) / $dbu}] [expr {double([$rect yMin] - [$die yMin]) / $dbu}] \
                [expr {double([$rect xMax] - [$die xMin]) / $dbu}] [expr {double([$rect yMax] - [$die yMin]) / $dbu}]]
        }
        dict set cut $name $rects
    }

    # Rewrite the obstruction rectangles of those layers
    set source [open $work/${design}_bloated.lef]
    set target [open $views/$design.lef w]
    set in_obs 0
    set skipping 0
    set rewritten {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            puts $target $line
            set skipping [dict exists $cut $name]
            if {$skipping} {
                puts $target [join [dict get $cut $name] \n]
                lappend rewritten $name
                puts "views: obstruction on $name cut around its pins into [llength [dict get $cut $name]] rectangles"
            }
            continue
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skipping 0
        }
        if {$skipping && [regexp {^\s*RECT\s} $line]} continue
        puts $target $line
    }
    close $source
    close $target
    if {[llength $rewritten] != [dict size $cut]} {
        error "views: the abstract obstructs only [join $rewritten {, }] of the pin layers [join [dict keys $cut] {, }]"
    }
    puts "views: wrote $views/$design.lef"
}
