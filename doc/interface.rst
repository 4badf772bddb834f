Interface
=========

The block has three sample interfaces on ``clk``, an AXI4-Lite slave with an
interrupt on ``aclk``, two resets and the scan ports. This document gives what
you see at those ports and in the register map. Unit internals are in
``frontend.rst`` and ``datapath.rst``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 888.889 ps
   * - ``aclk``
     - in
     - 1
     - 
     - bus clock, 1777.778 ps, rising on every second ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - bus reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs
   * - ``tx_valid``
     - in
     - 1
     - ``clk``
     - transmit strobe
   * - ``tx_sample``
     - in
     - 128
     - ``clk``
     - transmit sample of the four chains
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - receive strobe
   * - ``rx_sample``
     - in
     - 128
     - ``clk``
     - received sample of the four chains
   * - ``co_valid``
     - out
     - 1
     - ``clk``
     - cancelled-sample strobe
   * - ``co_sample``
     - out
     - 128
     - ``clk``
     - cancelled sample of the four chains
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``aclk``
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - byte strobes, bit k for ``wdata[8k+7:8k]``
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``aclk``
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - read response, OKAY (0) or SLVERR (2)
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - interrupt, active-high level

Every input is sampled on the rising edge of its clock and every output
changes just after the rising edge of its clock. The sample ports are
registered at the pins. In this document, edge P of ``clk`` is the rising
edge at which an input is sampled, edge P + k is the k-th ``clk`` edge after
it, and cycle P + k is the ``clk`` period that edge P + k starts.

Sample interfaces
-----------------

Bus layout
~~~~~~~~~~

Chain k (0 to 3) of ``tx_sample``, ``rx_sample`` and ``co_sample`` takes bits
``[32k+31:32k]``. Within a chain, I is in the lower half and Q in the upper
half (``{Q[15:0], I[15:0]}``), both 16-bit two's complement in Q1.15. One
strobe carries all four chains of a direction.

Strobes and drops
~~~~~~~~~~~~~~~~~

Every ``clk`` edge at which ``tx_valid`` is high is one transmit strobe, and
the same holds for ``rx_valid``. A valid held high for several cycles is
therefore several strobes. A strobe is accepted when it comes at least 36
cycles after the previous accepted strobe of the same direction (edges P and
P + 36 are both accepted). The first strobe after a core reset is always
accepted. A strobe that comes sooner is dropped. Its sample is ignored, the
drop counter of its direction (``TX_DROPS`` or ``RX_DROPS``) counts it, and
the drop event of the direction is raised. A dropped strobe does not restart
the 36-cycle spacing.

Numbering and pairing
~~~~~~~~~~~~~~~~~~~~~

Accepted transmit strobes are numbered 0, 1, 2 and so on from the core
reset. The first accepted receive strobe after transmit strobe 0 takes the
number of the latest accepted transmit strobe sampled before it, and the
following receive strobes count on from it. Where strobes of both directions
are sampled at the same edge, the receive strobe counts as the earlier one.
Numbers are 24 bits wide and wrap. A realignment (below) numbers the receive
strobes anew after a break in either stream. Received sample q is cancelled
with the term vector of transmit sample q - ``PAIRING.offset``. It has no
vector in these cases:

* the sample comes before transmit strobe 0, or while a realignment is
  armed,
* transmit sample q - ``PAIRING.offset`` came before the latest realigning
  transmit strobe, or its number is negative,
* that transmit sample has not yet arrived or its vector is not yet
  complete,
* its vector has already been replaced.

Such a sample leaves uncancelled (``co`` equals ``rx`` for every chain), is
not used by the update or the selection unit, counts in ``PAIR_ERRORS`` and
raises the pairing event.

Let P(n) be the edge at which accepted transmit strobe n was sampled, and R
the edge of an accepted receive strobe with number q. When the first two
cases above do not apply, the receive sample finds the vector of transmit
sample n = q - ``PAIRING.offset`` when::

    P(n) + 51 <= R <= P(n + 3)

where the upper bound does not apply while strobe n + 3 has not come. The
vector is built in the 51 cycles after the transmit strobe, and three
vectors are kept, so the third accepted transmit strobe after n replaces it.
``datapath.rst`` gives the lookup cycle and the other figures of the
receive path.

Realignment
~~~~~~~~~~~

A pause or a lost strobe in either stream would move the pairing for good if
both streams were simply counted on. The block therefore numbers the receive
strobes anew from the transmit numbering after each break, as after the core
reset. A realignment is armed by:

* the core reset,
* a dropped strobe of either direction,
* a late strobe of either direction, which is an accepted strobe sampled 38
  or more cycles after the previous accepted strobe of its direction. The
  first receive strobe after the core reset is not late.

Gaps of 36 and 37 cycles, which 30.72 MSPS streams give on the 1.125 GHz
clock, never arm a realignment. A late transmit strobe is itself the
realigning strobe. Otherwise the realigning strobe is the first accepted
transmit strobe that comes after the arming strobe, and after a core reset
it is transmit strobe 0. Received samples that come after the arming strobe,
up to the realigning strobe, have no vector, and neither has a late receive
strobe.

Let F(R) be the number of the latest accepted transmit strobe sampled before
edge R. The first accepted receive strobe that comes after the realigning
strobe, at edge R, takes number F(R), and the following ones count on from
it. After the core reset this is the first accepted receive strobe after
transmit strobe 0.

In steady operation a received sample at edge R is therefore paired with the
vector of transmit strobe F(R) - ``PAIRING.offset``, whichever stream starts
first and however late the other one starts. The offset that matches the
distance from the received samples to their transmit samples pairs every
sample, and keeps doing so after each realignment. With transmit gaps of 36
or 37 cycles, strobe F(R) comes at most 37 cycles before R, so offset 0, the
reset value, pairs no sample.

Let A be the edge of the arming strobe. When both streams are regular from
edge A on, with gaps of 36 or 37 cycles and no drops, at most
``PAIRING.offset`` + 2 accepted received samples sampled at or after edge A
have no vector, and every later one is paired. Each of them counts in
``PAIR_ERRORS`` and raises the pairing event like any other sample without a
vector. A realignment is not counted. ``CORE_STATUS[31:16]`` shows
one more than the number of the last accepted received sample, so the new
numbering can be read there.

A realignment keeps the slot table, the weights, P, the update in progress,
the update grid of ``datapath.rst``, the transmit numbering and history, the
term vectors and the selection unit. Vectors built before the realigning
strobe are never used after it. The new numbering is the one the samples
would have had without the break, and so keeps the pairing that the weights
were trained with, as long as every receive strobe keeps its place among the
transmit strobes. Between two 30.72 MSPS streams the distance from a
transmit strobe to the next receive strobe changes by one cycle at most, so
this holds unless the receive strobes come at the edge of a transmit strobe
at some times and one cycle after it at others. In that case a realignment
can move the pairing by one sample.

Cancelled outputs
~~~~~~~~~~~~~~~~~

Every accepted receive strobe gives exactly one cancelled output, in order,
with ``co_valid`` high for one cycle. The output leaves a fixed number of
cycles L after the strobe at the pin, whatever the traffic on the bus and the
state of the update and the selection unit. A strobe sampled at edge P gives
``co_valid`` sampled high at edge P + L. L is stated in ``datapath.rst`` and
is at most 44 cycles. Dropped strobes give no output.
While ``CONTROL.cancel_en`` is 0, ``co`` equals ``rx`` for every sample, with
the same latency.

AXI4-Lite slave
---------------

Transfers
~~~~~~~~~

The slave takes 16-bit byte addresses and 32-bit data. Address bits [1:0] are
ignored, so every access is to the aligned word. The write address and write
data channels are independent. You can present AW before W, W before AW, or
both in the same cycle, and the slave accepts each one when it is ready for
it. A write is carried out once both have been accepted.

The slave holds one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are low from the handshake of their channel until the write
response has been accepted, and ``s_axi_arready`` is low from the read
address handshake until the read data have been accepted. Further requests
wait in their valid state. When a complete write (both AW and W) and a read
are waiting at the same ``aclk`` edge, the write is carried out first.
Otherwise requests are carried out in the order in which they become
complete. Reads and writes are never carried out at the same time, so a read
that follows a write to the same address, after its response, returns the
written value.

``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until their ready is seen.
Readies never depend combinationally on valids.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Response
     - Effect
   * - mapped register or window word
     - OKAY
     - as the register map says
   * - address in no register and no window range below
     - SLVERR
     - none, read data 0
   * - write to a read/write window with ``wstrb`` other than ``1111``
     - SLVERR
     - nothing written
   * - ``COMMAND`` write with op 1 or 2 while a command is pending
     - SLVERR
     - command dropped
   * - ``COMMAND`` write with op 1 or 2 and slot 12 to 15
     - SLVERR
     - command dropped
   * - transfer cut off by a core reset (see Resets)
     - SLVERR
     - unspecified, read data 0

Byte strobes
~~~~~~~~~~~~

A register write changes only the bytes whose strobe is set. A write with
``wstrb`` = ``0000`` changes nothing and is answered OKAY. A field that spans
two bytes takes each byte from its own strobe, and a clamped field
(``CONTROL.lambda_m``, ``WINDOW``) is clamped after the bytes are merged.
A ``COMMAND`` write issues a command only when ``wstrb[0]`` is set. A
window write needs all four strobes. Writes to read-only registers and to
read-only windows are ignored and answered OKAY, whatever their strobes.

Latency
~~~~~~~

Counted in ``aclk`` edges from the edge that completes the request (the
later of the AW and W handshakes, or the AR handshake) as edge 0:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response valid after edge
   * - ``ID``, ``IRQ_STATUS``, ``IRQ_ENABLE``, unmapped addresses,
       window writes without all strobes, writes to read-only window words
     - 1
   * - other registers
     - 3
   * - windows
     - 4 or more, with the wait for the memory

A request that becomes complete while the other one is carried out, up to
the edge after which the other's response is valid, takes that edge as its
edge 0. When both are core register or window accesses (latency 3 or more),
it takes the next ``aclk`` edge, because the core clears its done level for
the first one there. A core register write takes effect, and a core
register read takes its value, at the ``clk`` edge that coincides with
``aclk`` edge 2. The wait for a memory has no fixed bound in cycles, but it
always ends (see Shared resources).

Register map
------------

The access types are RW (read and write), RO (read only), WO (write only,
reads return 0) and W1C (write one to clear). Unused bits read 0 and ignore writes. ``ID``,
``IRQ_STATUS`` and ``IRQ_ENABLE`` are on the bus side and take their reset
values from the bus reset. All other registers are in the core domain and
take theirs from the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50494D43
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000801
     - [0] ``cancel_en``, [1] ``update_en``, [2] ``select_en``,
       [11:8] ``lambda_m`` (6 to 12, written values outside clamp to
       the nearer end)
   * - 0x008
     - ``PAIRING``
     - RW
     - 0
     - [7:0] ``offset``, transmit samples between a received sample and
       its vector
   * - 0x00C
     - ``WINDOW``
     - RW
     - 256
     - [15:0] ``W``, received samples a candidate is scored over
       (1 to 65535, a written 0 is stored as 1)
   * - 0x010
     - ``DELTA``
     - RW
     - 10
     - [5:0] reseed exponent, two's complement, delta = 2^value
   * - 0x014
     - ``COMMAND``
     - WO
     - 
     - [1:0] ``op`` (1 load, 2 free, 0 and 3 do nothing),
       [7:4] ``slot``
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - [11:0] ``slot_used``, [12] ``best_valid``, [13]
       ``cmd_pending``
   * - 0x01C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [7:0] event bits, see Interrupt
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [7:0] one enable per event bit
   * - 0x024
     - ``TX_DROPS``
     - RO
     - 0
     - [15:0] dropped transmit strobes, modulo 2^16
   * - 0x028
     - ``RX_DROPS``
     - RO
     - 0
     - [15:0] dropped receive strobes, modulo 2^16
   * - 0x02C
     - ``PAIR_ERRORS``
     - RO
     - 0
     - [15:0] received samples without a vector, modulo 2^16
   * - 0x030
     - ``UPDATES``
     - RO
     - 0
     - [15:0] completed updates, modulo 2^16
   * - 0x034
     - ``BEST_DESC``
     - RO
     - 0
     - [20:0] best descriptor of the last completed sweep
   * - 0x038
     - ``BEST_SCORE``
     - RO
     - 0
     - [31:26] score exponent, [25:0] score mantissa bits [33:8]
       (``frontend.rst``)
   * - 0x03C
     - ``CORE_STATUS``
     - RO
     - 
     - fields in ``datapath.rst``
   * - 0x040
     - ``BEST_ENERGY``
     - RO
     - 0
     - [31:26] energy exponent, [14:0] energy mantissa of the best
       window of the last completed sweep (``frontend.rst``)

A write to ``WINDOW`` that changes W restarts the selection sweep. Writing
the value it already holds has no effect. The new values of ``CONTROL``,
``PAIRING`` and ``DELTA`` apply from the ``clk`` cycle after the write takes
effect. ``datapath.rst`` says at which received sample a changed
``cancel_en``, ``update_en``, ``lambda_m``, ``offset`` or ``DELTA`` is
first used.

Memory windows
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Byte addresses
     - Access
     - Contents
   * - 0x1000 to 0x10FC
     - RW
     - dictionary, entry i at 0x1000 + 4i, descriptor in bits [20:0]
   * - 0x2000 to 0x22FC
     - RW
     - weight mantissas, at 0x2000 + 4(8w + 2c + q), where w = 12 x bank +
       slot, c is the chain and q is 0 for I and 1 for Q, 20 bits
       sign-extended
   * - 0x2800 to 0x282C
     - RW
     - exponent registers at 0x2800 + 4k, with k = 0 to 3 for bank 0
       chains 0 to 3, 4 to 7 for bank 1 chains 0 to 3, 8 for P, 9 for k,
       10 for u and 11 for the current bank (RO), 6 bits sign-extended
   * - 0x3000 to 0x347C
     - RO
     - covariance, entry (i, j) at 0x3000 + 4(2(12i + j) + q), 20 bits
       sign-extended
   * - 0x4000 to 0x405C
     - RO
     - term table, the newest complete term vector, slot t at
       0x4000 + 4(2t + q), 16 bits sign-extended

Every other address from 0x1000 to 0xFFFF is answered SLVERR. The weight,
exponent and covariance windows show the datapath's state, and their
meaning and the exponent values are in ``datapath.rst``.

A dictionary entry reads 0 until it has been written after the core reset.
Bits [31:21] of a dictionary write are ignored. The descriptor fields are:
[6:0] bulk delay d, [8:7] chain of operand a, [10:9] chain of b, [12:11]
chain of c, [16:13] offset ob, [20:17] offset oc, so that the operands are
x_a[n - d], x_b[n - d - ob] and x_c[n - d - oc]. A descriptor with
d + max(ob, oc) above 127 is stored, but it is never scored or loaded.

The term table reads 0 while no term vector is complete, which is the case
from the core reset until the first vector completes.

Interrupt
---------

``irq`` is a level on ``aclk``. It is high while any bit of ``IRQ_STATUS`` is
set together with its bit in ``IRQ_ENABLE``, and it follows a change of
either register at the same ``aclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Event
     - Raised when
   * - 0
     - ``tx_drop``
     - a transmit strobe is dropped
   * - 1
     - ``rx_drop``
     - a receive strobe is dropped
   * - 2
     - ``pair_error``
     - a received sample finds no term vector
   * - 3
     - ``update_done``
     - an update completes
   * - 4
     - ``sweep_done``
     - the selection unit completes a sweep
   * - 5
     - ``cmd_done``
     - a slot command is carried out
   * - 6
     - ``cmd_refused``
     - a slot command is refused
   * - 7
     - ``saturated``
     - a store of the update saturates (``datapath.rst``)

Each core event is high for one ``clk`` cycle, cycle X. The bus side copies
it into ``IRQ_STATUS`` at the first ``aclk`` edge at or after edge X + 2, its
copy edge, and ``irq`` follows at the same edge. No event is missed, whatever
its phase against ``aclk``. An event whose copy edge is that of an earlier
event of its kind merges with it into that setting of the bit, and a later
event sets the bit again at its own copy edge. For a dropped transmit strobe
sampled at edge P the event is in cycle P + 1, so the status bit is set at
the first ``aclk`` edge at or after edge P + 3. ``frontend.rst`` and
``datapath.rst`` give the cycles of the other events.

Writing 1 to a status bit clears it, and writing 0 leaves it. A write of
``IRQ_STATUS`` or ``IRQ_ENABLE`` acts at ``aclk`` edge 1 (see Latency), where
its response becomes valid. When an event sets a bit at the same ``aclk``
edge at which a write clears it, the bit stays set. Events are not recorded
while the bus interface is in reset (see Resets).

Commands
--------

A write of op 1 (load) or op 2 (free) to ``COMMAND`` issues a slot command to
the core and sets ``STATUS.cmd_pending``. The core carries the command out,
or refuses it, at its next command point between updates (``datapath.rst``).
Either outcome raises ``cmd_done`` or ``cmd_refused`` and clears
``cmd_pending``. ``STATUS.cmd_pending`` clears at edge P + 3 of the command
point, one edge after the slot table. While a command is pending, a further
command write is answered SLVERR and dropped, so exactly one outcome follows
every accepted command.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Op
     - Carried out
     - Refused when
   * - 1 load
     - the best descriptor of the last completed sweep is written into
       ``slot``, the slot's weights are zeroed in both banks, its row and
       column of P are reseeded with delta, and a new sweep starts
     - the slot is in use, no sweep has completed since the core reset
       (``STATUS.best_valid`` is 0), or the best descriptor is already in a
       slot
   * - 2 free
     - the slot is marked free and is masked from then on
     - the slot is not in use

A load slot stays masked in cancellation and update until the first term
vector built from its new descriptor is the one paired with a received
sample. The exact sample is given in ``datapath.rst``.

Resets
------

Each reset passes a synchronizer on its own clock, when it is asserted as
well as when it is released, so that every flop of a domain takes the reset
at the same edge. ``rst_n`` passes three flops on ``clk`` and ``aresetn``
two on ``aclk``. The raw reset reaches no flop but the first stage of its
synchronizer, and ``aresetn`` also gates ``s_axi_bvalid`` and
``s_axi_rvalid`` at the outputs. Let C be the first ``clk`` edge at which
``rst_n`` is sampled low and E the first at which it is sampled high again.
The core takes its reset values at edge C + 3, is held in reset up to and
including edge E + 2 and runs from edge E + 3. With G and F the first
``aclk`` edges at which ``aresetn`` is sampled low and high, the bus
interface takes its reset values at ``aclk`` edge G + 2, is held in reset up
to and including edge F + 1 and runs from edge F + 2. A reset therefore
needs its clock running. ``rst_n`` must be sampled low at one ``clk`` edge
at least (E >= C + 1), and ``aresetn`` at two ``aclk`` edges at least
(F >= G + 2), so that ``aresetn`` itself still holds the response valids low
at edge G + 1, before the bus interface takes its reset. In scan mode the
synchronizers are bypassed.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the whole core: sample numbering, drop counters, term
vectors, slot table (every slot free), the update in progress, the selection
unit (``best_valid`` = 0) and the configuration registers, which return to
their reset values. Memory contents are kept but are treated as unwritten.
A strobe sampled at ``clk`` edge C + 2 or later, up to edge E + 2, is
neither accepted nor counted. A strobe sampled at edge C or C + 1 is taken,
but the reset at edge C + 3 clears it again, so it gives no output.
``co_valid`` takes its reset value at edge C + 3 like every other output, so
it is sampled low from edge C + 4 until the reset ends. A receive sample in
the datapath when the reset comes gives its output only when its
``co_valid`` is sampled high at edge C + 3 or earlier.

The bus side samples the state of the core at every ``aclk`` edge. The core
counts as in reset for the bus side at every ``aclk`` edge A with
C + 3 < A <= E + 3.

* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low at every
  such edge, the first included. They fall just after the first ``aclk``
  edge at or after ``clk`` edge C + 2 and rise just after the first ``aclk``
  edge at or after ``clk`` edge E + 2.
* A request of which either channel was accepted before the first such edge,
  and that is not yet answered, is answered SLVERR (read data 0) once it is
  complete, without reaching the core. Whether a write answered this way had
  already changed a memory word is unspecified.
* ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` are kept.

A request presented in the first cycle after the readies rise is accepted at
the next ``aclk`` edge (E + 4 at the earliest, when the core runs) and
carried out normally. The first transmit or receive strobe that can be
accepted is the one at ``clk`` edge E + 3.

A reset sampled low at one ``clk`` edge only (E = C + 1) leaves one such
edge, C + 4, when C coincides with an ``aclk`` edge. When C lies between two
``aclk`` edges it leaves none, and the bus side does not see the reset, so
the readies stay high. A core register or window access whose
``aclk`` edge 2 is edge C + 3 is then carried out after the reset, and so is
a window access still under way at that edge, from its start. Either is
answered later than the Latency table gives, a register access one ``aclk``
edge later, and a write carried out this way takes effect after the reset.

Bus reset alone
~~~~~~~~~~~~~~~

A bus reset clears the AXI slave, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low at every
``aclk`` edge from G + 2 up to and including F + 2, so no handshake completes
at G + 2 or later until the bus interface runs. At edges G and G + 1 a
handshake can still complete, but a compliant master holds its valids low
there, because it is in reset at edge G. ``s_axi_bvalid`` and
``s_axi_rvalid`` are low while ``aresetn`` is low, which covers edges G and
G + 1, and at every ``aclk`` edge from G + 2 until the bus interface gives a
new response. A response that was pending when the reset came is therefore
never shown again.

The core runs on: cancellation, the update and the selection unit are not
disturbed, and the configuration registers keep their values. A core access
that was under way when the bus reset came completes in the core, and its
response is discarded. The counters count the events of the bus reset, but
``IRQ_STATUS`` records only events whose cycle ends at or after ``aclk`` edge
F + 2.

The readies rise just after ``aclk`` edge F + 2 when the core is out of
reset. A request presented in the first cycle after the release is accepted
at the first edge with its ready high (F + 3 at the earliest) and is
answered. If a core access from before the reset is still under way, the new
request is accepted but carried out only after that access has completed. A
read and a write that both wait for it are carried out write first, as in
Transfers.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When both resets are released together, readies rise after the later of the
two points above.

Shared resources
----------------

The table gives the outcome wherever two requests can meet on one address or
resource. The bus always yields to the sample path, so no bus access delays a
cancelled output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - bus access to the dictionary while the selection unit reads it
     - the bus access waits. The selection unit reads it at most one cycle
       in three, so the wait is at most one ``clk`` cycle
   * - dictionary write during a sweep
     - the write is carried out and the sweep restarts from entry 0 in the
       next cycle. The best of the last completed sweep and ``best_valid``
       are kept
   * - ``WINDOW`` write that changes W during a sweep
     - the sweep restarts as for a dictionary write
   * - load command carried out during a sweep
     - the sweep restarts as for a dictionary write
   * - bus access to the weight or covariance memories while the datapath
       uses them
     - the bus access waits until the datapath leaves the memory a free
       cycle (``datapath.rst``)
   * - weights mantissa access while the weight pass of an update runs
     - the access waits until the pass has written its last word, at most
       about six frames with two lanes and three with three
   * - covariance read during the u pass of a folded load (three lanes)
     - the read returns the entry either before or after its rounding to
       the new exponent. ``E_P`` reads the new exponent from the command
       point on
   * - bus write to a weight or exponent word during an update
     - order is free: the update may overwrite the written value
   * - command written while an update runs
     - the command waits for the command point after the update
   * - command written while another is pending
     - SLVERR, dropped
   * - read of the term table while a vector completes
     - the read returns either the previous or the new vector, whole
   * - ``CONTROL``, ``PAIRING`` or ``DELTA`` written while samples are in
       flight
     - each received sample uses the values in force at the points given in
       ``datapath.rst``
   * - strobe during a core reset
     - ignored, not counted
   * - strobe in the cycle the core reset ends
     - see Resets, the first acceptable strobe is at ``clk`` edge E + 3
   * - transmit and receive strobes at the same edge
     - the receive strobe counts as the earlier one for numbering and
       realignment (see Realignment)
   * - bus request during a reset or in the first cycle after it
     - see Resets
   * - W1C write and a new event on the same bit at the same edge
     - the bit stays set
