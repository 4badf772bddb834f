Detailed route and GDS
======================

The flow now runs past global route: detailed route on M2 to M7, filler cells, the ECO stage
(``flow/eco.tcl``), the final report and the GDS merge. Three faults had to be mended on the way.
RTL states below are named by the first eight hex digits of the SHA-256 of ``rtl/*.v`` in name
order; ``e0adc234`` holds the fix of the RLS updater.

Global route overflow
---------------------

With a placement density of 0.55 and the platform's reserve of 25% on every layer, global route
left 36 to 58 gcell edges one or two tracks over. All were horizontal edges, 51 of 58 on M6, and
32 of them lay in one column at x = 126.5 um, next to the rail via stacks under an M9 strap in
the lane area. The router reported free tracks on every one of those edges, and 96% of what
detailed routing can fill in the tightest area, (125.4, 103.7) to (127.7, 106.0) um.

The stacks join every rail to each M9 strap of its net, one every 0.54 um along the strap, and
each takes tracks on M2, M4 and M6. Lowering the density spread the lanes, and lowering the
reserve on the horizontal layers (``flow/grt_setup.tcl``, set before global route only, so that
the placer does not read it) gave the router the tracks that the stacks leave free.

=========================== ========= =================== ========== =============
Global route, earlier RTL   Density   Reserve             Overflow   Slow WNS (ps)
=========================== ========= =================== ========== =============
stock                       0.55      25% all             58 edges   13.8
reserve lowered             0.55      M6 15%              18 edges
reserve lowered             0.55      M2, M4 20%, M6 10%  6 edges
density lowered             0.50      25% all             10 edges   15.1
both                        0.50      M6 15%              1 edge
both, kept                  0.50      M2, M4 20%, M6 10%  0 edges    10.9
=========================== ========= =================== ========== =============

On RTL state e0adc234, with the power grid of the first sign-off below, the kept settings gave no
overflow in the first route and after each repair, 25% of the routing resources in use, and 98%
of what detailed routing can fill in the tightest area, (136.8, 119.7) to (139.1, 122.0) um. Slack
at global route was +5.1 ps at the slow corner and hold +10.0 ps at the fast one.

Via cuts of the power grid
--------------------------

The first detailed route reached no violation in its sixth pass, and the router's closing check
then found 6,566 cut shorts, all on V8, two at each of 3,283 places where an M8 strap crosses an
M9 strap of its net, the first at (3.01, 30.76) um.

Each M8 strap is centred on a rail of its own net, so the rail stack at every crossing with an M9
strap already reaches that M8 strap, and the strap's own 3 x 6 via array to M9 lay over the
stack's V8 cuts. The M8 straps now get no via array of their own. The full sign-off of that layout
(``build/signoff/full``, first run) then showed the second fault of the grid, 783 markers of the
deck's V6 spacing of 45 nm, all in the macros' M5 to M8 via stacks. The generator's own V6 in the
rail stacks (``via6_7_640_54_1_2_66_66``, two 32 nm cuts at a 66 nm pitch) would leave 34 nm as
well, so the rail stacks and the macro stacks now both take a cut pitch of 0.1 um on every layer.
The rail stacks already had it in the first sign-off's layout.

Port buffer
-----------

The same sign-off run found ``s_axi_bready`` driving an AND gate with no buffer. The placement
step had given it one (an HB1xp67), and a later timing repair removed it. The ECO stage now
checks every port that is not a clock, buffers any that reaches logic with no buffer or inverter
between, and routes the changed nets again.

ECO stage
---------

``make eco`` extracts the routed design, reads the SPEF at both corners and repairs only where a
corner fails or a port lacks its buffer. On the layout without a port fault it printed

::

    eco: routed corner slow setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 26.4 ps, TNS 0.0 ps
    eco: routed corner fast setup WNS 276.1 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
    eco: nothing to repair

Its repair branch was tried once in a scratch run with ``clk`` at 875 ps and ``aclk`` at 1750 ps:
setup went from -0.4 to +0.2 ps at the slow corner, 3,014 nets were routed again with no
violation left, and the stage took 69 s. That repair also added 1,294 hold buffers, because the
flow's hold margin of 10 ps applies there as well.

Result
------

With the three fixes, RTL state e0adc234 gives at global route one gcell edge one track over in
the first pass, over covariance bank 2 at (91.2, 12.0) um where the bank's own via stacks leave a
single track, and none after the repair passes. Detailed route reaches no violation, and the ECO
stage buffers three ports (``s_axi_bready``, ``s_axi_wdata[14]`` and ``scan_mode``) and routes
their six nets again.

=========================== ============== ============== =============== ================ ==========
Stage                       Slow WNS (ps)  Slow TNS (ps)  Fast hold (ps)  Overflow         Router DRC
=========================== ============== ============== =============== ================ ==========
global route, first         5.1            0              10.0            0
final, first sign-off       13.5           0              10.0            0                0
global route, second        15.3           0              10.2            1 (first pass)
final, second sign-off      23.5           0              8.7             0                0
=========================== ============== ============== =============== ================ ==========

The first full sign-off (``build/signoff/full``, stopped after 47 minutes in its RTL check) failed,
among its layout checks, drc on the V6 spacing above and electrical on the port buffer. The second, on the layout with both
fixed, passed placement, grid, macros, routing, drc, lvs, slack, electrical, parasitics, corners,
crossings, equiv, rtl, clocks, sdc, constrained and exceptions, and read a setup slack of 35.1 ps
and a hold slack of 8.7 ps. It ended SIGNOFF FAIL on checks outside the layout (``doc/signoff.rst``).
Power and IR drop were not judged on this layout, because the testbench that gives their activity
failed during the run. On the first layout both passed, IR drop within its 2.5%.

The committed RTL state f2e0bcc3 was laid out again with the same flow. Its synthesized netlist
is byte for byte that of a scratch run made with the flow of the second sign-off, and its final
slack at both corners, its ECO changes and the size of its GDS are those of the second sign-off's
layout.

Run time
--------

From synthesis to GDS the default run takes about 7 minutes on 8 threads. Detailed route takes
under 20 s and reaches no violation in its sixth pass.
