Reference model
===============

The reference model is a bit-exact Python description of the canceller at the level of samples. You give it
the transmit strobes, the receive strobes and the bus operations of a run, each with its clock cycle, and it
returns every cancelled output in order, the data that every bus read must return, the counters and the
events. It is written from the specification alone (``spec.rst``, ``interface.rst``, ``frontend.rst`` and
``datapath.rst``) and is the source of the expected data in the test cases that the top-level testbench
plays. It needs Python 3 and nothing else.

Organization
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - ``model/arith.py``
     - ``rne``, ``sat``, complex helpers, sample packing, the basis term and the cancellation of one chain
   * - ``model/rls.py``
     - one pure function for each update step (u, alpha, reciprocal, k, covariance pass, weight pass) and
       ``UpdateEngine``, which holds P, the exponents and both weight banks. Each update record holds
       ``clips``, the count of clipped values of each store (``u``, ``k``, ``p``, ``w``), and
       ``saturated``, which is true exactly when one of them is not zero
   * - ``model/scoring.py``
     - the selection unit's accumulation, its score (e, S), the energy pair (g, F) and the ranking
   * - ``model/descriptor.py``
     - descriptor packing and operand ages
   * - ``model/pimc_model.py``
     - ``Model``, the block as seen at its ports, and the bus timing rules of the vectors
   * - ``model/channel.py``
     - synthetic transmit samples and the PIM channel used by the tests and the cases
   * - ``model/stimulus.py``
     - strobe patterns and bus operation codes
   * - ``tests/test_model.py``
     - tests of the model itself
   * - ``tests/cases/generate.py``
     - the generator of the test cases

``Model.run(tx, rx, bus)`` takes the strobes as lists of ``(cycle, bus)`` pairs (the 128-bit sample bus as an
integer) and the bus operations as ``(cycle, op, address, data, mask)`` records, with the codes of the vector
files. The result holds ``outputs`` (the cycle at which ``co_valid`` is sampled high and the 128-bit
``co_sample``), ``reads`` (operation index, expected data, compare mask), ``events`` (cycle and name, as in
``IRQ_STATUS``), ``counts``, one record per received sample (paired vector, residuals, mask, bank) and one
per update (exponents, alpha, gain and the new weights).

The model processes its events in cycle order. A transmit strobe at edge P builds its term vector in cycle
S = P + 1 with the slot table and the candidate of that cycle, and the vector is complete from cycle S + 51.
Before the events run, ``number_receive`` numbers every accepted received strobe from the strobe edges
alone, with the realignments of ``interface.rst``, and gives it the number of the latest realigning strobe,
below which no vector is used. A received strobe is handled in cycle P + 1: the bank swap and the command of
a boundary sample, the vector lookup, the masks, the cancellation of all four chains and, at a boundary, the whole update. A command
changes the slot table that the basis generator sees from cycle P + 2. The update
passes are applied at once, since their results are first used at the next boundary. Scores reach the
selection unit in cycle P + L - 1 (L is the latency, 34 cycles with two lanes and 27 with three), a new candidate takes effect from the next cycle, and the result of a
sweep 44 cycles after its last score. Within one cycle, bus effects come first, then received samples,
candidate changes and sweep results, builds and scores.

Running it
----------

pytest is not installed on the build machine, so the tests are written for ``unittest``, which prints each
test and its figures as it goes::

    python3 tests/test_model.py

``make model-test`` runs the same tests through ``unittest`` discovery, and ``python3 -m pytest
tests/test_model.py`` collects them where pytest is available. Set ``PIMC_MODEL_DIR`` to test a modified
copy of ``model/``. The cases are written by::

    python3 tests/cases/generate.py

which takes about 75 seconds and prints the counts and figures of each case.

Coverage
--------

The model covers the sample interfaces, strobe drops, numbering, realignment and pairing by number, the term buffers and
their replacement, cancellation with both weight banks and their exponents, the update cadence and every
rounding point of the update, slot commands and the reseed, the selection unit with its scanner, windows,
sweeps, restarts and candidate tags, the register map, the memory windows and ``IRQ_STATUS``. It has no
cycle model of the AXI4-Lite handshake, of ``irq`` or of the resets after the first release. A case starts
with both resets released together, and its bus operations all answer OKAY.

Bus timing
~~~~~~~~~~

The model applies every bus operation 8 cycles after the cycle in its record. The real point depends on the
handshake and on the wait for a memory, so the model also checks that the outcome could not change anywhere
from 2 to 20 cycles after the record (up to 48 cycles for reads). A write is reported as a hazard when that
span meets a decision it can change: a received sample for ``cancel_en`` and ``offset``, a boundary sample for a command,
``update_en``, ``lambda_m`` and ``DELTA``, a vector build or a score for a restart of the selection unit, a
received sample or an update for a weight or exponent write, and any event for a clear of ``IRQ_STATUS``.
A read is a hazard when the value it returns can change within its span. ``ev_saturated`` comes with the
store that clips, no later than the last store of the update (``datapath.rst``, Cycle budget), so a read or
clear of ``IRQ_STATUS`` is also a hazard when its span meets the 700 cycles after a saturating update's
snapshot with two lanes, or the 379 cycles with three, each 69 cycles after that store. The
update passes are taken to be running for 1,000 cycles after their snapshot. A command point within 4
cycles of the end of a sweep (44 cycles after its last score) is a hazard too, because it could take
either best descriptor. The generator writes no case with such a hazard.

Test vector files
-----------------

Every case ``NAME`` in ``tests/cases/`` consists of five files. The four ``.hex`` files are read with
``$readmemh``. Each holds one record per line as a fixed number of hex digits with no separators, and ends
with a line of all ``F`` digits (the end mark). A file that holds no records holds only the end mark.

.. list-table:: Vector files
   :header-rows: 1

   * - file
     - digits
     - fields
   * - ``NAME.tx.hex``
     - 40
     - [159:128] cycle, [127:0] ``tx_sample``
   * - ``NAME.rx.hex``
     - 40
     - [159:128] cycle, [127:0] ``rx_sample``
   * - ``NAME.bus.hex``
     - 32
     - [127:96] cycle, [95:88] operation, [87:72] byte address, [71:40] data, [39:8] compare mask, [7:0] zero
   * - ``NAME.co.hex``
     - 32
     - [127:0] expected ``co_sample``, one line per ``co_valid`` in order
   * - ``NAME.txt``
     - text
     - description and counts, see below

Cycles are counted on ``clk``. Cycle 0 is the first rising edge of ``clk`` after the testbench releases
``rst_n`` and ``aresetn`` together, and cycle n is the n-th rising edge after it. A strobe record at cycle n
means that ``tx_valid`` (or ``rx_valid``) is high, with the sample on the bus, at rising edge n and low at
the edges before and after it. The records of a file are in increasing cycle order. The generator leaves at
least 16 cycles after the release before the first strobe, so that the strobes never meet the core reset
synchronizer.

Bus operations are played one at a time, in file order, on ``aclk``. An operation starts at the first rising
edge of ``aclk`` that is at or after its cycle and after the previous operation has finished (write response
or read data accepted). The operations are:

.. list-table:: Bus operations
   :header-rows: 1

   * - code
     - operation
   * - 1
     - write ``data`` to the byte address, all four byte strobes set
   * - 2
     - read the byte address and compare: the test fails unless ``(rdata ^ data) & mask`` is zero
   * - 3
     - read the byte address and ignore the data

The expected response is OKAY for every operation in the cases. The model never depends on the exact cycle at
which a bus operation reaches the core: the generator places every write whose timing matters far enough from
the point where it acts (see Bus timing), so a testbench that delays an operation by a few bus cycles still
matches.

The ``NAME.txt`` file begins with a few sentences that describe the case, followed by a blank line and one
``key = value`` line per count. The testbench needs these keys:

.. list-table:: Counts in ``NAME.txt``
   :header-rows: 1

   * - key
     - meaning
   * - ``tx_strobes``, ``rx_strobes``, ``bus_ops``
     - records in the three input files
   * - ``co_outputs``
     - records in ``NAME.co.hex``, equal to the accepted receive strobes
   * - ``tx_dropped``, ``rx_dropped``
     - strobes dropped for coming less than 36 cycles after the previous accepted one
   * - ``pair_errors``
     - received samples that found no term vector
   * - ``updates``
     - completed updates at the end of the run
   * - ``commands_done``, ``commands_refused``
     - slot commands executed and refused
   * - ``sweeps``
     - completed sweeps of the selection unit
   * - ``end_cycle``
     - a cycle by which every output and bus operation of the case has completed
   * - ``lanes``
     - the ``LANES`` values for which the case is valid

Every generated file is listed with the command that made it in ``tests/cases/README.rst``.

Test cases
----------

The cases and what each one exercises are listed in ``tests/cases/README.rst``. Each ``NAME.txt`` also
gives the figures of its case. All cases are written for ``LANES`` = 2 except the two whose names end in
``_lanes3``, because the update interval N and the score offset depend on the number of lanes.

Model tests
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - test
     - what it checks
   * - ``test_rne_*``, ``test_sat``
     - ties to even in both signs, left shifts, saturation at both ends of 16 and 20 bits
   * - ``test_basis_term_*``
     - hand-computed terms: real and complex operands, both saturations and ties in both roundings
   * - ``test_cancel_chain``
     - the exponent shift, its clamp at 19 and -32, and the output saturation
   * - ``test_r5_convergence``
     - y = sum of w phi with w += conj(k) e on a PIM channel of three complex-weighted terms and six slots,
       updated every 24 samples from delta = 2^10 at m = 6: the residual is at least 20 dB below the
       received power after 30 updates and 40 dB below after 110
   * - ``test_r8_symmetry``
     - 5,000 updates at m = 6, one a sample, with every used entry of P checked after every update: entry
       (i, j) equals the conjugate of (j, i) and every diagonal entry is real and positive
   * - ``test_r9_muted_chain``
     - transmit chain 3 silent for 2,000 updates at m = 6 (N = 4) and then restored: E_P must stay at or
       below the reseed exponent D + 2 and the residual must be 30 dB down both at the end of the silence
       and 400 updates after the restore
   * - ``test_r9_muted_chain_one_term``
     - the same with the slot of x3 x3 conj(x3) free, so that the silence takes the excitation from one term
   * - ``test_s1_muted_pair_held``
     - six slots at m = 6, slots 4 and 5 at delta with P(4, 5) = -delta / 2, silent for 100 updates while
       slots 0 to 3 are excited, then 400 updates with one term in both: P(4, 5) never grows while they are
       silent, the smallest eigenvalue of P (dequantized, Hermitian) stays above -6 LSB, phi^H u is never
       negative, alpha stays at or above 1 after the restore and no store saturates
   * - ``test_s1_diagonal_test_implies_held``
     - for every D and E_P from -32 to 31, every bit length of MP and diagonal values around the held
       threshold: a diagonal that the covariance pass leaves undivided lies in a held row
   * - ``test_s2_amplitude_steps``
     - transmit amplitude halved or doubled at every snapshot (terms 8 times smaller or larger) for 300
       updates at N = 4, in three step patterns, with a load at update 100 and a core reset at update 150:
       no store saturates, the first updates after the reset and after the load included
   * - ``test_s2_u_guard_bit``
     - a u sum of 2^33 - 8 (P(0, 0) = 262152 at E_P = 12 times 32767) is stored without saturation
   * - ``test_s2_reseed_after_convergence``
     - P converged far below delta at D = 14, then slot 5 loaded: the reseeded diagonal is delta exactly,
       every other entry keeps its value to within half an LSB and stays below full scale, and the next 40
       updates saturate nothing
   * - ``test_saturation_by_store``
     - weights at the top of their range with E_w = 19 clip only the weight store (8 values), P at full
       scale with E_P = 31 only the covariance store, and an indefinite P at E_P = 31 with phi^H u
       negative clips the gain (E_u = 31, alpha below 1, Er = 1) and not u. ``saturated`` is set exactly
       when a count is not zero. It fails when the pass of k is counted as u's

Each test was seen to fail on a modified copy of the model, run with ``PIMC_MODEL_DIR``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - rne rounds ties away from zero
     - ``test_rne_ties_to_even`` and ``test_basis_term_ties`` fail
   * - sat16 wraps instead of saturating
     - ``test_sat`` fails
   * - weight pass w += k conj(e) instead of conj(k) e
     - ``test_r5_convergence`` fails: the residual is 15.4 dB above the received power after 30 updates
       and 26.0 dB above after 110 (the R8 and R9 tests fail on their residual too)
   * - covariance pass over all 144 entries, each rounded on its own, no mirror and no real diagonal
     - ``test_r8_symmetry`` fails after the third update, entry (0, 4) against (4, 0), and both R9 tests
       fail with the residual 32.5 dB above the received power
   * - no held rows, so every off-diagonal entry is divided by lambda
     - ``test_r9_muted_chain`` fails: E_P reaches 31 and the residual is 32.5 dB above the received power
       after the restore. ``test_s1_muted_pair_held`` fails in the first silent update, where P(4, 5) grows
       from -512 to -520.1
   * - held threshold one bit above delta (D - E_P + 20)
     - ``test_s1_diagonal_test_implies_held`` fails at D = -32, E_P = -31, p_tt = 2^18, and
       ``test_s1_muted_pair_held`` fails in the first silent update
   * - weight exponent from the old weights alone, without the room for the increment
     - ``test_s2_amplitude_steps`` fails: 33 of the first 300 updates saturate, from the first after the
       reset and the first after the core reset on
   * - u exponent without the guard bit (E_P + bU - 34)
     - ``test_s2_u_guard_bit`` fails: u_0 saturates at 2^19 - 1
   * - reseed without the rescale
     - ``test_s2_reseed_after_convergence`` fails: P(5, 5) is 2^19 - 1 at E_P = 7, delta / 128

The current results are:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - test
     - result
     - figures
   * - ``test_r5_convergence``
     - pass
     - -27.9 dB after 30 updates, -44.7 dB after 110
   * - ``test_r8_symmetry``
     - pass
     - 5,000 updates checked, residual -57.7 dB at the end, E_P = 7
   * - ``test_r9_muted_chain``
     - pass
     - -41.4 dB before the silence, -57.0 dB during it, -57.0 dB after the restore, E_P at most 12
   * - ``test_r9_muted_chain_one_term``
     - pass
     - -41.6 dB before, -57.0 dB during, -56.9 dB after the restore, E_P at most 12
   * - ``test_s1_muted_pair_held``
     - pass
     - P(4, 5) at -0.500 delta after 100 silent updates. After the restore alpha is 18.5 at the first
       update and at least 1.003 in 400, and P(4, 5) reaches -1.004 delta with the diagonals. Smallest
       eigenvalue 22.6 LSB
   * - ``test_s1_diagonal_test_implies_held``
     - pass
     - 242,480 diagonal values checked
   * - ``test_s2_amplitude_steps``
     - pass
     - 3 x 300 updates, none saturated
   * - ``test_s2_u_guard_bit``
     - pass
     - u_0 = 2^18 at E_u = 12
   * - ``test_s2_reseed_after_convergence``
     - pass
     - E_P raised from 7 (largest entry 0.003 delta) to 16, P(5, 5) = 2^17, delta exactly
   * - all others
     - pass
     -

Convergence
-----------

On the synthetic channel of ``converge`` (three terms of 16-bit transmit samples at -12 dBFS rms, complex
coefficients up to 1 in each part, noise of 1 LSB rms, received power 61.0 dB above 1 LSB squared), the
update runs at m = 6 from delta = 2^14 once the three terms are loaded. The residual power, relative to the
received power over the same samples, is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - ``converge``
     - ``converge_lanes3``
   * - first interval after the update starts
     - 0.0 dB
     - 0.0 dB
   * - updates until every later interval is 20 dB down
     - 3
     - 7
   * - updates until every later interval is 40 dB down
     - 15
     - 17
   * - last 240 samples
     - -54.0 dB
     - -56.4 dB

From the reset value delta = 2^10, ``test_r5_convergence`` reaches -27.9 dB after 30 updates and -44.7 dB after
110. The floor of about -58 dB is set by the noise.

Open points
-----------

Where the specification is silent or can be read two ways, the model takes the reading below. Each is a
point that the RTL and the documents should confirm.

1. ``frontend.rst`` gives the cycle of ``ev_sweep_done`` (44 cycles after the last score of the sweep) and
   has ``best_desc``, ``best_score``, ``best_energy`` and ``best_valid`` change at the edge that starts it.
   The model changes them in that cycle and keeps every command point 4 cycles clear of it.
2. ``frontend.rst`` (Restarts) abandons the last window of a sweep when the restart comes 42 cycles or
   less after the last score of the sweep, and reports the sweep when it comes 43 cycles or more after it.
   The model publishes the result after any restart between the last score and the result, reports such
   a case as a hazard, and the generator writes none.
3. ``datapath.rst`` counts ``CORE_STATUS[8:4]`` from the core reset modulo N, so the field reads 1 after
   a boundary sample. The model leaves bits [8:3] out of the compare.
4. The candidate that the scanner holds is chosen with the slot table of the cycle in which the previous
   candidate became current. A free command while the unit runs can change that choice, so the model
   refuses a case that frees a slot whose descriptor is in the dictionary while the unit runs.
5. A saturation of the mirrored entry (Q = -2^19 negated) is counted as a saturation of the store, and the
   discarded imaginary part of a diagonal entry is not.
6. A mantissa write to a free slot's weight word raises ``bw`` of that bank and chain, as for a used slot.
7. ``datapath.rst`` refuses a command "at once" when one is pending or its op is not 1 or 2, and lists
   slot >= 12 among the refusals at the command point, while ``interface.rst`` answers all three at the
   bus with SLVERR or ignores them, so that the core never sees them. The model follows ``interface.rst``
   and the cases never write such commands.

Findings
--------

A muted chain usually leaves two or more terms unexcited, because every term that uses the chain loses
its excitation. A rule that only keeps a diagonal entry at delta from growing does not hold then. The entry
between two unexcited slots, (2, 4) in ``test_r9_muted_chain``, is still multiplied by 1/lambda on every
update, and once it exceeds delta P is no longer positive definite. After about 500 updates of silence at
m = 6, E_P climbs from 12 to 31 and saturates, and the weights do not recover when the chain comes back
(the residual ends 32.5 dB above the received power). The specification now holds the rows whose stored
diagonal has reached delta, and leaves every off-diagonal entry of a held row undivided (``datapath.rst``,
Covariance pass). With that rule ``test_r9_muted_chain`` passes: E_P stays at or below 12 and the
residual is 57.0 dB down at the end of the 400 updates after the restore. With one unexcited term the diagonal rule alone
was enough (``test_r9_muted_chain_one_term``).

A reseeded row is normally held in the first update after its load, because its diagonal is then delta,
so its off-diagonal entries are stored without the division in that update. The rule changed the
expected data of 10 of the 15 cases, which were generated again.

The ``muted`` case silences chain 3 for only about 60 updates, which is too short to show the growth, so it
checks the bit-exact behaviour and not this fault.

A very large reseed value also breaks the update. With three terms of transmit samples at -6 dBFS rms and
m = 6, ``DELTA`` = 25 leaves P no longer positive definite after 6 updates: phi^H P phi comes out at or below zero,
alpha is held at lambda by the clamp of B at zero, and the exponents and the residual then run away (the
residual ends 13.9 dB above the received power). ``DELTA`` = 29 does the same with samples at -12 dBFS, while
``DELTA`` = 20 converges in both cases. The specification gives the range of ``DELTA`` but no limit for its
use, and the reset value of 10 is far from this region. The ``saturation`` case uses ``DELTA`` = 31 with
samples at -12 dBFS, which saturates the covariance pass of the first update. Whether the update then
converges is a matter of rounding: over 12 seeds of the three-term channel at -12 dBFS, 6 runs diverge
with the u exponent of the first design and 8 with the guard bit that u now keeps. The case converged
with the first and diverges with the second (17 saturated updates, residual 31.5 dB above the received
power over its last 120 samples), so it checks the saturated stores bit for bit but not convergence.

A second review of the plan questioned the diagonal rule and the exponents. The held rows already cover
two silent slots with a negative entry between them. In ``test_s1_muted_pair_held`` P(4, 5) stays at
-delta / 2 through 100 silent updates, and when both slots come back with one term P stays positive
semidefinite and alpha at or above 1. P(4, 5) then approaches -delta, because the difference of the two
slots is never excited, but only as far as the held diagonals allow. The diagonal test on the new value
agrees with the held rows (``test_s1_diagonal_test_implies_held``), and a held row whose term comes back
has its diagonal divided while its other entries are not, which keeps P positive semidefinite
(``datapath.rst``, Covariance pass).

The exponents of u, k and the weights come from the values of their own pass, so terms that step by 8
times at every snapshot saturate nothing (``test_s2_amplitude_steps``). Two faults were found. The u
exponent left no guard bit, so a largest sum just below a power of two rounded up to 2^19 and saturated
(``test_s2_u_guard_bit``). That needs a sum within one part in 2^20 of a power of two, so 20,000 updates
on the channel of ``test_r8_symmetry`` show none, but it raises ``ev_saturated`` in normal traffic. u now
keeps one guard bit. A load after P had converged far below delta clipped the delta mantissa to 2^19 - 1,
so the new diagonal was delta / 128 at D = 14 and E_P = 7 (``test_s2_reseed_after_convergence``) and the
new slot adapted slowly. A load now first rescales P to E_P = D + 2 (``datapath.rst``, Initial values and
reseed). The guard bit changes the expected data of every case with updates, and the rescale that of
``muted`` and ``workload``, where 8 loads over all cases need it.
