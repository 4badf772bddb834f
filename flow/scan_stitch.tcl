# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Trace a clock net back through buffers and clock gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Remove a net that nothing reads, with the cells that only drove it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver $iterm
    }
    set inputs {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unloaded $input }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops with their clock domain and place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk aclk}} {
        utl::error FLW 921 "[$inst getName] is clocked from '$domain', not from clk or aclk"
    }
    lappend flops [list $inst $domain {*}[centre $inst]]
}
set total [llength $flops]
if {$total < $chain_count} { utl::error FLW 922 "only $total scan flops for $chain_count chains" }
puts "scan: stitching $total flops into $chain_count chains"

# Cut the die into upright strips of equal flop count, one chain a strip
# Each chain runs north along the west half of its strip and back south along the east half, so
# that it starts and ends near the test pins. Within a chain the clk flops come first, then the
# aclk flops behind a lockup latch.
set by_x [lsort -integer -index 2 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set first 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length

    set half [expr {$length / 2}]
    set west [lsort -integer -index 3 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 3 [lrange $strip $half end]]
    set path [concat $west $east]
    set ordered [concat [lsearch -all -inline -index 1 $path clk] [lsearch -all -inline -index 1 $path aclk]]
    lappend chains $ordered
}

# Connect one chain: scan input, flops in order, lockup latch at the change of clock, scan output
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
set unread 0
foreach ordered $chains {
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain clk
    set previous_clock ""
    set lockups 0
    foreach flop $ordered {
        lassign $flop inst domain
        if {$domain ne $previous_domain && $previous_clock ne ""} {
            set name scan_lockup_$chain
            set latch [odb::dbInst_create $block $lockup_master $name]
            $latch setLocation {*}[lrange $flop 2 3]
            $latch setPlacementStatus PLACED
            set latch_out [odb::dbNet_create $block ${name}_q]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q] connect $latch_out
            set previous_net $latch_out
            incr lockups
            puts $report "chain $chain lockup $name"
        }
        [$inst findITerm SI] connect $previous_net
        # Give an output that nothing reads a net, so that the chain can pass through it
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_link_${chain}_[incr unread]]
        }
        set previous_net [$output getNet]
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_domain $domain
        puts $report "chain $chain flop [$inst getName] $domain"
    }

    # Drive the scan output from the last flop in place of the constant of the RTL
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous_net
    remove_unloaded $constant
    puts [format "scan: chain %d has %d flops, %d lockup latch" $chain [llength $ordered] $lockups]
    incr chain
}
close $report

# Build the scan enable tree on the stitched flops
source $::env(FLOW_SCRIPTS)/scan_enable.tcl

# Join the new cells to the supply nets
global_connect
