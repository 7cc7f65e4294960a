athi_ll place 4: allocator held off the band's east end
=======================================================

The top was placed again from its floorplan in a scratch folder, from the
synthesized netlist and the partition views of the current build, with the
placement stages only (global placement, repair, detailed placement). The
floorplan check failed on the placement of the current configuration::

    MISS: crossbar and allocator centred at (299.2, 141.9), not in the middle of the band

It allows 48.5 um either side of the band's middle at x = 242.6 um. The
placement of the current configuration was reproduced exactly (same check line,
891,325 um of signal wire).

Cause
-----

Synthesis is flat, so only the registers keep their hierarchy's name, and the
check averages over those: 1,351 crossbar registers and 3,806 allocator
registers. The logic that loads only one of them was counted from the netlist
by tracing back from their registers:

==================  ========  =========  =====================================
hierarchy           cells     area um2   registers' mean x, 10/50/90% (um)
==================  ========  =========  =====================================
``u_xbar_data``     9,279     1,410      233.1, 120.0 / 215.7 / 431.8
``u_xbar_alloc``    27,699    3,708      322.7, 225.9 / 324.2 / 419.5
==================  ========  =========  =====================================

The crossbar's registers were in the middle. The allocator, nearly half of
the 8,219 um2 of logic in the band, had been left in the east end. The band
was filled to a utilization of 0.23 to 0.27 in every 40 um column from x = 40
to 400 um, the register file columns included, and only the last 80 um were
nearly empty (0.16 and 0.04). The register file row therefore leaves the
band's west end no emptier than the rest. The middle is taken by the
crossbar, whose inputs and outputs include the two mesh queues at the west
end, so the allocator is pushed east. Its buses to the western partitions
were the longest (``u_port0`` 4,000 um, ``u_port4`` 4,454 um, against 1,524
and 1,187 um for ``u_port3`` and ``u_port7``). The crossbar's 128-bit buses were
not longest in the west: its output buses to the eastern partitions were
(``u_port3`` 16,569 um, with its output registers 128 um from its pins).

Trials
------

Bus lengths are the half-perimeters of the nets from each partition's
``xbar_flit_out`` pins to the crossbar's first gates and from the crossbar's
registers to the ``xbar_flit_in`` pins, repeaters included, summed over the
eight partitions. Allocator buses are those of the other ``xbar_*`` pins. Slack
is core_clk at the slow corner on placement parasitics, read from the
detailed-placed database by ``flow/stage_report.tcl``. The place stage does
no timing repair.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 10 9 9 10

   * - trial
     - check, mean x (um)
     - crossbar in, um
     - crossbar out, um
     - allocator, um
     - WNS (ps)
     - TNS (ns)
     - all nets (um)
   * - current configuration
     - 299.2, miss
     - 175,186
     - 55,360
     - 20,916
     - -359.4
     - -41.9
     - 891,325
   * - fence around the allocator's cells, x 160.7 to 362.5 um, whole band
     - not reached
     -
     -
     -
     -
     -
     -
   * - the same, x 160.7 to 410.8 um, 8 um along the partition edges left open
     - not reached
     -
     -
     -
     -
     -
     -
   * - the same without timing-driven placement
     - not reached
     -
     -
     -
     -
     -
     -
   * - partial blockage from x = 340 um, whole band, 40% open
     - 275.4, pass
     - 174,191
     - 53,053
     - 20,518
     - -368.3
     - -51.7
     - 954,255
   * - partial blockage from x = 340 um, 12 um along the partition edges
       left open, 20% open (kept)
     - 279.3, pass
     - 174,296
     - 49,384
     - 21,259
     - -363.6
     - -52.4
     - 943,787

The fences were exclusive regions with a group of the allocator's 27,699
cells, to be removed after global placement. In all three, the top level's
global placement diverged at iteration 310, once its overflow had come down
to 0.24 to 0.29. The overflow rose again to about 0.67, and the wire length
grew more than tenfold, to 9.2e6 to 1.0e7 um. The first two were stopped
after 2,200 iterations, and the third ended on ``GPL-0305`` (invalid step
length).

The blockage is a partial placement blockage that holds for global placement
only (``flow/athi_ll/xbar_region.tcl`` and ``flow/athi_ll/place_hook.tcl``). With
strips along the partition edges left open, the eastern ports' pin logic can
stay at their pins, and the crossbar's output buses came out 7% shorter than
with the whole band blocked.

Result
------

Per partition, in um, for the current configuration and the kept trial:

==========  ===================  ===================  ==================
partition   crossbar in          crossbar out         allocator
==========  ===================  ===================  ==================
u_port0     30,447 / 28,492      3,839 / 2,971        4,000 / 3,769
u_port1     15,430 / 13,457      2,259 / 3,825        2,842 / 2,566
u_port2     18,155 / 20,567      10,260 / 1,000       2,061 / 2,903
u_port3     31,523 / 34,507      16,569 / 21,686      1,524 / 1,904
u_port4     26,884 / 23,856      3,544 / 1,799        4,454 / 3,510
u_port5     11,664 / 8,725       2,017 / 3,414        3,044 / 2,658
u_port6     13,269 / 15,013      9,355 / 987          1,805 / 2,329
u_port7     27,815 / 29,679      7,517 / 13,703       1,187 / 1,620
==========  ===================  ===================  ==================

The check passes with the allocator's registers at a mean x of 296.8 um
(10/50/90% at 167.7, 290.2 and 433.6 um) and the crossbar's at 229.9 um.
The crossbar's buses are 3.0% shorter in sum (223,680 against 230,546 um).
Every bus of ``u_port0`` and ``u_port4`` is shorter, and every bus of
``u_port3`` and ``u_port7`` longer, ``u_port7``'s crossbar output bus by 82%. Band utilization
by 40 um column:

===========  ==============================================================
placement    x = 0, 40, 80 ... 440 um
===========  ==============================================================
current      0.13 0.24 0.27 0.23 0.26 0.27 0.27 0.26 0.25 0.25 0.16 0.04
kept trial   0.27 0.28 0.27 0.24 0.28 0.28 0.28 0.25 0.19 0.12 0.11 0.08
===========  ==============================================================

Global placement with the blockage converged (overflow 0.0992 at iteration
425). With the current configuration it diverged after its second
timing-driven pass and went back to iteration 372, at overflow 0.198. Some of
the 5.9% more wire is therefore the fuller spreading. Repair inserted 9,824
buffers, against 8,800. The worst path is the same allocator stage
(``u_xbar_alloc.s1_grant``), 4.2 ps worse, and the total negative slack is
25% worse.

Not run
-------

Timing repair after placement, the clock tree, global and detailed routing,
the fast corner and sign-off were not run. Routability of the fuller middle
and west (0.28 in five columns) is not judged. Only the blockage's one
setting was tried. The blockage moves the allocator by crowding the band
rather than by pulling it, and the check's margin is 11.8 um.
