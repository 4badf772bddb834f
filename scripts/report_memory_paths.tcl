# Memory read paths of a layout

set failures 0
proc fail {text} {
    incr ::failures
    puts "report_memory_paths: FAIL $text"
}
proc finish {} {
    if {$::failures} {
        puts "report_memory_paths: FAIL ($::failures findings)"
        exit 1
    }
    puts "report_memory_paths: PASS"
    exit 0
}

# Read the platform views of one corner and the layout
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/pimc_func.sdc"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {![info exists ::env(CHECK_DEF)] || ![file isfile $::env(CHECK_DEF)]} {
    fail "CHECK_DEF is not set to a file"
    finish
}
if {$corner ni {slow fast}} {
    fail "corner '$corner' is neither slow nor fast"
    finish
}
set process [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} { read_lef $platform/lef/$macro.lef }
foreach flavour {RVT LVT SLVT} {
    foreach library [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
        OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
        SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} { read_liberty $platform/lib/NLDM/$macro.lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "report_memory_paths: layout $::env(CHECK_DEF), corner $corner ($process)"

# Take the clocks as built when only buffers hang on the clock ports
set tree 1
foreach clock {clk aclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        fail "no port $clock"
        finish
    }
    foreach iterm [[$port getNet] getITerms] {
        if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set tree 0 }
    }
}
set ::clock_tree_built $tree
if {$spef ne ""} {
    if {![file isfile $spef]} {
        fail "SPEF $spef not found"
        finish
    }
    read_spef $spef
    set wires "SPEF $spef"
}
read_sdc $sdc
if {$spef eq ""} {
    source $platform/setRC.tcl
    if {$tree} { set_wire_rc -clock -layer M5 }
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}
if {$tree} { set_propagated_clock [all_clocks] }
puts "report_memory_paths: $sdc, clocks [expr {$tree ? "propagated" : "ideal, since no clock tree is built"}], $wires"

# Count routed nets, whose wire length is measured rather than estimated
# A net with a single pin, such as an unread flop output, has no wire to route and is left out.
set routed 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr routed }
}
set measured [expr {$routed > 0 && $routed == $signal_nets}]
puts "report_memory_paths: $routed of $signal_nets signal nets routed, so net lengths are [expr {$measured ? "routed" : "estimated (half perimeter of the pins)"}]"

# Routed length of a wire in database units
# Each segment's box runs half a width past both ends, so its length is the long side less the short.
proc routed_length {wire} {
    set total 0
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isSegment]} {
                incr total [expr {abs([$box getDX] - [$box getDY])}]
            }
        }
    }
    return $total
}

# Length of a net in um, routed or estimated
proc net_length {net} {
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$::measured && $wire ne "NULL"} { return [expr {[routed_length $wire] / $::dbu}] }
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$db_net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

# Group the macros by the memory they hold
set groups {
    history    {fakeregfile_64x64 u_tx_capture.* rclk 4}
    covariance {fakeregfile_64x64 u_datapath.* rclk 4}
    weights    {fakeram7_64x256 * clk 1}
    dictionary {fakeram7_64x21 * clk 1}
}
foreach {group entry} $groups {
    lassign $entry master pattern clock_name expected
    set macros [get_cells -quiet -filter "ref_name==$master"]
    set macros [lsearch -all -inline -glob [lmap cell $macros {get_full_name $cell}] $pattern]
    if {[llength $macros] != $expected} {
        fail "$group: [llength $macros] macros of $master, $expected expected"
        continue
    }
    set clock_pins {}
    set data_pins {}
    foreach name $macros {
        set cell [get_cells $name]
        lappend clock_pins {*}[get_pins -of_objects $cell -filter "name==$clock_name"]
        lappend data_pins {*}[get_pins -of_objects $cell -filter "direction==output"]
    }

    # Worst setup path of every endpoint that the read data reach
    set paths [find_timing_paths -from $clock_pins -through $data_pins -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "$group: no timed path from the read data of [llength $macros] macros"
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]

    # Longest net on those paths
    set longest {0.0 ""}
    set nets {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} continue
            set name [get_full_name $net]
            if {[dict exists $nets $name]} continue
            dict set nets $name 1
            set length [net_length $net]
            if {$length > [lindex $longest 0]} { set longest [list $length $name] }
        }
    }
    puts [format "report_memory_paths: %-10s %s %2d macros, %5d endpoints, worst setup slack %7.1f ps to %s" \
        $group $corner [llength $macros] [llength $paths] $slack [get_full_name [get_property $worst endpoint]]]
    puts [format "report_memory_paths: %-10s %s longest %s net %.1f um (%s) of %d nets" $group $corner \
        [expr {$measured ? "routed" : "estimated"}] {*}$longest [dict size $nets]]
    if {$slack < 0} { fail [format "%s: setup slack %.1f ps" $group $slack] }
}
finish
