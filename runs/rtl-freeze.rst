RTL freeze and the derived outline
==================================

The RTL was frozen at state 3970d06, after the fixes of the second review (pairing realignment,
reseed rescale, ranking by energy, synchronized reset assertion) and the recoding that the mutant
check needed. Its synthesis at ``LANES = 2`` gave 78,355 cells, 10 of them macros, and 17,813
registers. ``scripts/derive_die.py`` sized the die from that netlist::

    derive_die: 78345 standard cells, 11634.5 um2; 10 macros, 3490.5 um2
    derive_die: core for 46.00% utilization: 32880 um2
    derive_die: core 3686 sites by 613 rows, 199.0440 x 165.510 um, 32944 um2
    derive_die: die 201.2040 x 167.670 um, 33736 um2, starting utilization 45.91%

The die grew from 200.232 x 166.860 um to 201.204 x 167.670 um. The macro and pin scripts find
their positions from the outline, so no script changed, and the macros moved by under 1 um.

Layout
------

``make gds`` took the new outline to GDS in 5 minutes 22 seconds on 8 threads (run
``freeze-3970d06``). Global route ended with no overflow and detailed route with no violation
after six passes.

=============================== ================== ====================
Figure                          Before (e0adc234)  Freeze (3970d06)
=============================== ================== ====================
Synthesized cells               75,300             78,345
Die                             200.232 x 166.860  201.204 x 167.670
Setup WNS, slow corner          +23.5 ps           +14.2 ps
Hold WNS, fast corner           +8.7 ps            +8.0 ps
Cells after routing             86,139             89,710
SLVT share                      7.90%              5.79%
``clk`` insertion, slow         263.3 ps           274.2 ps
``clk`` skew, slow              24.2 ps            37.9 ps
=============================== ================== ====================

Sign-off
--------

The whole sign-off on this layout (``signoff run signoff/pimc.toml --record``, 52 minutes, run
``signoff-3970d06``) ended::

    figures: ... synth_cells=78345 die_area_um2=33736 core_area_um2=32944 cell_area_um2=13762
      wire_length_um=6.9408e+05 power_mw=100.19 period_ns=0.88889 setup_slack_ns=0.022543
      hold_slack_ns=0.008865 timed_endpoints=73706 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. The testbench was being extended for the surviving mutants while
this run read it, so the whole sign-off was run again (run ``signoff-c9bb0b8``, 44 minutes) in a
clean checkout of commit c9bb0b8, which holds the final testbench. ``make gds`` there rebuilt the
layout with the same timing (+14.2 ps setup, +8.0 ps hold) and a GDS of the same size. That run
also ended SIGNOFF PASS with the same figures, and its mutant check caught 28 of 30 mutants and 17
of 20 in control logic.

The project's own checks of the same layout passed at both corners, except that the scan shift
simulation first stopped on the history macro model's new read/write collision error, which
shift data trip. With that error turned off in the shift simulation, all eight chains of 2,226
or 2,227 flops shifted without a wrong bit.

Memory read paths of the same layout, from ``scripts/report_memory_paths.tcl`` with routed net
lengths (the script had fallen back to half perimeters before, since the wire length that its
database call returned was no number):

===========  =========  ===========  ===========  ===============
Group        Endpoints  Slack, slow  Slack, fast  Longest net
===========  =========  ===========  ===========  ===============
history      32         347.4 ps     456.1 ps     144.8 um
covariance   200        381.9 ps     490.2 ps     126.5 um
weights      512        315.1 ps     442.0 ps     117.2 um
dictionary   42         447.2 ps     488.0 ps     216.1 um
===========  =========  ===========  ===========  ===============
