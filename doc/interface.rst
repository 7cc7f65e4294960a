Athi-LL interface
=================

Athi-LL connects one socket's coherent mesh to eight SMP links. This manual
gives what is seen at the block's ports and registers: the lane words and the
flit, the link protocol between two sockets, the mesh channels, the register
port, and the behaviour at each reset. It is written so that a testbench can be
built from it alone. The partition pins (``athi_port``) are listed at the end
for integration.

Conventions
-----------

All buses are little-endian. A cycle is a rising edge of the clock named. Every
reset input is active low, asserted asynchronously and released synchronously
inside the block. "Good flit" means a flit whose CRC checks.

Top-level ports
---------------

``N`` is the port number (0 to 7) and ``L`` the lane number (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset
   * - ``reg_clk``
     - in
     -
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - async
     - register port reset
   * - ``pN_rx_lclkL``
     - in
     -
     - recovered lane clock, 800 MHz +-200 ppm
   * - ``pN_rx_rst_nL``
     - in
     - async
     - lane reset
   * - ``pN_rx_dataL[31:0]``, ``pN_rx_ctlL``
     - in
     - ``pN_rx_lclkL``
     - lane word and control flag
   * - ``pN_tx_pclk``
     - in
     -
     - transmit clock, 800 MHz
   * - ``pN_tx_rst_n``
     - in
     - async
     - transmit reset
   * - ``pN_tx_dataL[31:0]``, ``pN_tx_ctlL``
     - out
     - ``pN_tx_pclk``
     - lane word and control flag
   * - ``mesh_inj_valid[3:0]``
     - in
     - ``core_clk``
     - a flit of class c is offered
   * - ``mesh_inj_data[127:0]``
     - in
     - ``core_clk``
     - offered flit
   * - ``mesh_inj_ready[3:0]``
     - out
     - ``core_clk``
     - class c can be accepted
   * - ``mesh_ej_valid[3:0]``
     - out
     - ``core_clk``
     - a flit of class c is offered
   * - ``mesh_ej_data[127:0]``
     - out
     - ``core_clk``
     - offered flit
   * - ``mesh_ej_ready[3:0]``
     - in
     - ``core_clk``
     - class c can be accepted
   * - ``reg_req``, ``reg_write``
     - in
     - ``reg_clk``
     - request and direction (1 = write)
   * - ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - byte address and write data
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable, test mode (0 in functional mode)
   * - ``scan_in[67:0]``, ``scan_out[67:0]``
     - in, out
     - per chain
     - scan chains, see `Scan`_

The PHY must keep ``pN_rx_lclkL`` and ``pN_tx_pclk`` running while it holds
the matching reset, because the reset is released through a synchronizer
clocked by that clock.

Flit
----

A flit has 128 bits. The same layout is used on the links and on the mesh
channels.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 127
     - ``type``
     - 1 data flit, 0 control flit
   * - 126:125
     - ``class``
     - 0 request, 1 snoop, 2 response, 3 data
   * - 124
     - ``network``
     - 0 the receiving socket is the destination, 1 the receiving socket forwards
   * - 123:121
     - ``dest``
     - destination socket
   * - 120:118
     - ``source``
     - source socket
   * - 117:110
     - ``seq``
     - link sequence number of a data flit (0 in a control flit)
   * - 109
     - ``retrain``
     - the sender's receiver has lost lane lock
   * - 108
     - ``nak``
     - replay from ``ack_seq`` + 1
   * - 107
     - ``ack_valid``
     - ``ack_seq`` is meaningful (1 in link state UP)
   * - 106:99
     - ``ack_seq``
     - every data flit up to and including this number was received
   * - 98:96
     - ``credit_pool``
     - pool whose total follows
   * - 95:88
     - ``credit_total``
     - running total of entries freed in that pool, modulo 256
   * - 87:16
     - ``payload``
     - 72 bits, carried unchanged from the source to the destination
   * - 15:0
     - ``crc``
     - CRC-16 over bits 127:16

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of
0xFFFF, no reflection and no final inversion. Bits are fed from bit 127 down to
bit 16. Because the register starts at all ones, a flit of all zeros has a bad
CRC.

A pool is the pair of network and class, numbered ``pool = 4 * network +
class``. Each link has eight pools, and each pool has one region of the
receiver's transit buffer.

In a control flit, ``payload[87:86]`` (flit bits 87:86) give the link state of
the sender's start sequence: 0 normal, 1 ``START``, 2 ``START_ACK``. A
``START`` or ``START_ACK`` flit also carries the sender's eight region sizes,
pool p in flit bits ``16 + 8p + 7 : 16 + 8p``. The class, network, dest and
source fields of a control flit are 0. Bits not named here are sent as 0 and
ignored on receipt, apart from the CRC.

Lanes
-----

Each lane carries one 32-bit word per ``pN_tx_pclk`` cycle. A flit travels as
four data words (``ctl`` = 0) sent in the same transmit cycle, lane L carrying
flit bits ``32L+31 : 32L``. Control words have ``ctl`` = 1 and a code in bits
31:24. Bits 23:0 are 0.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - word
     - bits 31:24
     - use
   * - IDLE
     - 0xB5
     - no flit. Sent on all lanes when the transmitter has no flit and during
       its reset. A receiver drops IDLE on each lane, so the PHY may insert
       IDLE on one lane alone to absorb a clock difference.
   * - ALIGN
     - 0xA7
     - sent on all four lanes in the same transmit cycle, once every 256
       transmit cycles whether or not flits flow. The receiver aligns its lanes
       on it.

A control word with any other code is a lane error.

The receiver writes every word other than IDLE into the lane's elastic buffer
of ``EB_DEPTH`` words. It locks when all four lanes show ALIGN at the head of
their buffers, and from then on takes one word from each lane per flit. The
deskew range is ``EB_DEPTH`` - 4 words of total skew between the earliest and
latest lane, the phase of the clocks included. When the lanes disagree (ALIGN
on some lanes and not others, or ``ctl`` differing) or a buffer leaves its safe
range, the receiver drops lock, discards the words it holds, sets ``retrain``
in its outgoing flits and locks again on the next ALIGN. A lane error drops
lock as a disagreement does. A flit lost this way is recovered by a nak or the
replay timer.

A transmitter sends an extra ALIGN within 28 ns of the last word of each good
flit with ``retrain`` = 1 reaching its receive pins (16 transmit cycles after
the flit is checked), so the far receiver does not wait for the periodic one.

Link protocol
-------------

Link states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - state
     - sends
     - leaves on
   * - DOWN
     - IDLE and ALIGN only
     - link enabled, transit buffer empty: START
   * - START
     - ``START`` control flits with its region sizes
     - good ``START`` or ``START_ACK``: ACKING
   * - ACKING
     - ``START_ACK`` control flits with its region sizes
     - good ``START_ACK`` or good normal flit: UP
   * - UP
     - data flits, normal control flits
     - good ``START``: DOWN. Link disabled: DOWN

On leaving START for ACKING the port loads the far end's region sizes, from the
flit that moved it, as its credit counts for the eight pools.
``xbar_link_up`` rises in UP once the eight loads have been sent, and no sooner
than 16 core cycles after the port entered ACKING. A normal flit that moves
ACKING to UP is then handled as in UP. A link-down event after ACKING was
entered but before ``xbar_link_up`` rose raises ``xbar_link_up`` for one cycle
once the eight loads have been sent, so that the crossbar takes the link as
fallen and grants the port again. The transmitter's sequence and the
receiver's expected sequence start at 0 on entering ACKING, and the credit
totals sent and received start at 0. Transit entries freed outside UP do not
count toward the totals. A flit that a state does not name is ignored: any
flit in DOWN, a normal flit in START, a ``START`` in ACKING and a
``START_ACK`` in UP. A bad CRC outside UP gets no nak.

Leaving UP is a link-down event. The port stops accepting flits from the link.
Flits in its retry buffer and its transmit staging are discarded. From the
link-down event until the port loads its new credit counts, the crossbar
still grants flits for that port, with a staging check but no credit check,
so transit buffers elsewhere in the socket keep draining. The port discards
every flit that reaches its staging until ``xbar_link_up`` rises. Between the
credit load and ``xbar_link_up`` the crossbar grants nothing to the port, and
its flits wait. Flits already in its own transit buffer are delivered as
usual. The port returns to START once its transit buffer is empty, so the
sizes it advertises are free, and no sooner than ``REPLAY_TIMEOUT`` core
cycles after it entered DOWN, whatever flits are granted to it meanwhile.
``REPLAY_TIMEOUT`` must exceed the round trip of the link, so that a
``START_ACK`` of the far end's previous start is no longer on the link when the
port starts again.

Data flits and acknowledgements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data flits carry sequence numbers 0, 1, 2 and so on, modulo 256. At most 127
flits are unacknowledged. A port's transmit staging holds 8 flits, and the
crossbar grants the port a flit only while its staging has room, so a port
that receives no acknowledgement takes exactly 135 flits from the crossbar.
The receiver keeps an expected sequence ``E``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - received in UP
     - action
   * - good data flit, ``seq`` = ``E``
     - accepted into the transit buffer, ``E`` = ``E`` + 1, nak state cleared
   * - good data flit, ``seq`` in ``E`` - 128 to ``E`` - 1
     - duplicate of a replay, dropped
   * - good data flit, any other ``seq``
     - dropped, nak sent unless the nak state is set, nak state set
   * - flit with a bad CRC
     - dropped, nak sent unless the nak state is set, nak state set
   * - good control flit
     - acknowledgement and credit fields used, flit dropped

Every flit sent in UP, data or control, carries ``ack_valid`` = 1 and
``ack_seq`` = ``E`` - 1. A nak is carried by exactly one outgoing flit, which
has ``nak`` = 1. When the receiver locks its lanes again after losing lock, it
sends one nak, in UP only and whatever the nak state, and sets the nak state.
The acknowledgement and credit fields of every good flit
received in UP are used, whether the flit itself is accepted or dropped.

The transmitter frees every retry entry up to ``ack_seq``. On a nak it
retransmits every unacknowledged flit from ``ack_seq`` + 1 onwards, in order,
before any new flit. If flits are unacknowledged and no acknowledgement has
advanced for ``REPLAY_TIMEOUT`` core cycles, it retransmits from the oldest.
A nak restarts a replay in progress, and an acknowledgement that passes the
replay point moves it to ``ack_seq`` + 1. Flits already past sequence
assignment are sent unchanged, and the replay follows them. The retry buffer
holds only the header, sequence and payload, written in the cycle the sequence
number is assigned. The acknowledgement, credit and CRC fields are filled in
anew at every transmission, replays included.

Control flits
~~~~~~~~~~~~~

In UP, a control flit is sent when no data flit is ready and the transmit
gearbox is empty as seen from ``core_clk``. Control flits therefore repeat the
acknowledgement and credit state on an idle link without filling the gearbox
ahead of a data flit.

Credits
~~~~~~~

The receiver keeps, for each pool, a running total modulo 256 of the transit
buffer entries freed since the link start. Each outgoing flit carries one
pool's total. A pool whose total changed is sent within eight flits, and the
flits carry the eight totals in rotation while no total changes, so a total
lost to a CRC error is sent again. The sender converts each total it receives
into an increment from the previous total of that pool and adds it to its
credit count. A sender sends a data flit in a pool only with a credit, which
it spends. A flit lost to a CRC error loses no credit, since the next total
carries it.

A data flit that arrives for a full region (a sender that broke the credit
rule) is dropped and sets ``STATUS.overflow``.

Routing
~~~~~~~

A received data flit on network 0 is for this socket and goes to the ejection
queue. A flit on network 1 is forwarded: ``ROUTE[dest]`` gives the output port
(0 to 7) or 8 for the ejection queue. A forwarded flit leaves on network 0, so
a flit crosses at most one intermediate socket.

A flit from the mesh is sent by ``INJECT_ROUTE[dest]``: bits 3:0 give the
output port (0 to 7) or 8 for the ejection queue of this socket, and bit 4 the
network on which it leaves.

Order: the flits of one class and one network that enter on one input (a
link or the mesh) and leave on one output (a link or the mesh) leave in the
order in which they entered. Flits of different classes or networks, or from
different inputs, may pass each other, because each pool has its own region.
A source sends each destination on one network (``INJECT_ROUTE``), so the
flits of one source to one destination keep their order.

Throughput: each link moves one flit per transmit cycle less one slot in 256
for ALIGN, which is 797 flits per 1,000 core cycles. Each region is read at
its head, so forwarded traffic reaches that rate on every port in both
directions at once only when each input's flits go to few outputs (the bench's
ring of three, 779 to 795 per 1,000 cycles). Forwarded traffic spread evenly
over the seven other sockets moves about 730 flits per 1,000 core cycles on
every port each way (*forwarding throughput 1*). The mesh channels carry at most one flit per cycle each
way, which bounds local traffic. A link reaches its rate with the default
regions only when its traffic is spread over enough pools to cover the credit
loop. The specification derives the loop and the regions that a given spread
of traffic needs.

Mesh channels
-------------

A flit transfers in a cycle in which its class's ``valid`` and ``ready`` are
both high. A sender that sees ``ready`` low may hold the flit or withdraw it and
offer another class in a later cycle. Each side sets at most one ``valid`` bit
per cycle.

Injection: ``mesh_inj_ready[c]`` is a register output, except that
``core_rst_n`` clears it asynchronously as it asserts. It does not depend on
``mesh_inj_valid`` in the same cycle, and it is high when the injection region
of class c has room. Each class's injection region holds 64 flits, and a flit
leaves it when the crossbar grants it to its output, so a class whose flits
get no grant holds exactly 64 when ``mesh_inj_ready[c]`` falls. The block takes the class from the ``valid`` bit that is
set and uses only the flit's ``dest``, ``source`` and ``payload``.
``mesh_inj_ready`` is low while ``core_clk`` logic is in reset.

Ejection: ``mesh_ej_valid`` and ``mesh_ej_data`` are register outputs. The
block offers class c only after it has seen ``mesh_ej_ready[c]`` high in the
previous cycle. The ejected flit carries ``class``, ``dest``, ``source`` and
``payload`` as the source injected them. Its ``network`` is that of the last
link crossed (free for a flit that crossed none), and its link fields are not
specified. Each class's ejection region holds 64 flits. A flit enters it when
the crossbar grants it to ejection and leaves it when it transfers on the
mesh, so a class whose ``mesh_ej_ready`` stays low takes exactly 64 flits.

Register port
-------------

A four-phase handshake on ``reg_clk``: the host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises
``reg_ack`` (with ``reg_rdata`` valid for a read) once the access has been done,
the host lowers ``reg_req``, and the block lowers ``reg_ack``. The host starts
the next access only after ``reg_ack`` is low. ``reg_ack`` is low while either
the ``reg_clk`` or the ``core_clk`` logic is in reset, and falls asynchronously
when either reset asserts.

``reg_addr[11:8]`` selects the block: 0 to 7 a port, 8 the top. ``reg_addr[7:2]``
is the word and ``reg_addr[1:0]`` is ignored. Other block numbers and
unlisted words read 0 and ignore writes, with an acknowledge. Bits that no
field names read 0 and ignore writes.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - word
     - name
     - reset
     - bits
   * - 0
     - ``CTRL``
     - 0x1
     - [0] link enable
   * - 1
     - ``STATUS``
     - --
     - [1:0] link state (0 DOWN, 1 START, 2 ACKING, 3 UP), [2] drained, [3]
       lanes locked, [4] rejected (sticky), [5] overflow (sticky). Writing 1
       to bit 4 or 5 clears it.
   * - 2
     - ``REPLAY_TIMEOUT``
     - 512
     - [15:0] core cycles without acknowledgement progress before a replay
   * - 3
     - ``ERRORS``
     - 0
     - [15:0] flits received with a bad CRC in any link state, [31:16]
       replays started, one for each nak or timeout that sends a flit again,
       both saturating, read only
   * - 8 + d
     - ``ROUTE[d]``
     - 8
     - [3:0] output of a forwarded flit for destination socket d
   * - 16 + p
     - ``REGION[p]``
     - 16
     - [7:0] transit buffer entries of pool p

``drained`` is 1 when the link is disabled, its state is DOWN and the transit
buffer is empty. Writes to ``ROUTE`` and ``REGION`` take effect
only while ``drained`` is 1. At other times they are ignored and set
``rejected``. A ``REGION`` write that would make the eight sizes add up to more
than 128 is also ignored and sets ``rejected``. Clearing the link enable is
always accepted: the link goes DOWN at once, which is a link-down event.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - word
     - name
     - reset
     - bits
   * - 0
     - ``ID``
     - 0xA7110001
     - read only
   * - 8 + d
     - ``INJECT_ROUTE[d]``
     - 0x08
     - [3:0] output for destination socket d, [4] network
   * - 16 + n
     - ``RATIO[n]``
     - 0x11
     - [3:0] local weight, [7:4] pass-through weight for output port n

An ``INJECT_ROUTE`` write takes effect at once. Flits of a destination whose
entry changes while they are queued may leave out of order.

``RATIO[n]``: when local flits (from the mesh) and pass-through flits (from
other links) of one class compete for output port n, local flits receive a
share of local weight / (local weight + pass-through weight) of its grants,
within 0.05 of that share in every 1,000 cycles. A weight of 0 counts as 1.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect
   * - ``core_rst_n``
     - All core logic, tables and counts return to their reset values. Every
       link is down and runs its start sequence once the reset ends. Flits
       held in the block, or in flight on a link, are lost. The mesh and
       register ports accept nothing while it is asserted. A register access
       that has not been acknowledged is completed after the reset ends, and
       one already acknowledged is not done again.
   * - ``pN_rx_rst_nL``
     - The lane's buffer and its read side in ``core_clk`` are cleared, and the
       receiver drops lock and locks again on the next ALIGN after the reset
       ends. No flit is lost: the far end replays after a nak or its timer.
   * - ``pN_tx_rst_n``
     - The gearbox is cleared on both sides and the lanes carry IDLE. Flits in
       the gearbox are lost on the link but held in the retry buffer, so the
       far end's nak or the replay timer recovers them.
   * - ``reg_rst_n``
     - An access in progress is abandoned and ``reg_ack`` falls. Registers,
       which are in ``core_clk``, keep their values.

Every access in the first cycle after a reset ends is handled as in normal
operation.

Scan
----

``scan_en`` = 1 shifts every chain by one bit per rising edge of the chain's
clock. ``test_mode`` = 1 opens every clock gate and makes every internal reset
follow its reset pin directly. Every reset pin must be held deasserted (1)
while ``scan_en`` is 1, so that a shift never clears a chain. Chain ``8N + k`` belongs to port N: k = 0 to 2
on ``core_clk``, k = 3 to 6 on ``pN_rx_lclk0`` to ``pN_rx_lclk3``, k = 7 on
``pN_tx_pclk``. Chains 64 to 66 are the top's on ``core_clk`` and chain 67 on
``reg_clk``.

Partition pins
--------------

``athi_port`` has the same PHY pins without the ``pN_`` prefix (``rx_lclkL``,
``rx_rst_nL``, ``rx_dataL``, ``rx_ctlL``, ``tx_pclk``, ``tx_rst_n``,
``tx_dataL``, ``tx_ctlL``), ``core_clk``, ``core_rst_n``, ``scan_en``,
``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``, and the crossbar and
configuration pins below, all on ``core_clk``. Every output is driven by a
register and every input goes to a register, the SRAM read address aside.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - pin
     - dir
     - function
   * - ``xbar_tag_valid``, ``xbar_tag_region[2:0]``, ``xbar_tag_output[3:0]``
     - out
     - a flit entered region r of the transit buffer for output o (0 to 7 a
       port, 8 ejection). Sent in arrival order within each region, only
       while the allocator's pool for r holds fewer than 8 tags.
   * - ``xbar_grant_valid``, ``xbar_grant_region[2:0]``
     - in
     - the head flit of region r is granted, from the cycle after the flit's
       tag. The read starts in this cycle.
   * - ``xbar_flit_out_valid``, ``xbar_flit_out[127:0]``
     - out
     - the granted flit, two cycles after its grant
   * - ``xbar_flit_in_valid``, ``xbar_flit_in[127:0]``
     - in
     - a flit for this port's transmitter, written to staging
   * - ``xbar_staging_free``
     - out
     - one staging entry was freed
   * - ``xbar_credit_valid``, ``xbar_credit_load``, ``xbar_credit_pool[2:0]``,
       ``xbar_credit_count[7:0]``
     - out
     - add ``count`` credits to the pool, or with ``load`` set the pool's
       count to ``count``
   * - ``xbar_link_up``
     - out
     - the link is UP and may carry data flits (see Link protocol), or a
       one-cycle pulse in DOWN that voids the credit load of a start that
       ended before UP. While it is low and no credit load has come since it
       fell, flits granted to this port need staging room but no credit, and
       are discarded
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - one-cycle register access to this port, at most once in four cycles
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid from the second cycle after ``cfg_sel`` and held
