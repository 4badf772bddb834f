# pimc synthesis

# Read the settings from the command line
# Words: -top MODULE -lanes N -out DIR -threads N -sdc FILE -effort LEVEL -margin PS -derate FACTOR
#        -dont_use "CELLS" -rtl "FILES"
# The top pimc takes LANES from -lanes. Another top, such as the derivative pimc_lanes3, sets LANES
# on its own instance of pimc, and the netlist is named after it.
array set setting {-top pimc -lanes 2 -out build/flow/synth -threads 8 -sdc constraints/pimc_func.sdc -rtl {}
                   -effort medium -margin 0 -derate 1.05 -dont_use {}}
array set setting $argv
set out $setting(-out)
file mkdir $out
set_thread_count $setting(-threads)
set top $setting(-top)
if {$top eq "pimc"} {
    puts "synthesis: LANES=$setting(-lanes), results in $out"
} else {
    puts "synthesis: top $top, results in $out"
}

# Read the slow corner of the three threshold flavours, then the macros
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach flavour {L R SL} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib.gz]
    }
}
set macros {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21}
set macro_libs [lmap macro $macros { string cat $platform/lib/NLDM/$macro.lib }]
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Read the process and cell views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

# Bar cells the layout does not take
# DFFHQx4 has no scan twin. Scan flops and clock gates come only from the scan swap and the RTL's
# own instances, and the platform bars the weak xp cells to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7*}
if {$setting(-dont_use) ne ""} { set_dont_use $setting(-dont_use) }

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Read the RTL
set rtl $setting(-rtl)
if {$rtl eq ""} { set rtl [lsort [glob rtl/*.v]] }
puts "synthesis: reading [llength $rtl] RTL files"
if {$top eq "pimc"} {
    read_rtl -top pimc -parameter LANES=$setting(-lanes) -ignore_assertions {*}$rtl
} else {
    read_rtl -top $top -ignore_assertions {*}$rtl
}
link_design

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# Read the layout constraints
read_sdc -read_dir /opt/signoff $setting(-sdc)

# Add the setup margin and late cell derate of the command line
# The defaults equal the constraints and add nothing.
set_clock_uncertainty -setup [expr {25 + $setting(-margin)}] [all_clocks]
set_timing_derate -late -cell_delay $setting(-derate)

# Build, keeping the stages for equivalence checking
file delete -force $out/stages
synthesize -effort $setting(-effort) -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
puts "synthesis: done, netlist $out/$top.v"
