# Timing repair after the clock tree

# Bar the weak cells and the clock inverters now that the tree is built
source $::env(FLOW_SCRIPTS)/repair_cells.tcl

# Give the clock trunks double spacing on M5 to M7
# A trunk is a tree net whose loads are all buffers, inverters or clock gates, so the leaf nets at
# the registers and macros keep the default rule. The width stays, because the kit's width tables
# go from 0.024 to 0.12 um on M5 (0.032 to 0.16 on M6 and M7), and the router drops a rule of
# double width to plain taper wires.
create_ndr -name CLOCK_TRUNK -width {M1:Pad *1} -spacing {M1:M4 *1 M5:M7 *2 M8:Pad *1}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} continue
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} continue
        set leaf 1
    }
    if {!$leaf} {
        assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
        incr trunks
    }
}
puts "cts_repair: CLOCK_TRUNK on $trunks trunk nets"

# Read the constraints again now that the tree is built, so that the port delays count from the
# registers' mean clock arrival, then repair setup and hold at both corners
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
