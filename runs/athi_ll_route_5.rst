athi_ll route 5: clock tree 2 routed in detail
===============================================

The top of *athi_ll clock tree 2* from its second ``5_1_grt.odb`` (global
routing with its repair, the constraints read again on the global routes:
setup +10.3 ps, hold +4.4 ps, TNS 0), routed in detail by the flow's step
(``do-5_2_route``, 14 threads, ``-drc_report_iter_step 1`` added to the
router's arguments), on the partition of *Sign-off 7*.

Detailed routing
----------------

The router ran beside the partition's sign-off (3 threads), the CI's two
local runs (up to 12 threads at low priority), the partition's clock tree
trials (2 threads) and the hand-over runs, so its wall time is longer than
it would be alone::

    pass               0        1       2       3     4     5     6     7     8
    violations after   37,339   7,513   5,423   249   21    5     1     1     0
    minutes            99       91      61      35    13    14    10    0.4   6
    CPU hours          12.6     19.9    12.9    7.4   1.0   0.3   0.2   0.0   1.2

    route 3, alone     31,273   5,953   4,556   188   6     1     1     0
    minutes            52       84      58      26    7     0.5   0.1   0.4

After the first pass, against route 3's 31,273 (the same kinds, in about
the same shares)::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0    629      0    554      0    409      0     32      0
    EOL              0   2431      0    325      0    387      0     41      0      5      0      0
    Metal Spacing  164    890      0   1771      0   1942      0    232      0    162      0     41
    Recheck          9   2717      0   1728      0    952      0    442      0    207      0      6
    Short            0   3129     96    621     19   1371     91    225    107    884     12     13
    eolKeepOut       0  11592      0   1106      0   1821      0    162      0     13      0      0

M2 end-of-line keep-outs are again a third (11,592), and the first pass
ran at 7.6 threads' worth of CPU on average (12 h 33 min in 99 minutes).
The router wrote no report for the first passes, although
``-drc_report_iter_step 1`` was given, so where the markers lie is not
read; the count per pass and the kinds are all that this run gives for
the flow-time question.

The router ended with no violation after nine passes, in 5 h 29 min of
wall time (55 h 24 min of CPU, 23.2 GB at most), against route 3's 3 h 50
min over eight passes alone: 1,089,670 um of wire and 913,895 vias
(route 3: 1,062,642 um, 839,518). The first four passes took 4 h 46 min,
with 6,066 more markers after the first pass (19% more). Pass 1
costs the most in both runs, and its time follows the first pass's count:
it reroutes every region that holds a marker. The flow-time target of two
hours therefore needs the first pass's count cut, most of all the M2
end-of-line keep-outs at cell pins, not more threads: the router used
about 7.6 of its 14 on average in the first pass and 13 in the second.

Not done
--------

The routing ended at 06:10, shortly before hand-in. The routed-database
ECO, fill, the final report, GDS, sign-off and the flat checks were not
run on it, so it has no timing figure after global routing. If the build
cache survives, ``5_2_route.odb`` (kept also as ``5_2_route_routed.odb``)
is where the next session starts, with ``flow/athi_ll/route_eco.tcl`` and
the steps after it (``make athi_ll-route`` less its first step).

Next
----

- The router's markers per region from its report of the last pass, and
  a first pass with fewer M2 keep-outs (cell padding, pin access on M2,
  the band's density), judged by the first pass's count and minutes.
- The partition's tree within its share (*athi_port clock tree 3*) and
  the top's register tree by the latency budget of the specification,
  before the top is routed again.
