Integration
===========

The block is laid out flat on ASAP7 as one rectangle with ten macros in two rows along its north
and south edges. Samples enter on the west edge, cancelled samples leave on the east edge, and the
data flow runs west to east through the middle band between the macro rows. This page gives the
physical plan as the flow builds it, and what you need when you place the block in a chip. The
make targets that run each step are listed in ``tools/README.rst``.

Outline
-------

The die is 201.204 um wide and 167.670 um tall, a 1.2:1 rectangle. The core is inset by 1.080 um
(four rows) on every side. The outline was derived at RTL freeze from the synthesis of the frozen
RTL at ``LANES = 2``, so that standard cells and macros fill 46% of the core.
``scripts/derive_die.py`` takes the netlist, sums the LEF areas of the cells and macros it
instantiates, and steps the rows until the core is large enough::

    python3 scripts/derive_die.py build/flow/lanes2/synth/pimc.v

=============================================== ===============
Quantity                                        Value
=============================================== ===============
Standard cells of the frozen RTL's synthesis    78,345 cells, 11,634.5 um2
Macro outlines (8 x 8.36 x 28.0, 33.25 x 46.8,  3,490.5 um2
5.51 x 11.2)
Core area for 46%                               32,880 um2
Core, rounded to 3,686 sites by 613 rows        199.044 x 165.510 um = 32,944 um2
Starting utilization                            45.91%
=============================================== ===============

The core width is a whole number of 0.054 um sites and its height a whole number of 0.270 um
rows, and the die adds the inset on each side (201.204 / 167.670 = 1.2000). Before the freeze
the die was 200.232 x 166.860 um, sized from the first synthesis
(``runs/first-synthesis.rst``).

Pins
----

Each interface has its own edge. The flow restricts each group of ports to the stretch of its
edge that no macro row stands against, 2 um clear of the macros, and the pin placer orders the
pins within that stretch. The stretches below are measured along the edge from the die's lower
left corner.

=============================== ================================================== ======= ==================
Interface                       Ports                                              Edge    Stretch (um)
=============================== ================================================== ======= ==================
Transmit and receive samples    ``tx_valid``, ``tx_sample``, ``rx_valid``,         west    31.104 to 136.576
                                ``rx_sample``
Cancelled samples               ``co_valid``, ``co_sample``                        east    14.304 to 117.760
AXI4-Lite and interrupt         ``s_axi_*``, ``irq``                               north   31.800 to 82.242
Clocks                          ``clk``, ``aclk``                                  south   97.602 to 103.602
Resets and test                 ``rst_n``, ``aresetn``, ``scan_en``,               south   118.962 to 192.614
                                ``scan_mode``, ``scan_in``, ``scan_out``
=============================== ================================================== ======= ==================

Signal pins are on M4 (west and east edges) and M5 (north and south edges).

Macros
------

The macros stand in a north row and a south row, flush with the core edge, and each faces its
pins toward the logic that reads it. The macros have all their pins on one long edge, so an
orientation of MY puts the pins on the east side and R0 on the west side. The flow finds every
macro by its master and by the unit that holds it (``u_tx_capture``, ``u_datapath``,
``u_select``), so instance names may change without editing the scripts.

=============================================== ===================== ====== ================ =========
Instance                                        Macro                 Orient Lower left (um)  Pins face
=============================================== ===================== ====== ================ =========
``u_tx_capture.g_history[0].u_history.u_macro`` ``fakeregfile_64x64`` MY     1.080, 138.576   east
``u_tx_capture.g_history[1].u_history.u_macro`` ``fakeregfile_64x64`` MY     21.440, 138.576  east
``u_tx_capture.g_history[2].u_history.u_macro`` ``fakeregfile_64x64`` MY     1.080, 1.104     east
``u_tx_capture.g_history[3].u_history.u_macro`` ``fakeregfile_64x64`` MY     21.440, 1.104    east
``u_datapath.g_cov[0].u_cov.u_macro``           ``fakeregfile_64x64`` MY     84.242, 138.576  east
``u_datapath.g_cov[1].u_cov.u_macro``           ``fakeregfile_64x64`` R0     108.602, 138.576 west
``u_datapath.g_cov[2].u_cov.u_macro``           ``fakeregfile_64x64`` MY     84.242, 1.104    east
``u_datapath.g_cov[3].u_cov.u_macro``           ``fakeregfile_64x64`` R0     108.602, 1.104   west
``u_datapath.u_weights.u_macro``                ``fakeram7_64x256``   R0     166.874, 119.760 west
``u_select.u_dictionary.u_macro``               ``fakeram7_64x21``    R0     194.614, 1.104   west
=============================================== ===================== ====== ================ =========

The transmit history sits at the west ends of both rows, with its pins toward the basis
generator. The covariance banks sit either side of the central column, 16 um apart, with their
pins toward it, so their read data meet in the middle of the die where the central network
unskews them. The weights take the east end of the north row with their pins toward the lanes,
and the dictionary the east end of the south row beside the selection unit.

The channel between the two history macros of a row is 12 um, which leaves room for the pin
escape of the western macro and for hold buffers. The other channels are wider: 54 um from the
second history macro to the covariance banks, 16 um between the banks, 50 um from the north banks
to the weights and 78 um from the south banks to the dictionary. The macros' y positions snap to
the M4 track pitch (0.048 um), so the pins lie on tracks; a north macro may stand up to one pitch
below the core edge. Rows end 1 um from every macro edge.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9 straps, so you
connect the block from M9 or above. Signals stay on M1 to M7.

============ ========================================================================================
Layer        Use
============ ========================================================================================
M1, M2       Rails along the rows, 0.018 um wide
M9           Straps 0.64 um wide, one of each net every 10.8 um (5.4 um apart); the block's supply pins
M2 to M9     Stacked vias at each crossing of a rail and a strap of its net, two cuts wide with the
             cuts 0.1 um apart
M8           Straps 0.36 um wide and 0.81 um apart, alternating between the nets, joined to M9 by
             the rail stacks that pass through them
M5           Straps on each macro, 0.12 um wide every 2.16 um within its outline, joined to the
             macro's M4 stripes below and to M8 above by stacks with cuts 0.1 um apart
============ ========================================================================================

The M8 straps run parallel to the rails, and each is centred on a rail of its own net and stays
clear of the rails of the other net. A via stack from a rail to M9 therefore passes only through
M8 of its own net, and the M8 straps spread current between the M9 straps. The straps need no
via arrays of their own to M9, since the rail stacks already join them at every crossing, and
arrays laid over those stacks leave overlapping V8 cuts. The cut pitch of 0.1 um keeps the V6
cuts of every stack 68 nm apart, where the kit's deck asks for 45 nm. The macros' own M4
supply stripes also run parallel to M8, which is why each macro needs the M5 straps within its
outline to reach the grid.

Clocks
------

``clk`` and ``aclk`` enter at the middle of the south edge, in the gap between the south
covariance banks, and each clock has its own tree from there. The trees use LVT buffers
(BUFx4, BUFx8, BUFx12), route on M5 to M7, and the tree builder holds skew to 60 ps. Timing repair
after the tree reads the constraints again, so that port delays count from the mean clock arrival
of each clock's registers. ``scripts/report_clocks.tcl`` measured the trees of the latest run on
the final layout with its extracted SPEF, each clock pin midway between its early and late
arrival, macro clock pins included:

=============================== ============= ============= ============= =============
Figure                          Slow corner   Fast corner   Limit         Met
=============================== ============= ============= ============= =============
``clk`` insertion delay         274.2 ps      160.0 ps      350 ps        yes
``clk`` skew                    37.9 ps       19.8 ps       80 ps         yes
``aclk`` insertion delay        168.6 ps      102.7 ps      350 ps        yes
``aclk`` skew                   3.0 ps        3.3 ps        80 ps         yes
Sample port registers, spread   5.6 ps        4.3 ps        30 ps         yes
=============================== ============= ============= ============= =============

The ``clk`` tree reaches 17,671 clock pins, 18 of them on macros, through 858 buffers and 79 clock
gates. The macro views are typical only, so the figures that pass through a macro are estimates.
The ``aclk`` tree is about 105 ps shorter than the ``clk`` tree at the slow corner, and the
crossings in the bus interface are timed with that difference.

Routing
-------

Signals route on M2 to M7, and the clock trees on M5 to M7. Global route keeps a reserve of 20% of
the tracks on M2 and M4, 10% on M6 and 25% on the vertical layers, because the rail via stacks
under each M9 strap already take part of the horizontal tracks along it. Placement runs at a
density of 0.50, which spreads the lanes enough for that. Detailed route then fills every row with
filler cells, and an ECO stage (``flow/eco.tcl``) extracts the routed wires, times both corners
from the SPEF, and repairs only where a corner fails or a port has lost its buffer to timing
repair. The final report writes the DEF before extraction, reads the SPEF once for each corner,
and gives M8 and M9 the extraction rules' resistance (8.4 and 8.9 mohm a square), which the
platform leaves at zero.

The run at RTL freeze (``make gds`` on RTL state 3970d06, run ``freeze-3970d06`` in ``runs/``)
gave:

=============================== ============= ============= =============
Figure                          Slow corner   Fast corner   Limit
=============================== ============= ============= =============
Setup WNS                       +14.2 ps      +262.0 ps     0
Setup TNS                       0             0             0
Hold WNS                        +22.8 ps      +8.0 ps       0
=============================== ============= ============= =============

Global route ended with no gcell edge over its tracks after its congestion passes. Detailed route
reached no violation in its sixth pass. The wire length is 0.69 m with 0.98 million vias.

Hand-off views
--------------

``make views`` writes the views that you integrate into ``build/views/``:

======================================== ==========================================================
File                                     Content
======================================== ==========================================================
``pimc.gds``                             The merged GDS of the final layout
``pimc.lef``                             The abstract, with the M9 supply pins and blockages on
                                         the occupied layers
``pimc_slow.lib``, ``pimc_fast.lib``     Timing views of SS at 0.63 V and 100 C and of FF at
                                         0.77 V and 0 C, each written in a session with that
                                         corner alone
``pimc.v``                               The final netlist, without filler and tap cells
``pimc_slow.spef``, ``pimc_fast.spef``   The extracted parasitics (the kit has one set of rules,
                                         so both files are equal)
``pimc.sdc``                             The final constraints as the flow wrote them
======================================== ==========================================================

The timing views are written from ``pimc.sdc`` without its ``set_driving_cell`` lines, so that the
port driver of the block's own constraints does not add to every arc. Drive the ports from your own
cells when you time the chip.

Scan
----

The RTL has the scan ports and ties ``scan_out`` low. After the floorplan, every flop except the four
of the two reset synchronizers is replaced by its scan twin under the same name (DFFHQN to SDFH).
The synchronizer flops stay plain flops off the chains, so that no chain ends on a synchronizer's
first stage. After
the first global placement the flops are stitched by place into eight chains: the die is cut into
eight upright strips of equal flop count, and each chain runs north through the west half of its
strip and back south through the east half. Within a chain the ``clk`` flops come first; where it
passes to the ``aclk`` flops, a lockup latch (DLLx1, open while ``clk`` is low) holds the data
for half a cycle. ``scan_en`` reaches the flops through its own buffer tree, one buffer for each
24 flops by place.

The chains are balanced to within one flop (2,106 or 2,105 flops in the latest run). SDFH stores
the complement of its input and drives only QN, so each flop inverts the shifted data: a bit
shifted in appears at ``scan_out`` inverted once for each flop of the chain. The order of each
chain is written to ``scan_chains.txt`` in the reports folder of the run.

Constraints
-----------

The constraints are in ps and fF. Each mode's file sets the periods and budgets and sources the
shared parts.

=========================== ================================================================
File                        Content
=========================== ================================================================
``pimc_func.sdc``           Functional mode: ``clk`` 888.889 ps, ``aclk`` 1777.778 ps,
                            ``scan_en`` and ``scan_mode`` held low. The layout is timed with it
``pimc_shift.sdc``          Scan shift: both clocks 5000 ps, 2000 ps on every port,
                            ``scan_en`` and ``scan_mode`` held high
``clocks.sdc``              Both clocks and their uncertainty (25 ps setup, 8 ps hold)
``boundary.sdc``            BUFx2_ASAP7_75t_R at every input, clocks too, and 5 fF at every output
``derates.sdc``             5% early and late on cells and nets, 10% on the macros
``ports_samples.sdc``       Sample ports on ``clk``
``ports_axi.sdc``           Bus ports, interrupt and ``aresetn`` on ``aclk``
``ports_test.sdc``          ``rst_n`` and the scan ports on ``clk``
=========================== ================================================================

The two clocks come from one source, and every rising edge of ``aclk`` falls on a rising edge of
``clk``, so every crossing is timed in one ``clk`` period and no exception is needed. Every port
budget counts from the mean clock arrival of its clock's registers, through signoff's
``at_mean_arrival``: before the tree that is the clock itself, after it a reference pin near the
mean.

============================================= ======= ============ ============
Ports                                         Clock   Input (ps)   Output (ps)
============================================= ======= ============ ============
``tx_*``, ``rx_*``                            clk     355          
``co_*``                                      clk                  445
``s_axi_*``, ``irq``                          aclk    890          890
``aresetn``                                   aclk    445          
``rst_n``, ``scan_en``, ``scan_mode``,        clk     445          445
``scan_in``, ``scan_out``
============================================= ======= ============ ============

Using the block
---------------

You need these facts when you place the block:

- The supply pins are the M9 straps of ``VDD`` and ``VSS``; the block draws nothing above M9.
- Signals inside the block use M1 to M7 and its supply grid covers M8 and M9, so keep the
  chip's own routing off the block's area.
- Drive each input as a BUFx2 does, and load each output with no more than 5 fF, or time the
  ports again with your own figures.
- ``clk`` and ``aclk`` must come from one source, with ``aclk`` rising on every second rising
  edge of ``clk``.
- Hold ``scan_en`` and ``scan_mode`` low in functional operation.
- Keep ``clk`` and ``aclk`` running while ``rst_n`` or ``aresetn`` is low. Both resets are
  synchronized when they are asserted too, so a domain takes its reset at the second edge of its
  clock after the pin is sampled low, and a clock that is stopped during reset leaves the domain
  running on its old state.
- Timing figures rest on typical-only macro views with a 10% derate, and are estimates.
