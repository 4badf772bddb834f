Own checks of the routed layout
===============================

The project's own checks were run on the final layout of RTL state e0adc234 (the layout of the
second full sign-off), with the extracted SPEF, at both corners:

::

    make report-clocks report-memory-paths report-cells CHECK_STAGE=<run>/6_final CHECK_SPEF=<run>/6_final.spef
    make scan-sim CHECK_STAGE=<run>/6_final

The two timing reports took about 7 minutes a corner each, most of it in reading the SPEF.

Clock trees
-----------

=============================== ============= ============= =============
Figure                          Slow corner   Fast corner   Limit
=============================== ============= ============= =============
``clk`` insertion delay         263.3 ps      151.0 ps      350 ps
``clk`` skew                    24.2 ps       11.8 ps       80 ps
``aclk`` insertion delay        108.8 ps      58.4 ps       350 ps
``aclk`` skew                   1.5 ps        1.5 ps        80 ps
Sample port registers, spread   5.7 ps        4.7 ps        30 ps
=============================== ============= ============= =============

``clk`` reaches 17,213 clock pins, 18 of them on macros, through 768 buffers and 79 clock gates.
Both corners pass.

Memory paths
------------

=============== ======= =========== ================== ================== =====================
Group           Macros  Endpoints   Worst slack, slow  Worst slack, fast  Longest net (est.)
=============== ======= =========== ================== ================== =====================
history         4       32          392.7 ps           501.0 ps           88.7 um
covariance      4       200         350.3 ps           476.4 ps           119.1 um
weights         1       512         334.1 ps           459.8 ps           74.0 um
dictionary      1       42          456.8 ps           500.3 ps           188.1 um
=============== ======= =========== ================== ================== =====================

The net lengths are still half perimeters, not routed lengths. The script falls back to estimates
when any signal net has no wire, and the 263 such nets of this layout each have a single pin
(unread inputs and unused outputs), so there is nothing to route on them.

Cells
-----

::

    report_cells: 86139 cells of 13282.1 um2, 124083 physical-only cells of 15239.8 um2
    report_cells: utilization at the start 45.30% (limit 46.5%)
    report_cells: utilization of the layout 98.13% with physical-only cells, 51.41% without
    report_cells: SLVT share 7.90% of 86139 cells (limit 35.0%)

Scan shift
----------

``make scan-sim`` failed on the routed netlist in its chain trace:

::

    scan_trace: FAIL TraceError chain 0 reaches nothing from net _007933_

Timing repair after the clock tree placed two clock inverters (CKINVDCx16 and CKINVDCx20) on the
shift path out of a flop, and the trace knew BUF, HB and INV cells only. With a trace that also
follows CKINV cells, as ``scripts/scan_shift_sim.py`` now does, the same netlist passed: eight
chains of 2,170 or 2,169 flops, 257 or 258 bits compared on each, none wrong, in 8.5 minutes with
the Verilator build.
