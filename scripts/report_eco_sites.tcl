# Hardest place for a metal-only change

proc fail {text} {
    puts "report_eco_sites: FAIL $text"
    exit 1
}

# Read the platform views of the slow corner, the layout and its parasitics
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
foreach name {CHECK_DEF CHECK_SPEF ISLAND_ROUTING} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { fail "$name is not set to a file" }
}
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} { read_lef $platform/lef/$macro.lef }
foreach flavour {RVT LVT SLVT} {
    foreach library [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
        SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} { read_liberty $platform/lib/NLDM/$macro.lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_sdc constraints/pimc_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set worst [sta::worst_slack -max]
puts [format "report_eco_sites: %s, worst setup slack %.1f ps at the slow corner" $::env(CHECK_DEF) $worst]

# Take the band between the macro rows as the central band
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < 2 * $dbu} { set south_top [expr {max($south_top, [$box yMax])}] }
    if {[$core yMax] - [$box yMax] < 2 * $dbu} { set north_bottom [expr {max($north_bottom, [$box yMin])}] }
}
set north_bottom [expr {$north_bottom / $dbu}]
set south_top [expr {$south_top / $dbu}]
puts [format "report_eco_sites: central band from %.3f to %.3f um" $south_top $north_bottom]

# Outline of each island from its cells
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] x0 y0 x1 y1
        set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set islands $island $outline
}

# Registers behind a clock gate, found up the tree through its buffers
proc clock_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set gated {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set gate [clock_gate [[$inst findITerm CLK] getNet]]
    if {$gate ne ""} { lappend gated [list $inst $gate] }
}
puts "report_eco_sites: [llength $gated] registers behind a clock gate"

# Take the islands in order of routing use, and list the gated registers within reach of each
set file [open $::env(ISLAND_ROUTING)]
set order {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^report_island_routing: (spare_\d+)\s.*\s([0-9.]+)%$} $line -> island use]} {
        lappend order [list $island $use]
    }
}
close $file
if {![llength $order]} { fail "$::env(ISLAND_ROUTING) lists no island" }
set chosen ""
foreach entry $order {
    lassign $entry island use
    lassign [dict get $islands $island] x0 y0 x1 y1
    if {$y0 / $dbu < $south_top || $y1 / $dbu > $north_bottom} continue
    set found {}
    foreach pair $gated {
        lassign $pair inst gate
        set box [$inst getBBox]
        set distance [expr {(max($x0 - [$box xMax], [$box xMin] - $x1, 0) + max($y0 - [$box yMax], [$box yMin] - $y1, 0)) / $dbu}]
        if {$distance > 20.0} continue
        set slack [get_property [get_pins [$inst getName]/D] slack_max]
        if {$slack - $worst > 50.0} continue
        lappend found [list $slack $distance [$inst getName] [$gate getName]]
    }
    puts [format "report_eco_sites: %s at %.3f %.3f um, routing use %s%%, %d gated registers within 20 um and 50 ps" \
        $island [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $use [llength $found]]
    foreach register [lrange [lsort -real -index 0 $found] 0 9] {
        lassign $register slack distance name gate
        puts [format "report_eco_sites:   %7.1f ps %5.1f um %s behind %s" $slack $distance $name $gate]
    }
    if {[llength $found]} {
        set chosen $island
        break
    }
}
if {$chosen eq ""} { fail "no island in the central band has a gated register within reach" }
puts "report_eco_sites: chosen $chosen"
