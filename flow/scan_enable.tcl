# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set fanout 24

# Find the net that reaches the scan flops
set root ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [[$inst findITerm SE] getNet]
        break
    }
}
if {$root eq ""} { utl::error FLW 931 "no scan flop found for the scan enable tree" }

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split the loads of a net into groups by place, and drive each group from its own buffer
proc buffer_level {net level master fanout} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[pin_centre $iterm]] }
    }
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    if {$groups <= 1} { return 0 }
    set strips [expr {int(ceil(sqrt($groups)))}]
    set per_strip [expr {([llength $loads] + $strips - 1) / $strips}]
    set by_x [lsort -integer -index 1 $loads]
    set index 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set column [lsort -integer -index 2 [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
        for {set start 0} {$start < [llength $column]} {incr start $fanout} {
            set group [lrange $column $start [expr {$start + $fanout - 1}]]
            set name scan_enable_${level}_$index
            set branch [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                incr x $load_x
                incr y $load_y
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            incr index
        }
    }
    return $index
}

# Build levels until the root drives few enough buffers
set level 0
while {[set added [buffer_level $root $level $buffer_master $fanout]] > 0} {
    puts "scan: scan enable level $level has $added buffers"
    incr level
}

# Keep the tree from removal, since timing-driven placement takes out every buffer first
foreach inst [$block getInsts] {
    if {[string match scan_enable_*_buffer [$inst getName]]} { $inst setDoNotTouch 1 }
}
