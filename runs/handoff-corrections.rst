Hand-off view corrections
=========================

Two faults of the release 1.0 views were corrected without changing a cell or a wire of the
layout. Both were read on the release 1.0 layout (the flow's results of the F5/F6 commits, whose
final DEF and figures equal those of ``release-84d18f1``), first with the views of commit 32c7917
and then with the corrected views rule and constraints.

Supply pins under an obstruction
--------------------------------

``write_abstract_lef -bloat_occupied_layers`` obstructs each layer that the block uses over the
whole outline, with no cut for the pins of that layer. Every pin shape of the abstract therefore
lay under an obstruction of its own layer: the M9 supply straps, and the signal pins on M4 and M5
as well. The read-back now fails on such a pin. On the release 1.0 abstract it gave::

    check_views: 561 of 561 pin shapes under an obstruction of their layer (M5 137, M4 387, M9 37)
    check_views: FAIL 137 pins lie under an obstruction on M5: aclk, aresetn, clk, irq, rst_n and more
    check_views: FAIL 387 pins lie under an obstruction on M4: co_sample[0], co_sample[100], co_sample[101], co_sample[102], co_sample[103] and more
    check_views: FAIL 2 pins lie under an obstruction on M9: VDD, VSS
    check_views: FAIL (3 findings)

``flow/views.tcl`` now writes the bloated abstract to the work folder, subtracts every pin shape
of a layer, widened by that layer's minimum spacing, from the outline, and writes the remaining
rectangles as the obstruction of that layer. Layers without pins keep the whole outline. The
corrected abstract::

    views: obstruction on M4 cut around its pins into 775 rectangles
    views: obstruction on M5 cut around its pins into 140 rectangles
    views: obstruction on M9 cut around its pins into 67 rectangles
    check_views: 0 of 561 pin shapes under an obstruction of their layer (M5 137, M4 387, M9 37)

The LEF grows from 84,221 to 125,691 bytes.

Scan outputs on the wrong clock
-------------------------------

The stitch puts the ``aclk`` flops of a chain last, so chains 0, 1, 2 and 4, whose strips hold
bus registers, end on ``aclk`` flops. The shift constraints timed all eight outputs against
``clk``. The shift sessions of the read-back now take the launching clock of each ``scan_out``
from the timed path that ends there, and fail where the constraints name another clock. On the
release 1.0 views::

    check_views: slow shift scan_out[0] launched by aclk at u_regs.u_bus.bus_req_addr[6]$_DFFE_PP_, timed against clk
    check_views: FAIL slow shift: scan_out[0] is launched by aclk and timed against clk
    ...
    check_views: FAIL (4 findings)

``constraints/pimc_shift.sdc`` now names the chains that end on ``aclk`` (``aclk_scan_chains``),
and ``constraints/ports_test.sdc`` times those outputs against ``aclk`` and the others against
``clk``. Both clocks have the same 5000 ps period in shift mode, so what changes is the reference
pin of the budget, now a register clock pin of the ``aclk`` tree, 180 ps of insertion at SS
against 264 ps for ``clk``. The functional constraints keep all eight outputs on ``clk``, as the
layout was closed with them. The corrected views::

    check_views: slow shift scan_out[0] launched by aclk at u_regs.u_bus.bus_req_addr[6]$_DFFE_PP_, timed against aclk
    check_views: slow shift scan_out[3] launched by clk at u_datapath.u_covq.mem_wdata[158]$_DFF_P_, timed against clk
    check_views: PASS, all 5 sessions

This first form of the check took the launching clock from the timed path that ends at each
output. On the gated layout of release 1.1, five chains end on flops behind clock gates, which
OpenSTA leaves untimed in shift mode because the gates' test enable is held at 1, so the check
found no path there and failed. It now traces each output's driver through buffers to its flop
and the flop's clock through buffers and gates to the clock port (commit 779ec37). On the release
1.0 views the traced form fails as the first did (``FAIL (4 findings)``, chains 0, 1, 2 and 4
launched by ``aclk`` and timed against ``clk``).

Which chains end on ``aclk`` follows from placement. The floorplan check, which traces every
chain on the placed design, now also compares the chains that end on ``aclk`` with the list in
``pimc_shift.sdc``. With chain 4 left out of the list it failed::

    check: chains ending on aclk: 0 1 2 4, shift constraints name 0 1 2
    FAIL: the shift constraints name chains 0 1 2 as ending on aclk, the layout 0 1 2 4
    check_floorplan: FAIL (1 findings)

Sign-off timing
---------------

The sign-off's timing and crossing checks were run on the same layout with the corrected
constraints of commit 754913a (``signoff run signoff/pimc.toml --only timing,crossings``, run
``timing-754913a``). All nine checks passed, with the figures of the record::

    PASS  slack        36 of 36 items passed, 520 s
    PASS  sdc          21 of 21 items passed, 1380 s
    figures: period_ns=0.88889 setup_slack_ns=0.023042 hold_slack_ns=0.007618 timed_endpoints=73702 exceptions=4 excepted_endpoints=0

In shift mode the worst output hold slack is 49.8 ps at FF (``scan_out[6]``, a ``clk`` chain),
and the worst output setup slack 2.72 ns at SS. The whole sign-off, the scan shift simulation and
the hand-off of 1.0.1 ran in its release run (``runs/release.rst``).
