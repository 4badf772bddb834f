Clock trunk rule
================

Both trees start at the clock pins in the middle of the south edge and run on M5 to M7 to
registers and macro pins across the die. The committed flow left the rule to the tree builder,
whose default gave the upper half of the levels a rule of double spacing (``CTS_NDR_0``, with M6 at
0.045 um in place of 0.064): 44 nets and 2.1 mm of wire on M5 to M7 on RTL state 0e4b9a5. The
lower trunk levels, about four of every five trunk nets, had the default spacing.

The tree is now built with ``-apply_ndr none``, and ``flow/cts_repair.tcl`` creates the rule
``CLOCK_TRUNK`` (double spacing on M5 to M7, the default on the other layers) and gives it to
every trunk net. A trunk is a clock net whose loads are all buffers, inverters or clock gates, so
no net at a register or macro clock pin carries the rule. The rule goes on before the repair after
the tree. Neither ODB-0445 in that repair nor GRT-0183 in the repairs at global route came up.

A first version doubled the width as well. The router wrote every M5 to M7 trunk wire as taper,
that is with the default width and spacing, because ASAP7's width tables have no 0.048 um on M5 or
0.064 um on M6 and M7 (the next widths are 0.12 and 0.16 um):

::

    [WARNING DRT-9973] Wires of wide rules on M5 M6 M7 keep the least width and are written as taper, without the rule's spacing, ...
    [INFO DRT-9922] 8189 um of the wire of nets with a non-default rule are written as TAPER.

With double spacing alone the rule holds, except next to pins:

::

    cts_repair: CLOCK_TRUNK on 223 trunk nets
    [INFO DRT-9922] 42 um of the wire of nets with a non-default rule are written as TAPER.

The 223 trunk nets have 1,328 um of wire on M5, 3,465 um on M6 and 3,618 um on M7 under the rule
(read from the final DEF), and no leaf net has one. The new flow also bars the clock inverters
from data repair (``runs/clock-cells.rst``), which changes the placement, so the two trees are
not the same as before (1,011 buffers on ``clk`` against 858).

Both runs are ``make gds`` at 8 threads on RTL state 0e4b9a5, the committed flow and the new one.
At global route, the clock report (``make clock-report``) estimates the wires from the placement,
and ``make timing-route`` times the global routes:

=============================== ================= ================= =========
Figure at global route          Committed flow    New flow          Limit
=============================== ================= ================= =========
``clk`` insertion, slow / fast  308.6 / 189.2 ps  291.1 / 176.0 ps  350 ps
``clk`` skew, slow / fast       30.9 / 20.6 ps    24.0 / 22.0 ps    80 ps
``aclk`` insertion, slow / fast 211.2 / 132.6 ps  151.4 / 89.6 ps   350 ps
``aclk`` skew, slow / fast      4.4 / 6.1 ps      2.1 / 2.5 ps      80 ps
Setup WNS, slow corner          +8.8 ps           +11.8 ps          0
Hold WNS, fast corner           +10.1 ps          +8.8 ps           0
Overflow                        none              4 edges
=============================== ================= ================= =========

On the final layout, with ``make report-clocks`` on the extracted SPEF and the final report's
lines (``make final``):

=============================== ================= ================= =========
Final figure                    Committed flow    New flow          Limit
=============================== ================= ================= =========
``clk`` insertion, slow / fast  274.2 / 160.0 ps  264.3 / 153.2 ps  350 ps
``clk`` skew, slow / fast       37.9 / 19.8 ps    31.0 / 18.8 ps    80 ps
``aclk`` insertion, slow / fast 168.6 / 102.7 ps  136.2 / 80.8 ps   350 ps
``aclk`` skew, slow / fast      3.0 / 3.3 ps      2.8 / 2.8 ps      80 ps
Sample ports, spread            5.6 / 4.3 ps      6.5 / 5.8 ps      30 ps
Setup WNS, slow / fast          +14.2 / +262.0 ps +17.2 / +234.9 ps 0
Hold WNS, slow / fast           +22.8 / +8.0 ps   +16.2 / +8.5 ps   0
Router violations               0                 0                 0
=============================== ================= ================= =========

::

    final: corner slow setup WNS 17.2 ps, TNS 0.0 ps, hold WNS 16.2 ps, TNS 0.0 ps
    final: corner fast setup WNS 234.9 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps
    report_clocks: clk slow insertion delay 264.3 ps at u_datapath.u_wmem.g_field[7].field_value[38]$_DFF_P_/CLK (limit 350)
    report_clocks: clk slow skew 31.0 ps, earliest 233.3 ps at scan_lockup_2/CLK (limit 80)
    report_clocks: clk fast insertion delay 153.2 ps at u_tx_capture.g_history[0].u_history.u_macro/rclk (limit 350)
    report_clocks: PASS at both corners

Insertion, skew, setup and hold meet their limits, and the router ends with no violation, as does
the ECO's route. Global route does not end clean. Four gcell edges on M6 stay one track over the
adjusted capacity, where the committed flow had none:

::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Two of them lie over the north history register file ``u_tx_capture.g_history[1]`` (x 23.4 to
26.2 um, y 145.4 um), where the macro's grid leaves two M6 tracks a gcell and the trunk
``clknet_5_2__f_clk`` takes three with its spacing. The others are near (137, 111)
um, where the ``co_sample`` nets meet the trunks of the gated trees. The router counts free tracks
beyond the reserve at each of them, and detailed routing closed them. The first try at the bar on
clock inverters, still with the tree builder's own rule, already had two such edges (one on M4,
one on M6).

Final flow
----------

The committed flow also bars the weak cells in every repairing stage (``runs/clock-cells.rst``).
Its run (``make gds`` at 8 threads, commit edfec73) gives the rule to 214 trunk nets, and
``make own-checks`` on its final layout with the SPEF gives:

=============================== ================= =========
Final figure                    Final flow        Limit
=============================== ================= =========
``clk`` insertion, slow / fast  263.9 / 155.1 ps  350 ps
``clk`` skew, slow / fast       29.1 / 16.8 ps    80 ps
``aclk`` insertion, slow / fast 179.1 / 107.3 ps  350 ps
``aclk`` skew, slow / fast      6.4 / 4.7 ps      80 ps
Sample ports, spread            8.1 / 7.6 ps      30 ps
Setup WNS, slow / fast          +17.0 / +245.8 ps 0
Hold WNS, slow / fast           +26.5 / +7.1 ps   0
Router violations               0                 0
=============================== ================= =========

Global route leaves two horizontal gcell edges one track over the adjusted capacity, at
(126.5, 105.5) and (137.4, 105.5) um, where the ``co_sample`` nets to the east edge cross the root
trunk of a gated branch (``clknet_0__018645_``), and reports free tracks at both:

::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Detailed routing ends with no violation. The two edges are left as they are, and the sign-off run
of the release commit judges the routed layout (``runs/release.rst``).

Sign-off holds nets with a non-default rule to the LEF's spacing only. ``make check-trunk-spacing``
(``scripts/check_trunk_spacing.py``), written after the release, measures the rule itself on the
final DEF of the release run ``release-84d18f1``:

::

    check_trunk_spacing: 214 nets carry CLOCK_TRUNK, spacing M5 0.048 um, M6 0.064 um, M7 0.064 um
    check_trunk_spacing: M5 2024 trunk shapes among 177218, 0 places closer than 0.048 um
    check_trunk_spacing: M6 1259 trunk shapes among 102266, 0 places closer than 0.064 um
    check_trunk_spacing: M7 678 trunk shapes among 51638, 0 places closer than 0.064 um
    check_trunk_spacing: PASS

A copy of that DEF in which every leaf clock net also claims the rule, though routed at the default
spacing, fails with 218 places on M5 and 59 on M6.
