# Figures for integrating the block

set project [file dirname [file dirname [file normalize [info script]]]]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/build/views"}]
set signoff [expr {[info exists ::env(SIGNOFF_POWER)] ? $::env(SIGNOFF_POWER) : "$project/build/signoff/power"}]
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "pimc"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set macros {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21}
package require json

set failures 0
proc fail {text} {
    incr ::failures
    puts "report_integration: FAIL $text"
}
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
        puts "report_integration: FAIL ($::failures findings)"
        exit 1
    }
    return $path
}

# Read the kit's LEFs and the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_lef [need $views/$design.lef]
set master [[ord::get_db] findMaster $design]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
puts [format "report_integration: block %.3f x %.3f um, abstract %s" $width $height $views/$design.lef]

# Signal pins by interface, edge and layer
# The span runs along the edge from the block's lower left corner.
proc interface {name} {
    switch -glob -- $name {
        tx_* - rx_* { return "samples in" }
        co_* { return "cancelled samples out" }
        s_axi_* - irq { return "AXI4-Lite and interrupt" }
        clk - aclk { return "clocks" }
        default { return "resets and test" }
    }
}
set groups {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= 0} {
        lassign [list west $y] edge along
    } elseif {[$box xMax] >= [$master getWidth]} {
        lassign [list east $y] edge along
    } elseif {[$box yMin] <= 0} {
        lassign [list south $x] edge along
    } else {
        lassign [list north $x] edge along
    }
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    dict lappend groups [list [interface [$mterm getName]] $edge $layer] $along
}
foreach key [lsort [dict keys $groups]] {
    lassign $key name edge layer
    set places [lsort -real [dict get $groups $key]]
    puts [format "report_integration: pins %s, %d on the %s edge, %s, %.3f to %.3f um" \
        $name [llength $places] $edge $layer [lindex $places 0] [lindex $places end]]
}

# Supply pins: layer, count, width, pitch and extent of each net's straps
foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        fail "no supply pin $net"
        continue
    }
    set straps {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend straps [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [[$box getTechLayer] getName]]
        }
    }
    set straps [lsort -real -index 0 $straps]
    set pitches {}
    for {set index 1} {$index < [llength $straps]} {incr index} {
        lappend pitches [format %.3f [expr {[lindex $straps $index 0] - [lindex $straps [expr {$index - 1}] 0]}]]
    }
    set strap [lindex $straps 0]
    puts [format "report_integration: supply %s, %d straps on %s, %.3f um wide, pitch %s um, x %.3f to %.3f um, y %.3f to %.3f um" \
        $net [llength $straps] [lsort -unique [lmap strap $straps { lindex $strap 4 }]] \
        [expr {[lindex $strap 1] - [lindex $strap 0]}] [join [lsort -unique $pitches] {, }] \
        [lindex $straps 0 0] [lindex $straps end 1] \
        [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 2 }]] \
        [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 3 }]]]
}

# Link the netlist
foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }
read_verilog [need $views/$design.v]
link_design $design

# Scan chains, traced from each scan input through buffers and lockup latches to its scan output
proc next_stage {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            if {[string match scan_out* [get_name $port]]} { lappend found [list port [get_name $port]] }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set name [get_name $pin]
            if {[string match SDF* $master] && $name eq "SI"} {
                lappend found [list flop $cell]
            } elseif {[string match DLL* $master] && $name eq "D"} {
                lappend found [list lockup $cell]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $found
}
proc port_net {name} {
    get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]
}
set cell_count [llength [get_cells *]]
set chain 0
set lengths {}
while {[llength [get_ports -quiet "scan_in\[$chain\]"]]} {
    set net [port_net "scan_in\[$chain\]"]
    set flops 0
    set lockups 0
    set end ""
    while {1} {
        set stages [next_stage $net]
        if {[llength $stages] != 1} {
            fail "chain $chain forks or ends after $flops flops ([llength $stages] next stages)"
            break
        }
        lassign [lindex $stages 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "flop"} { incr flops } else { incr lockups }
        if {$flops > $cell_count} {
            fail "chain $chain loops"
            break
        }
        set output [expr {$kind eq "flop" ? "QN" : "Q"}]
        set net [get_nets -of_objects [get_pins -of_objects $object -filter "name == $output"]]
    }
    puts "report_integration: scan chain $chain, scan_in\[$chain\] to $end, $flops flops, $lockups lockup latches"
    lappend lengths $flops
    incr chain
}
puts "report_integration: scan chains $chain, [lsort -unique -integer $lengths] flops, [tcl::mathop::+ {*}$lengths] in all"

# Reset hook-up: the pins that each reset port reaches through buffers
foreach port {rst_n aresetn} {
    set stages {}
    set queue [list [port_net $port]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend stages "[get_full_name $pin] ($master)"
            }
        }
    }
    puts "report_integration: $port reaches [join [lsort $stages] {, }]"
}

# Power of the workload by group, from the sign-off's power of each instance
# The grouping by cell and name reproduces the sign-off's clock, sequential, combinational and macro
# figures. What the sign-off adds beyond the instances is the macro power of its limits
# (power.macro_mw), which is counted with the macros.
set file [open [need $signoff/report.json]]
set report [json::json2dict [read $file]]
close $file
set figures [dict get $report figures]
set unit_prefix [expr {[info exists ::env(UNIT_PREFIX)] ? $::env(UNIT_PREFIX) : ""}]
set table [open [need $signoff/power/instances.tsv]]
gets $table
set sums {}
set counts {}
set unit_registers {}
set unit_counts {}

# Name the unit of a register by its place in the hierarchy
proc register_unit {instance} {
    set instance [string range $instance [string length $::unit_prefix] end]
    foreach {pattern unit} {
        {u_datapath.g_lane\[*\].u_store.*} "lane stores" {u_datapath.g_lane\[*\].u_lane.*} "lanes"
        u_select.* "selection" u_basis.* "basis" u_datapath.u_rls.* "updater" u_datapath.u_covq.* "covariance queue"
        u_datapath.u_rx_path.* "receive path" u_tx_capture.* "transmit capture" u_regs.* "bus and registers"
    } {
        if {[string match $pattern $instance]} { return $unit }
    }
    return "other"
}

while {[gets $table line] >= 0} {
    lassign [split $line \t] instance cell internal switching leakage total
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        continue
    } elseif {[string match fake* $cell]} {
        set group macros
    } elseif {[regexp {^(SDF|DFF|DLL)} $cell]} {
        set group registers
    } elseif {[string match ICG* $cell] || [regexp {^clk(buf|load)} $instance]} {
        set group clock
    } else {
        set group logic
    }
    dict incr counts $group
    if {$group eq "registers"} {
        dict set unit_registers [register_unit $instance] [expr {[dict exists $unit_registers [register_unit $instance]] ? \
            [dict get $unit_registers [register_unit $instance]] + $total * 1e3 : $total * 1e3}]
        dict incr unit_counts [register_unit $instance]
    }
    foreach {name value} [list dynamic [expr {($internal + $switching) * 1e3}] leakage [expr {$leakage * 1e3}]] {
        dict set sums $group $name [expr {[dict exists $sums $group $name] ? [dict get $sums $group $name] + $value : $value}]
    }
}
close $table
set counted 0.0
dict for {group values} $sums { set counted [expr {$counted + [dict get $values dynamic] + [dict get $values leakage]}] }
set added [expr {[dict get $figures power_mw] - $counted}]
set leakage 0.0
foreach group {clock registers logic macros} {
    set dynamic [dict get $sums $group dynamic]
    set leak [dict get $sums $group leakage]
    set leakage [expr {$leakage + $leak}]
    if {$group eq "macros"} {
        puts [format "report_integration: power macros %.2f mW dynamic from Liberty, %.2f mW from the limits' macro power, %.3f mW leakage, %d instances" \
            $dynamic $added $leak [dict get $counts $group]]
    } else {
        puts [format "report_integration: power %s %.2f mW dynamic, %.3f mW leakage, %d instances" $group $dynamic $leak [dict get $counts $group]]
    }
}
foreach unit [lsort [dict keys $unit_registers]] {
    puts [format "report_integration: power registers of %s %.2f mW, %d instances" $unit [dict get $unit_registers $unit] \
        [dict get $unit_counts $unit]]
}
set standard_cells [expr {[dict get $figures clock_power_mw] + [dict get $figures sequential_power_mw] + \
    [dict get $figures combinational_power_mw]}]
puts [format "report_integration: power standard cells %.2f mW (sign-off clock %.2f, sequential %.2f, combinational %.2f)" \
    $standard_cells [dict get $figures clock_power_mw] [dict get $figures sequential_power_mw] [dict get $figures combinational_power_mw]]
puts [format "report_integration: power without the macros' placeholder power %.2f mW (macros %.2f mW of %.2f mW)" \
    [expr {[dict get $figures power_mw] - [dict get $figures macro_power_mw]}] [dict get $figures macro_power_mw] [dict get $figures power_mw]]
puts [format "report_integration: power leakage %.2f mW in all, total %.2f mW (sign-off %.2f mW over %.0f ns of the workload)" \
    $leakage [expr {$counted + $added}] [dict get $figures power_mw] [dict get $figures workload_ns]]

# Static drop of each rail, and what the chip's grid may add within the limit
# The sign-off feeds each net at every M9 pin shape as an ideal supply.
set file [open $project/signoff/$design.limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $file] -> limit]} { fail "no ir_drop_pct in the limits" }
close $file
set supply 0.0
foreach path [glob -nocomplain $signoff/ir/*.log] {
    set log [open $path]
    if {[regexp -line {^Supply voltage\s*:\s*(\S+) V} [read $log] -> volts]} { set supply [expr {max($supply, $volts * 1e3)}] }
    close $log
}
if {$supply == 0.0} { fail "no supply voltage in $signoff/ir" }
foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} continue
    if {![regexp {^([0-9.]+) %.*?, ([0-9.]+) mV at (\S+)} [dict get $item text] -> percent millivolts place]} {
        fail "unreadable drop of $net: [dict get $item text]"
        continue
    }
    puts [format "report_integration: drop %s %.2f%% (%.1f mV of %.0f mV) at %s, the chip may add %.2f%% (%.1f mV) within %.1f%%" \
        $net $percent $millivolts $supply $place [expr {$limit - $percent}] [expr {($limit - $percent) * $supply / 100.0}] $limit]
}
if {$failures} {
    puts "report_integration: FAIL ($failures findings)"
    exit 1
}
puts "report_integration: done"
