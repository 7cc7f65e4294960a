Sign-off 9: the partition with the link mends
=============================================

*athi_port route 6*, the partition built from synthesis with the mends of
the link restart, the transmit and lane resets and the extra ALIGN, signed
off at commit d7be484 with the bench of 31b44dc: ``signoff run
signoff/athi_port.toml -j 4 --record --out build/signoff/athi_port``.

**SIGNOFF PASS athi_port**, 28 checks passed, the outline goal among them
(10,554 um2). ``--record`` renewed the partition's rows of
``runs/signoff.csv``:

=====================  ====================  ====================
figure                 Sign-off 7 (route 5)  Sign-off 9 (route 6)
=====================  ====================  ====================
func setup, SS         +4.6 ps               +7.4 ps
hold, FF               +3.8 ps               +2.7 ps
power, TT workload     39.14 mW              38.25 mW
timed endpoints        26,108                26,167
excepted endpoints     1,284                 1,288
mutants, all/control   26 / 20               26 / 18
=====================  ====================  ====================

The worst setup path is still ``xbar_flit_in_valid`` into the staging
count, and the worst hold is a write data pin of the retry buffer's low
register file at FF (+2.7 ps; the flow's own report had it at -1.55 ps
before sign-off's extraction). IR drop is 0.69% on VDD and 0.85% on VSS,
within the partition's 1%. No pin is over the slew or capacitance limit, and
the clock slew is 31.8 ps at TT. Coverage is 100% of 587 lines and 248
branches.

Crossings: the lane and transmit resets now reach ``core_clk`` logic through
``athi_sync`` behind their reset synchronizers, and the reset entries were
split so that each reason holds of what it covers. A first run at commit
31b44dc found the transmit reset's core copy, named ``u_tx_core_sync.q`` in
the netlist, unlisted where the entry named ``stage2``; d7be484 lists it.
That run also failed ``record`` on the moved figures (the workload's figure
729.7 against 790, power, excepted endpoints), which this run wrote.

The first full run took 28 minutes and this one 31 at ``-j 4``, beside the
top's clock tree and global routing on 8 and 14 threads and a CI run.
