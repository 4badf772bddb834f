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
set prefix [expr {[info exists ::env(UNIT_PREFIX)] ? $::env(UNIT_PREFIX) : ""}]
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

# Pins of a list of cells, by direction or by library pin name
proc pins_of {cells filter} {
    set pins {}
    foreach cell $cells { lappend pins {*}[get_pins -of_objects $cell -filter $filter] }
    return $pins
}

# Worst path into every endpoint, and the longest net between the launch pins and the endpoints
# The nets come from the logic cones rather than from the worst paths, so that the longest net of a
# stage is the same at both corners.
proc stage_report {label paths launch} {
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set endpoints [lmap path $paths {get_property $path endpoint}]
    set ahead {}
    foreach pin [get_fanout -from $launch -flat] { dict set ahead $pin 1 }
    set longest {0.0 ""}
    set nets {}
    foreach pin [get_fanin -to $endpoints -flat] {
        if {![dict exists $ahead $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || $net eq "NULL"} continue
        set name [get_full_name $net]
        if {[dict exists $nets $name]} continue
        dict set nets $name 1
        set length [net_length $net]
        if {$length > [lindex $longest 0]} { set longest [list $length $name] }
    }
    puts [format "report_memory_paths: %s %5d endpoints, worst setup slack %7.1f ps to %s" \
        $label [llength $paths] $slack [get_full_name [get_property $worst endpoint]]]
    puts [format "report_memory_paths: %s longest %s net %.1f um (%s) of %d nets" $label \
        [expr {$::measured ? "routed" : "estimated"}] {*}$longest [dict size $nets]]
    return $slack
}

# Register names without bit and cell suffix and with generate indices folded, most common first
proc register_names {cells} {
    set counts {}
    foreach cell $cells {
        set name [regsub {(\\?\[[0-9]+\\?\])?\$.*$} [get_full_name $cell] {}]
        dict incr counts [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]
    }
    set names {}
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { lappend names "$name $count" }
    join $names ", "
}

# Lane operand registers, the a and b words of each lane's operand stage
set lane_operands "${prefix}u_datapath.g_lane*.u_lane.op_\[ab\]_*"
set lane_cells {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string match $lane_operands $name] && [regexp {g_lane\\?\[([0-9]+)} $name -> lane]} {
        dict lappend lane_cells $lane $cell
    }
}
if {[dict size $lane_cells] == 0} {
    fail "no lane operand registers match $lane_operands"
    finish
}
puts "report_memory_paths: [dict size $lane_cells] lanes, lane operand registers $lane_operands"

# Group the macros by the memory they hold, each with the registers that end its trace
# The dictionary holds term descriptors, which reach the lanes only as history addresses, so its
# trace ends at the candidate register of the selection unit.
set groups [list \
    history    [list fakeregfile_64x64 ${prefix}u_tx_capture.* rclk 4 $lane_operands] \
    covariance [list fakeregfile_64x64 ${prefix}u_datapath.* rclk 4 $lane_operands] \
    weights    [list fakeram7_64x256 * clk 1 $lane_operands] \
    dictionary [list fakeram7_64x21 * clk 1 ${prefix}u_select.cand_desc*]]
foreach {group entry} $groups {
    lassign $entry master pattern clock_name expected reader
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
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        lappend clock_pins {*}[get_pins -of_objects $cell -filter "name==$clock_name"]
        lappend data_pins {*}$outputs
        set loads [lsearch -all -inline [lmap pin [get_fanout -from $outputs -endpoints_only -flat] \
            {get_property $pin lib_pin_name}] D]
        if {[llength $loads] == 0} { fail "$group: the read data of $name reach no register" }
    }

    # Worst setup path of every endpoint that the read data reach
    set paths [find_timing_paths -from $clock_pins -through $data_pins -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "$group: no timed path from the read data of [llength $macros] macros"
        continue
    }
    set slack [stage_report [format "%-10s %s %2d macros," $group $corner [llength $macros]] $paths $data_pins]
    if {$slack < 0} { fail [format "%s: setup slack %.1f ps" $group $slack] }

    # Follow the read data register by register up to the first stage that holds readers
    # Further on, the data reach most of the block through control logic.
    set stage_limit 24
    set depth {}
    set frontier $data_pins
    set readers {}
    set stage 0
    while {[llength $frontier] && [llength $readers] == 0 && $stage < $stage_limit} {
        incr stage
        set reached {}
        foreach pin [get_fanout -from $frontier -endpoints_only -flat] {
            if {[get_property $pin lib_pin_name] ne "D"} continue
            set cell [get_cells -of_objects $pin]
            if {[dict exists $depth $cell]} continue
            dict set depth $cell $stage
            lappend reached $cell
            if {[string match $reader [get_full_name $cell]]} { lappend readers $cell }
        }
        set frontier [pins_of $reached "direction==output"]
    }
    if {[llength $readers] == 0} {
        fail "$group: no register matching $reader within $stage stages of the read data"
        continue
    }

    # Walk back from the readers and keep the earlier registers that pass the data on to them
    set route {}
    foreach cell $readers { dict set route $cell $stage }
    set frontier $readers
    while {[llength $frontier]} {
        set earlier {}
        foreach cell [get_fanin -to [pins_of $frontier "lib_pin_name==D"] -startpoints_only -flat -only_cells] {
            if {![dict exists $depth $cell] || [dict exists $route $cell]} continue
            if {[dict get $depth $cell] >= $stage} continue
            dict set route $cell [dict get $depth $cell]
            lappend earlier $cell
        }
        set frontier $earlier
    }

    # Time each stage from the macros or from the earlier stages of the trace
    set last $stage
    set launch {}
    for {set stage 1} {$stage <= $last} {incr stage} {
        set cells [dict keys [dict filter $route value $stage]]
        set label [format "%-10s %s stage %2d" $group $corner $stage]
        if {[llength $cells] == 0} {
            fail "$group: stage $stage of $last holds no register on the way to $reader"
            break
        }
        puts "report_memory_paths: $label registers [register_names $cells]"
        set endpoints [pins_of $cells "lib_pin_name==D"]
        if {$stage == 1} {
            set paths [find_timing_paths -from $clock_pins -through $data_pins -to $endpoints -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            set launch_pins $data_pins
        } else {
            set paths [find_timing_paths -from $launch -to $endpoints -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            set launch_pins [pins_of $launch "direction==output"]
        }
        if {[llength $paths] != [llength $endpoints]} {
            fail "$group: stage $stage has [llength $paths] timed paths for [llength $endpoints] endpoints"
        }
        if {[llength $paths] == 0} break
        set slack [stage_report $label $paths $launch_pins]
        if {$slack < 0} { fail [format "%s: stage %d setup slack %.1f ps" $group $stage $slack] }
        lappend launch {*}$cells
    }

    # Check that the data reach every lane, or say where the trace ends
    if {$reader eq $lane_operands} {
        set missing {}
        dict for {lane cells} $lane_cells {
            set found 0
            foreach cell $cells { if {[dict exists $route $cell]} { set found 1 } }
            if {!$found} { lappend missing $lane }
        }
        puts "report_memory_paths: [format %-10s $group] $corner reaches [llength $readers] lane operand registers\
            of [expr {[dict size $lane_cells] - [llength $missing]}] of [dict size $lane_cells] lanes at stage $last"
        if {[llength $missing]} { fail "$group: the read data reach no operand register of lane [join $missing {, }]" }
    } else {
        puts "report_memory_paths: [format %-10s $group] $corner reaches no lane, trace ends at\
            [llength $readers] registers $reader of its reader at stage $last"
    }
}
finish
