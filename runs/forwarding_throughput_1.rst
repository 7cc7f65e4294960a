Forwarding throughput 1: uniform forwarded traffic
==================================================

The bench's workload run now measures forwarded traffic spread evenly over
the sockets: ``ROUTE[d]`` = d on every port, and every far end sends network 1
flits of all four classes at the link rate, each to one of the seven other
sockets drawn at random. The four pools that carry the traffic have regions
of 24 entries at both ends and the others 8, and the far ends free each entry
17 cycles after it arrives. The ring that the run measured before (each port
to the next three) follows as a second figure.

Bench, commit c1fb1ca (all link mends in), ``signoff run signoff/athi_ll.toml
--only lock,design,bench,coverage,mutants``, window of 3,000 ns after 400 ns
of warm-up::

    port   in     out        ring: in   out
    0      767.3  731.0            797.3  795.3
    1      740.7  745.3            797.3  784.7
    2      743.7  745.3            797.3  787.3
    3      749.0  729.7            797.3  779.3
    4      754.0  741.7            797.3  790.0
    5      760.0  738.3            797.3  794.0
    6      765.0  742.3            797.3  794.7
    7      753.3  731.7            797.3  788.0

The worst port moves 729.7 flits per 1,000 core cycles, against the goal of
780 (``bench_port_flits_per_kcycle``). Before the link mends the same run gave
723.0, and 697.7 to 729.7 over nine seeds.

Cause
-----

Each pool's region is read at its head only. The allocator matches the heads
of an input's four busy regions against seven outputs, and with uniform
destinations two heads often want the same output while another output has no
head for it. Outputs also have only 8 staging entries on a grant-to-free loop
of about 6 cycles, so an output that misses a few cycles cannot catch up at
the crossbar's 1.25 times the link rate.

``model/forwarding_throughput.py`` (``python3 model/forwarding_throughput.py``,
seed 1, 20,000 cycles, 30 s) simulates eight such ports with the
specification's credit loop of 70 cycles and compares allocators. Worst port
and mean, flits per 1,000 cycles::

    allocator                                   region 24        region 48
    ideal maximum matching of region heads      730.1 / 736.6    726.7 / 733.5
    two-round allocator as built                696.3 / 703.7    700.7 / 705.8
    ideal matching, first 2 entries of a region 743.6 / 750.8    739.9 / 747.8
    ideal matching, first 4 entries             753.4 / 758.1    756.7 / 764.6
    ideal matching, first 8 entries             752.7 / 762.8    767.0 / 774.0
    ideal matching, all 24 entries              762.8 / 772.8    776.7 / 782.2
    queues per output, space freed at once      765.3 / 779.6    787.8 / 793.4

Entries served ahead of the head free their space only when the head passes
them, since credits return for freed space in order, so looking deeper into a
region runs into the credit loop. Seeds 2 and 3 agree within about 8 on the
worst port. With 16 staging entries the ideal head matching gives 755 and the
allocator as built 747 (means). The model leaves out local traffic, the ratio,
the cap of 8 tags per request pool and the gearbox's slack; it puts the
allocator as built 10 to 30 below the bench.

Outcome
-------

Not mended. No allocator that reads region heads reaches 780 on this
traffic, and at the specification's region sizes neither does an ideal
matching over whole regions. Queues per output would come near it only with
48-entry regions, which four pools cannot have in a 128-entry transit buffer.
Each of these is a change of the transit buffer, the request pools, the
allocator and the partition's pins, not a mend of the frozen RTL. The goal
stays open in ``signoff/pending`` with 729.7, and the interface manual
(Routing, Throughput) states the rate that uniform traffic reaches.
