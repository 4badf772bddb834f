# Timing repair after the clock tree

# Read the constraints again now that the tree is built, so that the port delays count from the
# registers' mean clock arrival, then repair setup and hold at both corners
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
