# Power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find a ground rail from the lowest row
# A row in R0 has its ground rail at the bottom, one in MX at the top.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set lowest ""
foreach row [$block getRows] {
    if {$lowest eq "" || [lindex [$row getOrigin] 1] < [lindex [$lowest getOrigin] 1]} { set lowest $row }
}
set row_bottom [expr {[lindex [$lowest getOrigin] 1] / $dbu}]
set row_height [expr {[[$lowest getSite] getHeight] / $dbu}]
set ground_rail [expr {[$lowest getOrient] eq "R0" ? $row_bottom : $row_bottom + $row_height}]

# Join the M1 and M2 rails to the M9 straps
# Each crossing of a rail and a strap of its net gets a via stack two cuts wide. The cuts stand
# 0.1 um apart, because the generator's own pitch leaves the V6 cuts 34 nm apart and the deck
# wants 45.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
    -pitch $::env(PDN_M9_PITCH) -offset $::env(PDN_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.1 0.1}

# Spread the supply across the M9 straps with M8 straps
# Each M8 strap is centred on a rail of its own net and stays clear of the other net's rails, so
# the via stacks of the rails pass only through M8 of their own net. The straps form a grid of
# their own because the rail stacks cannot cross a strap layer of the same grid. A ground strap
# lies on every sixth rail and a power strap three rails above it. Over the rows the rail stacks
# join each strap to M9 where they cross, so the straps get no via arrays of their own there:
# those overlapped the stacks' V8 cuts and left a cut short at every crossing after detailed
# routing.
set m8_width 0.36
set m8_pitch [expr {6 * $row_height}]
set m8_spacing [expr {3 * $row_height - $m8_width}]
set m8_offset [expr {$ground_rail + 2 * $row_height - $core_bottom}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# Build a grid on each macro
# The macros' M4 supply stripes run parallel to M8, so M5 straps within each outline cross them
# and join the M8 straps above. Their via stacks take the same 0.1 um cut pitch as the rail stacks.
# No rows lie over a macro, so no rail stack joins M8 to M9 there. The M8 straps get via arrays of
# their own at each M9 strap over the outline instead, with the cuts 0.114 um apart, which the GDS
# wire check needs.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram7_64x256} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

# Build the dictionary's grid at twice the strap density
# No VDD strap on M9 crosses the dictionary, so its supply leaves over M8 to the strap 3 um west
# of it. Its M5 straps stand half as far apart as on the other macros to shorten the path there.
define_pdn_grid -name dictionary -macro -cells {fakeram7_64x21} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid dictionary -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid dictionary -layers {M4 M5}
add_pdn_connect -grid dictionary -layers {M5 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid dictionary -layers {M8 M9} -cut_pitch {0.114 0.114}

# Find the row ends beside the macros
# Rows that meet at one macro edge end at the same x, so each run of touching rows is one column.
set core [$block getCoreArea]
set row_ends [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} { dict lappend row_ends [list left [$box xMin]] [$box yMin] [$box yMax] }
    if {[$box xMax] < [$core xMax]} { dict lappend row_ends [list right [$box xMax]] [$box yMin] [$box yMax] }
}

# Tie the rails to M8 at the row ends
# A rail that ends at a macro is fed from one side only, and reaches the next strap of its net up
# to 10 um away. Each column of row ends therefore gets a VSS and a VDD strap on M3, on the two M3
# tracks of the tap cells (0.108 um wide) that lie farthest from the end. The straps reach 18 nm
# past the outer row edges so that the vias on the outer rails keep their end cap.
set m3 [[ord::get_db_tech] findLayer M3]
lassign [[$block findTrackGrid $m3] getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m3 getWidth] / 2}]
set tap_width [expr {round(0.108 * $dbu)}]
set end_cap 18
foreach net {VSS VDD} { set end_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED] }
dict for {end spans} $row_ends {
    lassign $end side x
    set cell_left [expr {$side eq "left" ? $x : $x - $tap_width}]
    set track [expr {$track_origin + int(ceil(double($cell_left + $half_width - $track_origin) / $track_step)) * $track_step}]
    set tracks {}
    for {} {$track + $half_width <= $cell_left + $tap_width} {incr track $track_step} { lappend tracks $track }
    if {$side eq "left"} { set tracks [lreverse $tracks] }
    set runs {}
    foreach {low high} [lsort -integer -stride 2 $spans] {
        if {[llength $runs] && [lindex $runs end] >= $low} { lset runs end $high } else { lappend runs $low $high }
    }
    foreach {low high} $runs {
        foreach net {VDD VSS} track [lrange $tracks 0 1] {
            odb::dbSBox_create $end_wire($net) $m3 [expr {$track - $half_width}] [expr {$low - $end_cap}] \
                [expr {$track + $half_width}] [expr {$high + $end_cap}] STRIPE
        }
    }
}

# Join the row-end straps to the rails and to M8
# The straps become a grid of existing wires, and the mesh makes their stacks to M8: a connect to
# M8 in the grid of the straps stopped the generator at every rail (PDN-0179). Two rows of cuts
# keep the stack's pads on M4 and M6 to 0.15 um, where a whole strap's width would take 0.36.
define_pdn_grid -name row_ends -existing
add_pdn_connect -grid row_ends -layers {M2 M3}
add_pdn_connect -grid mesh -layers {M3 M8} -max_rows 2 -cut_pitch {0.1 0.1}
