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
pins within that stretch. Stretches and spans are measured along the edge from the die's lower
left corner. The span runs from the first pin centre to the last, as the abstract of the
release run ``release-3a26ef7`` gives them (``make report-integration``).

=============================== ===== ======= ===== ================== ==================
Interface                       Pins  Edge    Layer Stretch (um)       Span (um)
=============================== ===== ======= ===== ================== ==================
Transmit and receive samples    258   west    M4    31.104 to 136.576  31.116 to 136.524
Cancelled samples               129   east    M4    14.304 to 117.760  105.420 to 117.708
AXI4-Lite and interrupt         115   north   M5    31.800 to 82.242   31.884 to 82.188
Clocks                          2     south   M5    97.602 to 103.602  97.644 to 97.740
Resets and test                 20    south   M5    118.962 to 192.614 119.052 to 187.020
=============================== ===== ======= ===== ================== ==================

The samples are ``tx_valid``, ``tx_sample``, ``rx_valid`` and ``rx_sample``, the cancelled samples
``co_valid`` and ``co_sample``, the bus ``s_axi_*`` and ``irq``, the clocks ``clk`` and ``aclk``,
and resets and test ``rst_n``, ``aresetn``, ``scan_en``, ``scan_mode``, ``scan_in`` and
``scan_out``. Every signal pin is a 0.024 um by 0.084 um shape at the die edge.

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

Spare cells
-----------

From release 1.2 the base layers hold 74 islands of spare cells, so that a late logic change can
be made in the metal layers alone (``metal_eco.rst``). Each island holds 14 cells, 1,036 in all,
which is 1.16% of the 89,212 placed cells of the release run ``release-3a26ef7``. Every spare's
name starts with ``spare_`` and the number of its island (``spare_00`` to ``spare_73``). The
islands are fixed before global placement, and the layout differs slightly from that of release
1.1. The outputs of the spares are open, and the block's ports are the same as before.

In that layout every site lies within 19.66 um of an island (``make check-spare-reach``). The
islands keep 5 um clear of every macro pin face, and stay out of the gaps between the covariance
banks and out of a box 25 um wide and 36 um high round the clock pins. Four islands
(``spare_04``, ``spare_16``, ``spare_59`` and ``spare_69``) stand in the 12 um channels between
the history macros, in the half away from the pin face of the western macro. The island names and
their boxes are written to ``spare_islands.txt`` in the reports folder of the run.

Each island has one spare scan flop. It is clocked from an ungated leaf of ``clk``, except in the
six islands of the north gap under the bus pins (``spare_60``, ``spare_61``, ``spare_64``,
``spare_66``, ``spare_68`` and ``spare_70``), where it runs on ``aclk``. The spare flops are
stitched into the scan chains and counted in the clock trees (Scan, Clocks).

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
             the rail stacks that pass through them, and over the macros by via arrays of their own
             (three by six cuts, 0.114 um apart) at each M9 strap of their net
M5           Straps on each macro, 0.12 um wide every 2.16 um within its outline (every 1.08 um on
             the dictionary), joined to the macro's M4 stripes below and to M8 above by stacks with
             cuts 0.1 um apart
M3           Two straps, one of each net, on the tap cells of each column of row ends beside a
             macro, joined to every rail of their net and to every M8 strap of their net
============ ========================================================================================

The M8 straps run parallel to the rails, and each is centred on a rail of its own net and stays
clear of the rails of the other net. A via stack from a rail to M9 therefore passes only through
M8 of its own net, and the M8 straps spread current between the M9 straps. Over the rows the
rail stacks join the M8 straps to M9 at every crossing, so the straps get no via arrays there,
where arrays would overlap the stacks' V8 cuts. No rows lie over a macro, so over each macro
the M8 straps get via arrays of their own. A rail that ends at a macro is fed from one side only,
so the M3 straps at each column of row ends tie the rails there to M8. The cut pitch of 0.1 um
keeps the V6 cuts of every stack 68 nm apart, where the kit's deck asks for 45 nm. The macros'
own M4 supply stripes also run parallel to M8, which is why each macro needs the M5 straps within
its outline to reach the grid. ``runs/grid-drop.rst`` gives the drop that each part removed.

Supply pins
~~~~~~~~~~~

The abstract gives each net its M9 straps as pin shapes. They run the height of the core, and
the straps of the two nets alternate 5.4 um apart. The figures are those of the release run
``release-3a26ef7`` (``make report-integration``), and are the same in releases 1.0 and 1.1.

======= ====== ======= =========== ========== ===================== =====================
Net     Layer  Straps  Width (um)  Pitch (um) First to last, x (um) Extent, y (um)
======= ====== ======= =========== ========== ===================== =====================
``VDD`` M9     18      0.640       10.800     8.160 to 192.400      1.071 to 166.630
``VSS`` M9     19      0.640       10.800     2.760 to 197.800      1.040 to 166.599
======= ====== ======= =========== ========== ===================== =====================

The abstract obstructs every layer that the block uses over the whole outline, and cuts each
obstruction back around the pins of its layer by that layer's minimum spacing (0.024 um on M4 and
M5, 0.04 um on M9), so that no pin lies under an obstruction. What your router may do over the
block, layer by layer:

============ ======================================================================================
Layer        Over the block
============ ======================================================================================
M1 to M3     Nothing. The layers are obstructed over the whole outline.
M4, M5       Reach the signal pins at the west, east, north and south edges. The rest is obstructed.
M6 to M8     Nothing. The layers are obstructed over the whole outline.
M9           Land on the ``VDD`` and ``VSS`` straps, the block's supply pins. Between the straps
             M9 is obstructed, so your own M9 straps must lie exactly over the block's or end at
             the outline.
Pad          Free. Your grid can cross the block here and join each strap through V9.
============ ======================================================================================

The block has no metal of its own on M9 between the straps. The abstract obstructs it all the
same, to keep the chip's signals off the block's supply layer, where they would stand between
your grid and the straps.

Supply drop
~~~~~~~~~~~

The limit of 2.5% of the supply on each rail covers the drop from the chip's supply to every cell
of the block, because the drops of the levels add. The block's own share is measured by the
sign-off's ``ir`` check. It takes the workload's power (see Power) at the typical corner, 0.70 V, and
feeds each net at every one of its M9 pin shapes as an ideal supply. What is left of the 2.5% is
the drop that your grid may add from the chip's supply down to those pins.

The drop is judged twice, each time with the sign-off's ``ir`` check and at most 1.5% on each rail
(a goal in ``signoff/pimc.toml``). The release 1.2 layout runs the gated workload. The same grid
with the release 1.0 netlist clocks every macro and every register in every cycle, the worst case
that the workload's terms allow at a history macro (``design_review.rst``, P2).

==================================== ======= ================= ====================================
Judgement                            Net     Block's own drop  Worst place
==================================== ======= ================= ====================================
Release 1.2 layout                   ``VDD`` 1.11% (7.8 mV)    ``u_select.u_dictionary``, macro
(run ``release-3a26ef7``, 86.5 mW)   ``VSS`` 0.70% (4.9 mV)    ``u_tx_capture.g_history[0]``, macro
New grid, release 1.0 netlist        ``VDD`` 1.11% (7.8 mV)    ``u_select.u_dictionary``, macro
(run ``grid-final``, 100.3 mW)       ``VSS`` 0.71% (4.9 mV)    ``rebuffer8683``, buffer
Release 1.0 (``release-84d18f1``)    ``VDD`` 2.35% (16.5 mV)   ``u_tx_capture.g_history[2]``, macro
                                     ``VSS`` 1.98% (13.9 mV)   ``clkbuf_leaf_171_clk``, buffer
==================================== ======= ================= ====================================

The macros' power comes from their Liberty views and the sign-off's own macro figures, so the
drops are estimates.

The sign-off feeds each net at its whole M9 pin shapes, so the drop along a strap between the
places where your grid lands on it comes on top of these figures. A strap of 0.64 um has
0.627 ohm/um at the sign-off's 0.401 ohm a square. The straps over the macros carry the most
current, up to 24.8 mA on the ``VDD`` strap at x = 8.48 um over two history macros, against
8 mA on an average strap. From the V8 currents of run ``grid-final``, with a landing at each end of
a strap and evenly spaced between, the worst strap drops:

=============== ============================== ==============================
Landing pitch   Worst strap, ``VDD``           Worst strap, ``VSS``
=============== ============================== ==============================
4 um            0.56 mV (0.08%)                0.57 mV (0.08%)
10 um           3.17 mV (0.45%)                3.14 mV (0.45%)
20 um           11.11 mV (1.59%)               9.04 mV (1.29%)
=============== ============================== ==============================

Land on every strap at least every 4 um along its length, with a landing at each end, or lay a
strap of your grid along each of the block's straps over its whole length. The drop along M9 then
stays under 0.1% (0.7 mV). What your grid may add from the chip's supply to those landings is
the 2.5% less the block's own drop, the worse of the two judgements, and the 0.1% along M9:

======= =========================== =========================
Net     Block's own drop and M9     Left for your grid
======= =========================== =========================
``VDD`` 1.11% + 0.1%                1.29% (9.0 mV at 0.70 V)
``VSS`` 0.71% + 0.1%                1.69% (11.8 mV at 0.70 V)
======= =========================== =========================

Power
-----

The sign-off's ``power`` check runs the testbench's workload on the final netlist at the typical
corner (TT, 0.70 V), with ``clk`` at 888.889 ps, and times its power with the extracted
parasitics. The groups below are OpenSTA's. ``make report-integration`` forms them from the
power of each instance that the check writes (``power/instances.tsv`` in its output folder), and
adds the macro power that ``signoff/pimc.limits.toml`` gives for each macro
(``power.macro_mw``), as the check does. Leakage is given apart from the dynamic power of each
group.

=========================================== ============ ============ ============ ================================
Group                                       Release 1.0  Release 1.1  Release 1.2  Content in release 1.2
                                            (mW)         (mW)         (mW)
=========================================== ============ ============ ============ ================================
Clock                                       7.52         4.60         4.76         1,309 tree buffers, 176 clock
                                                                                   gates
Registers                                   17.80        7.32         7.46         17,885 scan flops (74 of them
                                                                                   spare), 4 lockup latches, 4
                                                                                   synchronizer flops
Logic                                       3.56         2.92         2.91         every other standard cell
Macros, from their Liberty views            54.54        54.53        54.54        ten macros
Macros, added by the sign-off limits        15.40        15.40        15.40        1.5 mW a register file, 3.0
                                                                                   and 0.4 mW for the two SRAMs
Leakage, all groups                         1.38         1.38         1.40         1.29 mW of it in the macros
Total                                       100.20       86.16        86.46        over 80,554 ns of the workload
Total without the macros                    28.97        14.93        15.23        the standard cells, leakage
                                                                                   included
=========================================== ============ ============ ============ ================================

The release 1.0 figures are those of its release run ``release-84d18f1``, the release 1.1
figures those of the release run ``release-78b5381``, and the release 1.2 figures those of the
release run ``release-3a26ef7`` (each from its ``power`` check, grouped as ``make
report-integration`` groups them). The standard cells, the sign-off's clock, sequential and
combinational figures together, went from 28.97 mW in release 1.0 to 14.93 mW in release 1.1,
and take 15.23 mW in release 1.2, against a goal of at most 20 mW. Most of the saving comes from
the clock gates of ``clock_gating.rst``, and ``runs/power-gating.rst`` gives the registers' power
unit by unit. The macros are not gated. They take 82% of the total in release 1.2, and their
figures rest on typical-only Liberty views of placeholder memories and on the limits' own
figures, so the macro rows and both totals with them are estimates. The activity comes from a
simulation without cell delays, so glitch power is left out.

Clocks
------

``clk`` and ``aclk`` enter at the middle of the south edge, in the gap between the south
covariance banks, and each clock has its own tree from there. The trees use LVT buffers
(BUFx4, BUFx8, BUFx12), route on M5 to M7, and the tree builder holds skew to 60 ps. The clock
inverters (CKINVDC) are kept out of every data repair, in the clock tree stage once the tree is
built. Timing repair after the tree reads the constraints again, so that port delays count from
the mean clock arrival of each clock's registers.

The trunks of both trees have their own routing rule, ``CLOCK_TRUNK``, with double spacing on M5
to M7 and the default width. A trunk is a clock net whose loads are all buffers, inverters or
clock gates, so the nets at register and macro clock pins have the default rule. The width cannot
be doubled on ASAP7, because the width tables of M5 to M7 go from the minimum (0.024 and
0.032 um) straight to five times that, and the router draws wires of a double width rule as
default wires. In the final DEF every trunk net carries ``+ NONDEFAULTRULE CLOCK_TRUNK``, 418 of
them in release 1.1 (214 in release 1.0, before the new clock gates). Sign-off holds these nets to the LEF's spacing only. ``make check-trunk-spacing`` measures
the rule's spacing in the routed wires, and found no place under it in the release layout.

``scripts/report_clocks.tcl`` measured the trees of the release run ``release-3a26ef7`` on the
final layout with its extracted SPEF, each clock pin midway between its early and late arrival,
macro clock pins included. The mean arrival and the views' insertion delay come from ``make
check-views`` on the same layout.

=============================== ============= ============= ============= =============
Figure                          Slow corner   Fast corner   Limit         Met
=============================== ============= ============= ============= =============
``clk`` insertion delay         303.3 ps      175.3 ps      350 ps        yes
``clk`` skew                    33.4 ps       22.8 ps       80 ps         yes
``clk`` mean arrival            286.4 ps      165.8 ps
``clk`` in the views            260.1 to      147.6 to
                                305.7 ps      176.7 ps
``aclk`` insertion delay        144.5 ps      89.4 ps       350 ps        yes
``aclk`` skew                   5.0 ps        4.2 ps        80 ps         yes
``aclk`` mean arrival           142.6 ps      87.5 ps
``aclk`` in the views           133.3 to      81.8 to
                                142.5 ps      88.6 ps
Sample port registers, spread   6.7 ps        5.3 ps        30 ps         yes
=============================== ============= ============= ============= =============

The views give each clock pin its insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, here read at the slew that a BUFx2 gives the pin. Every port budget
counts from the mean arrival, so the chip's registers that talk to the block should be clocked
at about the block's mean arrival.

The ``clk`` tree reaches 17,739 clock pins, 18 of them on macros and 68 on spare flops, through
1,294 buffers and 176 clock gates, and the ``aclk`` tree 172 pins, six of them on spare flops,
through 15 buffers. 15,235 of the ``clk`` pins lie behind a gate (``clock_gating.rst``). The
macro views are typical only, so the figures that pass through a macro are estimates. The mean
arrival of ``aclk`` is about 144 ps earlier than that of ``clk`` at the slow corner, and the
crossings in the bus interface are timed with that difference.

The constraints put ``clk`` and ``aclk`` in phase at the block's pins, with 25 ps of setup and
8 ps of hold uncertainty. Where your ``aclk`` reaches its pin d ps after ``clk``, the paths from
``clk`` flops to ``aclk`` flops lose d ps of hold slack and those from ``aclk`` flops to ``clk``
flops d ps of setup slack. Where it comes d ps before ``clk``, the other two checks lose it. Both
ends of these paths lie inside the block, so the Liberty views do not show them. ``make
report-clocks`` gives their worst slack on the final layouts of the recording runs
``signoff-708b408`` and ``signoff3-eefd157``:

=============== ====== ================= ================= ================= =================
Level           Corner ``clk`` to        ``clk`` to        ``aclk`` to       ``aclk`` to
                       ``aclk``, setup   ``aclk``, hold    ``clk``, setup    ``clk``, hold
=============== ====== ================= ================= ================= =================
``pimc``        SS     189.8 ps          179.3 ps          220.2 ps          61.2 ps
``pimc``        FF     295.7 ps          87.9 ps           331.6 ps          24.5 ps
``pimc_lanes3`` SS     172.8 ps          210.0 ps          71.6 ps           83.6 ps
``pimc_lanes3`` FF     280.5 ps          106.1 ps          336.7 ps          30.8 ps
=============== ====== ================= ================= ================= =================

Keep ``aclk`` at its pin at most 87.9 ps after ``clk`` and at most 24.5 ps before it for ``pimc``,
and at most 71.6 ps after and 30.8 ps before it for ``pimc_lanes3``. The earlier bound comes
from the hold checks at the fast corner, and it is the one to watch. The later bound comes from
the same hold check for ``pimc`` and from the ``aclk`` to ``clk`` setup check at the slow corner
for ``pimc_lanes3``. Clock the chip's
registers that talk to the block at the mean arrival of their own clock, as the port budgets
assume, and hold the two clock pins within these bounds of each other.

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

The final report of the flow in the release run ``release-3a26ef7`` gave:

=============================== ============= ============= =============
Figure                          Slow corner   Fast corner   Limit
=============================== ============= ============= =============
Setup WNS                       +17.2 ps      +245.4 ps     0
Setup TNS                       0             0             0
Hold WNS                        +23.1 ps      +6.1 ps       0
=============================== ============= ============= =============

Global route ended with two gcell edges one track over the adjusted capacity, with free tracks at
both, where the ``co_sample`` nets cross the root trunk of a gated branch (``runs/clock-ndr.rst``).
Detailed route ended with no violation, and the sign-off of the run measured 0.70 m of wire with
0.95 million vias.

Hand-off views
--------------

``make views`` writes the views that you integrate into ``build/views/`` and ends with a list of
the files and their sizes (``views: FILE SIZE``). The sizes below are those of the release run
``release-3a26ef7``.

===================== ========== ==================================================================
File                  Size       Content
===================== ========== ==================================================================
``pimc.gds``          129.2 MB   The merged GDS of the final layout
``pimc.lef``          126 kB     The abstract, with the outline, the signal pins, the M9 supply
                                 pins and obstructions over the outline on every layer the block
                                 uses, cut back around the pins of their layer
``pimc_slow.lib``     1.3 MB     Timing view of SS at 0.63 V and 100 C
``pimc_fast.lib``     1.3 MB     Timing view of FF at 0.77 V and 0 C
``pimc.v``            12.1 MB    The final netlist, without filler and tap cells
``pimc.spef``         116.5 MB   The extracted parasitics, for both corners, since the kit has one
                                 set of extraction rules
``pimc_func.sdc``     242 kB     Functional constraints as the final layout carries them
``pimc_shift.sdc``    229 kB     Scan shift constraints (``constraints/pimc_shift.sdc``), read on
                                 the final layout and written out flat
===================== ========== ==================================================================

Each timing view is written in an OpenROAD session that holds that corner's libraries alone,
because with both corners loaded the fast view takes the slow clock-to-output. The views are
written from the functional constraints without their ``set_driving_cell`` lines, so that the
port driver of the block's own constraints does not add to every arc. Drive the ports from your
own cells when you time the chip. Both SDC files name the port driver without its library, so
that each corner binds ``BUFx2_ASAP7_75t_R`` from its own libraries. Their input and output
delays count from a ``-reference_pin`` inside the block, the register clock pin nearest the mean
clock arrival, so read them on the linked netlist with its SPEF.

``make views RESULTS=DIR -o DIR/6_final.gds`` writes the views of the results of another run,
such as a copy of a layout built elsewhere.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views as a chip does, with ``scripts/check_views.tcl`` in five
OpenROAD sessions, and ends with PASS or FAIL. A view that is missing or cannot be read fails.
The check takes about 4 minutes with 4 threads.

- The kit's technology, cell and macro LEFs and the block's LEF in one session. The macro must be
  a BLOCK of the die's size from ``flow/config.mk``, with a pin of the right direction at the edge
  for every port of the netlist and no other signal pin, ``VDD`` and ``VSS`` on M9 alone,
  obstructions on M1 to M9, and no pin shape that overlaps an obstruction of its own layer.
- Both timing views in the same session, each with the kit's Liberty of its corner. Each must read
  without a warning, have every port of the netlist, and share the kit's nominal voltage and
  temperature.
- For each corner and mode, the netlist linked against the kit's and the macros' views, the mode's
  SDC read on it, where any warning fails, and the SPEF, which must annotate every driver that has
  a load.
- For each corner, the port timing of the Liberty view against the budgets of ``pimc_func.sdc``.
- For each corner, the clock that launches each ``scan_out`` in shift mode, from the timed path
  that ends at the port, which must be the clock that ``pimc_shift.sdc`` times the port against.

Every budget counts from the mean clock arrival at the block's registers, which the check
measures on the linked netlist with the SPEF. An input's setup is the share of the period that
the block takes, the view's setup time plus the mean arrival, and must not exceed the period less
the input delay. Its hold, the view's hold time less the mean arrival, must not exceed the
negated minimum input delay (0). An output's clock-to-output, the view's delay less the mean
arrival, must not exceed the period less the output delay and the 25 ps setup uncertainty, and its
earliest change must come at least the 8 ps hold uncertainty after the mean arrival. The view's
setup times already hold the setup uncertainty, and its delays do not. Each table is read at the
slews that the constraints' BUFx2 gives the ports, and at each output's own capacitance plus the
5 fF load. The worst port of each group, in the views of the release run ``release-3a26ef7``:

=============================== ================ ============== ============== ===================
Ports                           Figure           Slow (ps)      Fast (ps)      Budget (ps)
=============================== ================ ============== ============== ===================
Samples in (``clk``)            setup            296.8          135.2          at most 533.9
                                hold             -67.1          -28.4          at most 0
Cancelled samples (``clk``)     clock to output  285.8          148.1          at most 418.9
                                earliest change  152.7          86.8           at least 8
Bus inputs (``aclk``)           setup            326.6          177.8          at most 887.8
                                hold             -68.7          -28.9          at most 0
Bus outputs (``aclk``)          clock to output  282.4          135.1          at most 862.8
                                earliest change  133.0          71.1           at least 8
Resets and scan inputs          setup            188.0          89.3           at most 443.9
                                hold             -52.6          -21.9          at most 0
Scan outputs                    clock to output  137.8          63.4           at most 418.9
                                earliest change  84.5           41.1           at least 8
=============================== ================ ============== ============== ===================

The mean clock arrivals are given under Clocks. The views leave out the on-chip variation
derates and the port driver, which the block's own timing includes, so flat timing of the netlist
with ``pimc_func.sdc`` shows less margin at the ports than the views do. Apply your own derates to
the block's arcs. The 15 bus inputs that no register reads
(``signoff/pimc.toml``) have no arc, nor have ``scan_en`` and ``scan_mode``, which the
functional constraints hold at 0. Chains 0, 1, 2 and 3 pass through a lockup latch and end in
``aclk`` flops, so their ``scan_out`` pins are timed from ``aclk`` in the view. The shift
constraints time these four outputs against ``aclk`` and the other four against ``clk`` (Scan).
The functional constraints keep all eight on ``clk``, as the layout was closed with them, because
the scan outputs carry nothing that the chip samples in functional operation.

The check was seen to fail on three bad inputs, the views of a layout built at commit 0e4b9a5 with
the late clock-to-output of ``co_sample[97]`` raised by 300 ps in ``pimc_slow.lib`` (584.3 ps
against 418.9 ps), with pin ``co_valid`` taken out of ``pimc.lef``, and without ``pimc_fast.lib``.

Scan
----

The RTL has the scan ports and ties ``scan_out`` low. After the floorplan, every flop except the five
of the two reset synchronizers (``u_core_reset.stages[0]`` to ``[2]`` and ``u_bus_reset.stages[0]``
and ``[1]``) is replaced by its scan twin under the same name (DFFHQN to SDFH). The synchronizer
flops stay plain flops off the chains, so that no chain ends on a synchronizer's first stage, and
the floorplan check fails unless it finds all five as plain flops. After the first global placement the flops are stitched by place into eight chains: the die is cut into
eight upright strips of equal flop count, and each chain runs north through the west half of its
strip and back south through the east half. Within a chain the ``clk`` flops come first; where it
passes to the ``aclk`` flops, a lockup latch (DLLx1, open while ``clk`` is low) holds the data
for half a cycle. ``scan_en`` reaches the flops through its own buffer tree, one buffer for each
24 flops by place.

The chains are balanced to within one flop. In the layout of commit d88ba17 chains 0 to 4 have
2,235 flops and the others 2,234, 17,877 in all with the spare flops (17,803 swapped flops and 74
spare flops), and chains 0, 1, 2 and 3 pass through a lockup latch to end in ``aclk`` flops (``make
report-integration``, which traces each chain in the netlist from ``scan_in`` to ``scan_out``).
Chains 1, 2, 3 and 7 end on the spare flops of ``spare_70``, ``spare_61``, ``spare_68`` and
``spare_03`` (``make check-views``). SDFH stores
the complement of its input and drives only QN, so each flop inverts the shifted data: a bit
shifted in appears at ``scan_out`` inverted once for each flop of the chain. The order of each
chain is written to ``scan_chains.txt`` in the reports folder of the run.

Strobe each ``scan_out`` against the clock of the flop that ends its chain. The shift constraints
time each output against that clock, and the floorplan check fails if they name another.

===== ======== ============= ===================== ==========================
Chain Flops    Lockup latch  Launching clock of    Timed in shift mode
                             ``scan_out``          against
===== ======== ============= ===================== ==========================
0     2,235    yes           ``aclk``              ``aclk``
1     2,235    yes           ``aclk``              ``aclk``
2     2,235    yes           ``aclk``              ``aclk``
3     2,235    yes           ``aclk``              ``aclk``
4     2,235    no            ``clk``               ``clk``
5     2,234    no            ``clk``               ``clk``
6     2,234    no            ``clk``               ``clk``
7     2,234    no            ``clk``               ``clk``
===== ======== ============= ===================== ==========================

Which chains end on ``aclk`` follows from placement, because a chain ends on ``aclk`` wherever
its strip holds a bus register. A new layout must therefore list them again in
``constraints/pimc_shift.sdc`` (``aclk_scan_chains``).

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

These are the functional budgets. In scan shift mode every port has 2000 ps, and ``scan_out`` of
chains 0, 1, 2 and 3 is timed against ``aclk`` (Scan).

Hook-up and bring-up
--------------------

=============================== ===================================================================
Ports                           Hook-up
=============================== ===================================================================
``clk``, ``aclk``               One source. ``aclk`` is ``clk`` divided by two and rises on every
                                second rising edge of ``clk``. Both run whenever a reset is low.
``rst_n``                       Core reset, active low, from your reset logic. It may be asserted
                                and released at any time. It reaches the first stage of a
                                three-flop synchronizer on ``clk`` (``u_core_reset.stages[0]``) and
                                the scan-mode bypass beside it, and nothing else.
``aresetn``                     Bus reset, active low, released the same way, and sampled low at
                                two ``aclk`` edges at least. It reaches the first stage of a
                                two-flop synchronizer on ``aclk`` (``u_bus_reset``), the bypass
                                beside it, and the gates that hold ``s_axi_bvalid`` and
                                ``s_axi_rvalid`` low while it is low.
``scan_en``, ``scan_mode``      Low in functional operation, from the test controller or tied low.
                                ``scan_mode`` high bypasses both synchronizers, so that the tester
                                drives the resets, and ``scan_en`` high opens the clock gates and
                                puts every flop on its scan input.
``scan_in``, ``scan_out``       Eight chains of 2,234 or 2,235 flops, shifted at 5000 ps on both
                                clocks. Each flop inverts the data that it shifts.
=============================== ===================================================================

The reset hook-up above is that of the RTL. ``make report-integration`` traces it in a netlist.
In the netlist of the release run ``release-3a26ef7`` the core's synchronizer has two flops, the
first of them ``u_core_reset.first_stage``, and ``aresetn`` reaches only its synchronizer and
bypass. Bring the block up in this order:

1. Hold ``scan_en`` and ``scan_mode`` low, and ``rst_n`` and ``aresetn`` low, while the supplies
   come up.
2. Start ``clk`` and ``aclk``, and let ``rst_n`` be sampled low at one ``clk`` edge at least
   and ``aresetn`` at two ``aclk`` edges at least. The core takes its reset three ``clk`` edges
   after the first low sample and the bus interface two ``aclk`` edges after it.
3. Release ``aresetn`` and ``rst_n``. With E the first ``clk`` edge that samples ``rst_n`` high
   and F the first ``aclk`` edge that samples ``aresetn`` high, the core runs from edge E + 3 and
   the bus interface from edge F + 2, and the bus readies rise once both are out of reset
   (``interface.rst``, Resets).
4. Write the configuration over the bus: ``PAIRING``, ``WINDOW``, ``IRQ_ENABLE``, then ``CONTROL``
   with the enables that you need. ``CONTROL`` comes out of reset with cancellation on and the
   update and selection off.
5. Start the transmit samples, then the receive samples. The first strobe that can be accepted is
   the one at ``clk`` edge E + 3, and the receive numbering starts at the first receive strobe
   after transmit strobe 0.

Using the block
---------------

You need these facts when you place the block:

- The supply pins are the M9 straps of ``VDD`` and ``VSS``, and the block draws nothing above M9.
- Signals inside the block use M1 to M7 and its supply grid covers M8 and M9, so keep the
  chip's own routing off the block's area below the pad layer. The abstract obstructs M1 to M9
  over the whole outline except at the pins (Supply pins).
- Strobe each ``scan_out`` against the clock that launches it, ``aclk`` for chains 0, 1, 2 and 3
  and ``clk`` for the others (Scan).
- Land on each M9 strap at least every 4 um, or lay your own strap along it. Your grid may then
  add 1.29% of the supply on ``VDD`` and 1.69% on ``VSS`` down to those landings (Supply drop).
- Drive each input as a BUFx2 does, and load each output with no more than 5 fF, or time the
  ports again with your own figures.
- ``clk`` and ``aclk`` must come from one source, with ``aclk`` rising on every second rising
  edge of ``clk``, and reach their pins within the bounds of Clocks: ``aclk`` at most 87.9 ps
  after ``clk`` and at most 24.5 ps before it for ``pimc``, 71.6 ps after and 30.8 ps before for
  ``pimc_lanes3``.
- Hold ``scan_en`` and ``scan_mode`` low in functional operation.
- Keep ``clk`` and ``aclk`` running while ``rst_n`` or ``aresetn`` is low, and hold ``aresetn``
  low for two ``aclk`` edges at least, so that no response from before a bus reset shows after
  it (``interface.rst``, Resets). Both resets are synchronized when they are asserted too, so the
  core takes its reset at the third ``clk`` edge after ``rst_n`` is sampled low and the bus
  interface at the second ``aclk`` edge after ``aresetn`` is sampled low. A clock that is stopped
  during reset leaves its domain running on its old state.
- Timing figures rest on typical-only macro views with a 10% derate, and are estimates.

Three-lane derivative
---------------------

The derivative ``pimc_lanes3`` holds one ``pimc`` at ``LANES`` = 3 and has exactly its ports,
clocks, modes and resets. Everything above holds for it as well, with the figures below in place
of the two-lane block's. Its views are written to ``build/views_lanes3/`` by ``make views
LEVEL=pimc_lanes3`` and carry its name (``pimc_lanes3.lef``, ``pimc_lanes3_slow.lib`` and so on).
The figures come from its recording layout of release 1.4's RTL (``runs/lanes3-schedule.rst``,
run ``signoff3-b1b9160``, the power and drop run ``ir3-b1b9160`` and ``make report-integration
LEVEL=pimc_lanes3`` on its views). The derivative's release run, which rebuilds that layout and
reads its views back, has not been made yet.

Its outline was derived from the synthesis of its RTL freeze with the same script and settings:

=============================================== ===============
Quantity                                        Value
=============================================== ===============
Standard cells at the RTL freeze (d8ff839)      106,893 cells, 15,785.5 um2
Macro outlines                                  3,490.5 um2
Core, 4,160 sites by 692 rows                   224.640 x 186.840 um = 41,972 um2
Die                                             226.800 x 189.000 um = 42,865.2 um2
Starting utilization                            45.93%
=============================================== ===============

The macros stand as on the two-lane block, found by query, except that the east covariance banks
start at x = 121.400 um and the dictionary at x = 219.076 um, where a ``VDD`` and a ``VSS`` strap
on M9 cross them. The pins keep their edges:

=============================== ===== ======= ===== ==================
Interface                       Pins  Edge    Layer Span (um)
=============================== ===== ======= ===== ==================
Transmit and receive samples    258   west    M4    31.116 to 157.836
Cancelled samples               129   east    M4    62.124 to 139.116
AXI4-Lite and interrupt         115   north   M5    31.884 to 92.556
Clocks                          2     south   M5    110.412 to 110.508
Resets and test                 20    south   M5    131.820 to 208.908
=============================== ===== ======= ===== ==================

The supply pins are 21 ``VDD`` and 21 ``VSS`` straps on M9, 0.640 um wide at a pitch of 10.800 um,
``VDD`` from x = 8.160 um to 224.160 um and ``VSS`` from 2.760 um to 218.760 um (left edges), over
the whole height of the core. Land on them as on the two-lane block's. The sign-off fed each net at
its M9 straps:

======= ================= ==================================== ==========================
Net     Block's own drop  Worst place                          Left within 2.5%
======= ================= ==================================== ==========================
``VDD`` 0.85% (5.9 mV)    ``u_tx_capture.g_history[0]``, macro 1.65% (11.6 mV)
``VSS`` 0.77% (5.4 mV)    ``u_datapath.g_cov[3]``, macro       1.73% (12.1 mV)
======= ================= ==================================== ==========================

The drop along M9 between your landings comes on top, as on the two-lane block. From the V8
currents of ``ir3-b1b9160`` (``scripts/report_strap_drop.py``), with a landing at each end of a
strap and evenly spaced between, the worst strap drops:

=============== ============================== ==============================
Landing pitch   Worst strap, ``VDD``           Worst strap, ``VSS``
=============== ============================== ==============================
4 um            0.57 mV (0.08%), x = 8.48 um   0.56 mV (0.08%), x = 219.08 um
10 um           3.27 mV (0.47%)                3.34 mV (0.48%)
20 um           14.20 mV (2.03%)               10.99 mV (1.57%)
=============== ============================== ==============================

With a landing at least every 4 um the drop along M9 stays under 0.1% on both nets, so your grid
may add 1.55% on ``VDD`` and 1.63% on ``VSS`` down to those landings.

The power of the derivative's own workload (``converge_lanes3``, 54,954 ns, sign-off's ``power``
check at TT) is given by group. The macros' figures come from their placeholder views and are
estimates.

============================= ================ =============== ===========
Group                         Dynamic (mW)     Leakage (mW)    Instances
============================= ================ =============== ===========
Clock tree and clock gates    6.70             0.072           1,942
Registers                     9.12             0.023           22,698
Logic                         3.80             0.141           102,485
Macros                        69.98 (estimate) 1.289           10
Standard cells together       19.86                            
Total                         91.13                            
============================= ================ =============== ===========

The lanes' registers draw the most (3.23 mW), then the basis generator's (1.17 mW), the lanes'
store units (1.04 mW) and the selection unit's (1.01 mW). The updater's came down to 0.56 mW when
its ungated banks were gated (``clock_gating.rst``).

As on the two-lane block, strobe each ``scan_out`` of the derivative against the clock that
launches it: ``aclk`` for chains 1, 2, 3 and 5 and ``clk`` for the others. ``constraints/pimc_shift.sdc``
names these chains for each level.

======= =========== ============ ======= ===============
Chain   Input       Output       Flops   Lockup latches
======= =========== ============ ======= ===============
0       scan_in[0]  scan_out[0]  2,836   0
1       scan_in[1]  scan_out[1]  2,836   1
2       scan_in[2]  scan_out[2]  2,836   1
3       scan_in[3]  scan_out[3]  2,835   1
4       scan_in[4]  scan_out[4]  2,835   0
5       scan_in[5]  scan_out[5]  2,835   1
6       scan_in[6]  scan_out[6]  2,835   0
7       scan_in[7]  scan_out[7]  2,835   0
======= =========== ============ ======= ===============

The 22,683 flops of the layout of commit d88ba17 are 22,589 swapped flops and 94 spare flops (the
stitch's chain report). The five synchronizer flops are off the chains, as on the two-lane block.
The scan shift simulation shifted every chain of its final netlist without a wrong bit.

Refreshing the figures
----------------------

Every figure on this page that names no other release or run comes from the release run
``release-3a26ef7``, ``make release`` in a clean checkout of the release 1.2 commit. The
figures of release 1.1 came from the release run ``release-78b5381`` (commit 78b5381). Its
read-back of the views failed on a fault of the check, which commit 779ec37 corrects, and
``make check-views`` and ``make report-integration`` were run again on that run's views with the
corrected check. The release run of release 1.1, ``release-8279038`` (commit 8279038), built the
same final DEF, netlist, LEF, Liberty, SPEF and SDC files, read them back clean, and gave the
same ``report_integration`` lines (``runs/release.rst``). The release run of release 1.3,
``release-d9e5825`` (commit d9e5825), rebuilt the same final DEF and netlist once more, and its
``report_integration`` lines for this block gave the pins, supply pins, chains, power and drop
figures of this page again. ``make release`` writes them all: the
sign-off's ``power`` and ``ir`` checks, the own checks (``make own-checks``) and then
``make handoff``, which writes the views, reads them back and runs ``make report-integration`` on
the sign-off folder. The reports are kept in ``build/views/reports/``. To refresh one figure on
another layout, with ``RESULTS`` the results folder of that run
(``build/flow/lanes2/layout/results/asap7/pimc/base`` for the default one)::

    make views
    make check-views
    make report-clocks CHECK_STAGE=RESULTS/6_final CHECK_SPEF=RESULTS/6_final.spef
    signoff run signoff/pimc.toml --only power,ir --out build/signoff/power -j 4
    make report-integration

``make views`` gives the files and their sizes, and ``make check-views`` the port timing of the
views against the budgets, the mean clock arrivals and the views' insertion delays. ``make
report-clocks`` gives the insertion delay and skew of both clocks and the spread of the sample port
registers. ``make report-integration`` reads the views and the power check's folder, and gives
the pins, the supply pins, the scan chains, the reset hook-up, the power by group and the drop
left for the chip.
