# Global route settings

# Lower the track reserve on the horizontal layers
# The rail via stacks under every M9 strap take M2, M4 and M6 tracks along the strap, and with the
# stock reserve of 25% the strap columns in the lane area overflowed by a track or two, mostly on M6.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# Bar the weak cells and the clock inverters from the repairs after global route
source $::env(FLOW_SCRIPTS)/repair_cells.tcl
