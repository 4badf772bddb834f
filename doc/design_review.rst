Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and got only the requirements and the plan. Each review worked concrete
cases through the plan and reported the faults it could show. The plan carries
every fix below. The last column names the test case (in ``tests/cases``, run
by the testbench as described in ``verification.rst``) or the run that covers
the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A two-deep term buffer swapped a fixed time after the transmit strobe
       works for one delay only. With 36-cycle strobes, a swap 48 cycles after
       the strobe makes current a vector that holds terms 0 and 1 of the next
       sample, and a swap at 45 cycles or less comes before term 11 is written.
     - Fixed generator schedule (one read a cycle, three cycles a term),
       vectors tagged with their transmit number, three buffers.
     - ``one_chain``: strobes 36 apart, every term reading three operands
       from one chain, bit-exact against the model.
   * - R2
     - serious
     - At 30.72 MSPS two strobe generators give gaps of 36 or 37 cycles at
       different phases. Pairing by cycle then takes the vector of sample
       m - 1 for about half the received samples.
     - Received samples are paired with transmit samples by number, with a
       programmable offset. A missing vector leaves the sample uncancelled and
       flags a pairing error.
     - ``pairing``: 36/37 patterns with independent phases, dropped strobes
       that realign the numbering (S3), transmit stopped before the receive
       side. ``test_s3_regular_streams`` in ``tests/test_model.py`` checks
       that 36/37 gaps never realign.
   * - R3
     - serious
     - After a reset the weight SRAM holds stale or unknown words. A loaded
       slot is unmasked with that weight, so the first output is unknown and
       the error survives the bank swap.
     - A load writes zero to the slot's word in both banks before unmasking.
     - ``load_after_reset``: a load straight after reset, first outputs
       compared bit-exact.
   * - R4
     - serious
     - A load that lands during an update has its reseeded row of P
       overwritten by the update's P pass, so the slot never adapts, and the
       slot trains on the old candidate's term for up to two samples.
     - Slot commands act only between updates. The slot stays masked until
       the first vector built from its descriptor is paired.
     - ``commands``: load and free written at every phase of the update
       interval.
   * - R5
     - serious
     - Lanes that compute sum(w phi) with the update w += k conj(e) drive the
       imaginary part of the error up by (1 + g) each update, so the loop
       diverges.
     - One convention: y = sum(w phi), update w += conj(k) e.
     - Model test of convergence on a synthetic PIM channel, and
       ``converge`` in the testbench.
   * - R6
     - serious
     - Across the 2:1 clock crossing a bus strobe is seen by two ``clk``
       edges (a load runs twice), and half of the one-cycle core events are
       missed by ``aclk`` (the interrupt is lost).
     - Phase enable in the core for bus strobes. Core events are held in the
       core until the next ``aclk`` edge, where the bus side copies them.
     - ``one_command``: one command write gives one load, and every event
       raises the interrupt.
   * - R7
     - serious
     - With one exponent per chain shared by two weight banks, a bank swap
       during a sample's tail shifts the old bank's sum by the new exponent,
       so the output error doubles.
     - Each bank keeps its own four exponents.
     - ``exponent_step``: the weight exponents step at every swap, outputs
       bit-exact.
   * - R8
     - serious
     - A full 144-entry P update rounds (i, j) and (j, i) apart. The
       anti-Hermitian part grows by 1/lambda each update and reaches the size
       of P after about 840 updates at m = 6, so alpha stops being real.
     - Symmetric P update: i <= j computed once, conjugate mirrored, real
       diagonal.
     - Model test of 5,000 updates at m = 6 with the symmetry asserted, and
       ``long_run`` in the testbench.
   * - R9
     - serious
     - A term left unexcited has its diagonal of P divided by lambda every
       update. The shared exponent rises and the other entries round to zero
       within about 880 updates. With all transmit silent the exponent
       overflows.
     - A diagonal entry at the reseed value is not divided by lambda, nor is
       any off-diagonal entry of a row whose stored diagonal has reached
       delta. Duplicate descriptors are never loaded. Exponents saturate.
     - ``muted``: one chain silent for about 60 updates and restored, and a
       duplicate load refused. The model test runs the muted chain for 2,000
       updates, and the datapath unit testbench holds two slots silent for
       400 updates and checks every off-diagonal store against the held
       rows.
   * - R10
     - serious
     - A descriptor can reach age d + oc = 142, but the history holds 128
       samples, so the read returns a newer sample. An age-127 read also met
       the write of the next sample in the same cycle.
     - Age-0 operands from the capture register, reads between one write and
       the next, descriptors older than 127 never scored or loaded.
     - ``ages``: descriptors of ages 126 and 127 in use, and 128 refused.
   * - R11
     - minor
     - The sign-off port-register rule (30 ps of the mean on ASAP7) is tighter
       than the 80 ps skew cap, so a tree within the cap can still fail at the
       sample ports.
     - Sample port registers within 30 ps of their mean at both corners.
     - ``scripts/report_clocks.tcl`` on the routed database, and the clocks
       check of sign-off.
   * - R12
     - minor
     - The macros' M4 supply stripes run parallel to M8, so M8 straps alone
       reach few or none of them.
     - M5 straps within each macro's outline, joined to M8 above it.
     - The macros and grid checks of sign-off, and
       ``scripts/check_floorplan.tcl`` (supply pins connected).
   * - R13
     - minor
     - A pass learns its new maximum only after its last store, so
       renormalizing within the pass saturates entries.
     - Each pass stores at an exponent chosen from the previous pass's
       maximum, with one guard bit.
     - ``exponent_step`` and ``converge``, bit-exact against the model.
   * - R14
     - minor
     - A change of W or of a dictionary entry during a sweep makes scores
       incomparable, and a load before any sweep loads an index left by reset.
     - Such writes restart the sweep, the best descriptor is kept by value,
       and a load with no completed sweep is refused.
     - ``restarts``: W and dictionary writes mid-sweep, and a load straight
       after reset.

Second review
-------------

A second review of the plan and the requirements, made by reading only,
reported six more cases. Each was checked on the design as it stood with the
test named in the last column, and fixed at its cause where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 14 47

   * - Id
     - Failing case
     - Outcome
     - Fix and covering test
   * - S1
     - Two slots of a muted chain sit at delta with P(i, j) = -delta / 2. If
       the entry between them were still divided by lambda, it would pass
       -delta after 45 updates at m = 6, and when both come back with one
       term phi^H P phi would be negative and the weights would diverge.
     - already handled
     - The held rows of finding R9 leave every off-diagonal entry of a row
       whose diagonal has reached delta undivided, so P(i, j) stays at
       -delta / 2. A diagonal left undivided always lies in a held row.
       ``test_s1_muted_pair_held`` and ``test_s1_diagonal_test_implies_held``
       in ``tests/test_model.py``, and the datapath unit testbench, which
       holds two slots silent for 400 updates.
   * - S2
     - Exponents taken from the previous pass clip the gain when the terms
       grow 8 times from one snapshot to the next, the first weight pass
       after a reset, and the reseed of a load after P has converged far
       below delta, whose mantissa does not fit at E_P.
     - fixed
     - u, k and the weights already take their exponents from their own
       pass (``test_s2_amplitude_steps``). The reseed clipped delta to
       2^19 - 1, delta / 128 in ``test_s2_reseed_after_convergence``: a load
       now first rescales every used entry to E_P = D + 2 through the store
       path of the covariance pass. The u exponent also lacked a guard bit,
       so a sum just below a power of two saturated (``test_s2_u_guard_bit``),
       and now keeps one. The datapath unit testbench checks every stored
       entry after three rescales, and the ``reseed`` case of the
       ``converge`` run reads P back after one.
   * - S3
     - Transmit pauses for 1,000 sample periods while receive runs on. The
       receive numbers then run about 1,000 ahead, every later sample names a
       vector that never comes, and cancellation stays off until a core
       reset, which frees every slot. A receive pause does the same the other
       way, and one early transmit strobe that is dropped with its sample
       shifts the pairing by one sample for good.
     - fixed
     - A dropped strobe of either direction, or an accepted strobe 38 or
       more cycles after the previous one of its direction, arms a
       realignment. At the next transmit strobe the receive numbering starts
       again from the transmit numbering, vectors from before it are
       withheld, and slots, weights and P are kept. Pairing resumes within
       offset + 2 samples. ``PairingTests`` in
       ``tests/test_model.py`` (pairing never resumed on the old design) and
       ``tests/front_pairing_tb.v`` (301 of 301 samples unpaired after each
       break on the old RTL, at most 4 now). The ``pairing`` case has two
       more pairing errors at each of its six dropped strobes, and the
       ``realign`` case of the same run pauses and drops each stream.
   * - S4
     - Each reset was asserted asynchronously into flops with synchronous
       reset. Around an ``aclk`` edge, the bus data flops can take the reset
       while the request flop misses it, and the core then carries out a
       request with cleared data, for example a zero pairing offset, although
       a bus reset alone must leave cancellation alone. RTL simulation and
       static timing both miss it.
     - fixed
     - Both synchronizers now pass assertion as well as release through all
       their flops (three for ``rst_n``, two for ``aresetn``) without an
       asynchronous clear, so every flop of a domain takes the reset at one
       timed edge. In functional mode static timing now checks the reset
       from the synchronizer to every flop as a data path.
       ``core_reset`` and ``bus_reset`` check the new assertion edges.
   * - S5
     - The score ``|sum conj(psi) e|^2`` grows with the power of psi. With chain
       1 transmitting 6 dB below chain 0, a chain 1 term that removes 50% of
       the residual energy scores below an uncorrelated chain 0 term that
       removes 2%, so a load takes the chain 0 term.
     - fixed
     - The unit also sums ``|psi|^2`` over the window and ranks V / E, compared
       exactly by cross-multiplication on its multiplier. A window whose psi
       were all zero ranks lowest. ``BEST_ENERGY`` (0x040) reads the best
       window's energy. ``test_s5_power_normalized`` in
       ``tests/test_model.py`` (failed on the old rule, the chain 0 term won)
       the unequal-power sweep of ``tests/front_select_tb.v``, and the
       ``ranking`` and ``score_range`` cases of the ``terms`` run.
   * - S6
     - Thirty-six history reads a sample leave no free cycle between the
       writes of consecutive samples, so a read can meet the write of the
       same word, which a behavioral memory hides.
     - already handled
     - The write of sample n - 1 shares only the first read cycle of the build
       of sample n, and a read of the word being written is served from the
       capture registers (finding R10). The register-file model now reports an
       error and returns unknown data when one word is read and written in
       one cycle. Every run passes with it; with the bypass
       removed from the RTL, four runs stop on it.

Review at the frozen outline
----------------------------

A reading of the routed design at the frozen outline (its run records, documents, flow and scripts,
and the layout picture) reported six findings, F1 to F6. Nothing was run to find them. Each was
checked with the test or run in the last column, and fixed at its cause where that showed a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 34 14 47

   * - Id
     - Failing case
     - Outcome
     - Fix and covering test
   * - F1
     - About 11 reads past the end of a vector were said to remain in the
       RTL, so the equivalence reference held unknowns and the job took them
       as any value. A fault behind such a read would pass equivalence, and
       the bench too unless the unknown reached a checked output.
     - fixed
     - Synthesis of every committed RTL state gives no warning of such a read;
       the 11 reads belonged to a state before the RTL was committed. One read
       still left an unknown in the reference without a warning: a load or
       free command that names slot 12 to 15 read ``slot_used`` past its end
       in ``pimc_dp_slots.v``, a value that ``slot_valid`` then discards. It
       now reads a table widened to the index range, and the synthesized
       netlist is the same file as before. The other indexes that can pass
       their data were already coded within range; ``runs/equivalence.rst``
       lists each with the values that overrun and whether operation reaches
       them. The equivalence job now takes the reference's unknowns as free
       and proves the placed netlist equal in 35 s (run ``equiv-28b0d3db``).
       A reference with the unguarded read ended with no answer after 22
       minutes under the same job.
   * - F2
     - No top-level case saturated an update store, so no output after a
       saturated weight, gain or covariance store was compared with the model.
     - partly handled
     - The ``saturation`` case of the ``interrupts`` run already clipped P in
       17 updates and the weights in 11, compared bit for bit, but never u or
       k. The model now counts the clipped values of each store, and the new
       ``saturated_stores`` case, played by the ``saturation`` run, clips u
       and k in 3 updates, P in 17 and the weights in 16. Every output, the
       final weights and P are compared with the model, and the ``saturated``
       bit and ``irq`` are checked after every update. The gain clips only
       once P is no longer positive definite at an exponent of 25 or more,
       which needs a ``DELTA`` near 31 (``verification.rst``, Saturated
       stores). The RTL passes unchanged.
   * - F3
     - The memory path report stopped at the first register after each
       macro, so the read data's way through the central network to the
       lanes, where the floorplan puts the long wires, went unmeasured.
     - fixed
     - ``scripts/report_memory_paths.tcl`` now follows each group's read
       data register by register to the lane operand registers, or to the
       selection unit's candidate register for the dictionary, and gives each
       stage's endpoints, worst slack and longest routed net. Every stage of
       every group has positive slack at both corners. The longest network
       wires are the last nets into lane 0's operands (125.8 um for the terms,
       81.5 um for weights and covariance), and the tightest stage lies inside
       the basis multipliers (16.8 ps at the slow corner). ``runs/memory-paths.rst``.
   * - F4
     - Five unit testbenches that several findings name as their cover were
       run by no make target and no CI step.
     - fixed
     - ``make unit-tests`` runs all five, prints each verdict and fails on a
       simulator error, a time-out, a ``FAIL`` line or a missing closing line.
       CI runs it as its ``units`` step (about 4 s). All five pass on the
       current RTL, at two and three lanes (``verification.rst``, Unit
       testbenches).
   * - F5
     - Timing repair took the clock inverters (CKINVDCx16, CKINVDCx20) as
       data cells. Five sat on data nets of the layout at the frozen outline,
       and on an earlier one two lay on a scan shift path.
     - fixed
     - A bar on cells lasts only for the session that sets it, so every stage
       that repairs now sources ``flow/repair_cells.tcl``, which bars the
       clock inverters and the weak cells of ``DONT_USE_CELLS``; the clock
       tree stage does so only once the tree is built. The trees use BUFx4,
       BUFx8 and BUFx12 alone. The weak cells had the same gap: 7,827 logic
       cells of ``*xp*`` masters were in that layout, and none are now.
       ``scripts/report_cells.tcl`` walks both trees from their ports and
       fails on a clock inverter with a pin on any other net. It failed on
       the old layout (5 found) and passes on the new one.
       ``runs/clock-cells.rst``.
   * - F6
     - The clock trunks, which run from the pins at the middle of the south
       edge to macro pins at the die's edges, had the default spacing below
       the upper half of their levels.
     - fixed
     - Every trunk net (a clock net whose loads are all buffers, inverters or
       clock gates) gets the rule ``CLOCK_TRUNK`` after the tree is built:
       double spacing on M5 to M7 and the default width. Double width is not
       in ASAP7's width tables for M5 to M7, and the router draws such a rule
       as default wires. 214 nets carry the rule. Insertion delay, skew,
       setup, hold and detailed routing meet their limits; global route
       leaves two edges one track over the adjusted capacity, with free
       tracks, which detailed routing closes. ``runs/clock-ndr.rst``.

Review of the power and drop change
-----------------------------------

The change after release 1.0.1 that gates register banks and reworks the grid was reviewed
against the requirements and the plan before it was made. The review reported four findings,
P1 to P4. Each is covered by the test or run in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - A gated bank whose enable is only its load condition gets no clock
       edge while ``rst_n`` is held in mid-traffic, so its synchronous reset
       never happens: slots stay loaded, and the next sample is cancelled
       with the old weights.
     - Every enable of a bank that holds a register with a reset value
       includes ``~rst_n``; the other banks hold no register with a reset
       value (``clock_gating.rst``, Rules for an enable).
     - The core and bus reset runs of the top-level testbench, and the reset
       cases of ``datapath_tb``, ``front_select_tb``, ``front_basis_tb`` and
       ``dp_gating_tb``, each seen to fail on a copy without its reset term
       (``clock_gating.rst``, How function is held). Five reset terms have
       no reset case; that page lists them.
   * - P2
     - serious
     - With all twelve terms on one chain, its history macro is read in
       every read cycle, so a drop judged at the workload's spread of terms
       understates the worst case at that macro.
     - The drop is judged on the new grid with the release 1.0 netlist, in
       which every macro is clocked in every cycle, as well as on the release
       1.1 layout.
     - Sign-off's ``power`` and ``ir`` checks: run ``grid-final`` (new grid,
       release 1.0 netlist, 1.11% on ``VDD`` and 0.71% on ``VSS``,
       ``runs/grid-drop.rst``), and the release run of 1.1
       (``runs/release.rst``).
   * - P3
     - moderate
     - The sign-off feeds the block at its whole M9 pin shapes, so the drop
       along the M9 straps between the chip's landings is counted in neither
       the block's share nor the chip's.
     - The integration notes give the landing pitch on each strap and the
       drop along M9 at that pitch, and the chip's share leaves it out.
     - The calculation from the V8 currents of run ``grid-final`` and the
       strap's resistance (``runs/grid-drop.rst``, Drop along the M9
       straps; ``integration.rst``, Supply drop).
   * - P4
     - moderate
     - Most of the power that gating the macro clocks would remove is the
       placeholder views' clock-pin power, so a total-power target would be
       met on invented power. The breakdown also left out 1.4 mW of leakage.
     - The power target is on the standard cells alone (clock, sequential
       and combinational power, a goal in ``signoff/pimc.toml``). The macro
       clocks are not gated in this release. The total is given with and
       without the macros' power, and leakage apart.
     - The sign-off's power figures by group on the release 1.1 layout
       (``integration.rst``, Power).

Review of the metal-only change plan
------------------------------------

The plan for release 1.2 (spare cells in the base layout, a metal-only change stage and its
rehearsal) was reviewed once against the requirements, the plan and the sign-off command's help
before the work began. It reported five findings, E1 to E5. Each is covered by the test or run in
the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - With islands only in the band between the macro rows, a site at the north core edge in the
       widest gap between macros (about x = 57, y = 166 um) lies 27.7 um from any island. That gap
       holds the bus interface under the bus pins, the only ``aclk`` logic, so no ``aclk`` spare
       is near it either.
     - Islands also stand in the gaps within both macro rows, and the six islands of the north gap
       under the bus pins hold ``aclk`` flops. Four islands stand in the 12 um channels between
       the history macros, away from the pin face, because no site outside a channel reaches its
       closed end (``metal_eco.rst``, Placement).
     - ``make check-spare-reach`` on the release 1.2 layout (worst 19.66 um), and
       ``make check-spare-reach-fault``, where the same check fails without ``spare_69``
       (1,009 sites beyond 20 um). Both run in CI on the placed design.
   * - E2
     - moderate
     - An edit list that only disconnects, connects and uses spares leaves a freed input of an
       existing cell open, which sign-off's structure check fails and which floats in silicon.
     - Tying a freed input to the island's tie net is an edit of its own, and the stage refuses a
       list that leaves any input open.
     - ``make eco-refusal``: the stage refuses ``eco/refused_open_input.edits`` (FLW-0964) and
       writes no database.
   * - E3
     - moderate
     - An ECO's detailed route on a routed block can stop with a pin access error on nets that
       the edits did not touch, and the plan named M1 for routing, where the flow routes signals
       on M2 to M7.
     - The stage also rips up any net that the router names, reports ``nets_rerouted``, and
       routes on M2 to M7 with the vias from M1 up.
     - The rehearsal (``runs/metal-eco.rst``): 16 nets rerouted, none named by the router, and
       sign-off's frozen check keeping the base layers.
   * - E4
     - moderate
     - A rehearsal on a quiet island with an ungated register near slack to spare passes while
       proving nothing: a real fix lands in the crowded central band, on a gated register near the
       worst slack, where 20 um detours through small spares cost tens of picoseconds.
     - The rehearsal takes the busiest island of the central band and a gated register within
       50 ps of the worst slack, with its data cone, a spare flop and the hold multiplexer.
     - The rehearsal's whole sign-off (``runs/metal-eco.rst``). Its first mapping missed setup by
       24.4 ps, which is the cost that the finding foresaw.
   * - E5
     - minor
     - The frozen check names cells only in its except list. A correct metal-only change moves
       and resizes no spare, so an except entry for spares matches nothing and fails, and would
       hide a real base-layer change.
     - No except entry. The ``spare_`` prefix serves only the project's own checks and reports.
     - Sign-off's frozen check on the rehearsal, with base layers, pins and outline kept
       (``signoff/pimc_eco.toml``).

Review of the three-lane derivative plan
----------------------------------------

The plan for release 1.3 (the three-lane derivative ``pimc_lanes3``) was reviewed once against the
requirements, the plan and the sign-off command's help before the work began. It reported five
findings, D1 to D5. D5 rested on a misreading and changed only the plan's wording. Each is covered
by the test or run in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - The update interval scales with the lanes' spare cycles, so three lanes must update every
       9 samples (24 x 24 / 60 = 9.6), not every 16, which the RTL's grid uses. A derivative that
       measures 16 would pass a goal of 16 and miss the requirement. At three lanes the P pass
       forms up to three covariance entries a cycle, each with its mirror in the same macro.
     - A locked goal of 9 samples. The grid interval and the covariance write queue are sized
       from the cycle budget at three lanes, with the two-lane netlist unchanged.
     - The datapath unit testbench measures the worst update at three lanes (a load and rescale
       at the snapshot, strobes 36 cycles apart). In release 1.3 its last store landed 515
       cycles after the snapshot, against 324 for a 9-sample grid, and the grid stayed 16. The
       schedule of release 1.4 (U1 to U3 below) stores last at P + 310, so the grid is 9, and the
       derivative's workload under sign-off prints ``update_interval_samples`` 9. The two-lane
       netlist is the same file as release 1.2's (MD5 1f4f12d3).
   * - D2
     - minor
     - The outline was overstated, and a tree built as the two-lane tree would reach about
       331 ps of the 350 ps limit on the taller die, with no tree change named.
     - Outline from the derivative's own synthesis (219.348 x 182.790 um). The tree is built for
       the reach: a trunk up the central column from strong buffers, and the clock gates beside
       their banks.
     - ``runs/lanes3-clock-tree.rst``: the stock tree reached 362.0 ps at global route. With SLVT
       buffers under a BUFx16f root and the gates moved to their banks, the routed tree has
       262.8 ps at SS and 165.8 ps at FF, with skew 28.6 and 20.6 ps (``make report-clocks
       LEVEL=pimc_lanes3``), and sign-off's clock check passes.
   * - D3
     - minor
     - Including the two-lane configuration brings its locked limits along, so the derivative
       would carry the 33,736 um2 die goal and a second ``cells`` value.
     - ``signoff/pimc_common.toml`` holds the shared settings and includes no limits. Each
       level's configuration includes it beside its own locked limits.
     - ``signoff validate`` passes on ``signoff/pimc.toml``, ``signoff/pimc_eco.toml`` and
       ``signoff/pimc_lanes3.toml``, and the derivative's whole sign-off judges its own die goal
       of 40,095 um2.
   * - D4
     - minor
     - The derivative's total power could be read from the two-lane figures, though a third
       lane and more frequent updates change the standard cells' share.
     - The total comes from the derivative's own workload, and the macro figures are marked as
       estimates.
     - Sign-off's power figures on the derivative's layout (``runs/lanes3-signoff.rst``).
   * - D5
     - none
     - The review took the 63,000 planned cells as the locked setting and found a ceiling of
       94,500 below the expected 98,500 cells. The locked ``cells`` is 126,000, and the size
       check allows 1.5 times it.
     - The plan's table gives the locked setting and the ratio plainly.
     - The size check of the derivative's sign-off passes.

Review of the three-lane update schedule
----------------------------------------

The plan for release 1.4 (the derivative's update in nine samples) was reviewed once against the
requirements, the plan and release 1.3's measurements before the work began. It reported three
findings, U1 to U3, and two conditions for the folded load to be exact: the held test reads the
rounded diagonal, and the write-back writes each entry once, without its mirror, because the u
pass reads both halves of P. Each finding is covered by the test or run in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - serious
     - Packing the 48 weight products over three lanes makes the pass slower. A weight buffer is
       held for about 20 cycles after its word's last product, so four buffers let at most four
       words into a 20-cycle window, and the last words spread into W8, storing last at about
       P + 334, after the boundary strobe at P + 324.
     - No packing. Each window launches whole words, two lane cycles a word.
     - ``make unit-datapath_tb LANES=3``: the longest update launches its weight words from
       P + 200 to P + 281 (W5 to W7) and stores last at P + 310 (``datapath.rst``, Interval and
       lane count).
   * - U2
     - serious
     - With N fixed at 9 and a last store after P + 323, the update still runs at the boundary,
       so the bank does not change while the model's does, and a pending rescale starts beside
       the draining pass and corrupts P.
     - N is the smallest grid whose boundary strobe follows the worst measured last store, stated
       with its margin in ``spec.rst`` in place of the rule of one frame to spare. N = 9 is set
       because the unit testbench measures P + 310.
     - The unit testbench fails an update that still runs at the boundary that should complete
       it (none in the run), and fails a last store at or after P + 36 N. The derivative's
       workload under sign-off gives ``update_interval_samples`` (``runs/lanes3-schedule.rst``).
   * - U3
     - minor
     - The plan put alpha at the end of W2 or in W3 and the pass in W4 to W6. With release 1.3's
       latencies alpha falls in W3 and the pass in W5 to W7, so the margin is about 14 cycles and
       the reciprocal must end within about 30 cycles.
     - The schedule and margin corrected, and the reciprocal bounded.
     - The same unit testbench run: alpha at P + 127 to P + 130 (W3), the reciprocal in 29
       cycles from its start to its result for every one of 407 operands, k in W4, margin 14
       cycles.
