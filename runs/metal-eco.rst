Spare cells and the metal-only change
=====================================

Release 1.2 adds islands of spare cells to the base layout and a stage that makes a logic change
in metal alone, and rehearses that stage at the hardest place in the block. ``doc/metal_eco.rst``
is the user guide; this record gives the runs.

Layout with the spare islands
-----------------------------

Commit d5c6a7c (run ``spares-d5c6a7c``) placed 74 islands of 14 cells each (1,036 cells) before
global placement, with ``make gds THREADS=8`` from the release 1.1 synthesis, which the RTL has
not changed since. The run took under four minutes and closed at the first attempt. The flow's
own report and the reach check of that layout, which the recording run ``signoff-e11b718`` signed
off (``runs/release.rst``):

::

    spares: 44 islands on the lattice, 30 more for the sites it left out of reach, worst 19.49 um
    spares: aclk flops in the north gap from 29.800 to 84.242 um above 138.576 um
    spares: 74 islands of 14 cells, 1036 cells
    scan: chain 0 has 2236 flops, 1 lockup latch
    scan: chain 7 has 2235 flops, 0 lockup latch
    final: corner slow setup WNS 17.2 ps, TNS 0.0 ps, hold WNS 23.1 ps, TNS 0.0 ps
    final: corner fast setup WNS 245.4 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps
    check_spare_reach: 1978274 sites, worst 19.66 um from an island at the site at 100.224 23.220 um
    check_spare_reach: PASS every site within 20 um of an island that holds every kind

The spare flops join the chains, which now hold 2,236 or 2,235 flops, and chains 0 to 3 end on
``aclk`` in place of 2 to 4. A first sign-off of this layout failed in three netlist checks,
because the tie cells and the nets they drive had the same names (``spare_00_high``), which the
netlist reader refuses; the tie cells were renamed ``spare_NN_tielo`` and ``spare_NN_tiehi``
before the commit. The first own-check run then failed in the scan shift simulation, whose trace
stopped on the spare buffers' open outputs; commit 155cf27 lets the trace pass over them.

Choosing the rehearsal
----------------------

``scripts/report_island_routing.py`` and ``scripts/report_eco_sites.tcl`` on the final layout:

::

    report_island_routing: island           x        y    M2    M3    M4    M5    M6    M7   all
    report_island_routing: spare_54   150.066  125.550   21%   39%   60%   46%   49%   27% 39.4%
    report_island_routing: spare_45   107.568  105.570   18%   39%   53%   43%   47%   37% 38.1%
    report_eco_sites: central band from 29.104 to 138.576 um
    report_eco_sites: 15233 registers behind a clock gate
    report_eco_sites: spare_54 at 150.066 125.550 um, routing use 39.4%, 10 gated registers within 20 um and 50 ps
    report_eco_sites:      42.1 ps  11.3 um u_datapath.u_rls.sum_magnitude\[1\]\[42\]$_DFF_P_ behind u_datapath.u_rls.u_maximum_gate.u_icg
    report_eco_sites: chosen spare_54

The register's worst setup path (42.1 ps) is the closest of the ten to the block's worst slack
(17.5 ps in the report's own timing), so the rehearsal takes it. Its data comes from an AO221
whose input A1 arrives at 1047 ps, from an XOR2 at the end of a long chain of AND gates, and its
gate's enable from an OR5 beside the clock gate at 121.2, 74.0 um, 80 um from the island.

First attempt: three levels through the spares
----------------------------------------------

``eco/rehearsal_first.edits`` built ``rest = B1 B2 + C`` with the AO22 (its B2 on the high tie),
``data_n = !(A1 A2 + rest)`` with the AOI21, and the hold multiplexer with an inverter on the
enable and the AOI22. ``make metal-eco ECO=rehearsal_first`` at commit de5efd7 (run
``eco-first-de5efd7``):

::

    metal_eco: 14 nets to route, 0 nets removed
    metal_eco: nets_rerouted 14, 14 that the edits touched and 0 that the router named; 17 nets have other wiring after the route
    metal_eco: longest new wire 88.07 um on _054768_
    metal_eco: 0 antenna violations, cells unchanged
    final: corner slow setup WNS -24.4 ps, TNS -24.4 ps, hold WNS 23.1 ps, TNS 0.0 ps

Setup missed at the spare flop's D by 24.4 ps. The late input B2 comes from an XOR2x1, whose
output slew rose to 66 ps on the new wire to the island, and the AO22x1 after it, a two-stage
cell, took 61.8 ps. With the AOI21 (23.1 ps) and the AOI22 (27.6 ps) the spares took 112.5 ps
where the AO221 took 27.3 ps, and the RVT flop's setup at a D slew of 53 ps was 38.2 ps against
23.5 ps for the register's LVT flop. The register itself kept 25.9 ps (from 42.1 ps), because its
cone drives the new wires too, and the clock gate's enable kept 54.8 ps (from 136.4 ps) with the
88 um wire to the island.

::

    spare_54_ao22/Y (AO22x1_ASAP7_75t_R)      61.8  1078.2
    spare_54_aoi21/Y (AOI21x1_ASAP7_75t_R)    23.1  1101.2
    spare_54_aoi22/Y (AOI22x1_ASAP7_75t_R)    27.6  1128.8
    library setup time                        -38.2  1104.4
    slack (VIOLATED)                                  -24.4

Second attempt: two levels
--------------------------

The cause is the number of levels on the late inputs, not the island, so the second attempt
changed the mapping and kept the islands and the stage. ``eco/rehearsal.edits`` takes both late
inputs into one AOI22 and folds the hold multiplexer into a single AOI21 after it,
``D = !((enable & !C) & !(A1 A2 + B1 B2) + !enable & QN)``, with the enable terms from an OAI21
(its B tied high by a ``tie`` edit), a NOR2 and both inverters, off the late path. The stage's
report, from ``make eco-signoff`` at commit 2acfe27 (run ``eco-2acfe27``), which rebuilds it:

::

    metal_eco: 23 edits from eco/rehearsal.edits
    metal_eco: 0 inputs on no net before the change
    metal_eco: 16 nets to route, 0 nets removed
    metal_eco: nets_rerouted 16, 16 that the edits touched and 0 that the router named; 38 nets have other wiring after the route
    metal_eco: longest new wire 88.54 um on _054768_
    metal_eco: 0 antenna violations, cells unchanged
    final: corner slow setup WNS 2.9 ps, TNS 0.0 ps, hold WNS 23.1 ps, TNS 0.0 ps
    final: corner fast setup WNS 245.4 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps

The spare flop is now the worst endpoint of the block, with 2.9 ps, against 17.2 ps before the
change. The router named no net, so no net beyond the 16 was ripped up, and 38 nets have other
wiring after the route, where the router moved neighbours.

Sign-off of the rehearsal
-------------------------

``make eco-signoff`` at commit 2acfe27 (run ``eco-2acfe27``), alone on the machine, passed every
check in 38 minutes but the record, which had no row for ``pimc_eco``:

::

    PASS  frozen       3 of 3 items passed, 474 s
    PASS  slack        36 of 36 items passed, 518 s
    PASS  equiv        6 of 6 items passed, 1364 s
    PASS  gatesim      24 of 24 items passed, 1410 s
    PASS  rtl          7 of 7 items passed, 2306 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pimc_eco: run once with --record, and commit it
    SIGNOFF FAIL pimc_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change in the base layers, the pins or the outline, and its figures were
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` all 0 and
``nets_rerouted`` 47. Commit 59d5b46 makes ``make eco-signoff`` record the figures while the
record has no row for the configuration, and the release run then signed the rehearsal off
(``runs/release.rst``): SIGNOFF PASS with 29 checks passed, the same figures, and the record
written.

================================ ============== ==============
Slack                            Release layout Rehearsal
================================ ============== ==============
setup, functional, SS            +21.6 ps       +13.6 ps
setup, functional, FF            +267.7 ps      +268.2 ps
setup, shift, SS / FF            +2187.0 /      +2187.0 /
                                 +2332.8 ps     +2332.8 ps
hold, functional and shift, SS   +22.5 ps       +22.5 ps
hold, functional and shift, FF   +5.1 ps        +4.6 ps
================================ ============== ==============

The worst setup path of the block now ends at the spare flop, from the lane register
``acc_q[4][1]`` through the AOI22 and the AOI21. Sign-off times it 10.7 ps better than the flow's
report (+13.6 against +2.9 ps); on the release layout the two differ by 4.4 ps (+21.6 against
+17.2 ps).
The worst hold path, from ``scan_in[2]``, lost 0.5 ps though the edits do not touch it; its cause
was not traced.

Why sign-off gives the spare flop 10.7 ps more
----------------------------------------------

The stage itself times nothing. The final report after it extracts the whole routed layout with
``extract_parasitics`` and the platform's ``rcx_patterns.rules``, writes ``6_final.spef``, and
``flow/final_timing.tcl`` reads that SPEF at both corners, so the new nets are extracted from
their detailed routes like every other net. No estimate from placement or global routing is used,
and nothing comes from the SPEF of the layout before the change. Sign-off extracts the same layout
with the same rules file in OpenROAD, after it has given the cut layers their resistance (17.2 ohm
on V1 to V3, down to 6.3 ohm on V8 and V9).

The rehearsal's ``6_final.odb`` was timed in one session with the flow's libraries and
constraints, loaded as ``flow/final_timing.tcl`` loads them, first with the flow's ``6_final.spef``
and then with sign-off's ``parasitics/SS.spef``. The spare flop's worst path gave +2.91 ps and
+13.62 ps, the figures of the two reports, so the whole gap lies in the parasitics. Stage by stage
at the slow corner (ps):

====================================================== ========= ============= ==============
Stage                                                  Flow SPEF Sign-off SPEF Sign-off gains
====================================================== ========= ============= ==============
launch clock to ``acc_q[4][1]/CLK``                    302.37    303.98        -1.61
old data path, the flop and 23 gates to ``_124793_/Y`` 756.28    748.01        +8.27
new wire to ``spare_54_aoi22/A1``                      1.76      1.76          0.00
AOI22, AOI21 and their two new nets                    45.65     44.55         +1.10
capture clock to ``spare_54_flop/CLK``                 269.34    272.40        +3.06
reconvergence credit less setup time                   -24.27    -24.37        -0.10
slack                                                  +2.91     +13.62        +10.71
====================================================== ========= ============= ==============

The new nets do not cause the gap. The old data path does, and there the cell delays differ
(791.14 against 781.44 ps) while the wire delays agree (12.52 against 12.90 ps). The flow's
extraction puts more capacitance on the data nets, 71.0 fF against 68.9 fF summed over the path
and 119.1 pF against 109.5 pF over the block. On the path's clock nets it puts less, and sign-off's
clock wires are 1.5 ps slower to the launching flop and 1.9 ps slower to the capturing one.
Via resistance is not the difference. The flow's extraction wrote the same SPEF byte for byte
with sign-off's cut resistances set in the database, and its wire delays already match
sign-off's, whereas OpenROAD's extraction without the cut resistances gave 0.93 ps on the new
wire and +18.86 ps of slack.

The cone had the same gap before the change. On the release layout the register's own path, from
``acc_q[4][1]`` through ``_124793_`` and the AO221 to ``sum_magnitude[1][42]``, gives +42.06 ps
with the flow's SPEF and +52.13 ps with sign-off's, 10.07 ps apart. The 4.4 ps between the two
reports on the release layout compares different endpoints. The flow's worst endpoint
``prod_ii[39]`` (+17.16 ps) has +24.8 ps in sign-off, and sign-off's worst ``product1[32]``
(+21.6 ps) has +18.41 ps in the flow. The flow's report therefore errs on the safe side at the slow
corner, by 3 to 11 ps on the paths compared here. Which part of the flow's extraction adds the
capacitance was not traced, and the fast corner was not compared.

The sessions ran through the layout make's ``run`` target (``RUN_SCRIPT``, ``FLOW_VARIANT``), in
this order:

::

    make metal-eco ECO=rehearsal THREADS=4    (the stage and final report again, the same figures)
    load_design 6_final.odb 6_final.sdc
    read_sdc $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]
    read_spef -corner slow 6_final.spef       (then sign-off's parasitics/SS.spef)
    report_checks -corner slow -path_delay max -to spare_54_flop/D -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 2
    # OpenROAD on sign-off's layout/final.odb, without the cut resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file rcx_patterns.rules
    write_spef no_cuts.spef
    # release layout, the same cone
    report_checks -corner slow -path_delay max -through _124793_/Y ...

Refused list
------------

``make eco-refusal`` runs the stage on ``eco/refused_open_input.edits``:

::

    metal_eco: 1 edits from eco/refused_open_input.edits
    metal_eco: 0 inputs on no net before the change
    metal_eco: REFUSED _119511_/A2 is an input on no net
    [ERROR FLW-0964] the change is refused: 1 faults in the edit list
    eco_refusal: PASS, the stage refused eco/refused_open_input.edits and wrote no database

Not checked
-----------

- The rehearsal was timed with the same constraints and corners as the release, and checked for
  function by sign-off's equivalence, RTL and gate-level runs on the changed netlist. No
  simulation compares the spare flop with the register that it copies cycle by cycle.
- The stage's retry on nets that the router names was not exercised: the router named none.
