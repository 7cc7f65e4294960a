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
The router wrote no report of the first pass itself, but one after every
later pass (``5_route_drc.rpt-1.rpt`` to ``-8.rpt``; an earlier reading of
the report folder missed them). After pass 1, its 7,513 markers are mostly
between two signal nets (5,980, against 1,040 with a supply net and 493
with a clock net), and the kinds are those of the first pass::

    Lef58EolKeepOut M2 3,042   Lef58SpacingEndOfLine M2 754   Metal Spacing M3 752
    Short M2 438               Lef58EolKeepOut M4 406         Lef58EolKeepOut M3 312

They lie in the band, most in the crossbar's area (x = 160 to 260 um,
y = 100 to 140 um, up to 296 markers in a 20 um bin) and next to the
injection queue (x = 60 um, y = 160 um, 315). Cell density there is
moderate, 25 to 49% of each bin, and no two cells abut (the padding of one
site holds), so the markers are wire against wire, not pin against pin.
The global routes put a third of the band's horizontal demand on M2, the
pin layer::

    layer   M2       M3       M4       M5       M6       M7
    usage   34.9%    25.5%    37.2%    10.9%    35.6%    0.6%

so the first change to try for the first pass's count is a larger global
routing adjustment on M2 (0.25 now), which moves that demand to M4 and
M6, judged by the first pass's count and minutes.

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

Routed-database ECO, flavours only
----------------------------------

``flow/athi_ll/route_eco.tcl`` in its committed form (8 threads, 4
minutes), then fill, final report and GDS (11 minutes). On the extracted
wires and the flow's constraints::

    step                      result
    before                    setup -38.4 ps, TNS -174.9 ps, hold -24.2 ps
    slew, rounds 1 and 2      192 drivers over a limit, 132 LVT ones to SLVT;
                              112 still over, none LVT
    setup, Vt round 1         79 cells to SLVT; setup -20.8 ps
    launching registers       1 to SLVT; setup -15.1 ps, TNS -25.8 ps
    hold                      not repaired (buffers change wires)

Sign-off's whole run on the result is *Sign-off 8* (``runs/signoff_8.rst``):
setup -15.1 ps on 2 endpoints, hold -24.2 ps at FF on 183 endpoints,
165 slew pins over the limit at SS, 15 clock slew pins, and IR drop within
2% on both rails for the first time. The layout picture is
``runs/pictures/athi_ll_route_5.png``.

Routed-database ECO with wire changes (ECO 2)
---------------------------------------------

Route 3's trials of the ECO's rerouting met 1.6 million markers by 40% of
the top's first pass, and 330,081 by 30% on a copy of the partition. Both
ran the extraction inside the ECO's own session, which was later found to
reorder the database's wires and drop the router's patches
(``runs/athi_ll_route_3.rst``). With the extraction in a child session, as
the script has it now, the same hold repair on a copy of the routed
partition (route 5, ``ATHI_ECO_HOLD = 1``, margin 8 ps, 4 threads: 232
endpoints, 226 buffers, 451 nets rerouted) met 0 markers at 20% of the
first pass and 739 at 30% and 40%. It was stopped there, after 22 minutes,
to give its threads to the top.

On the top, from route 5's routed database, in a work folder of its own
(``build/athi_ll_eco2``, 8 threads, beside *Sign-off 8* for its first hour),
with ``ATHI_ECO_REROUTE = 1``, stronger sizes and buffers for slew, hold
buffers at a margin of 5 ps and clock buffers over 75 ps at SS::

    step                      result
    clock slew                2 leaf nets, 7 pins, to their own BUFx12
    slew, rounds 1 to 3       192, 10 and 8 drivers over a limit; 156
                              resized, 42 buffers (the scan outputs of four
                              partitions, the test_mode port)
    setup                     66 cells and 1 register to SLVT; setup
                              -10.7 ps, TNS -10.7 ps
    hold                      315 endpoints under 5 ps, 315 buffers
    legalization              509 cells new or resized, no locked cell moved
    nets to route again       1,159

The incremental detailed routing kept the other wires, as the partition's
copy had shown, but cost as much as a full routing::

    pass                      0                    1
    minutes                   124                  27 for its first 20%
    CPU hours                 14.9                 -
    violations after          10,480               9,544 at 20%

The router marks a design that holds wires as incremental and runs its
first three passes in an incremental rip-up mode, but its first pass still
visits every region of the die, and passes 1 and 2 every region that holds
a marker (OpenROAD's detailed router, ``FlexDR::main`` and its pass
strategy). Of the 10,480 markers after the first pass (route 5's own first
pass: 37,339), 1,341 are M1 spacing, against 164 in route 5's first pass;
the router wrote no report of that pass, so where they lie was not read.
Pass 1 would have taken about two hours more, so the ECO could not finish,
be signed off and be read within this working session; it was stopped at
20% of pass 1. Its result is lost with it.

So the routed-database ECO with wire changes works on this OpenROAD, and
closes C6 of the design review in that sense, but its rerouting costs as
much as the top's detailed routing itself: every repair that needs wires
belongs before detailed routing, in the global routing hook, and the
routed ECO is the fallback for a handful of cells only where the time of a
full routing can be spent.

Global routing with more room on M2
-----------------------------------

The first pass's markers point at M2, so the global routes were made again
on route 5's ``5_1_grt.odb`` with a larger adjustment on M2 alone (M3 0.25,
M4 to M7 0.15 as in the flow), in a session of its own, 2 threads, without
timing (``/var/cache`` scratch, not a flow step)::

    M2 adjustment   overflow   wire (um)    M2       M4       M6      minutes
    0.25 (flow)     0          1,229,636    34.6%    37.4%    36.0%   3
    0.40            0          1,245,896    36.2%    40.5%    41.4%   7
    0.50            0          1,285,279    39.8%    42.2%    41.1%   21

Usage is of each layer's derated capacity. At 0.40 the M2 demand falls
by 18% (467,144 to 381,043 gcell tracks) for 1.3% more wire, and M4 and M6
take it with no overflow; at 0.50 the wire grows 4.5% and the router needed
20 extra iterations. The detailed router's first pass alone (``-droute_end_iter 0``, 12
threads, nothing else running) on the 0.40 routes::

    run                         markers after pass 0   M2 eolKeepOut   minutes   CPU hours
    route 5 (flow, 14 threads)  37,339                 11,592          99        12.6
    M2 at 0.40 (12 threads)     33,956                  9,549          69        13.2

The M2 end-of-line keep-outs fell by 18% and the whole count by 9%, for
about the same CPU time (the shorter wall time is the machine to itself).
That is not the cut that the two-hour target needs: passes 1 and 2 reroute
every net of each region that holds a marker, and the markers still cover
the band. Fewer markers need the pin-access layer emptier where the cells
are, which the band's cell density (25 to 49% per 20 um bin) and the
crossbar's fanout set, not the global router's layer share alone.

Next
----

- The repairs of ECO 2 (electrical, clock slew, hold at the partitions'
  crossbar inputs) in the global routing hook of the top's next routing,
  so that the routed ECO has flavours only to change.
- The partition's tree within its share (*athi_port clock tree 3*) and
  the top's register tree by the latency budget of the specification,
  before the top is routed again.
