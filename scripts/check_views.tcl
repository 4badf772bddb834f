# Read-back of the hand-off views

set project [file dirname [file dirname [file normalize [info script]]]]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/build/views"}]
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "pimc"}]
set logs [expr {[info exists ::env(CHECK_LOGS)] ? $::env(CHECK_LOGS) : "$project/build/checks"}]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set macros {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21}

set failures 0

# Give a path inside the checkout relative to it
proc shown {path} {
    set root $::project/
    expr {[string first $root $path] == 0 ? [string range $path [string length $root] end] : $path}
}
proc fail {text} {
    incr ::failures
    puts "check_views: FAIL $text"
}
proc finish {} {
    if {$::failures} {
        puts "check_views: FAIL ($::failures findings)"
        exit 1
    }
    puts "check_views: PASS"
    exit 0
}

# Run each step in an OpenROAD session of its own and collect the verdicts
# The views of the two corners name the same cell, and OpenSTA cannot drop a constraint that has a
# reference pin, so every corner and mode gets a fresh session. A session that runs past half an
# hour is stopped and fails.
if {![info exists ::env(CHECK_VIEWS_STEP)]} {
    file mkdir $logs
    puts "check_views: views in [shown $views], logs in [shown $logs]"
    set steps {abstract {timing slow func} {timing slow shift} {timing fast func} {timing fast shift}}
    set failed {}
    foreach step $steps {
        set name [join $step _]
        set log [open $logs/check_views_$name.log w]
        set ::env(CHECK_VIEWS_STEP) $step
        set session [open "|timeout 1800 openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1" r]
        set verdict ""
        while {[gets $session line] >= 0} {
            puts $log $line
            if {[string match "check_views:*" $line]} {
                puts $line
                flush stdout
                if {$line eq "check_views: PASS"} { set verdict pass }
            }
        }
        close $log
        if {[catch {close $session}] || $verdict ne "pass"} { lappend failed $name }
    }
    if {[llength $failed]} {
        puts "check_views: FAIL in [join $failed {, }], see [shown $logs]/check_views_*.log"
        exit 1
    }
    puts "check_views: PASS, all [llength $steps] sessions"
    exit 0
}

lassign $::env(CHECK_VIEWS_STEP) step corner mode
proc view {name} {
    set path $::views/$name
    if {![file isfile $path] || [file size $path] == 0} {
        fail "view $name is missing or empty"
        finish
    }
    return $path
}

# Run a command, fail if it stops, and count the warnings that it prints
proc quietly {label command} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $command} message]
    set text [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING} $text]
    if {$status} {
        fail "$label stopped: $message"
        finish
    }
    return $warnings
}

# Read the technology, cell and macro LEFs of the kit
proc read_kit_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} { read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach macro $::macros { read_lef $::platform/lef/$macro.lef }
}

# Liberty files of the kit at one corner, macros last
proc kit_libraries {corner} {
    set process [dict get {slow SS fast FF} $corner]
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
            OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
            SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach macro $::macros { lappend files $::platform/lib/NLDM/$macro.lib }
    return $files
}

# The kit's sequential library of a corner, whose conditions the view must share
proc kit_reference {corner} {
    return $::platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_[dict get {slow SS fast FF} $corner]_nldm_220123.lib
}

# Nominal voltage and temperature of a Liberty file, as "0.63 V 100 C"
proc nominal_conditions {path} {
    set file [open $path]
    set head [read $file 20000]
    close $file
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $head -> voltage] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature]} {
        return "no nominal conditions"
    }
    format "%g V %g C" $voltage $temperature
}

# Ports of the netlist's top module, bits expanded, as {name direction}
proc netlist_ports {netlist} {
    set ports {}
    set file [open $netlist]
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp "^module $::design\\M" $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports [list $name $direction]
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    lappend ports [list "$name\[$bit\]" $direction]
                }
            }
        }
        if {[regexp {^\s*endmodule} $line]} break
    }
    close $file
    return $ports
}

# Abstract: the block's macro among the kit's LEFs
if {$step eq "abstract"} {
    set lef [view $::design.lef]
    set netlist [view $::design.v]
    read_kit_lefs
    set warnings [quietly "reading $lef" { read_lef $lef }]
    puts "check_views: read the kit's LEFs and [shown $lef] ($warnings warnings)"
    if {$warnings} { fail "reading the block's LEF gave $warnings warnings" }
    set master [[ord::get_db] findMaster $::design]
    if {$master eq "NULL"} {
        fail "the LEF has no macro $::design"
        finish
    }
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

    # Compare the size with the die of the layout settings
    set width [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    # Take the die of this level's branch of the settings
    set settings [open $project/flow/config.mk]
    set branch all
    set die ""
    foreach line [split [read $settings] \n] {
        if {[regexp {^ifeq \(\$\(DESIGN_NAME\),(\w+)\)} $line -> name]} {
            set branch [expr {$name eq $::design ? "taken" : "skipped"}]
        } elseif {[regexp {^else\M} $line]} {
            set branch [expr {$branch eq "taken" ? "skipped" : "taken"}]
        } elseif {[regexp {^endif\M} $line]} {
            set branch all
        } elseif {$branch ne "skipped"} {
            regexp {DIE_AREA\s*\??=\s*([-0-9. ]+)$} $line -> die
        }
    }
    close $settings
    if {[llength $die] != 4} {
        fail "no DIE_AREA for $::design in flow/config.mk"
        finish
    }
    lassign $die x0 y0 x1 y1
    set die_width [expr {$x1 - $x0}]
    set die_height [expr {$y1 - $y0}]
    puts [format "check_views: macro %s, class %s, %.3f x %.3f um (die %.3f x %.3f um)" \
        $::design [$master getType] $width $height $die_width $die_height]
    if {[$master getType] ne "BLOCK"} { fail "$::design is of class [$master getType], not BLOCK" }
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        fail "the macro's size differs from the die"
    }

    # Compare the signal pins with the netlist's ports
    set expected [netlist_ports $netlist]
    set found {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        set shapes 0
        set on_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                incr shapes
                dict set layers [$layer getName] 1
                if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
                    set on_edge 1
                }
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [list [$mterm getSigType] [dict keys $layers] $shapes]
        } else {
            dict set found $name [list [string tolower [$mterm getIoType]] [dict keys $layers] $shapes $on_edge]
        }
    }
    set missing 0
    set wrong 0
    set layer_count {}
    foreach port $expected {
        lassign $port name direction
        if {![dict exists $found $name]} {
            incr missing
            fail "port $name of the netlist has no pin in the LEF"
            continue
        }
        lassign [dict get $found $name] pin_direction layers shapes on_edge
        foreach layer $layers { dict incr layer_count $layer }
        if {$pin_direction ne $direction} {
            incr wrong
            fail "pin $name is $pin_direction in the LEF and $direction in the netlist"
        }
        if {$shapes == 0 || !$on_edge} {
            incr wrong
            fail "pin $name has [expr {$shapes ? "no shape on the block's edge" : "no shape"}]"
        }
        dict unset found $name
    }
    foreach name [dict keys $found] { fail "LEF pin $name is no port of the netlist" }
    puts [format "check_views: %d signal pins for %d netlist ports, %d missing, %d wrong, %d extra; layers %s" \
        [expr {[llength $expected] - $missing}] [llength $expected] $missing $wrong [dict size $found] \
        [join [lmap {layer count} $layer_count { string cat "$layer $count" }] ", "]]

    # Supply pins on M9
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $net]} {
            fail "no supply pin $net"
            continue
        }
        lassign [dict get $supplies $net] type layers shapes
        puts "check_views: supply pin $net, $type, $shapes shapes on [join $layers {, }]"
        if {$type ne $use} { fail "$net is $type, not $use" }
        if {$layers ne {M9} || $shapes == 0} { fail "$net is not on M9 alone" }
    }

    # Obstructions over every routing layer that the block uses
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} { dict set obstructed [$layer getName] 1 }
    }
    set routing [lmap layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        $layer getName
    }]
    puts "check_views: obstructions on [join [dict keys $obstructed] {, }]"

    # Pins clear of the obstructions of their own layer
    # An obstruction over a pin of its layer keeps the chip's router off that pin.
    set covered {}
    set pin_count {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach pin [$mpin getGeometry] {
                set layer [$pin getTechLayer]
                if {$layer eq "NULL"} continue
                dict incr pin_count [$layer getName]
                foreach box [$master getObstructions] {
                    if {[$box getTechLayer] ne $layer} continue
                    if {[$box xMin] < [$pin xMax] && [$pin xMin] < [$box xMax] && [$box yMin] < [$pin yMax] && [$pin yMin] < [$box yMax]} {
                        dict lappend covered [$layer getName] [$mterm getName]
                        break
                    }
                }
            }
        }
    }
    puts [format "check_views: %d of %d pin shapes under an obstruction of their layer (%s)" \
        [llength [concat {*}[dict values $covered]]] [tcl::mathop::+ {*}[dict values $pin_count]] \
        [join [lmap {layer count} $pin_count { string cat "$layer $count" }] ", "]]
    dict for {layer names} $covered {
        set names [lsort -unique $names]
        fail "[llength $names] pins lie under an obstruction on $layer: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " and more" : ""}]"
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {$layer ni $routing} {
            fail "the kit has no routing layer $layer"
        } elseif {![dict exists $obstructed $layer]} {
            fail "no obstruction on $layer, which the block uses"
        }
    }

    # Timing views: each with the kit's Liberty of its corner, the two corners in one session
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library [kit_libraries $corner] { read_liberty -corner $corner $library }
        set library [view ${::design}_$corner.lib]
        set warnings [quietly "reading $library" { read_liberty -corner $corner $library }]
        set cell [get_lib_cells -quiet ${::design}_$corner/$::design]
        if {![llength $cell]} {
            fail "$library has no cell $::design in a library ${::design}_$corner"
            continue
        }
        set names [lmap pin [get_lib_pins -quiet ${::design}_$corner/$::design/*] { get_name $pin }]
        set absent [lmap port $expected { expr {[lindex $port 0] in $names ? [continue] : [lindex $port 0]} }]
        set conditions [lmap file [list $library [kit_reference $corner]] { nominal_conditions $file }]
        puts [format "check_views: %s read with the kit's %s Liberty (%d warnings), %d of %d netlist ports, %s (kit %s)" \
            [file tail $library] $corner $warnings [expr {[llength $expected] - [llength $absent]}] [llength $expected] \
            [lindex $conditions 0] [lindex $conditions 1]]
        if {$warnings} { fail "reading $library gave $warnings warnings" }
        foreach name $absent { fail "${::design}_$corner has no pin $name" }
        if {[lindex $conditions 0] ne [lindex $conditions 1]} { fail "${::design}_$corner is not at the kit's $corner conditions" }
        foreach clock {clk aclk} {
            set pin [get_lib_pins -quiet ${::design}_$corner/$::design/$clock]
            if {![llength $pin] || ![get_property $pin is_clock]} { fail "${::design}_$corner/$clock is no clock pin" }
        }
    }
    finish
}

# Tables of a timing view, as {pin related type early kind template rows} and the templates
proc read_timing_view {path} {
    set file [open $path]
    set templates {}
    set arcs {}
    set pin ""
    set template ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} continue
        if {$pin eq "" && [regexp {^\s*variable_(\d)\s*:\s*(\w+)} $line -> axis variable]} {
            dict set templates $template variable_$axis $variable
            continue
        }
        if {$pin eq "" && [regexp {^\s*index_(\d)\s*\("([^"]*)"\)} $line -> axis values]} {
            dict set templates $template index_$axis [split $values ,]
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set early 0
            continue
        }
        if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
        if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
        if {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
            continue
        }
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> kind table]} {
            set text ""
            while {[gets $file line] >= 0 && ![regexp {^\s*\}} $line]} { append text $line }
            set rows [lmap row [regexp -all -inline {"[^"]*"} $text] { split [string trim $row {"}] , }]
            lappend arcs [list $pin $related $type $early $kind $table $rows]
        }
    }
    close $file
    list $templates $arcs
}

# Interpolate along one axis, and extrapolate beyond its ends
proc interpolate {index values at} {
    set count [llength $index]
    if {$count == 1} { return [lindex $values 0] }
    set upper 1
    while {$upper < $count - 1 && [lindex $index $upper] < $at} { incr upper }
    set x0 [lindex $index [expr {$upper - 1}]]
    set x1 [lindex $index $upper]
    set y0 [lindex $values [expr {$upper - 1}]]
    set y1 [lindex $values $upper]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# Look a table up at a point given as {variable value}
proc lookup {templates table rows point} {
    if {$table eq "scalar"} { return [lindex $rows 0 0] }
    set first [dict get $point [dict get $templates $table variable_1]]
    set index_1 [dict get $templates $table index_1]
    if {![dict exists $templates $table variable_2]} { return [interpolate $index_1 [lindex $rows 0] $first] }
    set second [dict get $point [dict get $templates $table variable_2]]
    set index_2 [dict get $templates $table index_2]
    set column [lmap row $rows { interpolate $index_2 $row $second }]
    interpolate $index_1 $column $first
}

# Budgets of every port, from the constraints as handed off
proc port_budgets {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set budgets {}
    foreach {-> clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+)} $text] {
        dict set budgets clock $clock period $period
    }
    foreach {-> side amount clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $text] {
        dict set budgets clock $clock $side $amount
    }
    set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$}
    foreach {-> direction amount clock side port} [regexp -all -inline -line $pattern $text] {
        dict set budgets port $port direction $direction
        dict set budgets port $port clock $clock
        dict set budgets port $port $side $amount
    }
    foreach {-> load port} [regexp -all -inline -line {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $text] {
        dict set budgets port $port load $load
    }
    return $budgets
}

# Name a group of ports by its interface
proc interface {port} {
    switch -glob -- $port {
        tx_* - rx_* { return "sample" }
        co_* { return "cancelled-sample" }
        s_axi_* - irq { return "bus" }
        default { return "control" }
    }
}

# Linked netlist, one corner and one mode
set netlist [view $::design.v]
set spef [view $::design.spef]
set sdc [view ${::design}_$mode.sdc]
read_kit_lefs
foreach library [kit_libraries $corner] { read_liberty $library }
set warnings [quietly "linking $netlist" {
    read_verilog $netlist
    link_design $::design
}]
puts [format "check_views: %s %s, %s linked against the kit and macro views at %s (%d warnings), %d instances" \
    $corner $mode [file tail $netlist] $corner $warnings [llength [[ord::get_db_block] getInsts]]]
if {$warnings} { fail "linking $netlist gave $warnings warnings" }

# Constraints of the mode, then the parasitics
set warnings [quietly "reading $sdc" { read_sdc $sdc }]
puts "check_views: $corner $mode, [file tail $sdc] read on the linked netlist ($warnings warnings)"
if {$warnings} { fail "reading $sdc gave $warnings warnings" }
set warnings [quietly "reading $spef" { read_spef $spef }]
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "no annotation report for $spef"
    finish
}

# Count the unannotated drivers that have a load
# Unused macro read bits and adder carries drive no net, and the SPEF rightly leaves them out.
set loaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        incr loaded
    }
}
puts "check_views: $corner $mode, [file tail $spef] read ($warnings warnings), $unannotated drivers unannotated, $loaded of them with a load"
if {$warnings} { fail "reading $spef gave $warnings warnings" }
if {$loaded} { fail "$loaded loaded drivers have no parasitics in $spef" }

# Chain outputs against the clock of the flop that ends each chain
# A tester samples each chain output on the clock tree that launches it, so the shift constraints
# must time the output against that clock. The launching flop and its clock are traced in the
# netlist, because OpenSTA passes no edge through a clock gate whose test enable is held at 1, and
# leaves the gated flops at the ends of chains untimed in this mode.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc launching_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
if {$mode eq "shift"} {
    set budgets [port_budgets $sdc]
    set block [ord::get_db_block]
    set outputs [lsort -dictionary [lmap port [get_ports -quiet scan_out*] { get_full_name $port }]]
    if {![llength $outputs]} { fail "the netlist has no scan_out ports" }
    foreach name $outputs {
        set net [[$block findBTerm $name] getNet]
        set flop ""
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set net [[$inst findITerm A] getNet]
                continue
            }
            set flop $inst
            break
        }
        if {$flop eq "" || [$flop findITerm CLK] eq "NULL"} {
            fail "$corner shift: no flop drives $name through buffers"
            continue
        }
        set launch [launching_clock [[$flop findITerm CLK] getNet]]
        if {$launch eq ""} {
            fail "$corner shift: the clock of [$flop getName], which drives $name, reaches no clock port"
            continue
        }
        set timed [expr {[dict exists $budgets port $name clock] ? [dict get $budgets port $name clock] : "nothing"}]
        puts "check_views: $corner shift $name launched by $launch at [$flop getName], timed against $timed"
        if {$launch ne $timed} { fail "$corner shift: $name is launched by $launch and timed against $timed" }
    }
}
if {$mode ne "func"} finish

# Mean clock arrival at the registers, which every port budget counts from
source /opt/signoff/sdc.tcl
set budgets [port_budgets $sdc]
foreach clock [dict keys [dict get $budgets clock]] {
    dict set budgets clock $clock mean [mean_clock_arrival $clock]
    puts [format "check_views: %s %s mean arrival %.1f ps, period %.3f ps, uncertainty %.0f ps setup, %.0f ps hold" \
        $corner $clock [dict get $budgets clock $clock mean] [dict get $budgets clock $clock period] \
        [dict get $budgets clock $clock setup] [dict get $budgets clock $clock hold]]
}

# Port timing of the Liberty view against the budgets
# Each table is read at the slew that the constraints' driver gives the port, and at the output's
# own capacitance plus the constraints' load. The view keeps the setup uncertainty in its setup
# times but not in its clock-to-output, so the output budgets take it off the period.
set library [view ${::design}_$corner.lib]
lassign [read_timing_view $library] templates arcs
proc port_slew {name} {
    set port [get_ports $name]
    expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}
}
# The writer may put other attributes between the direction and the capacitance, such as
# same_signal where two outputs carry the same function (two chains that end on spare flops).
set capacitance {}
set file [open $library]
foreach {-> pin value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;(?:\s*\w+ : [^;\n]*;)*?\s*capacitance : ([0-9.]+);} [read $file]] {
    dict set capacitance $pin $value
}
close $file
set worst {}
set timed {}
set elsewhere {}
set insertion {}
foreach arc $arcs {
    lassign $arc pin related type early kind table rows
    if {$type in {min_clock_tree_path max_clock_tree_path} && $kind eq "cell_rise"} {
        dict set insertion $pin $type [lookup $templates $table $rows [list input_net_transition [port_slew $pin]]]
        continue
    }
    if {![dict exists $budgets port $pin]} continue
    set port [dict get $budgets port $pin]
    set clock [dict get $port clock]
    if {$related ne $clock} {
        if {$type in {setup_rising hold_rising rising_edge}} { dict set elsewhere $pin "$related, constrained on $clock" }
        continue
    }
    set timing [dict get $budgets clock $clock]
    set mean [dict get $timing mean]
    set period [dict get $timing period]
    set point [list related_pin_transition [port_slew $clock] input_net_transition [port_slew $clock]]
    switch -- $type {
        setup_rising {
            lappend point constrained_pin_transition [port_slew $pin]
            set figure [expr {[lookup $templates $table $rows $point] + $mean}]
            set check "setup"
            set budget [expr {$period - [dict get $port max]}]
            set basis [format "%s period %.3f less input delay %.0f" $clock $period [dict get $port max]]
        }
        hold_rising {
            lappend point constrained_pin_transition [port_slew $pin]
            set figure [expr {[lookup $templates $table $rows $point] - $mean}]
            set check "hold"
            set budget [expr {0.0 - [dict get $port min]}]
            set basis [format "input delay %.0f at least" [dict get $port min]]
        }
        rising_edge {
            lappend point total_output_net_capacitance [expr {[dict get $capacitance $pin] + [dict get $port load]}]
            set delay [expr {[lookup $templates $table $rows $point] - $mean}]
            if {$early} {
                set figure [expr {-$delay}]
                set check "earliest change"
                set budget [expr {[dict get $port min] - [dict get $timing hold]}]
                set basis [format "output delay %.0f at least, and uncertainty %.0f" [dict get $port min] [dict get $timing hold]]
            } else {
                set figure $delay
                set check "clock to output"
                set budget [expr {$period - [dict get $port max] - [dict get $timing setup]}]
                set basis [format "%s period %.3f less output delay %.0f and uncertainty %.0f" $clock $period \
                    [dict get $port max] [dict get $timing setup]]
            }
        }
        default continue
    }
    dict set timed $pin 1
    set key [list [interface $pin] [dict get $port direction] $check]
    if {![dict exists $worst $key] || $figure - $budget > [lindex [dict get $worst $key] 0] - [lindex [dict get $worst $key] 1]} {
        dict set worst $key [list $figure $budget $pin $basis]
    }
}

# Insertion delay that the view gives the chip's clock tree
foreach clock [dict keys [dict get $budgets clock]] {
    if {![dict exists $insertion $clock min_clock_tree_path] || ![dict exists $insertion $clock max_clock_tree_path]} {
        fail "${::design}_$corner gives $clock no insertion delay"
        continue
    }
    puts [format "check_views: %s %s insertion in the view %.1f to %.1f ps, rising" $corner $clock \
        [dict get $insertion $clock min_clock_tree_path] [dict get $insertion $clock max_clock_tree_path]]
}

# Report the worst port of each interface and check
# The earliest output change is counted after the mean clock arrival and must not come sooner than
# its budget, so it is compared with its sign turned.
set order {}
foreach group {sample cancelled-sample bus control} {
    foreach direction {input output} {
        foreach check {setup hold "clock to output" "earliest change"} { lappend order [list $group $direction $check] }
    }
}
foreach key $order {
    if {![dict exists $worst $key]} continue
    lassign $key group direction check
    lassign [dict get $worst $key] figure budget pin basis
    set shown [expr {$check eq "earliest change" ? -$figure : $figure}]
    set limit [expr {$check eq "earliest change" ? -$budget : $budget}]
    set relation [expr {$check eq "earliest change" ? "at least" : "at most"}]
    puts [format "check_views: %s %s %ss, %s %.1f ps at %s, budget %s %.1f ps (%s)" \
        $corner $group $direction $check $shown $pin $relation $limit $basis]
    if {$figure > $budget} { fail "$corner $group $direction $pin is over its budget" }
}

# Ports without an arc in the view
# Inputs that no register reads are listed in the sign-off settings of every layout. The scan controls, which
# the functional constraints hold by case analysis, have no arc either.
set file [open $project/signoff/pimc_common.toml]
set unread ""
regexp {what = "unread_input"\s*names = \[([^\n]*)\]} [read $file] -> unread
close $file
set unread [lmap name [split $unread ,] { string trim $name {" } }]
set untimed {}
dict for {pin port} [dict get $budgets port] {
    if {[dict exists $timed $pin]} continue
    set group [interface $pin]
    if {[dict exists $elsewhere $pin]} {
        puts "check_views: $corner $pin is timed from [dict get $elsewhere $pin]"
        if {$group ne "control"} { fail "$corner $pin is timed from another clock than its constraint's" }
        continue
    }
    dict lappend untimed $group $pin
    if {$group in {sample cancelled-sample bus} && $pin ni $unread} { fail "$corner $pin has no arc in ${::design}_$corner.lib" }
}
dict for {group pins} $untimed {
    puts "check_views: $corner $group ports without an arc: [llength $pins] ([join [lsort -dictionary $pins] {, }])"
}
finish
