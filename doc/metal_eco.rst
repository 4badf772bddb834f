Metal-only changes
==================

From release 1.2 the base layers of the block hold 74 islands of spare cells, so that a late
logic change can be made in the metal layers alone and the chip keeps its base masks. You write
the change as a list of netlist edits in ``eco/``, and a scripted stage of the flow applies it to
a copy of the release database, routes the nets that it touched and writes a layout variant of
its own. The change then gets a sign-off of its own, which holds it to the same limits as the
release and fails if any cell, tap or filler moved. This page gives the islands, the stage and
what a rehearsal of a change at the hardest place in the block showed.

Spare islands
-------------

Each island takes two rows and 3.78 um of each, and holds the 14 cells below. The kinds cover
a small logic change, in the drives and threshold flavours that the design uses most.

================================= =========================== ========== =========
Kind                              Cell                        Per island In block
================================= =========================== ========== =========
Scan flop                         ``SDFHx1_ASAP7_75t_R``      1          74
Tie low, tie high                 ``TIELOx1``, ``TIEHIx1``    1 each     74 each
                                  (``_ASAP7_75t_L``)
Inverter                          ``INVx1_ASAP7_75t_R``       2          148
Buffer                            ``BUFx2_ASAP7_75t_R``       1          74
NAND2, NOR2                       ``NAND2x1``, ``NOR2x1``     1 each     74 each
AND-OR-invert                     ``AOI21x1``, ``AOI22x1``    1 each     74 each
OR-AND-invert                     ``OAI21x1``, ``OAI22x1``    1 each     74 each
Exclusive OR                      ``XOR2x2``                  1          74
AND-OR, a multiplexer with one    ``AO22x1``                  1          74
of the inverters on its select
================================= =========================== ========== =========

That makes 1,036 spare cells, 1.16% of the 89,212 placed cells of release 1.2. The gates are
RVT, as are most cells of the design. The kit has no multiplexer cell, so the AO22 or the AOI22
with an inverter on the select serves as one.

Every spare's name starts with ``spare_`` and the island's number, which counts from south to
north and west to east (``spare_54_aoi22``). The island's tie cells drive the nets
``spare_NN_low`` and ``spare_NN_high``. The inputs of the NAND2, AOI21, AOI22 and AO22 are on
the high net, and every other input, the flop's D among them, is on the low net. Outputs are
open. The gates and ties carry a don't-touch mark, so that no repair of the flow removes or
resizes them; the stage lifts it from the cells and nets that a change uses.

The spare flop is clocked from an ungated leaf of ``clk``, except in the six islands of the
north gap under the bus pins (``spare_60``, ``61``, ``64``, ``66``, ``68`` and ``70``), whose
flops are on ``aclk`` beside the bus interface. The flops are stitched into the scan chains like
any other flop, and their clock pins count in the trees' insertion delay and skew.

.. image:: spare_islands.png
   :width: 600

The drawing shows the islands (blue on ``clk``, orange on ``aclk``), the reach of 20 um around
each as a diamond, and the macros in grey (``make spare-picture`` from the final DEF).

Placement
~~~~~~~~~

``flow/spares.tcl`` runs once the tap cells stand, before global placement, and fixes the
islands in place. It lays them on a diamond lattice, rows of islands 20 um apart with the islands
of a row 40 um apart and each row shifted by 20 um, and moves each to the nearest free place. It
then finds the site farthest from any island and puts an island at the nearest free place to it,
until every site lies within 19.5 um. It measures from a point of each site, so the check below,
which measures from the whole site, finds a worst site a little farther away. Of the 74 islands,
44 stand on the lattice and 30 were added this way, most of them in columns beside the gaps
between the covariance macros, where no island may stand.

An island keeps out of these places:

- 5 um in front of a macro's pin face, which is left for pin escape and hold buffers;
- a channel between two macros narrower than 20 um whose two faces both carry pins, which are
  the gaps between the covariance banks;
- a box 25 um wide and 36 um high at the middle of the south edge, round the clock pins and the
  root of the clock trees.

The specification asks for islands clear of the macro channels (``spec.rst``, Spare cells). Four
islands (``spare_04``, ``16``, ``59`` and ``69``) stand in the 12 um channels between the history
macros, in the half away from the pin face of the western macro. Without them the sites at the
closed end of each channel lie more than 20 um from any island, since the nearest site outside
the channel is 20.4 um away. They take sites that logic would otherwise fill, and add no signal
wire until a change uses them.

Reach
~~~~~

``make check-spare-reach`` measures, for every site of every row, the distance to the nearest
island that holds every kind, along x and y as a wire runs. On the release 1.2 layout the worst
site lies 19.66 um from an island, at 100.224, 23.220 um in the gap between the south covariance
macros. ``make check-spare-reach-fault`` runs the same check on a copy of the layout without
``spare_69``, the island at the closed end of the north history channel, and passes only if the
check fails there: 1,009 sites then lie beyond 20 um, the worst 24.30 um away. Both run in CI on
the placed design and in the own checks of the final layout.

Routing room
~~~~~~~~~~~~

``scripts/report_island_routing.py`` gives, for each island, the routed wire length on M2 to M7
within 5 um of the island as a share of the track length there. On the release 1.2 layout the
median island has 12.3% of its tracks in use and the busiest, ``spare_54`` east of the lanes at
150.066, 125.550 um, 39.4%. Five islands lie above 30%, all in the band between the macro rows
near the lanes and the central column. Averaged over the islands, M2 to M7 are 10, 17, 19, 15, 13
and 10% in use, so a change near any island still finds most tracks free.

Making a change
---------------

1. Find the cells to change, and the island within 20 um of them.
2. Write the edit list ``eco/NAME.edits``, one edit a line, with names as the database gives
   them (brackets escaped, as in ``u_rls.sum_magnitude\[1\]\[42\]$_DFF_P_``).
3. Run ``make metal-eco ECO=NAME``. It copies the final database of the release layout, applies
   and routes the change, and writes the variant ``eco_NAME`` with its final report, DEF,
   netlist, SPEF and GDS.
4. Run ``make eco-signoff ECO=NAME`` for the change's sign-off, written to
   ``build/signoff/eco_NAME``.

If the change needs an RTL or testbench change, keep it as a patch in ``eco/`` and apply it to a
copy; the frozen RTL and scripts stay as they are, so that make still rebuilds the release.

======================================== ==========================================================
Edit                                     Effect
======================================== ==========================================================
``disconnect INSTANCE PIN``              Takes the pin off its net.
``tie INSTANCE PIN ISLAND low|high``     Puts a pin that is on no net on the island's tie net.
``connect INSTANCE PIN NET``             Puts the pin on an existing net, off the one it was on. A
                                         spare input leaves its tie net this way.
``use SPARE PIN NET``                    Drives a new net from a spare output that is on no net.
======================================== ==========================================================

The stage refuses the list, and writes nothing, if after the edits any input is on no net, any
net that the edits touched has no driver or several, or a touched net has a driver and no load.
A net left with no pin at all is removed. ``make eco-refusal`` runs the stage on
``eco/refused_open_input.edits``, which takes an input off its net and leaves it there, and passes
only if the stage refuses it (error FLW-0964).

The stage keeps global routing open while it edits, takes the wires off every net that the edits
touched, and routes them on M2 to M7, with the vias from the M1 pins up. If the detailed router
stops on another net, for a pin that it cannot reach, that net's wires come off too and the route
runs again, up to three times. The stage then fails if any instance changed its master, place or
orientation, or if one was added or removed, and it prints ``nets_rerouted``, the nets that it
ripped up, and the longest wire among them.

A register behind a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop runs on an ungated clock, so where it takes over a register behind a clock gate it
needs a hold multiplexer: D takes the new data where the gate's enable (the ``ENA`` net of the
gate's ICG) is high and the flop's own value where it is low. The scan flop stores the complement
of D and drives only QN, so feed QN back through an inverter, or fold the inversion into the
multiplexer's AND-OR-invert form. The enable usually comes from far away: the rehearsal's enable
ran 88 um from its gate to the island.

Every gate of an island is an RVT cell of drive 1 and every spare flop an RVT SDFHx1, slower than
the LVT and SLVT cells on the design's critical paths, and a path to an island crosses up to
20 um. On a path within 50 ps of the worst slack, keep the late inputs to two gate levels before
the spare flop, as the rehearsal does.

Sign-off of a change
~~~~~~~~~~~~~~~~~~~~

``signoff/pimc_eco.toml`` includes the same settings and limits as the release
(``signoff/pimc_common.toml`` and the locked limits) and names the variant's DEF and GDS. Its
``[frozen]`` table starts from the release's ``6_final.odb`` and keeps the base layers, the pins
and the outline, with no except entry: a correct metal-only change moves and resizes no spare, so
an entry for the spares would match nothing and would only hide a real base-layer change. Its own
targets are goals that no cell is added, removed, moved or resized.

The rehearsal
-------------

The rehearsal is a change that rebuilds existing logic from spares by metal alone, so that
function and RTL stay the same, at the place where a real fix would be hardest. Its layout is
never the released one. ``scripts/report_eco_sites.tcl`` takes the islands of the band between
the macro rows in order of routing use, and stops at the first that has a register behind a clock
gate within 20 um whose worst setup slack lies within 50 ps of the block's worst. That is
``spare_54``, the busiest island of the band (39.4%), and the register
``u_datapath.u_rls.sum_magnitude[1][42]``, behind the clock gate ``u_maximum_gate``, 11.3 um from
the island, whose worst setup path had 42.1 ps of slack against the block's worst of 17.5 ps, both at
the slow corner in the report's own timing.

The register's data comes from an AO221, ``d = A1 A2 + B1 B2 + C``, whose inputs A1 and B2 arrive
late. ``eco/rehearsal.edits`` rebuilds it as two AND-OR-invert levels with the hold multiplexer
folded into the second, and moves the register's one functional load to the spare flop, which
keeps its own place in scan chain 6. The register runs on as before.

=================== ============================================================ ==============
Spare               Function                                                     Inputs
=================== ============================================================ ==============
``inv_0``           ``enable_n = !enable``                                       gate's ENA
``inv_1``           ``stored = !QN``                                             spare flop QN
``oai21``           ``load = enable & !C``                                       B tied high
``nor2``            ``hold = !enable & QN``
``aoi22``           ``terms_n = !(A1 A2 + B1 B2)``                               late A1, B2
``aoi21``           ``D = !(load terms_n + hold)``
``flop``            the register, on an ungated ``clk`` leaf                     D above
=================== ============================================================ ==============

The first mapping of the rehearsal (``eco/rehearsal_first.edits``) passed the late inputs
through an AO22, an AOI21 and an AOI22 and missed setup at the spare flop by 24.4 ps;
``runs/metal-eco.rst`` gives both runs. The second mapping routed 16 nets with a longest new wire
of 88.54 um, the enable, and the flow's final report gave +2.9 ps of setup at the spare flop
at the slow corner and +6.1 ps of hold at the fast corner.

The whole sign-off of ``signoff/pimc_eco.toml`` then passed every check on the rehearsal (run
``eco-2acfe27``) but the record, which had no row for the configuration yet. In the release run
``release-3a26ef7`` the same sign-off recorded its figures and ended SIGNOFF PASS, with 29 checks passed.

=========================================== ============== ===========================
Figure                                      Release layout Rehearsal
=========================================== ============== ===========================
Setup, functional, SS                       +21.6 ps       +13.6 ps, at the spare flop
Setup, functional, FF                       +267.7 ps      +268.2 ps
Hold, functional and shift, SS              +22.5 ps       +22.5 ps
Hold, functional and shift, FF              +5.1 ps        +4.6 ps
Nets rerouted, by the stage and by sign-off                16 and 47
Longest new wire                                           88.54 um, the enable
Cells added, removed, moved, resized                       0, 0, 0, 0 (frozen check)
Base layers, pins, outline                                 unchanged (frozen check)
=========================================== ============== ===========================

The change costs 8 ps of the block's setup margin and lands the worst endpoint on the spare flop,
although the rehearsal takes the spares nearest to the register and keeps the late inputs to two
levels. Sign-off counts 47 rerouted nets against the stage's 16, because it also counts the nets
whose wires the router moved. The hold slack at the fast corner fell by 0.5 ps on a scan path
that the edits do not touch; its cause was not traced.
