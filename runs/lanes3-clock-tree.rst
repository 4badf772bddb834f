Three-lane derivative: clock tree for the taller die
====================================================

The derivative's die is 9% taller and wider than the two-lane block's, and its farthest macro
clock pins lie about 270 um (Manhattan) from the clock pins at the middle of the south edge. Built
as the two-lane block's tree, its ``clk`` tree missed the 350 ps limit on insertion delay. Each run
below went from the same placement to global route, and ``make clock-report`` timed the tree with
the wires estimated from placement, at each corner alone.

Stock tree
----------

The first run (``grt3-stock``) used the two-lane settings: LVT buffers of drive 4, 8 and 12, and
the clock gates where the placer had left them. The report traced the latest clock pin back to the
port::

    report_clocks: clk slow insertion delay 362.0 ps at u_pimc.u_basis.g_buffer[2].g_term[1].stored[16]$_DFF_P_/CLK (limit 350)
    report_clocks:       4.8 ps  +  4.8  BUFx12_ASAP7_75t_L   at  106.9    1.2 um,   1.2 um from the port
    report_clocks:      43.1 ps  + 38.3  BUFx12_ASAP7_75t_L   at  105.2   72.2 um,  73.8 um from the port
    report_clocks:      92.5 ps  + 49.4  BUFx12_ASAP7_75t_L   at   99.0  112.7 um, 120.5 um from the port
    report_clocks:     158.0 ps  + 65.5  BUFx12_ASAP7_75t_L   at   20.4  124.1 um, 210.5 um from the port
    report_clocks:     214.4 ps  + 56.4  BUFx12_ASAP7_75t_L   at   25.5   69.5 um, 150.9 um from the port
    report_clocks:     257.8 ps  + 43.4  ICGx1_ASAP7_75t_R    (clock gate of the register)
    report_clocks:     282.2 ps  + 24.4  BUFx4_ASAP7_75t_L    at   41.9   67.9 um, 132.8 um from the port
    report_clocks:     317.3 ps  + 35.1  BUFx4_ASAP7_75t_L    at   43.0   54.1 um, 118.0 um from the port
    report_clocks:     362.0 ps  + 44.7  SDFHx1_ASAP7_75t_R   (the register)

The trunk climbs the central column, but the stages of 40 to 90 um of wire cost 38 to 66 ps each
in LVT, and the path to a register 118 um from the port runs 300 um: to the north row, west to the
history macros, south again, and from a clock gate far from its bank back to the bank. The
farthest macro clock pin, the weights macro's, took nine stages and 355.0 ps.

Stronger buffers
----------------

The second run (``grt3-slvt``, 4 threads) built the tree from SLVT buffers of drive 4, 8 and 12
under a BUFx16f root (``CLOCK_TREE_BUFFERS`` and ``CLOCK_TREE_OPTIONS`` in ``flow/config.mk``). The
stages fell to 30 to 50 ps, and insertion to 294.7 ps at SS. The latest pin was then a lane
register whose clock gate stood 130 um from its bank, on a branch of 57 ps from the gate's buffer
at 66, 144 um to the bank at 122, 70 um.

Clock gates beside their banks
------------------------------

The third run (``grt3-banks``, 8 threads) also moved each clock gate to the middle of the
registers that it clocks before the tree was built (``CLOCK_GATES_AT_BANKS`` in
``flow/cts_setup.tcl``), 196 gates over 7,199 um in all, and legalized them. Each bank is then
reached once, through the gate beside it. The tree took its skew budget to the macros instead:
the latest pin became a covariance macro's write clock, at 308.4 ps, on a trunk that runs north up
the central column and then balances against the west branches. Setup improved from +7.3 to
+11.2 ps, because the gated branches no longer cross the lanes.

==================================  ===========  ===========  ===========
At global route, SS / FF            stock LVT    SLVT         SLVT, gates
                                                              at banks
==================================  ===========  ===========  ===========
``clk`` insertion (limit 350 ps)    362.0/219.9  294.7/198.4  308.4/202.8
``clk`` skew (limit 80 ps)          31.8/30.5    35.9/43.3    33.0/33.2
``aclk`` insertion                  206.8/131.9  163.2/113.2  167.4/117.7
sample port register spread         13.0/11.8    8.9/9.8      11.3/6.4
setup at SS, hold at FF             +3.4/+10.0   +7.3/+9.7    +11.2/+10.0
==================================  ===========  ===========  ===========

The derivative keeps the third tree. The two-lane block keeps its own, so that its layout does
not change. The SLVT buffers add about 1,400 cells to the SLVT share, which stays far below the
35% limit.

Routed layout
-------------

On the routed and extracted layout of the release scripts, with the east covariance banks lined up
with the M9 straps (``make own-checks LEVEL=pimc_lanes3``, run ``own3-c4be95d``), the tree lands
well inside its limits at both corners. The report shows where the delay goes on the way to the
latest clock pin, a lane register east of the network::

    report_clocks: clk slow insertion delay 262.8 ps at u_pimc.u_datapath.g_lane[2].u_lane.acc_q[3][15]$_DFF_P_/CLK (limit 350)
    report_clocks:       8.4 ps  +  8.4  BUFx16f_ASAP7_75t_SL  at  106.9    1.2 um,   1.2 um from the port
    report_clocks:      33.2 ps  + 24.7  BUFx16f_ASAP7_75t_SL  at  109.7   61.7 um,  64.5 um from the port
    report_clocks:      65.9 ps  + 32.7  BUFx12_ASAP7_75t_SL   at   80.5  117.0 um, 143.4 um from the port
    report_clocks:      98.9 ps  + 33.0  BUFx12_ASAP7_75t_SL   at   83.4  122.7 um, 146.1 um from the port
    report_clocks:     128.7 ps  + 29.8  BUFx12_ASAP7_75t_SL   at  110.3  140.3 um, 143.6 um from the port
    report_clocks:     156.6 ps  + 27.9  ICGx1_ASAP7_75t_R     at  116.7  140.8 um, 150.7 um from the port
    report_clocks:     190.1 ps  + 33.5  BUFx16f_ASAP7_75t_SL  at  117.7  140.0 um, 150.8 um from the port
    report_clocks:     220.8 ps  + 30.7  BUFx4_ASAP7_75t_SL    at  124.1  124.1 um, 141.3 um from the port
    report_clocks:     262.8 ps  + 42.0  SDFHx1_ASAP7_75t_R    at  119.5  129.7 um, 142.3 um from the port

The trunk takes 33 ps up the central column to 62 um and 66 ps to the north band. The tree then
spends 63 ps on balancing branches before the clock gate, which stands beside its bank, and the
gated branch adds 106 ps from the gate's input to the register, 42 ps of it on the last net. The
farthest macro clock pin, the north-west history macro's write clock 269 um from the port, is
reached in eight stages at 253.1 ps.

=====================================  ==============  ==============
Routed, extracted                      SS              FF
=====================================  ==============  ==============
``clk`` insertion (limit 350 ps)       262.8 ps        165.8 ps
``clk`` skew (limit 80 ps)             28.6 ps         20.6 ps
``aclk`` insertion                     135.3 ps        92.4 ps
``aclk`` skew                          2.3 ps          2.1 ps
sample port register spread            5.1 ps          3.5 ps
=====================================  ==============  ==============

The layout before the banks moved (run ``own3-e98eaec``) had 274.6 ps and 175.6 ps of insertion,
with its latest pin in the selection unit in the north-west.
