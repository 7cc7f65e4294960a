athi_port clock tree 3: where the partition's core_clk latency goes
=====================================================================

The specification's latency budget gives the partition's own tree 205 to
240 ps, flat at the slow corner with the late derate (section Clocks,
*Latency budget of core_clk*). Route 5's tree is over it. Read on route 5's
routed database with its extracted wires, the partition's constraints (the
pin's driving cell, 5% derates) and the slow corner, in an OpenROAD session
of its own, the 4,227 ``core_clk`` registers arrive at::

    min 272.5   p10 277.0   p50 283.5   p90 291.5   max 296.3 ps

The spread of 24 ps is small. The latency is not, and the latest
registers are not behind clock gates. Their path, from the latest
register's setup report::

    core_clk (in)                    22.5
    delaybuf_8/9/10_core_clk         35.7  25.4  24.8
    clkbuf_regs_0_core_clk           24.3
    register tree, three levels      30.0  34.5  38.2
    clkdelay_365 (BUFx2)             26.1
    clkbuf_leaf_43_core_clk_regs     28.2
    register clock pin              290.3  (296.3 with the pin's own wire, at another leaf)

The tree builder treats the 198 clock gates as macro sinks and builds the
registers without a gate as a tree of their own. Its latency balancer then
put three BUFx12 delay buffers (75 ps) at the root of the register tree to
meet the gated branches, and the project's balancing step added one BUFx2
at some leaves. A gated branch is shorter: the transmit staging entries
arrive at about 232 ps early (the setup report's capture path), through two
levels of the root tree, one delay buffer, a leaf, the gate and two levels.
The gate costs 19.5 ps there; the 87 ps read for ICGx1 at the top comes
from its larger loads, not from the partition.

Trials
------

Each from route 5's ``3_place.odb`` in a work folder of its own, the
flow's clock tree step on 2 threads, latencies read with placement wires
(which read about 45 ps later than the routed wires: route 5's own
``4_1_cts.odb`` reads 300.5 to 343.4 ps that way)::

    trial                                 result
    -delay_buffer_derate 0                database bit for bit that of route 5
    -delay_buffer_derate 0.4              database bit for bit that of route 5
    -no_insertion_delay                   balancing step diverged: target 334, 437,
                                          544 ps in its three rounds, 1,552 to 3,060
                                          buffers; stopped
    builder's delay buffers taken out,    297.8 to 343.2 ps against route 5's 300.5 to
    then balanced top-down (a trial       343.4; 352 delay buffers of the project's
    form of the balancing step)           against 415 and 25 of the builder's
    gate clusters of 4 within 10 um       285.6 to 334.6 ps, 40 gate clusters against
    (10 within 20 um in route 5)          18; latest a register file's read clock
    as above, BUFx16f in place of BUFx12  296.5 to 344.3 ps; 871 delay buffers

The installed tree builder's latency balancer does not read
``-delay_buffer_derate``, and without the balancer the gated and ungated
branches are so far apart that the project's balancing step, which puts a
buffer in front of every early leaf, loads the tree's upper nets and moves
its own target. Neither is a way to the budget.

The last trial took the builder's 25 delay buffers out and put each delay
of the balancing step once, at the highest tree cell whose whole subtree
was early by it. The target stayed at 325 ps on placement wires, so the
latest registers are set by a gated branch, not by the delay buffers. The
latest path is the transmit staging entry 6, through the gates' own root
tree: two levels (39 and 38 ps), a leaf buffer driving ten gates over
13.3 fF at 69.8 ps, the gate (17 ps) and two levels below it (28 and
40 ps). The gates' tree has 18 leaves for 150 gates, so its leaf nets are
long. The trial form gained nothing at the latest register and is not
kept in the flow.

Smaller gate clusters took 9 ps off the latest register and 15 ps off the
earliest on placement wires, and stronger tree buffers took nothing, since
each loads its parent's net more.

Next: a gate tree with shorter leaf nets (smaller gate clusters, or a
stronger buffer on the gates' tree alone), then sized clock gates, and the
register tree balanced against that tree at its root. Every register of
route 5 is within 24 ps of the latest, so the budget's 205 to 240 ps needs
the gated branches about 55 ps shorter.
