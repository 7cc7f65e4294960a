Mutants 4: checks for the survivors of the link mends
=====================================================

The partition's mutant run of *Sign-off 9* left six survivors, three of them
in code that the link mends changed. New checks in the bench (commit
6b0d36d) aim at four of them, each judged at the pins by a rule of the
interface manual and each seen to fail a hand-made copy of its mutant (a
renamed copy of the partition in ``u_port0``, built with Verilator; the RTL
was not edited). The twelve runs pass on the RTL at seeds 1 to 12, each in
0.7 to 2.4 s of CPU.

==========================  ==============  ===================================
mutant (Sign-off 9)         run             check
==========================  ==============  ===================================
control 101: new flits      replay          a nak that opens a full window of
issued while a replay is                    127 flits: the replay from
pending                                     ``ack_seq`` + 1 must come before
                                            any flit past the old window
all 2: bit 2 of the         replay          acknowledgements in steps of four,
acknowledgement advance                     no nak, ``REPLAY_TIMEOUT`` 150: no
stuck at 0                                  replay and no flit seen twice in
                                            800 ns (165 steps on the RTL)
all 7: bit 6 of a transit   single_pool     region 7 of port 0 filled to its
count stuck at 0                            64 entries, one flit more without
                                            credit: dropped, ``STATUS.overflow``
control 102: transmit side  resets_link     16 transmit reset pulses shorter
released before the core                    than a ``core_clk`` cycle, at
copy of its reset                           spread phases, under traffic
==========================  ==============  ===================================

The manual gives no minimum width for a reset pulse and asserts every reset
asynchronously, so a pulse with no ``core_clk`` edge inside it is legal
input. Control 102 shows at the pins only with such pulses: with a pulse of
a cycle or more it shifts the release by about 2 ns, which no rule of the
manual can see. The scoreboard now keeps order per input, output, class and,
for a link input, network, which is the manual's order rule; it had been
stricter and failed the registers run at seed 4 once the new traffic ran.

Results in sign-off:

==========================  ===========  ===========  =========================
run                         all          control      survivors
==========================  ===========  ===========  =========================
partition, Sign-off 9       26 of 30     18 of 20     2, 7, 8, 24, 101, 102
partition, Sign-off 11      27 of 30     20 of 20     7, 8, 24
partition, function only    28 of 30     20 of 20     8, 24
(bench of the next commit)
top, Sign-off 10 (bench of  27 of 30     18 of 20     19, 24, 29, 91, 104
e0ceb55)
==========================  ===========  ===========  =========================

Mutant 7 still survived *Sign-off 11*: it sits on one of the eight pools of
the transit buffer, and the check filled only region 7 to 64 entries. The
``single_pool`` run now takes port 0's pools in pairs, sets the pair's
regions to 64 entries and the others to 0, fills both and holds each at 63
flits for 25 trials of one arrival and one ejection, the arrival moved from
12 cycles before to 12 after the ejection, so that some land in the same
cycle. It checks overflow on one flit past the full region, no loss or
reorder, every credit returned and ``drained``. Hand-made copies with the
stuck bit on pool 0 and on pool 5 fail; the run takes 3.4 s of CPU instead
of 1. ``signoff run signoff/athi_port.toml --only bench,coverage,mutants -j
2`` on that bench (26 minutes, a partial run, not a sign-off) catches 7.

The top's survivors are those of ``runs/mutants_3.rst``. A partial run at
``-j 1`` on the same commit (``--only bench,coverage,mutants``) also left
``u_port0``'s transmit release (``tx_rst_core_n | test_mode`` stuck at 1)
alive, which *Sign-off 10* caught, so that mutant's result depends on the
run; the new short-pulse check is aimed at it.
