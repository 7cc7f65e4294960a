.. Written by make bench-ppm from the log of its run. Run the target again rather than editing this file.

Lane clock tolerance
====================

Each port receives its four lanes on clocks that the PHY recovers separately, at 800 MHz +-200 ppm and
asynchronous to each other. The receiver drops IDLE on every lane, so the PHY absorbs a clock slip by
inserting or dropping an IDLE on one lane alone, and it aligns the lanes on ALIGN within a deskew range of
``EB_DEPTH`` - 4, which is 8 lane words (interface manual, section "Lanes"). This run holds all 32 receive
lanes of the block to that tolerance at once, with skew across the deskew range, and checks every flit end to
end.

Result
------

====================  ==========================
figure                value
====================  ==========================
verdict               BENCH PASS
seed                  1
commit                d7be484
slips asked per lane  10
slips per lane        10 to 19
flits checked         173,451
traffic               112.9 us of simulated time
run time              115 s on one thread
====================  ==========================

Every flit that entered the block arrived once, unchanged and in order, and every lane absorbed at least 10 slips.
No port lost lane lock: the block sent no retrain flag and no nak, no flit was replayed, and every port ended with
``ERRORS`` at zero and ``STATUS`` showing the link up and the lanes locked.

Set-up
------

The run is the testbench's ``ppm_all`` test, built with Verilator and run by ``make bench-ppm`` with
``+test=ppm_all +seed=1 +slips=10``.

Every far-end transmitter runs at exactly 800 MHz. Each lane clock runs at a frequency of its own, drawn from
the seed: one lane of each port at +200 ppm, one at -200 ppm, and the other two at 100 to 200 ppm above or
below. A lane nearer to 800 MHz is not drawn, because it would slip less than once in 12.5 us. The phases of
the lane clocks are random. The far-end and transmit clocks of all ports share one random phase, which saves
simulation time and leaves the receive lanes as they are.

The far end fills every transmit slot and leaves the slot after each ALIGN empty, so every lane carries an IDLE
at least once in 256 slots. The PHY model passes each lane's words to the block on that lane's clock. A lane
faster than the far end finds no word due from time to time and inserts an IDLE. A slower lane falls one word
behind and drops the next IDLE at the head of its queue. Each insertion or drop is one slip. The testbench counts
them per lane and fails a lane whose net count strays by more than two from what its clock and the far clock
predict.

Each lane is delayed by a skew drawn from the seed in lane words: one lane of each port by none, one by 7, and
the other two by amounts in between. The lane clock phases add up to one word more, so the total skew reaches
the deskew range of 8 words, which includes the phase.

Every far end sends flits that the block forwards to the next port and flits for its ejection queue, and the
mesh injects flits for every port. The rates keep the scoreboard within its size for the length of the run:
the far ends send a new flit in 207 per mille of their slots and the mesh offers one in 232 per mille of the
core cycles. The scoreboard checks the content and the output of every flit and the order rule of the interface
manual (section "Routing"). Traffic stops once every lane has absorbed the slips asked for, and the block then
drains.

Lanes
-----

Skew is the delay drawn for the lane, without the clock phase. A lane at a positive ppm inserts IDLE, and one at
a negative ppm drops it.

====  ====  ======  ============  =====  =============  ============
port  lane  ppm     skew (words)  slips  IDLE inserted  IDLE dropped
====  ====  ======  ============  =====  =============  ============
0     0     -200.0  2.78          18     0              18
0     1     +194.7  0.82          18     18             0
0     2     +200.0  0.00          19     19             0
0     3     -169.2  7.00          16     0              16
1     0     -200.0  7.00          18     0              18
1     1     +200.0  1.33          18     18             0
1     2     -160.0  3.81          15     0              15
1     3     +139.6  0.00          13     13             0
2     0     -200.0  5.98          18     0              18
2     1     +200.0  0.00          18     18             0
2     2     +108.4  0.39          10     10             0
2     3     +109.3  7.00          10     10             0
3     0     +200.0  3.46          18     18             0
3     1     +132.1  7.00          12     12             0
3     2     +118.2  3.35          11     11             0
3     3     -200.0  0.00          18     0              18
4     0     +200.0  7.00          18     18             0
4     1     +182.7  0.00          17     17             0
4     2     -200.0  0.69          18     0              18
4     3     -184.2  3.95          17     0              17
5     0     +200.0  5.28          18     18             0
5     1     +168.2  1.70          15     15             0
5     2     -146.0  0.00          13     0              13
5     3     -200.0  7.00          18     0              18
6     0     +200.0  2.99          19     19             0
6     1     -200.0  5.22          18     0              18
6     2     +116.2  7.00          11     11             0
6     3     +171.7  0.00          16     16             0
7     0     -200.0  5.81          18     0              18
7     1     -185.6  0.00          17     0              17
7     2     -196.0  7.00          18     0              18
7     3     +200.0  1.61          18     18             0
====  ====  ======  ============  =====  =============  ============

What the run leaves out
-----------------------

The simulation is of the RTL without delays. The pointer crossings into ``core_clk`` take no time, so at the
full deskew range the run keeps the 0.8 ns that the specification allows for the crossing delay as extra margin.
The block's transmit lanes run at exactly 800 MHz, and the far end receives them on the block's transmit clock.
``make bench-ppm-short`` repeats the run with two slips per lane for CI, and ``make bench-ppm-case`` stops the
traffic at 20 us, too early for ten slips, and requires the run to fail on its slip count.
