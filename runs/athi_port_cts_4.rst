athi_port clock tree 4: a BUFx12f root buffer on every clock net
=================================================================

The partition's own ``core_clk`` tree must reach its latest register 205 to
240 ps after the pin, flat at the slow corner with the late derate (section
Clocks, *Latency budget of core_clk*). Route 5's routed tree reads 272.5 to
296.3 ps. These trials look for a tree within the budget on placement wires,
each from a copy of route 5's ``3_place.odb`` in a work folder of its own,
through the flow's clock tree step on 2 threads.

Read-out
--------

Every figure below is read in an OpenROAD session of its own on the step's
``4_1_cts.odb``, with the partition's constraints (the pin's BUFx2 driving
cell and the 5% derates) and the slow corner, over the 4,227 ``core_clk``
register clock pins. Two clock wire estimates are given, because they
differ by 20 ps at the latest register:

=========  =============================================  ===================
read       clock wires                                    route 5, ps
=========  =============================================  ===================
M5         M5, as the clock tree hooks set them           302.7 to 324.6
platform   the platform's clock estimate                  300.5 to 343.4
routed     extracted (clock tree 3)                       272.5 to 296.3
=========  =============================================  ===================

*athi_port clock tree 3* read with the platform's estimate. The M5 read is
the one the balancing step and the timing repair see, and it lies 28 ps
above the routed tree at the latest register, the platform read 47 ps.
Hold slack is read at both corners on the M5 estimate after the step's own
repair, so it is the flow's view before routing.

Where the latency goes
----------------------

Read before the balancing step, the tree builder's own tree has one branch
without any delay buffer that comes latest: the eight transmit gearbox
entries, 128 flops behind each gate. With route 5's settings (M5 read)::

    core_clk (in)                          37.1
    clkbuf_0_core_clk (BUFx12)             44.0
    clkbuf_1_1__f_core_clk                 36.6
    clkbuf_leaf_15 (9 gates, 21.2 fF)      58.8
    gate (ICGx1, one buffer)               28.7
    clkbuf_0 of the entry (16 leaves)      45.4   36.2 fF
    leaf, 12 flops                         46.9
    register clock pin                    298.6

The builder's latency balancer then delays the other branches to its own
estimate of the gated latency, which lands above the gearbox in the timing
report: three delay buffers at the root of the ungated register tree (292.0
to 310.1 ps) and two ahead of the transit tag gates (up to 326.0 ps). The
balancing step of the project then brings every group up to the latest, so
that latest sets the whole tree.

With BUFx12f as every net's root buffer and gate clusters of 4 within
10 um, the same branch reads 281.6 ps: the tree's root takes 32.1 ps and
the root buffer below each gate 38.6 ps (BUFx12f at 36.7 fF), against 44.0
and 45.4 ps. The builder's balancer still delays the ungated registers to
304.4 ps (five delay buffers) and the staging entries to 300.5 ps (one
BUFx12f that also drives two other branches), so the step's target is
304.4 ps, 22 ps later than the gearbox.

Trials
------

All on route 5's placement with the flow's hooks, unless a change says
otherwise. Delay buffers are the builder's and the balancing step's. Hold
is the worst hold slack with the count of hold buffers the step inserted.

=====  ===============================================  ======  ======  ========  ========  =======  =======  ==================
trial  change                                           M5      spread  platform  spread    builder  project  hold ps (buffers)
=====  ===============================================  ======  ======  ========  ========  =======  =======  ==================
r5     route 5's own ``4_1_cts.odb``                    324.6   21.9    343.4     42.9      25       415      -1.3 (1,013)
e      gate clusters 4 in 10 um (clock tree 3, read     311.3   23.1    334.6     49.0      30       318      0.0 (1,364)
       again)
t8     route 5's settings with ``-root_buf BUFx12f``    313.7   22.2    330.0     43.5      37       536      -0.6 (1,070)
t1     gate clusters 4 in 10 um, builder's buffers      308.8   29.1    327.2     46.5      7        1,126    0.8 (1,185)
       below gates merged up to 8 pins, gates sized,
       builder's delay chains out
t2     as t3, gates merged up to 4 pins and sized,      307.8   23.3    332.9     50.1      8        1,311    2.1 (1,198)
       builder's delay chains out
t3     ``-root_buf BUFx12f``, gate clusters 4 in 10 um  304.5   22.0    326.8     45.5      39       286      -3.7 (1,224)
t4     as t3, every gate sized by load (all ICGx2)      311.1   33.7    336.5     55.0      39       784      -1.4 (1,313)
t5     as t3, all of the builder's delay buffers out    320.1   27.1    333.4     39.8      0        1,693    -3.2 (1,319)
t6     as t3, leaf buffers BUFx12f                      304.2   22.9    324.4     42.6      36       349      -2.3 (1,259)
t7     as t3, gate clusters 2 in 10 um                  326.0   28.6    347.8     50.8      46       520      -1.9 (1,461)
=====  ===============================================  ======  ======  ========  ========  =======  =======  ==================

``-balance_levels`` was tried on the builder alone with route 5's settings:
its database is bit for bit that of the same settings without it.

The gate step of t1, t2 and t4 ran after the tree was built and before the
balancing step. It merged the builder's buffers below a gate into the
gate's net while the merged net kept at most the given number of clock pins
within 40 um, and then swapped each gate's master by its load (ICGx1 or
ICGx2 to 5 fF, ICGx4 to 12 fF, ICGx5 above). Where the builder's delay
chains were taken out, only delay buffers that drive a single load went.

What it shows
-------------

The root buffer and the smaller gate clusters are the settings that moved
the latest register, 11 and 13 ps each on the M5 read (t8, e). Together
(t3) they take 20 ps off route 5 on the M5 read and 17 ps on the platform
read, with 286 delay buffers of the balancing step against 415. Leaf
buffers of the same cell (t6) change nothing at the latest and add 63
delay buffers. Smaller gate clusters than 4 (t7) put more gate leaves on
the upper nets and cost 22 ps.

Sizing the gates does not help in the partition. Every gate drives one
root buffer of the builder (1.7 to 2.8 fF), where ICGx1 already switches in
21 to 30 ps, and ICGx1 to ICGx5 have the same 2.07 fF clock pin, so the
best size gains about 2 ps. In the flow those 2 ps pushed more groups past
the balancing step's 20 ps tolerance, and the target rose 5 ps with 498
more delay buffers (t4). ICGx8DC drives harder but has a 5.7 fF clock
pin (as ICGx4DC has), which made its gate leaf 22 ps slower on a probe of
the tree built with route 5's settings.

Merging the builder's buffers below the 128 transit tag gates (four flops
each) makes those branches about 50 ps earlier, but they are not the
latest, and the balancing step pads them back with up to five BUFx2 each
(t1). Below the gearbox and staging gates a merged gate drives 8 to 16 leaf
buffers, and even as ICGx5 it is slower than the builder's BUFx12 or
BUFx12f it replaces. Moving those gates to their leaf buffer's input, as the register
files are joined, loaded the upper nets more than it saved (probe, gearbox
298.9 against 295.6 ps).

Of the builder's 39 delay buffers in t3, 8 drive 2 to 10 loads and are
tree levels as well as delays. Taking them out moves their loads onto the
net above: on a probe of the builder's tree the gearbox branch became
33 ps later, and t5 reads 320.1 ps.

What the flow should take
-------------------------

The partition's configuration takes t3's settings::

    -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
    -root_buf BUFx12f_ASAP7_75t_L -macro_clustering_size 4 -macro_clustering_max_diameter 10

No gate sizing step is kept. The budget is not met: t3's 304.5 ps on the
M5 read would be about 276 ps routed by route 5's offset, 36 ps over 240.
The builder's balancer leaves the ungated registers and the staging entries
19 to 22 ps above the gearbox branch. Since some of its delay buffers are
tree levels too, taking that back means shortening its chain at the
register root and the buffer in front of the staging entries together,
which was not tried. The rest needs the gated branches a stage shorter, for
which each gearbox and staging entry would have to be split over several
gates, each driving one leaf's flops.

Not run: routing of t3 (the routed figure above is an estimate), hold after
routing, the typical and fast corners' latency, and the lane clocks' trees,
which the root buffer setting changes too.

Trials with the later hooks
---------------------------

The balancing step was changed afterwards for the top (*athi_ll clock tree
3*: a median target set once, and chains beside drivers that also feed a
gate or a tree buffer). Run again with those hooks, t3's settings give the
same tree (t11: target 304.4 ps, 234, 52 and 0 buffers in the three rounds).
With ``-no_insertion_delay`` added (t10) the step no longer diverges, as it
did in *athi_port clock tree 3*, but its target settles at 315.9 ps with
1,551 delay buffers, 11 ps later than t3, so the partition keeps the
builder's balancer.

