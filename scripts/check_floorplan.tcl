# Floorplan and scan check of the placed design

set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::failures 0
puts "check: $placed"

proc fail {text} {
    incr ::failures
    puts "FAIL: $text"
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Die shape
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {$die_width / $die_height}]
puts [format "check: die %.3f x %.3f um, ratio %.4f, core %.1f um2" $die_width $die_height $ratio $core_area]
if {abs($ratio - 1.2) > 0.01} { fail [format "die ratio %.4f is not 1.2:1" $ratio] }

# Utilization at the start and now
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set starting [expr {($::env(SYNTH_CELL_AREA) + $macro_area) / $core_area}]
set placed_share [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check: utilization %.1f%% at the start (synthesis %.1f um2, macros %.1f um2), %.1f%% placed (cells %.1f um2)" \
    [expr {100 * $starting}] $::env(SYNTH_CELL_AREA) $macro_area [expr {100 * $placed_share}] $cell_area]
if {abs($starting - 0.46) > 0.005} { fail [format "starting utilization %.1f%% is not 46%%" [expr {100 * $starting}]] }
if {$placed_share > 0.60} { fail [format "placed utilization %.1f%% is over 60%%" [expr {100 * $placed_share}]] }

# Share of SLVT cells
set flavours {}
set counted 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr counted
    }
}
set slvt [expr {[dict exists $flavours SL] ? 100.0 * [dict get $flavours SL] / $counted : 0.0}]
puts [format "check: %d cells by threshold %s, SLVT %.1f%%" $counted $flavours $slvt]
if {$slvt > 35.0} { fail [format "SLVT is %.1f%% of the cells, over 35%%" $slvt] }

# Macros: count, place, orientation, pin side, edge, channels and keep-outs
set core_centre [expr {[um [expr {[$core xMin] + [$core xMax]}]] / 2.0}]
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    if {$master eq "fakeregfile_64x64" && [string match $::env(UNIT_PREFIX)u_tx_capture* $name]} {
        set role history
        set facing east
    } elseif {$master eq "fakeregfile_64x64" && [string match $::env(UNIT_PREFIX)u_datapath* $name]} {
        set role covariance
        set facing [expr {$x < $core_centre ? "east" : "west"}]
    } elseif {$master eq "fakeram7_64x256" && [string match $::env(UNIT_PREFIX)u_datapath* $name]} {
        set role weights
        set facing west
    } elseif {$master eq "fakeram7_64x21" && [string match $::env(UNIT_PREFIX)u_select* $name]} {
        set role dictionary
        set facing west
    } else {
        fail "macro $name ($master) has no place in the floorplan"
        continue
    }
    lappend macros $inst
    set orient [$inst getOrient]
    set side [pin_side $inst]
    set top_gap [um [expr {[$core yMax] - [$box yMax]}]]
    set bottom_gap [um [expr {[$box yMin] - [$core yMin]}]]
    set row [expr {$top_gap < $bottom_gap ? "north" : "south"}]
    puts [format "check: macro %-12s %-42s %-4s pins %-4s %s row" $role $name $orient $side $row]
    if {$side ne $facing} { fail "$name has its pins on the $side, not the $facing" }
    if {min($top_gap, $bottom_gap) > 0.05} { fail "$name is not flush with the core edge" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {![$core contains [$box getBox]]} { fail "$name lies outside the core" }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % [[ord::get_db_tech] getManufacturingGrid]} { fail "$name is off the manufacturing grid" }
    }
}
if {[llength $macros] != 10} { fail "[llength $macros] macros found, 10 expected" }

# Channels between macros of one row
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$dx < 0 && $dy < 0} { fail "[$first getName] overlaps [$second getName]" }
        if {$dy < 0 && $dx >= 0 && [um $dx] < 10.0} {
            fail [format "channel of %.2f um between %s and %s" [um $dx] [$first getName] [$second getName]]
        }
    }
}

# Keep cells out of the macro halos
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
            [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies in the keep-out of [$macro getName]" }
        }
    }
}
puts "check: $intruders cells in macro keep-outs"

# Pin edges
proc pin_edge {bterm die} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return left }
            if {[$box xMax] >= [$die xMax]} { return right }
            if {[$box yMin] <= [$die yMin]} { return bottom }
            if {[$box yMax] >= [$die yMax]} { return top }
        }
    }
    return none
}
set pin_rules {
    {tx_*} left {rx_*} left {co_*} right {s_axi_*} top irq top
    clk bottom aclk bottom rst_n bottom aresetn bottom {scan_*} bottom
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern edge} $pin_rules {
        if {[string match $pattern $name]} { set want $edge; break }
    }
    set edge [pin_edge $bterm $die]
    if {$edge ne $want} {
        incr misplaced
        fail "pin $name is on the $edge edge, not the $want"
    }
    if {$name in {clk aclk}} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
        if {abs($offset) > 5.0} { fail [format "clock pin %s is %.1f um from the middle of the south edge" $name $offset] }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 2 || $level > 7} { fail "pin $name is on [[$box getTechLayer] getName]" }
        }
    }
}
puts "check: [llength [$block getBTerms]] pins, $misplaced off their edge"

# Scan chains: trace each from its input port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
# Find the scan inputs, lockup latches and scan outputs that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst $inverted]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set flip [regexp {^(INV|CKINV)} $master]
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $found
}
# Scan flops, and the reset synchronizers kept off the chains
# The core's synchronizer has three flops and the bus side's two. Each must stay a plain flop, so that
# no chain ends on a first stage, and finding fewer means that the swap's rule no longer names them.
set scan_flops 0
set other_flops {}
set sync_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {(^|\.)u_(core|bus)_reset\.stages\\?\[[0-9]+\\?\]} $name]} {
        lappend sync_flops $name
        if {![regexp {^DFF} $master]} { fail "synchronizer flop $name is a $master, not a plain flop" }
        if {[string match SDFH* $master]} { incr scan_flops }
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL)} $master]} {
        lappend other_flops $name
    }
}
puts "check: [llength $sync_flops] reset synchronizer flops: [join [lsort $sync_flops] {, }]"
if {[llength $sync_flops] != 5} { fail "[llength $sync_flops] reset synchronizer flops found, not 5" }
foreach name [lrange $other_flops 0 4] { fail "flop $name is not a scan flop" }
set chain_count $::env(SCAN_CHAINS)
if {$chain_count != 8} { fail "the flow sets $chain_count scan chains, not 8" }
set lengths {}
set stitched 0
set aclk_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
    set net [$port getNet]
    set length 0
    set domain clk
    set latched 0
    set seen {}
    set end ""
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            fail "chain $chain reaches [llength $next] scan loads from [$net getName]"
            break
        }
        lassign [lindex $next 0] kind object inverted
        if {$inverted} { fail "chain $chain is inverted by buffering at [$net getName]" }
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $seen [$object getName]]} { fail "chain $chain loops at [$object getName]"; break }
        dict set seen [$object getName] 1
        if {$kind eq "latch"} {
            set latched 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        set clock [clock_port [[$object findITerm CLK] getNet]]
        if {$clock ne $domain && !$latched} { fail "chain $chain passes from $domain to $clock without a lockup latch" }
        set latched 0
        set domain $clock
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$end', not at scan_out\[$chain\]" }
    if {$domain eq "aclk"} { lappend aclk_ends $chain }
    lappend lengths $length
    incr stitched $length
}
puts "check: scan chains of $lengths flops, $stitched of $scan_flops scan flops stitched"

# Chains that end on aclk, as the shift constraints name them
# The shift constraints time each chain output against the clock that ends the chain.
set shift_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints pimc_shift.sdc]
set file [open $shift_sdc]
set design [[ord::get_db_block] getName]
set named [regexp -line -inline "^\\s*$design\\s+\\{(\[0-9 \]*)\\}" [read $file]]
close $file
if {![llength $named]} {
    fail "$shift_sdc names no chains ending on aclk for $design"
} else {
    set named [lsort -integer [lindex $named 1]]
    puts "check: chains ending on aclk: [expr {[llength $aclk_ends] ? $aclk_ends : "none"}], shift constraints name [expr {[llength $named] ? $named : "none"}]"
    if {$named ne $aclk_ends} { fail "the shift constraints name chains $named as ending on aclk, the layout $aclk_ends" }
}
if {$stitched != $scan_flops} { fail "[expr {$scan_flops - $stitched}] scan flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan chains differ by more than one flop"
}

# Scan enable reaches every scan flop through buffers alone
set unreached 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { set net "NULL"; break }
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [lindex [lmap b [$net getBTerms] { $b getName }] 0] ne "scan_en" || $inversions % 2} {
        incr unreached
        if {$unreached <= 5} { fail "scan enable does not reach [$inst getName] through buffers" }
    }
}

# Routing layers
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
set supply_layers {}

# Find the row ends that face a macro, where M3 straps tie the rails to M8
set core [$block getCoreArea]
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} { dict set row_ends [$box xMin] 1 }
    if {[$box xMax] < [$core xMax]} { dict set row_ends [$box xMax] 1 }
}
set end_reach [expr {round(0.2 * $dbu)}]
set row_end_straps 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            set layer [[$box getTechLayer] getName]
            dict incr supply_layers $layer
            if {$layer in {M1 M2 M8 M9}} continue
            set inside 0
            set margin [expr {round(0.5 * $dbu)}]
            foreach macro $macros {
                set outline [$macro getBBox]
                if {[$box xMin] >= [$outline xMin] - $margin && [$box xMax] <= [$outline xMax] + $margin &&
                    [$box yMin] >= [$outline yMin] - $margin && [$box yMax] <= [$outline yMax] + $margin} {
                    set inside 1
                }
            }
            set at_row_end 0
            foreach x [dict keys $row_ends] {
                if {[$box xMin] >= $x - $end_reach && [$box xMax] <= $x + $end_reach} { set at_row_end 1 }
            }
            if {$layer eq "M3" && $at_row_end} {
                incr row_end_straps
                continue
            }
            # A macro strap may run on to the M8 strap that straddles the macro's edge
            if {!($layer eq "M5" && $inside)} {
                fail [format "supply wire on %s outside the macro grids at %.3f %.3f" $layer [um [$box xMin]] [um [$box yMin]]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
}
puts "check: supply wires by layer: $supply_layers, $row_end_straps M3 straps at row ends beside macros"

# Supply pins of every instance
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supply
            if {$open_supply <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "power grid of $net: $message" }
}
puts "check: $open_supply supply pins unconnected"

# Placement legality
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
if {$unplaced} { fail "$unplaced instances are not placed" }
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }

if {$::failures} {
    puts "check_floorplan: FAIL ($::failures findings)"
} else {
    puts "check_floorplan: PASS"
}
