Sign-off 7: the partition against the outline goal
==================================================

The locked limits now hold each level's outline as a goal on
``die_area_um2`` (10,554 um2 for ``athi_port``, 135,310 um2 for
``athi_ll``). The partition's outline is 112.32 by 93.96 um (10,553.6 um2)
and the top's 485.136 by 278.91 um (135,309.3 um2), both within their goals.

The routed partition that ``make`` rebuilt in *athi_ll clock tree 2*
(*athi_port route 5* again, from synthesis) was signed off at commit
"Locked limits copied in ...": ``signoff run signoff/athi_port.toml -j 3
--out build/signoff/athi_port --record``.

**SIGNOFF PASS athi_port**, 28 checks passed, the goals check among them
(die area 10,554 um2). Every figure that ``--record`` wrote equals the one
already in ``runs/signoff.csv``, so the file is unchanged: func setup
+4.6 ps at SS, hold +3.8 ps at FF, 39.14 mW, 26,108 timed endpoints, 1,284
excepted. The run took 90 minutes (mutants last, at 5,406 s) at ``-j 3``,
beside the top's detailed routing on 14 threads, the CI's local runs and
two of the partition's clock tree trials; alone at ``-j 4`` it took 39.

The partition's views and its sign-off are the ones the top's routing of
this session (*athi_ll route 5*) was built on.
