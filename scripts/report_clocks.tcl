# Clock insertion delay and skew of a layout

set failures 0
proc fail {text} {
    incr ::failures
    puts "report_clocks: FAIL $text"
}
proc finish {} {
    if {$::failures} {
        puts "report_clocks: FAIL ($::failures findings)"
        exit 1
    }
    puts "report_clocks: PASS"
    exit 0
}

# Limits of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set port_spread_limit 30.0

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
puts "report_clocks: layout $::env(CHECK_DEF), corner $corner ($process)"

# Walk each clock from its port through buffers, inverters and clock gates to the clock pins it reaches
proc clock_network {port} {
    set sinks {}
    set buffers 0
    set gates 0
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set queue [list [list [get_nets [$port_net getName]] 0 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth gated
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                dict set seen $name 1
                incr buffers
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend queue [list [get_nets -of_objects $output] [expr {$depth + 1}] $gated]
                }
            } elseif {[string match ICG* $master] && [get_name $pin] eq "CLK"} {
                dict set seen $name 1
                incr gates
                lappend queue [list [get_nets -of_objects [get_pins -of_objects $cell -filter "name==GCLK"]] $depth 1]
            } else {
                lappend sinks [list $pin $depth $master $gated]
            }
        }
    }
    list $sinks $buffers $gates
}

set clocks {clk aclk}
set tree 1
set networks {}
foreach clock $clocks {
    if {[[ord::get_db_block] findBTerm $clock] eq "NULL"} {
        fail "no port $clock"
        finish
    }
    lassign [clock_network $clock] sinks buffers gates
    set macro_pins 0
    set untreed 0
    foreach sink $sinks {
        lassign $sink pin depth master
        if {$depth == 0} { incr untreed }
        if {[string match fake* $master]} { incr macro_pins }
    }
    puts [format "report_clocks: %s reaches %d clock pins (%d of macros) through %d buffers and %d clock gates" \
        $clock [llength $sinks] $macro_pins $buffers $gates]
    if {[llength $sinks] == 0} { fail "$clock reaches no clock pin" }
    if {$untreed} {
        set tree 0
        fail "no clock tree: $untreed of the clock pins of $clock are reached without a buffer"
    }
    dict set networks $clock $sinks
}

# Time the clocks, propagated when a tree exists and ideal otherwise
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
    set wires "estimated from placement"
}
if {!$tree} {
    puts "report_clocks: clocks ideal, so insertion delay and skew are not measured ($sdc, wires $wires)"
    finish
}
set_propagated_clock [all_clocks]
puts "report_clocks: clocks propagated ($sdc, wires $wires)"

# Take the latency midway between the early and the late arrival, which leaves out the derates
proc latency {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { return "" }
    expr {($late + $early) / 2.0}
}

# Insertion delay and skew over every clock pin, macros included
foreach clock $clocks {
    set latest ""
    set earliest ""
    set gated_latest ""
    set gated_earliest ""
    set gated_pins 0
    set unclocked 0
    foreach sink [dict get $networks $clock] {
        lassign $sink pin depth master gated
        set time [latency $pin]
        if {$time eq ""} {
            incr unclocked
            continue
        }
        if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time [get_full_name $pin]] }
        if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time [get_full_name $pin]] }
        if {!$gated} continue
        incr gated_pins
        if {$gated_latest eq "" || $time > $gated_latest} { set gated_latest $time }
        if {$gated_earliest eq "" || $time < $gated_earliest} { set gated_earliest $time }
    }
    if {$gated_pins} {
        puts [format "report_clocks: %s %s %d pins behind clock gates, insertion delay %.1f ps, skew among them %.1f ps" \
            $clock $corner $gated_pins $gated_latest [expr {$gated_latest - $gated_earliest}]]
    }
    if {$unclocked} { fail "$unclocked clock pins of $clock have no arrival" }
    if {$latest eq ""} continue
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts [format "report_clocks: %s %s insertion delay %.1f ps at %s (limit %.0f)" $clock $corner \
        $insertion [lindex $latest 1] $insertion_limit]
    puts [format "report_clocks: %s %s skew %.1f ps, earliest %.1f ps at %s (limit %.0f)" $clock $corner \
        $skew [lindex $earliest 0] [lindex $earliest 1] $skew_limit]
    if {$insertion > $insertion_limit} { fail [format "%s insertion delay %.1f ps" $clock $insertion] }
    if {$skew > $skew_limit} { fail [format "%s skew %.1f ps" $clock $skew] }
}

# Trace the tree from a clock pin back to the port, stage by stage
# Each line gives the stage's input pin, its place and its Manhattan distance from the port, the
# arrival there and the delay added since the stage before.
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc pin_place {pin} {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]] }
    if {$inst eq "NULL"} { return {0.0 0.0} }
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc trace_clock {clock pin label} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set root [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set stages {}
    while {1} {
        lappend stages $pin
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        set input [get_pins -quiet -of_objects $cell -filter "direction==input && name==CLK"]
        if {![llength $input]} { set input [get_pins -quiet -of_objects $cell -filter "direction==input && name==A"] }
        if {[llength $input] != 1} break
        set pin $input
    }
    puts [format "report_clocks: %s %s, %d stages from the port at %.1f %.1f um" $clock $label [llength $stages] {*}$root]
    set before 0.0
    foreach stage [lreverse $stages] {
        set time [latency $stage]
        lassign [pin_place $stage] x y
        set distance [expr {abs($x - [lindex $root 0]) + abs($y - [lindex $root 1])}]
        set master [get_property [get_cells -of_objects $stage] ref_name]
        puts [format "report_clocks:   %7.1f ps  +%5.1f  %-24s at %6.1f %6.1f um, %5.1f um from the port  %s" \
            $time [expr {$time - $before}] $master $x $y $distance [get_full_name $stage]]
        set before $time
    }
}

# Show where the insertion delay goes, to the latest clock pin and to the farthest macro clock pin
foreach clock $clocks {
    set latest ""
    set farthest ""
    set bterm [[ord::get_db_block] findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set root_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set root_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach sink [dict get $networks $clock] {
        lassign $sink pin depth master
        set time [latency $pin]
        if {$time eq ""} continue
        if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $pin] }
        if {![string match fake* $master]} continue
        lassign [pin_place $pin] x y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        if {$farthest eq "" || $distance > [lindex $farthest 0]} { set farthest [list $distance $pin] }
    }
    if {$latest ne ""} { trace_clock $clock [lindex $latest 1] "latest clock pin" }
    if {$farthest ne ""} { trace_clock $clock [lindex $farthest 1] "farthest macro clock pin" }
}

# Sample port registers: the capture of tx_ and rx_ inputs and the launch of co_ outputs
set inputs [get_fanout -from [get_ports {tx_valid tx_sample[*] rx_valid rx_sample[*]}] -endpoints_only -only_cells]
set outputs [get_fanin -to [get_ports {co_valid co_sample[*]}] -startpoints_only -only_cells]
puts "report_clocks: [llength $inputs] input and [llength $outputs] output sample port registers"
if {[llength $inputs] == 0 || [llength $outputs] == 0} { fail "sample port registers not found" }
set times {}
foreach cell [concat $inputs $outputs] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    set time [expr {[llength $clock_pin] == 1 ? [latency $clock_pin] : ""}]
    if {$time eq ""} {
        fail "port register [get_full_name $cell] has no clock arrival"
        continue
    }
    lappend times [list $time [get_full_name $cell]]
}
if {[llength $times]} {
    set sum 0.0
    foreach entry $times { set sum [expr {$sum + [lindex $entry 0]}] }
    set mean [expr {$sum / [llength $times]}]
    set worst {0.0 ""}
    foreach entry $times {
        set offset [expr {abs([lindex $entry 0] - $mean)}]
        if {$offset > [lindex $worst 0]} { set worst [list $offset [lindex $entry 1]] }
    }
    puts [format "report_clocks: sample port registers at %.1f ps mean, spread %.1f ps at %s (limit %.0f)" \
        $mean {*}$worst $port_spread_limit]
    if {[lindex $worst 0] > $port_spread_limit} {
        fail [format "sample port register spread %.1f ps" [lindex $worst 0]]
    }
}

# Slack of the paths between the two clocks
# Where the chip delivers aclk d ps later than clk, the clk-to-aclk paths lose d of hold slack and the
# aclk-to-clk paths d of setup slack, and the other way round where aclk comes earlier.
proc crossing_slack {from to delay} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return "" }
    return [get_property [lindex $ends 0] slack]
}
set crossing {}
foreach {from to} {clk aclk aclk clk} {
    foreach {delay check} {max setup min hold} {
        set slack [crossing_slack $from $to $delay]
        if {$slack eq ""} {
            fail "no $check path from $from to $to"
            continue
        }
        dict set crossing $from,$to,$check $slack
        puts [format "report_clocks: crossing %s to %s %s %s slack %.1f ps" $from $to $corner $check $slack]
    }
}
if {[dict size $crossing] == 8} {
    set later [expr {min([dict get $crossing clk,aclk,hold], [dict get $crossing aclk,clk,setup])}]
    set earlier [expr {min([dict get $crossing clk,aclk,setup], [dict get $crossing aclk,clk,hold])}]
    puts [format "report_clocks: crossing %s aclk may reach its pin up to %.1f ps after clk and up to %.1f ps before it" \
        $corner $later $earlier]
}
finish
