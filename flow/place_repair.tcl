# Setup repair after placement

source $::env(FLOW_SCRIPTS)/repair_cells.tcl

# Repair setup under ideal clocks, then legalize again
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
