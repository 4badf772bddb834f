Datapath
========

The datapath group (``pimc_datapath``) takes each received sample, subtracts
the weighted sum of its term vector in the multiply-accumulate lanes, and
sends the cancelled sample out a fixed number of cycles after the strobe. In
the cycles that cancellation leaves free, the RLS updater runs one update at
a time through the same lanes and writes the new weights into the bank that
is not in use. The group also owns the slot table and carries out the load
and free commands.

===================  ==============================================================
Module               Job
===================  ==============================================================
``pimc_rx_path``     receive port registers, strobe spacing, sample numbering,
                     vector lookup, held sample, final subtraction, rounding,
                     output registers, scoring outputs
``pimc_network``     cancellation schedule, weight and covariance read registers,
                     unskew of the four covariance macros, read-side rounding of a
                     folded load (three lanes), lane operands, lane sum
``pimc_lane``        one complex multiply a cycle (20 x 20 bits, three stages) into
                     five 44-bit accumulators
``pimc_dp_store``    one per lane: alignment, division by lambda, rounding and
                     saturation of every stored mantissa
``pimc_rls``         update sequencer, snapshot, u and k vectors, exponents and
                     their bus window
``pimc_dp_recip``    alpha and the reciprocal (serial restoring divider, after a
                     serial normalizer with two lanes or one-cycle shifts with three)
``pimc_dp_slots``    slot table and commands
``pimc_dp_covq``     covariance ports: write queues, reseed, bus reads
``pimc_dp_wmem``     weight SRAM port: weight pass, zeroing, bus accesses
===================  ==============================================================

The group holds the weight SRAM (``pimc_sram_64x256``) and the four
covariance register files (``pimc_rf_64x64``). Register banks that load
rarely (the held sample, the snapshot and its residuals, each row of u and k,
and the fields of the weight buffers) are clocked through
``pimc_clock_gate`` with the test enable on ``scan_en``. So are the stages
of the lanes and store units, the covariance queues, the slot descriptors,
the settings, maxima and exponents of the updater and several banks of the
receive path. ``clock_gating.rst`` gives every gated bank with its enable and
its reset handling.

In this document, edge P is the rising edge of ``clk`` at which a receive
strobe is sampled at the pin, edge P + k is the k-th edge after it, and cycle
P + k is the clock period that edge P + k starts. ``LANES`` is 2 or 3 and
C = 48 / ``LANES`` is the number of lane cycles that one sample takes (24 or
16).

Cancellation
------------

Acceptance and pairing
~~~~~~~~~~~~~~~~~~~~~~

The port registers sample ``rx_valid`` and ``rx_sample`` at every edge. A
strobe sampled at edge P is accepted when no strobe was accepted since the
core reset or the previous accepted strobe was sampled at edge P - 36 or
earlier. An accepted strobe is late when the previous accepted strobe was
sampled at edge P - 38 or earlier, which the first after the core reset
never is. A dropped strobe raises ``ev_rx_drop`` in cycle P + 1 and counts
in ``rx_drop_count``.

The receive path numbers the accepted strobes (24 bits, wrapping) and keeps
a flag ``armed``, which the core reset sets. In cycle X, in which it judges
the strobe sampled at edge X, it sees the registers of the transmit capture
(``frontend.rst``) for the edge before: ``tx_strobe`` and ``tx_late`` for an
accepted and a late transmit strobe sampled at edge X - 1, ``tx_num`` for
its number, which is the latest transmit number before edge X, and
``ev_tx_drop`` for a transmit strobe dropped at edge X - 1. It forms::

    pending = armed | ev_tx_drop
    realign = tx_strobe & (pending | tx_late)

and at edge X + 1::

    armed = (pending & ~realign) | rx_drop | rx_late

with ``rx_drop`` and ``rx_late`` for a receive strobe sampled at edge X. A
receive strobe at edge X - 1 has therefore armed the path before the
transmit strobe of the same edge is seen, so at a shared edge the receive
strobe counts first. An accepted strobe is unaligned when it is late or when
``pending & ~realign`` holds in its cycle.

The first accepted strobe in the cycle of ``realign`` or after it opens the
new numbering. Every opening, the first after the core reset included, takes
``tx_num`` of its cycle, the number of the latest transmit strobe before its
edge. Each other accepted strobe takes the number after that of the previous
one. Strobes accepted after the core reset and before the first opening,
which are all unaligned, are numbered from 0 on. The path counts the
transmit strobes from the core reset in a register of its own, so that the
number of an opening and its lookup number are each one of two sums of local
registers, chosen by ``tx_strobe``.

For an accepted strobe with number q, ``snap_req`` is high in cycle P + 1
with ``snap_num`` = (q - ``cfg_pair_offset``) mod 2^24, so the basis
generator looks the vector up at edge P + 2 and answers in cycle P + 2. In
cycle P + 1 the path checks that this vector was built at or after the
realigning strobe. A count c of the transmit strobes from the realigning one
up to the latest one before edge P saturates at 3. That latest one is
``tx_num`` of cycle P, which the path holds for a cycle, since a transmit
strobe seen in cycle P + 1 was sampled at edge P and comes after the receive
strobe. Its distance from ``snap_num`` in cycle P + 1 tells how many
transmit strobes the vector lies behind it. The vector is recent when c is 3
or the distance is below c. With three strobes since the realignment, the
vector that a lookup could find three strobes back is replaced in the cycle
after the latest of them, before the lookup, so no older vector can be
found. Because the check compares a distance of a few strobes, the wrap of
the numbers cannot defeat it, and it also withholds the negative numbers
after the core reset.

The sample has a vector when ``snap_hit`` is 1, the sample is aligned and its
vector is recent. Otherwise it has a pairing error: ``ev_pair_error`` is high
in cycle P + 3 and ``pair_error_count`` counts it.

A realignment does not touch the term buffers or a build in progress. The
update grid (see Update cadence) counts accepted strobes since the core
reset and is not realigned, so an update in progress completes at its
boundary sample as always, and a boundary sample without a vector starts no
update. ``core_status[31:16]`` shows the number after that of the last
accepted strobe.

The sample uses the values of ``cfg_cancel_en`` and ``cfg_pair_offset`` in
cycle P, the weight bank that is current after edge P + 1, and that bank's
exponents in cycle P + 1, all for the whole sample.

Masks
~~~~~

The mask of slot t for the sample is::

    mask_t = slot_used[t] & snap_live[t] & ~(snap_cand_valid & snap_cand_slot == t)

where ``slot_used`` is the table after any command carried out at this
sample (see Slot table). A sample with a pairing error has every mask bit 0.
A masked slot contributes zero whatever its memory words hold.

Lane schedule
~~~~~~~~~~~~~

The 48 products of one sample (12 slots times 4 chains) are numbered
k = 4t + c. In lane cycle s (s = 0 to C - 1) lane l forms product
k = ``LANES`` * s + l, that is ``w_ct * phi_t`` with t = floor(k / 4) and
c = k mod 4, and adds it into its own accumulator of chain c. The first
product of a lane for a chain loads the accumulator instead of adding.

=====  ===================  ===================  ===================
cycle  lane 0 (two lanes)   lane 1 (two lanes)   words in use
=====  ===================  ===================  ===================
0      t = 0, c = 0         t = 0, c = 1         0
1      t = 0, c = 2         t = 0, c = 3         0
2      t = 1, c = 0         t = 1, c = 1         1
...    ...                  ...                  ...
23     t = 11, c = 2        t = 11, c = 3        11
=====  ===================  ===================  ===================

=====  ==============  ==============  ==============  ==============
cycle  lane 0 (three)  lane 1          lane 2          words in use
=====  ==============  ==============  ==============  ==============
0      t = 0, c = 0    t = 0, c = 1    t = 0, c = 2    0
1      t = 0, c = 3    t = 1, c = 0    t = 1, c = 1    0, 1
2      t = 1, c = 2    t = 1, c = 3    t = 2, c = 0    1, 2
3      t = 2, c = 1    t = 2, c = 2    t = 2, c = 3    2
...    ...             ...             ...             ...
15     t = 11, c = 1   t = 11, c = 2   t = 11, c = 3   11
=====  ==============  ==============  ==============  ==============

Lane cycle s has its operands registered at edge P + 4 + s. The multiplier
takes three stages (partial products of 20 x 5 bits, the four real products,
the complex sum) and the accumulator a fourth, so product s is in the
accumulator at edge P + 8 + s.

Weight reads
~~~~~~~~~~~~

Word t of the current bank b (address 12b + t) is read with the SRAM
enabled in cycle P + 1 + floor(4t / ``LANES``), so it is read once for the
sample. The network registers the word at edge P + 3 + floor(4t / ``LANES``)
and holds it for every lane cycle that uses it. Two lanes use each word in
two consecutive cycles, so one word register is enough, and three lanes keep
two word registers (t mod 2) because consecutive words overlap. With two
lanes the SRAM is busy in the odd cycles P + 1 to P + 23. All other SRAM
cycles belong to the updater, the commands and the bus, in that order of
priority.

The weight of a masked slot and its term are both forced to zero before the
multiplier, so a word that was never written cannot reach the accumulators.

Lane sum and output
~~~~~~~~~~~~~~~~~~~

The accumulators of chain c over all lanes add up to acc_c (exact). With two
lanes every chain is in one lane (chains 0 and 2 in lane 0, 1 and 3 in lane
1), so the sum is only a choice and the receive path takes it straight from
the accumulators in cycle P + 7 + C. With three lanes the network registers
the sum at edge P + 8 + C. The receive path then computes::

    e_c  = sat16(r_c - rne(acc_c, 19 - Ew[b][c]))
    co_c = e_c   if cfg_cancel_en and the sample has a vector
    co_c = r_c   otherwise

where Ew[b][c] is the exponent of chain c of the sample's bank, so the shift
is 0 to 51. The residual e is formed whether or not
cancellation is enabled. The shift and the rounding bits are registered one
edge after the sum is ready, and the output registers load ``co_valid`` and
``co_sample`` one edge later.

======================================  =========  ===========
Step                                    two lanes  three lanes
======================================  =========  ===========
strobe sampled at the pin (edge)        P          P
accept, number, lookup request          P + 1      P + 1
vector and mask ready                   P + 2      P + 2
first lane operands registered          P + 4      P + 4
last product in the accumulators        P + 31     P + 23
lane sum registered                     none       P + 24
shift and rounding bits                 P + 32     P + 25
output registers loaded                 P + 33     P + 26
``co_valid`` sampled high at edge       P + 34     P + 27
======================================  =========  ===========

The latency L is therefore **34 cycles with two lanes** and 27 with three. A
testbench that samples ``rx_valid`` high at edge P sees ``co_valid`` high at
edge P + L, for every accepted strobe, whatever the bus, the update and the
selection unit do.

Scoring outputs
~~~~~~~~~~~~~~~

For a sample with a vector and ``snap_cand_valid`` = 1, ``score_valid`` is
high in the same cycle as ``co_valid``. ``score_psi`` is the vector's term in
slot ``snap_cand_slot``, ``score_tag`` is ``snap_cand_tag``, and
``score_err`` holds the residuals e_c (chain c in bits [32c+31:32c],
``{Q, I}``). A sample with a pairing error gives no ``score_valid``.

Slot table and commands
-----------------------

The slot table is ``slot_used`` (12 bits) and ``slot_desc`` (12 descriptors
of 21 bits). After a core reset every slot is free and every descriptor is 0.

A ``cmd_valid`` pulse makes its command pending from the next cycle. A
command that arrives while another is pending, or with an op other than 1 or
2, is refused at once. A command pending in cycle P of a boundary sample is
checked against the table, ``best_valid`` and ``best_desc`` of cycle P and is
carried out or refused at edge P + 2 of that sample, which is the command
point (see Update cadence). That is after the bank swap and before the
sample's mask and snapshot are formed, so both see the new table.

=========  ===========================================================  =====================================
Op         Carried out                                                  Refused when
=========  ===========================================================  =====================================
1 load     ``slot_desc[slot]`` = ``best_desc``, ``slot_used[slot]`` =   ``slot`` >= 12, the slot is used,
           1, the reseed below, ``sweep_restart`` pulses                ``best_valid`` = 0, ``best_desc``
                                                                        equals the descriptor of a used slot,
                                                                        or d + max(ob, oc) > 127
2 free     ``slot_used[slot]`` = 0 (the descriptor is kept)             ``slot`` >= 12 or the slot is free
=========  ===========================================================  =====================================

``ev_cmd_done`` or ``ev_cmd_refused`` is high in cycle P + 2 of the command
point (or in the cycle after ``cmd_valid`` for a command refused at once), and
so is ``sweep_restart`` for a load. ``best_desc`` and ``best_valid`` are taken
in cycle P, not when the command arrives.

A load writes zero to words t and 12 + t of the weight SRAM and reseeds row
and column t of P (see Initial values and reseed). These writes finish by
edge P + 12, or by edge P + 73 with two lanes and P + 87 with three when the
reseed needs a rescale, before the update of the same boundary sample reads
P. A bus read of the loaded slot's row, column or weight words before these
writes land, or before a folded load writes the entries back, returns what
the memory held before.

A loaded slot stays masked until a sample is paired with a vector whose
``snap_live`` has the slot set, which is the first vector whose build
started after the load, provided that the transmit stream delivers at least
two samples in the N received samples between two command points. When that
vector was built before a realignment and not paired by then, it is never
paired, and the slot is unmasked by the first vector paired after the
realignment, which was also built after the load. A freed slot is masked
from the command point on.

Update cadence
--------------

Updates run on a fixed grid of received samples. The update interval N is
24 with two lanes and 9 with three (see Interval and lane count). A boundary sample is one whose position,
counted in accepted received samples since the core reset, is a multiple of
N (samples 0, N, 2N and so on, a count that does not wrap with the 24-bit
sample number). At the acceptance of a boundary sample, in this order:

1. If an update is in progress, its new bank becomes the current bank, so the
   boundary sample and every later one are cancelled with it.
   ``ev_update_done`` pulses and ``update_count`` counts.
2. The pending command, if any, is carried out or refused.
3. If ``cfg_update_en`` is 1 in cycle P and the sample has a vector, the
   sample becomes the snapshot of a new update, which completes at the next
   boundary sample. The update uses the values of ``cfg_lambda_m`` and
   ``cfg_delta_exp`` in cycle P + 3 throughout.

An update started at boundary sample q therefore always completes at sample
q + N, and with ``cfg_update_en`` held at 1 and every sample paired, the
bank changes every N received samples. A boundary sample with a pairing error
starts no update, and the next chance is the next boundary. Clearing
``cfg_update_en`` lets an update in progress complete at its boundary and
starts no further one. Setting it takes effect at the next boundary sample.
A core reset abandons the update in progress, and the current bank becomes
bank 0.

The cycle budget below ensures that the update's last store is done before
sample q + N arrives, even with every strobe 36 cycles after the previous
one and a load at the snapshot.

Update arithmetic
-----------------

Notation
~~~~~~~~

Values are integers, and complex values are pairs (I, Q). For a complex z,
mag(z) is max(abs(z.I), abs(z.Q)). bitlen(x) of x >= 0 is the number of binary
digits of x (bitlen(0) = 0). asr(x, s) is floor(x / 2^s). rne and satN are
those of ``spec.rst``. Two primitives are used for every store:

* align(v, s) is sat44(v * 2^s) for s >= 0 and rne(v, -s) for s < 0, on I and
  Q separately. Every v here fits in 44 bits, so shifts beyond 44 either way
  give the same result as 44.
* store(y) = sat20(rne(y, 20)), on I and Q separately.

So the terms of every stored mantissa are aligned 20 bits below its own LSB,
summed exactly, and rounded from there. The snapshot terms phi_t and
residuals e_c are 16-bit, the mantissas p_ij, u_i, k_i and w_ct 20-bit. m is
``cfg_lambda_m`` clamped to 6 to 12 and D is ``cfg_delta_exp`` (two's
complement), both as the snapshot takes them.

Snapshot
~~~~~~~~

For the snapshot sample: U_t = ``slot_used[t]`` after the command point,
phi_t = ``snap_terms`` slot t when mask_t is 1 and 0 otherwise, and e_c the
four residuals of the sample. The update covers the used slots U. Entries
p_ij with U_i = 0 or U_j = 0 are read as 0 and never written.

A slot that is used but not live (loaded after the vector was built) has
phi_t = 0 and a reseeded row, so its u_t and k_t are 0, its row of P stays
zero and its weights stay zero. Only the exponents of its words change.

Gain vector
~~~~~~~~~~~

1. u. For every i with U_i: A_i = sum over j of p_ij * phi_j, exact (at most
   40 bits). With bU = bitlen(max over i of mag(A_i))::

       E_u = clamp(E_P + bU - 33, -32, 31)
       u_i = store(align(A_i, E_P - E_u + 5))

   and Mu = max over i of mag(u_i). The largest u_i lies in 2^17 to 2^18.
   The exponent keeps one guard bit because a sum just below a power of two
   (2^33 - 8, for example) would otherwise round up to 2^19 and saturate.

2. alpha. B = sum over t of (phi_t.I * u_t.I + phi_t.Q * u_t.Q), exact. With
   B+ = max(B, 0)::

       a = 2^24 - 2^(24 - m) + rne(B+, 10 - E_u)

   that is alpha at a scale of 2^-24 (a left shift of B+ when E_u > 10, up
   to 61 bits). Then n = bitlen(a) and D24 = rne(a, n - 24). If D24 = 2^24,
   D24 = 2^23 and n = n + 1.

3. r. R = min(rne(2^42 / D24), 2^19 - 1), where the quotient is rounded to
   nearest with ties to even from its exact remainder, and Er = 25 - n. So
   r = R * 2^(Er - 19) and R lies in 2^18 to 2^19 - 1. The divider is a
   serial restoring divider that produces one quotient bit a cycle. With
   two lanes the scaling of B+ and the normalization of a also move one bit
   a cycle, so the reciprocal takes up to 87 cycles. With three lanes both
   are shifts of one cycle, n comes from a leading-one search, and the
   reciprocal takes 29 cycles from its start to its result for every
   operand. R and n are the same with either lane count.

4. k. With R real::

       E_k = clamp(Er + E_u + bitlen(Mu) - 19, -32, 31)
       k_i = store(align(R * u_i, Er + E_u - E_k + 1))

   and Mk = max over i of mag(k_i). Because bitlen(R) is always 19, the largest
   k_i uses 18 or 19 bits.

Covariance pass
~~~~~~~~~~~~~~~

The new exponent comes from the maximum MP of the previous pass (and of any
reseed since), with one guard bit::

    E_P' = clamp(E_P + bitlen(MP) - 18, -32, 31)

A row t with U_t is held when its diagonal entry, as stored before the pass
at exponent E_P, has reached delta::

    p_tt.I >= 2^g,  g = clamp(D - E_P + 19, 0, 19)

This is the comparison of the diagonal test below, made on the stored value.
When a load is folded into the u pass (three lanes, see Initial values and
reseed), the value compared is the diagonal as the u pass rounds it, at the
new exponent.
The clamp changes no outcome, because p_tt.I is an integer of at most
2^19 - 1, so g = 19 never holds. The held rows are fixed for the whole pass,
so a diagonal that the pass stores does not change them. The updater takes
them from the diagonal entries that the u pass reads.

For every i <= j with U_i and U_j::

    X = align(p_ij, E_P - E_P' + 20) - align(k_i * conj(u_j), E_k + E_u - E_P' + 1)

The entry is not divided by lambda, and Y = X, in two cases:

* i = j and X.I >= 2^h with h = clamp(D - E_P' + 39, 0, 46), so the
  diagonal has reached delta (X.I is always below 2^45, so h = 46 never
  holds)
* i != j and row i or row j is held

Otherwise::

    Y1 = X + asr(X, m)
    Y  = Y1 + asr(Y1, 2m)

which is X / lambda to within 2^-4m. Then p'_ij = store(Y), with
p'_ii.Q = 0 on the diagonal, and the mirror p'_ji = (p'_ij.I,
sat20(-p'_ij.Q)) is written too. MP becomes the maximum of mag(p'_ij) over the
pass and E_P becomes E_P' at the end of the pass.

The held rows matter when several terms lose their excitation together, as
every term that uses a muted chain does. Without them the entry between two
such slots grows by 1/lambda every update until P is no longer positive
definite.

A diagonal entry that is not divided always belongs to a held row. Its
product k_t * conj(u_t) is never negative, so X.I >= 2^h means that the stored
p_tt.I had already reached delta. The reverse does not hold. A held row
whose term is excited again drops below delta and has its diagonal divided
while its off-diagonal entries are not. That keeps P positive semidefinite.
The divided entries form the block of P - k u^H on the rows that are not
held, plus single diagonal entries, which is itself positive semidefinite,
and adding a positive multiple of it to P - k u^H adds no negative
eigenvalue.

Weight pass
~~~~~~~~~~~

b is the current bank and b' = 1 - b. For each chain c, with Me_c = mag(e_c)
and bw[b][c] the bit length of the largest mantissa in chain c of bank b::

    E'_c = clamp(max(Ew[b][c] + bw[b][c] - 18,
                     E_k + bitlen(Mk) + bitlen(Me_c) - 32), -32, 19)

The second term makes room for the largest possible increment, so a weight
vector that starts from zero reaches its scale in one update. For every t with
U_t::

    Y     = align(w_ct, Ew[b][c] - E'_c + 20) + align(conj(k_t) * e_c, E_k - E'_c + 5)
    w'_ct = store(Y)

w'_ct is written to word 12b' + t, Ew[b'][c] becomes E'_c and bw[b'][c]
becomes bitlen of the largest mag(w'_ct) of the pass. The current bank does not
change until the boundary sample (see Update cadence), and each bank keeps
its own four exponents, so a sample is always cancelled with one bank and
that bank's exponents.

Initial values and reseed
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset: Ew = -32 for both banks and all chains, bw = 0, E_P = 0,
MP = 0, E_u = E_k = 0, current bank 0. ``cfg_delta_exp`` resets to 10
(delta = 1024), which is above the steady-state diagonal 2^-m / sigma^2 for
terms of power sigma^2 down to 2^-16 at m = 6.

A load of slot t, with D the value of ``cfg_delta_exp`` in cycle P + 2 of
its command point, U the slots in use before the load and
E_s = clamp(D + 2, -32, 31):

1. If no slot was in use, E_P = E_s and MP = 0.
2. Otherwise, if E_P <= D and E_P < E_s, delta would not fit at E_P, and P is
   first rescaled to E_s. For every i <= j with U_i and U_j::

       p_ij = store(align(p_ij, E_P - E_s + 20))

   with p_ii.Q = 0 and the mirror p_ji = (p_ij.I, sat20(-p_ij.Q)). MP becomes
   the maximum of mag(p_ij) over the rescale and E_P becomes E_s. This is the
   covariance pass with a zero product, no division by lambda and a forced
   exponent.
3. With s = 19 + D - E_P, the delta mantissa is dm = 2^19 - 1 for s >= 19,
   2^s for 0 <= s <= 18, and 1 for s < 0.
4. p_ti = p_it = 0 for every i != t and p_tt = (dm, 0), written in both
   halves of the layout. MP = max(MP, dm).
5. Words t and 12 + t of the weight SRAM are written with zero.

After step 2, dm is delta exactly whenever s >= 0, which holds unless
D = 31 or E_P > D + 19. A rescale to D + 2 gives s = 17, the guard bit that
the covariance pass keeps. The rescale only shifts right, so it never
saturates, and it leaves every used entry within half an LSB of its value.

With three lanes, a load whose command point is the snapshot of an update
does not run the rescale and the reseed of steps 2 and 4 through the store
units. The exponent E_P becomes E_s at edge P + 4, and the update's u pass
reads P as it stands. On its way to the lanes each used entry is rounded to
E_s, rne(p_ij, E_s - E_P) on I and Q, in the cycle of its read, and the
entries of the loaded slot's row and column are replaced by their reseed
values. The u pass reads all 144 entries, both halves of P, so u, the held
rows and MP are exactly those of the rescaled and reseeded P. Each used
entry is written back once at its own address, without a mirror write, and
MP becomes the largest magnitude written back. Three lanes read three
entries a cycle from three different macros, so the write-back adds at most
one write a macro a cycle. The rounding only shifts right, by at least one,
so rounding each half on its own gives the mirror of the rounded upper
entry, as step 2 writes it. A load at a boundary that starts no update
(``cfg_update_en`` is 0, or the boundary sample has a pairing error)
rescales and reseeds as below, with either lane count.

The rescale starts at edge P + 4 of the command point. It reads the upper
triangle in the groups of the P pass, one group a cycle with two lanes and
every other cycle with three, and takes each entry from the read straight to
the store units, without the lanes, so cancellation never delays it. At that
rate no write queue holds more than two entries, and the rescale does not
wait for room. It ends when the queues are empty, 59 or 60 cycles after it
starts with two lanes and 72 to 74 with three, depending on the slots in
use. E_P and MP change at its end, and the reseed of step 4 follows. Like
the rest of the load it acts between updates: with two lanes the update of
the same boundary sample waits for the reseed before its u pass. A
covariance read of the bus window during the rescale can return an entry
before or after its rescale, and the E_P register reads the old exponent
until the rescale ends. A covariance read during a folded load can likewise
return an entry before or after its rounding, and the E_P register reads the
new exponent from edge P + 4.

The exponents of the weights are not changed by a load, because zero is
exact at any exponent.

Saturation
~~~~~~~~~~

``ev_saturated`` pulses in the cycle after any store of an update (u, k, P or
w) clips in sat20 or in the sat44 of align. It can pulse several times in one
update. The residuals of cancellation saturate without an event.

Cycle budget
------------

An update takes 294 complex multiply-accumulates: 144 for u (every entry of
P, used or not, so the time does not depend on the slots), 12 for alpha, 12
for k, 78 for the upper triangle of P and 48 for the weights. Cancellation
takes lane cycles P + 4 to P + 3 + C of every sample. With 36-cycle strobes
each lane has 36 - 24 = 12 free cycles a frame with two lanes (24 products a
frame) and 36 - 16 = 20 with three (60 products).

.. list-table::
   :header-rows: 1

   * - Step
     - Two lanes
     - Three lanes
   * - u (12 rows, ``LANES`` rows at a time)
     - 72 lane cycles
     - 48
   * - alpha (lanes in parallel, then summed)
     - 6
     - 4
   * - k
     - 6
     - 4
   * - P (78 entries)
     - 39, plus cycles lost to macro conflicts
     - 26, plus conflicts
   * - weights (48 products, one word at a time)
     - 24
     - 24
   * - lane cycles in all
     - about 150 (12.5 frames)
     - about 110 (5.5 frames)

The waits between dependent steps (the maximum of u, its rounding, alpha,
the reciprocal, the maximum of k) come to about 150 cycles with two lanes,
which cost their share of free lane cycles. The P and weight passes share the
lanes. The weight pass holds two SRAM words at a time with two lanes, reading
one while the products of the other are stored, and four with three lanes
(word t in buffer t mod 4). A load that needs a rescale at the snapshot
delays the u pass by at most 61 cycles with two lanes. With three lanes it is
folded into the u pass and delays nothing. The datapath unit testbench
(``tests/datapath_tb.v``, run in the simulator with 36-cycle strobes)
measures these points of an update, counted from the edge P of its boundary
strobe:

========================================  ===========  ===============================
Point                                     two lanes    three lanes
========================================  ===========  ===============================
u pass starts without a load, at most     P + 12       P + 14
last reseed write of a load with rescale  P + 72       none, folded (P + 85 at a
                                                       boundary that starts no update)
u pass starts after that load             P + 72       P + 5
first lane operation of the u pass        P + 18       P + 18
last store of the update, at most         P + 631      P + 310
next boundary strobe                      P + 864      P + 324
========================================  ===========  ===============================

The longest update therefore ends 6.5 frames before its boundary with two
lanes and 14 cycles before it with three.

Two P entries of one lane cycle must come from different covariance macros.
The P pass takes the upper triangle column by column in fixed groups of up
to ``LANES`` consecutive entries, and a group ends early where the next
entry would meet a macro that the group already uses. The old entry is read
five cycles after its lane operation starts, so that it meets the product at
the store unit. Each P result is written twice into its macro (entry and
mirror), so each macro takes 36 writes a pass. A write queue of four entries
a macro with two lanes, and of eight with three, absorbs the bursts, and a
group waits while a queue that it writes could overflow.

Interval and lane count
~~~~~~~~~~~~~~~~~~~~~~~

The requirement scales the update interval with the spare lane cycles of a
frame, S = 36 ``LANES`` - 48, to at most 24 x 24 / S samples. That is 24
samples with two lanes (S = 24) and 9.6 with three (S = 60), so 9. N is the
smallest grid whose boundary strobe, 36 N cycles after the boundary strobe of
the snapshot with every strobe 36 cycles after the previous one, comes after
the last store of the longest update that the datapath unit testbench
measures. An update that still ran at its boundary would leave the bank
unchanged, part the RTL from the model, and let a pending rescale start
beside the draining pass, so the testbench fails on it. Two lanes store last
at P + 631 and take N = 24 from the requirement. Three lanes store last at
P + 310, so N = 9 (P + 324) holds with 14 cycles of margin.

At three lanes the update is bound by its dependent steps, not by lane
cycles. The lanes are free in one window a frame, edges P + 36k + 18 to
P + 36k + 37 (window Wk), and each step waits for the next window after the
step it depends on. The run ``make unit-datapath_tb LANES=3`` prints the
launches of its longest update against the windows:

==========================  ==========================  ========================
Step, three lanes           Edges                       Windows
==========================  ==========================  ========================
u pass, 48 lane cycles      P + 18 to P + 97            W0, W1, 8 cycles of W2
alpha, 4 lane cycles        P + 127 to P + 130          W3
reciprocal                  P + 138 to P + 168          from W3 into W4
k, 4 lane cycles            P + 169 to P + 172          W4
P groups (27)               P + 199 to P + 284          W5 to W7
weight words (12, 24 lane   P + 200 to P + 281          W5 to W7
cycles)
last store                  P + 310                     14 cycles before P + 324
==========================  ==========================  ========================

Four parts of the three-lane build give this schedule, and the run needs
each of them:

* The load folded into the u pass (Initial values and reseed). A rescale
  through the store units would hold the u pass until P + 85, and the u pass
  would end in W3.
* The reciprocal of fixed length, 29 cycles, so that k falls in W4.
* Four weight-word buffers and covariance write queues of eight entries.
  A weight word comes back from the store units about 20 cycles after its
  launch, and a queue place is held as long, so two buffers and four places
  let only about two words and four groups through a window.
* Whole words in each window, two lane cycles a word. Packing the 48 weight
  products over all three lanes would spread the last words into W8, because
  a buffer is held for about 20 cycles after its word's last product.

In the P and weight pass of the longest update the lanes launch the 27
groups and 24 weight operations in 51 of their 62 free cycles, wait for
room in a write queue in 3 and for a weight word in 8.

Release 1.3 kept the two-lane schedule at three lanes and stored last at
P + 515 (N = 16). Deeper queues, four buffers and a rescale paced by queue
room, each built and measured on its own, brought it to P + 417 at best,
because the rescale and the reciprocal still pushed alpha, k and the pass
each a window later.

Memory layouts
--------------

Covariance
~~~~~~~~~~

Entry (i, j) of P is held in covariance macro (i + j) mod 4, word
3i + floor(j / 4). Any four consecutive entries of a row or column therefore
lie in four different macros, and an entry and its mirror share a macro.

========  ============================
Bits      Field
========  ============================
[19:0]    I mantissa
[39:20]   Q mantissa (0 on the diagonal)
[63:40]   written as 0
========  ============================

Weights
~~~~~~~

Word 12b + t of the weight SRAM holds the weights of slot t in bank b. Words
24 to 63 are not used.

=================  ============================
Bits               Field
=================  ============================
[64c+19:64c]       I mantissa of chain c
[64c+39:64c+20]    Q mantissa of chain c
[64c+63:64c+40]    written as 0
=================  ============================

Bus windows
-----------

The weights (``win_sel`` 1) and covariance (``win_sel`` 2) windows are served
by the datapath. Every access waits for a cycle in which the datapath leaves
the memory free, and is answered with ``win_ack`` when it is done, so no bus
access can delay cancellation or the update. A mantissa access of the
weights window also waits while the weight pass of an update runs, which is
at most about six frames with two lanes and three with three. A covariance read waits for a cycle in which its
macro is neither read nor written. Exponent accesses are answered in the
cycle after the request. A request is served once, and the next request is
taken after ``win_req`` has been low for a cycle.

======================  ================================================================
``win_addr``            Weights window
======================  ================================================================
[9] = 0                 mantissa: word [8:3] (12b + t), chain [2:1], 0 for I or 1 for Q
                        at [0], 20 bits sign-extended
[9] = 1, [3:0] = 0..7   weight exponent of bank [2], chain [1:0]
[9] = 1, [3:0] = 8      E_P
[9] = 1, [3:0] = 9      E_k
[9] = 1, [3:0] = 10     E_u
[9] = 1, [3:0] = 11     current bank (read only)
======================  ================================================================

A mantissa read of a word 24 to 63, or of a slot that is free, returns 0.
A mantissa write is a read-modify-write of the 256-bit word that nothing else
can interrupt. It is ignored for words 24 to 63, and the fields of a free
slot's word that it does not write become 0. A write to bank b raises
bw[b][c] to the bit length of the written mantissa if that is larger.
Exponent writes take effect in the cycle after their answer. Weight exponents are clamped to -32 to
19 when written, and exponents 12 to 15 read as 0 and ignore writes. Bits
[8:4] are ignored for exponents.

In the covariance window, ``win_addr[8:1]`` = 12i + j and ``win_addr[0]``
selects I (0) or Q (1). Entries (i, j) where slot i or slot j is free, and
addresses 144 to 255 or with ``win_addr[9]`` = 1, read as 0. Writes are
answered and ignored.

The order of a bus write against a running update is free. The update may
read a weight word before or after the write and may overwrite it when it
writes the next bank, and an exponent written during an update may be
replaced when the pass ends. A covariance read during an update can return
an entry of either pass, at either exponent, and during a folded load an
entry before or after its rounding to the new exponent. To set weights that the next
update starts from, clear ``cfg_update_en``, wait until ``core_status[1]``
is 0, and write both banks.

Reset, events and status
------------------------

A core reset frees every slot, abandons an update, clears the pending
command, sets every counter to zero, restarts sample numbering and the
boundary grid, and returns the exponents to their initial values. The gated
banks that hold the descriptors and the exponents have the reset in their
enables, so it acts at its first edge (``clock_gating.rst``). A sample in
the datapath when the reset comes gives no output. Memory contents are kept
but are never read without the masks above.

==================  =============================================================
Signal              Meaning
==================  =============================================================
``ev_rx_drop``      a receive strobe was dropped (cycle P + 1)
``ev_pair_error``   an accepted sample has no vector (cycle P + 3)
``ev_update_done``  an update completed, the bank changed (cycle P + 1 of the
                    boundary sample)
``ev_cmd_done``     a command was carried out
``ev_cmd_refused``  a command was refused
``ev_saturated``    a store of the update saturated
==================  =============================================================

The three counters are 16 bits wide and wrap: ``rx_drop_count`` counts
dropped receive strobes, ``pair_error_count`` accepted samples without a
vector, and ``update_count`` completed updates.

=========  ==================================================================
Bits       ``core_status``
=========  ==================================================================
[0]        current weight bank
[1]        update in progress, set at edge P + 4 of the snapshot sample and
           cleared at edge P + 1 of the boundary sample where its bank
           becomes current
[2]        command pending
[3]        update passes running, set at edge P + 4 of the snapshot sample
           and cleared after the last store (bit 1 stays set until the
           boundary)
[8:4]      accepted received samples since the core reset, modulo N
[15:9]     0
[31:16]    bits [15:0] of the number after that of the last accepted received
           sample (0 after the core reset)
=========  ==================================================================
