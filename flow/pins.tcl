# Pin edges

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
set clearance 2.0

# Find the stretches of an edge that no macro row stands against
# A macro counts for an edge if it lies within 2 um of the core boundary there.
proc free_stretches {edge} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set edge_of_core [dict get [list left [$core xMin] right [$core xMax] bottom [$core yMin] top [$core yMax]] $edge]
    set along_y [expr {$edge in {left right}}]
    set length [expr {$along_y ? [[$block getDieArea] yMax] : [[$block getDieArea] xMax]}]
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set near [dict get [list left [$box xMin] right [$box xMax] bottom [$box yMin] top [$box yMax]] $edge]
        if {abs($near - $edge_of_core) > 2.0 * $dbu} continue
        lappend covered [expr {$along_y ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
    }
    set free {}
    set start 0
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {$low > $start} { lappend free [list [expr {$start / $dbu}] [expr {$low / $dbu}]] }
        set start [expr {max($start, $high)}]
    }
    if {$start < $length} { lappend free [list [expr {$start / $dbu}] [expr {$length / $dbu}]] }
    return $free
}

proc widest {stretches} {
    set best {}
    set best_length 0
    foreach stretch $stretches {
        lassign $stretch low high
        if {$high - $low > $best_length} {
            set best $stretch
            set best_length [expr {$high - $low}]
        }
    }
    return $best
}

proc region {edge stretch clearance} {
    lassign $stretch low high
    format "%s:%.3f-%.3f" $edge [expr {$low + $clearance}] [expr {$high - $clearance}]
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# Put samples in on the west edge, between the macro rows
set west [region left [widest [free_stretches left]] $clearance]
set_io_pin_constraint -pin_names [port_names {tx_valid tx_sample[*] rx_valid rx_sample[*]}] -region $west
puts "pins: samples in at $west"

# Put cancelled samples out on the east edge, between the weights and the dictionary
set east [region right [widest [free_stretches right]] $clearance]
set_io_pin_constraint -pin_names [port_names {co_valid co_sample[*]}] -region $east
puts "pins: cancelled samples out at $east"

# Put the bus and interrupt on the north edge, in its widest stretch between macros
set north [region top [widest [free_stretches top]] $clearance]
set_io_pin_constraint -pin_names [port_names {s_axi_* irq}] -region $north
puts "pins: bus and interrupt at $north"

# Put the clocks at the middle of the south edge, in the gap between the covariance banks
set middle [expr {$die_width / 2.0}]
set clocks [format "bottom:%.3f-%.3f" [expr {$middle - 3.0}] [expr {$middle + 3.0}]]
set_io_pin_constraint -pin_names [port_names {clk aclk}] -region $clocks
puts "pins: clocks at $clocks"

# Put resets and test on the south edge, east of the central gap
set south {}
foreach stretch [free_stretches bottom] {
    if {[lindex $stretch 0] > $middle} { lappend south $stretch }
}
set south [region bottom [widest $south] $clearance]
set_io_pin_constraint -pin_names [port_names {rst_n aresetn scan_*}] -region $south
puts "pins: resets and test at $south"
