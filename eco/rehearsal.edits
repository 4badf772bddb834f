# Rehearsal of a metal-only change
# Register u_datapath.u_rls.sum_magnitude[1][42] stands behind the clock gate u_maximum_gate, and its
# data comes from an AO221 (d = A1 A2 + B1 B2 + C). The spares of island spare_54 rebuild that
# cone and the register: the spare flop runs on an ungated clock leaf, so a hold multiplexer
# keeps its value wherever the gate's enable is low. The spare flop then drives the register's
# load, and the register itself runs on as before. Function and RTL stay as they are.
#
# The late inputs A1 and B2 pass two inverting gates. The hold multiplexer is folded into the
# second: D = !(enable !C t + !enable QN), with t = !(A1 A2 + B1 B2).

# Decode the enable and the flop's stored value
connect spare_54_inv_0 A _054768_
use spare_54_inv_0 Y eco_rehearsal_enable_n
connect spare_54_inv_1 A scan_link_6_62
use spare_54_inv_1 Y eco_rehearsal_stored

# Load term: enable and not C
disconnect spare_54_oai21 B
tie spare_54_oai21 B spare_54 high
connect spare_54_oai21 A1 eco_rehearsal_enable_n
connect spare_54_oai21 A2 _044113_
use spare_54_oai21 Y eco_rehearsal_load

# Hold term: not enable and QN
connect spare_54_nor2 A _054768_
connect spare_54_nor2 B eco_rehearsal_stored
use spare_54_nor2 Y eco_rehearsal_hold

# First level of the data cone: t = !(A1 A2 + B1 B2)
connect spare_54_aoi22 A1 _066615_
connect spare_54_aoi22 A2 net3410
connect spare_54_aoi22 B1 net3399
connect spare_54_aoi22 B2 _073610_
use spare_54_aoi22 Y eco_rehearsal_terms_n

# Second level and hold multiplexer: D = !(load t + hold)
connect spare_54_aoi21 A1 eco_rehearsal_load
connect spare_54_aoi21 A2 eco_rehearsal_terms_n
connect spare_54_aoi21 B eco_rehearsal_hold
use spare_54_aoi21 Y eco_rehearsal_d
connect spare_54_flop D eco_rehearsal_d

# Move the register's load to the spare flop, which keeps its place in scan chain 6
connect _119511_ A2 scan_link_6_62
