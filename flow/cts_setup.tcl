# Clock tree settings

# Price clock wires on M5, where the tree is routed, in place of the platform's estimate
set_wire_rc -clock -layer M5

# Move each clock gate to the middle of the registers that it clocks
# The placer leaves a gate near the logic of its enable, which can lie far from its bank, and the
# tree then runs a long gated branch back to the bank. Where CLOCK_GATES_AT_BANKS is set, the gate
# moves to its bank, so that the tree reaches each bank once.
if {[info exists ::env(CLOCK_GATES_AT_BANKS)] && $::env(CLOCK_GATES_AT_BANKS)} {
    set block [ord::get_db_block]
    set moved 0
    set distance 0.0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {!$count} continue
        set box [$inst getBBox]
        set x [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}]
        set y [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
        set distance [expr {$distance + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        $inst setLocation $x $y
        incr moved
    }
    detailed_placement
    puts [format "cts_setup: %d clock gates moved to their registers, %.0f um in all" $moved \
        [expr {$distance / [$block getDbUnitsPerMicron]}]]
}
