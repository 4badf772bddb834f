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

# Place the covariance banks around the central column, pins facing it
set west_of_centre [expr {$centre - $centre_gap / 2.0 - $rf_width}]
set east_of_centre [expr {$centre + $centre_gap / 2.0}]
put_macro [lindex $covariance 0] $west_of_centre $north_rf MY
put_macro [lindex $covariance 1] $east_of_centre $north_rf R0
put_macro [lindex $covariance 2] $west_of_centre $south_edge MY
put_macro [lindex $covariance 3] $east_of_centre $south_edge R0

# Place the weights at the east end of the north row, pins facing west onto the lanes
lassign [macro_size $weights] width height
put_macro $weights [expr {$core_right - $width}] [snap_down [expr {$core_top - $height}] $track] R0

# Place the dictionary at the east end of the south row, beside the selection unit
lassign [macro_size $dictionary] width height
put_macro $dictionary [expr {$core_right - $width}] $south_edge R0

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
