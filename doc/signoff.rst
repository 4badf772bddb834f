Sign-off
========

The block is signed off flat, in functional and scan shift mode, at the slow corner (SS, 0.63 V,
100 C) and the fast corner (FF, 0.77 V, 0 C), from the final DEF and GDS of the default run. The
configuration is ``signoff/pimc.toml``, which includes the specification's limits in
``signoff/pimc.limits.toml``. Items that fail and are understood stand in the list of open items,
with their figure and cause.

Running it
----------

``make signoff`` builds what is missing, from synthesis to GDS, then runs the whole sign-off into
``build/signoff/full`` and the project's own checks of the final layout. ``make signoff-run`` runs
the sign-off alone. A whole run takes about 50 minutes and over 10 GB; run it in the background
and run nothing heavy beside it. Between layouts, ``signoff run signoff/pimc.toml --only
slack,electrical`` takes a few minutes.

Latest layout
-------------

The latest full run read RTL state e0adc234, laid out with the flow of ``runs/detailed-route.rst``,
and took 52 minutes. It ended

::

    figures: synth_cells=75300 die_area_um2=33411 core_area_um2=32622 cell_area_um2=13282 wire_length_um=6.8652e+05
      period_ns=0.88889 setup_slack_ns=0.035118 hold_slack_ns=0.008745 timed_endpoints=71888 exceptions=4
    SIGNOFF FAIL pimc (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure,
      power, ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout and timing check passed:

=============== ========================================================================
Check           Result
=============== ========================================================================
placement       pass, 4 items
grid            pass, 7 items
macros          pass, 15 items
routing         pass, 5 items: no router marker, open, short or wire outside the die
drc             pass, 3 items: no marker beyond the 31,826 in rules that stock blocks
                break too, on 72 of the die's 357 windows of 10 um
lvs             pass, 7 items (metal and vias traced to every pin; the kit has no deck)
antenna         not applicable: the kit has no antenna rules
slack           pass, 48 items, both modes at both corners
electrical      pass, 13 items
parasitics      pass, 3 items
corners         pass, 11 items
crossings       pass, 4 items
equiv           pass, 6 items, with ``scan_en`` and ``scan_mode`` at 0
rtl             pass, 7 items; 1,161 of 54,044 compare points, in the first multiplier stage of
                the basis generator, rest on 20,000 random cycles
clocks, sdc     pass, 16 and 21 items
constrained     pass, 19 items
exceptions      pass, 3 items
=============== ========================================================================

The slack that the flow's own final report reads from the extracted SPEF is

::

    final: corner slow setup WNS 23.5 ps, TNS 0.0 ps, hold WNS 14.6 ps, TNS 0.0 ps
    final: corner fast setup WNS 272.5 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps

Every figure on a path through a macro rests on the macros' typical-only views with a 10% derate,
so it is an estimate.

What is open
------------

The same run failed or could not finish these checks. None of them is in the layout.

=============== ==========================================================================
Check           Cause
=============== ==========================================================================
structure       15 inputs reach no cell: ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``,
                since every access is a whole word, and ``s_axi_wdata[31:21]``, wider than
                any register or memory window. ``signoff/pimc.toml`` now allows them with
                this reason.
bench           The testbench as it stood during the run printed ``BENCH PASS`` and then
                ``BENCH FAIL 0 errors`` from a second call of its end task, in every run, so
                coverage, gatesim, power and ir, which run it too, failed with it. The
                testbench has been changed since. Power and IR drop passed on the previous
                layout with the testbench before that change (IR within its 2.5%).
goals           The three workload figures come from the testbench runs, which failed.
mutants         The mutant netlist that sign-off writes did not build in Verilator (a
                constant on the left of an assignment in ``mutants/mutated.v``). The row in
                ``signoff/pending`` gives what a run of the testbench on the RTL as Yosys
                reads it shows.
record          ``runs/signoff.csv`` has no row for the block yet. It is written by a run with
                ``--record``.
=============== ==========================================================================

The rows of ``signoff/pending`` give the figure and cause of each open item that is understood.
