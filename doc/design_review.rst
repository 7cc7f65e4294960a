Athi-LL design review
=====================

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below is a case worked through the plan that failed, the
fix now in the specification, and the test or run that covers it. Testbench
runs are named by their ``+test`` argument.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one head register per class, request, grant and refill take 4
       cycles, so a single-class stream from port 0 to port 5 moves 0.25 flit
       per cycle against the link's 0.8.
     - serious
     - Request pool of 8 tags per region (loop of 4 plus a working pool of
       4), tags sent as flits enter the region, SRAM read started by the
       grant.
     - ``+test=single_pool``, one class from one source with both regions of
       the path set to 64, and ``+test=workload``
   * - R2
     - Staging room and credits counted in the partition but spent at the
       top let four ports be granted into one free staging entry, and
       flits without credit fill staging and block other classes.
     - serious
     - The allocator owns staging free counts, link credit pools and
       ejection room, decrements them at the grant, and receives only
       increments from the ports.
     - ``+test=oversubscribe``, one output oversubscribed by all inputs while
       its link replays, and an assertion in ``tx_staging`` that staging never
       overflows
   * - R3
     - The local against pass-through ratio, applied in staging, has no
       effect: with seven transit inputs and the mesh sending one class to
       port 5, local traffic gets 1/8 whatever the ratio.
     - serious
     - Each port's transmit arbiter is the allocator's output stage and
       applies ``RATIO`` with the credit check in the grant cycle.
     - ``+test=ratio``, local share under saturation at 1:1 and 3:1, within
       5% over 1,000 cycles
   * - R4
     - With one valid and one ready on the mesh, a request flit held on
       ``mesh_inj_*`` without request credit blocks the response that would
       free it, and the same happens on ejection.
     - serious
     - Valid and ready per class, ready registered and independent of valid,
       a class offered only after its ready was seen, room kept for flits in
       flight.
     - ``+test=blocking``, one class blocked at the mesh on both sides while
       the others flow
   * - R5
     - A head bypass around an empty region races a read in flight, so two
       flits land in the head in one cycle and one is lost or reordered.
     - serious
     - No bypass. Every flit is written to and read from the transit SRAM.
     - ``+test=oversubscribe`` (second phase), regions hovering between empty
       and one flit, scoreboard order check
   * - R6
     - A core reset clears sequence and credits at one end only. The far end
       then naks sequence 212 outside the empty window and the link hangs.
     - serious
     - A core reset is a link-down event on every port, and the start
       sequence clears both ends. Flits held at a core reset are lost, as
       specified.
     - ``+test=resets_core``, core reset in mid-traffic, far-end restart,
       access in the first cycle after the reset
   * - R7
     - After a lane reset the receiver waits for ALIGN while a stalled far
       end sends only IDLE, the core side keeps stale pointers, and a lost
       last flit of a burst is never naked.
     - serious
     - ALIGN every 256 transmit cycles regardless of traffic, ``retrain`` in
       outgoing flits, replay timer, lane reset carried into ``core_clk`` to
       clear the read side and lock.
     - ``+test=resets_link``, lane reset alone in mid-traffic and during the
       last flit of a burst, transmit reset alone, no flit lost
   * - R8
     - Region sizes rewritten in traffic shrink a region under 28 stored
       flits, six are overwritten, and the far end overfills it.
     - serious
     - ``REGION``, ``ROUTE`` and enable changes take effect only while the
       link is drained, others set ``rejected``. The receiver advertises its
       sizes at link start.
     - ``+test=single_pool`` and ``+test=registers``, writes rejected in
       traffic, then disable, drain, rewrite and enable
   * - R9
     - PHY budgets counted from the mean register clock hide that a 350 ps
       transmit tree and clock to output overrun the 399.5 ps the PHY leaves
       at its pin.
     - serious
     - Pin timing on the PHY ports, receive input 813 ps minimum and
       maximum, transmit trees held to 250 ps.
     - signoff timing at both levels (``against = "pin"``), clock report of
       transmit insertion against 250 ps
   * - R10
     - The elastic buffer pointer is not Gray at depth 6 or 12: the wrap from
       11 to 0 changes three bits, and a core edge can read words never
       written.
     - serious
     - A one-bit-step sequence from the middle of the reflected code at
       every even depth from 6 to 12.
     - ``make test-gray``, pointer check at depths 6, 8, 10 and 12 (the bench
       runs the chosen depth, 12), and the sign-off crossing check
   * - R11
     - Partitions sized for 52% of synthesized cells reach 60 to 67% once
       placed with scan and repair, and fail the floorplan check.
     - serious
     - Utilization counted on the placed partition before the clock tree,
       core sized as (synthesized area x 1.12 x 1.15 + SRAMs) / 0.52.
     - floorplan check in CI
   * - R12
     - With one region per class, four sockets in a ring with two diagonal
       links down fill every region with flits that wait on the next link's
       credit.
     - serious
     - Two networks per class, network 0 for flits that eject at the
       receiver and network 1 for flits it forwards, at most one
       intermediate socket, eight pools per link.
     - ``make model`` (three sockets in a ring, links going down, one network
       per class shown to deadlock), ``+test=blocking`` (every far end holds
       its network-1 pools while forwarding continues) and ``+test=workload``.
       The bench has one socket and behavioural far ends, so the ring itself
       is only in the model
   * - R13
     - A full check in the lane domain sees the buffer full about three words
       late, so at ``EB_DEPTH`` 8 the safe range is 2 words, not 4.
     - serious
     - No full check in the lane domain. Overflow is seen on the core side
       and causes a retrain, and the range counts total skew with phase.
     - ``+test=lanes``, full deskew range with lanes 400 ppm apart, no flit
       lost
   * - m1
     - Two iterations of a 36-candidate age arbiter in one 1 ns cycle need
       40 to 50 gate levels.
     - minor
     - Allocation in two pipeline stages, priorities formed in the first.
     - signoff timing, setup at SS
   * - m2
     - The crossbar is registered on entry and exit, so the latency table
       was one stage short.
     - minor
     - Table recomputed: 22.5 ns, 24.1 ns with both crossings at 800 ps.
     - ``+test=latency``
   * - m3
     - A ``core_clk`` trunk from the west edge is about 476 um, 540 to
       720 ps with the partition tree, against 595 ps.
     - minor
     - Clock pin on the north edge at the centre, 300 ps for the trunk and
       250 ps in a partition.
     - clock report, insertion per level against its share
   * - m4
     - Acks and credits have no carrier on an idle reverse link, and
       incremental credits in a lost flit are lost for good.
     - minor
     - Control flits when no data flit is ready, credit returns as running
       totals.
     - ``+test=replay``, CRC errors on flits that carry credit totals, and
       ``+test=latency`` on an idle link
   * - m5
     - ALIGN takes one slot in 256, so the link carries 79.7% of the core
       cycles, not 80%.
     - minor
     - Stated. The goal of 780 flits per 1,000 cycles allows for it.
     - ``+test=workload``
   * - m6
     - A transmitter cannot put more IDLE on one lane than another, so it
       cannot produce the +-200 ppm case.
     - minor
     - The testbench's PHY model inserts IDLE per lane.
     - ``+test=lanes``
   * - m7
     - During a transmit reset the pins carry zeros with ``ctl`` = 0, which
       pass a CRC seeded with zero.
     - minor
     - IDLE during reset, CRC seeded with ones.
     - ``+test=resets_link`` (transmit reset), ``+test=replay`` (all-zero flit)
   * - m8
     - With synchronous reset, ``mesh_inj_ready`` stays high a cycle after
       ``core_rst_n`` asserts, and a flit is taken as the queue clears.
     - minor
     - Ready cleared from the reset synchronizer's output.
     - ``+test=resets_core``, offer in every cycle around the reset
   * - m9
     - A PHY that stops a lane clock during reset leaves the lane unreset,
       because the reset is synchronous.
     - minor
     - The interface requires the PHY to keep the clock running while it
       holds the reset. A stopped clock is outside the interface and is not
       tested.
     - ``+test=resets_link`` and ``+test=resets_core`` with clocks running
   * - m10
     - A partition height of 80 um is 296.3 rows, and a mirrored copy needs
       a whole even number of rows.
     - minor
     - Partition height a whole even number of rows (348 rows, 93.96 um).
     - floorplan check in CI
   * - m11
     - The top had power only on M8 and M9, but its own rows and SRAMs need
       lower straps.
     - minor
     - Rails, M5 and M6 straps in the top's rows, a macro grid for its
       SRAMs.
     - signoff power grid and IR drop of ``athi_ll``
   * - m12
     - Spending credit at the grant adds the grant-to-departure time to the
       credit round trip.
     - minor
     - Region defaults derived from the full loop, including the wait in
       staging and gearbox and the credit field's scheduling.
     - ``+test=workload``, traffic over at least five pools at default
       regions

Later review
------------

These cases were worked through the specification after the review above.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - failing case
     - status
     - covered by
   * - A link restart leaves the running socket's allocator with stale tags
       and wrong credit counts.
     - Handled. The port's transit buffer drains as usual, its staging and
       retry are discarded, flits granted to it while its link is down are
       discarded, and the credits are loaded as absolute values from the
       sizes that the far end advertises.
     - ``+test=resets_core`` and ``+test=link_faults``, far-end restarts
   * - Replayed flits carry the nak flag and credit total of their first
       transmission.
     - Handled. The retry buffer keeps only the header, sequence and
       payload, and the acknowledgement, credit and CRC fields are filled in
       at every transmission.
     - ``+test=replay``
   * - The top's IR-drop check has no current for the eight partitions.
     - Handled. The top's IR check counts each ``athi_port`` at the power
       of the partition's own workload run (39.13 mW, *Sign-off 2*). The
       check runs, and misses the top's 2% (``runs/signoff_3.rst``,
       ``runs/athi_ll_grid_1.rst``).
     - signoff IR drop of ``athi_ll``
   * - The mesh handshake does not say whether a flit transfers in a cycle in
       which ready has just fallen.
     - Handled. A flit transfers only in a cycle in which its class's valid
       and ready are both high.
     - ``+test=blocking``, with the mesh model failing on a flit taken while
       ready was low
   * - Control flits can fill the gearbox on an idle link, and a data flit
       behind them breaks the 26 ns pass-through limit.
     - Handled. A control flit is written only when the gearbox is empty as
       seen in ``core_clk``.
     - ``+test=latency`` on an idle link

Review of the ``core_clk`` budget
---------------------------------

The latency budget in the specification (*Clocks*, *Latency budget of
core_clk*) was reviewed from the requirements and the specification alone
before the tree that follows it was built. Figures in the findings are the
review's own arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A window of 60 ps in latest arrivals spans about 99 ps once the
       earliest register is read with the early derate, which leaves no
       margin to 100 ps.
     - serious
     - The window is cut to 45 ps (trunk 10, partition tree 35), which
       spans 89 ps read that way. The budget says which reading the checks
       use.
     - flat clock check at every corner (``make check-clocks``); hold count
       of each run
   * - K2
     - With the top's registers at 510 ps, the mesh's 400 ps output delay
       leaves 60 ps for the output path, if the delay counts from the edge
       at the pin.
     - serious
     - The constraints count the mesh, register and PHY budgets from the
       mean arrival at the registers behind the ports; the budget now says
       so, and integration takes the latency as the clock's delay.
     - sign-off slack of ``athi_ll``, mesh ports at SS and FF
   * - K3
     - The partition's 240 ps share has no figure behind it; the last flat
       figure is 264 to 280 ps and no step chooses the clock gate cell.
     - serious
     - A step of the project's own sizes the gates after the tree is built;
       the share is taken from a routed, flat, derated run.
     - sign-off of ``athi_port``, flat clock check
   * - K4
     - The top balances against the partition's view (213 to 248 ps) while
       the flat figure is 264 to 280 ps, so the top lands early.
     - moderate
     - The view is written with the pin's slew and the late derate and
       must agree with the flat figure within 5 ps.
     - flat clock check against the view
   * - K5
     - One column buffer drives a north and a south pin 19 ps apart, which
       delaying that buffer cannot balance.
     - moderate
     - A driver of its own for each partition pin on equal wire; the share
       confirmed on extracted wires.
     - flat clock check after routing
   * - K6
     - The tree's target, the later of the top's median group and the
       partitions' flops, let the top delay the trunk (clock tree 2: 686 to
       823 ps).
     - moderate
     - The partitions are the reference and the trunk is never delayed; the
       root chain is sized from the built tree; late top groups are
       mended by sizing.
     - flat insertion at SS
   * - K7
     - Cell-delay padding and a wire-delay trunk scale differently, so a
       balance at SS can miss at FF.
     - moderate
     - The root chain uses the trunk's buffer with wire between stages, and
       the balance is read at every corner.
     - flat clock check at SS, TT and FF; hold count at FF
   * - K8
     - The partition's port budgets do not say which clock arrival they
       assume, and the hold side of the window is not budgeted.
     - moderate
     - Open. The partition's constraints count from its own registers'
       mean arrival; a source latency equal to the trunk share and a hold
       budget at the pins are not written yet.
     - flat timing (``make check-flat-timing``), hold at FF
   * - K9
     - Scan chains cross leaf groups up to 45 ps apart, against the plan's
       claim of 10 to 20 ps of shift hold without buffers.
     - moderate
     - Open. The flow repairs hold in shift at FF; chain order across groups
       is not yet set by arrival.
     - shift hold in sign-off at both levels, scan flush
   * - K10
     - The core reset's release to about 57,000 flops over 365 um is a
       one-cycle path that no port budget lists.
     - moderate
     - Open. Each partition synchronizes its own reset pin; the release is
       timed by sign-off's recovery checks and by flat timing.
     - flat timing on the reset pins, ``+test=resets_core``
   * - K11
     - The register files' model has typical timing only, so their figures
       at SS and FF are estimates.
     - minor
     - Stated as estimates wherever their figures appear.
     - sign-off reports, with that note
   * - K12
     - Clock gates ahead of their registers take that time from the enable
       paths.
     - minor
     - Open. Gate enables are timed by sign-off's clock gating checks; no
       separate budget is written.
     - sign-off slack at SS

Review of the closure
---------------------

These cases were worked through the landed design and its run records
before the closure work on both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - id
     - failing case
     - covered by
   * - C1
     - The top's register tree sets ``core_clk`` insertion and skew.
     - flat clock check at every corner (``make check-clocks``); the
       insertion meets its limit with the tree of *athi_ll clock tree 3*
       (589.8 ps at the slow corner on *Sign-off 14*), the skew is open
       there (120.4 ps), and the typical and fast corners meet both
   * - C2
     - The partition's tree is over its 250 ps share in its own view
       (264.2 ps in the partition's own flat run).
     - sign-off of ``athi_port`` and the flat clock check; open, 264.2 ps
       at the slow corner with the tree of *athi_port clock tree 4* in
       route 7 (*Sign-off 12* and *Sign-off 14*)
   * - C3
     - Design repair is left out after global routing, so slew and
       capacitance are unmended on the routed wires.
     - sign-off's electrical and clocks checks of ``athi_ll``; pass on
       *Sign-off 14*, after the global routing hook of *athi_ll clock tree
       3* and the routed-database ECO
   * - C4
     - A detailed routing of nearly four hours makes a full rebuild longer
       than a working session.
     - the stage times of one ``make signoff``; open: *rebuild 1* ran it
       from an empty build folder in two sessions, both partitions and the
       top through detailed routing in 5 h 25 min in the first, the top's
       ECOs and final steps (2 h 33 min), both sign-offs and the checks in
       the second, about 10.5 hours of stage times in all; a run
       carries over to a new checkout with the kept build folder
       (``scripts/input_dates.py``), and no single uninterrupted ``make
       signoff`` has run
   * - C5
     - The crossbar is placed away from the partitions' pins.
     - the top's floorplan check, and the crossbar's wire lengths before
       and after; passes on the placement of *athi_ll route 6* (36.8 um),
       which is routed and meets setup (*Sign-off 14*)
   * - C6
     - The top's ECO cannot change wires.
     - an ECO run that adds buffers and passes routing and lvs, or its
       record; the rerouting ECO of *athi_ll route 6* (45 hold buffers,
       3 slew buffers, 9 resized drivers, 3 clock buffers, 133 nets) ends
       with no router violation in 1 h 44 min, and the second (152 nets)
       passes sign-off's routing and lvs (*Sign-off 13* and *Sign-off 14*)

Protocol models
---------------

The Murphi models (*Athi-LL protocol models*) found five faults in the
rules as first written. Each is fixed in the interface manual and has a
testbench case.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - failing case
     - fix
     - covered by
   * - A port that restarts quickly after a core reset takes a
       ``START_ACK`` of the far end's previous start, comes up one start
       behind, and acknowledged flits are lost.
     - A port stays DOWN for ``REPLAY_TIMEOUT`` core cycles, which must
       exceed the link's round trip.
     - ``make model-variants`` (``link_messages_no_holdoff``),
       ``+test=link_faults``
   * - Two ports of one socket are down, each holding transit flits for the
       other, so neither drains and neither link restarts.
     - Flits granted to a port whose link is down need staging room but no
       credit, and the port discards them.
     - ``make model-variants`` (``link_ring_no_discard``),
       ``+test=link_faults``
   * - A retry entry written at the field stage is read by a nak that
       arrives a cycle later, and old content is sent under a new sequence
       number.
     - The retry entry is written in the cycle the sequence number is
       assigned.
     - ``make model-variants`` (``tx_pipeline_late_retry_write``),
       ``+test=link_faults`` (naks at every offset)
   * - A flit granted with no credit check before the allocator saw the
       credit load reaches staging after UP and is sent without a credit.
     - The port discards staging until ``xbar_link_up``, which rises no
       sooner than 16 cycles after ACKING.
     - ``make model-variants`` (``link_start_early_issue``,
       ``link_start_short_wait``), ``+test=resets_core``
   * - Grants that reach a down port in every cycle keep its staging from
       ever reading empty, so it never leaves DOWN.
     - A port leaves DOWN once its transit buffer is empty and the hold-off
       has passed, whatever its staging holds.
     - ``make model-variants`` (``link_start_staging_guard``),
       ``+test=oversubscribe``
   * - A link-down between the credit load and the rise of
       ``xbar_link_up`` leaves the allocator's load mark set, and the down
       port is never granted again.
     - Such a port raises ``xbar_link_up`` for one cycle in DOWN once its
       eight loads are sent, which clears the mark.
     - ``make model-variants`` (``link_start_no_cancel``),
       ``+test=link_faults``

Faults found in the landed design
---------------------------------

These cases were run on the landed design or worked through its RTL. Each
mended one has a bench test that failed before the mend, except the transmit
reset, which simulation cannot show.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - id
     - failing case
     - covered by
   * - F1
     - A flit granted with no credit check before the credit load reaches
       the allocator is sent as a data flit after UP, and the far end drops
       it.
     - ``+test=resets_core`` (twelve restarts with far regions of 1 to 3
       entries); the link start model
   * - F2
     - A down port under continuous grants never restarts.
     - ``+test=oversubscribe`` (restart bound 785 ns, loss bound by the
       restart time); the link start model
   * - F3
     - A transmit reset, asserted between ``core_clk`` edges, reaches core
       logic that it does not reset and can split one flit between
       registers. The lane resets had the same structure.
     - ``+test=resets_link`` (the reset at four points of a cycle, replay
       checked), which passed before the mend as well; sign-off's crossings
       check on the narrowed reset entries
   * - F4
     - A retrain episode of one to four flits gets no extra ALIGN.
     - the 28 ns ALIGN check in every bench run, with short episodes in
       ``+test=latency``
   * - F5
     - Uniform forwarded traffic moves 723 to 730 flits per 1,000 cycles on
       the worst port, against the goal of 780.
     - ``+test=workload``; open, in ``signoff/pending`` (*forwarding
       throughput 1*)
   * - F6
     - A link-down after the first credit load has reached the allocator but
       before ``xbar_link_up`` rises leaves the allocator's load mark set,
       which is cleared only when ``xbar_link_up`` falls, so in the following
       DOWN the port is granted nothing and its flits wait in other ports'
       regions. Found by reasoning with the link start model.
     - ``+test=link_faults`` (a far end that stays in START with the link
       disabled in ACKING, and a far-end START in UP before
       ``xbar_link_up`` rises, each under mesh and forwarded traffic); the
       link start model. A disable inside the 16 cycles before
       ``xbar_link_up`` rises is covered by the model only, since the bench
       cannot time a register write into them.
   * - F7
     - A ``core_rst_n`` pulse of under about 20 ns while ``reg_ack`` is high
       can start the access again on the reset registers, with no
       acknowledge. Found by reading ``reg_port``.
     - ``+test=resets_core`` (acknowledged writes with a core reset 0.1 to
       0.9 ``reg_clk`` periods after the host saw ``reg_ack``, held 0.5 to
       2 ns at 2.5 ns and 4 to 12 ns at 10 ns, and accesses across short
       and 100 ns resets that must still complete), with the links down
