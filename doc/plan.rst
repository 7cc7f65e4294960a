Athi-LL specification
=====================

Athi-LL is the SMP link layer of an eight-socket server processor. It joins
the socket's coherent mesh to eight link ports and forwards flits between
links without involving the mesh (route-through). Each port is a copy of one
hardened partition, ``athi_port``, and the top level, ``athi_ll``, holds the
crossbar, its allocator, the mesh queues and the register port. The design is
built in ASAP7 for a 1.0 GHz core clock and signed off at SS, 0.63 V, 100 C
with 5% OCV, hold also at FF.

Everything seen at the ports and registers is specified in the interface
manual (*Athi-LL interface*). That manual fixes the flit layout and the CRC
(section Flit), the lane words (section Lanes), the link protocol, the mesh
handshake, the registers, the reset behaviour and the scan chains. This
document does not repeat them. It gives the structure behind those ports, and
derives the sizes, margins and budgets of the implementation.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 12 12

   * - level
     - module
     - placed as
     - cells (estimate)
     - cells (limit)
   * - partition
     - ``athi_port``
     - ``u_port0`` to ``u_port7``, 4 SRAMs each
     - 24,000
     - 48,000
   * - top
     - ``athi_ll``
     - the block, 8 SRAMs of its own
     - 18,000
     - 36,000

The partition is instantiated without parameter overrides. The only thing
that differs between copies, the port number in the register decode, reaches
each copy as the ``cfg_sel`` select from the top. The block holds about
210,000 cells and 40 SRAM macros as placed.

Data flow
---------

A flit arrives on four lanes, one 32-bit word per lane, on the lane clocks
recovered by the PHY. Each lane writes its words into an elastic buffer, and
the core side takes one word from each lane to form a flit once the lanes are
aligned on ALIGN. The receive link layer checks the CRC and the sequence,
answers with an acknowledgement or a nak, and passes the flit to the route
stage. The route stage writes the flit into the region of the transit buffer
that belongs to its pool and sends an output tag to the allocator.

The allocator at the top matches nine inputs (eight transit buffers and the
injection queue) to nine outputs (eight ports and the ejection queue) once per
core cycle. A grant starts the SRAM read in the source port, and the flit
crosses the crossbar into the destination port's transmit staging. The
transmit link layer fills in the sequence, acknowledgement, credit and CRC
fields, keeps a copy in the retry buffer and writes the flit into the gearbox,
which hands it to the transmit clock of the PHY.

The allocator owns every count that a grant commits: the free staging entries
of each port, the eight link credit pools of each port and the free entries
per class of the ejection queue. It decrements them in the cycle it grants,
and the ports send only increments (a staging entry freed, credits returned by
the far end). A flit therefore never reaches staging without room and credit.

Units of ``athi_port``
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - clock
     - function
   * - ``rx_lane`` (x4)
     - ``rx_lclkL``
     - input register at the pins, IDLE drop, elastic buffer of ``EB_DEPTH``
       words of 33 bits, Gray write pointer
   * - ``rx_deskew``
     - ``core_clk``
     - write pointer synchronizers, occupancy count per lane, lock on ALIGN,
       one word from each lane per flit, loss of lock
   * - ``rx_link``
     - ``core_clk``
     - CRC and sequence check, ack and nak requests, retrain report, credit
       totals turned into increments, start-sequence flits to ``tx_link``,
       control flits dropped
   * - ``rx_route``
     - ``core_clk``
     - network 0 to the ejection queue, network 1 through ``ROUTE``, write
       address in the pool's region, 4-bit output tag per entry
   * - ``transit_buffer``
     - ``core_clk``
     - two SRAMs, 128 flits in eight regions sized by ``REGION``, read started
       by a grant, running total of freed entries per pool
   * - ``xbar_if``
     - ``core_clk``
     - tags to the allocator while its pool for the region holds fewer than 8,
       grants to the SRAM read address, flits to and from the crossbar,
       staging-free and credit pulses, ``xbar_link_up``
   * - ``tx_staging``
     - ``core_clk``
     - eight-entry FIFO written from the crossbar in grant order
   * - ``tx_link``
     - ``core_clk``
     - link states and start sequence, sequence, ack and credit fields,
       control flits, CRC, retry write, replay on nak or timer, window of 127
   * - ``retry_buffer``
     - ``core_clk``
     - two SRAMs, 128 entries indexed by the low 7 bits of the sequence
   * - ``tx_gearbox``
     - ``core_clk`` in, ``tx_pclk`` out
     - eight-flit asynchronous FIFO with Gray pointers both ways, ALIGN and
       IDLE insertion, output registers at the pins
   * - ``port_regs``
     - ``core_clk``
     - port registers on the configuration bus

Units of ``athi_ll``
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - clock
     - function
   * - ``xbar_alloc``
     - ``core_clk``
     - 9x9 allocator with a request pool of 8 tags per input region, one
       allocation per cycle in two stages. The first picks, for each input
       and output, one region by urgency (class response or data, or a head
       that has waited three cycles) and then round robin, with the staging,
       credit, ejection and link checks folded in. A region whose head may
       leave in the current grant gives way to another region of the input
       with a head for the same output. Matching takes two rounds of
       round-robin grant and accept on one-hot matrices, the first with the
       requests that ``RATIO`` favours and the second with the rest and with
       ejection requests of inputs that also have a port request. The first
       stage also makes the first round's grants, from output pointers that
       lag the accepts by one cycle, and the second stage runs the rest. The
       staging, credit and ejection room flags are registered. Each assumes
       that a request in the second stage is granted and that a new request
       follows whenever the flag was set, which can hold back one entry or
       credit more than needed in the cycles where that does not happen. The 16-bit
       LFSR breaks ties between the networks at the ejection output and
       restarts an output's pointer after a grant to the injection queue.
       This follows the iterative matching of *Large-scale IP router using a
       high-speed optical switch element*, section 5, "Arbitration and
       scheduling", with round robin in place of age order, because a full
       age compare over nine inputs does not fit the second stage.
   * - ``tx_arbiter`` (x8, in ``xbar_alloc``)
     - ``core_clk``
     - output stage for one port, which weighs local against pass-through
       flits of one class by ``RATIO`` and checks and spends the credit in the
       grant cycle
   * - ``xbar_data``
     - ``core_clk``
     - nine 128-bit 9:1 multiplexers at the centre of the band, registered on
       exit. The ports' output registers are the entry stage.
   * - ``inject_queue``
     - ``core_clk``
     - four SRAMs (2 wide, 2 deep), 256 flits in four class regions of 64,
       ``INJECT_ROUTE`` lookup, tags to the allocator, ``mesh_inj_ready``
   * - ``eject_queue``
     - ``core_clk``
     - four SRAMs, 256 flits in four class regions of 64, offers class c only
       after ``mesh_ej_ready[c]`` was seen high
   * - ``reg_port``
     - ``reg_clk``, ``core_clk``
     - four-phase handshake, request synchronized into ``core_clk``, top
       registers, configuration bus with one select per partition

Networks and deadlock
~~~~~~~~~~~~~~~~~~~~~

Each class travels on two networks, so a link has eight credit pools. A flit
whose destination is the receiving socket travels on network 0, and a flit
that the receiving socket forwards travels on network 1. A forwarded flit
always leaves on network 0, so a flit crosses at most one intermediate socket.

A network 0 region drains into the ejection queue and waits on nothing else.
A network 1 region waits on a network 0 credit of the next link, or on the
ejection queue. Staging and the gearbox hold only flits that already have
their credit, so they always drain. The waits therefore run from network 1 to network 0 to the ejection queue and never
return, so no cycle of full buffers can form, whatever the routing tables
hold. A wrong table can send a flit to the wrong socket, where it is ejected,
but it cannot block the links. Each class has separate regions, pools and
mesh ready signals at every buffer, so a blocked class does not hold up
another, provided the mesh drains each class as its protocol requires.

Sizes and margins
-----------------

The figures below use these cycle times: 1.0 ns for ``core_clk`` and 1.25 ns
for the lane and transmit clocks. A link carries at most 0.797 flits per ns
(one flit per transmit cycle less one ALIGN slot in 256).

Elastic buffer and deskew range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``EB_DEPTH`` was 8 in the plan, and every even depth from 6 to 12 is
accepted. It is 12 in the design, chosen from the first synthesis (see
`EB_DEPTH chosen`_), which gives 8 words. The deskew range is ``EB_DEPTH`` - 4
words of total skew between the earliest and the latest lane, the phase of
the lane clocks included.

The core reads word k of every lane in the cycle after word k of the latest
lane becomes visible through its pointer synchronizer. Until then the earliest
lane must keep word k and everything written after it. The lag from the write
on the latest lane to the read is:

=====================================================  ======
step                                                   ns
=====================================================  ======
Gray write pointer crossing, at its limit              0.8
two synchronizer stages in ``core_clk``                2.0
phase, up to one core cycle                            1.0
deskew read                                            1.0
lag                                                    4.8
=====================================================  ======

The lag is shorter than four lane cycles (5.0 ns, 4.999 ns at +200 ppm), so
during the lag the earliest lane writes at most 3 words beyond the s words it
is ahead. It then holds word k, the s words of skew and those 3 words, s + 4
entries in all. At s = ``EB_DEPTH`` - 4 the buffer is just full, and the next
write reaches the entry of word k 0.2 ns after the read. The range is
therefore ``EB_DEPTH`` - 4 words.

The lane side has no full check. The PHY delivers a word in every lane cycle
and cannot be held, so a lane-side check could only drop words, and the read
pointer it would compare against arrives through its own synchronizer about
three words late. The check would declare the buffer full three words early
and cut the range at ``EB_DEPTH`` 8 from 4 words to about 1, and at 12 from 8
to about 5. Instead,
``rx_deskew`` counts each lane's occupancy from the steps of the synchronized
write pointer (at most one per core cycle, because the lane clock is the
slower) and from its own reads. A lane seen full, or lanes that disagree at
the head (ALIGN on some lanes only, or ``ctl`` differing), drop lock and cause
a retrain, as the interface manual specifies.

The pointers step through a Gray sequence that changes one bit on every step,
the wrap included, at every even depth. For a depth D the sequence is the D
codes in the middle of the reflected binary code of the next power of two,
from index 2^(n-1) - D/2 to 2^(n-1) + D/2 - 1. Its first and last codes differ
only in the top bit.

Request pool
~~~~~~~~~~~~

A tag occupies a place in the allocator's pool from the cycle ``xbar_if``
registers it until the port sees the grant that removes it: one cycle to the
allocator's input register, two allocation stages, one cycle for the grant to
reach the port. With this loop of 4 cycles and one flit per cycle from an
input, 4 tags are always in flight. The pool adds a working pool of 4 tags at
the allocator, the figure that *Large-scale IP router using a high-speed
optical switch element*, section 5, "Multistage delay from issued request to
received grant", finds necessary for the arbiter to work well. A pool
therefore holds 8 tags per region.

Transmit staging
~~~~~~~~~~~~~~~~

The allocator takes a staging entry at the grant and sees it free again 6
cycles later: the grant reaches the port (1), the SRAM read and the port's
output register (2), the crossbar register (1), the staging write (1), and
the pop with the registered free pulse (1), which the allocator counts as it
arrives. Eight entries let a port take a grant in every cycle of a burst, with
two entries to spare. At the link rate 4.8 entries would be enough.

Transmit gearbox and control flits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gearbox holds 8 flits. Seen from ``core_clk`` an entry is busy for one
gearbox loop: 3.75 ns for the write pointer to cross into ``tx_pclk`` (two
stages and up to one cycle of phase), 1.25 ns for the read into the output
register, 3.0 ns for the read pointer to return into ``core_clk`` and 1.0 ns
for the next write. At the link rate this 9.0 ns loop holds 7.2 flits, so 8
entries keep the transmit side reading in every cycle.

A control flit is written only when no data flit is ready and the gearbox is
empty as seen in ``core_clk``. A data flit can then find at most one control
flit ahead of it, which costs 1.25 ns. Without the rule an idle link would
fill the gearbox with 8 control flits, and the next data flit would wait
10 ns, which breaks the pass-through limit. The rule also sets the rate of
control flits on an idle link to one per gearbox loop, about one every 9 ns.

Credit loop and region defaults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit rule follows *Large-scale IP router using a high-speed optical
switch element*, section 5, "Multistage delay from issued request to received
grant": a pool needs the round trip at its share of the link, plus a working
pool of 4 flits. Socket A spends a credit when its allocator grants the flit,
and may use it again when the freed entry of socket B comes back as a credit
increment. The PHY and channel delay, from the transmit pins of one socket to
the receive pins of the other, is an assumption of this plan (8 ns each way)
until the PHY data sheet gives it.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step, both directions of the link busy, no lane skew
     - ns
   * - A: grant to the transmit pins (pass-through table from the grant on)
     - 11.0
   * - A: wait in staging and gearbox, both full at the link rate (8 entries
       turn over in 10.0 ns, against loops of 7 ns and, at average phase,
       8 ns)
     - 5.0
   * - PHY and channel, A to B (assumption)
     - 8.0
   * - B: receive pins to the transit buffer write
     - 8.5
   * - B: tag, allocation and grant, read started and entry freed
     - 4.0
   * - B: freed total waits for the credit field, up to 8 flits
     - 10.0
   * - B: credit field, CRC and gearbox write
     - 2.0
   * - B: wait in the gearbox behind data
     - 2.0
   * - B: gearbox crossing, read and output register
     - 5.0
   * - PHY and channel, B to A (assumption)
     - 8.0
   * - A: receive pins to the checked flit
     - 7.5
   * - A: increment to the allocator and count updated
     - 3.0
   * - round trip (58.0 inside the two blocks)
     - 74.0

At 0.797 flits per ns the round trip holds 59.0 flits. A pool that carries a
share s of its link therefore needs a region of 59.0 s + 4 flits.

=========================================  ======================
traffic of one link                        region per pool
=========================================  ======================
one pool alone                             63
even over 4 pools                          19
even over 5 pools                          16
=========================================  ======================

The transit buffer's 128 entries are split evenly over the eight pools at
reset, 16 each. With these defaults a link runs at full rate when both its
directions carry data and its traffic is spread over at least five pools, no
pool taking more than a fifth of it. The figure of five pools holds for a PHY
and channel delay up to 8.6 ns each way. A single pool reaches the link rate
with a region of 63 flits, which ``REGION`` can give it while the link is
drained. Lane skew is left out, as in the pass-through table. Each word of
skew adds 1.25 ns in each direction, and at the full range of ``EB_DEPTH`` 8
the loop grows to 84 ns, which needs six pools.

The credit field carries one pool's total per flit. ``tx_link`` chooses among
the pools whose total changed since it was last sent, oldest change first, so
a changed total leaves within as many flits as there are changed pools and
never later than the eighth. When the reverse direction carries no data, the
totals ride only on control flits, one every 9 ns, and k changed pools wait up
to 9k ns. The loop then becomes 62 + 9k ns, and one-way traffic needs larger
regions than the defaults:

=========================================  ======================
one-way traffic of one link                region per pool
=========================================  ======================
one pool alone                             61
even over 4 pools                          24
even over 5 pools                          22
even over 6 pools                          20
=========================================  ======================

Retry window
~~~~~~~~~~~~

Sequence numbers have 8 bits. The receiver must tell a replayed duplicate
(``E`` - 128 to ``E`` - 1) from a flit that follows a loss, so at most half
the sequence space less one, 127 flits, may be unacknowledged. The retry
buffer has 128 entries, indexed by the low 7 bits of the sequence, so an entry
is never rewritten while its flit can still be replayed.

An acknowledgement returns about 55 ns after the flit leaves ``tx_link`` when
the reverse direction is idle (gearbox, 8 ns of PHY, receive check, one
control flit interval, the far gearbox, 8 ns of PHY, receive check). That is
44 flits at the link rate, so the window stalls the link only if the PHY and
channel delay exceeds about 60 ns each way. The reset value of
``REPLAY_TIMEOUT``, 512 cycles, lies well beyond this loop.

Injection and ejection queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each queue has four SRAMs, 256 flits, split into four class regions of 64.
The loops that a region must cover are short (about 10 cycles from a grant
into the ejection queue to the flit leaving on the mesh and its entry counted
free), so the regions are sized by the SRAM depth and absorb mesh stalls. The
injection queue has four request pools of 8 tags, one per class.

Pass-through latency
~~~~~~~~~~~~~~~~~~~~

The limit is 26 ns from the receive pins of one port to the transmit pins of
another, without contention or lane skew.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - ns
   * - input register and elastic buffer write (2 lane cycles)
     - 2.5
   * - write pointer into ``core_clk``, two stages and up to one cycle of
       phase
     - 3.0
   * - deskew and flit register
     - 1.0
   * - CRC and sequence check
     - 1.0
   * - destination lookup, SRAM write, tag registered to the top
     - 1.0
   * - tag registered at the allocator, two allocation stages, grant
       registered
     - 3.0
   * - SRAM read started by the grant, data registered at the port's output
     - 2.0
   * - crossbar multiplexer registered at the centre, staging write
     - 2.0
   * - staging to ``tx_link``, fields and CRC, gearbox write
     - 2.0
   * - write pointer into ``tx_pclk``, two stages and up to one cycle of
       phase
     - 3.75
   * - gearbox read into the output register
     - 1.25
   * - total with crossings of zero delay
     - 22.5
   * - both write pointer crossings at their 800 ps limit
     - 24.1
   * - and behind one control flit in the gearbox
     - 25.35
   * - and behind an ALIGN slot
     - 26.6

In simulation the crossings have no delay, so the worst case that the
testbench can see is 25.0 ns. In the layout the limit holds when the two
write pointer crossings on the path add up to 1.0 ns or less. The write
pointers of the elastic buffers and of the gearboxes are therefore held to
500 ps each, tighter than the 800 ps that applies to every Gray crossing. The
gearbox read pointers keep 800 ps. A local crossing of a few tens of microns
needs far less than 500 ps.

Throughput
~~~~~~~~~~

==================================================  =================
figure                                              flits per 1,000
                                                    core cycles
==================================================  =================
one flit per transmit cycle at 800 MHz              800
less one ALIGN slot in 256                          797
goal (measured by the workload run)                 780
==================================================  =================

The margin of 17 flits covers the IDLE words that the PHY model inserts per
lane for the +-200 ppm case and the edges of the measurement window. A busy
link sends no control flits, because data flits carry the acknowledgement and
credit fields. The crossbar and the transit buffer move one flit per core
cycle, 1.25 times the link rate, and the allocator sees the heads of all eight
regions of an input. Head-of-line blocking inside the regions still limits the
matching when an input's flits spread over many outputs: uniform forwarded
traffic reaches 729.7 per 1,000 cycles on the worst port, under the goal
(*forwarding throughput 1*).

The mesh channels carry one flit per cycle in each direction, so all eight
links together can deliver at most 1,000 flits per 1,000 cycles to this
socket and take as many from it. Every port reaches the link rate in both
directions at once only for traffic that is mostly forwarded.

SRAMs
-----

Every SRAM is a ``fakeregfile_128x64`` two-port macro (8.36 x 33.6 um, one
read and one write port, pins on one long edge, M4) behind ``athi_sram_2p``. A
flit takes two macros side by side. The model is typical-only (0.7 V, 25 C),
so every timing figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 26 24

   * - use
     - level
     - macros
     - organization
     - flits
   * - transit buffer
     - ``athi_port``
     - 2 x 8
     - 2 wide
     - 128 per port
   * - retry buffer
     - ``athi_port``
     - 2 x 8
     - 2 wide
     - 128 per port
   * - injection queue
     - ``athi_ll``
     - 4
     - 2 wide, 2 deep
     - 256
   * - ejection queue
     - ``athi_ll``
     - 4
     - 2 wide, 2 deep
     - 256
   * - total
     -
     - 40
     -
     -

The transit buffer is written by ``rx_route`` and read only on a grant, with
no bypass around the SRAM. The retry buffer keeps the header, sequence and
payload of every data flit, and ``tx_link`` fills in the acknowledgement,
credit and CRC fields at every transmission, replays included.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 16 12 12 12

   * - clock
     - trees
     - sinks per tree (estimate)
     - frequency
     - insertion (ps)
     - skew (ps)
     - source
   * - ``core_clk``
     - 1
     - 5,000 per partition
     - 1.0 GHz
     - 595
     - 100
     - chip PLL
   * - ``pN_rx_lclkL``
     - 32
     - 330
     - 800 MHz +-200 ppm
     - 350
     - 80
     - PHY CDR
   * - ``pN_tx_pclk``
     - 8
     - 150
     - 800 MHz
     - 250
     - 80
     - PHY PLL
   * - ``reg_clk``
     - 1
     - 100
     - 100 MHz
     -
     -
     - service processor

Every clock is asynchronous to every other. In the shift mode every clock runs
at 100 MHz.

The ``core_clk`` pin is on the north edge in the channel between ``u_port1``
and ``u_port2``. The trunk runs 138 um down the channel to the centre of the
band and splits symmetrically to the ``core_clk`` pin at the middle of each
partition's inner edge, about 365 um to the farthest. The band's own sinks
are balanced to the partitions' flops.

Each lane clock drives a local tree beside its pins, which serves only the
lane's input registers, the elastic buffer (one clock gate per entry) and the
write pointer, about 330 sinks at ``EB_DEPTH`` 8 and 440 at 12. Receive data
is timed from the lane clock's edge at its pin, so the tree's delay adds to
the setup margin of the input registers and takes the same amount from their
hold margin, which starts at about 780 ps (the minimum input delay less the
hold uncertainty). The 350 ps target therefore follows from the tree's size.

Each transmit clock drives the gearbox read side and the output registers,
about 150 sinks against the pins. The PHY samples the outputs on its own clock
edge and needs them 813 ps before the next one, so the data must reach the
pins 399.5 ps after the clock edge at the pin (1,250 - 813 - 37.5). The tree's
insertion counts in full against that window. A tree of 250 ps leaves 150 ps,
of which the top's edge strip takes 40 ps (see `Partition port budgets`_) and
clock to output and the output buffer get about 110 ps. A 350 ps tree would
not close, so the transmit trees are held to 250 ps.

Latency budget of ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget is set flat at the slow corner with the 5% late derate that
sign-off and the flat clock check apply, and it holds every register of both
levels in one window. The partitions' flops are the reference. They are
reached through the trunk and the partition's own tree, with no balancing
delay on either, so their arrival is the earliest that the floorplan allows,
and no step delays the trunk to meet the top's registers. The top's register
tree is then delayed to that window once, at its root, by a chain sized after
the tree is built, and a late group of the top is mended by a stronger gate
or buffer, never by delaying the others.

==============================================  ==========  ==========
share, slow corner, late derate                 latest ps   spread ps
==============================================  ==========  ==========
pin to the port buffer's output (BUFx24)        40          0
port buffer to each partition pin (trunk)       230         10
partition pin to its flops (own tree)           240         35
partition flops                                 510         45
top registers and register files                510         45
insertion, every register                       510
skew, latest arrivals                                       45
limit                                           595         100
margin                                          85          55
==============================================  ==========  ==========

The flat check and sign-off read insertion and skew from the latest
arrivals. Read instead with the early derate on the earliest register
(465 ps late is 421 ps early) against the latest, the window spans 89 ps,
less about 4 ps of common path, which still meets 100 ps. Hold across the
window is left to the flow's repair, whose count is recorded with each run.

The shares come from these figures:

- Trunk. *athi_ll clock tree 2* measured the pins at 250 to 265 ps from the
  ``core_clk`` pin before balancing, on placement wires, with four BUFx16f
  stages over 138 + 119 + 59 um. The last stage drives a north and a south
  pin, which were 19 ps apart, because the cross-bar runs 19 um north of
  the band's middle. The 10 ps spread calls for a driver of its own for each
  partition pin, each on an equal length of wire from the column buffer.
  The share must be confirmed on extracted wires: the tree builder's pins
  came about 80 ps later routed than placed (*athi_ll route 3*).
- Partition tree. Its slow view gives 213 to 248 ps, but flat and derated
  the tree read 264 to 280 ps (*athi_ll route 3*), over its 250 ps. The
  budget gives it 205 to 240 ps. The groups behind clock gates set the
  latest arrival. Each gate is an ICGx1 of about 87 ps, because ICG cells
  are kept from the resizer, and the gates are sized by a step of the
  project's own after the tree is built. The view is written with the slew
  that the trunk's last buffer delivers at the pin and with the late
  derate, so that view and flat figure agree within 5 ps.
- Top register tree. About 8,200 clock pins over a band of 485 by 83 um
  need five buffer levels and one gate, an estimate of 270 to 300 ps from
  the port buffer when the tree starts at its output. Clock tree 2 read 686
  to 823 ps (137 ps of spread), because the builder's root sat 80 ps behind
  the port buffer, it added six delay buffers of 156 ps in all, its gates
  were ICGx1 and its target followed the top's median register group. The
  root chain takes up the remaining gap, about 170 ps by this estimate,
  and is sized from the built tree. Clock tree 3, started in the band's
  middle without the builder's balancing, read 414.8 to 581.0 ps before
  the balancing step (placement wires, no derate), so the latest gated
  branches, not a gap, set it, and no root chain was needed.
- Corners. The trunk is mostly wire delay and the root chain is cell delay,
  so they do not scale alike. The chain is therefore built of the trunk's
  own buffer with wire between its stages, and the balance is read at the
  typical and fast corners as well as the slow one. Route 3's skew (178.9,
  135.9 and 115.2 ps at the slow, typical and fast corners) shows a miss
  at the slow corner shrinking by a third at the fast one, which is a
  different tree and no proof for this one.

Interface timing follows the window. The constraints count the input and
output delays of the mesh, register and PHY ports from the mean clock
arrival at the registers behind them (``at_mean_arrival``), so the
budgets in `Partition port budgets`_ and the mesh's 400 ps stand relative to
that arrival, and the latency is handed to integration as the clock's
source-to-register delay.

The hold buffers that the top's tree calls for follow the skew: 4,319 after
the tree and 705 more on the global routes in clock tree 2, with 175 ps of
spread. A tree within this budget should need a small fraction of them.

Clock tree construction
~~~~~~~~~~~~~~~~~~~~~~~

Each level's trees are built by the flow's tree builder with BUFx12 buffers
and clock wires estimated on M5, followed by steps of the project's own
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, ``flow/cts_balance.tcl``):

- Register files are taken off the clock while the tree is built and joined
  to the nearest leaf of the register tree afterwards, each through a BUFx12
  of its own fed from that leaf buffer's input. Left on the tree, the
  builder gives them a macro tree of their own, clocked well ahead of the
  flops that talk to them. The balancing step below counts their clock pins
  as a group of their own; without that they stayed one leaf ahead of the
  registers (183 ps against 338 ps in the partition), which cost the transit
  read address 60 ps of setup.
- In the partition the builder treats clock gates as macro sinks, clustered
  at most four within 10 um, with a BUFx12f at the root of every clock net
  (*athi_port clock tree 4*), and its latency balancer delays the ungated
  registers to the gated branches. At the top the builder takes the gates as
  registers in one tree and balances nothing (``-no_insertion_delay``): its
  balancer had put eleven delay buffers (260 ps) at the root of the top's
  ungated registers to meet its own tree of gates (*athi_ll clock tree 3*).
- At the top every clock gate is an ICGx5, whose clock input has the
  capacitance of the x1, and a gate whose registers spread over more than
  60 um gets a clone, on the same clock, enable and scan enable, for each
  40 um square they stand in. The flow keeps ICG cells from the resizer, and
  an ICGx1 driving the wire to a gated tree 280 um wide took 88 ps at 224 ps
  of slew.
- ``flow/cts_balance.tcl`` measures the latest arrival of every leaf group at
  the slow corner and puts BUFx2 delay buffers ahead of the leaf buffer or
  gate of every group more than 20 ps early. Where that driver also feeds a
  gate or another buffer of the tree, the chain goes beside it, in front of
  the group's registers alone, and ends in a BUFx12. A partition's
  ``core_clk`` pin counts at the top with its own tree's latency from its
  slow view. At the top, the target is the later of the median register
  group and the latest partition's flops, set once in the first round.
- At the top, the partitions' ``core_clk`` pins are also taken off the clock
  while the tree is built, and driven by a trunk of the project's own
  (``flow/athi_ll/clock_trunk.tcl``). A BUFx24 at the pin drives the
  channel's wire down to a BUFx24 in the band's middle, from which the
  builder's tree starts, and after the tree is built an H of BUFx16f runs
  from there to the middle of each half of the band and to each column of
  partitions, whose buffer drives the pins of the partition above and the one
  below. The cross-bar of the H runs 19 um north of the band's middle, clear
  of the register file row. Every partition pin is three trunk buffers from
  the band over the same length of wire. A chain of BUFx12 between the band
  and the builder's tree, sized after the tree, would bring a tree earlier
  than the partitions' flops up to them; otherwise the balancing step delays
  the columns. Left to the builder, the partitions' pins came at 310 to
  350 ps on placement wires and about 430 ps routed.
- The scan chains are reordered along the built tree, keeping each chain's
  flops and its first and last flop, so that neighbours share a leaf
  (``flow/scan_reorder.tcl``). The shift paths then hold by 10 to 20 ps at the
  fast corner without buffers, and the flow repairs hold with a 5 ps margin.

Crossings
~~~~~~~~~

Every counter that crosses a clock boundary does so as a Gray pointer. There
are 48 in the block: 32 elastic buffer write pointers (lane to core), 8
gearbox write pointers (core to tx) and 8 gearbox read pointers (tx to core). The elastic buffer has no
read pointer back into the lane domain. Each pointer has a datapath delay
bound of 800 ps (500 ps for the write pointers, see `Pass-through latency`_)
and a bit-to-bit skew under 250 ps. The words read across a crossing
(elastic buffer words into ``core_clk``, gearbox flits into ``tx_pclk``) carry
the same bound, and are safe because the pointer that qualifies them takes at
least two destination cycles. The register request crosses from ``reg_clk``
into ``core_clk`` and the acknowledge back through ``athi_sync``, with the
address and data held stable by the handshake. Single-bit signals (reset
indications, and the extra ALIGN request and its answer, which are toggles of
a handshake) cross through ``athi_sync``. The project's
Gray report gives the delay and skew of every pointer in all eight instances.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through ``athi_reset_sync`` in its own clock. Logic uses the synchronous reset
from that synchronizer. Every reset is also carried into ``core_clk`` by a
synchronizer, and the core reset into the lane and transmit clocks, so each
side of a crossing knows when the other side is in reset. A lane or transmit
reset reaches ``core_clk`` logic through ``athi_reset_sync`` followed by
``athi_sync``, so it asserts as well as releases at a ``core_clk`` edge and
every core register sees it in the same cycle. An asynchronous FIFO
side stays cleared until the other side is known to be cleared.

The visible effect of each reset alone is given in the interface manual
(section Resets). Inside the block it comes about as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - action inside the block
   * - ``core_rst_n``
     - Every core unit, table and count returns to its reset value, and every
       link goes through DOWN and the start sequence. ``mesh_inj_ready`` is
       cleared from the synchronizer's output, so the mesh port accepts no
       flit while the reset is asserted, and ``reg_ack`` stays low.
   * - ``pN_rx_rst_nL``
     - The lane's write side is cleared. In ``core_clk`` the lane's read
       pointer and occupancy are cleared and the port drops lock, sets
       ``retrain`` and waits for the next ALIGN. The link stays UP, and the
       far end replays after the nak sent at relock or after its timer.
   * - ``pN_tx_rst_n``
     - The gearbox read side is cleared and the pins carry IDLE. Two to
       three ``core_clk`` cycles later the write side is cleared and held
       full, so ``tx_link`` keeps its flits. Flits that were in the gearbox
       or entered it in those cycles stay in the retry buffer, and the far
       end's nak or the replay timer recovers them. The read side is released
       only after the write side.
   * - ``reg_rst_n``
     - The handshake returns to idle and ``reg_ack`` falls. The registers are
       in ``core_clk`` and keep their values.

A link restart (a good ``START`` received in UP, or the link disabled)
stops the allocator's grants to that port (``xbar_link_up`` low). Flits
already in the transit buffer are delivered, and flits in staging, in the
retry buffer or granted but not yet arrived are discarded, each discarded
staging entry still returning its free pulse. On entering ACKING the port
loads the far end's advertised region sizes into the allocator as absolute
credit counts (``xbar_credit_load``), so no stale count survives.

Floorplan
---------

The block is a long rectangle. Four partitions sit along the north edge,
``u_port0`` to ``u_port3`` from west to east, and four along the south edge,
``u_port4`` to ``u_port7``. The north row is the south row mirrored (MX), so
every partition has its PHY pins on the die edge. A strip of top-level rows
4 um deep runs between each row of partitions and the die edge for the top's
port buffers. Partitions in a row are 12 um apart, and no top channel is
wider. The middle band holds the crossbar and the allocator at its centre, the
injection and ejection SRAMs at its western end beside the mesh pins, and the
register port beside the register pins on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - block outline (first estimate)
     - um
   * - width, four partitions of 112, three channels of 12 and 8 at each end
     - 500
   * - height, two strips of 4, two partitions of 94 and the band of 80
     - 276

Every outline is a first estimate and is recomputed after the first
synthesis.

The first placement of the top (run record *athi_ll placement 1*) set the
outline on the grids that the partitions and the power straps impose:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - block outline as placed
     - um
   * - width: margins of 8.208, four partitions of 112.32, three channels of
       6.48
     - 485.136
   * - height: two strips of 15 rows (4.05), two partitions of 348 rows
       (93.96) and a band of 307 rows (82.89)
     - 278.91

The channels are 6.48 um, narrower than the 12 um limit, so that the
partitions stand 118.8 um apart, 22 of their 5.4 um M5 strap pitches, and the
top's M5 straps fall between every partition's pins. The band is 307 rows so
that each edge strip holds one pair of M6 straps at the 5.4 um pitch.

Partition
~~~~~~~~~

The partition is sized to 52% utilization, counted on the placed partition
before the clock tree (scan flops, repair buffers, taps and SRAMs over the
core area). Scan adds about 12% to the synthesized area and placement repair about
15%, so the core is (synthesized area x 1.12 x 1.15 + SRAM area) / 0.52.
The utilization after the clock tree and hold repair is reported beside it.

==================================================  ========
first estimate, to be recomputed after synthesis     um2
==================================================  ========
core, 112 x 94 um                                   10,528
placed area at 52%                                  5,475
four SRAMs                                          1,124
left for placed cells                               4,351
synthesized area that fits (/ 1.12 / 1.15)          3,378
==================================================  ========

At 24,000 cells this allows an average of 0.14 um2 per synthesized cell, near
what a mix of ASAP7 flops (0.29 um2) and small gates (0.04 to 0.13 um2) gives.
The height is a whole even number of rows so that the mirrored copies stay on
the row grid: 94 um becomes 348 rows of 0.27 um (93.96 um).

Receive lanes fill the western half of the PHY edge and transmit lanes the
eastern half. Each lane's input registers and elastic buffer sit against its
own pins, and so do the transmit output registers. The transit SRAMs stand
upright between the receive path and the inner edge, the retry SRAMs between
the transmit path and the inner edge, each pair with its pin edges towards the
partition's vertical centre line, where ``xbar_if`` and ``tx_staging`` sit.
They stand three rows below the inner edge, where every signal pin (a 24 nm
square on M4) is centred on an M4 track: off the track grid the router found
only a via access to M5 at each pin, and detailed routing stopped at some of
the pins that face east (``runs/athi_port_route_1.rst``).
The inner edge carries the crossbar, configuration, clock, reset and scan
pins, about 400 in all, centred on the edge so that the mirrored and
unmirrored copies see the same wire lengths to the centre.

Band
~~~~

The band is sized by its wiring. A partition has 357 crossbar and
configuration pins, of which 39 (write, address and write data of the
configuration bus) are common to all partitions. The cut on the west side of
the crossbar carries four partitions, the common bus and the two mesh queues:

==================================================  =======
signals across the cut                              count
==================================================  =======
four partitions, 318 each                           1,272
common configuration bus                            39
injection queue (flit, tag, grant)                  139
ejection queue (flit, free counts)                  133
total                                               1,583
==================================================  =======

M4 (pitch 48 nm) and M6 (pitch 64 nm) give 36.4 horizontal tracks per micron.
A band of 80 um has 2,912 tracks, of which these signals use 55%. The rest
takes the M6 power straps and the band's local routing. The top's own cells
(about 5,500 um2 placed, SRAMs included) fill only about 14% of the band.

The eight register files of the mesh queues stand in one row along the
band's centre line at its western end, from 13 to 159 um. Each pair of a
queue faces a 15 um pocket with its pin edges, the injection queue nearest
the mesh pins. The row leaves 24 um of the band above and 24 um below it free
for east-west wiring on every horizontal layer, with M6 also crossing the
files. In two columns of two files a queue, the files had left 12.6 um of the
band's height free on M2 and M4, and global routing overflowed over them
(``runs/athi_ll_route_2.rst``).

Partition port budgets
----------------------

Every ``xbar_*`` and ``cfg_*`` pin is registered on both sides: inside the
partition at the pin, and at the top at the crossbar or the allocator in the
centre of the band. The cycle is split between the two sides after the
uncertainty, the skew between the two levels and the channel wire are taken
out.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - item
     - ps
   * - ``core_clk`` period
     - 1,000
   * - setup uncertainty (3%)
     - -30
   * - skew between the levels (``core_clk`` skew target)
     - -100
   * - channel wire, about 230 um from the farthest partition pin to the
       centre (estimate)
     - -250
   * - left for the two sides
     - 620
   * - partition share, clock to pin or pin to setup
     - 250
   * - top share, crossbar multiplexer or grant logic and register
     - 370

The partition's constraints therefore place 720 ps outside it (1,000 - 30 -
250) on every ``xbar_*`` and ``cfg_*`` pin, input and output, with a minimum
of 0, except the grant. The grant is not registered in the partition: it
selects the SRAM read address in the cycle it arrives. At the top it leaves
the allocator's register directly, so only clock to output (50 ps), the
channel wire (250 ps) and the skew between the levels (100 ps) lie outside,
and ``xbar_grant_valid`` and ``xbar_grant_region`` get 550 ps outside. The
partition then has 420 ps for the pin buffer, the 8:1 address multiplexer and
the macro's 50 ps setup. The first placement, with 720 ps outside, needed 291
ps of the 200 ps that remained (run record *athi_port placement 2*).

The PHY pins keep the top's pin timing, counted from the clock's edge at the
partition's own clock pin. Each PHY signal, clock or data, passes one buffer
and a few microns in the top's edge strip, taken as 20 ps (estimate). On
receive the clock and the data both pass the strip, so only their mismatch
counts. On transmit the clock comes in and the data goes out, so both count.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - partition pins
     - clock pin
     - input (min, max) ns
     - output (min, max) ns
   * - ``rx_dataL``, ``rx_ctlL``
     - ``rx_lclkL``
     - 0.793, 0.833
     -
   * - ``tx_dataL``, ``tx_ctlL``
     - ``tx_pclk``
     -
     - 0.0, 0.853
   * - ``xbar_grant_*``
     - ``core_clk``
     - 0.0, 0.550
     -
   * - other ``xbar_*``, ``cfg_*``
     - ``core_clk``
     - 0.0, 0.720
     - 0.0, 0.720

Power grid and IR drop
----------------------

Partitions route on M1 to M6, with their grid on M1 and M2 (rails), M5 and
M6 (straps), and supply pins on M6. The SRAMs get a macro grid joined at M4
and M5. The top routes on M1 to M7 and carries power on M8 and M9, joined to
each partition's M6 pins by via stacks. The top's own rows in the band and
the edge strips get rails and M5 and M6 straps as in the partitions, and its
SRAMs a macro grid.

The static IR drop of 3% per rail is split between the levels, because their
drops add. At the typical corner's 0.7 V:

=====================================  ======  =====
level                                  %       mV
=====================================  ======  =====
partition, M6 pins to cells            1.0     7.0
top, bumps to partition pins           2.0     14.0
total                                  3.0     21.0
=====================================  ======  =====

The top takes the larger share because its current travels from bumps about
94 um apart for each net, while a partition is fed at every M6 strap. Every SRAM
counts 1.5 mW, 60 mW for the 40 macros. The partition's check is fed at its
M6 supply pins. The top's check counts each partition as a macro with the
power of the partition's own workload run.

The feed points of the top are the sites of the chip's bump array over the
block. This plan assumes a regular array about 50 um apart, with VDD and VSS
on alternate columns and a column on each edge of the block, so that neither
net feeds an end of the band from one side only. On the 485.136 um core that
is 11 columns 46.9 um apart, the first centred 8 um in from the west edge so
that its 16 um pad lies inside the block: VDD at x = 8 + 93.8i um (i = 0 to
5) and VSS at x = 54.9 + 93.8i um (i = 0 to 4), in rows at y = 15 + 50j um
(j = 0 to 5). The positions follow the outline if it changes, and are replaced
by the chip's bump map when it is known.

Each bump is taken as a 16 um square pad. Three M9 straps of its net, 1.6 um
wide and 6 um apart, run under every bump column with the middle one centred
on it, so the pad lands on all three. The feed points are where the pad
covers them, on a 3 um grid along each strap (15 a bump, written into the
top's sign-off configuration by ``scripts/bump_sites.py``). M8 carries the
current across the columns in 2 um straps at a 6 um pitch for the pair, the
densest the kit allows, since its straps may be at most 2 um wide and need
1 um of space beside a wide neighbour.

Below M8 the band's own grid sets most of the drop, because the band's west
end, with the register files and the queues, draws the most current per area
of the die. The top's M7 straps (0.544 um, which the band hardly routes on)
and its M6 straps (0.416 um) therefore stand at a 2.7 um pitch for the pair,
twice the partition's M6 pitch. The M5 straps keep the partition's width,
since they must fit between the partitions' pins.

The grid analysis draws a hardened block's current from the middle of each of
its supply pin shapes. A partition's pins are whole M6 stripes, which would
put its 56 mA on one line down its centre, so its abstract gives them in
pieces of 10.8 um. Trials on the routed top of *athi_ll route 3* with the grid
built again (``runs/athi_ll_grid_2.rst``) gave:

=====================================================  ======  ======
grid, feed points and partition pins                   VDD %   VSS %
=====================================================  ======  ======
route 3 (5 columns a net, whole pin stripes)           3.42    3.86
the same, pins in pieces                               3.09    3.72
a column on each edge, pins in pieces                  2.97    3.26
and M8 at 2 um, M6 at 0.544 um, M7 at 5.4 um           2.06    2.32
and M6 at 0.416 um and M7 at a 2.7 um pitch            1.72    1.78
=====================================================  ======  ======

Scan
----

Every flop without an asynchronous reset is replaced by a scan flop after
synthesis. The 68 chains are those
of the interface manual (section Scan): in each partition three on
``core_clk``, one for each lane clock and one for the transmit clock, and at
the top three on ``core_clk`` and one on ``reg_clk``. A chain stays inside one
clock domain, so no lockup latch is needed. It is stitched by placement and
reordered along the clock tree once the tree is built (see `Clock tree
construction`_). No chain ends on the first stage of a synchronizer. ``test_mode`` opens every clock gate and makes every internal
reset follow its pin.

===================================  ==========  ==========
chain                                estimate    stitched
===================================  ==========  ==========
partition ``core_clk``, each of 3    1,700       1,403 to 1,404
lane, each of 4                      330         436
transmit                             150         158
top ``core_clk``, each of 3          1,700       2,714 to 2,715
top ``reg_clk``                      100         80
===================================  ==========  ==========

The stitched lengths are those of the placed databases (runs *athi_port clock
tree 2* and *athi_ll clock tree 1*). The register port's two request flops
have since taken an asynchronous clear and left the ``reg_clk`` chain, which
holds 78 flops in route 6 after its ECO. The top's own logic came out larger than
planned, so its ``core_clk`` chains are longer. At 100 MHz the longest chain
shifts in about 27 us. A project script
simulates a shift through every chain.

Implementation rules
--------------------

- LVT is the main threshold voltage. SLVT stays at or below 32% of cells at
  each level.
- Full scan with the chains above. Wide register arrays written under an
  enable (staging, gearbox, elastic buffers, crossbar registers) are clock
  gated through ``athi_clock_gate``, whose test enable is ``scan_en`` or
  ``test_mode``.
- SRAMs, clock gates and synchronizers are used only through ``athi_sram_2p``,
  ``athi_clock_gate``, ``athi_sync`` and ``athi_reset_sync``. No ASAP7 scan
  flop has an asynchronous reset, so only ``athi_reset_sync`` and the
  register port's request flops have one, and they are not scanned. The
  request is cleared at once by the core reset's ``reg_clk`` copy, because a
  clear at the next ``reg_clk`` edge can come after a short core reset has
  ended, and the core logic would then repeat the last access.
- Every Gray crossing is bounded with ``set_max_delay -ignore_clock_latency``
  and ``set_false_path -hold``, and every timing exception has a written
  reason beside it.
- Timing is closed at the partition first. The top reads its abstract views
  (LEF and one Liberty per corner), and a project script times both levels
  flat.
- Timing is repaired after placement and after the tree at both levels. The
  partition then gets a routed-database ECO (``flow/route_eco.tcl``) and is
  routed again. The top, whose detailed routing takes hours, is repaired on
  its global routes instead, in the global routing step
  (``flow/athi_ll/grt_repair.tcl``, *athi_ll route 3*).

Protocol models
---------------

The link protocol (start sequence, acknowledgement and replay, credit totals)
and the credit pools of the two networks are model-checked with ``make model``
before their RTL. What the models cover, what they leave out, and each
counterexample with the test made from it are entered here from those runs.

First synthesis
---------------

Cell counts
~~~~~~~~~~~

Counts from the flow's synthesis step (Yosys, ASAP7 LVT and SLVT at the slow
corner, register files and partitions as black boxes). The partition's
placement (run record *athi_port placement 3*) reached 50% of its core with
the planned outline, so the outline was kept.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 20 20

   * - level
     - cells
     - estimate
     - size bar (1.5 x planned)
     - flops
   * - ``athi_port`` (first synthesis)
     - 24,081
     - 24,000
     - 72,000
     - 6,095
   * - ``athi_ll`` own logic (first allocator reworked once)
     - 43,634
     - 18,000
     - 54,000
     - 7,993

The top exceeds its estimate mainly in the allocator: 68 request pools of 8
tags, eight credit counters of eight pools each and two matching stages take
about 23,000 cells, and the injection and ejection queues hold 3,000 flops
between them. The plan's 18,000 cells did not count the request pools that
the design review added.

EB_DEPTH chosen
~~~~~~~~~~~~~~~

The partition was synthesized (Yosys through the flow's synthesis step, CORNER
WC, LVT and SLVT, SRAMs as black boxes) at three depths, and the depth that
comes nearest to the 24,000-cell estimate was taken.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``EB_DEPTH``
     - cells
     - area (um2, SRAMs included)
     - deskew range (lane words)
   * - 8
     - 22,692
     - 4,313
     - 4
   * - 10
     - 23,498
     - 4,447
     - 6
   * - 12
     - 24,081
     - 4,569
     - 8

``EB_DEPTH`` is 12. The deeper buffer adds about 530 lane-clock flops to each
partition and doubles the deskew range of the planned depth, to 8 lane words
(10 ns). The lane trees grow to about 440 sinks each.

RTL freeze
----------

The RTL is frozen at commit "Staging: clock gate enables no longer wait for
the crossbar's flit valid", the last change to ``rtl/``. The first routed
pass of both levels (``runs/signoff_1.rst``) called for no further change:
the routed partition met setup at sign-off (+3.2 ps at the slow corner), its
misses are in scan hold, routing and slew, the crossings of both levels pass
with their schemes listed, and the bench passes at both levels. The top's
routed timing comes from a routing that the router had not finished, and
was met before routing (``runs/athi_ll_cts_1.rst``). After freeze, an RTL
change needs a reason from a report, a review or a failing test, named in
its commit.
