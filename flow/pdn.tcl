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
add_pdn_stripe -grid core -layer M9 -width 0.64 -spacing 4.76 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.1 0.1}

# Spread the supply across the M9 straps with M8 straps
# Each M8 strap is centred on a rail of its own net and stays clear of the other net's rails, so
# the via stacks of the rails pass only through M8 of their own net. The straps form a grid of
# their own because the rail stacks cannot cross a strap layer of the same grid. A ground strap
# lies on every sixth rail and a power strap three rails above it. The rail stacks already join
# each strap to M9 where they cross, so the straps get no via arrays of their own: those overlapped
# the stacks' V8 cuts and left a cut short at every crossing after detailed routing.
set m8_width 0.36
set m8_pitch [expr {6 * $row_height}]
set m8_spacing [expr {3 * $row_height - $m8_width}]
set m8_offset [expr {$ground_rail + 2 * $row_height - $core_bottom}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# Build a grid on each macro
# The macros' M4 supply stripes run parallel to M8, so M5 straps within each outline cross them
# and join the M8 straps above. Their via stacks take the same 0.1 um cut pitch as the rail stacks.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.1 0.1}
