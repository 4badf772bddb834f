Bus reset length and synchronizer flops off the scan chains
===========================================================

Two faults remained after the repair of the bus port (``port-repair.rst``), at both levels.

A response that was waiting for its ready when a bus reset came showed again at ``aclk`` edge
G + 1 after a reset sampled low at one edge only. ``rtl/pimc_regs_bus.v`` gates both response
valids with ``aresetn`` and with the synchronized reset, which takes effect at G + 2, and after a
one-edge pulse ``aresetn`` is high again at G + 1. The top-level testbench checked the valids at
G + 1 only while ``aresetn`` was low, so it accepted the response.

The scan swap kept a flop off the chains when its name matched ``first_stage`` or
``second_stage``. The repair had made the synchronizer flops a vector (``stages``), so the rule
matched none of them, and all five were swapped to scan flops and stitched into the chains, against
``doc/integration.rst`` (Scan). The floorplan check exempted the same names from its rule that
every other flop be a scan flop, so it saw nothing wrong.

Bus reset length
----------------

``aresetn`` must now be sampled low at two ``aclk`` edges at least (F >= G + 2), so that
``aresetn`` itself holds both valids low at G and G + 1, before the interface takes its reset at
G + 2. The requirements fix no pulse width. The limit is stated in ``doc/interface.rst`` (Resets,
Bus reset alone) and ``doc/integration.rst`` (hook-up table, bring-up step 2, Using the block), and
the RTL is unchanged.

The testbenches drive bus resets of two, three and five edges with a write and a read response
waiting over the reset, and a request in the first cycle after the release (commit 708b408). The
top-level bench's bus monitor checks both valids at every edge from G through F + 2, and both
benches refuse a bus reset sampled low at one edge only. With a one-edge reset put back in, both
benches fail on both checks::

    BENCH FAIL edge 55 (cycle 31): forbidden input: aresetn sampled low at aclk edge G = 53 only, not at two or more
    BENCH FAIL edge 55 (cycle 31): a response valid high at G + 1 of the bus reset at G = 53, released at G + 1 (aw/w/ar ready 001, b/r valid 10)
    FAIL response valids low from aclk edge G until the new answer at 8737000
         in bus reset of 1 aclk edges, responses pending, read of 0x000
         b/r valid at aclk edges G-1:11 G+0:00 G+1:11 G+2:00 G+3:00 G+4:00 G+5:00

The final benches pass on the RTL: ``front_regs_tb`` 264 checks, and the sign-off's bench at
both levels (``signoff run --only lock,design,bench``: 16 of 16 and 14 of 14 items).

Synchronizer flops
------------------

The swap's rule now names ``u_core_reset.stages`` and ``u_bus_reset.stages`` (commit d88ba17).
The floorplan check lists the synchronizer flops, fails unless it finds five, and fails on any of
them that is not a plain flop. On the placement of the previous commit it fails::

    FAIL: synchronizer flop u_bus_reset.stages\[0\]$_DFF_P_ is a SDFHx1_ASAP7_75t_R, not a plain flop
    (the same for u_bus_reset.stages\[1\] and u_core_reset.stages\[0\] to \[2\])
    check: scan chains of 2236 2236 2235 2235 2235 2235 2235 2235 flops, 17882 of 17882 scan flops stitched
    check_floorplan: FAIL (5 findings)

and on the new placements it passes with the five flops kept::

    pimc         check: scan chains of 2235 2235 2235 2235 2235 2234 2234 2234 flops, 17877 of 17877 scan flops stitched
    pimc_lanes3  check: scan chains of 2836 2836 2836 2835 2835 2835 2835 2835 flops, 22683 of 22683 scan flops stitched

With five flops fewer, the derivative's chain 0 no longer reaches an ``aclk`` flop, and the
floorplan check failed until ``constraints/pimc_shift.sdc`` listed chains 1, 2, 3 and 5 for it.
The two-lane block keeps chains 0 to 3.

Layout
------

Both levels were laid out again from the scripts of commit d88ba17, the outlines and settings
unchanged, at ``THREADS=8``. The layout's own final report::

    pimc          final: corner slow setup WNS 7.6 ps, TNS 0.0 ps, hold WNS 16.2 ps, TNS 0.0 ps
                  final: corner fast setup WNS 255.9 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps
    pimc_lanes3   final: corner slow setup WNS 9.0 ps, TNS 0.0 ps, hold WNS 21.6 ps, TNS 0.0 ps
                  final: corner fast setup WNS 243.7 ps, TNS 0.0 ps, hold WNS 7.6 ps, TNS 0.0 ps

Synthesis gave the same netlists as before (76,014 and 107,502 cells). The scan swap now reports
17,803 and 22,589 flops swapped and the five synchronizer flops left as they are.

Sign-off
--------

``make signoff LEVEL=NAME SIGNOFF_FLAGS=--record`` ran the whole sign-off of each level, the own
checks and the refusal of the metal-only stage, and wrote the figures to ``runs/signoff.csv``:
``signoff-708b408`` for ``pimc`` and ``signoff3-eefd157`` for ``pimc_lanes3`` (the bench of
708b408 in both; eefd157 changed documents only)::

    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pimc_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  =======================  =======================
Figure (sign-off, SS / FF where two)     ``pimc``                 ``pimc_lanes3``
=======================================  =======================  =======================
setup, functional mode                   +11.8 / +271.8 ps        +14.6 / +269.1 ps
setup, shift mode                        +542.2 / +733.5 ps       +465.0 / +721.6 ps
hold, both modes                         +12.8 / +5.4 ps          +21.9 / +7.9 ps
static drop, VDD / VSS                   1.11% / 0.70%            0.85% / 0.77%
standard cells on the own workload       15.10 mW                 19.47 mW
total, macros as estimates               86.33 mW                 90.74 mW
lines / branches covered                 99.7% / 98.9%            98.7% / 97.4%
mutants caught, all / control            26 of 30 / 17 of 20      26 of 30 / 14 of 20
cells in the layout                      90,842                   128,023
SLVT share                               13.48%                   9.54%
=======================================  =======================  =======================

Against the layouts of 8d529ef (``signoff-007b90a``, ``signoff3-918ae95``) the setup slack at SS
moved from +22.7 to +11.8 ps and from +17.7 to +14.6 ps, and the hold slack at FF from +7.6 to
+5.4 ps and from +6.6 to +7.9 ps. The two-lane block caught one more control mutant, 17 of 20,
with the new bus reset cases.

The worst shift-mode path at SS runs from ``aresetn`` through the scan-mode bypass of the bus
synchronizer to ``s_axi_awready``, an input-to-output path that carries both 2000 ps port budgets
of the 5000 ps shift period. The earlier runs recorded +2167.7 ps there for ``pimc``. To compare,
the layout of 8d529ef was rebuilt from commit dcf2aeb and its timing signed off alone
(``signoff run signoff/pimc.toml --only slack``, run ``slack-dcf2aeb``). It gave the recorded
functional figures exactly (+22.7 ps setup, +7.6 ps hold) and +490.0 ps in shift mode on the same
path. The shift figure that the earlier runs recorded is therefore not what the sign-off reports
now for that layout, and the new layouts did not cause the drop. Why the earlier figure differs was
not found.

The own checks passed at both levels (``own-708b408``, ``own3-eefd157``): the four-state reset
simulation, the clock report, the memory read paths, the cell report, the trunk spacing, the scan
shift simulation of every chain, and the spare reach (19.66 and 19.71 um) with its failing case
without one island. The refusal of an edit list that leaves an input open passed for ``pimc``.
For ``pimc_lanes3`` the stage stopped on a missing instance, because the new layout no longer holds
``_112933_``, so the check failed. Commit 7da6d00 names ``_112862_`` instead, and ``make
eco-refusal LEVEL=pimc_lanes3`` then passed on the same layout.

The clock crossings inside the block (``make report-clocks``) now allow ``aclk`` at its pin up to
87.9 ps after and 24.5 ps before ``clk`` for ``pimc``, and 71.6 ps after and 30.8 ps before for
``pimc_lanes3`` (``doc/integration.rst``, Clocks). The derivative's covariance reads keep +42.3 ps
at SS.

Views
-----

``make handoff`` wrote the views of both layouts and read them back in five sessions each:
``check_views: PASS, all 5 sessions`` for ``pimc`` and for ``pimc_lanes3``. The shift read-back
finds ``scan_out`` of chains 0 to 3 launched by ``aclk`` in ``pimc`` and of chains 1, 2, 3 and 5 in
``pimc_lanes3``, each timed against its launching clock. The first attempt at ``pimc`` failed in
``make report-integration`` only, because it ran while the sign-off was emptying its folder and
found no ``report.json``; run again after the sign-off, it passed.

CI
--

``.ci/run`` on a clean clone of 5fa7182 with an empty home folder, alone on this machine: 11
passed, 0 failed, in 447 s (``ci-5fa7182``). Its floorplan checks found the five synchronizer flops
plain at both levels.

Not done
--------

No release run (``make release`` in a clean checkout) was made at these commits. The metal-only
rehearsal names cells of release 1.3's layout and was not repeated.
