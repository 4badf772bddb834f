Front end
=========

The front end turns the transmit stream into term vectors and scores
dictionary candidates against the cancelled outputs. It has three units in
the ``clk`` domain: the transmit capture (``pimc_tx_capture``), the basis
generator (``pimc_basis``) and the selection unit (``pimc_select``). The bus
interface (``pimc_regs``) is described from the outside in
``interface.rst``, and its clock crossing is described at the end of this
document.

Cycles are counted on ``clk``. Edge P is the rising edge at which
``tx_valid`` is sampled high at the pin, edge P + k is the k-th edge after
it, and cycle P + k is the clock period that edge P + k starts. This is the
convention of ``datapath.rst``.

Transmit capture
----------------

``tx_valid`` and ``tx_sample`` are registered at the pins on every edge. The
strobe registered at edge P is judged in cycle P. It is accepted when it is
the first since the core reset or when at least 36 edges separate it from
the previous accepted strobe. A spacing counter, saturating at 38 and reset
to 38, measures that distance. An accepted strobe with the counter at 38 is
late, except the first after the core reset. A dropped strobe pulses
``ev_tx_drop`` in cycle P + 1 and increments the 16-bit ``tx_drop_count``,
which wraps.

At edge P + 1 an accepted sample n moves into ``tx_current`` and ``tx_num``
becomes n. ``tx_strobe`` is high in cycle P + 1, which is called S(n) below,
and ``tx_filled`` counts the samples taken since the core reset, saturating
at 128. Two further registers keep samples n - 1 and n - 2. The three sample
registers load only on an accepted strobe and share one clock gate.
``tx_late`` is high in cycle S(n) when strobe n was late. The receive path
realigns its numbering from ``tx_strobe``, ``tx_late``, ``tx_num`` and
``ev_tx_drop`` (``datapath.rst``), which are all registers. A realignment
changes nothing in the transmit capture, and the transmit numbering and the
history run on.

History memory
~~~~~~~~~~~~~~

Each chain has its own 64 x 64 register file. Sample m of a chain lives in
word ``m[6:1]``, in bits [31:0] when m is even and [63:32] when m is odd, so
two consecutive samples share a word and the memory holds the last 128.
Each write uses the write mask of its half.

Sample n - 1 is written from its register in cycle S(n) + 2, one frame late.
That cycle is also the first read cycle of the build of sample n, and it is
the only cycle in which a read and a write of the history can meet. When the
read in that cycle addresses the word being written, the capture unit does
not read the macro. It returns the word from its registers instead, with
samples n - 1 and n - 2 when n - 1 is odd, and with sample n - 1 in both
halves when n - 1 is even (the other half then holds sample n - 128, which no
build reads). So
a read and a write of one word never fall in the same cycle.

``hist_rdata`` is the macro output, passed through that bypass select
without a register, and is valid in the cycle after the read. The basis
generator registers it before use.

Basis generator
---------------

Build schedule
~~~~~~~~~~~~~~

The build of sample n starts in cycle S(n). In that cycle the generator
latches the slot table (``slot_used``, ``slot_desc``), the candidate
(``cand_valid``, ``cand_desc``, ``cand_tag``), ``tx_current``, ``tx_num``
and ``tx_filled``. Every term of the vector uses these latched values, so a
command or a candidate change during the build affects only later vectors.

The build then makes one operand read a cycle for 36 cycles, three for each
slot t in slot order. Operand a of slot t is read in cycle S(n) + 2 + 3t, b
in the cycle after and c in the cycle after that. The address of each read is
formed from the latched values and registered in the cycle before it. The
schedule never depends on the descriptors. Because accepted strobes are at
least 36 cycles apart, one build has finished reading before the next
starts, and it reads between the history write of sample n - 1 and that of
sample n.

An operand of chain k and age g (d, d + ob or d + oc) is formed as follows:

* It is zero when the slot is inactive or when g >= ``tx_filled``. No read
  is made. Since ``tx_filled`` is at most 128, ages above 127 are always
  zero.
* For g = 0 it is chain k of ``tx_current`` as latched at the start of the
  build. No read is made. The copy is needed because the next accepted
  strobe can change ``tx_current`` before the last read of the build.
* Otherwise it is sample n - g of chain k, read from the history.

A slot is active when it was used at the start of the build, or when it is
the candidate slot. The candidate slot is the lowest slot that was free at
the start of the build, provided ``cand_valid`` was high and at least one
slot was free. Its descriptor is ``cand_desc``. Every other free slot gives a
zero term.

Arithmetic
~~~~~~~~~~

With operands a, b and c, each a pair of 16-bit two's complement numbers, the
term is::

    p    = a * b                           exact, complex
    p16  = sat16(rne(p, 15))               I and Q separately
    t    = p16 * conj(c)                   exact, complex
    term = sat16(rne(t, 15))

``rne(x, 15)`` rounds x / 2^15 to the nearest integer with ties to even.
Both complex products are exact integers, so the way they are formed does not
change the result. Each multiplier forms its product from three real
products, one a cycle, on one 17 x 17 signed multiplier with two pipeline
stages:

========  ==========================  ==============================
Cycle     First multiplier, a * b     Second multiplier, p16 * conj(c)
========  ==========================  ==============================
1         k1 = bI (aI + aQ)           h3 = p16Q (cI - cQ)
2         k2 = aI (bQ - bI)           h2 = p16I (cI + cQ)
3         k3 = aQ (bI + bQ)           h1 = cI (p16I + p16Q)
========  ==========================  ==============================

The first product is pI = k1 - k3 and pQ = k1 + k2, the second tI = h1 - h3
and tQ = h1 - h2. Every factor fits in 17 bits. The more common form with
-cI - cQ would need 18 bits when both are -2^15.

Term t of the build of sample n is written into its buffer at the end of
cycle S(n) + 17 + 3t. The vector is complete from cycle S(n) + 51, which is
cycle P(n) + 52.

Term buffers
~~~~~~~~~~~~

Three buffers hold 12 terms each (``{Q, I}``), with the vector's transmit
number as its tag, the latched ``slot_used`` (``live``), and the candidate's
slot, valid bit and tag. Builds use the buffers in turn. At the end of cycle
S(n) the buffer that held vector n - 3 is marked as filling for n, and at the
end of cycle S(n) + 50 it is marked complete. Each 32-bit term register and
each buffer's tag set has its own clock gate, enabled only in the cycle it
loads.

A lookup ``snap_req`` in cycle X with ``snap_num`` = n hits when a buffer is
complete with tag n in cycle X, that is from S(n) + 51 up to and including
S(n + 3). The result (``snap_hit``, terms, ``live`` and candidate fields) is
registered at the end of cycle X, so it appears in cycle X + 1 and is held
until the cycle after the next ``snap_req``. On a miss, ``snap_hit`` and the
other outputs are zero. A realignment of the receive numbering does not
touch the buffers or a build in progress, because the receive path never
takes a vector numbered below the realigning strobe (``datapath.rst``).

The term table window reads the newest complete vector. A window request is
answered one cycle after it is seen, with the word sign-extended from 16
bits, and reads zero while no vector is complete.

Selection unit
--------------

Sweep
~~~~~

The selection unit scores the dictionary entries one at a time, in index
order from 0 to 63, and keeps the best. A pass over the dictionary is a
sweep. The unit skips an entry that has not been written since the core
reset, whose descriptor has d + max(ob, oc) above 127, or whose descriptor
equals that of a used slot. The first two tests are kept in two 64-bit
registers that are set when an entry is written, so those entries cost no
time. The third needs the entry itself.

A scanner looks for the next candidate while the current one is scored. In
its search cycle it takes the lowest index not yet visited in this pass whose
entry passes the first two tests, and reads that entry from the dictionary.
The read data arrive in the next cycle and are registered. In the cycle
after that the entry is compared with the descriptors of every used slot. A
match sends the scanner back to search, so each entry that is read costs
three cycles. When every passing index has been visited, the scanner spends
one cycle going back to index 0 and marks the candidate that it finds next
as the first of a new sweep. The scanner holds one found candidate at a
time.

Candidates
~~~~~~~~~~

The current candidate is presented on ``cand_valid``, ``cand_desc`` and
``cand_tag``. Its tag is incremented each time a candidate is presented, so
vectors built before the change never match. A candidate becomes current in
one of two ways:

* At the end of the window of the previous candidate, when the scanner holds
  the next one, it becomes current in the next cycle (see the timing rule
  below).
* Otherwise ``cand_valid`` is low, and the candidate becomes current two
  cycles after the scanner's compare.

The first way always applies in operation. The scanner needs at most 40
cycles for 12 entries that match used slots, one that does not, and a
return to index 0. A window lasts longer, because its first counted sample
needs a vector built after the candidate changed (51 cycles) and a pass
through the receive path. The second way applies to the first candidate after a restart.
After a restart in cycle R (defined below), the first candidate is current
from cycle R + 5 + 3u + z, where u is the number of entries read and
rejected for matching a used slot, and z is the number of returns to index
0.

Scoring
~~~~~~~

The datapath pulses ``score_valid`` for each received sample that was paired
and whose vector holds a candidate, with that vector's candidate term psi,
its tag and the four residuals e_c. A sample counts for the current
candidate when ``cand_valid`` is high and its tag equals ``cand_tag`` in the
cycle of the pulse. Samples of other tags are ignored.

For each counted sample the unit adds, for each chain c::

    accI_c += psiI * eI_c + psiQ * eQ_c
    accQ_c += psiI * eQ_c - psiQ * eI_c

and, once for the sample::

    E += psiI * psiI + psiQ * psiQ

that is conj(psi) e_c in exact 48-bit accumulators and the energy of psi in
an exact 47-bit unsigned accumulator. E stays below 2^47 because each sample
adds at most 2^31 and W is below 2^16. The 18 real products of one sample are
formed one a cycle on the unit's 16 x 16 multiplier, which has two pipeline
stages, so a sample takes 21 cycles. The window ends with the W-th counted
sample, W being ``cfg_window`` (1 to 65535).

At the end of the window the eight accumulator values x and E are brought to
exponent and mantissa form, by exact integer steps:

1. e is the smallest shift from 0 up for which every ``x >>> e`` lies in
   -2^15 to 2^15 - 1, where ``>>>`` is the arithmetic shift (rounding
   toward minus infinity). e is at most 32.
2. m = ``x >>> e`` for each of the eight values.
3. S = sum of the eight m^2, at most 2^33, held in 34 bits.
4. The score is V = S * 4^e. It is held as the pair (e, S) and read as
   ``BEST_SCORE`` = ``{e[5:0], S[33:8]}``.
5. g is the smallest shift from 0 up for which ``E >> g`` is below 2^15.
   g is at most 32.
6. F = ``E >> g``, in 15 bits. The energy is held as the pair (g, F) and read
   as ``BEST_ENERGY`` = ``{g[5:0], 11'b0, F[14:0]}``.

Windows are ranked by V / (F' * 2^g), where F' is F, or 1 when F is 0. Up
to the roundings of steps 2 and 6, the ratio is the residual energy that the
candidate removes, summed over the four chains, when each chain subtracts its
own least-squares multiple of psi. V alone grows with the power of psi, so it would rank a strong term
that removes little above a weak one that removes much, for example a term
of a chain that transmits 6 dB lower. A window whose psi were all zero has
E = 0 and V = 0, so its ratio is 0, the lowest there is.

The first window of a sweep sets the running best. A later window n replaces
the best b only when::

    S_n * F'_b * 2^(2 e_n + g_b)  >  S_b * F'_n * 2^(2 e_b + g_n)

so among equal ratios the lower index wins. Both sides are compared exactly,
and the only roundings of the ranking are those of steps 2 and 6. The unit
forms A = S_n * F'_b and B = S_b * F'_n on its multiplier, three products
each, from the pieces S[33:30], S[29:15] and S[14:0] of S. Both are
exact and below 2^48. With D = (2 e_n + g_b) - (2 e_b + g_n), it then compares
A * 2^max(D, 0) with B * 2^max(-D, 0). The side with the larger power of two
is shifted left by the larger of D and -D in two cycles, by whole bytes and
then by single bits, and the comparison takes a third. A bit that the shift
would move past bit 47 decides the comparison, because the other side is
below 2^48. The unit finds such a bit with a mask that it forms from D while
the squares run, so no shifter lies ahead of that test.

Let A0 be the cycle of the ``score_valid`` of the last counted sample of a
window. The sample's products run to cycle A0 + 21. The score, the energy
pair and the two cross products follow, and the running best is replaced at
the end of cycle A0 + 42. The first counted sample of the next window comes
at least L + 50 cycles after A0 (see the candidate timing rule below), more
than 70 cycles, so it never meets this work.

The best is kept by value. The unit stores the descriptor itself, not its
index, so a later write to the dictionary cannot change it. When the scanner
has gone back to index 0 and the last window of the sweep has been scored,
the running best becomes ``best_desc``, ``best_score`` and ``best_energy``,
``best_valid`` is set and ``ev_sweep_done`` pulses. With the next candidate
already found, the four change at the end of cycle A0 + 43 for the last
window of the sweep, and ``ev_sweep_done`` is high in cycle A0 + 44. A sweep
that scored no window reports nothing. ``best_valid`` is cleared only by the
core reset, and each completed sweep replaces the best.

Restarts
~~~~~~~~

A restart abandons the current window and sweep, drops the current and the
found candidate, clears the accumulators and the running best, and starts
the scanner at index 0. It keeps ``best_desc``, ``best_score``,
``best_energy`` and ``best_valid``. The last window of a sweep, with the
next candidate already found (see Scoring), is abandoned with its sweep when
the restart, or the first cycle with ``cfg_select_en`` low, is at or before
cycle A0 + 42. From cycle A0 + 43 on the sweep is reported as usual. The
cycle R of a restart is:

* the cycle in which a dictionary write is made to the memory,
* the cycle in which ``sweep_restart`` is high,
* the first cycle in which ``cfg_window`` differs from its value in the
  previous cycle,
* the last cycle with ``cfg_select_en`` low before it goes high.

While ``cfg_select_en`` is low the unit is stopped, with ``cand_valid`` low.

Candidate timing rule
~~~~~~~~~~~~~~~~~~~~~

The transmit and receive strobes have independent phases, so the cycle at
which a candidate changes decides which vectors carry it. With L the
receive-to-output latency of ``datapath.rst`` (34 cycles with two lanes, 27
with three), the rule counted from the strobes at the pins is:

* The vector of the transmit strobe sampled at edge P carries the candidate
  that is current in cycle P + 1.
* The ``score_valid`` of a received strobe sampled at edge R is high in cycle
  R + L - 1, together with its ``co_valid``.
* When that sample is the W-th counted sample of a window, the next
  candidate is current from cycle R + L.
* So the vector of a transmit strobe at edge P carries the next candidate
  when P >= R + L - 1, and the candidate of the ending window when
  P < R + L - 1.

A model that is given the strobe edges, the pairing offset, W and the
dictionary can therefore follow the counted samples, the windows and the
candidate of every vector exactly.

Dictionary access
~~~~~~~~~~~~~~~~~

The dictionary is a 64 x 21 single-port memory. The scanner has priority. It
reads at most one cycle in three, so a bus request is served in the cycle it
is seen or in the next one. A bus write is made in that cycle and answered in
the next. A bus read is made in that cycle, its data are registered in the
next, and it is answered in the cycle after. An entry that has not been
written since the core reset reads as zero.

Bus interface crossing
----------------------

``aclk`` rises on every second ``clk`` rising edge, so the two clocks share
edges and every path between them is timed in one ``clk`` period. The bus
side keeps a flop that toggles on every ``aclk`` edge. The core samples it on
every ``clk`` edge, and the phase enable is high in a core cycle when the two
are equal, which marks the ``clk`` edge that ends the cycle as one that
coincides with an ``aclk`` edge.

A request from the bus side is a level held from an ``aclk`` edge until the
bus side sees it done. The core acts on it only at an edge that the phase
enable marks, so it sees each request exactly once. It then sets a done
level that the bus side samples, and clears it at the first marked edge after
the request level falls. The bus side starts a new request only when the core
shows neither a request in progress nor a done level. Window accesses keep
their own copy of address, data and direction in the core, so a bus reset
during an access cannot change them.

The core holds each event from the edge that ends its cycle. At every marked
edge it drops what it holds and keeps only the events of the cycle that ends
there. The bus side copies what the core holds into ``IRQ_STATUS`` at every
``aclk`` edge, so each event is copied at one edge only, and no clear goes
back to the core. At ``aclk`` edge F + 2, the first at which the bus
interface runs after its reset (``interface.rst``, Resets), it copies
nothing, because the core then holds events from the reset.

A ready is high only while its channel holds no request and two levels are
high: the output of the bus reset synchronizer, and a flop that samples the
core reset synchronizer at every ``aclk`` edge. The core's synchronizer has
three stages, and that flop samples the second. The first stage of each
synchronizer feeds nothing but the second, because it can go metastable. The
second stage of the core's synchronizer falls at ``clk`` edge C + 1 and
rises at edge E + 1 (``interface.rst``, Resets), so the flop is low at
exactly the ``aclk`` edges A with C + 3 < A <= E + 3, at which the core
counts as in reset for the bus side. The output of the bus synchronizer
falls one edge before the bus interface takes its reset, so no request is
accepted at the edge at which the reset clears it. The response valids are
gated at the outputs by ``aresetn`` and by the output of the bus
synchronizer, and the raw reset reaches no flop. The core also keeps a flag
that is set at edge E + 3, the first at which the core runs after its reset.
The bus side samples it at each ``aclk`` edge to answer outstanding requests
SLVERR when the core goes into reset.

Clock gating
------------

Register banks that load rarely are clocked through ``pimc_clock_gate`` with
``test_enable`` on ``scan_en``: the transmit sample registers, the latched
build inputs of the basis generator, each term register and tag set of the
term buffers, the lookup output register, the sample register of the
selection unit, and the configuration registers of the bus interface. The
term operand, lookup and read-data registers of the basis generator and
most banks of the selection unit, from its entry flags to the score engine
and the best, are gated too. ``clock_gating.rst`` lists each gated bank with
its enable, its duty in the ``workload`` run and its reset handling.
