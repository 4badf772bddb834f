Release runs
============

Release 1.3
-----------

The release is commit d9e5825. Its run, ``release-d9e5825``, was ``make release THREADS=8`` in a
clean clone of that commit, with an empty home folder and only the installed tools on the path,
alone on the machine, with ``build/`` a link to an empty folder. It built both levels side by side
from the committed files, ran each level's whole sign-off with the release bars one after the
other, ran the own checks of both, rebuilt the two-lane metal-only rehearsal and signed it off,
saw the stage refuse an open input on both levels, wrote both sets of hand-off views and read each
back in all five sessions. It took 172 minutes and ended with exit 2, because the derivative is
not signed off::

    release: pimc: PASS; SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: pimc_lanes3: FAIL; SIGNOFF FAIL pimc_lanes3 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    release: FAIL in pimc_lanes3

Verdict of each level:

- ``pimc``: **SIGNOFF PASS** under the release bars (goals 6 of 6, record 18 of 18).
- ``pimc_lanes3``: **SIGNOFF FAIL** under the release bars, on one item only. The release bars
  allow nothing open, and the update interval is the open item of ``signoff/pending``::

      FAIL  goals        5 of 6 items passed, 0 s
              fail bench_update_interval_samples: 16 (at most 9) [open: 16 samples at three lanes against 9. ...]
      PASS  record       18 of 18 items passed, 0 s

  Every other check passed, and the record check found the figures of the recording run
  ``signoff3-c4be95d`` unchanged.
- ``pimc_eco`` (the two-lane rehearsal): **SIGNOFF PASS**, 30 passed (goals 10 of 10, record 18
  of 18 against the rows that release 1.2 added).

The layouts are the recorded ones. Each file was compared by MD5 with the recording builds:

======================================= ============ ================================================
File                                    MD5          Same file as
======================================= ============ ================================================
``pimc`` synthesis netlist              1f4f12d3     release 1.2
``pimc`` final DEF                      645cc26c     release 1.2 (``release-3a26ef7``)
``pimc`` final netlist                  ec024e33     release 1.2 (``release-3a26ef7``)
``pimc_lanes3`` final DEF               4b1f7641     the recording layout of ``signoff3-c4be95d``
======================================= ============ ================================================

The own checks of both levels, from the run's log::

    pimc         reset_sim: PASS
                 report_clocks: PASS at both corners
                 report_memory_paths: PASS at both corners
                 report_cells: PASS
                 check_trunk_spacing: PASS
                 scan_sim: PASS
                 check_spare_reach: PASS every site within 20 um of an island that holds every kind
                 check_spare_reach_fault: PASS, the check fails on the layout without spare_69
                 eco_refusal: PASS, the stage refused eco/refused_open_input.edits and wrote no database
                 check_views: PASS, all 5 sessions
    pimc_lanes3  reset_sim: PASS
                 report_clocks: PASS at both corners
                 report_memory_paths: PASS at both corners
                 report_cells: PASS
                 check_trunk_spacing: PASS
                 scan_sim: PASS
                 check_spare_reach: PASS every site within 20 um of an island that holds every kind
                 check_spare_reach_fault: PASS, the check fails on the layout without spare_68
                 eco_refusal: PASS, the stage refused eco/refused_open_input_lanes3.edits and wrote no database
                 check_views: PASS, all 5 sessions

The rehearsal, as in release 1.2::

    metal_eco: nets_rerouted 16, 16 that the edits touched and 0 that the router named; 38 nets have other wiring after the route
    metal_eco: longest new wire 88.54 um on _054768_
    final: corner slow setup WNS 2.9 ps, TNS 0.0 ps, hold WNS 23.1 ps, TNS 0.0 ps
    SIGNOFF PASS pimc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative's ``report_clocks`` and ``report_integration`` lines equal the figures of
``doc/integration.rst`` and of the README's table, which came from the recording layout (for
example ``clk`` 262.8 / 165.8 ps with 28.6 / 20.6 ps of skew, 17.73 mW of standard-cell power,
drop 0.85% on ``VDD`` and 1.25% on ``VSS``, chains of 2,668 and 2,669 flops). The two-lane
``report_integration`` lines give release 1.2's figures (15.23 mW, 86.46 mW in all, drop 1.11% and
0.70%). The read-back of the derivative's views passed in all five sessions at the first try; the
``STA-0341`` stop that one session of its first views showed once did not occur.

The views that the run wrote:

================================ ============ ===================================== ============
File in ``build/views/``         Bytes        File in ``build/views_lanes3/``       Bytes
================================ ============ ===================================== ============
``pimc.gds``                     129,242,304  ``pimc_lanes3.gds``                   168,792,104
``pimc.lef``                     125,686      ``pimc_lanes3.lef``                   126,267
``pimc_slow.lib``                1,318,797    ``pimc_lanes3_slow.lib``              1,288,144
``pimc_fast.lib``                1,319,615    ``pimc_lanes3_fast.lib``              1,276,117
``pimc.v``                       12,112,625   ``pimc_lanes3.v``                     15,785,953
``pimc.spef``                    116,533,300  ``pimc_lanes3.spef``                  160,576,304
``pimc_func.sdc``                241,962      ``pimc_lanes3_func.sdc``              249,161
``pimc_shift.sdc``               229,009      ``pimc_lanes3_shift.sdc``             252,572
================================ ============ ===================================== ============

The flow's own final report of each layout, from the same log (sign-off's figures are in the
README)::

    pimc         final: corner slow setup WNS 17.2 ps, TNS 0.0 ps, hold WNS 23.1 ps, TNS 0.0 ps
    pimc_lanes3  final: corner slow setup WNS 12.7 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps

Before it, the recording runs ``signoff-a4f321e`` (two lanes) and ``signoff3-c4be95d`` (the
derivative) wrote the figures that the record check compares with (``runs/lanes3-signoff.rst``).
No file that builds a layout changed between commit c4be95d and d9e5825. The commits between
add the derivative's rows to ``runs/signoff.csv``, its refusal edit list and the island that its
spare fault check removes, the documents, and the layout flow's make flags.

Earlier trials of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trial, in a clean clone of commit 5aa9cd5, built the levels with ``make -j 2 -k``, and
the layout flow's own make inherited both flags: a stage looked for the SDC of the stage before it
while that stage was still writing it, and both placements stopped. Commit d9e5825 gives the flow's
make ``-j1`` and ``--no-keep-going``, so the levels still build side by side while each level's
stages run one at a time. The second trial, in a clean clone of d9e5825, had built both layouts
(the same DEF files as above) and was in the two-lane sign-off when the machine was shut down; it
left no verdict. The run above is the third, from a new clone.

Release notes
~~~~~~~~~~~~~

Release 1.3 adds the three-lane derivative ``pimc_lanes3`` as a second hardened level beside the
two-lane block ``pimc``. Its top (``rtl/levels/pimc_lanes3.v``) has exactly the ports of ``pimc``
and holds one instance of it at ``LANES`` = 3. The same scripts build it with
``LEVEL=pimc_lanes3``. It has its own outline (219.348 x 182.790 um), layout, sign-off
configuration (``signoff/pimc_lanes3.toml``, beside its locked limits) and hand-off views
(``build/views_lanes3/``). The settings that both levels share are kept in
``signoff/pimc_common.toml``. The two-lane block's netlist and final DEF, rebuilt from these
scripts, are the same files as release 1.2's (``runs/lanes3-signoff.rst``).

The requirements scale the update interval with the lanes' spare cycles, so three lanes must
update every 9 samples. The derivative updates every 16. Its worst update stores last 515 cycles
after its snapshot, against the 324 cycles of a 9-sample grid, and three attempts at a shorter
update reached 417 cycles at best (``doc/datapath.rst``, Interval and lane count). The
derivative's clock tree is built from SLVT buffers under a BUFx16f root, with each clock gate
beside its bank (``runs/lanes3-clock-tree.rst``). Its east covariance banks are lined up with the
M9 supply straps, which took its drop on ``VDD`` from 1.76% to 0.85% (``runs/lanes3-signoff.rst``).
``doc/layout_lanes3.png`` shows its layout.

The targets table of the README gives both levels' figures with the runs that made them. The
release run rebuilt the same layouts and gave the same figures at both levels (its record checks
and own checks, above). These items were open at the release:

- The update interval of 9 samples at three lanes (``signoff/pending``).
- The derivative is not signed off, because its release sign-off fails on the update interval
  alone.
- The metal-only rehearsal stays on the two-lane block and was not repeated on the derivative.
  ``make metal-eco LEVEL=pimc_lanes3 ECO=NAME`` runs the stage on the derivative, and ``make
  eco-refusal LEVEL=pimc_lanes3`` shows it refusing an open input
  (``eco/refused_open_input_lanes3.edits``, FLW-0964). A change to the derivative would need a
  sign-off configuration of its own beside ``signoff/pimc_eco.toml``.
- The derivative's mutants meet the bar exactly at 26 of 30, and four survive
  (``doc/verification.rst``).
- Its drop figures leave out the drop along M9 between the chip's landings, which was computed
  for the two-lane block only (``doc/integration.rst``).
- One read-back session of the derivative's first views (``timing fast func``) stopped once with
  ``STA-0341 incomplete command at end of file`` and passed when run again alone. The cause was
  not found. In the release run all five sessions passed at the first try.
- The items of release 1.2 stay open as they were.

Release 1.2
-----------

The release is commit 3a26ef7. Its run, ``release-3a26ef7``, was ``make release THREADS=8`` in a
clean clone of that commit, with an empty home folder and only the installed tools on the path,
alone on the machine. It rebuilt the layout from the committed files, ran the whole sign-off with
the release bars and the own checks, rebuilt the metal-only rehearsal, saw the stage refuse an
open input, signed the rehearsal off with its own configuration, wrote the hand-off views, read
them back in all five sessions, and ended with exit 0 after 100 minutes.

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    reset_sim: PASS
    report_clocks: PASS at both corners
    report_memory_paths: PASS at both corners
    report_cells: PASS
    check_trunk_spacing: PASS
    scan_sim: PASS
    check_spare_reach: PASS every site within 20 um of an island that holds every kind
    check_spare_reach_fault: PASS, the check fails on the layout without spare_69
    eco_refusal: PASS, the stage refused eco/refused_open_input.edits and wrote no database
    metal_eco: nets_rerouted 16, 16 that the edits touched and 0 that the router named; 38 nets have other wiring after the route
    metal_eco: longest new wire 88.54 um on _054768_
    final: corner slow setup WNS 2.9 ps, TNS 0.0 ps, hold WNS 23.1 ps, TNS 0.0 ps
    PASS  frozen       3 of 3 items passed, 431 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pimc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_views: PASS, all 5 sessions

The rehearsal's sign-off had no record to compare with, so it wrote one; commit faf5763 adds those
rows to ``runs/signoff.csv`` unchanged, and later runs of ``make eco-signoff`` compare with them.
The rebuilt final DEF and netlist of the release layout are the same files as in the recording
run, and the own checks, the read-back and ``make report-integration`` gave the same lines as on
that layout, so the figures of ``doc/integration.rst`` and ``doc/metal_eco.rst`` are this run's.

Before it, the recording run ``signoff-e11b718`` (``make signoff-run SIGNOFF_FLAGS=--record`` at
commit e11b718, alone on the machine) passed every check and wrote the figures, which commit
2acfe27 added as ``runs/signoff.csv``. The commits after e11b718 change the scan trace and the
read-back of the own checks, the records and the documents; no file that builds the layout
changed, and the release run's final DEF is the same file as the recording run's (MD5 645cc26c). A
first recording run, with the rehearsal's sign-off beside it, was stopped for lack of memory,
as both sign-offs were; the two then ran one after the other.

Release 1.1 in both modes
~~~~~~~~~~~~~~~~~~~~~~~~~

The record of release 1.1 gives the worst setup and hold only. To set each mode and corner of
release 1.2 beside release 1.1, run ``slack-8279038`` timed the release 1.1 layout again:
``signoff run signoff/pimc.toml --only slack,clocks`` in a clean checkout of commit 8279038, on the
final DEF and GDS of an earlier build of the same layout files (DEF MD5 73c3e177, the same file as
the release run's). Both checks passed, with the worst setup and hold of the record (+21.0 and +7.0 ps).

=============================== =================== ===================
Slack (ps)                      Release 1.1         Release 1.2
=============================== =================== ===================
setup, functional, SS / FF      +21.0 / +254.0      +21.6 / +267.7
setup, shift, SS / FF           +2164.8 / +2312.6   +2187.0 / +2332.8
hold, functional, SS / FF       +19.8 / +7.0        +22.5 / +5.1
hold, shift, SS / FF            +19.8 / +7.0        +22.5 / +5.1
=============================== =================== ===================

Release notes
~~~~~~~~~~~~~

Release 1.2 ended **SIGNOFF PASS** under the release bars, and every figure of
``release-3a26ef7`` equals the record that the recording run ``signoff-e11b718`` wrote. The release makes the block ready for a late logic change in metal
alone (``doc/metal_eco.rst``, ``runs/metal-eco.rst``):

- 74 islands of 14 spare cells, 1,036 cells or 1.16% of the placed cells, are placed and fixed
  before global placement. Each holds a scan flop, tie cells, inverters, a buffer, NAND2, NOR2,
  AOI21, AOI22, OAI21, OAI22, XOR2 and an AO22 that serves as a multiplexer. Every site lies
  within 19.66 um of an island (``make check-spare-reach``, which fails on the layout with an
  island removed). The six islands under the bus pins clock their flop from ``aclk``, and the
  others from ungated leaves of ``clk``. The spare flops are on the scan chains, which is why
  chains 0 to 3 end on ``aclk``.
- A scripted stage, ``make metal-eco ECO=NAME``, applies the edit list ``eco/NAME.edits``
  (disconnect, tie, connect, use) to a copy of the release database, routes the touched nets on
  M2 to M7, and fails if a cell moved. It refuses a list that leaves an input open (``make
  eco-refusal``). ``signoff/pimc_eco.toml`` signs a change off with the same limits and a
  ``[frozen]`` table that keeps the base layers, pins and outline.
- The rehearsal rebuilds the register ``u_rls.sum_magnitude[1][42]`` behind the clock gate
  ``u_maximum_gate``, and its data cone, from the spares of ``spare_54``, the busiest island of
  the central band, with a hold multiplexer on the ungated spare flop. Its whole sign-off with
  ``signoff/pimc_eco.toml`` ended SIGNOFF PASS in the release run. It costs 8 ps of setup, and the
  spare flop becomes the block's worst endpoint at +13.6 ps (release layout +21.6 ps). Its first
  mapping, through three levels of spares, missed setup by 24.4 ps in the flow's report.

=============================================== ============ ================================================== ==============================
Figure                                          Release 1.1  Release 1.2                                        Run
=============================================== ============ ================================================== ==============================
spare cells                                     none         1,036 in 74 islands, 1.16% of 89,212 placed cells  signoff-e11b718
farthest site from an island, at most 20 um                  19.66 um                                           signoff-e11b718
rehearsal, setup at SS / hold at FF                          +13.6 / +4.6 ps                                    eco-2acfe27, release-3a26ef7
rehearsal, nets rerouted and longest new wire                16 by the stage and 47 by sign-off's count,        eco-2acfe27, release-3a26ef7
                                                             88.54 um
rehearsal, cells added, removed, moved, resized              0, 0, 0, 0 (frozen check)                          eco-2acfe27, release-3a26ef7
=============================================== ============ ================================================== ==============================

Every limit and goal of release 1.1 still holds with the spares in the layout. The README's
targets table of release 1.2 set each figure beside its release 1.1 figure (Release 1.1, Release
notes). These items were open at the release:

- Four islands stand in the 12 um channels between the history macros, in the half away from the
  pin face, where the specification keeps islands clear of the macro channels. The closed end of
  each channel lies more than 20 um from any place outside it (``doc/metal_eco.rst``, Placement).
- The spare gates are RVT cells of drive 1. Through them the rehearsal's first mapping missed
  setup by 24.4 ps, and the second keeps the late inputs to two gate levels and leaves +13.6 ps at
  sign-off (+2.9 ps in the flow's report). A change on a path within a few tens of picoseconds of
  the worst slack may not fit the spares.
- In the rehearsal the hold slack at FF fell by 0.5 ps on a scan path that the edits do not
  touch. Its cause was not traced.
- The stage's retry on nets that the router names was not exercised in the rehearsal, where the
  router named none. No simulation compares the spare flop with the register that it copies,
  cycle by cycle. Sign-off's equivalence and gate-level runs cover the changed netlist.
- The items of release 1.1 stay open as they were.

Release 1.1
-----------

The release is commit 8279038. Its run, ``release-8279038``, was ``make release THREADS=8`` in a
clean clone of that commit, with an empty home folder and only the installed tools on the path,
alone on the machine. It rebuilt the layout from the committed files, ran the whole sign-off with
the release bars and the own checks, wrote the hand-off views, read them back in all five
sessions, and ended with exit 0 after 61 minutes.

Before it, the recording run ``signoff-e1609d2`` (``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit e1609d2) passed every check and wrote the figures, which commit 78b5381
added as ``runs/signoff.csv``, the record that the sign-off's record check reads. The other
commits after e1609d2 change the records, the README, the layout picture, the own clock report and
the read-back check (below); no file that builds the layout changed.

::

    PASS  ir           2 of 2 items passed, 1167 s
    PASS  rtl          7 of 7 items passed, 1975 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sample_interval_cycles=36 bench_latency_cycles=34 bench_update_interval_samples=24
      synth_cells=75329 die_area_um2=33736 core_area_um2=32944 cell_area_um2=13893
      wire_length_um=6.8961e+05 power_mw=86.155 period_ns=0.88889 setup_slack_ns=0.020962
      hold_slack_ns=0.007011 timed_endpoints=73902 exceptions=4 excepted_endpoints=0
      standard_cell_power_mw=14.931
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the two of this release (``build/signoff/full``, the goals section)::

    goals ir_drop_pct pass 1.1086 (at most 1.5)
    goals standard_cell_power_mw pass 14.931 (at most 20)

The run's final DEF and netlist are the same files as those of the recording run and of the
earlier release run below (MD5 73c3e177 and 1316bbaf). Of the views, only the GDS differs from the
earlier run's, in 289 records: the library's and each structure's date fields. The own checks
passed::

    reset_sim: PASS
    report_clocks: clk slow insertion delay 288.6 ps ... skew 33.0 ps; fast 169.3 ps, skew 25.4 ps
    report_clocks: clk slow 15236 pins behind clock gates, insertion delay 288.6 ps, skew among them 27.6 ps
    report_clocks: aclk slow insertion delay 115.7 ps ... skew 4.1 ps; fast 68.7 ps, skew 3.2 ps
    report_clocks: PASS at both corners
    report_memory_paths: PASS at both corners
    report_cells: utilization at the start 45.10% (limit 46.5%)
    report_cells: SLVT share 5.08% of 90022 cells (limit 35.0%)
    report_cells: clock-only cells (CKINVDC*): 0 in the clock trees, 0 on data nets
    check_trunk_spacing: 418 nets carry CLOCK_TRUNK, spacing M5 0.048 um, M6 0.064 um, M7 0.064 um
    check_trunk_spacing: PASS
    scan_sim: PASS

(The clock lines are shortened from four lines each.) ``make handoff`` then wrote the views and
read them back::

    check_views: 524 signal pins for 524 netlist ports, 0 missing, 0 wrong, 0 extra; layers M5 137, M4 387
    check_views: 0 of 561 pin shapes under an obstruction of their layer (M5 137, M4 387, M9 37)
    check_views: pimc_slow.lib read with the kit's slow Liberty (0 warnings), 524 of 524 netlist ports, 0.63 V 100 C (kit 0.63 V 100 C)
    check_views: pimc_fast.lib read with the kit's fast Liberty (0 warnings), 524 of 524 netlist ports, 0.77 V 0 C (kit 0.77 V 0 C)
    check_views: slow cancelled-sample outputs, clock to output 309.9 ps at co_sample[98], budget at most 418.9 ps (clk period 888.889 less output delay 445 and uncertainty 25)
    check_views: fast cancelled-sample outputs, clock to output 163.9 ps at co_sample[98], budget at most 418.9 ps (clk period 888.889 less output delay 445 and uncertainty 25)
    check_views: slow shift scan_out[0] launched by clk at u_select.align_low\[42\]$_DFFE_PP_, timed against clk
    check_views: slow shift scan_out[2] launched by aclk at u_regs.u_bus.s_axi_rdata\[21\]$_DFFE_PP_, timed against aclk
    check_views: slow shift scan_out[3] launched by aclk at u_regs.u_bus.ar_addr\[7\]$_DFFE_PP_, timed against aclk
    check_views: slow shift scan_out[4] launched by aclk at u_regs.u_bus.bus_req_wdata\[11\]$_DFFE_PP_, timed against aclk
    check_views: PASS, all 5 sessions
    report_integration: power standard cells 14.93 mW (sign-off clock 4.60, sequential 7.36, combinational 2.97)
    report_integration: power without the macros' placeholder power 14.93 mW (macros 71.22 mW of 86.16 mW)
    report_integration: drop VDD 1.11% (7.8 mV of 700 mV) at u_select.u_dictionary.u_macro, the chip may add 1.39% (9.7 mV) within 2.5%
    report_integration: drop VSS 0.70% (4.9 mV of 700 mV) at u_tx_capture.g_history[0].u_history.u_macro, the chip may add 1.80% (12.6 mV) within 2.5%

Each timing view was written in a session that loaded its own corner alone, so the fast view
carries the fast corner's delays (clock to output 163.9 ps at ``co_sample[98]``, against 309.9 ps
in the slow view). The report's share for the chip leaves out the drop along M9, which
``doc/integration.rst`` subtracts as well. In the functional sessions the read-back notes that
``scan_out[2]`` to ``[4]`` are launched by ``aclk`` flops and constrained on ``clk``: the
functional constraints keep every chain output on ``clk`` (``runs/handoff-corrections.rst``), and
only the shift constraints time them against ``aclk``. The views that the run wrote, with its
reports in ``build/views/reports/``:

================================================ ============
File in ``build/views/``                         Bytes
================================================ ============
``pimc.gds``                                     129,460,000
``pimc.lef``                                     122,423
``pimc_slow.lib``                                1,322,867
``pimc_fast.lib``                                1,317,150
``pimc.v``                                       12,182,577
``pimc.spef``                                    115,055,326
``pimc_func.sdc``                                243,470
``pimc_shift.sdc``                               245,673
================================================ ============

Earlier release run of commit 78b5381
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run, ``release-78b5381``, was ``make release THREADS=8`` in a clean clone of
commit 78b5381 in the same way. It ended with SIGNOFF PASS under the release bars with the same
figures (goals 6 of 6, record 18 of 18) and the same final DEF, and the own checks passed. The
read-back then failed in both shift sessions, which ended the make call with exit 2 after 70
minutes::

    check_views: FAIL slow shift: no timed path ends at scan_out[0]
    check_views: slow shift scan_out[2] launched by aclk at u_regs.u_bus.s_axi_rdata[21]$_DFFE_PP_, timed against aclk
    check_views: FAIL (5 findings)
    check_views: FAIL in timing_slow_shift, timing_fast_shift, see build/checks/check_views_*.log

The fault was in the check. It took each output's launching clock from the timed path that ends
there, and in this layout five chains end on flops behind clock gates, which OpenSTA leaves
untimed in shift mode because the gates' test enable is held at 1 (the sign-off times them, and
its timing passed in both modes). Commit 779ec37 traces the launching clock in the netlist
instead (``runs/handoff-corrections.rst``). ``make check-views`` with the corrected check, run on
that run's views, passed in all five sessions; the run above repeats it from a clean clone.

Release notes
~~~~~~~~~~~~~

Release 1.1 ended **SIGNOFF PASS** under the release bars, with every figure equal to the record
of ``signoff-e1609d2`` and both goals of the release met. The own checks passed, the hand-off
views were written and read back in all five sessions, and make exited 0. The earlier release
run of commit 78b5381 gave the same layout and figures but failed at the read-back, on a fault of
the check that commit 779ec37 mends (above). The release recovers power in the standard cells
and leaves the chip's grid a usable share of the supply drop (``runs/power-gating.rst``,
``runs/grid-drop.rst``):

- 97 clock gates are placed on register banks that load in only part of the 36-cycle frame. Each
  is enabled by a load condition of the RTL, with the core reset in the enable of every bank
  that holds a register with a reset value (``doc/clock_gating.rst``). 15,233 of 17,815
  registers are now behind 176 gates. The macros' clocks are not gated.
- Via arrays from M8 to M9 over the macros, M3 straps that tie the rails ending at a macro to M8,
  and a denser grid on the dictionary were added.
- Two goals were added to ``signoff/pimc.toml`` beside the locked limits. The standard cells'
  power (the sign-off's clock, sequential and combinational figures) must be at most 20 mW, and
  the block's own drop at most 1.5% on each rail. The locked file already sets the drop limit
  and the configuration may not set it again, so the tighter bar is a goal on ``ir_drop_pct``.

===================================================== ========================== ==================== ================================
Figure                                                Release 1.0                Release 1.1          Run
===================================================== ========================== ==================== ================================
standard cells' power, at most 20 mW                  28.97 mW                   14.93 mW             release-84d18f1, release-8279038
of it, clock tree and gates, registers, logic         7.52, 17.82, 3.63 mW       4.60, 7.36, 2.97 mW  the same
total power of the workload                           100.2 mW                   86.2 mW              the same
total without the macros' placeholder power           28.97 mW                   14.93 mW             the same
block's own drop on the release layout, at most 1.5%  2.35% VDD, 1.98% VSS       1.11% VDD, 0.70% VSS the same
block's own drop, release 1.0 netlist on the new grid                            1.11% VDD, 0.71% VSS grid-final
left for the chip's grid, with 0.1% along M9          0.15% VDD, 0.52% VSS       1.29% VDD, 1.69% VSS ``doc/integration.rst``
                                                      (nothing along M9 counted)
===================================================== ========================== ==================== ================================

The chip must land on each M9 strap at least every 4 um, or lay a strap of its own along it, to
keep the drop along M9 under 0.1%. Every limit and target of release 1.0 still holds. The items
of release 1.0 stay open, with these changes:

- Six mutants survive in release 1.1's draw (26 of 30 and 18 of 20 caught). One of them, in a
  gate enable, is now caught by a unit testbench, and one in the updater was not worked out
  (``doc/verification.rst``).
- Five reset terms of the enables have no reset case of their own (``doc/clock_gating.rst``).
- Equivalence leaves 1,148 of 55,380 compare points to random cycles.
- The drop figures rest on the macros' placeholder power.

The README's targets table of release 1.2 gave these figures of release 1.1 for the two-lane
block. ``release-8279038`` is the release run of release 1.1, and ``slack-8279038`` timed its
layout again in both modes (Release 1.1 in both modes, above). The die outline was derived for
the frozen RTL (``runs/rtl-freeze.rst``). Since the freeze at RTL state 3970d06, one RTL change
was made, for a read past the end of a vector, and it leaves the netlist the same file
(``runs/equivalence.rst``). The block is flat, so sign-off's timing is already flat timing.

======================================== =================================== ======================================== ==============================
Target                                   Limit                               Release 1.1                              Run
======================================== =================================== ======================================== ==============================
core clock, setup at SS                  888.889 ps                          +21.0 ps WNS                             release-8279038
setup, functional mode, SS / FF          not negative                        +21.0 / +254.0 ps                        slack-8279038
setup, shift mode, SS / FF               not negative                        +2164.8 / +2312.6 ps                     slack-8279038
hold, functional mode, SS / FF           8 ps uncertainty                    +19.8 / +7.0 ps                          slack-8279038
hold, shift mode, SS / FF                8 ps uncertainty                    +19.8 / +7.0 ps                          slack-8279038
``clk`` insertion delay, SS / FF         at most 350 ps                      288.6 / 169.3 ps                         release-8279038
``clk`` skew, SS / FF                    within 80 ps                        33.0 / 25.4 ps                           release-8279038
``aclk`` insertion delay, SS / FF        at most 350 ps                      115.7 / 68.7 ps                          release-8279038
``aclk`` skew, SS / FF                   within 80 ps                        4.1 / 3.2 ps                             release-8279038
sample port registers around their mean  within 30 ps                        10.6 ps (SS), 9.8 ps (FF)                release-8279038
sample interval                          36 cycles                           36 cycles                                testbench workload
received-to-cancelled latency            at most 44 cycles                   34 cycles (27 with three lanes)          testbench workload
update interval                          at most 24 samples                  24 samples with two lanes, 16 with three testbench workload
die area                                 at most 33,736 um2                  33,736 um2 (201.204 x 167.670 um)        release-8279038
starting utilization                     46%                                 45.10%                                   release-8279038
SLVT share                               at most 35% of cells                5.08% of 90,022 cells                    release-8279038
routing                                  signals M1 to M7, power M8 and M9   signals M2 to M7, no router violation    release-8279038
static IR drop                           at most 2.5% per rail (1.5% goal    1.11% VDD, 0.70% VSS                     release-8279038
                                         from 1.1)
standard cells' power                    at most 20 mW (goal from 1.1)       14.93 mW                                 release-8279038
full scan                                eight balanced chains               8 chains of 2,226 or 2,227 flops,        release-8279038
                                                                             shifted without error
coverage                                 90% of lines and branches           99.7% of lines, 98.9% of branches        release-8279038
mutants                                  26 of 30, 14 of 20 in control       26 of 30, 18 of 20                       release-8279038
======================================== =================================== ======================================== ==============================

Release 1.0.1
-------------
The release is commit 853a311. Its run, ``release-853a311``, was ``make release THREADS=8`` in a
clean clone of that commit, with an empty home folder and only the installed tools on the path.
It ended with exit 0 and ``SIGNOFF PASS`` under the release bars. Release 1.0.1 changes the
hand-off views, the shift constraints and the records, and no cell or wire: the clone built the
layout from the committed files, and its final DEF and netlist are the same files, byte for byte,
as those of a build of the release 1.0 commit 84d18f1 in a clean clone (MD5 0d8e52cb of the DEF,
4499af2e of the netlist). The two GDS files differ in 1,144 bytes, all of them in the date fields
of the library and structure headers. No recording run was needed, because the figures did not
move: the record check passed its 17 items against the record of release 1.0.

The run took three attempts. The first clone stopped at once, because synthesis reads the flow's
home from the environment and make did not pass on its default; commit 853a311 exports it. In
the second and third, the sign-off was stopped by the kernel for want of memory while other
sign-off runs shared the machine, before its last checks had ended. ``make release`` was then
run again in the third clone, alone on the machine. It found the layout that the clone had built
up to date, and ran the whole sign-off, the own checks and the hand-off in 63 minutes.

::

    PASS  ir           2 of 2 items passed, 1317 s
    PASS  rtl          7 of 7 items passed, 1902 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sample_interval_cycles=36 bench_latency_cycles=34 bench_update_interval_samples=24
      synth_cells=78345 die_area_um2=33736 core_area_um2=32944 cell_area_um2=13900
      wire_length_um=6.9244e+05 power_mw=100.2 period_ns=0.88889 setup_slack_ns=0.023042
      hold_slack_ns=0.007618 timed_endpoints=73702 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed with the figures of release 1.0 (``reset_sim: PASS``, ``report_clocks``
263.9 and 155.1 ps of ``clk`` insertion, ``report_memory_paths: PASS``, ``report_cells``,
``check_trunk_spacing: PASS`` with 0 places under the rule, ``scan_sim: PASS`` on all eight
chains).

The views, as ``make handoff`` listed them:

================================================ ============
File in ``build/views/``                         Bytes
================================================ ============
``pimc.gds``                                     129,988,166
``pimc.lef``                                     125,691
``pimc_slow.lib``                                1,298,964
``pimc_fast.lib``                                1,291,501
``pimc.v``                                       12,244,599
``pimc.spef``                                    116,627,924
``pimc_func.sdc``                                246,022
``pimc_shift.sdc``                               245,017
``reports/check_views_*.log`` (five)             16,553 to 27,257
``reports/report_integration.log``               8,159
================================================ ============

The read-back lines that show the supply pins clear and the chain outputs on their own clocks
(the abstract session, then the slow shift session; the fast shift session prints the same
clocks):

::

    check_views: read the kit's LEFs and build/views/pimc.lef (0 warnings)
    check_views: 524 signal pins for 524 netlist ports, 0 missing, 0 wrong, 0 extra; layers M5 137, M4 387
    check_views: supply pin VDD, POWER, 18 shapes on M9
    check_views: supply pin VSS, GROUND, 19 shapes on M9
    check_views: 0 of 561 pin shapes under an obstruction of their layer (M5 137, M4 387, M9 37)
    check_views: slow shift scan_out[0] launched by aclk at u_regs.u_bus.bus_req_addr[6]$_DFFE_PP_, timed against aclk
    check_views: slow shift scan_out[1] launched by aclk at u_regs.u_bus.bus_req_wdata[9]$_DFFE_PP_, timed against aclk
    check_views: slow shift scan_out[2] launched by aclk at u_regs.u_bus.bus_req_addr[10]$_DFFE_PP_, timed against aclk
    check_views: slow shift scan_out[3] launched by clk at u_datapath.u_covq.mem_wdata[158]$_DFF_P_, timed against clk
    check_views: slow shift scan_out[4] launched by aclk at u_regs.u_bus.w_data[20]$_DFFE_PP_, timed against aclk
    check_views: slow shift scan_out[5] launched by clk at u_datapath.g_lane[0].u_store.s5_i_term[44]$_DFF_P_, timed against clk
    check_views: slow shift scan_out[6] launched by clk at u_datapath.g_lane[0].u_store.s6_i[18]$_DFF_P_, timed against clk
    check_views: slow shift scan_out[7] launched by clk at u_datapath.g_lane[1].u_store.s5_i_term[17]$_DFF_P_, timed against clk
    check_views: PASS, all 5 sessions

Release notes
~~~~~~~~~~~~~

Release 1.0.1 ended **SIGNOFF PASS** under the release bars with every figure of release 1.0,
and its final DEF and netlist are the same files as those built from the release 1.0 commit. It
corrects two faults of the hand-off views (``runs/handoff-corrections.rst``):

- The LEF abstract obstructed every layer over the whole outline, over the M9 supply pins and the
  M4 and M5 signal pins too. Each obstruction is now cut back around the pins of its layer, and
  the read-back fails on a pin under an obstruction of its layer. ``doc/integration.rst``
  (Supply pins) says what the chip may route over the block, layer by layer.
- The ``scan_out`` pins of chains 0, 1, 2 and 4 are launched by ``aclk`` flops, and the shift
  constraints now time them against ``aclk``. The read-back fails on a chain output timed against
  another clock than the one that launches it, and the floorplan check fails on a list of
  ``aclk`` chains that differs from the layout. The functional constraints keep all eight on
  ``clk``, as the layout was closed with them.

The records give their paths from the checkout or as a make variable. All other figures are
those of release 1.0.

Release 1.0
-----------

The release is commit 84d18f1. Its run, ``release-84d18f1``, was ``make release THREADS=8`` in a
clean clone of that commit, with an empty home folder and only the installed tools on the path.
It rebuilt the layout from the committed files in 4 minutes, ran the whole sign-off with the
release bars, the own checks and the hand-off, and took 59 minutes. The make call ended with
exit 0.

Before it, a recording run (``signoff-61bec63``, ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 61bec63) wrote the figures into ``runs/signoff.csv``, and commit 84d18f1 added
only that file. The sign-off command refuses ``--record`` together with ``--release``, because
the release bars compare every main figure with the record. The first attempt, with both flags,
stopped at once with

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The recording run's sign-off passed, but its make call failed after it: the printed summary was
written with ``tee`` into a folder that the run had not made yet, and the own checks did not run
there. Commit ab8aeb9 makes the folder first.

Sign-off
~~~~~~~~

::

    figures: bench_sample_interval_cycles=36 bench_latency_cycles=34 bench_update_interval_samples=24
      synth_cells=78345 die_area_um2=33736 core_area_um2=32944 cell_area_um2=13900
      wire_length_um=6.9244e+05 power_mw=100.2 period_ns=0.88889 setup_slack_ns=0.023042
      hold_slack_ns=0.007618 timed_endpoints=73702 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed its 17 items, and every figure equals the recording run's. Each check's
line is in ``doc/signoff.rst``.

Own checks
~~~~~~~~~~

::

    reset_sim: PASS
    report_clocks: clk slow insertion delay 263.9 ps ... skew 29.1 ps; fast 155.1 ps, skew 16.8 ps
    report_clocks: aclk slow insertion delay 179.1 ps ... skew 6.4 ps; fast 107.3 ps, skew 4.7 ps
    report_clocks: PASS at both corners
    report_memory_paths: PASS at both corners
    report_cells: SLVT share 6.29% of 89794 cells (limit 35.0%)
    report_cells: clock-only cells (CKINVDC*): 0 in the clock trees, 0 on data nets
    report_cells: PASS
    scan_sim: chain 0: length 2227, inverted, 257 bits compared, 0 wrong
    scan_sim: chain 1: length 2226, not inverted, 258 bits compared, 0 wrong
    ...
    scan_sim: PASS

(The two clock lines are shortened from four lines each.)

Hand-off
~~~~~~~~

``make handoff``, the last step of ``make release``, wrote the views, read them back in five
OpenROAD sessions (``check_views: PASS, all 5 sessions``) and put the run's reports beside them:

================================================ ============
File in ``build/views/``                         Bytes
================================================ ============
``pimc.gds``                                     129,988,166
``pimc.lef``                                     84,221
``pimc_slow.lib``                                1,298,964
``pimc_fast.lib``                                1,291,501
``pimc.v``                                       12,244,599
``pimc.spef``                                    116,627,924
``pimc_func.sdc``                                246,022
``pimc_shift.sdc``                               245,153
``reports/signoff_summary.txt``                  5,483
``reports/signoff_report.json``                  61,663
``reports/report_clocks_slow.log``, ``_fast``    2,665, 2,700
``reports/report_memory_paths_slow.log``,        9,515, 9,518
``_fast``
``reports/report_cells.log``                     2,454
``reports/scan_shift_sim.log``                   994
``reports/reset_sim.log``                        471
``reports/check_views_*.log`` (five)             16,070 to 18,724
``reports/report_integration.log``               8,155
================================================ ============

The read-back lines that show each view was taken (the abstract and both Liberty views in one
session, then the netlist, SPEF and constraints of each corner and mode in a session of its own;
the fast functional and slow shift sessions print the same lines as those shown). The path in
the first line is given from the checkout, without the clone's own folder:

::

    check_views: read the kit's LEFs and build/views/pimc.lef (0 warnings)
    check_views: macro pimc, class BLOCK, 201.204 x 167.670 um (die 201.204 x 167.670 um)
    check_views: 524 signal pins for 524 netlist ports, 0 missing, 0 wrong, 0 extra; layers M5 137, M4 387
    check_views: supply pin VDD, POWER, 18 shapes on M9
    check_views: supply pin VSS, GROUND, 19 shapes on M9
    check_views: pimc_slow.lib read with the kit's slow Liberty (0 warnings), 524 of 524 netlist ports, 0.63 V 100 C (kit 0.63 V 100 C)
    check_views: pimc_fast.lib read with the kit's fast Liberty (0 warnings), 524 of 524 netlist ports, 0.77 V 0 C (kit 0.77 V 0 C)
    check_views: slow func, pimc.v linked against the kit and macro views at slow (0 warnings), 89804 instances
    check_views: slow func, pimc_func.sdc read on the linked netlist (0 warnings)
    check_views: slow func, pimc.spef read (0 warnings), 270 drivers unannotated, 0 of them with a load
    check_views: fast shift, pimc.v linked against the kit and macro views at fast (0 warnings), 89804 instances
    check_views: fast shift, pimc_shift.sdc read on the linked netlist (0 warnings)
    check_views: slow clk mean arrival 248.1 ps, period 888.889 ps, uncertainty 25 ps setup, 8 ps hold
    check_views: slow sample inputs, setup 237.3 ps at rx_sample[31], budget at most 533.9 ps (clk period 888.889 less input delay 355)
    check_views: slow cancelled-sample outputs, clock to output 244.3 ps at co_sample[31], budget at most 418.9 ps (clk period 888.889 less output delay 445 and uncertainty 25)
    check_views: slow bus inputs, setup 371.6 ps at s_axi_awvalid, budget at most 887.8 ps (aclk period 1777.778 less input delay 890)
    check_views: fast cancelled-sample outputs, clock to output 150.5 ps at co_sample[119], budget at most 418.9 ps (clk period 888.889 less output delay 445 and uncertainty 25)
    check_views: PASS, all 5 sessions

The integration figures of ``doc/integration.rst`` come from this run's reports.

Not covered
~~~~~~~~~~~

- The macros have typical-only timing views and placeholder power, so timing, power and drop
  through them are estimates.
- Sign-off holds the clock trunks to the LEF's spacing, not to their double-spacing rule. The own
  check of that rule, ``make check-trunk-spacing``, was written after this run and run on its DEF
  (``runs/clock-ndr.rst``); ``make release`` at commit 84d18f1 does not run it.
- The equivalence proof holds scan off and leaves 970 compare points to random cycles.
- Only ``LANES`` = 2 is laid out; three lanes are run on the RTL only.

Release notes
~~~~~~~~~~~~~

Release 1.0 rebuilt the layout from the committed files and ended **SIGNOFF PASS** under the
sign-off command's release bars, with no open item and every figure within 2% of the record in
``runs/signoff.csv``. The project's own checks of that layout pass at both corners, and the
hand-off views were written and read back from the same layout. ``doc/signoff.rst`` gives the
run and ``doc/integration.rst`` the views.

The release signs off the block ``pimc`` at ``LANES`` = 2, flat, in functional and scan shift
mode, at the slow and fast corners, from its RTL to its GDS. The die holds ten macros. ``LANES``
is 2 because the first synthesis gave about 74,000 cells with two lanes and 93,000 with three,
and two is nearer the plan's estimate of 50,000 (``runs/first-synthesis.rst``). The frozen RTL
synthesizes to 78,345 standard cells.

These items stayed open, each with its reason in the document named:

- Timing, power and IR drop through the ten macros rest on their typical-only views with a 10%
  derate, so those figures are estimates.
- ``LANES`` = 3 is verified on the RTL only (``make bench-lanes3``), and no three-lane layout is
  built or signed off. Release 1.3 lays it out as ``pimc_lanes3``.
- The equivalence of the final netlist leaves 970 of 55,093 compare points, in the basis
  generator's multipliers, to 20,000 random cycles, and holds scan off (``doc/signoff.rst``).
- Five mutants survive, two of 30 and three of 20 in control logic (``doc/verification.rst``).
- Sign-off holds the clock trunks to the LEF's spacing, not to their double-spacing rule. An own
  check added after the release (``make check-trunk-spacing``) found no place under the rule's
  spacing in the release layout (``runs/clock-ndr.rst``). Global route leaves two edges one track
  over its adjusted capacity, with free tracks, and detailed routing is clean.
- The block's own static drop on ``VDD`` leaves the chip's grid 1.0 mV of the 2.5% budget
  (``doc/integration.rst``). Release 1.1 leaves it 1.29%.
