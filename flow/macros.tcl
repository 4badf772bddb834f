# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2.0}]

# Keep macro pins on the M4 tracks, inside the core
set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
proc snap_up {y step} { expr {ceil($y / $step - 1e-9) * $step} }
proc snap_down {y step} { expr {floor($y / $step + 1e-9) * $step} }
set south_edge [snap_up $core_bottom $track]

# Channel between the two transmit history macros of a row, and the gap at the central column
# that carries the covariance pins and the clock entry
set channel 12.0
set centre_gap 16.0

# Find macros by master and by the unit that holds them
proc unit_macros {master unit count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$::env(UNIT_PREFIX)${unit}*" [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 901 "expected $count $master macros in $unit, found [llength $found]"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set history [unit_macros fakeregfile_64x64 u_tx_capture 4]
set covariance [unit_macros fakeregfile_64x64 u_datapath 4]
set weights [unit_macros fakeram7_64x256 u_datapath 1]
set dictionary [unit_macros fakeram7_64x21 u_select 1]

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "macro %-45s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Place the transmit history at the west ends, pins facing east onto the basis generator
lassign [macro_size [lindex $history 0]] rf_width rf_height
set north_rf [snap_down [expr {$core_top - $rf_height}] $track]
set second_x [expr {$core_left + $rf_width + $channel}]
put_macro [lindex $history 0] $core_left $north_rf MY
put_macro [lindex $history 1] $second_x $north_rf MY
put_macro [lindex $history 2] $core_left $south_edge MY
put_macro [lindex $history 3] $second_x $south_edge MY

# Line a covariance bank up with the M9 supply straps
# A bank that no strap of one net crosses draws that net over M8 from the straps beside it, which
# gave the three-lane die's east banks a drop of 1.76% against 0.8% on the others. Where
# COVARIANCE_ON_STRAPS is set, a bank moves away from the central column, a site at a time, until a
# strap of each net lies within its outline. The two-lane floorplan keeps its released places, where
# a VDD strap overlaps the west banks' edge by 0.16 um.
set ::strap_width $::env(PDN_M9_WIDTH)
set ::strap_pitch $::env(PDN_M9_PITCH)
set ::first_strap [expr {$core_left + $::env(PDN_M9_OFFSET)}]
set ::strap_step [expr {$::strap_width + $::env(PDN_M9_SPACING)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
proc crossed_by_both {x width} {
    foreach net_offset [list 0.0 $::strap_step] {
        set inside 0
        for {set strap [expr {$::first_strap + $net_offset}]} {$strap < $x + $width} {set strap [expr {$strap + $::strap_pitch}]} {
            if {$strap - $::strap_width / 2.0 >= $x && $strap + $::strap_width / 2.0 <= $x + $width} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    return 1
}
proc clear_of_centre {x width step} {
    if {![info exists ::env(COVARIANCE_ON_STRAPS)] || !$::env(COVARIANCE_ON_STRAPS)} { return $x }
    for {set moves 0} {$moves < 400 && ![crossed_by_both $x $width]} {incr moves} { set x [expr {$x + $step}] }
    return $x
}

# Place the covariance banks around the central column, pins facing it
set west_of_centre [clear_of_centre [expr {$centre - $centre_gap / 2.0 - $rf_width}] $rf_width -$site]
set east_of_centre [clear_of_centre [expr {$centre + $centre_gap / 2.0}] $rf_width $site]
put_macro [lindex $covariance 0] $west_of_centre $north_rf MY
put_macro [lindex $covariance 1] $east_of_centre $north_rf R0
put_macro [lindex $covariance 2] $west_of_centre $south_edge MY
put_macro [lindex $covariance 3] $east_of_centre $south_edge R0

# Place the weights at the east end of the north row, pins facing west onto the lanes
lassign [macro_size $weights] width height
put_macro $weights [expr {$core_right - $width}] [snap_down [expr {$core_top - $height}] $track] R0

# Place the dictionary at the east end of the south row, beside the selection unit
# The dictionary is narrower than the span of a strap pair, so it cannot hold a strap of each net.
# Where COVARIANCE_ON_STRAPS is set, it moves west, a site at a time, until the centre line of a
# strap of each net lies within it. At the east edge of the three-lane die no VSS strap reached it,
# and its VSS drop was 2.01%.
proc centre_within {x width net_offset} {
    for {set strap [expr {$::first_strap + $net_offset}]} {$strap < $x + $width} {set strap [expr {$strap + $::strap_pitch}]} {
        if {$strap >= $x} { return 1 }
    }
    return 0
}
lassign [macro_size $dictionary] width height
set dictionary_x [expr {$core_right - $width}]
if {[info exists ::env(COVARIANCE_ON_STRAPS)] && $::env(COVARIANCE_ON_STRAPS)} {
    for {set moves 0} {$moves < 400} {incr moves} {
        if {[centre_within $dictionary_x $width 0.0] && [centre_within $dictionary_x $width $::strap_step]} { break }
        set dictionary_x [expr {$dictionary_x - $site}]
    }
}
put_macro $dictionary $dictionary_x $south_edge R0

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
