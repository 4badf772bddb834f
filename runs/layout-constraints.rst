Constraints of the layout
=========================

The layout was first timed with a functional SDC that left ``scan_en`` free, so that the scan
paths would be repaired too. After the clock tree, repair on RTL state b224c0e7 ended at a WNS of
-76.6 ps and a TNS of -34.4 ns over 2,313 endpoints, the worst of them
``u_regs.u_bus.aw_addr[14]$_DFFE_PP_/SE``. The worst endpoints were the SE pins of the ``aclk`` flops. ``scan_en`` is an input on ``clk``
with 445 ps, its tree reaches every flop, and the ``aclk`` tree is about 150 ps shorter than the
``clk`` tree, so the path from ``scan_en`` to an ``aclk`` flop lost that much. The repair spent
itself on 2,313 such endpoints, which no sign-off mode times: functional mode holds ``scan_en``
low and shift mode runs at 5 ns.

The scan inputs of the flops are timed in functional mode as well, so their hold repair does not
need ``scan_en`` free. The layout now reads ``constraints/pimc_func.sdc`` itself.

========================== =================== ==================
Timed with                 WNS after the tree   Failing endpoints
========================== =================== ==================
scan_en free               -76.6 ps             2,313
pimc_func.sdc, same tree   -51.2 ps             199
========================== =================== ==================

On RTL state 329785b7, laid out with ``pimc_func.sdc`` from the start, the design meets setup
after the tree by 9.2 ps and hold by 10.0 ps at the fast corner. On state 368e3536 at global
route, ``pimc_shift.sdc`` gives a setup slack of 2,076 ps and a hold slack of 9.3 ps at the fast
corner. That figure leaves out the flops behind clock gates: with ``scan_en`` held high the
timer passes no clock edge through a gate, so those flops are not timed in shift mode here.
