Jabbah-PIMC specification
=========================

Jabbah-PIMC cancels passive intermodulation (PIM) in four receive chains of a
radio front end. Four transmit chains feed a basis generator that forms up to
12 third-order terms. Complex multiply-accumulate lanes weight those terms for
each receive chain and subtract the sum from the received sample. A
recursive-least-squares (RLS) updater adapts the weights from the cancelled
outputs, and a selection unit finds the dictionary term that best matches what
is left, so that you can load it into a free slot.

The block is closed flat on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). A
front-end ASIC carries eight copies, one for each group of four chains on two
dual-polarized elements.

This document is the plan of record. The other parts of the specification
are:

======================  ===================================================
Document                Contents
======================  ===================================================
``interface.rst``       ports, sample interfaces, registers, memory
                        windows, interrupt, commands and resets
``frontend.rst``        transmit capture, basis generator, term buffers,
                        selection unit
``datapath.rst``        cancellation schedule, lanes, central network,
                        RLS update arithmetic and cadence, slot commands
``integration.rst``     floorplan, pins, power grid and clocks as built,
                        and what the chip level must provide
``design_review.rst``   faults found in the plan and the tests that cover
                        them
``verification.rst``    the testbench runs and what they check
``model.rst``           the reference model
======================  ===================================================

Names
-----

=====================================  ====================================
Item                                   Name
=====================================  ====================================
level, sign-off configuration, top     ``pimc``
core clock (port and SDC clock)        ``clk``, 888.889 ps
bus clock (port and SDC clock)         ``aclk``, 1777.778 ps, rising on
                                       every second ``clk`` rising edge
modes                                  ``func``; ``shift`` (both clocks
                                       at 5 ns)
resets, active low                     ``rst_n`` (core), ``aresetn`` (bus)
sizing parameter                       ``LANES``, 2 or 3, default 2
=====================================  ====================================

Units
-----

==================  ===========================  ==============================
Unit                Module                       Job
==================  ===========================  ==============================
transmit capture    ``pimc_tx_capture``          port registers, writes each
                                                 chain's sample into its
                                                 history memory
basis generator     ``pimc_basis``               reads three operands a term,
                                                 forms a·b·conj(c) on two
                                                 chained complex multipliers,
                                                 keeps three tagged term
                                                 vectors
lanes               ``pimc_lane`` (``LANES``)    one complex multiply-
                                                 accumulate a cycle, 20 x 20
                                                 bits into 44-bit accumulators
RLS updater         ``pimc_rls``                 sequences one update through
                                                 the lanes' spare cycles, with
                                                 one reciprocal an update
selection unit      ``pimc_select``              scores one dictionary
                                                 candidate at a time against
                                                 all four residuals
central network     ``pimc_network``             registers SRAM read data,
                                                 unskews covariance rows and
                                                 columns, delivers operands to
                                                 every lane, sums lane results
receive path        ``pimc_rx_path``             receive port registers,
                                                 pairing, final subtraction,
                                                 rounding, output registers
bus interface       ``pimc_regs``                AXI4-Lite slave on ``aclk``,
                                                 registers, memory windows,
                                                 interrupt
datapath group      ``pimc_datapath``            joins the receive path,
                                                 network, lanes, RLS updater
                                                 and their memories
wrappers            ``pimc_rf_64x64``,           every macro, clock gate and
                    ``pimc_sram_64x256``,        synchronizer is instantiated
                    ``pimc_sram_64x21``,         only through these
                    ``pimc_clock_gate``,
                    ``pimc_reset_sync``
==================  ===========================  ==============================

Memories
--------

===================  ======================  =====  ================================
Memory               Macro                   Count  Use
===================  ======================  =====  ================================
transmit history     ``fakeregfile_64x64``   4      one a chain, 128 samples, two to
                     (1R1W)                         a word, written with the mask
covariance           ``fakeregfile_64x64``   4      entry (i, j) in macro
                     (1R1W)                         (i + j) mod 4, word
                                                    3i + floor(j/4)
weights              ``fakeram7_64x256``     1      word ``12*bank + t`` holds slot
                     (single port)                  t's four chain weights; two
                                                    banks of 12 words
dictionary           ``fakeram7_64x21``      1      64 candidate term descriptors
                     (single port)
===================  ======================  =====  ================================

The skew of the covariance layout lets any four consecutive entries of a row
or a column be read in one cycle, one from each macro. The platform's models
of these macros are not usable, so the project keeps its own behavioural
models under ``models/`` with the Liberty pin names. Their timing views are
typical only, so every timing figure that depends on them is an estimate and
carries a 10% derate.

For IR-drop analysis, take 1.5 mW for each 64x64 macro, 3 mW for the 64x256
and 0.4 mW for the 64x21.

Number formats
--------------

Samples and terms are 16-bit two's complement I and Q pairs in Q1.15.
Weights, gains and covariance entries are block floating point: the value is
``m * 2^(E - 19)``, where ``m`` is a 20-bit two's complement mantissa and
``E`` a 6-bit two's complement exponent shared by the whole matrix or vector.
There is one exponent for P, one for the gain vector k, one for u, and one for
each chain's weight vector in each of the two weight banks.

Every store rounds half to even and saturates. In this specification
``rne(x, s)`` is x / 2^s rounded to the nearest integer with ties to even for
s > 0, and x * 2^-s for s <= 0. ``satN(x)`` clamps x to the N-bit two's
complement range. Complex operations act on I and Q separately. The
forgetting factor is lambda = 1 - 2^-m with m from 6 to 12, so the division
by lambda is a shift-and-add.

The basis term of a slot with operands a, b and c is::

    p16  = sat16(rne(a * b, 15))
    term = sat16(rne(p16 * conj(c), 15))

Cancellation of chain c with the weights of the bank that is current at the
sample's strobe is::

    acc_c = sum over slots t of mask_t * (w_ct * phi_t)    (exact, 44 bits)
    co_c  = sat16(r_c - rne(acc_c, 19 - Ew_c))

Weight exponents saturate to the range -32 to 19, so the shift is 0 to 51.
mask_t is 1 only for a used slot whose descriptor was live when the term
vector was built. If cancellation is disabled or the sample has no term
vector, co_c = r_c. The update arithmetic is given step by step in
``datapath.rst``.

Timing of a sample
------------------

A frame is the 36 cycles after a strobe. One sample per chain arrives every
36 cycles or more (31.25 MSPS at 1.125 GHz, which covers 30.72 MSPS with
gaps of 36 or 37 cycles). The basis generator runs once per transmit strobe
on a fixed schedule (one history read a cycle, three cycles a term), so every
term is written at the same offset whatever its descriptor.

===========================================================  =========
Received-sample step, two lanes                              Edge
===========================================================  =========
strobe sampled at the port register                          P
accept, number, term vector lookup                           P + 1
vector and masks ready, weight reads start                   P + 2
first lane operands registered                               P + 4
24 lane cycles, three multiplier stages and the accumulate   P + 30
lane sum                                                     P + 31
exponent shift and rounding                                  P + 32
subtraction, saturation, output registers loaded             P + 33
``co_valid`` sampled high                                    P + 34
===========================================================  =========

The latency is 34 cycles against the bound of 44. The plan's budget had two
multiplier stages, but a 20 x 20 complex multiply needs three at the slow
corner, and the spare bound absorbs the extra cycle.
With three lanes the multiply-accumulate takes 16 cycles and the latency is 27
cycles, one more than the lane count alone gives, because the three-way lane sum
needs its own register stage. Cancellation has
priority over every other user of the lanes and memories, so the bound holds
under bus traffic, updates and selection. The exact latency of the build is
given in ``datapath.rst``.

An update needs 294 complex multiply-accumulates: 144 for u = P phi, 12 for
alpha, 12 for k, 78 for the upper triangle of P and 48 for the weights. With
two lanes, each lane has 36 - 24 = 12 spare cycles a frame, so the
multiply-accumulates alone take 294 / 24 = 12.3 frames. The reciprocal and
the waits between dependent steps come on top, against the requirement of an
update every 24 samples or sooner. Three lanes have 20 spare cycles each.

Updates therefore run on a fixed grid of received samples: every 24 samples
with two lanes and every 9 with three. The boundary sample is the snapshot
of the next update, and the bank that an update writes becomes current at the
following boundary. Slot commands act at a boundary too, between the weight
and P passes of one update and the snapshot of the next. ``datapath.rst``
gives the cycle budget and the last store of the longest update against the
next boundary strobe (Cycle budget).

With three lanes the requirement scales with the spare lane cycles to an
update every 24 x 24 / 60 = 9.6 samples or sooner, so every 9. The grid is the
smallest number of samples N whose boundary strobe, 36 N cycles after the
boundary strobe of the snapshot, comes after the last store of the longest
update that the datapath unit testbench measures with every strobe 36
cycles after the previous one. An update still running at its boundary
would leave the bank unchanged there, so no smaller grid is allowed. The
three-lane update is bound by its dependent steps, each of which waits for
the lanes' next free window, and four parts of the three-lane build shorten
it: a load at the snapshot is folded into the u pass, which rounds P to the
new exponent on its way to the lanes, the reciprocal takes a fixed 29 cycles,
the weight pass keeps four word buffers, and the covariance write queues hold
eight entries a macro. The longest update then stores last before the next
boundary strobe, 9 x 36 = 324 cycles after its own. ``datapath.rst`` gives
the measured last store and the three-lane schedule against the windows.

Size
----

The first synthesis counts cells and fixes the lane count and the die.
``runs/first-synthesis.rst`` records it. Two lanes give about 74,000 cells
and three about 93,000, so ``LANES`` is 2, the count nearer the plan's
estimate of 50,000. The estimate was low because synthesis keeps every
register of the RTL under its own name and counts buffers and inverters as
cells. The RLS updater and its two store units take a third of the cells.

Clocks, resets and test
-----------------------

``aclk`` is divided outside the block from the source of ``clk``, so the two
clocks are related and every path between them is timed in one ``clk``
period, without synchronizers. A level held for one ``aclk`` cycle is seen by
two ``clk`` edges, and a one-cycle ``clk`` pulse can fall between ``aclk``
edges. The core therefore derives a phase enable that marks the ``clk`` edge
coinciding with an ``aclk`` edge, acts on a bus-side strobe only under that
enable, and holds every core event from the edge that ends its cycle to the
next ``aclk`` edge, where the bus side copies it.

Each reset passes a synchronizer on assertion and on release, three flops on
``clk`` for ``rst_n`` and two on ``aclk`` for ``aresetn``, and scan mode
bypasses it. All flops use synchronous reset, because no ASAP7 scan flop has
an asynchronous one. A reset asserted asynchronously would reach those
synchronous resets at an untimed moment, so that a bus strobe flop could miss
a reset that its data flops took, and the core would then act on a strobe
with cleared data. Synchronized, the reset is an ordinary timed signal in its
domain. A core reset alone frees every slot, abandons an update and restarts
selection, while the bus interface holds its ready signals low for as long as
it sees the core in reset. A bus reset alone clears only the bus interface
and the interrupt output, and cancellation runs on.

Full scan uses eight chains balanced to within one flop, stitched by placement,
with a lockup latch where a chain crosses from one clock to the other. Register
banks are gated by the platform's ICG cell behind ``pimc_clock_gate``, with the
test enable on ``scan_en``.

Floorplan
---------

The die is a 1.2:1 rectangle, wider than tall, at 46% starting utilization
(standard cells and macros over the core), held low for the wiring of the
central network. The macros take 3,490 um2: eight 64x64 register files of
8.36 x 28.0 um, the 33.25 x 46.8 um weight SRAM and the 5.51 x 11.2 um
dictionary. The core size follows from the first synthesis, and
``integration.rst`` gives the figures of the build.

Data flows from west to east. The macros sit in a north row and a south row,
flush with the core edge, with their pin edges facing the logic that reads
them. The transmit history macros take the west ends of both rows, mirrored so
that their pins face east into the basis generator. The covariance macros take
the middle of both rows, pins toward the central column. The weight SRAM takes
the east end of the north row, pins west onto the lanes, and the dictionary
the east end of the south row beside the selection unit. Channels of at least
10 um separate neighbouring macros, for pin escape and hold buffers.

Samples enter on the west edge and cancelled samples leave on the east.
AXI4-Lite and the interrupt sit on the north edge, and the clock pins at the
middle of the south edge with the resets and test ports.

Power, clock tree and routing
-----------------------------

Signals route on M1 to M7. Power uses the M1 and M2 rails and straps on M8 and
M9, joined by via stacks. The macros' M4 supply stripes run parallel to M8, so
each macro gets vertical M5 straps within its own outline, crossing its
stripes and joined to the M8 straps above it. The block's supply pins are the
M9 straps. Static IR drop stays within 2.5% on each rail. This is the block's
share of the chip's budget, because the drops of the levels add.

Each clock has its own tree from the middle of the south edge. Insertion
delay stays at most 350 ps and skew within 80 ps on both clocks at both
corners, macro clock pins included. The sample port registers at the west and
east edges are clocked within 30 ps of their own mean at both corners. SLVT
cells stay at most 35% of all cells.

Spare cells
-----------

From release 1.2 the base layout holds spare cells, so that a late logic
change can be made in metal alone. They stand in islands that the floorplan
fixes before global placement, in the band between the macro rows and in the
gaps between macros within both rows, clear of the macro channels and of the
clock root. Every island holds an inverter, a buffer, 2-input NAND and NOR,
AND-OR-invert and OR-AND-invert cells, an XOR, a multiplexer or its AND-OR
form, a scan flop and its own tie cells, in the drives that the design uses
most. Inputs are tied, outputs are open, and names start with ``spare_``.
Spare flops run on ungated leaves of ``clk``, except in the islands of the
north gap under the bus pins, which run on ``aclk``. They are stitched into
the scan chains, which stay balanced within one flop. About 1% of the placed
cells are spares, and every site lies within 20 um of an island that holds
every kind.

A change is a list of netlist edits, applied by a scripted stage to the
release database. The stage refuses a list that leaves an input open, keeps
every cell in its place and size, and routes the touched nets on M2 to M7.
The change has its own sign-off with the same limits, which keeps the base
layers, pins and outline of the release. ``metal_eco.rst`` gives the islands
as built and the stage.

Targets
-------

=====================================  ===================================
Target                                 Value
=====================================  ===================================
core clock                             1.125 GHz (888.889 ps)
bus clock                              562.5 MHz, related
setup and hold uncertainty             25 ps and 8 ps
insertion delay, skew (both clocks)    at most 350 ps, within 80 ps
sample input delay                     355 ps
cancelled-sample output delay          445 ps
AXI4-Lite and ``irq`` delay            890 ps each way
sample rate                            one sample a chain every 36 cycles
received-to-cancelled latency          at most 44 cycles
update interval (two lanes)            24 received samples or fewer
update interval (three lanes)          9 received samples or fewer
SLVT share                             at most 35% of cells
static IR drop                         at most 2.5% of each rail
routing layers                         signals M1 to M7, power M8 and M9
=====================================  ===================================

RTL freeze
----------

The RTL is frozen at state 3970d06, the commit that declares the RTL's functions automatic. The
die outline of ``integration.rst`` is derived from that RTL's synthesis. A later change of the
RTL needs a reason from a report, a review or a failing test, and its commit names that reason.

The three-lane derivative ``pimc_lanes3`` has an RTL freeze of its own at state d8ff839, the
three-lane update in nine samples. Its outline (226.800 x 189.000 um) is derived from that RTL's
synthesis with the same script and settings as the two-lane block's, and its die area is the goal
``die_area_um2`` of ``signoff/pimc_lanes3.toml``. The change left the two-lane synthesis netlist
exactly as it was.
