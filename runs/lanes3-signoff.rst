Three-lane derivative: sign-off
===============================

First whole sign-off
--------------------

The first whole sign-off of the routed derivative (``make signoff-run LEVEL=pimc_lanes3
SIGNOFF_FLAGS=--record``, run ``signoff3-68d28a3``, on the layout that the scripts of commit e98eaec
build) passed 27 checks and failed one::

    FAIL  goals        4 of 6 items passed, 0 s
            fail ir_drop_pct: 1.7599 (at most 1.5)
            fail bench_update_interval_samples: 16 (at most 9) [open: ...]
    SIGNOFF FAIL pimc_lanes3 (not signed off): 27 passed; failed: goals

The update interval is the open item of ``signoff/pending``. The drop of 1.76% on ``VDD`` met the
limit of 2.5% but not the project's goal of 1.5%. It lay at the east covariance banks, while every
other macro stayed near 0.8%:

============================================  ===============  ===============
Worst ``VDD`` drop at a macro                 two-lane block   derivative
============================================  ===============  ===============
``u_datapath.g_cov[3]`` (east, south row)     0.78%            1.76%
``u_datapath.g_cov[1]`` (east, north row)     0.76%            1.43%
``u_datapath.g_cov[2]`` (west, south row)     0.82%            0.79%
history macros                                0.79 to 0.85%    0.81 to 0.85%
============================================  ===============  ===============

The M9 straps stand 10.8 um apart for each net, and a covariance bank is 8.36 um wide. On the
two-lane die a strap of each net crosses every bank, the west banks' ``VDD`` strap overlapping
their edge by 0.16 um. On the taller die the east banks start at x = 117.674 um, between the
``VDD`` straps at 116.48 and 127.28 um, so their ``VDD`` current left over M8 to the straps beside
them. ``flow/macros.tcl`` now moves a derivative's covariance bank away from the central column,
a site at a time, until a strap of each net lies within it (``COVARIANCE_ON_STRAPS``, set for the
derivative alone so that the two-lane floorplan keeps its released places). The east banks moved
to x = 119.240 um, and nothing else in the floorplan changed. The power grid and the macro
placement read the strap geometry from the same settings in ``flow/config.mk``.

The power and drop checks alone on the new layout (run ``ir3-bcf1d61``, ``signoff run
signoff/pimc_lanes3.toml --only power,ir``) gave 0.85% on ``VDD`` and 1.25% on ``VSS``, the latter
at the dictionary, as on the first layout. The rebuilt layout met timing in the flow's own report
(setup +12.7 ps at SS, hold +6.2 ps at FF, against +12.8 and +3.6 ps before).

Recording run
-------------

The whole sign-off of the rebuilt layout (run ``signoff3-c4be95d``, ``make signoff-run
LEVEL=pimc_lanes3 SIGNOFF_FLAGS=--record``, on the layout that the scripts of commit c4be95d build,
37 minutes) passed every check but the open goal, and wrote the derivative's rows of
``runs/signoff.csv``::

    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_update_interval_samples: 16 (at most 9) [open: ...]
    figures: bench_sample_interval_cycles=36 bench_latency_cycles=27 bench_update_interval_samples=16
      synth_cells=98284 die_area_um2=40095 core_area_um2=39231 cell_area_um2=17636
      wire_length_um=9.4493e+05 power_mw=88.982 period_ns=0.88889 setup_slack_ns=0.021194
      hold_slack_ns=0.006716 timed_endpoints=87910 exceptions=4 excepted_endpoints=0
      standard_cell_power_mw=17.734
    SIGNOFF OPEN pimc_lanes3 (not signed off): 27 passed; open: goals

========================================  ==================  ==================
Figure                                    ``signoff3-68d28a3``  ``signoff3-c4be95d``
========================================  ==================  ==================
setup at SS / FF, functional mode         +23.0 / +257.1 ps   +21.2 / +269.0 ps
hold at SS / FF                           +20.5 / +3.1 ps     +16.5 / +6.7 ps
static drop, ``VDD`` / ``VSS``            1.76% / 1.25%       0.85% / 1.25%
standard cells' power                     17.64 mW            17.73 mW
total power, derivative's workload        88.89 mW            88.98 mW
placed cells                              115,505             116,142
mutants, all / control                    26 of 30, 15 of 20  26 of 30, 15 of 20
coverage, lines / branches                99.1% / 98.2%       99.1% / 98.2%
========================================  ==================  ==================

The own checks on the same layout (``make own-checks LEVEL=pimc_lanes3``, run ``own3-c4be95d``)
passed: the reset simulation, the clock report at both corners (``runs/lanes3-clock-tree.rst``),
the memory read paths, the cell report (SLVT 7.88% of 116,142 cells), the trunk spacing, the scan
shift simulation of eight chains of 2,668 or 2,669 flops, and the spare reach check (worst site
19.66 um from an island, 1,218 spare cells in 87 islands). The spare placement added nine islands
on this floorplan, so the island at the closed end of the north channel is now ``spare_68``; the
failing case without it gives 13,755 sites beyond 20 um. The first run of that case still removed
``spare_65``, which now stands at 176, 146 um, and failed there as well (6,207 sites).

The memory read paths of requirement 9, from ``make report-memory-paths`` on the routed layout:

=============  =========  ==============================  ==============================
Group          Macros     Worst setup slack, SS / FF      Longest routed net
=============  =========  ==============================  ==============================
history        4          +328.9 / +446.3 ps              172.4 um
covariance     4          +353.2 / +467.6 ps              116.1 um
weights        1          +275.8 / +394.2 ps              180.6 um
dictionary     1          +461.6 / +508.0 ps              190.4 um
=============  =========  ==============================  ==============================

The history, covariance and weight data reach the operand registers of all three lanes.

The views were written and read back (``make views check-views LEVEL=pimc_lanes3``): ``check_views:
PASS, all 5 sessions``. On the earlier layout one session (``timing fast func``) once stopped with
``STA-0341 incomplete command at end of file`` while other runs shared the machine, and passed when
run again alone. Its cause was not found.

The stage refused the derivative's open input (``make eco-refusal LEVEL=pimc_lanes3``):
``metal_eco: REFUSED _104026_/B is an input on no net`` and FLW-0964. The two-lane edit list, tried
first on the derivative, stopped earlier with FLW-0954, because its gate has another cell there.

Two-lane block
--------------

The derivative changes no module of the frozen RTL, and the two-lane block's synthesis and layout
are the same files as release 1.2's. Each was rebuilt from the scripts of this release and compared
by MD5 with the build of release 1.2 (``make synth`` and ``make final``, ``LEVEL=pimc``, 8 threads):

========================================  ====================================  ==================
File                                      Release 1.2 and this release          Rebuilt at
========================================  ====================================  ==================
``build/flow/lanes2/synth/pimc.v``        ``1f4f12d30bc1ceaf44334ab49e038beb``  ea3403c, e98eaec
``.../base/6_final.def``                  ``645cc26c66c242dcf926d4b23526bed4``  e98eaec, c4be95d
``.../base/6_final.v``                    ``ec024e33c721e18dee0603a399a6c7a0``  e98eaec, c4be95d
========================================  ====================================  ==================

One rebuild in between (commit bcf1d61) gave another final DEF (``b016cb9d``): the rule that lines
the covariance banks up with the M9 straps had moved the two-lane west banks by nine sites, whose
``VDD`` strap overlaps their edge by 0.16 um instead of lying within it. Commit c4be95d applies the
rule to the derivative alone, and the rebuild after it gave ``645cc26c`` again.

The two-lane recording run (``make signoff-run LEVEL=pimc SIGNOFF_FLAGS=--record``, run
``signoff-a4f321e``) ended ``SIGNOFF PASS pimc: 28 passed`` and wrote the same 16 figures to
``runs/signoff.csv`` as release 1.2's recording run, so the file did not change.

Testbench
---------

``tb/pimc_tb.sv`` serves both levels. Against release 1.2 it changes as follows:

- The parameter ``LANES`` is gone. The lane count and the module placed as ``dut`` come from the
  defines ``PIMC_LANES`` and ``PIMC_DESIGN``, which ``design.json`` (2, ``pimc``) and
  ``designs/pimc_lanes3.json`` (3, ``pimc_lanes3``) give. Neither has a default, so a build
  without one stops.
- A case is refused unless the ``lanes`` line of its ``.txt`` file names the build's count, and a
  run is refused on a level that it is not written for.
- At three lanes the bench plays ``converge_lanes3`` as its workload, skips the two-lane cases at
  the ends of ``interrupts`` and ``core_reset``, moves the one-edge reset to strobe 6, and adds the
  runs ``snapshot_load_lanes3``, ``ranges_lanes3`` and ``forgetting_lanes3``.
- The two-lane runs are unchanged. Their logs under sign-off equal release 1.2's line for line,
  except the first line, which now names the lane count.

CI
--

CI (``.ci/run``, which calls ``make test``) passed on a clean clone of commit c4be95d with an
empty home folder: ``10 passed, 0 failed`` in 20 minutes 34 seconds, while the derivative's
recording run and own checks shared the machine. The derivative's four steps took 71 s for its
bench under sign-off, 92 s for its placement and checks, 35 s for equivalence and 362 s for its
early sign-off. The two-lane steps took 202 s for the bench, coverage and mutants, 123 s for
placement, 32 s for equivalence and 289 s for the early sign-off.

After the release run, CI passed again on a clean clone of commit 2e691a9, alone on the machine:
``10 passed, 0 failed`` in 27 minutes 25 seconds. The derivative's steps took 105 s, 155 s, 52 s
and 551 s, and the two-lane steps 177 s, 135 s, 38 s and 406 s (the model and unit tests 19 s and
7 s). The early sign-offs, whose ``exceptions`` check took most of each, account for the longer
time; the cause of their spread between the two runs was not looked into. Both runs stay well
within CI's limit of 180 minutes.
