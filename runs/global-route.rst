Through global route
====================

Two RTL states were taken through placement, clock tree and global route with the flow as it
stands: 329785b7 and the later 368e3536. Setup is timed at the slow corner and hold at both
corners, with the functional constraints and wires estimated by the placer or the global router.

=========== ================ =========== =========== ============= ==========
RTL state   Stage            WNS (ps)    TNS (ps)    Hold (ps)     Overflow
=========== ================ =========== =========== ============= ==========
329785b7    placement        18.5        0           2.5
329785b7    clock tree       9.2         0           10.0
329785b7    global route     10.4        0           10.0          48 edges
368e3536    placement        24.9        0           -4.6
368e3536    clock tree       14.7        0           6.5
368e3536    global route     12.1        0           9.3           36 edges
=========== ================ =========== =========== ============= ==========

Hold at placement is under ideal clocks and is repaired after the tree. For state 368e3536 the
global router used 25% of the routing resources, at most 33% on M4. Its 36 overflowing edges are
one or two tracks each, 31 of them on M6, and the tightest area, (114, 88) to (116, 90) um, reads
92% of what detailed routing can fill. On state 329785b7 the worst lay between the north
covariance banks and the weights, just below the north row.

The clock trees at global route (``make clock-report``, state 368e3536):

::

    report_clocks: clk slow insertion delay 294.7 ps at u_basis.build_current[81]$_DFF_P_/CLK (limit 350)
    report_clocks: clk slow skew 22.1 ps, earliest 272.6 ps at u_datapath.g_lane[1].u_lane.m3_tag[3]$_DFF_P_/CLK (limit 80)
    report_clocks: aclk slow insertion delay 165.2 ps at u_bus_reset.second_stage$_DFF_PN0_/CLK (limit 350)
    report_clocks: sample port registers at 280.6 ps mean, spread 6.5 ps at u_tx_capture.sample_pin[100]$_DFF_P_ (limit 30)

Not run yet: detailed routing, extraction, the DRC deck, and the whole sign-off. Setup after the
tree is judged here from estimated wires only.
