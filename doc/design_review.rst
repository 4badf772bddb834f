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
     - ``pairing``: 36/37 patterns with independent phases, dropped strobes,
       transmit stopped before the receive side.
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
     - Phase enable in the core for bus strobes, sticky levels cleared by the
       bus side for core events.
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
