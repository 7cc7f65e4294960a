Athi-LL integration notes
=========================

Athi-LL is delivered as one hard block, ``athi_ll``. It holds eight placed
copies of the hardened partition ``athi_port`` (``u_port0`` to ``u_port7``)
and, in the band between their two rows, the crossbar, the allocator, the
mesh queues and the register port. Both levels are delivered as layout and as
abstract views. The function at the ports is specified in the interface
manual (*Athi-LL interface*), and the structure and budgets behind it in the
specification (*Athi-LL specification*). The design is not signed off, and
the items still open are listed at the end with their figures.

Outline and pins
----------------

Block
~~~~~

``athi_ll`` is 485.136 by 278.91 um, with its rows from y = 0.27 to
278.64 um. Signals are routed on M1 to M7. M8 and M9 carry power only, and the
supply pins are the M9 straps (see `Supplies and IR drop`_). The partitions
stand in two rows of four, each row behind an edge strip of 4.05 um (15 rows)
of top-level cells, with channels of 6.48 um between them.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - instances
     - lower left corner (um)
     - orientation
   * - ``u_port0`` to ``u_port3``
     - x = 8.208, 127.008, 245.808, 364.608, y = 180.9
     - MX, PHY edge to the north
   * - ``u_port4`` to ``u_port7``
     - x = 8.208, 127.008, 245.808, 364.608, y = 4.05
     - R0, PHY edge to the south

Every PHY pin of the block lies at the same x as the partition pin it serves,
so each PHY signal crosses the edge strip straight, through one buffer.
North and south pins are 0.024 by 0.24 um on M5, on M5 tracks clear of the
M5 power straps. West pins are 0.24 by 0.024 um on M4. The east edge has no
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 70 12

   * - edge
     - layer
     - pins
     - count
   * - north
     - M5
     - PHY pins of ports 0 to 3. Scan chains 8N to 8N + 7 of ports 0, 1
       and 3 in the channel or margin west of their partition.
       ``core_clk`` (x = 242.556 um) in the middle of the channel between
       ``u_port1`` and ``u_port2``, flanked by ``core_rst_n``, ``scan_en``,
       ``test_mode`` and chains 16 to 23.
     - 1,164
   * - south
     - M5
     - PHY pins of ports 4 to 7, and their scan chains in the channel or
       margin west of each partition
     - 1,160
   * - west
     - M4
     - over the band: ``mesh_inj_*``, then ``reg_clk``, ``reg_rst_n`` and
       the rest of the register port, then chains 64 to 67, then
       ``mesh_ej_*``
     - 361

Partition
~~~~~~~~~

``athi_port`` is 112.32 by 93.96 um (348 rows), with a core inset of 1.08 um
on every side. It routes on M1 to M6. Its supply pins are its horizontal M6
straps, 0.288 um wide at a 5.4 um pitch, 17 of each net, which the top joins
from its M7 straps. The LEF gives them in pieces of 10.8 um, because the top's
grid analysis draws a block's current from the middle of each pin shape.
Every signal pin is 0.024 by 0.24 um on M5. Edges are named in the
partition's own frame, so the PHY edge is the south edge of an R0 copy and
the north edge of an MX copy.

.. list-table::
   :header-rows: 1
   :widths: 12 76 12

   * - edge
     - pins, west to east
     - count
   * - south (PHY)
     - receive lanes 0 to 3 in the western half, each lane's ``rx_lclkL``
       and ``rx_rst_nL`` amid its data pins; transmit lanes in the eastern
       half, with ``tx_pclk`` and ``tx_rst_n`` between lanes 1 and 2
     - 274
   * - north (inner)
     - ``xbar_flit_out`` bits 63:0, the tag and grant pins, bits 127:64,
       ``cfg_*`` inputs, ``scan_in``, ``test_mode``, ``scan_en``,
       ``core_clk`` (x = 57.18 um), ``core_rst_n``, ``scan_out``,
       ``cfg_rdata``, ``xbar_flit_in``, staging, credit and
       ``xbar_link_up``
     - 377

Clocks
------

Every clock is asynchronous to every other. In the shift mode every clock
runs at 100 MHz with a setup uncertainty of 300 ps. The hold uncertainty is
10 ps on every clock in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 11 11 14 9 25

   * - clock
     - source
     - period (ps)
     - setup uncertainty (ps)
     - insertion limit (ps)
     - skew limit (ps)
     - tree starts at
   * - ``core_clk``
     - chip PLL
     - 1,000
     - 30
     - 595, of which 250 in a partition
     - 100
     - the block pin, through a BUFx24 that drives the top's register tree
       and the trunk to each partition's ``core_clk`` pin, where the
       partition's own tree starts
   * - ``pN_rx_lclkL``
     - PHY clock recovery, 800 MHz +-200 ppm
     - 1,249.7
     - 37.5
     - 350
     - 80
     - the partition's ``rx_lclkL`` pin, after one buffer in the edge strip
   * - ``pN_tx_pclk``
     - PHY transmit PLL
     - 1,250
     - 37.5
     - 250
     - 80
     - the partition's ``tx_pclk`` pin, after one buffer in the edge strip
   * - ``reg_clk``
     - service processor
     - 10,000
     - 300
     -
     -
     - the block pin

The ``core_clk`` trunk runs from the pin down the channel to the middle of
the band and then as an H, with four BUFx16f stages to every partition pin
over the same length of wire. The specification (section Clocks, *Latency
budget of core_clk*) gives the shares: 40 ps to the port buffer's output,
230 ps of trunk and 240 ps of partition tree, every register of both levels
within 465 to 510 ps at the slow corner with the late derate.

The budgets of the mesh, register and scan ports count from the mean arrival
of their clock at the registers behind the ports, not from the clock's edge
at the pin. Integration must therefore take the block's mean insertion delay
as the clock's delay into the block when it times paths to those ports. The
PHY budgets count from the edge of the lane or transmit clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 42

   * - clock, slow corner
     - insertion (ps)
     - skew (ps)
     - run
   * - ``core_clk``, flat
     - 589.8, of which 264.2 in a partition
     - 120.4
     - *athi_ll route 6* after its ECOs with *athi_port route 7*
       (``make check-clocks`` on *Sign-off 14* and *Sign-off 12*)
   * - ``core_clk``, partition alone
     - 249.3 on average (sign-off's clock arrival)
     - 29.8
     - *athi_port route 7* (*Sign-off 12*)
   * - lane clocks, flat
     - 184.5
     - 6.6
     - as the first row
   * - transmit clocks, flat
     - 95.5
     - 7.8
     - as the first row

The flat ``core_clk`` insertion meets its limit at the slow corner, but the
partition's share and the skew do not. The partition's latest registers sit
264.2 ps behind its pin against the 250 ps allowed, and the arrivals at all
42,129 ``core_clk`` registers spread over 120.4 ps against 100. The typical
and fast corners meet every clock limit.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-stage synchronizer in its own clock. The resets may be
asserted and released in any order. Each clock must run while its reset is
held, and its synchronizer releases the logic on the second edge of that
clock after the pin is released. The side of a clock crossing that reads the
other side's pointer is released only after that side, so a lane's
``core_clk`` side follows its lane clock by two more ``core_clk`` edges, and a
gearbox's ``tx_pclk`` side follows its ``core_clk`` side by two ``tx_pclk``
edges.
``core_rst_n`` also holds every lane and transmit side of every port in reset.

What a reset of one domain alone does at the ports is specified in the
interface manual (section Resets). In brief:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - at the ports
   * - ``core_rst_n``
     - ``mesh_inj_ready`` and ``reg_ack`` stay low, so neither the mesh nor
       the register port accepts anything. Every port's lanes carry IDLE.
       After release every link runs its start sequence, and flits that were
       held in the block or in flight are lost.
   * - ``pN_rx_rst_nL``
     - Port N's receiver drops lock and sets ``retrain`` in the flits it
       sends, and locks again on the next ALIGN. The far end replays, so no
       flit is lost. Other ports and the mesh are unaffected.
   * - ``pN_tx_rst_n``
     - Port N's lanes carry IDLE. Flits that were in the gearbox are kept in
       the retry buffer and recovered by the far end's nak or the replay
       timer.
   * - ``reg_rst_n``
     - An access in progress is abandoned and ``reg_ack`` falls. The
       registers keep their values.

Every access in the first cycle after a reset ends is handled as in normal
operation.

Scan
----

Every flop is on one of 68 scan chains, except the reset synchronizers' and
the register port's two request flops, which have an asynchronous reset.
Each chain stays inside one clock domain, so no lockup latch is needed. To
shift, the tester holds ``scan_en``
and ``test_mode`` at 1 and every reset pin at 1, and runs every clock at
100 MHz. Each chain shifts on the rising edge of its own clock. ``test_mode``
opens every clock gate and hands every internal reset to its pin. Only the
functional and shift modes are timed. ASAP7's scan flop has an inverted
output only, so a chain has inverting stages, and the polarity of each bit at
``scan_out`` follows from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 18 38 22

   * - chains
     - clock
     - ``scan_in`` and ``scan_out`` pins
     - flops per chain
   * - 8N, 8N + 1, 8N + 2
     - ``core_clk``
     - port N's edge, west of its partition (port 2 beside ``core_clk``)
     - 1,410 to 1,411
   * - 8N + 3 to 8N + 6
     - ``pN_rx_lclk0`` to ``pN_rx_lclk3``
     - as above
     - 436
   * - 8N + 7
     - ``pN_tx_pclk``
     - as above
     - 155
   * - 64 to 66
     - ``core_clk``
     - west edge
     - 2,714 to 2,715
   * - 67
     - ``reg_clk``
     - west edge
     - 78

The lengths are those of *athi_port route 7* and of the top's database of
*athi_ll route 6* after its ECOs, 57,261 flops in all. The longest chain
shifts in 27.2 us. A shift through every chain passes in simulation on both
routed databases (``make scan-flush-athi_port`` and
``make scan-flush-athi_ll``).

Supplies and IR drop
--------------------

The block has one supply domain, ``VDD`` and ``VSS`` (0.7 V typical, signed
off at 0.63 V). The top is fed through M9 from the chip's bump array, which is
assumed until the chip's bump map is known. Bump columns stand 46.914 um
apart and alternate between the nets, with a VDD column on each edge. Bumps
are 16 um square pads in six rows. Three M9 straps of the column's net, 1.6 um
wide and 6 um apart, run under every column with the middle one centred on
it, so each pad lands on all three. The top's sign-off feeds each bump at 15
points on those straps (``scripts/bump_sites.py``).

.. list-table::
   :header-rows: 1
   :widths: 12 50 26 12

   * - net
     - column centres x (um)
     - rows y (um)
     - bumps
   * - VDD
     - 8.0, 101.827, 195.654, 289.482, 383.309, 477.136
     - 15, 65, 115, 165, 215, 265
     - 36
   * - VSS
     - 54.914, 148.741, 242.568, 336.395, 430.222
     - as VDD
     - 30

The static IR drop of 3% per rail is shared between the levels, since their
drops add. Each register file counts 1.5 mW (60 mW for the 40), and each
partition counts at the power of its own workload run, 38.26 mW at the
typical corner (*athi_port route 7*, *Sign-off 12*).

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 50

   * - level
     - share
     - at 0.7 V
     - measured
   * - partition, M6 pins to cells
     - 1.0%
     - 7.0 mV
     - 0.86% (*athi_port route 7*, *Sign-off 12*)
   * - top, bumps to partition pins
     - 2.0%
     - 14.0 mV
     - 1.81% VDD and 1.88% VSS (*athi_ll route 6* after its ECOs,
       *Sign-off 14*)
   * - both
     - 3.0%
     - 21.0 mV
     - 2.74% (0.86% and 1.88%, ``make check-figures``)

Interface timing
----------------

Every input is driven by a BUFx2_ASAP7_75t_L and every output loads 5 fF.
Delays in the tables below are in ps. "Mean" counts from the clock's mean
arrival at the registers behind the ports (see `Clocks`_), and "pin" from the
clock's edge at its pin.

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 16 18

   * - block ports
     - clock, counted from
     - input (min, max)
     - output (min, max)
     - modes
   * - ``pN_rx_dataL``, ``pN_rx_ctlL``
     - ``pN_rx_lclkL``, pin
     - 813, 813
     -
     - func and shift
   * - ``pN_tx_dataL``, ``pN_tx_ctlL``
     - ``pN_tx_pclk``, pin
     -
     - 0, 813
     - func and shift
   * - ``mesh_inj_*``, ``mesh_ej_*``
     - ``core_clk``, mean
     - 0, 400
     - 0, 400
     - func and shift
   * - ``reg_*``
     - ``reg_clk``, mean
     - 0, 5,000
     - 0, 5,000
     - func and shift
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain k's clock, mean
     - 0, 400 (shift 0, 4,000)
     - 0, 400 (shift 0, 4,000)
     - func and shift

The PHY figures are the PHY data sheet's 65% of the 1.25 ns period. Reset
pins are bounded to 800 ps from the pin to every synchronizer, without clock
latency and without a hold check, and are held at 1 in shift. ``scan_en`` and
``test_mode`` are static: both 0 in the functional mode and both 1 in shift.

The partition's budgets are derived from the block's in the specification
(section Partition port budgets). The crossbar and configuration pins are
registered on both sides of the channel, and the grant selects the SRAM read
address in the cycle it arrives.

.. list-table::
   :header-rows: 1
   :widths: 32 22 23 23

   * - partition pins
     - clock, counted from
     - input (min, max)
     - output (min, max)
   * - ``rx_dataL``, ``rx_ctlL``
     - ``rx_lclkL``, pin
     - 793, 833
     -
   * - ``tx_dataL``, ``tx_ctlL``
     - ``tx_pclk``, pin
     -
     - 0, 853
   * - ``xbar_grant_*``
     - ``core_clk``, mean
     - 0, 550
     -
   * - other ``xbar_*``, ``cfg_*``
     - ``core_clk``, mean
     - 0, 720
     - 0, 720
   * - ``scan_in``, ``scan_out``
     - chain's clock, mean
     - 0, 400 (shift 0, 4,000)
     - 0, 400 (shift 0, 4,000)

SRAM model
----------

Every SRAM is the platform's ``fakeregfile_128x64`` model, a two-port macro
of 8.36 by 33.6 um with its pins on one long edge on M4: four in each
partition and eight at the top. Its Liberty view has typical timing only
(0.7 V, 25 C) and is read at every corner, with a cell derate of 10% each
way, twice the 5% of the rest. Every timing figure that passes through a
register file is therefore an estimate. The platform has no layout for it, so
it is an empty cell in both GDS files, and the chip must place a real macro
with the same footprint and pins in each of the 40 instances.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``,
from the routed database of each, with a ``MANIFEST`` (JSON) that gives every
file's size, SHA-256, origin and level. For each level it names the database,
the run that built it and the sign-off run that read it, with that run's
verdict and the checks that did not pass. The run names are those of the run
records and come from ``flow/handoff/runs.tsv``, whose rows are keyed by the
SHA-256 of the database and of the sign-off report. A database that no row
knows, such as that of a release run, is named on the command line
(``make handoff HANDOFF_RUN_athi_ll="..."``), and its sign-off run is then
taken as the one of that name; without either the target fails. The
manifest also gives the newest commit older than each database, which stands
for the commit it was built at, and the inputs of the level changed since.
``make handoff-athi_port`` and ``make handoff-athi_ll`` write one level. The
inputs are variables (``HANDOFF_PORT_DB``, ``HANDOFF_TOP_DB``,
``HANDOFF_TOP_GDS`` and the like). The target fails when an input is missing,
when a view is older than its database, when a database has nets without
detailed wires, and when a database or sign-off report has no row in the
table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file, for ``athi_port`` and ``athi_ll``
     - content
   * - ``NAME.odb``
     - the routed database
   * - ``NAME.gds``
     - the flow's merged GDS, the partitions' included in the top's
   * - ``NAME.lef``
     - abstract, written by ``write_abstract_lef``
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model, written by ``write_timing_model`` one corner a session
       from the flow's constraints without their driving cells
   * - ``NAME.v``
     - netlist without tap, fill and decap cells
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics, from a sign-off run of the same database where there is
       one, or else extracted by OpenROAD with the platform's rules
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the constraints of each mode, written by OpenSTA with every port
       budget's reference register resolved, in ps and fF

A view written with several corners loaded gets the slow corner's clock to
output, which would hide hold misses at the top, so each Liberty view comes
from a session of its own. The driving cell is left out of the Liberty views,
since it would be counted into every arc (about 25 ps). Like every model that
``write_timing_model`` writes, they carry no derate. The ASAP7 extraction
rules have one RC corner, so the three SPEF files of a level are the same.
The written constraints need none of the project's helper scripts. Their
reference register for each budget is the one nearest the mean arrival at all
three corners, where sign-off chooses it at each corner alone. Read at the
slow corner with sign-off's parasitics, the functional setup of *athi_port
route 5* was +3.8 ps with the written constraints and +4.6 ps with the
project's, and hold and shift read the same (*Hand-off 1*).

``write_timing_model`` ends a clock's tree at the partitions' clock pins and
leaves their own trees out of the clock tree paths (``min_clock_tree_path``
and ``max_clock_tree_path``) of the top's clock pins. A lane or transmit
clock, which clocks no register of the top, would get about 0.3 ps. The
paths of every clock pin of the top's views are therefore written again from
OpenSTA's clock latency with the partitions' trees included
(``report_clock_latency -include_internal_latency``), under the same
conditions as the rest of the model. The timing arcs of the ports were
right before, since they are timed through the partition's own arcs.

The views of both levels were written by *Hand-off 2*, from *athi_port
route 7* (*Sign-off 12*, SIGNOFF PASS) and from *athi_ll route 6* after its
ECOs (*Sign-off 14*, SIGNOFF OPEN on the throughput goal alone). Read with
the top's written constraints and sign-off's parasitics, neither mode of the
top has negative setup slack. The clock tree paths of the top's slow view
(max, rise) compare with the flat clock check of the same netlists as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - clock, slow corner, max rise (ps)
     - view as handed off
     - flat, partition as its netlist, latest register
   * - ``core_clk``
     - 548.9
     - 589.8
   * - lane clocks (32)
     - 141.0 to 144.2
     - 184.5 at most
   * - transmit clocks (8)
     - 74.9
     - 95.5 at most
   * - ``reg_clk``
     - 120.7
     - 168.5

The views carry neither the 5% late derate nor the clock ports' driving
cells, and the flat check counts both.

Open items
----------

The figures come from the runs named, whose records give the cause of each.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - item
     - figure
     - run
   * - throughput goal
     - 729.7 flits per 1,000 cycles on the worst port under uniform
       forwarded traffic, against 780
     - *Sign-off 14*, *Forwarding throughput 2*
   * - flat ``core_clk``
     - see `Clocks`_
     - ``make check-clocks`` on *Sign-off 14* and *Sign-off 12*
   * - flat timing
     - setup met at every corner. Hold on mesh inputs into the top's queue
       registers -8.0, -0.7 and -4.1 ps at slow, typical and fast in func,
       and -7.7, -1.8 and -4.9 ps in shift. The budgets count from the mean
       ``core_clk`` arrival, which in the flat design takes in the
       partitions' registers and comes about 90 ps before the top's queue
       registers are clocked. Sign-off, with the partitions as views,
       passes them.
     - ``make check-flat-timing`` on *Sign-off 14* and *Sign-off 12*
   * - top hold margin
     - +1.0 ps at FF in sign-off, on the scan input of
       ``u_xbar_alloc.s1_grant[26]``
     - *Sign-off 14*
   * - top cell count
     - 47,617 cells of the top's own logic against the 36,000 planned
     - top synthesis, *Sign-off 14*
   * - PHY and channel delay
     - 8 ns each way, an assumption of the credit loop until the PHY data
       sheet gives it. The default regions reach the link rate up to 8.6 ns.
     - specification, section Credit loop and region defaults
   * - bump array
     - assumed, to be replaced by the chip's bump map
     - specification, section Power grid and IR drop
