Three-lane derivative: update in nine samples
=============================================

Release 1.3 laid out the derivative with the two-lane update schedule, and its longest update
stored last at P + 515, so it updated every 16 samples against the 9 that three lanes require. This
record covers the schedule change of release 1.4, the derivative's new synthesis and outline, and
its layout and sign-off.

Schedule
--------

The datapath unit testbench at three lanes (``make unit-datapath_tb LANES=3``, 5 s) measures every
update against the boundary that should complete it, with strobes 36 cycles apart and a load with
a rescale at the snapshot among its cases. On the RTL of commit f6e0319 it prints, and on that of
d8ff839 the same::

    Longest update: 310 cycles from the boundary strobe, against 324
    Updates still running at their boundary: 0
    Launches of the longest update against the free windows Wk (edges P + 36k + 18 to P + 36k + 37):
      u pass        P + 18 (W0) to P + 97 (W2)
      alpha         P + 127 (W3) to P + 130 (W3)
      reciprocal    P + 138 to P + 168, 30 cycles
      k             P + 169 (W4) to P + 172 (W4)
      P groups      P + 199 (W5) to P + 284 (W7)
      weight words  P + 200 (W5) to P + 281 (W7)
      last store    P + 310, boundary strobe of a 9-sample grid at P + 324, 14 cycles of margin
    Free lane cycles of its P and weight pass: 62, 3 waiting for queue room, 8 waiting for weight words
    Reciprocal of fixed length: 407 cases, 29 cycles from start to result each, divisor 2^23 in 2 and 2^24 - 1 in 1
    Folded loads checked: 19, abandoned by a core reset: 1, held rows from a rounded diagonal: 2
    P passes checked: 817, 0 entries wrong

The plan's schedule (``doc/datapath.rst``, Interval and lane count) held to the cycle: the u pass
ends 8 cycles into W2, alpha falls in W3, k in W4, and the P and weight pass in W5 to W7. So N = 9,
with the rule and its margin in ``doc/spec.rst``. The longest update without a rescale at its
snapshot also stores last at P + 310, because the folded load costs the u pass nothing.

=================================  ================  ================
Point, three lanes                 release 1.3       release 1.4
=================================  ================  ================
u pass, first lane operation       P + 85            P + 18
alpha                              P + 193           P + 127
reciprocal                         up to 87 cycles   29 cycles
P and weight pass starts           P + 295           P + 195
last store, longest update         P + 515           P + 310
update interval N                  16 samples        9 samples
=================================  ================  ================

Synthesis read the folded load wrongly at first
------------------------------------------------

The first whole run of the derivative's function checks (``signoff run signoff/pimc_lanes3.toml
--only lock,design,bench,coverage,mutants``) passed the bench and coverage, but the mutant check
stopped before its first mutant, because the design as it reads it (Yosys's ``read_slang``, then
``proc`` and ``flatten``) failed ``snapshot_load_lanes3``::

    ERROR mutants      0 of 1 items passed, 238 s
            error run: with no mutant on, run test=snapshot_load_lanes3 of pimc_tb does not pass on
            the RTL as Yosys reads it: BENCH FAIL edge 18307 (cycle 18283): output 504 is
            0134fee9...0054ff3b, expected 0135fee9...0054ff3b

Each changed module was read by Yosys on its own and put back among the RTL files, with the
testbench run on the result: only the updater failed. A trace of the fold at the load showed its
replace flags one cycle late. The two blocks that form the replace flags and the write-back had
shared their row, column and macro temporaries, which the simulator reads block by block and
Yosys as one signal with two drivers. Commit f6e0319 gives each block its own temporaries, and the
updater as Yosys reads it then passes the bench. The layout below was built after that commit.
The first layout, from the RTL before it, was discarded.

Synthesis and outline
---------------------

The synthesis of the RTL freeze (``make synth LEVEL=pimc_lanes3``) gave::

    [FLOW-040] 107159 cells, 22600 of them registers, area 19197.5; the clock of 889 ps is missed
      by 28 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

against 98,294 cells and 5 ps to spare in release 1.3. The estimate's latest path runs through a
lane multiplier, which the change did not touch. ``scripts/derive_die.py`` sized the die from that
netlist with the settings of both levels (1.2:1, 46% of the core for cells and macros)::

    derive_die: 107149 standard cells, 15789.1 um2; 10 macros, 3490.5 um2
    derive_die: core 4160 sites by 692 rows, 224.6400 x 186.840 um, 41972 um2
    derive_die: die 226.8000 x 189.000 um, 42865 um2, starting utilization 45.93%

The plan had projected about 103,500 cells and 224 x 186 um. The 42,865 um2 are the goal
``die_area_um2`` of ``signoff/pimc_lanes3.toml``. The same synthesis of the two-lane level gives the
netlist of release 1.2 (MD5 1f4f12d3), because every change is selected by ``LANES``.

Layout
------

The scripts of release 1.3 laid the derivative out on the new outline unchanged (``make final
LEVEL=pimc_lanes3 THREADS=8``). The macro script placed the east covariance banks at x = 121.400
um, under a ``VDD`` and a ``VSS`` strap. Placement passed the floorplan, constraint and spare
checks::

    check: utilization 45.9% at the start (synthesis 15789.1 um2, macros 3490.5 um2), 52.2% placed
    check: scan chains of 2837 2837 2836 2836 2836 2836 2836 2836 flops, 22690 of 22690 scan flops stitched
    check: chains ending on aclk: 0 1 2 3, shift constraints name 0 1 2 3
    check_spare_reach: 2597476 sites, worst 19.71 um from an island at the site at 111.132 5.670 um
    check_spare_reach: FAIL 44491 sites lie more than 20 um from an island that holds every kind  (without spare_68)

Global route left 91 overflowing track edges (38 in release 1.3), 79 of them on M6, with 0.3% of
the die above what detailed routing can fill, at (124.3, 111.7) um in the central column that
carries the clock trunk and the covariance buses. Detailed routing ended with 0 violations, and the
layout met timing in the flow's own report::

    final: corner slow setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 21.5 ps, TNS 0.0 ps
    final: corner fast setup WNS 235.0 ps, TNS 0.0 ps, hold WNS 6.4 ps, TNS 0.0 ps

The read-side rounding sits in the cycle of the covariance read, beside ``cov_reg``, so it adds no
stage. The requirement 9 report (``make report-memory-paths LEVEL=pimc_lanes3``) gives its paths at
SS as the worst of the covariance macros::

    report_memory_paths: covariance slow stage  1 registers u_pimc.u_datapath.u_network.cov_reg 160, u_pimc.u_datapath.u_network.g_fold.fold_reg 160
    report_memory_paths: covariance slow stage  1   320 endpoints, worst setup slack    42.5 ps to u_pimc.u_datapath.u_network.g_fold.fold_reg[139]$_DFF_P_/D
    report_memory_paths: covariance slow stage  1 longest routed net 124.5 um (_022895_) of 1696 nets

The covariance read paths had 353.2 ps of slack in release 1.3. The rounding takes 310 ps of it
and leaves 42.5 ps.

First recording run
-------------------

The whole sign-off of that layout (``make signoff-run LEVEL=pimc_lanes3 SIGNOFF_FLAGS=--record``,
run ``signoff3-f6e0319``, 60 minutes with other work on the machine) passed every check but the
goals::

    FAIL  goals        3 of 6 items passed, 0 s
            fail ir_drop_pct: 2.0074 (at most 1.5)
            fail standard_cell_power_mw: 20.625 (at most 20)
            fail die_area_um2: 42865 (at most 42865)
    figures: bench_sample_interval_cycles=36 bench_latency_cycles=27 bench_update_interval_samples=9
      synth_cells=1.0715e+05 die_area_um2=42865 core_area_um2=41972 cell_area_um2=19098
      wire_length_um=1.0463e+06 power_mw=91.902 period_ns=0.88889 setup_slack_ns=0.014051
      hold_slack_ns=0.006179 timed_endpoints=93298 exceptions=4 excepted_endpoints=0
      standard_cell_power_mw=20.625
    SIGNOFF FAIL pimc_lanes3 (not signed off): 27 passed; failed: goals

The update interval of 9 samples passed. Three goals failed:

- The die goal had been written as 42,865 um2, the rounded area, while the die is 226.800 x
  189.000 um = 42,865.2 um2. It is now written exactly.
- The standard cells drew 20.625 mW on the derivative's workload (``converge_lanes3``) against the
  goal of 20 mW, 2.89 mW more than in release 1.3. Updates now come every 9 samples instead of 16,
  so the update's share grew, as the plan had projected (19 to 19.5 mW). From the sign-off's power
  by instance, against release 1.3: the clock tree and gates +0.77 mW, the lanes' registers +0.94
  mW, unnamed logic and buffers +0.90 mW, the covariance queues +0.15 mW, the updater +0.11 mW. Four
  banks of the updater and the network still stood on ``clk`` and loaded in every cycle, although
  their data changes only in a few cycles of an update: the reciprocal's registers (281 uW), the
  operand pipeline (353 uW), ``cov_reg`` (220 uW) and ``alpha_part`` (182 uW).
- ``VSS`` dropped 2.01% (14.1 mV) at the dictionary macro, against the goal of 1.5%. ``VDD`` dropped
  0.85%. The dictionary stands at the east end of the south row, and on the wider die the last
  ``VSS`` strap (x = 218.76 to 219.40 um) ended 0.8 um west of its outline (x = 220.210 um), so
  its ``VSS`` current left over M8. The dictionary is 5.51 um wide and cannot hold a strap of each
  net, which stand 5.4 um apart.

The own checks of that layout passed (``make own-checks LEVEL=pimc_lanes3``): the reset
simulation, clocks (``clk`` 276.3 / 175.2 ps, skew 29.5 / 24.1 ps, ``aclk`` 140.7 / 96.2 ps,
sample port registers within 8.0 / 6.8 ps of their mean, SS / FF), memory paths, cells (SLVT 10.13%
of 126,424), trunk spacing, the scan shift simulation (chains of 2,836 and 2,837 flops), spare
reach (19.71 um, failing without ``spare_68``) and the refusal of the derivative's open-input edit
list.

Fixes
-----

The next commit gates these four banks at three lanes, each where its data changes: the
reciprocal while it works, ``alpha_part`` when alpha arrives, each stage of the operand pipeline
behind a valid operation and ``cov_reg`` in the cycle after a read (``doc/clock_gating.rst``). The
two-lane netlist is unchanged. ``flow/macros.tcl`` moves the derivative's dictionary west, a site
at a time, until a strap of one net lies within it and a strap of the other reaches its edge.

Second layout
-------------

The gated RTL (commit d8ff839) synthesized to 106,903 cells and 15,785.5 um2 of cells, so the same
script gave the same outline (226.800 x 189.000 um). That RTL is the derivative's RTL freeze. The
dictionary now stands at x = 219.076 um, where the centre lines of the ``VSS`` strap at 219.08 um
and the ``VDD`` strap at 224.48 um lie within it. The stitch of the new placement ends chains 1 to
3 on ``aclk``, and no longer chain 0 (the cause was not traced), so the shift constraints name
chains 1 to 3 for the derivative. Global route left 44 overflowing track edges,
detailed routing 0 violations, and the flow's own report gave::

    final: corner slow setup WNS 12.6 ps, TNS 0.0 ps, hold WNS 22.8 ps, TNS 0.0 ps
    final: corner fast setup WNS 236.4 ps, TNS 0.0 ps, hold WNS 5.5 ps, TNS 0.0 ps

The sign-off's power and drop checks alone (``signoff run signoff/pimc_lanes3.toml --only
power,ir``, run ``ir3-b1b9160``) gave 19.857 mW for the standard cells and 91.13 mW in all, and
drops of 0.85% on ``VDD`` (at ``u_tx_capture.g_history[0]``) and 0.77% on ``VSS`` (at
``u_datapath.g_cov[3]``):

=============================  ===============  ===============
Standard cells, mW             first layout     second layout
=============================  ===============  ===============
updater's registers            1.184            0.563
clock tree and gates           6.707            6.768
all standard cells             20.625           19.857
=============================  ===============  ===============

The goal of 20 mW is met with 0.14 mW to spare. The own checks of this layout:

===============================================  =============================================
Check                                            Result
===============================================  =============================================
``clk`` insertion, SS / FF (limit 350 ps)        253.5 / 161.5 ps, skew 23.2 / 21.2 ps
``aclk`` insertion, SS / FF                      129.8 / 90.1 ps, skew 10.3 / 11.5 ps
sample port registers around their mean          4.1 / 7.4 ps (limit 30 ps)
SLVT share                                       9.94% of 127,125 cells
requirement 9, SS: history                       +261.1 ps, longest net 138.3 um
requirement 9, SS: covariance (with the          +58.6 ps to ``g_fold.fold_reg[39]``, 130.1 um
read-side rounding in stage 1)
requirement 9, SS: weights                       +256.3 ps, 204.2 um
requirement 9, SS: dictionary                    +450.4 ps, 185.9 um
===============================================  =============================================

The drop along M9 between landings, from the V8 currents of ``ir3-b1b9160``
(``scripts/report_strap_drop.py``, landings at both ends of each strap and evenly between)::

    report_strap_drop: landings every 4 um, worst strap at x = 8.48 um drops 0.57 mV (0.08% of 0.7 V)      VDD
    report_strap_drop: landings every 10 um, worst strap at x = 8.48 um drops 3.27 mV (0.47% of 0.7 V)     VDD
    report_strap_drop: landings every 4 um, worst strap at x = 219.08 um drops 0.56 mV (0.08% of 0.7 V)    VSS
    report_strap_drop: landings every 10 um, worst strap at x = 219.08 um drops 3.34 mV (0.48% of 0.7 V)   VSS

The script read the two-lane release 1.2 layout's currents as a check of its method, and gave 0.57
and 0.54 mV at a 4 um pitch there, against 0.56 and 0.57 mV from the currents of ``grid-final`` in
``runs/grid-drop.rst``. It fails on a current file without M8 to M9 vias or with a short line.

Recording run
-------------

The whole sign-off of the second layout (``make signoff-run LEVEL=pimc_lanes3
SIGNOFF_FLAGS=--record``, run ``signoff3-b1b9160``, 68 minutes beside the own checks) passed every
check and wrote the derivative's rows of ``runs/signoff.csv``::

    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_sample_interval_cycles=36 bench_latency_cycles=27 bench_update_interval_samples=9
      synth_cells=1.0689e+05 die_area_um2=42865 core_area_um2=41972 cell_area_um2=19236
      wire_length_um=1.0544e+06 power_mw=91.127 period_ns=0.88889 setup_slack_ns=0.020339
      hold_slack_ns=0.005685 timed_endpoints=93320 exceptions=4 excepted_endpoints=0
      standard_cell_power_mw=19.857
    SIGNOFF PASS pimc_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slacks, from its report: setup +20.3 ps at SS and +274.5 ps at FF in functional mode,
+2095.8 and +2335.7 ps in shift mode, hold +20.3 ps at SS and +5.7 ps at FF in both modes.
Coverage is 98.7% of lines and 97.4% of branches, and the mutant check catches 26 of 30 and 14 of
20, each at its bar, with the survivors of the first recording run (``doc/verification.rst``). The
gate-level simulation passed all ten runs, among them ``snapshot_load_lanes3`` with its folded
load. The same layout's views (``make views LEVEL=pimc_lanes3``) gave the ``report_integration``
lines of ``doc/integration.rst``, ``make check-views LEVEL=pimc_lanes3`` read them back in all five
sessions (``check_views: PASS, all 5 sessions``, 18 minutes), and the metal-only stage refused the
derivative's open-input edit list (FLW-0964) and wrote no database.

Not run
-------

- The derivative's release run. ``make release`` in a clean checkout of the release commit, which
  rebuilds both levels, compares the derivative's figures with this record, runs the own checks of
  both and reads both sets of views back in all five sessions, takes about three hours, and was
  not made.
- The rehearsal of a metal-only change on the derivative.

CI
--

The test sequence now runs the two levels' chains side by side at six threads each, and the
derivative's chain starts with the datapath unit testbench at three lanes. ``.ci/run`` on a clean
clone of commit 1c72a9e, with an empty home folder and the machine otherwise idle, passed 11 of 11
steps in 868 s (14.5 minutes), against 27 minutes 25 seconds with the steps one after another in
release 1.3::

    test: early PASS (378 s)
    test: early_lanes3 PASS (515 s)
    test: function PASS (243 s)
    test: place_lanes3 PASS (186 s)
    11 passed, 0 failed
