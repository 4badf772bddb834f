# Cell and area report of a layout

set failures 0
proc fail {text} {
    incr ::failures
    puts "report_cells: FAIL $text"
}
proc finish {} {
    if {$::failures} {
        puts "report_cells: FAIL ($::failures findings)"
        exit 1
    }
    puts "report_cells: PASS"
    exit 0
}

# Limits of the specification
# The die was sized for 46% from the first synthesis. A later synthesis may come out smaller, but one
# that rounds to more than 46% no longer holds utilization low.
set start_limit 46.5
set slvt_limit 35.0

# Read the platform views and the layout
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
foreach name {CHECK_DEF CHECK_SYNTH} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "$name is not set to a file"
        finish
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} { read_lef $platform/lef/$macro.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "report_cells: layout $::env(CHECK_DEF)"

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

# Physical-only cells are counted apart
proc physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
          [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]}
}

# Count and measure the placed instances
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { fail "the layout has no core area" }
set macros 0
set macro_area 0.0
set cells 0
set cell_area 0.0
set physical_cells 0
set physical_area 0.0
set flavours {L 0 R 0 SL 0 other 0}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[physical $master]} {
        incr physical_cells
        set physical_area [expr {$physical_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        } else {
            dict incr flavours other
        }
    }
}
if {$cells == 0} { fail "no standard cell in the layout" }
if {$unplaced} { fail "$unplaced instances are not placed" }
puts [format "report_cells: core %.1f um2, %d macros of %.1f um2" $core_area $macros $macro_area]
puts [format "report_cells: %d cells of %.1f um2, %d physical-only cells of %.1f um2" \
    $cells $cell_area $physical_cells $physical_area]

# Starting utilization from the synthesized netlist
# Read the netlist as text, since a second design cannot be linked beside the layout.
set synthesized_area 0.0
set synthesized_cells 0
set unknown {}
set handle [open $::env(CHECK_SYNTH)]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master_name]} continue
    if {$master_name in {module input output inout wire assign}} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        dict incr unknown $master_name
        continue
    }
    if {[$master isBlock] || [physical $master]} continue
    incr synthesized_cells
    set synthesized_area [expr {$synthesized_area + [master_area $master]}]
}
close $handle
dict for {name count} $unknown { fail "synthesized netlist uses $count cells of unknown type $name" }
if {$synthesized_cells == 0} { fail "no cell read from $::env(CHECK_SYNTH)" }
puts [format "report_cells: synthesized netlist %s, %d cells of %.1f um2" $::env(CHECK_SYNTH) \
    $synthesized_cells $synthesized_area]

# Judge the figures
if {$core_area > 0 && $cells > 0} {
    set start [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
    set now [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
    set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]
    puts [format "report_cells: utilization at the start %.2f%% (limit %.1f%%)" $start $start_limit]
    puts [format "report_cells: utilization of the layout %.2f%% with physical-only cells, %.2f%% without" \
        $now [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts [format "report_cells: flavours LVT %d, RVT %d, SLVT %d, other %d" \
        [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [dict get $flavours other]]
    puts [format "report_cells: SLVT share %.2f%% of %d cells (limit %.1f%%)" $slvt $cells $slvt_limit]
    if {$start > $start_limit} { fail [format "starting utilization %.2f%% is over %.1f%%" $start $start_limit] }
    if {$slvt > $slvt_limit} { fail [format "SLVT share %.2f%% is over %.1f%%" $slvt $slvt_limit] }
    if {[dict get $flavours other]} { fail "[dict get $flavours other] cells of no known flavour" }
}

# Clock cells on data nets
# The clock inverters are kept for the clock trees, so every one off a tree is a finding. The trees
# are walked from the clock ports through buffers, inverters and clock gates, CLK to GCLK.
set clock_only_masters {CKINVDC*}

# Walk each tree from its port
set clock_nets {}
set tree_masters {}
foreach port {clk aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
        continue
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV)} $master_name] &&
                !([string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK")} continue
            dict incr tree_masters $master_name
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
set masters_text {}
foreach name [lsort [dict keys $tree_masters]] { lappend masters_text "$name [dict get $tree_masters $name]" }
puts "report_cells: clock trees of clk and aclk: [dict size $clock_nets] nets, cells [join $masters_text {, }]"

# Find the clock-only cells with a pin on a net off the trees
set in_trees 0
set on_data {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set clock_only 0
    foreach pattern $clock_only_masters {
        if {[string match $pattern $master_name]} { set clock_only 1 }
    }
    if {!$clock_only} continue
    set data_nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {![dict exists $clock_nets [$net getName]]} { lappend data_nets [$net getName] }
    }
    if {[llength $data_nets]} {
        lappend on_data [list [$inst getName] $master_name $data_nets]
    } else {
        incr in_trees
    }
}
puts "report_cells: clock-only cells ($clock_only_masters): $in_trees in the clock trees, [llength $on_data] on data nets"
foreach entry [lrange $on_data 0 9] {
    lassign $entry name master_name data_nets
    fail "clock-only cell $name ($master_name) on data nets [join $data_nets {, }]"
}
if {[llength $on_data] > 10} { fail "[expr {[llength $on_data] - 10}] more clock-only cells on data nets" }
finish
