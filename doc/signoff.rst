Sign-off
========

The block is signed off flat, in functional and scan shift mode, at the slow corner (SS, 0.63 V,
100 C) and the fast corner (FF, 0.77 V, 0 C), from the final DEF and GDS of the default run. Each
level has its own configuration. ``signoff/pimc.toml`` names the two-lane layout's files and its
design description ``design.json``, and ``signoff/pimc_lanes3.toml`` those of the three-lane
derivative and ``designs/pimc_lanes3.json``. Each includes its level's locked limits
(``signoff/pimc.limits.toml``, ``signoff/pimc_lanes3.limits.toml``) beside the settings that both
levels share (``signoff/pimc_common.toml``: modes, macros, crossings, allowed structures, inserted
scan and the goals of release 1.1), which include no limits, so that the two-lane die goal and
``cells`` setting do not reach the derivative. The derivative's configuration adds its own die
goal. Items that fail and are understood stand in the list of open items (``signoff/pending``),
with their figure and cause. The list is empty, and the file is absent, since the derivative
updates every 9 samples (``datapath.rst``, Interval and lane count).

A metal-only change on the two-lane release layout is signed off with ``signoff/pimc_eco.toml``,
which includes the same shared settings and the two-lane limits, names the change's layout
variant, freezes the base layers, pins and outline of the release DEF, and adds goals that no cell
is added, removed, moved or resized (``metal_eco.rst``).

Running it
----------

``make signoff`` builds what is missing, from synthesis to GDS, then runs the whole sign-off into
``build/signoff/full`` and the project's own checks, which are the reset simulation of the RTL
and the checks of the final layout. It then rebuilds the metal-only rehearsal, runs the stage on
a list that it must refuse, and signs the rehearsal off into ``build/signoff/eco_rehearsal``.
``make signoff-run`` runs the release layout's sign-off alone, and ``make eco-signoff`` the
rehearsal's. With ``LEVEL=pimc_lanes3`` the same targets build and sign off the derivative into
``build/signoff/full_lanes3``; it has no rehearsal. Each whole run takes about 35 minutes and up to
30 GB; run one at a time, in the background, and run nothing heavy beside it. The make targets take
a lock file for each whole sign-off, so that two of them never run at once. Two sign-offs side by side on a machine with 47 GB
were both stopped for lack of memory. Between layouts, ``signoff run signoff/pimc.toml --only
slack,electrical`` takes a few minutes.

Derivative at release 1.4's RTL
-------------------------------

The derivative's RTL freeze (commit d8ff839) and its second layout (commit b1b9160) were recorded
in the whole run ``signoff3-b1b9160`` (``runs/lanes3-schedule.rst``)::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pimc_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its release run, which compares a rebuild with these figures under the release bars, has not been
made. The two-lane level's netlist and layout did not change, so release 1.3's verdict of ``pimc``
stands.

Release 1.3
-----------

Each level was recorded first in a whole run of its own (``signoff-a4f321e`` for two lanes, with
release 1.2's figures, and ``signoff3-c4be95d`` for the derivative, ``runs/lanes3-signoff.rst``).
The release run ``release-d9e5825`` (``make release`` in a clean checkout of commit d9e5825)
rebuilt both layouts and signed each off with the release bars, one after the other
(``runs/release.rst``)::

    figures: bench_sample_interval_cycles=36 bench_latency_cycles=34 bench_update_interval_samples=24
      synth_cells=75329 die_area_um2=33736 core_area_um2=32944 cell_area_um2=13884
      wire_length_um=7.0374e+05 power_mw=86.46 period_ns=0.88889 setup_slack_ns=0.021564
      hold_slack_ns=0.005098 timed_endpoints=74052 exceptions=4 excepted_endpoints=0
      standard_cell_power_mw=15.233
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    figures: bench_sample_interval_cycles=36 bench_latency_cycles=27 bench_update_interval_samples=16
      synth_cells=98284 die_area_um2=40095 core_area_um2=39231 cell_area_um2=17636
      wire_length_um=9.4493e+05 power_mw=88.982 period_ns=0.88889 setup_slack_ns=0.021194
      hold_slack_ns=0.006716 timed_endpoints=87910 exceptions=4 excepted_endpoints=0
      standard_cell_power_mw=17.734
    SIGNOFF FAIL pimc_lanes3 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative fails ``goals`` on the update interval alone (16 samples, at most 9), which is the
open item of ``signoff/pending``; under the release bars an open item fails. It is not signed off.

Release 1.0
-----------

The figures are recorded first, in a whole run of their own (``make signoff
SIGNOFF_FLAGS=--record``), and committed in ``runs/signoff.csv``, because the release bars compare
every main figure with that record and a release run may not write it. The recording run
(``signoff-61bec63``) ran in a clean checkout of commit 61bec63 and took 34 minutes. The release
run (``release-84d18f1``) is ``make release`` in a clean checkout of commit 84d18f1, which adds
only the record. It rebuilt the layout from the committed files and ended

::

    figures: bench_sample_interval_cycles=36 bench_latency_cycles=34 bench_update_interval_samples=24
      synth_cells=78345 die_area_um2=33736 core_area_um2=32944 cell_area_um2=13900
      wire_length_um=6.9244e+05 power_mw=100.2 period_ns=0.88889 setup_slack_ns=0.023042
      hold_slack_ns=0.007618 timed_endpoints=73702 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============== ========================================================================
Check           Result
=============== ========================================================================
bench           pass, all twelve runs; 12.4 s of simulation
coverage        pass, 99.7% of lines and 99.1% of branches
mutants         pass, 28 of 30 caught and 17 of 20 in control logic
gatesim         pass, 24 items: the runs on the synthesized and the final netlist
equiv, rtl      pass, with ``scan_en`` and ``scan_mode`` at 0; 970 of 55,093 compare points,
                in the multipliers of the basis generator, rest on 20,000 random cycles
placement       pass, 4 items
grid            pass, 7 items
macros          pass, 15 items
routing         pass, 5 items: no router marker, open, short or wire outside the die. Nets with
                a non-default rule are held to the LEF's spacing, not to that rule's
drc             pass, 3 items: no marker beyond the 30,881 in rules that stock blocks break
                too, on 72 of the die's 357 windows of 10 um
lvs             pass, 7 items (metal and vias traced to every pin; the kit has no deck)
slack           pass, 36 items, both modes at both corners: setup +23.0 ps and hold +7.6 ps
electrical      pass, 13 items
power           pass, 100.2 mW on the ``workload`` run at the typical corner
ir              pass, 2.35% on VDD and 1.98% on VSS (limit 2.5%), with every M9 pin shape
                taken as an ideal supply
crossings       pass, 4 items
clocks, sdc     pass, 16 and 21 items
constrained     pass, 19 items
exceptions      pass, 3 items
goals           pass: interval 36 cycles, latency 34 cycles, update interval 24 samples, die
                area 33,736 um2 (at most 33,736)
record          pass: every main figure within 2% of ``runs/signoff.csv``
=============== ========================================================================

The own checks of the same layout (``make own-checks``, run by ``make release`` after the sign-off)
pass at both corners: the reset simulation, the clock trees, the memory read paths stage by stage
(``runs/memory-paths.rst``), the cell and SLVT report with its clock inverter check, and the scan
shift of all eight chains. ``runs/release.rst`` gives their lines and the hand-off files.

Every figure on a path through a macro rests on the macros' typical-only views with a 10% derate,
so it is an estimate, and so are power and IR drop, which take the macros' power from their
Liberty views only.

The mutant survivors of this run, and why they have no test, are given in ``doc/verification.rst``.
