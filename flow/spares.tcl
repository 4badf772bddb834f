# Spare cell islands

# The flow sources this file inside a procedure, so name the variables that the procedures share
global db dbu core_left core_bottom segments taps keepouts islands island_rows reach
global row_height site_width island_width island_height

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]

# Island contents: name, master, and the tie net that holds its inputs
# The kinds are those that a small logic change needs, in the drives and flavours that the design
# uses most. The first row holds the flop and the tie cells, which drive spare_NN_low and
# spare_NN_high; a metal-only change can take a freed input to either.
set island_rows {
    {
        flop SDFHx1_ASAP7_75t_R low
        tielo TIELOx1_ASAP7_75t_L {}
        tiehi TIEHIx1_ASAP7_75t_L {}
        inv_0 INVx1_ASAP7_75t_R low
        inv_1 INVx1_ASAP7_75t_R low
        buf BUFx2_ASAP7_75t_R low
        nand2 NAND2x1_ASAP7_75t_R high
    }
    {
        nor2 NOR2x1_ASAP7_75t_R low
        aoi21 AOI21x1_ASAP7_75t_R high
        oai21 OAI21x1_ASAP7_75t_R low
        aoi22 AOI22x1_ASAP7_75t_R high
        oai22 OAI22x1_ASAP7_75t_R low
        xor2 XOR2x2_ASAP7_75t_R low
        ao22 AO22x1_ASAP7_75t_R high
    }
}

foreach row_cells $island_rows {
    foreach {kind master_name tie} $row_cells {
        if {[$db findMaster $master_name] eq "NULL"} { utl::error FLW 942 "no master $master_name" }
    }
}

# Footprint of an island: two rows, wide enough for its cells and two tap cells
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set island_width [expr {70 * $site_width}]
set island_height [expr {2 * $row_height}]

# Reach that the islands are laid out for
# The project's own check holds every site to 20 um; the layout aims half a micron inside that.
set reach 19.5
set pitch 20.0

# Collect the row segments by height, and the tap cells on them
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend segments $y [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [$row getOrient]]
}
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
}

# Keep islands out of the macros' pin escape and hold buffers, the channels and the clock root
# An island may stand 5 um or more in front of a macro's pin face. A channel narrower than 20 um
# whose two faces both carry pins takes no island. The clock pins sit at the middle of the south
# edge (flow/pins.tcl), and the tree's root buffers near them.
set pin_clearance 5.0
set channel_width 20.0
set halo $::env(MACRO_ROWS_HALO_Y)
proc pin_face {inst} {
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
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [pin_face $inst]]
}
set keepouts {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1 face
    if {$face eq "east"} {
        lappend keepouts [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $pin_clearance}] [expr {$y1 + $halo}]]
    } else {
        lappend keepouts [list [expr {$x0 - $pin_clearance}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]]
    }
}
foreach west $macros {
    foreach east $macros {
        lassign $west wx0 wy0 wx1 wy1 wface
        lassign $east ex0 ey0 ex1 ey1 eface
        set gap [expr {$ex0 - $wx1}]
        if {$gap <= 0 || $gap >= $channel_width || min($wy1, $ey1) <= max($wy0, $ey0)} continue
        if {$wface eq "east" && $eface eq "west"} {
            lappend keepouts [list $wx1 [expr {max($wy0, $ey0) - $halo}] $ex0 [expr {min($wy1, $ey1) + $halo}]]
        }
    }
}
lappend keepouts [list [expr {$die_centre - 12.5}] 0.0 [expr {$die_centre + 12.5}] 36.0]

# An island may stand where both its rows run under it and it keeps clear of the keep-outs
# and of other islands
set islands {}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}
proc fits {x0 y0} {
    global segments islands keepouts dbu row_height island_width island_height
    set x1 [expr {$x0 + $island_width}]
    for {set k 0} {$k < 2} {incr k} {
        set key [expr {round(($y0 + $k * $row_height) * $dbu)}]
        if {![dict exists $segments $key]} { return 0 }
        set inside 0
        foreach segment [dict get $segments $key] {
            lassign $segment sx0 sx1
            if {$x0 >= $sx0 - 1e-6 && $x1 <= $sx1 + 1e-6} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    set box [list $x0 $y0 $x1 [expr {$y0 + $island_height}]]
    foreach keepout $keepouts { if {[overlaps $box $keepout]} { return 0 } }
    set spaced [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y0 + $island_height + 1.0}]]
    foreach island $islands { if {[overlaps $spaced $island]} { return 0 } }
    expr {[llength [pack $x0 $y0]] > 0}
}

# Place an island's cells along its two rows, stepping over the tap cells
# Gives each cell's name, master, tie, place and orientation, or nothing if a row runs out.
proc pack {x0 y0} {
    global island_rows segments taps dbu db row_height island_width
    set placed {}
    set row_index 0
    foreach row_cells $island_rows {
        set key [expr {round(($y0 + $row_index * $row_height) * $dbu)}]
        set orient [lindex [lindex [dict get $segments $key] 0] 2]
        set row_taps [expr {[dict exists $taps $key] ? [lsort -real -index 0 [dict get $taps $key]] : {}}]
        set x $x0
        foreach {kind master_name tie} $row_cells {
            set width [expr {[[$db findMaster $master_name] getWidth] / $dbu}]
            foreach tap $row_taps {
                lassign $tap t0 t1
                if {$x < $t1 - 1e-6 && $x + $width > $t0 + 1e-6} { set x $t1 }
            }
            if {$x + $width > $x0 + $island_width + 1e-6} { return {} }
            lappend placed [list $kind $master_name $tie $x $key $orient]
            set x [expr {$x + $width}]
        }
        incr row_index
    }
    return $placed
}

# Find the free island place nearest to a point, by the distance from the point to the island
proc nearest_fit {px py} {
    global core_left core_bottom row_height site_width island_width island_height
    set places {}
    for {set i -60} {$i <= 60} {incr i} {
        set x0 [expr {$core_left + round(($px - $island_width / 2.0 + $i * 0.4 - $core_left) / $site_width) * $site_width}]
        for {set k -80} {$k <= 80} {incr k} {
            set y0 [expr {$core_bottom + round(($py - $island_height / 2.0 - $core_bottom) / $row_height + $k) * $row_height}]
            set dx [expr {max($x0 - $px, $px - $x0 - $island_width, 0.0)}]
            set dy [expr {max($y0 - $py, $py - $y0 - $island_height, 0.0)}]
            lappend places [list [expr {$dx + $dy}] $x0 $y0]
        }
    }
    foreach place [lsort -real -index 0 $places] {
        lassign $place distance x0 y0
        if {[fits $x0 $y0]} { return [list $x0 $y0] }
    }
    return {}
}

# Worst distance from a site of one row to the nearest island, and where it lies
# The distance to an island is a V along the row, so the worst lies at a row end or where the
# rising side of one island's V meets the falling side of another's.
proc row_worst {y segment} {
    global islands reach row_height
    lassign $segment xa xb
    set near {}
    foreach island $islands {
        lassign $island a0 b0 a1 b1
        set dy [expr {max($b0 - $y - $row_height, $y - $b1, 0.0)}]
        if {$dy <= $reach} { lappend near [list $a0 $a1 $dy] }
    }
    if {![llength $near]} { return [list 1e9 [expr {($xa + $xb) / 2.0}]] }
    set candidates [list $xa $xb]
    foreach left $near {
        lassign $left l0 l1 ldy
        foreach right $near {
            lassign $right r0 r1 rdy
            if {$l1 >= $r0} continue
            set x [expr {($r0 + $l1 + $rdy - $ldy) / 2.0}]
            if {$x > $xa && $x < $xb} { lappend candidates $x }
        }
    }
    set worst {-1 0}
    foreach x $candidates {
        set best 1e9
        foreach island $near {
            lassign $island a0 a1 dy
            set best [expr {min($best, $dy + max($a0 - $x, $x - $a1, 0.0))}]
        }
        if {$best > [lindex $worst 0]} { set worst [list $best $x] }
    }
    return $worst
}

proc add_island {x0 y0} {
    global islands island_width island_height
    lappend islands [list $x0 $y0 [expr {$x0 + $island_width}] [expr {$y0 + $island_height}]]
}

# Lay islands on a diamond lattice: rows of islands every 20 um, islands 40 um apart in a row,
# and each row shifted by half that against the last
set lattice_row 0
for {set y [expr {$core_bottom + $pitch / 4.0}]} {$y < $core_top} {set y [expr {$y + $pitch}]} {
    set start [expr {$core_left + $pitch / 2.0 + ($lattice_row % 2 ? $pitch : 0.0)}]
    for {set x $start} {$x < $core_right + $pitch / 2.0} {set x [expr {$x + 2.0 * $pitch}]} {
        set px [expr {min(max($x, $core_left + $island_width / 2.0), $core_right - $island_width / 2.0)}]
        set py [expr {min(max($y, $core_bottom + $island_height / 2.0), $core_top - $island_height / 2.0)}]
        set place [nearest_fit $px $py]
        if {[llength $place]} { add_island {*}$place }
    }
    incr lattice_row
}
set lattice_islands [llength $islands]

# Add an island at the worst site until every site is within reach
# Only the rows within reach of a new island need their worst site again.
set worst_by_row {}
dict for {y row_segments} $segments {
    foreach segment $row_segments {
        dict set worst_by_row [list $y $segment] [row_worst [expr {$y / $dbu}] $segment]
    }
}
while 1 {
    set worst {-1 0 0}
    dict for {key value} $worst_by_row {
        if {[lindex $value 0] > [lindex $worst 0]} {
            set worst [list [lindex $value 0] [lindex $value 1] [expr {[lindex $key 0] / $dbu}]]
        }
    }
    lassign $worst distance wx wy
    if {$distance <= $reach} break
    set place [nearest_fit $wx [expr {$wy + $row_height / 2.0}]]
    if {![llength $place]} { utl::error FLW 941 [format "no island place reaches the site at %.3f %.3f" $wx $wy] }
    add_island {*}$place
    lassign $place x0 y0
    dict for {key value} $worst_by_row {
        set y [expr {[lindex $key 0] / $dbu}]
        if {$y > $y0 - $reach - $row_height && $y < $y0 + $island_height + $reach} {
            dict set worst_by_row $key [row_worst $y [lindex $key 1]]
        }
    }
}
puts [format "spares: %d islands on the lattice, %d more for the sites it left out of reach, worst %.2f um" \
    $lattice_islands [expr {[llength $islands] - $lattice_islands}] $distance]

# Find the north gap under the bus pins, the widest stretch of the north row between macros
# Its islands hold aclk flops, since the bus interface there is the only aclk logic.
set north_bottom $core_bottom
set north_spans {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$core_top - $y1 > 2.0} continue
    set north_bottom [expr {max($north_bottom, $y0)}]
    lappend north_spans [list $x0 $x1]
}
set bus_gap {0 0}
set start $core_left
foreach span [concat [lsort -real -index 0 $north_spans] [list [list $core_right $core_right]]] {
    lassign $span low high
    if {$low - $start > [lindex $bus_gap 1] - [lindex $bus_gap 0]} { set bus_gap [list $start $low] }
    set start [expr {max($start, $high)}]
}
puts [format "spares: aclk flops in the north gap from %.3f to %.3f um above %.3f um" {*}$bus_gap $north_bottom]

# Build the islands, named in order from south to north and west to east
set scan_enable [[$block findBTerm scan_en] getNet]
set clocks [dict create clk [[$block findBTerm clk] getNet] aclk [[$block findBTerm aclk] getNet]]
set report [open $::env(REPORTS_DIR)/spare_islands.txt w]
set index 0
set cells 0
foreach island [lsort -real -index 1 [lsort -real -index 0 $islands]] {
    lassign $island x0 y0 x1 y1
    set prefix [format "spare_%02d" $index]
    set centre [expr {($x0 + $x1) / 2.0}]
    set clock [expr {$y0 >= $north_bottom - $halo && $centre > [lindex $bus_gap 0] && $centre < [lindex $bus_gap 1] ? "aclk" : "clk"}]
    set nets [dict create]
    foreach tie {low high} {
        dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
    }

    # Place the cells
    set made {}
    foreach placement [pack $x0 $y0] {
        lassign $placement kind master_name tie x key orient
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] $key
        $inst setPlacementStatus FIRM
        lappend made [list $inst $kind $tie]
        incr cells
    }

    # Tie every input, and wire the flop to its clock and the scan enable
    # The stitch after global placement joins the flop's scan input and output to a chain.
    foreach entry $made {
        lassign $entry inst kind tie
        switch -- $kind {
            tielo { [$inst findITerm L] connect [dict get $nets low] }
            tiehi { [$inst findITerm H] connect [dict get $nets high] }
            flop {
                [$inst findITerm D] connect [dict get $nets low]
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect [dict get $clocks $clock]
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect [dict get $nets $tie] }
                }
            }
        }
        # Keep the gates and ties through every repair; the flop stays free for the tree builder
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    dict for {tie net} $nets { $net setDoNotTouch 1 }
    puts $report [format "%s %.3f %.3f %.3f %.3f %s" $prefix $x0 $y0 $x1 $y1 $clock]
    incr index
}
close $report
puts "spares: $index islands of [expr {$cells / $index}] cells, $cells cells"
