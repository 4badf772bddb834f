# On-chip variation

# Derate cells and nets
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the macros, which have a typical view only
set typical_macros [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros
