# Metal-only change

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the edit list
# Each line is one edit, with names as the database gives them:
#   disconnect INSTANCE PIN         take a pin off its net
#   tie INSTANCE PIN ISLAND low|high
#                                   hold a freed input at the tie cell of a spare island
#   connect INSTANCE PIN NET        put a pin on a net, off the one it was on
#   use SPARE PIN NET               drive a new net from a spare cell's output
set edits {}
set edits_name $::env(ECO_EDITS)
if {[string first $::env(PROJECT_DIR)/ $edits_name] == 0} {
    set edits_name [string range $edits_name [string length $::env(PROJECT_DIR)/] end]
}
set file [open $::env(ECO_EDITS)]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} continue
    if {[lindex $words 0] ni {disconnect tie connect use}} {
        utl::error FLW 951 "$edits_name:$number: unknown edit '[lindex $words 0]'"
    }
    set count [dict get {disconnect 3 tie 5 connect 4 use 4} [lindex $words 0]]
    if {[llength $words] != $count} {
        utl::error FLW 952 "$edits_name:$number: '[lindex $words 0]' takes [expr {$count - 1}] names"
    }
    lappend edits [list $number {*}$words]
}
close $file
puts "metal_eco: [llength $edits] edits from $edits_name"

proc pin_of {number instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { utl::error FLW 953 "edit line $number: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 954 "edit line $number: $instance has no pin $pin" }
    return $iterm
}

# Record every instance and every wire, to show afterwards what the change moved
proc snapshot_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
proc snapshot_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
    return $wires
}
proc open_inputs {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}
set cells_before [snapshot_cells]
set wires_before [snapshot_wires]
set open_before [open_inputs]
puts "metal_eco: [llength $open_before] inputs on no net before the change"

# Keep global routing open while the nets change
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/grt_setup.tcl
global_route -start_incremental

# Apply the edits
# A spare keeps its place and size, so only its hold against the repairs is lifted.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        dict set ::touched [$net getName] $net
    }
}
foreach edit $edits {
    set arguments [lassign $edit number kind instance pin]
    set iterm [pin_of $number $instance $pin]
    [$iterm getInst] setDoNotTouch 0
    switch -- $kind {
        disconnect {
            if {[$iterm getNet] eq "NULL"} { utl::error FLW 955 "edit line $number: $instance/$pin is on no net" }
            touch [$iterm getNet]
            $iterm disconnect
        }
        tie {
            lassign $arguments island level
            if {![$iterm isInputSignal]} { utl::error FLW 956 "edit line $number: $instance/$pin is not an input" }
            if {[$iterm getNet] ne "NULL"} { utl::error FLW 957 "edit line $number: $instance/$pin is still on a net" }
            set net [$block findNet ${island}_$level]
            if {$net eq "NULL" || ![string match spare_* $island]} {
                utl::error FLW 958 "edit line $number: no tie net ${island}_$level"
            }
            touch $net
            $iterm connect $net
        }
        connect {
            set net [$block findNet [lindex $arguments 0]]
            if {$net eq "NULL"} { utl::error FLW 959 "edit line $number: no net [lindex $arguments 0]" }
            touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            touch $net
            $iterm connect $net
        }
        use {
            set name [lindex $arguments 0]
            if {![string match spare_* $instance]} { utl::error FLW 960 "edit line $number: $instance is not a spare" }
            if {![$iterm isOutputSignal]} { utl::error FLW 961 "edit line $number: $instance/$pin is not an output" }
            if {[$iterm getNet] ne "NULL"} { utl::error FLW 962 "edit line $number: $instance/$pin already drives a net" }
            if {[$block findNet $name] ne "NULL"} { utl::error FLW 963 "edit line $number: net $name exists" }
            set net [odb::dbNet_create $block $name]
            touch $net
            $iterm connect $net
        }
    }
}

# Refuse a change that leaves an input open or a net badly driven
set refused 0
foreach pin [open_inputs] {
    if {$pin ni $open_before} {
        incr refused
        puts "metal_eco: REFUSED $pin is an input on no net"
    }
}
set emptied {}
dict for {name net} $touched {
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        lappend emptied $name
    } elseif {$drivers != 1} {
        incr refused
        puts "metal_eco: REFUSED net $name has $drivers drivers"
    } elseif {$loads == 0 && ![llength [$net getBTerms]]} {
        incr refused
        puts "metal_eco: REFUSED net $name has a driver and no load"
    }
}
if {$refused} { utl::error FLW 964 "the change is refused: $refused faults in the edit list" }

# Take the wires off every net that the edits touched, and remove nets left with no pin
foreach name $emptied {
    odb::dbNet_destroy [dict get $touched $name]
    dict unset touched $name
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_eco: [dict size $touched] nets to route, [llength $emptied] nets removed"
global_route -end_incremental

# Route on the signal layers, with the vias from M1 up
# Where the router finds a pin that it cannot reach for another net's wires, that net's wires come
# off too and the route runs again.
set ripped [dict keys $touched]
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    } message]
    if {!$failed} break
    set blocking {}
    foreach word [regexp -all -inline {[^\s,:;'"()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> instance pin]} {
            set inst [$block findInst $instance]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} { set net [[$inst findITerm $pin] getNet] }
        }
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $ripped} { lappend blocking $net }
    }
    if {$attempt > 3 || ![llength $blocking]} { utl::error FLW 965 "detailed route failed: $message" }
    foreach net $blocking {
        puts "metal_eco: the router names [$net getName], whose wires come off too"
        lappend ripped [$net getName]
        global_route -start_incremental
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        global_route -end_incremental
    }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_metal_eco_antennas.log]

# Show that every cell kept its master, place and orientation
set cells_after [snapshot_cells]
set changed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        incr changed
        puts "metal_eco: FAIL instance $name changed"
    }
}
if {$changed || [dict size $cells_after] != [dict size $cells_before]} {
    utl::error FLW 966 "the change moved, resized, added or removed cells"
}

# Report the rerouted nets and the longest new wire
set wires_after [snapshot_wires]
set moved 0
dict for {name length} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] != $length} { incr moved }
}
set longest 0.0
set longest_net ""
foreach name $ripped {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set length [expr {[[$net getWire] getLength] / $dbu}]
    if {$length > $longest} {
        set longest $length
        set longest_net $name
    }
}
puts "metal_eco: nets_rerouted [llength $ripped], [dict size $touched] that the edits touched and\
    [expr {[llength $ripped] - [dict size $touched]}] that the router named; $moved nets have other wiring after the route"
puts [format "metal_eco: longest new wire %.2f um on %s" $longest $longest_net]
puts "metal_eco: $antennas antenna violations, cells unchanged"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "metal_eco: done"
