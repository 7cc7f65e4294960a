Forwarding throughput 2: three trial changes on uniform traffic
===============================================================

*Forwarding throughput 1* left the uniform forwarded workload under the goal
of 780 flits per 1,000 core cycles and named two causes: each region is read
at its head only, and each output has 8 staging entries on a grant-to-free
loop of about 6 cycles. Three changes of different kinds were tried against
them, each in a scratch copy of the repository, so the frozen RTL is
unchanged. They are more staging per output, an allocator that matches
better, and a request pool that also offers the entry behind the head.

Every run is the bench's ``+test=workload``, built with Verilator 5.046 by
the command of the bench's lane tolerance rule without
``--no-sched-zero-delay``, on two threads. The base is commit dc11f88 with
the working tree as it stood at the start (the RTL of ``athi_port``,
``tx_link``, ``xbar_if`` and ``reg_port`` and the bench differ from the
commit). The figures are from the uniform window of 3,000 ns that opens
400 ns after the traffic starts (4,403 to 7,403 ns). The worst port is the
lowest of the sixteen in and out rates, which is the bench's
``port_flits_per_kcycle``.

Baseline
--------

The base gives 705.0 on seed 1, not the 729.7 of the first record::

    7403.0 ns: port 0: 777.3 flits per kcycle in, 716.0 out
    7403.0 ns: port 3: 740.0 flits per kcycle in, 705.0 out
    FIGURE port_flits_per_kcycle 705.0

The difference lies in the bench, not in the design. Commit c1fb1ca, built
the same way, gives 729.7, 722.3 and 721.7 on seeds 1 to 3, and the base RTL
under c1fb1ca's bench gives the same three figures. The bench has gained
checks and far-end modes since then, and the same seed no longer gives the
same traffic (port 0 receives 777.3 instead of 767.3). The working tree's
bench was being extended at the time (the F6 and F7 checks), and the bench
as committed in 5cbeca0 gives 729.7 again on seed 1 (*Sign-off 12*). The
attempts are compared with the base that they were measured against.

Read-only counters, bound into ``xbar_alloc`` and ``tx_staging`` in the
simulation and kept outside the repository, show where an output's cycles go
in the base (seed 1, port 3, the worst, of 3,000 cycles)::

    out 3: matched 2113, unmatched with a free requester 33,
           requesters matched elsewhere 347, no request 507
           (stage 1: staging full 22, no head 241)
    u_port3.u_tx_staging: staging empty 817 cycles, full 0

Staging never holds 8 flits, yet the allocator finds no staging room in
22 to 157 cycles per output, because the entries are taken by flits still
in the grant-to-free loop. Matching leaves an output idle while one of its
requesters is free in only 26 to 57 cycles. Most losses are cycles in which
every input that wants the output is matched to another output (256 to 352),
or no input has a head for it.

Attempt 1: 16 staging entries
-----------------------------

``tx_staging`` holds 16 flits instead of 8, and the staging count in
``tx_arbiter`` grows by one bit and starts at 16. The room thresholds are
unchanged. About 5 entries are always in the loop at the link rate, so 8
entries left about 3 to absorb the cycles in which an output gets no grant,
and 16 leave 11. The model's figure for 16 entries (the allocator as built,
747 mean) pointed the same way.

The cost is 1,024 flip-flops and eight clock gates more per partition, and a
16:1 read multiplexer of 128 bits in place of the 8:1, on the path from
staging to ``tx_link``. No pin changes. The specification's figures change
with it: with full staging the credit loop gains up to 10 ns, and a port can
hold 127 + 16 + 8 flits at a link-down instead of 127 + 8 + 8.

Attempt 2: an allocator that serves outputs about to run dry
------------------------------------------------------------

``tx_arbiter`` registers a flag when its output has at most four entries
taken, which is less than the loop holds at the link rate, so its staging is
about to run empty. In the first version (2a) an input sends its first-round
requests only to such outputs while it has any, and every input accepts such
an output ahead of others in both rounds. This shrank the first round and
left more to the single second round. Matching misses with a free requester
rose from between 26 and 57 to between 82 and 162 cycles per output, and the
gain was small.

The second version (2b) keeps the first round as built, keeps the accept
order, and adds a third round of grant and accept between the inputs and
outputs still free. The counters then show no more than 3 such misses per
output, but the matched cycles barely rise, because the remaining losses are
inputs that are matched elsewhere.

Version 2b adds 8 flip-flops, a masked 9-input OR and a 2:1 choice ahead of
every accept arbiter, and a third grant and accept arbiter in series in the
second allocation stage, with its class selection. The allocator holds the
top's worst paths after *athi_ll route 6* (setup -12.8 ps at SS into a room
flag of ``tx_arbiter`` and the first stage's grant register), so a third round
in series is a real timing risk and would likely need another pipeline stage,
which lengthens the tag loop of the request pools. Both versions lowered the
ring figure on seed 3 (773.3 and 776.0 against 784.7).

Attempt 3: the entry behind the head
------------------------------------

Each request pool of a forwarded region also offers its second entry. In
stage 1 an input may request an output with the second entry of a region
when no head of the input wants that output and the head of that region goes
elsewhere, so the order rule of the interface manual (Routing) holds. A new
partition pin, ``xbar_grant_second``, beside the grant pins, tells the
transit buffer to read at the head's successor. The buffer marks the entry as
skipped, and the next grant of the head steps the head by two, frees both
entries and adds 2 to the pool's freed total, so credits still return in
order. A region has at most one skipped entry. A second entry is not offered
while its region has a request in stage 2 or a grant in the register, so the
port never reads it behind a pending pointer step. An assertion in the trial
checks this in every second read.

In the workload, 13% of the grants in the window went to a second entry
(2,451 of 18,374 on seed 1, with attempt 1 included). The cost is a third tag
comparator and a second tag multiplexer per pool, 256 more 4-bit compares and
a second priority pick per input and output in stage 1, about 100 flip-flops
at the top (second-entry bits, skip flags and the grant's bit), and per
partition 56 flip-flops for a third head pointer, 8 skip flags and a 2:1
choice on the SRAM read address after the 8:1 region multiplexer. The new pin arrives as late as
the grant pins, whose budget of 550 ps outside the partition already sets the
read address path. The interface manual would have to describe the pin and
the freed total stepping by 2.

Results
-------

Flits per 1,000 core cycles in the uniform window. The ring column is the
worst port of the ring phase that follows in the same run. Every run passed
the bench (no flit lost, order, credit and ``STATUS`` checks).

=========================  ====  =====  =======  ========  ====
design                     seed  worst  mean in  mean out  ring
=========================  ====  =====  =======  ========  ====
c1fb1ca                    1     729.7  754.1    738.2     779.3
base                       1     705.0  745.2    730.0     782.7
base                       2     707.7  746.8    731.7     784.7
base                       3     707.7  746.7    732.2     784.7
1: 16 staging entries      1     747.3  768.5    751.4     791.3
1: 16 staging entries      2     730.0  766.6    748.1     787.3
1: 16 staging entries      3     722.3  762.8    745.7     792.7
2a: dry outputs first      1     712.7  745.6    731.3     785.3
2a: dry outputs first      2     717.0  749.9    733.9     785.3
2a: dry outputs first      3     720.7  750.5    736.1     773.3
2b: and a third round      1     712.3  760.5    744.8     785.3
2b: and a third round      2     729.0  756.1    739.7     781.3
2b: and a third round      3     725.0  755.4    741.0     776.0
3: entry behind the head   1     721.3  755.2    739.4     787.3
3: entry behind the head   2     722.3  756.0    738.9     790.0
3: entry behind the head   3     720.7  759.4    744.5     788.7
1 and 3 together           1     753.7  783.3    766.2     792.7
1 and 3 together           2     745.7  782.0    764.1     796.0
1 and 3 together           3     736.7  774.5    758.2     795.3
=========================  ====  =====  =======  ========  ====

The trial changes are kept as patches against that base in
``runs/forwarding_throughput_2/`` (``attempt_1``, ``attempt_2`` for 2a,
``attempt_2b``, ``attempt_3`` and ``attempt_13`` for 1 and 3 together). They
are not part of the design and no build applies them.

What was not checked
--------------------

None of the changes was synthesized or placed, so the costs above are counts
of logic and not area or timing figures. The other eleven runs of the bench
were made at seed 1 on the base and on attempts 1 and 3 together.
``link_faults`` fails on both with the same four errors (port 5 link not up,
then ``STATUS`` 0x0A where 0x0B is expected), so that run's failure belongs
to the bench's working tree and not to the changes. The other ten pass on
both. Attempts 1, 2b and 3 alone were checked on ``link_faults`` only, with
the same result. The model was not run again, and no seed beyond 3 was run.

Outcome
-------

Not met. Attempt 1 came closest, at 747.3 on seed 1 and 722.3 to 730.0 on
seeds 2 and 3, and with attempt 3 added the design reaches 736.7 to 753.7.
Every version stays at least 26 under 780 on the worst port, and the goal
stays open with these figures.

The remaining gap is head-of-line blocking in the regions. With 16 staging
entries and the entry behind the head, the counters still show most idle
output cycles as cycles in which each input that wants the output is matched
to another output. An input offers at most eight entries of four regions to
seven outputs and sends one flit a cycle, so a busy input leaves outputs
without a flit while its regions hold flits for them. A better matching
cannot help there, as version 2b shows.

A change that reaches 780 would have to let each input offer a flit to
almost every output in most cycles. The first record's model reaches that
only with queues per output whose space is freed at the grant (779.6 mean at
regions of 24, 787.8 on the worst port at 48), which needs the transit
buffer organised by output, with credits returned out of order or regions of
48, beyond the 128 entries of one buffer. Each of these changes the transit
buffer, the request pools, the allocator and the partition's pins together.
