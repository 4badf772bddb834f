Verification
============

The top-level testbench ``tb/pimc_tb.sv`` (module ``pimc_tb``) serves both
levels of the design: ``pimc`` with two lanes and its three-lane derivative
``pimc_lanes3``, which has the same ports and holds ``pimc`` with ``LANES`` =
3. It holds one instance of the design, named ``dut``, and never overrides
its parameters, because sign-off plays the bench on the design as
configured. The bench reaches the design only through its ports.

Two defines select the level, and each level's design description gives
them to the bench in its ``bench`` section:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Define
     - Meaning
     - ``design.json``
     - ``designs/pimc_lanes3.json``
   * - ``PIMC_DESIGN``
     - module instantiated as ``dut``
     - ``pimc``
     - ``pimc_lanes3``
   * - ``PIMC_LANES``
     - lane count the bench checks against
     - 2
     - 3

Neither define has a default, so a build that leaves one out stops with an
error and never checks one level against the figures of the other. The lane
count sets a latency of 34 cycles and an update every 24 received samples
with two lanes, 27 cycles and 9 samples with three. A run stops at once with
a failure when it is not written for the lane count of the build, and a case
is refused unless the ``lanes`` line of its ``.txt`` file lists that count. It plays the test cases that the reference
model generates (``doc/model.rst``, ``tests/cases``) and stimulus of its own,
and it checks every cancelled output, every bus read and the protocol at the
ports against the specification. Every run prints a line for each phase and
ends with ``BENCH PASS`` when no check has failed.

Clocks and resets
-----------------

``clk`` has the period given by ``+period_ns`` (888.889 ps when it is not
given). ``aclk`` has twice that period, and its rising edges fall on every
second ``clk`` rising edge. The bench sets both clocks in one step, so no
flop of one domain sees a new value of the other domain in the same edge.
``scan_en``, ``scan_mode`` and ``scan_in`` stay at 0.

A run starts with ``rst_n`` and ``aresetn`` asserted for 20 ``clk`` cycles.
Both are released together at a ``clk`` falling edge, so that cycle 0 of a
test case is the next ``clk`` rising edge, which is also an ``aclk`` rising
edge. A run that plays several cases releases both resets again for each one.
The reset runs below also assert one reset alone in the middle of traffic.
Reset edges are named as in ``interface.rst``: C and E are the first ``clk``
edges at which ``rst_n`` is sampled low and high again, and G and F the first
``aclk`` edges at which ``aresetn`` is sampled low and high again.

Stimulus
--------

A test case is five files, of which the bench reads the four ``.hex`` files
with ``$readmemh`` and counts the records up to each end mark. Every case
writes ``PAIRING`` with the distance of its own streams before its first
received sample (``tests/cases/README.rst``). The transmit and receive
records are played at their cycles, with the sample on the bus in that cycle
only. The bench changes the sample inputs at the ``clk``
falling edge before the rising edge that samples them. Inputs changed at the
rising edge itself race the design's flops, and were seen to move the
interrupt of a slot command by one cycle in some simulator builds and not in
others. Between strobes the sample buses carry changing data,
which the design must ignore. Bus records are played one at a time on
``aclk``, from the first ``aclk`` edge at or after their cycle, and a read
record is compared with its expected data under its mask. The ``workload``
run holds the sample buses at their last sample between strobes instead, so
that its activity, which sign-off uses for power, is that of a real front
end.

The bench also makes streams of its own with random samples. In most of them
each receive strobe comes 60 or 61 cycles after the transmit strobe whose
sample it carries, and so after the next transmit strobe. These streams pair
at ``PAIRING.offset`` 1, and every run that plays them writes that offset.
The transmit gaps are 36 or 37 cycles, so the strobes fall on both phases of
``aclk``. Where a 37-cycle transmit gap meets a step of the distance from 60
to 61 cycles, the receive gap is 38 cycles. That strobe is late and realigns
the numbering, and the bench's account follows it, so a few received samples
after it have no vector. The random
generator is the bench's own, so every simulator plays the same stimulus.

The AXI4-Lite master presents a write's address and data together, the
address first or the data first, in turn, and can hold back ``s_axi_bready``
or ``s_axi_rready``. It drives the bus at ``clk`` falling edges and judges
each handshake from the levels that the design saw at the last ``aclk``
rising edge, so it never races the design's own updates.

Checks in every run
-------------------

The bench keeps its own account of the sample interfaces from the strobes that
it sees at the pins and the configuration that it has written. It applies the
acceptance rule (36 cycles from the previous accepted strobe, the first one
after a core reset always accepted). Strobes sampled from ``clk`` edge C + 2
to E + 2 are ignored, so nothing is accepted before edge E + 3. A core reset,
a drop or a late strobe arms a realignment, and the first accepted receive
strobe after the realigning transmit strobe takes the number of the latest
accepted transmit strobe, with no lag added. The following receive strobes
count on from it. Received sample q finds the vector of transmit sample
n = q - ``PAIRING.offset`` when no realignment is armed, the receive strobe
is not late, n is not below the number of the realigning transmit strobe, the
strobe of n came at least 51 cycles before the receive strobe, and the strobe
of n + 3 did not come before it. The bench also follows the update
boundaries, so it knows the counts of drops, pairing errors and updates that
the counters must show.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - outputs
     - Every accepted receive strobe gives exactly one ``co_valid``, in order,
       34 cycles after the strobe (27 with three lanes). A dropped strobe
       gives none, and no ``co_valid`` comes while the core is in reset
       (``clk`` edges C + 4 to E + 3).
   * - output data
     - With a case, ``co_sample`` equals the case's record bit for bit. With
       the bench's own stimulus, no slot contributes to the output (no slot
       is loaded, cancellation is off, or the loaded slot's weights are zero),
       so ``co_sample`` equals the received sample bit for bit.
   * - read data
     - A case read is compared under its mask. The bench's own reads are
       compared with the values that the specification gives.
   * - counters
     - After each case, and after each part of the bench's own stimulus,
       ``TX_DROPS``, ``RX_DROPS``, ``PAIR_ERRORS`` and ``UPDATES`` equal the
       bench's account.
   * - responses
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high, with the same response
       and data, until they are taken. No write response comes before both its
       address and data were taken, and no read data before its address.
   * - one transfer at a time
     - ``s_axi_awready`` and ``s_axi_wready`` are low from the handshake of
       their channel until the write response is taken, and
       ``s_axi_arready`` from the read address handshake until the read data
       are taken.
   * - bus reset
     - Every ready is low at each ``aclk`` edge from G + 2 through F + 2.
       Both response valids are low at each ``aclk`` edge from G through
       F + 2, and ``irq`` from G + 3 through F + 2. A bus reset that the
       bench samples low at one ``aclk`` edge only fails the run as
       forbidden input.
   * - core reset
     - Every ready is low at each ``aclk`` edge A with C + 3 < A <= E + 3,
       where the core counts as in reset for the bus side.
   * - interrupt
     - ``irq`` is low while the bench has every enable cleared. At every
       ``IRQ_STATUS`` read of a case, ``irq`` equals the OR of the bits read
       under ``IRQ_ENABLE``. The cases read ``IRQ_STATUS`` only where no
       event can change it, so ``irq`` has followed the bits by then.
   * - unknown levels
     - No bus control output, ``irq`` or ``co_valid`` is unknown once the
       resets have acted (this matters in the four-state simulator).
   * - watchdog
     - A run ends as failed after 400,000 ``clk`` cycles, and a handshake or
       response that takes more than 4,096 ``aclk`` cycles fails the run.

Runs
----

Each run is chosen with ``+test=NAME``. The table lists the runs of the
two-lane design, in the order of ``design.json``. The last column names the
findings of ``design_review.rst`` that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 13 62 25

   * - Run
     - What it plays and checks
     - Findings
   * - ``workload``
     - Case ``workload``: both directions strobe every 36 cycles, with updates,
       selection and three loads. The bench reads ``UPDATES`` between case
       operations and prints the figures below.
     - throughput, latency and update interval
   * - ``registers``
     - Reset value of every register and of sample words of every window.
       Field clamps, byte strobes, read-only and write-only registers, the
       SLVERR decode of unmapped addresses, partial window writes and command
       writes, response latencies (1 or 3 ``aclk`` edges), every write order
       with response delays of 0 to 3, a write and a read presented together,
       and a load written before any sweep and refused at received sample 0.
       Streams with dropped strobes (a strobe 36 cycles after an accepted one,
       which is accepted, and valids held high for four cycles, which make
       three drops) and pairing errors, with the counters, ``CORE_STATUS`` and
       ``IRQ_STATUS`` compared with the bench's account.
     - R14
   * - ``interrupts``
     - Each event (transmit and receive drop, pairing error, update done,
       command done and refused) is made to fall on both ``aclk`` phases with
       only its own enable set. Its status bit and ``irq`` must rise at the
       edge that ``interface.rst`` gives (the first ``aclk`` edge at or after
       two ``clk`` edges past the event cycle), and fall when the bit is
       cleared. For each drop direction at both phases, a second drop is
       sampled so that its event falls in the cycle after the copy edge A1
       of a first one, while a write that clears the bit completes at A1.
       The clear and the second copy act at the same edge, so the bit must
       stay set, ``irq`` must stay high and both drops must count. A load
       must give one ``cmd_done`` and no ``cmd_refused``.
       Two slots then hold the same term (operands a and b swapped), with
       weights at the two ends of the range and every weight exponent at 19,
       so the next update must clip a store and raise ``saturated``. A
       completed sweep must raise ``sweep_done``. Then cases ``one_command``
       and ``saturation``.
     - R6
   * - ``core_reset``
     - First, five receive streams that start late. After a core reset both
       directions strobe every 36 cycles, and the first receive strobe comes
       36 k + 10 cycles after the first transmit strobe (k = 0 to 4).
       ``PAIRING.offset`` 0 to 7 are written in turn and held for four
       received samples each, and ``PAIR_ERRORS`` must count none at offset 2
       and four at every other offset. Then twice, at both ``aclk``
       alignments, a slot is loaded, weight words of a free slot are written
       and ``rst_n`` alone is sampled low at the ``clk`` edge after the
       acceptance of a read of ``UPDATES`` (the first time) or a write of
       ``PAIRING`` (the second time). That request must be answered SLVERR,
       a read with data 0. The other request (a write of ``PAIRING`` or a
       read of ``UPDATES``) is presented from the first ``aclk`` edge after
       ``clk`` edge C + 3 and held over the reset. It must be accepted at the
       ``aclk`` edge after the first one at or after edge E + 2 and carried
       out. With the write, a read of ``CONTROL`` presented in the first cycle
       after the release is accepted at the same edge and returns the reset
       value. A receive strobe is placed so that its output falls due at edge
       C + 2, where it must still come, or at C + 3, after which no
       ``co_valid`` may come. Transmit strobes at C and C + 1, strobes during
       the reset and strobes at E, E + 1 and E + 2 must leave no count. The
       configuration, the slot table, the exponents and dictionary entry 0
       are back at their reset values, while ``IRQ_ENABLE``, ``IRQ_STATUS``
       and ``irq`` are kept. A load before any sweep is refused. After a
       sweep, a load of the slot with the stale words, with every weight
       exponent at 19, must read back zero weights in both banks while the
       slot's term is not zero, and the outputs must still equal the received
       samples. A short reset in scan mode checks the synchronizer bypass.
       Two more resets are sampled low at one edge only. The first comes 7
       cycles after the handshake of a weight write. After it, a load,
       mantissa writes to free slot 7 in bank 0 (bit length 9 in chain 1 and
       10 in chain 3) and one update with every weight exponent at 19 and a
       zero snapshot residual must give bank 1 the exponents 1, 10, 1 and 11,
       with E_k at most 12. The second is sampled 33 cycles after the
       eleventh received strobe of an update, in the lane cycles that
       cancellation leaves free, and a load and three updates after it must
       complete. Then case ``load_after_reset``.
     - R3, R14, S2
   * - ``bus_reset``
     - First, bus resets sampled low at two, three and five ``aclk`` edges,
       each once with a write of ``DELTA`` and once with a read of ``ID``
       waiting for its ready. The response valid must fall with ``aresetn``,
       before edge G, and never show again. A request on the
       other channel is presented from the first ``aclk`` edge after F and
       must be accepted at F + 3 and carried out: the read returns the value
       of the waiting write, and the write is read back. Then twice, while
       samples flow and an enabled status bit holds ``irq`` high,
       ``aresetn`` alone is asserted, the first time with a covariance read
       accepted at G - 1 and a write of ``DELTA`` presented at G, where it may
       still be taken, and the second time with that write presented at
       G + 2, where it must not be. No request is answered. The outputs keep
       their data and latency, a strobe dropped during the reset counts in
       ``TX_DROPS`` but is not recorded in ``IRQ_STATUS``, and a read
       presented in the first cycle after the release is accepted at
       ``aclk`` edge F + 3. ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` are
       cleared, the configuration is kept, and a load straight after the
       reset zeroes the stale weights.
     - R3
   * - ``pairing``
     - Case ``pairing``: 36/37-cycle strobes with independent phases, pairing
       offset 2, dropped strobes in both directions, and the transmit strobes
       stopped before the receive strobes. Case ``realign``: drops of each
       stream, drops at the edge of a strobe of the other stream, late
       strobes 38 cycles after the previous one, pauses of 40 sample periods
       in each stream and shared edges. The bench keeps its own account of
       every realignment and reads ``CORE_STATUS[31:16]``.
     - R2, S3
   * - ``terms``
     - Cases ``one_chain`` (strobes 36 apart, twelve terms that read all three
       operands from one chain) and ``ages`` (ages 126 and 127 in use, 128
       never scored or loaded), ``ranking`` (a term of a chain 6 dB below
       the other wins on score over energy, where the score alone would pick
       the other chain's term) and ``score_range`` (ratios compared across
       50 binary places), with ``BEST_SCORE`` and ``BEST_ENERGY`` read.
     - R1, R10, S5
   * - ``commands``
     - Cases ``commands`` (load and free written at phases 1 to 23 of the
       update interval) and ``restarts`` (window and dictionary writes during
       a sweep, a load straight after reset).
     - R4, R14
   * - ``converge``
     - Cases ``converge``, ``exponent_step``, ``reseed`` (a load after P
       has converged to E_P = 10 with a delta exponent of 14, so P is
       rescaled to E_P = 16 before the reseed, then read back) and
       ``reciprocal`` (alpha rounds up to a power of two and the reciprocal
       clips). Over outputs 1,360 to 1,599 of ``converge``, the power of the
       outputs must be at least 40 dB below that of the received samples.
       Then ten slots are loaded, and slot 10 is loaded four times and freed
       in between, each time after E_P is written down to ``DELTA``, so that
       the load rescales P. Covariance reads across each rescale must return
       P(0, 0) as it was before or after the rescale and 0 for entry
       (11, 11) of a free slot, and E_P must then read ``DELTA`` + 2.
     - R5, R7, R13, S2
   * - ``long_run``
     - Case ``long_run``, twelve slots for 113 updates at m = 6. The bench
       also checks the covariance read at the end: entry (j, i) is the
       conjugate of (i, j) and every diagonal entry has a zero imaginary part.
     - R8
   * - ``muted``
     - Case ``muted``, transmit chain 3 silent for about 60 updates, and a
       duplicate load refused. Over outputs 2,180 to 2,299, after the chain
       is restored, the output power must be at least 20 dB below the input.
     - R9
   * - ``saturation``
     - Case ``saturated_stores``: three terms of transmit samples at
       -3 dBFS rms, loaded at ``DELTA`` = 31, updated at m = 6. P does not
       stay positive definite, and the u, k, P and weight stores each
       saturate (see Saturated stores). Only the ``saturated`` interrupt is
       enabled. In every update interval the case reads ``IRQ_STATUS`` at
       least 705 cycles after the boundary strobe, after the update's last
       store, and then clears bit 7, so each read shows whether that update
       saturated a store. Every output, every read and the final weights
       and covariance are compared with the model, and ``irq`` with each
       status read. The run fails unless bit 7 is read both set and clear.
     - saturated update stores

Runs of the three-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``designs/pimc_lanes3.json`` gives the derivative ten runs. The cases of
two lanes place their commands and updates on the grid of 24 samples, so the
derivative plays only the cases written for three lanes. The runs of its own
stimulus are those of two lanes, less the cases at their ends, with the
update grid, the latency and the command phases of three lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it plays and checks at three lanes
   * - ``registers``
     - As with two lanes. ``CORE_STATUS[8:4]`` counts modulo 9.
   * - ``interrupts``
     - As with two lanes, with commands written at phases 4 and 5 of the
       9-sample interval, and without the cases ``one_command`` and
       ``saturation``. Before each update event the run waits for a boundary
       that starts an update.
   * - ``core_reset``
     - As with two lanes: the late receive starts, each core reset alone in
       mid-traffic at both ``aclk`` alignments with the request held over it,
       the scan mode reset, the reset of one edge after a weight write and the
       first update after it. The other reset of one edge is sampled 33
       cycles after the sixth received strobe of an update. The case
       ``load_after_reset`` is left out.
   * - ``bus_reset``
     - As with two lanes: the bus resets of one and two edges with a
       response waiting, and the bus reset alone in mid-traffic with the read
       in the first cycle after it.
   * - ``workload``
     - Case ``converge_lanes3`` with the sample buses held between strobes
       and ``UPDATES`` read between case operations. It prints the three
       figures (36, 27 and 9).
   * - ``converge_lanes3``
     - Case ``converge_lanes3``: every output 27 cycles after its strobe and
       equal to the model's, and over outputs 1,360 to 1,599 the output
       power at least 40 dB below the input. The largest interval between
       two changes of ``UPDATES`` must be 9 received samples. Then the
       covariance reads across four rescales, as in ``converge``.
   * - ``long_run_lanes3``
     - Case ``long_run_lanes3``, twelve slots for 310 of its 332 updates, with
       weight words read between case operations and the covariance read at
       the end checked for Hermitian symmetry, as in ``long_run``.
   * - ``snapshot_load_lanes3``
     - Case ``snapshot_load_lanes3``: strobes every 36 cycles, a load whose
       command point is the snapshot of an update and rescales P to
       ``DELTA`` + 2, and the exponents, covariance and weights of the three
       slots read after the strobes stop.
   * - ``ranges_lanes3``
     - Settings beyond those of the three-lane cases. A first update from a
       core reset at ``DELTA`` = 22 with small transmit samples (E_k = 11)
       and a zero residual must give every chain of bank 1 exponent 1. With
       m = 12 and no transmit signal, one update must divide P(0, 0) by
       lambda alone, and the bench computes the stored value from the one
       before (``datapath.rst``, Covariance pass). Then all 64 dictionary
       entries hold terms, and two sweeps must complete and name one of
       them best.
   * - ``forgetting_lanes3``
     - Case ``forgetting_lanes3``: updates at m = 12 and then at m = 8, with
       every output compared with the model's. Each of the three loads takes
       its term from dictionary entry 50, the only live entry, so the sweep
       must pass over entries 0 to 49 and name entry 50 best. Slot 0 holds a
       term of chain 1 at delay 1, whose operand a is served by the history
       bypass (``frontend.rst``) whenever n - 1 is odd. The term table,
       ``BEST_DESC``, the exponents and the weights are read after the
       strobes stop, with the last transmit sample at an even number.

Saturated stores
~~~~~~~~~~~~~~~~

Each store of an update (u, k, P and the weights) rounds and saturates, and
``ev_saturated`` pulses when any of them clips. The model counts the clipped
values of each store, and the generator writes the counts into the case's
``.txt`` file:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - case
     - u
     - k
     - P
     - w
     - updates with a clip
   * - ``saturated_stores``
     - 3 (11)
     - 3 (11)
     - 17 (401)
     - 16 (620)
     - 18 of 21
   * - ``saturation``
     - 0
     - 0
     - 17 (291)
     - 11 (413)
     - 17 of 21

Each entry gives the updates in which the store clipped and, in brackets,
the values that it clipped (I and Q counted apart). The last update of each
case starts but does not complete before the strobes end.

The gain store needs the most. Below its top, E_k leaves the shift
Er + E_u - E_k + 1 at 20 - bitlen(Mu), and R * u_i is below
2^19 * 2^bitlen(Mu), so every k_i fits in 20 bits. k can therefore clip only
when E_k = clamp(Er + E_u + bitlen(Mu) - 19, -32, 31) is held at 31. Er is at
most 1 and bitlen(Mu) at most 19, so that needs Er = 1, E_u = 31 and
bitlen(Mu) = 19 together. Er = 1 needs alpha below 1, and with E_u = 31 the
term rne(B+, 10 - E_u) is B+ shifted left by 21, so B must be at most 0.
With P positive semidefinite, B follows phi^H P phi, which is far above 0
when u is that large. E_u = 31 also needs E_P + bU of at least 64, and A is
below 24 * 2^34, under 2^39, with twelve slots, so E_P must be 25 or more.
The gain therefore clips only when P, at an exponent near its top, is no
longer positive definite, which a ``DELTA`` near 31 brings about
(``model.rst``, Findings). In ``saturated_stores`` each of the three updates
that clip k has E_u = 31, alpha below 1 and E_P = 31. The covariance and
weight passes of those updates clip too, so ``irq`` cannot tell the gain
apart from them. The per-store count is checked by the model test
``test_saturation_by_store``, and the clipped gain values through the
weights and outputs that follow them.

Figures
-------

The ``workload`` run of each level prints three figures:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Measured as
   * - ``sample_interval_cycles``
     - the smallest interval between accepted strobes of either direction,
       printed only when every output of the case came and matched
   * - ``latency_cycles``
     - the largest distance from a receive strobe to its ``co_valid``
   * - ``update_interval_samples``
     - the largest number of accepted received samples between two changes
       of ``UPDATES``, which the bench reads between the case's operations

Building and running
--------------------

Build from the top of the repository with the RTL, the macro and clock gate
models and the bench::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
        -DPIMC_LANES=2 -DPIMC_DESIGN=pimc \
        --top-module pimc_tb rtl/*.v models/*.v tb/pimc_tb.sv \
        --Mdir build/bench/rtl -o sim

For the derivative, add ``rtl/levels/pimc_lanes3.v`` and set
``-DPIMC_LANES=3 -DPIMC_DESIGN=pimc_lanes3``.

Run it from the top of the repository, because the case files are found by
their paths from there::

    build/bench/rtl/sim +test=workload +period_ns=0.888889

The four-state simulator takes the same file list, defines and plusargs.

The sign-off command builds and plays every run of a level from its design
description. Run the two levels with::

    signoff run signoff/pimc.toml --only lock,design,bench
    signoff run signoff/pimc_lanes3.toml --only lock,design,bench

and add ``coverage,mutants`` for those checks. Each command writes its logs
to ``build/signoff/NAME/`` unless ``--out`` names another folder.

Unit testbenches
----------------

Six testbenches in ``tests/`` check single blocks of the RTL with stimulus
and expected values of their own. ``make unit-tests`` runs each of them in
the four-state simulator (seed 1, one thread) with only the RTL files and
models that its block needs, and CI runs the same target as its ``units``
step, right after the model tests. Each bench prints one line as it ends,
``unit: NAME PASS (N s)`` or ``unit: NAME FAIL ...`` with the failing lines
above it, and the target goes on to the next bench. It exits non-zero if any
bench failed.

A bench passes only when the simulator exits 0, its log holds the bench's own
closing line and no line of the log begins with ``FAIL``. A bench that does
not compile, stops early or runs longer than 300 s fails. Logs and file lists
are written to ``unit/`` under ``CHECKS_BUILD``, which is ``build/checks``
(``build/checks_lanes3`` with ``LEVEL=pimc_lanes3``).

====================  ============================================  ===========================
Testbench             Block under test                              Closing line of a pass
====================  ============================================  ===========================
``datapath_tb``       ``pimc_datapath``, with ``LANES`` from make   ``PASS datapath unit test``
``dp_gating_tb``      ``pimc_dp_slots`` and ``pimc_rls``            ``34 passed, 0 failed``
``front_basis_tb``    ``pimc_tx_capture`` and ``pimc_basis``        ``6342 passed, 0 failed``
``front_pairing_tb``  ``pimc_tx_capture``, ``pimc_basis`` and       ``1117587 passed, 0 failed``
                      ``pimc_rx_path``
``front_regs_tb``     ``pimc_regs`` and two ``pimc_reset_sync``     ``264 passed, 0 failed``
``front_select_tb``   ``pimc_select``                               ``618 passed, 0 failed``
====================  ============================================  ===========================

On the RTL of this repository with two lanes, ``make unit-tests`` passes all
six benches in 9 to 12 s on a machine shared with layout runs, of which
``datapath_tb`` takes 6 to 8 s. The counts in the table are from that run,
except that of ``front_regs_tb``, which comes from ``make unit-tests`` at
commit 708b408 (all six benches passed in 4 s).
The target also passes, with the same counts, with ``LEVEL=pimc_lanes3`` and
with ``SIM_SEED`` 2 and 3. Sign-off does not run the unit benches, so they
add nothing to its coverage figures.

Four benches reset clock-gated banks that hold data while their load
conditions are low, a cycle that the top-level bench cannot choose from the
ports. ``clock_gating.rst`` gives what each case checks and how each was
seen to fail.

* ``datapath_tb`` resets for one edge while lane 0 and its store unit hold
  work, and checks the valid flags and the updates that follow.
* ``front_select_tb`` resets in the middle of a window's score and checks
  every gated bank with a reset value after one edge.
* ``front_basis_tb`` resets with ``snap_req`` low and checks the lookup
  fields and the term table answer.
* ``dp_gating_tb`` (``tests/dp_gating_tb.v``, 34 checks) loads two slots and
  writes exponents, then holds the core reset and checks the descriptors
  and every exponent.

Resets, interrupt copy and pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``front_regs_tb`` records the readies, the response valids and ``irq`` at
every ``aclk`` edge and compares them with the edges of ``interface.rst``:

* Bus resets of two, three and five ``aclk`` edges, with no request, a read of
  ``PAIRING`` or ``ID``, or a write of ``PAIRING`` presented in the first
  cycle after the release. The readies must be low from G + 2 through F + 2
  and high at F + 3, where the request must be accepted, and it must be
  answered.
* Bus resets of two, three and five edges with a write and a read response
  pending, and a read of ``ID`` or a write of ``PAIRING`` presented in the
  first cycle after the release. Both valids must fall with ``aresetn`` and
  stay low from G until the new request is answered, and the request must be
  accepted at F + 3.
* A bus reset sampled low at one ``aclk`` edge only is forbidden input and
  fails the bench.
* Core resets of 1, 2 and 5 ``clk`` edges, with C at an ``aclk`` edge and
  between two, and a read or a write presented at the first ``aclk`` edge
  after C + 3. The readies must be low at every ``aclk`` edge A with
  C + 3 < A <= E + 3, fall after the first ``aclk`` edge at or after C + 2
  and rise after the first at or after E + 2. The request must be accepted
  at the first edge with its ready high and carried out.
* The interrupt copy of all eight bits. A second event comes 0 to 5 cycles
  after the copy edge A1 of a first one, while a write that clears the bit
  completes at A1. The bit must stay set when the second event is in cycle
  A1, and be set again at its own copy edge otherwise. Two events before one
  copy edge must set the bit once, and one write must clear them.

``front_pairing_tb`` starts the receive stream 36 k + 10 cycles after the
transmit stream (k = 0 to 4), both strobing every 36 cycles, and holds
``PAIRING.offset`` 0 to 7 for 14 received samples each. Offset 2 must pair
all of them and every other offset none. At offset 2 a dropped receive
strobe then realigns the late stream: no sample before it may be unpaired
but those of negative transmit numbers, at most ``PAIRING.offset`` + 2
after it, and every later one must be paired. ``PAIR_ERRORS`` must count
the unpaired samples.

The model tests (``make model-test``, 29 tests, which pass in about 33 s)
play the same late starts in the reference model.
``test_s3_late_start_offsets`` requires that offset 2 alone pairs, each
sample with the transmit strobe 82 cycles before it, and
``test_s3_late_start_realign`` requires the same bounds as the bench around
a dropped receive strobe.

Three-lane update
~~~~~~~~~~~~~~~~~

``make unit-datapath_tb LEVEL=pimc_lanes3`` (CI's ``units_lanes3`` step)
checks the three-lane schedule of ``datapath.rst`` from the outside of the
sequencer's arithmetic. It compares every P pass with the held-row rule and
the arithmetic of the specification (817 passes, no entry wrong), fails an
update that still runs at the boundary that should complete it, a last
store at or after edge P + 36 N, and a write queue above its depth, and
prints the launches of the longest update against the lanes' windows (last
store at P + 310, 14 cycles before P + 324). Its three-lane cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - What is checked
   * - folded load of each of the 12 slot positions, E_P written two below
       delta first
     - the bench forms the rescaled and reseeded P from the memories as the
       load is taken and compares all 144 entries after the u pass, then E_P
       and the MP length (19 folded loads checked in the run)
   * - held row from the rounded diagonal: p = 2^19 - 2 with a shift of
       two, and p = 2^19 - 1 with a shift of one to E_P = 31
     - the row is held, where the raw diagonal against the old exponent's
       threshold (2^19) is not
   * - core reset in the u pass of a folded load
     - the fold flag, slots, updates and status reset, and updates resume
   * - load at a boundary with updates off, and at one with a pairing error
     - the load rescales alone through the store units, checked entry by
       entry, and folds nothing
   * - loads at two consecutive boundaries, updates every 9 samples
     - both loads fold, and every pass checks
   * - covariance read of the bus window during the folded load
     - it returns the entry before or after its rounding (before, in the run)
   * - weights read during the weight pass
     - it is answered after the pass has written its last word, with the
       word's value then
   * - reciprocal of fixed length on an instance of its own, 407 operands,
       among them D24 = 2^23 after a carry and D24 = 2^24 - 1
     - R and Er against the specification's arithmetic, and 29 cycles from
       start to result for every operand

The plan's example of a held row, p = 2^18 - 1 with a shift of one, cannot
arise. A load rescales only when E_P <= D, and it rescales to E_s = D + 2,
so the shift is at least two, except where E_s is clamped at 31. A shift of
two from E_P = D and a shift of one at the clamp are the two cases in which
a rounded diagonal can reach delta while the raw one cannot, and the bench
checks both.

Each of these checks was seen to fail once, on a copy of the repository:
the read-side rounding truncating instead of rounding ("P(2,1) after the
folded load is ...9fffeb, expected ...afffec"), the held test reading the
raw diagonal (the P pass check fails at update 559), the normalizer's bit
length one short ("reciprocal of B 2ce3568704a at E_u 5, m 12: ... Er -11
..., expected ... -12"), and a grid of 8 samples ("update of the boundary at
edge 9675 still running at the boundary 289 cycles later").

``make unit-NAME`` runs one bench (``make unit-front_regs_tb``).
``RTL_FILES`` selects other sources and ``UNIT_BENCH_DIR`` another folder of
benches, so that you can point a bench at a changed copy of the RTL.

Results
-------

On the RTL of this repository every run of both levels ends in ``BENCH
PASS``, in the Verilator build of Building and running and in the four-state
simulator (seed 1). With two lanes the ``workload`` run prints an interval
of 36 cycles, a latency of 34 cycles and an update interval of 24 samples.
The ``converge`` run reaches -54.0 dB against its 40 dB bar and the
``muted`` run -30.2 dB against its 20 dB bar. The ``saturation`` run
compares 21 ``IRQ_STATUS`` reads with ``irq``, 18 of them with bit 7 set.
Sign-off allows twelve runs, and the bench has twelve. The first eleven
take about 14 s together in Verilator on a machine shared with layout runs,
and the ``saturation`` run 0.5 s.

The derivative's ``workload`` run prints an interval of 36 cycles, a latency
of 27 cycles and an update interval of 9 samples, measured over 170 updates
of ``converge_lanes3``. ``converge_lanes3`` reaches a residual of -57.3 dB
over outputs 1,360 to 1,599, and in ``ranges_lanes3`` P(0, 0) goes from
67,577 at E_P = 8 to 135,187 at E_P = 7 in the update at m = 12, as
computed. In ``forgetting_lanes3`` every one of the 1,001 outputs equals the
model's, and the model gives the last 160 a residual of -61.0 dB after 60
updates started at m = 12 and 45 at m = 8. Its ten runs take about 9 s
together in Verilator.

Each of these checks was seen to fail once, on a copy of the repository:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - last digit of output 400 of ``saturated_stores.co.hex`` changed
     - ``saturation`` fails: "output 400 is 8000...8000, expected
       8000...8001"
   * - bit 7 cleared in the expected data of the first status read with it
       set (bus record 23)
     - ``saturation`` fails: "bus record 23: 001c reads 000000b8, expected
       00000038 under mask ffffffff"
   * - ``irq`` of ``pimc_regs_bus.v`` formed from status bits 6 to 0 only
     - ``saturation`` fails at every later status read: "bus record 23: irq
       is 0 with IRQ_STATUS b8 and IRQ_ENABLE 80"
   * - ``PIMC_LANES`` left out of ``designs/pimc_lanes3.json``
     - the bench check stops: "the bench does not build: %Error:
       tb/pimc_tb.sv:10:28: Define or directive not defined:
       ``'`PIMC_LANES'``"
   * - ``converge`` started at three lanes
     - refused: "test 'converge' is not written for LANES = 3"
   * - the three-lane ``workload`` run given case ``workload``
     - refused: "case workload is not written for LANES = 3"
   * - m = 11 in the bench's computation of the update at m = 12
     - ``ranges_lanes3`` fails: "P(0, 0) after a silent update at m = 11 is
       261560, expected 261624"
   * - ``lambda_m[3]`` held at 0, ``remaining[40]`` held at 1, or bit 1 of
       chain 1's quadrature sample held at 0 in the history bypass (mutants
       of the derivative's draw)
     - ``forgetting_lanes3`` fails, with ``lambda_m[3]`` at 0: "output 80
       is 013b...0319, expected 013b...0318"

Coverage over all runs, as the sign-off command measured it in the recording
runs ``release-8279038`` and ``signoff3-b1b9160``, is 99.7% of lines (2,554
of 2,561) and 98.9% of branches (1,068 of 1,080) with two lanes, and 98.7%
of lines (2,622 of 2,657) and 97.4% of branches (1,091 of 1,120) for the
derivative. Both runs predate the present bus side and reset synchronizers,
and the figures have not been measured again. Among the derivative's points
that its runs do not reach are the serial scaling of the reciprocal, which
a reciprocal of fixed length never enters, and the clamp of a folded load's
shift at 21 and its reseed value of 2^19 - 1 for delta at 2^31, which no run
and no unit testbench case reaches. With two lanes these points are not reached:

* the ``else`` arms of ``bus_mapped`` in ``pimc_dp_covq.v`` and
  ``pimc_dp_wmem.v``, because the bus side answers an unmapped window word
  with SLVERR and never passes it to the core,
* the read answer with ``core_err`` in ``pimc_regs_bus.v``, which only a
  command write sets,
* both clamps of ``lambda_m`` in ``pimc_rls.v``, because the ``CONTROL``
  field is clamped to 6 to 12 when it is written,
* the ``else`` of the exponent write index in ``pimc_rls.v``, because the bus
  side drops writes to index 11 and leaves 12 to 15 unmapped,
* the chain number test in the launch of ``pimc_rls.v``, a shift above 44 in
  ``pimc_dp_store.v``, and both weight buffers writing at once in
  ``pimc_dp_wmem.v``. No run reaches these, and no argument is given here
  that no input can.

Coding for the mutant check
---------------------------

The sign-off command draws its mutants from the RTL as Yosys reads it
(``read_slang``, then ``proc``, ``opt``, ``pmuxtree`` and ``bwmuxmap``),
writes that design back as Verilog and runs the testbench on it in
Verilator. A part-select write at a variable offset, such as
``field[6*index +: 6] = value``, comes out of that path as a read of a
shifted vector at a negative variable offset (``x[$signed(-offset) +: N]``),
which lies partly outside the vector. Verilator 5.046 evaluates such a
select wrongly. With ``value`` = ``48'h0123456789ab`` it gives
``96'h000000000000000001234567`` for ``value[-48 +: 96]``, where the
language gives the value in the upper half and unknown bits below it. The
unmutated design then failed the testbench on the mutant build, while the
RTL and both netlists passed.

The RTL therefore writes a field at a variable index as a loop over the
constant field positions, each guarded by a comparison of the index with
the position. The function is the same, and synthesis builds the same
decoder. Reads at a variable offset come out in range and need no such
form.

Mutants
-------

The sign-off command's mutant check runs every run on each mutant. Like the
coverage figures, the counts below come from runs that predate the present
bus side and reset synchronizers. On the frozen RTL it catches 28 of the 30
mutants drawn over all modules and 17 of the 20 drawn in control logic. Four
survivors of an earlier draw led to the one-edge resets of the
``core_reset`` run and to the covariance reads during a rescale in the
``converge`` run. These five survived, and have no test:

* Bit 23 of the reset value of the basis generator's token pipe. The bit is
  the term number of a token whose valid bit stays 0, and the term field is
  read only where that bit is set, so no output can change.
* The pass side ignored when the weight memory picks its bus port. The bus
  port is used only in the read and write states of a bus access, which
  start only when no weight pass runs or waits, and a pass cannot start
  until the bus side is idle, so no output can change.
* The address register of a core request loaded at every ``aclk`` edge. The
  core reads that address only at the edge after the bus side raises the
  request, when it still holds the right value, so no output can change.
* One bit of the injection group counter of the updater inverted. Every row
  of u is still normalized once, and the extra groups write zero to unused
  rows, so the only effect is that the rest of each update runs two cycles
  later. The specification bounds that schedule but does not fix it, and a
  test of it would pin this RTL's own timing.
* Bit 18 of the sample number that a realignment opens with, held at 0.
  Only a realignment after 2^18 transmit samples shows it, which takes
  about 9.4 million ``clk`` cycles, far beyond the run time budget.

The gated RTL of release 1.1 draws other mutants. In its recording run
``signoff-e1609d2`` the check caught 26 of 30 and 18 of 20 (the limits are
26 and 14), and six survived. Four are those above (the token pipe bit, the
weight memory's port choice, the core request's address register and the
injection group counter). The other two are new to the draw:

* The enable of lane 1's first multiplier bank held at 1 (``u_m1_gate``).
  The bank then loads in every cycle, and its registers are read only with
  their valid flag, so no port can change. The top-level testbench sees only
  the ports. ``datapath_tb`` now checks that every gated bank of the lanes
  and store units keeps its value at each edge whose enable was low, and a
  copy of the RTL with this mutant fails it (``clock_gating.rst``).
* The updater's ``ALPHA_WAIT`` state leaving for ``RECIP`` whether or not the
  alpha sum has arrived (``rtl/pimc_rls.v``, the ``alpha_seen`` condition).
  No run shows a difference at the ports. Why it survives was not worked
  out, and it has no test. It is listed as open.

With the covariance queue as released in 1.2, the two-lane check catches
26 of 30 and 18 of 20, and its six survivors are those of the release 1.1
draw above.

The derivative draws its own mutants, under ``u_pimc``. On the RTL of
release 1.4 (recording runs ``signoff3-f6e0319`` and ``signoff3-b1b9160``,
the same survivors in both) the check catches 26 of 30,
which meets the bar of 26, and 14 of 20 in control logic, which meets the
bar of 14. Release 1.3's RTL gave 26 of 30 and 15 of 20. The prover cannot
run on either level (it does not model the memories), so no survivor is
replaced. The ``ranges_lanes3`` run catches one mutant that
survived the other runs, bit 5 of the residual maximum inverted in its bit
length: with E_k = 11 and a zero residual, chain 3 of bank 1 reads exponent
3 instead of 1. The ``forgetting_lanes3`` run catches three more, each first
at an output that differs from the model's:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Mutant
     - First failure in ``forgetting_lanes3``
   * - bit 1 of chain 1's quadrature sample held at 0 in the history
       bypass of ``pimc_tx_capture.v``
     - output 102 (the term of slot 0 with n - 1 odd)
   * - ``remaining[40]`` held at 1 where the scanner of ``pimc_select.v``
       picks its lowest entry
     - output 80, the first output that a weight changes, because the
       sweeps name entry 40 instead of entry 50
   * - bit 3 of the registered ``lambda_m`` held at 0
     - output 80, in the first update at m = 12

The four that survive in the draw over all modules are those of release
1.3:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Mutant
     - Why no run catches it
   * - the test enable of a lane's clock gate held at 0
     - it acts only with ``scan_en`` high. In functional mode the pin is 0
       anyway, so no functional test can tell it apart. The scan shift
       simulation of the own checks drives ``scan_en``, on the netlist and
       not in the mutant check.
   * - address bit 2 of the weight memory inverted
     - every access, from the core and the bus, sees the same swapped
       words, so no test can tell it apart.
   * - ``phase == U_WAIT`` held at 0 in the load of u row 5
     - with three lanes row 5 is in the second of four groups of rows. Its
       sum arrives a few cycles after the group's last launch, while the
       two later groups still have 24 launches to make, so it always
       arrives before ``U_WAIT`` and no test can tell it apart.
   * - the sticky bit of a right shift in lane 0's store unit inverted
     - it changes only a product that is an exact tie at its rounding
       point. A test could show it, but no case of the bench meets such a
       tie, and none was built. It is listed as open.

Six survive in control logic:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Mutant
     - Why no run catches it
   * - the ``PREPARE`` term of the updater's maximum gate held at 0
     - the maxima are cleared in ``PREPARE``. Its first cycle follows the
       cycle in which the last k store arrives, so ``store_arrived`` opens
       the gate in that cycle anyway, and no test can tell it apart.
   * - the valid of lane 0's result held at 1 where the u sums' magnitudes
       are taken
     - a lane's result registers hold their last value between results, so
       the mutant only takes the magnitude of the last u sum again until the
       next operation of another kind (alpha, at the latest) changes the
       result's kind, and the maximum does not change. No test can tell it
       apart.
   * - ``core_busy`` held at 0 in the bus side's idle test of
       ``pimc_regs_core.v``
     - not worked out. Listed as open.
   * - the ``clear`` term of ``accept`` in ``pimc_select.v``
     - not worked out. Listed as open.
   * - a comparison with ``KIND_U`` in the logic of the folded load's
       write-back address
     - not traced to the lane and macro that it changes. A copy of the RTL
       in which every write-back address takes the other constant fails the
       bench (``snapshot_load_lanes3``, bus record 91, the covariance read
       after the update) and the unit testbench's folded-load check. Only
       ``snapshot_load_lanes3`` folds a load in the bench, with three slots
       in use, so the write-back of a lane into a macro that its entries
       never reach there is seen by the unit testbench alone, which the
       mutant check does not run. Listed as open.
   * - the position test of the new entry in macro 1's covariance queue
       held at 1
     - not traced to the entry that it changes. An entry above the queue's
       fill takes the new value harmlessly. Listed as open.

What is not covered
-------------------

* Three-lane mutants that survive. The derivative's own draw catches 26 of
  30 and 14 of 20 in control logic, each at its bar exactly. The tie of lane
  0's store unit has no test, and four control survivors were not worked
  out. See Mutants.
* The phase of ``sweep_done`` and ``saturated``. The runs check that each
  raises ``irq``, but cannot place the event on a chosen ``aclk`` phase. The
  ``saturated`` event is checked once per update interval, not per store,
  and the gain clips only in updates in which P and the weights clip too.
* Two-lane cases at three lanes. The derivative plays only its four cases
  and the runs of the bench's own stimulus.
* Long runs at the RTL level. ``long_run`` covers 113 updates and ``muted``
  about 60 silent updates. The runs of 5,000 and 2,000 updates of findings
  R8 and R9 are model tests only.
* Outcomes that the specification leaves free: a bus write to a weight or
  exponent word during an update, and whether a write cut by a reset changed
  a memory word. The bench only checks that the design goes on correctly.
* ``co_sample`` between ``co_valid`` pulses and ``s_axi_rdata`` while
  ``s_axi_rvalid`` is low, whose values the specification does not give.
* The wait of a window access for a free memory cycle is checked only for
  completion within the watchdog, not for its length.
* Scan mode and the scan chains, which have their own simulation.
