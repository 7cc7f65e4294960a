Athi-LL protocol models
=======================

The link protocol of the interface manual (link states, acknowledgement and
replay, credit totals, link start, routing over two networks) is
model-checked with four Murphi models in ``model/murphi``. The message model
follows the flits between two link ends. The transmit pipeline model follows
one transmitter cycle by cycle from the grant to the gearbox. The link start
model follows one port and the crossbar's grants for it cycle by cycle from a
link-down event until the link carries data again. The ring model follows flits
through three sockets to check the two networks and the drain of a link that
goes down. Each model is cut to the smallest size at which its cases still
collide, and each keeps a rule as first written behind a switch, so that the
failing variant can be run again.

Message model
-------------

``link_messages.m`` has two link ends. Each has a transmitter (sequence,
acknowledged base, replay pointer, retry entries, one staging entry, credit
count per pool, pending nak) and a receiver (expected sequence ``E``, nak
state, lane lock, freed total and last received total per pool, region
occupancy). Each end runs the link states DOWN, START, ACKING and UP of the
interface manual. A channel in each direction holds one flit, never reorders
or duplicates it, and can corrupt it (bad CRC, detected). A flit carries its
kind (data, control, ``START``, ``START_ACK``), ``seq``, ``ack_seq``, ``nak``
and one pool's credit total.

Data flows from side 0 to side 1, and side 1 returns acknowledgements, naks
and credit totals in control flits. The two directions use the same rules, so
the second data direction was removed to keep the run inside its limit. Side
1 drains its regions at any time. Every flit in UP carries the total of a pool
chosen freely, which covers any rotation of the pools.

The faults are corruption of any flit, lane lock loss and relock (one nak),
a transmit reset (the flit on the wire is lost without a CRC error), a core
reset of either end (all its state and its transit buffer lost), and a link
disable and enable of either end.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - quantity
     - device
     - model
   * - sequence space
     - 256
     - 4
   * - unacknowledged window
     - 127
     - 2
   * - pools (one class, two networks)
     - 8
     - 2
   * - region per pool
     - 16 (reset value)
     - 1
   * - credit total modulus
     - 256
     - 2
   * - flits on the wire per direction
     - about 20
     - 1

The window binds in the model because the two regions together hold exactly
the window. A scoreboard gives each data flit an id when it is granted and
checks every flit accepted into the transit buffer against the next id
expected. Ids restart with the sequence at each link start and run modulo 8,
so a stale copy one sequence wrap old cannot pass as the expected flit.

The checks are:

- an accepted flit is the next one expected (no loss, duplication or
  reordering within a link start), and a flit freed by an acknowledgement was
  delivered,
- an acknowledgement always lies in the window, a credit count never exceeds
  its region, and no data flit arrives for a full region,
- the window never exceeds its limit, and the replay pointer and the far
  ``E`` stay inside the window,
- credit conservation for each pool while the sender is UP and the receiver
  is ACKING or UP: credits + staged + sent and not yet accepted + region
  occupancy + freed but not yet received = region size,
- no state without an enabled rule, and (in the run without resets) from
  every state a state is reachable in which both ends are UP and every flit
  has been delivered, drained and acknowledged.

The model leaves out the second data direction, the extra ALIGN after
``retrain``, and register writes. Credits are loaded in one step on entering
ACKING, and only flits granted with a credit reach staging. The link start
model covers the eight-cycle credit load and the flits granted before
``xbar_link_up`` rises. The replay timer fires only when the wire is idle,
because ``REPLAY_TIMEOUT`` is far longer than the gearbox. The liveness property is checked only without
resets, because with resets a hung link is always left through another reset.

Transmit pipeline model
-----------------------

``tx_pipeline.m`` has one transmitter in core-clock cycles: the grant writes
staging, the sequence stage assigns the sequence number or selects the next
replay and reads the retry buffer, the field stage inserts the acknowledgement,
nak, credit and CRC fields, and the gearbox takes the flit. A full gearbox
stalls both stages. A control flit is selected only when no data flit is ready
and the pipeline and gearbox are empty. In every cycle a grant, an
acknowledgement or nak, a replay timeout and a change of the own receiver's
state can each occur, so a nak or a timeout lands with flits in any stage. The
wire and the far receiver run asynchronously: the far end accepts in order,
drops duplicates, naks as in the interface manual, and returns its ``E`` - 1
with the nak in an acknowledgement that can be lost.

The sizes are a sequence space of 8, a window of 3, a retry buffer of 4
entries indexed by ``seq`` modulo 4 (as 128 entries by ``seq`` modulo 128 in
the device), one staging entry and one gearbox entry. The payload of each flit
is its own sequence number, so a wrong retry read shows on the wire. The
acknowledgement, nak and credit fields are modelled as one generation bit that
changes whenever the receiver's state changes.

The checks are that every new flit enters the gearbox in sequence order, a
replay starts at ``ack_seq`` + 1 (from the oldest flit after a timeout), no
replay reads a freed or unwritten entry, no flit leaves under another sequence
number, every unacknowledged flit is held in the retry buffer, the window
never exceeds its limit, every flit carries the fields of the cycle in which
it passes the field stage, and from every state all flits can be acknowledged.
Link start and link-down are left out of this model, as are the exact-once
count of nak flags and the pool rotation of the credit field.

Link start model
----------------

``link_start.m`` has one port and the crossbar's column for it in core
cycles, for one pool with a far region of 2 entries. In every cycle the far
end can move the port from START to ACKING or from ACKING to UP, a good
``START`` can take it from UP to DOWN, the host can clear the link enable,
which takes it to DOWN from any state and holds it there, the far end can free
a region entry, and the gearbox can refuse a flit. The crossbar grants the port a flit
in any cycle in which the rules below allow it. In the second start state
every input offers the port a flit in every cycle, so the crossbar grants
whenever it may.

The model follows these rules of the interface manual and delays of the RTL:

- Every grant needs room in the 8 staging entries, counting the grants on
  their way. The crossbar grants without a credit check in DOWN, in START and
  in the first 5 cycles after the port entered ACKING, until the first credit
  load has reached the allocator. It then grants nothing until
  ``xbar_link_up`` rises, and afterwards only with a credit.
- The allocator's load mark, which stops the grants without a credit check,
  is set by the first load and cleared when ``xbar_link_up`` falls. A port
  that went down after entering ACKING and before ``xbar_link_up`` rose
  raises it for one cycle once its eight loads are sent, and the mark clears
  6 cycles after that.
- A grant reaches staging 6 cycles after it is made, so the last flit granted
  without a credit check reaches staging 10 cycles after the port entered
  ACKING.
- The port discards every flit that reaches staging while ``xbar_link_up`` is
  low and issues new flits only while it is high. ``xbar_link_up`` rises in UP
  once the eight credit loads have been sent (8 cycles after ACKING) and no
  sooner than 16 cycles after ACKING.
- The port leaves DOWN when the hold-off has passed, whatever its staging
  holds.

The hold-off is cut to 8 cycles, because the message model covers what
``REPLAY_TIMEOUT`` guards against. Like ``REPLAY_TIMEOUT`` (at least 32
cycles) it exceeds the grant delay. The port's own transit buffer is taken as
empty. A sent flit enters the far region at once, the far region is empty
when the far end answers the start (it leaves DOWN only with its transit
buffer empty), and a freed entry returns its credit at once while the port is
UP. Every grant takes the longest delay. The two delays are taken from the
RTL, not derived by the model. With them, the 16 cycles before
``xbar_link_up`` leave 5 cycles of margin.

The checks are that no flit granted without a credit is sent, no data flit
arrives for a full region, a returned credit never takes the count above the
region, credits + credited flits on their way or in staging + region
occupancy = region size while ``xbar_link_up`` is high, a port in DOWN is
refused by the crossbar for fewer than 12 cycles in a row (the longest
refusal is 9 cycles), and from every state a state is reachable in which
``xbar_link_up`` is high.

Ring model
----------

``link_ring.m`` has three sockets joined in a ring by three links. Every flit
is injected for the socket two hops away in either direction, leaves on
network 1, is forwarded by the middle socket on network 0 and ejected at the
destination. Each link end has one region entry per network. Credits are
abstracted to room in the receiving region and replay is left out. Any link
can go down. A link comes back up once the transit buffers at both of its ends
are empty, and no flit is sent on a link that is not up. After the last link
fault, every region must be able to drain.

Running the models
------------------

``make -C model model`` (or ``make model`` from a Makefile that includes
``model/Makefile``) runs the five passing runs. Each run is ``rumur`` with 4
threads and stuck-state deadlock detection, ``cc -O2 -mcx16 ... -lpthread``,
and the verifier under a limit of 300 s. A run fails when the verifier
reports an error or does not finish within the limit. ``make -C model
model-variants`` runs each failing variant and fails unless it reports its
counterexample. Outputs and logs are written to ``build/model``.

Results
-------

The figures below are from one ``make -C model model model-variants`` run with
rumur 2025.02.02 and 4 threads on the shared build machine, which took 352 s
in all, beside other runs. The run without resets leaves the least margin
under the 300 s limit (266 s in an earlier run on a busier machine). The
state ranges of the variants cover that run and earlier runs of each
variant's verifier, and those of ``link_start_no_cancel`` six runs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 10 15

   * - run
     - switches
     - states
     - time
     - result
   * - ``link_messages``
     - as written
     - 8,811,184
     - 137 s
     - no error
   * - ``link_messages_no_reset``
     - ``RESETS`` false
     - 5,864,420
     - 153 s
     - no error
   * - ``tx_pipeline``
     - as written
     - 1,066,624
     - 26 s
     - no error
   * - ``link_ring``
     - as written
     - 65,536
     - 1 s
     - no error
   * - ``link_start``
     - as written
     - 7,265
     - under 1 s
     - no error
   * - ``link_messages_no_holdoff``
     - ``DOWN_HOLDOFF`` false
     - 23,000 to 47,000
     - under 1 s
     - acknowledgement outside the window, or far ``E`` outside the window
   * - ``tx_pipeline_late_retry_write``
     - ``RETRY_WRITE_AT_SEQUENCE`` false
     - 350 to 3,800
     - under 1 s
     - replay of an unwritten retry entry
   * - ``tx_pipeline_stale_fields``
     - ``FIELDS_RENEWED`` false
     - 170 to 910
     - under 1 s
     - replay carries stale fields
   * - ``link_ring_one_network``
     - ``TWO_NETWORKS`` false
     - 1,200 to 4,400
     - under 1 s
     - deadlock
   * - ``link_ring_no_discard``
     - ``DISCARD_FOR_DOWN_OUTPUT`` false
     - 3,200 to 15,100
     - under 1 s
     - deadlock
   * - ``link_start_early_issue``
     - ``DISCARD_UNTIL_LINK_UP`` false
     - 60 to 420
     - under 1 s
     - data flit sent without a credit
   * - ``link_start_short_wait``
     - ``UP_WAIT`` 8
     - 570 to 880
     - under 1 s
     - data flit sent without a credit
   * - ``link_start_staging_guard``
     - ``DOWN_IGNORES_STAGING`` false
     - 6,659
     - under 1 s
     - the link never comes up (liveness)
   * - ``link_start_no_cancel``
     - ``LOAD_CANCEL`` false
     - 730 to 1,620
     - under 1 s
     - a port in DOWN is never granted again

The states of a failing variant, and which check fails first, vary from run
to run with the thread schedule. A liveness failure is found only after the
whole search, so ``link_start_staging_guard`` always reports all its states.

Faults found
------------

Stale START_ACK after a quick reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ends start, side 1 reaches ACKING and sends ``START_ACK`` flits, side 0
reaches UP and sends data flit 0, and side 1 accepts it and enters UP. Side
0 then takes a core reset and returns to START at once. A ``START_ACK`` that
side 1 sent while it was still in ACKING is on the wire, and side 0 takes it
as an answer and enters ACKING with sequence 0. Side 1 is UP with ``E`` = 1,
so its next control flit acknowledges sequence 0, which side 0 has not sent.
Had side 0 sent new flits, side 1 would have dropped them as duplicates and
acknowledged them, losing acknowledged data and leaving the credit totals of
the two ends apart.

The rule added is a hold-off in DOWN. A port leaves DOWN, after a reset or a
link-down event, no sooner than ``REPLAY_TIMEOUT`` core cycles after it entered
DOWN, and ``REPLAY_TIMEOUT`` must exceed the link round trip. Every flit that
either end sent before the link-down has then arrived and been ignored. The
model expresses the hold-off as "no flit sent before the link-down, and no
flit the far end sent before receiving the last of those, is still on the
wire".

Transit buffer that never drains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Socket 1 holds, in the transit buffer of its link to socket 0, a network 1
flit to be forwarded to socket 2, and in the transit buffer of its link to
socket 2 a flit to be forwarded to socket 0. Both links go down. Each port
waits for its own transit buffer to empty before it returns to START, and the
crossbar grants nothing to a port that is not UP, so neither flit leaves and
neither link comes back. A link that stays disabled blocks the pools of every
other port that routes to it in the same way.

The rule added is that the crossbar keeps granting flits for a link output
whose ``xbar_link_up`` is low, with no credit check, and the port discards
them. The flit leaves its transit region and frees its entry. Such a flit is
lost, as are the flits in the retry buffer and staging of a link that goes
down.

Retry entry read before it is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the retry buffer written in the field stage, a nak that arrives in the
cycle after a new flit is given its sequence number moves the replay pointer
to that flit. The sequence stage then reads its retry entry in the cycle in
which the field stage writes it, and reads the old content. In the device
that is the flit 128 sequence numbers earlier, which would go out under the
new number with a good CRC. The rule is that the retry entry is written in
the cycle its sequence number is assigned.

Rules confirmed
~~~~~~~~~~~~~~~

Two rules of the interface manual were confirmed by their variants. Replays
that carry the acknowledgement and credit fields of their first transmission
send fields older than those already sent, which gives the far end a credit
increment of almost 256 from an old total. One network per class deadlocks the
ring with every region holding a flit for the next link.

The link start variants confirm the rules on staging. When the port issues
new flits as soon as it is UP and discards staging only outside UP, a flit
granted without a credit check before or just after ACKING reaches staging in
UP and is sent, while the allocator holds the far region's full size as
credit. When ``xbar_link_up`` rises right after the eight credit loads, a flit
granted 2 to 4 cycles after ACKING reaches staging after it and is sent. When
the port leaves DOWN only with staging empty and a flit is offered in every
cycle, staging holds a flit in every cycle once the first flit granted in
DOWN has reached it, and the port never leaves DOWN.

Rules settled by the models
---------------------------

- An ``ack_seq`` outside ``base`` - 1 to ``next`` - 1 of the transmitter never
  occurs under these rules. The RTL asserts on it.
- An acknowledgement that passes the replay pointer moves the pointer to
  ``ack_seq`` + 1, so a replay never reads a freed entry.
- A nak restarts a replay in progress from ``ack_seq`` + 1, and the replay
  timer restarts it from the oldest unacknowledged flit.
- Flits already past the sequence stage when a nak or a timeout acts are sent
  unchanged, and the replay follows them.
- The retry entry is written in the cycle its sequence number is assigned.
- The acknowledgement, nak, credit and CRC fields are inserted from the
  receiver's state of the cycle in which the flit passes the field stage,
  replays and control flits included.
- A control flit is selected only when no data flit is ready and the
  pipeline and the gearbox are empty.
- The nak sent after lane relock is sent only in UP. It is sent whether or
  not the nak state is set, and it sets the nak state. Outside UP the repeated
  start flits recover what the lock loss dropped.
- A flit with a bad CRC outside UP is dropped without a nak.
- A good flit that a state does not name is ignored: any flit in DOWN, a
  normal flit in START, ``START`` in ACKING and ``START_ACK`` in UP.
- Entries freed from the transit buffer count toward the running totals only
  in UP. Entries that leave in DOWN belong to the previous link start.
- Credits are loaded as absolute values on entering ACKING. ``xbar_link_up``
  rises only after all eight loads have been sent, because ACKING can be left
  for UP in the cycle after it is entered, and no sooner than the last flit
  granted without a credit check can reach staging.
- A port leaves DOWN once its transit buffer is empty and the hold-off has
  passed, whatever flits are granted to it meanwhile.
- From a link-down event until the first credit load reaches the allocator,
  the crossbar grants flits for the port with a staging check and no credit
  check, and the port discards them.
- The port discards every flit that reaches staging until ``xbar_link_up``
  rises.
- The duplicate range ``E`` - 128 to ``E`` - 1 separates replays from lost
  flits for any window up to half the sequence space, so the window of 127 has
  one flit of margin.

Testbench cases
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - case
     - stimulus
     - check
   * - ``link_quick_reset``
     - Bring the link up with the far end still sending ``START_ACK``, send
       one data flit, then pulse ``core_rst_n`` for a few cycles.
     - The port stays DOWN for ``REPLAY_TIMEOUT`` cycles, comes up with both
       sequences at 0, and no flit is acknowledged without being delivered.
   * - ``link_restart_credits``
     - With credits spent and flits in staging and in the retry buffer, the
       far end sends ``START``, answers the port's ``START`` at once and
       sends a normal flit in the next cycle, while flits for the port are
       offered in every cycle.
     - Staging and retry are discarded, credits are reloaded from the far
       sizes, no data flit is sent before ``xbar_link_up`` rises 16 cycles
       after ACKING, and the far end never sees an overflow.
   * - ``link_restart_flooded``
     - Route every flit of the mesh and of the other links to the port, offer
       one in every cycle, and disable and enable its link.
     - The port leaves DOWN when the hold-off has passed, comes up within its
       start sequence, and no pool is overfilled.
   * - ``transit_drain_links_down``
     - Fill two transit buffers of one socket with network 1 flits routed to
       each other's link, then disable both links.
     - Both ports reach ``drained``, the flits are counted as lost, and both
       links come up again after they are enabled.
   * - ``nak_every_stage``
     - Corrupt one data flit so that the nak arrives 0 to 6 cycles after a
       new flit is given its sequence number, each offset in turn.
     - Every replayed flit carries the payload first sent under its sequence
       number, and the replay starts at ``ack_seq`` + 1.
   * - ``replay_fields``
     - Force a replay while the receive side accepts flits, frees transit
       entries and requests a nak.
     - ``ack_seq`` and every pool's total never go backwards on the wire, and
       exactly one flit carries the nak.
   * - ``lost_nak``
     - Corrupt the flit that carries a nak, and send nothing more.
     - The replay starts from the oldest flit after ``REPLAY_TIMEOUT``, and no
       flit is lost or delivered twice.
   * - ``relock_nak``
     - Drop lock on one lane in the middle of a burst and relock on the next
       ALIGN.
     - ``retrain`` is set while unlocked, exactly one nak follows the relock,
       and no flit is lost.
   * - ``ack_passes_replay``
     - Deliver a plain acknowledgement that covers flits the replay has not
       yet reached.
     - No flit below ``ack_seq`` + 1 is sent again after the acknowledgement.
