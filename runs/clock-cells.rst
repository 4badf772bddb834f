Clock cells out of data repair
==============================

The clock trees are built from LVT buffers alone (BUFx4, BUFx8 and BUFx12, the tree builder's
buffer list), and no clock inverter (CKINVDC) is used in either tree. The clock inverters were in
no list of barred cells, so every timing repair was free to take them for data. On the final
layout of RTL state 0e4b9a5 as committed, five sat on data nets. Four came in as repair buffers
(``rebuffer*``, ``remap*``) and one was a synthesized inverter sized up to CKINVDCx20. On an
earlier layout two of them lay on a scan shift path (``runs/routed-checks.rst``).

A bar on cells lasts only for the session that sets it, and each stage of the flow is a session of
its own. ``CLOCK_ONLY_CELLS`` (``CKINVDC*_ASAP7*``) is therefore barred in every stage that
repairs: the floorplan, global placement, resizing and placement repair (``flow/repair_cells.tcl``
and ``flow/place_repair.tcl``), the repair after the tree (``flow/cts_repair.tcl``, only once the
tree is built), global route (``flow/grt_setup.tcl``) and the ECO (``flow/eco.tcl``). A first
version left out global placement, and its timing-driven buffering then placed three clock
inverters (``rebuffer1890``, ``rebuffer3568``, ``rebuffer3569``) that only the placement repair
took out again.

``scripts/report_cells.tcl`` now walks both trees from the clock ports, through buffers, inverters
and the clock gates' CLK to GCLK, and fails on every clock inverter with a pin on a net outside
them. Run on the committed layout (``make report-cells CHECK_STAGE=<baseline>/6_final``), it
failed as it should:

::

    report_cells: clock trees of clk and aclk: 955 nets, cells BUFx12_ASAP7_75t_L 147, BUFx4_ASAP7_75t_L 193, BUFx8_ASAP7_75t_L 534, ICGx1_ASAP7_75t_R 79
    report_cells: clock-only cells (CKINVDC*): 0 in the clock trees, 5 on data nets
    report_cells: FAIL clock-only cell _089666_ (CKINVDCx20_ASAP7_75t_R) on data nets _026343_, _026344_
    report_cells: FAIL clock-only cell rebuffer2569 (CKINVDCx16_ASAP7_75t_SL) on data nets net2559, net2561
    ...
    report_cells: FAIL (5 findings)

On the layout of the new flow (``make gds`` on the same RTL state, with the clock trunk rule of
``runs/clock-ndr.rst``):

::

    report_cells: clock trees of clk and aclk: 1107 nets, cells BUFx12_ASAP7_75t_L 145, BUFx4_ASAP7_75t_L 158, BUFx8_ASAP7_75t_L 723, ICGx1_ASAP7_75t_R 79
    report_cells: clock-only cells (CKINVDC*): 0 in the clock trees, 0 on data nets
    report_cells: PASS

The stage results of that run hold no clock inverter from the floorplan to the final layout.

=================================== ================ ================ ================
Figure                              Committed flow   Bar, first try   Bar, final flow
=================================== ================ ================ ================
Clock inverters on data nets        5                0                0
Standard cells                      89,710           88,745           88,878
Setup WNS, slow corner              +14.2 ps         +16.0 ps         +17.2 ps
Hold WNS, fast corner               +8.0 ps          +7.8 ps          +8.5 ps
Router violations                   0                0                0
Overflow at global route            none             2 edges          4 edges
Ports the ECO had to buffer         1                16               15
=================================== ================ ================ ================

The first try had the bar in every repairing stage but global placement, and still the tree
builder's own rule on the upper clock levels. The overflow at global route and its cause are in
``runs/clock-ndr.rst``. The repairs took another course from the floorplan on. The placement
repair resized 35,421 cells and removed 1,287 buffers, against 9,118 and none in the committed
flow, and the ECO put back the port buffers among them.

The same gap held for ``DONT_USE_CELLS``. The sessions of the floorplan and of the placement
repair never set it, so the ``*xp*`` and ``*x1p*`` logic masters that it bars were sized into the
netlist there: 7,827 of them in the committed flow's final layout (INVxp33, INVxp67 and others) and
19,074 in the run above. ``flow/repair_cells.tcl`` now sets both lists, and every repairing stage
sources it. The final flow's run (``make gds`` at 8 threads, commit edfec73) has no such logic
cell; only the FILLERxp5 fill cells, which the filler step places, carry the name:

=================================== ================ ================
Figure                              Bar on inverters Both bars
=================================== ================ ================
Weak logic cells (``*xp*``)         19,074           0
Clock inverters on data nets        0                0
Standard cells                      88,878           89,794
Setup WNS, slow corner              +17.2 ps         +17.0 ps
Hold WNS, fast corner               +8.5 ps          +7.1 ps
Router violations                   0                0
Edges over the adjusted capacity    4                2
Ports the ECO had to buffer         15               1
=================================== ================ ================

::

    eco: routed corner slow setup WNS 17.0 ps, TNS 0.0 ps, hold WNS 26.5 ps, TNS 0.0 ps
    eco: routed corner fast setup WNS 251.5 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
    eco: buffered port net scan_mode
    report_cells: clock-only cells (CKINVDC*): 0 in the clock trees, 0 on data nets

The sign-off run of the release commit gives the figures of this layout that count
(``runs/release.rst``).
