Verification scripts
====================

Sign-off does not measure every target of the specification. Six short
checks of the project cover the rest: a four-state reset simulation of the
RTL, a scan shift simulation of the stitched netlist, three reports that
OpenROAD makes from the layout's DEF, and a measure of the clock trunks'
spacing that KLayout makes from the same DEF. Each check prints its progress, ends
with a line ``NAME: PASS`` or ``NAME: FAIL ...`` and exits non-zero when it
fails. A missing input, a line that cannot be parsed or a script that stops
early is a failure, never a pass. Logs and generated files go to
``build/checks/``.

======================  ================================  ======================================
Check                   Command                           Files
======================  ================================  ======================================
reset simulation        ``make reset-sim``                ``scripts/reset_sim_tb.v``,
                                                          ``tools/sim.mk``
scan shift simulation   ``make scan-sim``                 ``scripts/scan_shift_sim.*``,
                                                          ``scripts/liberty_models.py``
cells and utilization   ``make report-cells``             ``scripts/report_cells.tcl``
clock tree              ``make report-clocks``            ``scripts/report_clocks.tcl``
memory read paths       ``make report-memory-paths``      ``scripts/report_memory_paths.tcl``
clock trunk spacing     ``make check-trunk-spacing``      ``scripts/check_trunk_spacing.py``
======================  ================================  ======================================

The layout checks read ``$(CHECK_STAGE).def`` and ``.v``, which default to
the placed stage that ``flow/export.tcl`` writes. Point ``CHECK_STAGE`` at a
later stage, and ``CHECK_SPEF`` at its extracted parasitics, when you have
them. The targets read what the flow left and never rebuild it.

Reset simulation
----------------

The testbench runs the RTL with every model of ``models/`` in the four-state
simulator, so every register starts unknown. ``clk`` runs at 888.889 ps and
``aclk`` rises on every second ``clk`` edge. After four cycles both resets
are asserted for 32 ``clk`` cycles and released, and 200 cycles follow with
every input at 0. From the 16th cycle of the reset to the end, each ``clk``
cycle is checked for an unknown or floating value on these outputs:
``co_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready``, ``s_axi_rvalid``, ``irq``, and ``s_axi_bresp`` and
``s_axi_rresp`` while their valid is high.

``make reset-sim LEVEL=pimc_lanes3`` (or ``LANES=3``) runs the three-lane build. ``RTL_FILES``
selects other sources.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.sh NETLIST [FOLDER]`` runs three steps:

1. ``scripts/liberty_models.py`` writes a behavioral model of each cell type
   that the netlist uses, from the function, ``ff``, ``latch`` and clock-gate
   groups of the kit's slow Liberty files. The kit's own Verilog models cover
   only the RVT cells. The macros take the models of ``models/``. A cell type
   without Liberty fails the step, except a physical cell with no
   connections (the tap cells).
2. ``scripts/scan_shift_sim.py`` traces each chain in the netlist from
   ``scan_in[i]`` through buffers, inverters, scan flops (``SI`` to ``QN``)
   and lockup latches to ``scan_out[i]``. It writes the length and the
   polarity of every chain for the testbench, and fails on a chain that
   branches, loops, stops or ends at the wrong output.
3. Verilator builds ``scripts/scan_shift_sim.sv`` with the netlist, which
   takes about five minutes, and runs it from a random state. Both clocks
   run at the shift period of 5 ns, with ``scan_en`` and ``scan_mode`` at 1
   and the resets released. Each chain is fed its own pseudo-random sequence
   for its length plus 256 cycles. The check compares every bit that leaves
   ``scan_out[i]`` with the bit sent one chain length earlier, inverted when
   the chain has an odd number of inversions. ASAP7's scan flop has only
   ``QN``, so each flop inverts.

The build is reused while the netlist and the generated files are unchanged.

Layout reports
--------------

Each report reads the technology, cell and macro LEFs, the Liberty files of
one corner and the DEF into a fresh OpenROAD session, and reads
``constraints/pimc_func.sdc``. The make targets run the slow corner (SS) and
the fast corner (FF) in separate sessions. Wires come from ``CHECK_SPEF``
when it is given and are estimated from the placement otherwise. To run one
by hand, set ``CHECK_DEF``, ``CHECK_CORNER`` (``slow`` or ``fast``) and, for
the cell report, ``CHECK_SYNTH`` (the synthesized netlist), then run
``openroad -no_init -exit scripts/report_clocks.tcl`` from the top of the
repository. ``CHECK_SDC`` replaces the constraints file.

``report_cells.tcl`` counts the standard cells without tap, fill and decap
cells, and their flavours. The starting utilization is the cell area of the
synthesized netlist plus the macro area over the core. The die was sized for
46% from the first synthesis, so the check fails when a later synthesis
rounds above 46% (over 46.5%). The SLVT share must be at most 35% of the
cells. The cell count and the utilization of the layout are reported without
a limit. The report also walks both clock trees from the ``clk`` and ``aclk``
ports, through buffers, inverters and clock gates (CLK to GCLK), and lists
the cells that it passes. The clock inverters (CKINVDC) are kept for the
trees, so the check fails on every one that has a pin on a net outside them,
and names the cell and its nets.

``report_clocks.tcl`` walks ``clk`` and ``aclk`` from their ports through
buffers, inverters and clock gates to every clock pin they reach, macro pins
included. When any of these pins is reached without a buffer, no tree has
been built, and the report fails without measuring. Otherwise the clocks are
propagated and the latency of each clock pin is taken midway between its
early and late arrival, which leaves out the 5% derates. The insertion delay
is the largest latency and the skew is the largest minus the smallest, with
limits of 350 ps and 80 ps. The sample port registers (the registers that
capture ``tx_*`` and ``rx_*`` and those that drive ``co_*``) must lie within
30 ps of their own mean.

``report_memory_paths.tcl`` times, for each group of macros, every endpoint
that the read data reach from the macros' read clock. The groups are the
transmit history (four register files of ``u_tx_capture``), the covariance
(four register files of ``u_datapath``), the weights (``fakeram7_64x256``) and
the dictionary (``fakeram7_64x21``). It follows each group's read data
register by register, found by query from the macro outputs, up to the first
stage that holds lane operand registers (``u_datapath.g_lane[*].u_lane.op_a_*``
and ``op_b_*``), and keeps only the registers that pass data on to them. The
dictionary feeds no lane, so its trace ends at the selection unit's candidate
register (``u_select.cand_desc*``). For each stage it reports the endpoint
count, the worst setup slack, which must not be negative, and the longest
net. A macro whose outputs reach no register, a stage that cannot be traced
or timed, and a lane that is not reached all fail the report. Clocks are ideal
until a tree exists. A net's length is its routed length, the sum of its
wire segments, when every signal net of the DEF with two pins or more is
routed, and the half perimeter of its pins otherwise.
``check_trunk_spacing.py`` reads the final DEF with KLayout, each shape tagged with its net, and
takes the spacing of ``CLOCK_TRUNK`` on M5 to M7 from the DEF's rule. It fails where a shape of a
net that carries the rule comes closer than that spacing to a shape of any other net, or of no
net, on the same layer. Sign-off holds such nets to the LEF's spacing only, which is why the
check exists. On the release layout it found no such place (run ``release-84d18f1``'s DEF,
measured after the release).

Note that the macros have a typical timing view only, so every slack here is
an estimate.

Results
-------

The runs below read the final layout of the frozen RTL (run ``freeze-3970d06`` in ``runs/``), with
its extracted SPEF, and the reset simulation read the RTL of the same state.

===========================  ==========================================  =======
Check                        Figures                                     Verdict
===========================  ==========================================  =======
reset simulation, LANES=2    216 cycles checked, no unknown output       PASS
reset simulation, LANES=3    216 cycles checked, no unknown output       PASS
scan shift simulation        8 chains, 17,809 flops, 258 bits each       PASS
                             compared, no error
cells and utilization        89,710 cells, SLVT 5.79%, start 45.91%,     PASS
                             layout 52.37%
clock trees, slow            ``clk`` 274.2 ps insertion, 37.9 ps skew;   PASS
                             ``aclk`` 168.6 ps, 3.0 ps; port registers
                             within 5.6 ps of their mean
clock trees, fast            ``clk`` 160.0 ps insertion, 19.8 ps skew;   PASS
                             ``aclk`` 102.7 ps, 3.3 ps; port registers
                             within 4.3 ps of their mean
memory read paths, slow      worst slack 315.1 ps (weights)              PASS
memory read paths, fast      worst slack 442.0 ps (weights)              PASS
===========================  ==========================================  =======

The scan shift simulation first stopped on the history macro model's read/write collision error,
which the random shift data trip. It now turns that error off (``+no_macro_collision_check``).

=====  =======  ==============  ============
Chain  Flops    Lockup latches  Output
=====  =======  ==============  ============
0      2,227    1               inverted
1      2,226    1               not inverted
2      2,226    1               not inverted
3      2,226    1               not inverted
4      2,226    1               not inverted
5      2,226    1               not inverted
6      2,226    0               not inverted
7      2,226    0               not inverted
=====  =======  ==============  ============

Memory read paths of the final layout, with propagated clocks and routed net lengths, at the first
register after the macros. ``runs/memory-paths.rst`` gives every stage up to the lanes:

===========  =========  ===========  ===========  ===============
Group        Endpoints  Slack, slow  Slack, fast  Longest net
===========  =========  ===========  ===========  ===============
history      32         347.4 ps     456.1 ps     144.8 um
covariance   200        381.9 ps     490.2 ps     126.5 um
weights      512        315.1 ps     442.0 ps     117.2 um
dictionary   42         447.2 ps     488.0 ps     216.1 um
===========  =========  ===========  ===========  ===============

How each check was seen to fail
-------------------------------

Each check was run once on a scratch copy with one fault, outside the
project.

=====================  ============================================  =================================
Check                  Fault in the scratch copy                     Result
=====================  ============================================  =================================
reset simulation       ``co_valid`` fed from ``co_sample[0]``,       FAIL, 197 unknown values from the
                       which has no reset (``RTL_FILES``)            third cycle after the release
scan shift simulation  ``SI`` of one flop tied to 0                  FAIL, the trace of chain 1 stops
                                                                     at the flop before it
scan shift simulation  ``SE`` of the same flop tied to 0, which      FAIL, 139 of 257 bits wrong on
                       the trace cannot see                          chain 1
cells and utilization  every RVT cell of the DEF renamed to its      FAIL, SLVT share 83.01%
                       SLVT twin
clock tree             none, the placed stage itself                 FAIL, no tree
memory read paths      ``clk`` period cut to 300 ps in a copy of     FAIL, all four groups negative
                       the SDC (``CHECK_SDC``)                       (history -315.0 ps)
clock trunk spacing    every leaf clock net of the release layout's  FAIL, 218 places on M5 and 59 on
                       DEF given ``CLOCK_TRUNK``, although routed    M6 closer than the rule's spacing
                       with the default spacing
=====================  ============================================  =================================
