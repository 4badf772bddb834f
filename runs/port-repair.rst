Bus port at its resets, receive numbering and interrupt copy
============================================================

Four faults were found at the ports of both levels: a request presented right after a bus reset
of one ``aclk`` edge was accepted at G + 2 and never answered, the readies and response valids
stayed high into a reset of either domain, a receive stream that started three or more transmit
samples late was never paired, and an interrupt event in the cycle after an earlier one's copy
was lost to a clear. This record covers the repair, its tests, and the new layout and sign-off of
both levels.

Repair
------

The first repair (commit 06f8516) took the readies from the first stage of both reset
synchronizers, which falls one edge before its domain takes the reset. The layouts built, but the
sign-off's crossing check of the derivative refused it::

    FAIL  crossings    3 of 4 items passed, 779 s
            fail reset/rst_n: aresetn to u_pimc.u_bus_reset.first_stage: stage 1 of 2
            (u_pimc.u_bus_reset.first_stage) must feed one flip-flop of its own clock and nothing
            else, and feeds s_axi_arready, s_axi_awready, s_axi_bvalid and 59 more, rst_n

A first stage can go metastable, so it may feed only the second. The design of commit 8d529ef uses
synchronized levels alone:

- The core's reset passes three flops, so the core takes it at ``clk`` edge C + 3 and runs from
  E + 3. The bus side samples the second stage at every ``aclk`` edge, which equals the core's
  state in the ``clk`` cycle that ends at the next ``aclk`` edge, so the readies are low at every
  ``aclk`` edge at which the core counts as in reset, the first included.
- The readies follow the bus reset's synchronized output, so they are low from ``aclk`` edge
  G + 2, where the request after a one-edge reset used to be taken and dropped. At G and G + 1 a
  compliant master holds its valids low, because it is in reset at G.
- The response valids are gated by ``aresetn`` and by the synchronized reset. They are low
  wherever ``aresetn`` is low and from G + 2 on. After a reset of one ``aclk`` edge ``aresetn`` is
  high again at G + 1, where a response from before the reset can still show. No synchronized
  level falls early enough to hide it there (see Open items).
- The first receive strobe after transmit strobe 0 takes the number of the latest transmit
  strobe, as after every realignment, so no lag is added to ``PAIRING.offset``.
- The core drops its held events at every ``aclk`` edge, where the bus side copies them, so an
  event in the cycle after a copy is copied at the next ``aclk`` edge and wins against a clear
  there. The clear vector from the bus side is gone.

With the clear vector gone, ``aresetn`` reaches no ``clk`` flop in shift mode, and the sign-off
configuration lists ``rst_n`` alone as a crossing there.

Tests
-----

Each new check was run on the RTL of commit 6278590, before the repair, and failed there.

=========================  ===========================================  ==============================
Testbench                  New cases                                    Before the repair
=========================  ===========================================  ==============================
``front_regs_tb``          bus resets of one and two edges with a       59 of 233 checks fail
                           request from the first edge after F, a
                           pending response over a bus reset, core
                           resets of 1, 2 and 5 edges at both phases
                           with a request at the first in-reset edge,
                           the event after a copy for all eight bits
``front_pairing_tb``       receive starts 36k + 10 cycles late for      late starts fail for k = 1 to 4
                           k = 0 to 4 at offsets 0 to 7, and a
                           realignment after such a start
model tests                the same late starts and realignment         both fail on the old numbering
``pimc_tb`` (both levels)  the same at the ports, folded into the       bus_reset, core_reset and
                           runs ``bus_reset``, ``core_reset`` and       interrupts fail
                           ``interrupts``
=========================  ===========================================  ==============================

With the numbering repaired, offset 0, the reset value, pairs no sample, because a vector takes 51
cycles to build and the latest transmit strobe comes at most 37 cycles before a received sample.
Every test case therefore writes ``PAIRING`` with the distance of its own streams (1 for the
regular 72-cycle streams); the transmit, receive and output files of the cases are unchanged.

Layout
------

Both levels were laid out again from the same scripts, the outlines and the settings unchanged,
at ``THREADS=8``. The first layouts, of commit 06f8516, closed timing but were not signed off
because of the crossing check above. The stitch then put the ``aclk`` flops at the end of other
chains, and the floorplan check failed until ``constraints/pimc_shift.sdc`` named them again: in
the layouts of commit 8d529ef chains 0 to 3 end on ``aclk`` in ``pimc``, and chains 0 to 3 and 5
in ``pimc_lanes3``. The layout's own final report::

    pimc          final: corner slow setup WNS 16.9 ps, TNS 0.0 ps, hold WNS 26.3 ps, TNS 0.0 ps
                  final: corner fast setup WNS 239.8 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps
    pimc_lanes3   final: corner slow setup WNS 9.0 ps, TNS 0.0 ps, hold WNS 25.6 ps, TNS 0.0 ps
                  final: corner fast setup WNS 247.8 ps, TNS 0.0 ps, hold WNS 6.8 ps, TNS 0.0 ps

Synthesis gave 76,014 cells for ``pimc`` and 107,502 for ``pimc_lanes3`` (sign-off counts 76,004
in its own synthesis of ``pimc``). The two-lane netlist is no longer release 1.2's file.

Sign-off
--------

``make signoff LEVEL=NAME SIGNOFF_FLAGS=--record`` ran each level's whole sign-off, the own checks
and the refusal of the metal-only stage, and wrote the figures to ``runs/signoff.csv``. The
sign-off of ``pimc`` (``signoff-007b90a``) ran the bench of commit 007b90a; the derivative's
(``signoff3-918ae95``) waited for it and ran the bench of commit 918ae95, whose only change to the
two-lane bench, the delay of one core reset in the ``core_reset`` run, passed on its own there
(``signoff run signoff/pimc.toml --only lock,design,bench``: 16 of 16 items).

::

    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pimc_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  ======================  ======================
Figure (sign-off, SS / FF where two)     ``pimc``                ``pimc_lanes3``
=======================================  ======================  ======================
setup, functional mode                   +22.7 / +281.1 ps       +17.7 / +264.4 ps
setup, shift mode                        +2167.7 / +2336.8 ps    +2110.8 / +2320.1 ps
hold, both modes                         +25.6 / +7.6 ps         +25.4 / +6.6 ps
static drop, VDD / VSS                   1.11% / 0.70%           0.85% / 0.77%
standard cells on the own workload       14.76 mW                19.53 mW
total, macros as estimates               85.99 mW                90.81 mW
lines / branches covered                 99.7% / 98.9%           98.7% / 97.4%
mutants caught, all / control            26 of 30 / 16 of 20     26 of 30 / 14 of 20
cells in the layout                      90,028                  126,260
SLVT share                               5.94%                   10.19%
starting utilization                     45.28%                  46.08%
=======================================  ======================  ======================

Against the earlier layouts (``signoff-a4f321e`` and ``signoff3-b1b9160``) the setup slack at SS
moved from +21.6 to +22.7 ps and from +20.3 to +17.7 ps, the hold slack at FF from +5.1 to +7.6 ps
and from +5.7 to +6.6 ps, and the standard cells' power from 15.23 to 14.76 mW and from 19.86 to
19.53 mW.

The own checks of both layouts pass (``own-007b90a``, ``own3-918ae95``): the four-state reset
simulation, the clock report, the memory read paths, the cell report, the trunk spacing, the scan
shift simulation of every chain, the spare reach (19.66 and 19.71 um) and its failing case without
one island, and the refusal of an edit list that leaves an input open. The clock report's
insertion delay and skew, and the slack of the paths between ``clk`` and ``aclk``, are in
``README.md`` and ``doc/integration.rst``. The derivative's covariance reads, with the read-side
rounding in the read's own cycle, keep +38.7 ps at SS (``g_fold.fold_reg[9]``).

Views
-----

``make handoff`` wrote the views of both layouts and read them back in five sessions each
(``make check-views``): ``check_views: PASS, all 5 sessions`` for ``pimc`` and for ``pimc_lanes3``.

Rebuild from a clean clone
--------------------------

A clean clone of commit 4ae65fe, on a fresh machine with an empty home folder and only the
installed tools on the path, built both layouts with ``make gds THREADS=8`` side by side, then
ran ``make signoff`` for ``pimc`` and after it for ``pimc_lanes3`` (``rebuild-4ae65fe``; RTL,
bench, constraints and scripts as at 918ae95). The layout's own final reports gave the figures
above, and the sign-offs::

    SIGNOFF PASS pimc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pimc_lanes3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed 18 of 18 items at each level against ``signoff-007b90a`` and
``signoff3-918ae95``, so both layouts rebuild from the committed files with the recorded figures.
The lock check did not apply there, because the clone held no lock beside it. The own checks and
the refusal of the metal-only stage passed at both levels, and ``make handoff THREADS=4`` wrote the
views of each level and read them back: ``check_views: PASS, all 5 sessions`` for both. Final DEF
MD5: ``ddb92fa6`` for ``pimc``, ``b9095d3e`` for ``pimc_lanes3``.

CI
--

``.ci/run`` on a clean clone of 007b90a with an empty home folder, while the two-lane sign-off ran
beside it: 11 passed, 0 failed, in 1,402 s (23.4 minutes), against 14.5 minutes alone at 1c72a9e.
On a clean clone of 42cfd85, alone on the fresh machine: 11 passed, 0 failed, in 6 minutes 39 s
(``ci-42cfd85``).

Open items
----------

- After a bus reset sampled low at one ``aclk`` edge, a response from before the reset can still
  show at G + 1, and the readies can be high at G and G + 1. Only a synchronizer's first stage
  falls early enough to hide them, and the crossing check lets it feed only the second.
- The metal-only rehearsal was not repeated on the new layouts; its edit lists name cells of
  release 1.3's layout and run at commit d9e5825.
- No release run was made at today's RTL.
