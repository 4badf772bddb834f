# Rehearsal of a metal-only change, first attempt
# Register u_datapath.u_rls.sum_magnitude[1][42] stands behind the clock gate u_maximum_gate, and its
# data comes from an AO221 (d = A1 A2 + B1 B2 + C). The spares of island spare_54 rebuild that
# cone and the register: the spare flop runs on an ungated clock leaf, so a hold multiplexer
# keeps its value wherever the gate's enable is low. The spare flop then drives the register's
# load, and the register itself runs on as before. Function and RTL stay as they are.
#
# This first mapping missed setup at the spare flop by 24.4 ps (runs/metal-eco.rst), and
# eco/rehearsal.edits replaced it. It stays to rebuild that run: make metal-eco ECO=rehearsal_first.

# Rebuild the data cone, inverted: rest = B1 B2 + C, data_n = !(A1 A2 + rest)
# The AO22 keeps its input B2 on the island's high tie, so its second term is C alone.
connect spare_54_ao22 A1 net3399
connect spare_54_ao22 A2 _073610_
connect spare_54_ao22 B1 _044113_
use spare_54_ao22 Y eco_rehearsal_rest
connect spare_54_aoi21 A1 _066615_
connect spare_54_aoi21 A2 net3410
connect spare_54_aoi21 B eco_rehearsal_rest
use spare_54_aoi21 Y eco_rehearsal_data_n

# Hold multiplexer: D = enable ? data : stored value, from the flop's inverted output
connect spare_54_inv_0 A _054768_
use spare_54_inv_0 Y eco_rehearsal_enable_n
connect spare_54_aoi22 A1 _054768_
connect spare_54_aoi22 A2 eco_rehearsal_data_n
connect spare_54_aoi22 B1 eco_rehearsal_enable_n
connect spare_54_aoi22 B2 scan_link_6_62
use spare_54_aoi22 Y eco_rehearsal_hold
connect spare_54_flop D eco_rehearsal_hold

# Move the register's load to the spare flop, which keeps its place in scan chain 6
connect _119511_ A2 scan_link_6_62
