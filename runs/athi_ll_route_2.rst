athi_ll route 2: logic spread over the band, tree against the routed partition
===============================================================================

The top from its floorplan again, with the files of commit "Routed-database
ECO stage for the partition, fill into the register files' strips, top logic
spread over the band" (global routing as described below), on the routed
partition's views (*athi_port route 1*: ``core_clk`` tree 213.0 to 247.4 ps
in the slow view). Three changes from *athi_ll route 1*:

- the grid's M9 straps centred under the bump columns (``flow/athi_ll/pdn.tcl``,
  commit "Top grid: M9 straps centred under their bump columns, VDD first");
- placement density 0.30 instead of 0.40, and one site of padding each side
  of every cell in global and detailed placement;
- the tree balanced to 580 ps with each partition's ``core_clk`` pin counted
  at 247 ps (265 ps and 590 ps before).

Placement
---------

At 0.40 the logic took the western two thirds of the band and left its
eastern third empty (picture of *athi_ll route 1*), and the router's first
pass met 32,988 violations, 11,343 of them M2 end-of-line keep-outs in that
clump. At 0.30 with padding, standard cell area by 20 um column of the band
(placed database, 7,867 um2 in all)::

    x (um)     0-80    80-100   100-400        400-420  420-460  460-485
    density    0.09-0.14  0.29  0.22 to 0.26   0.18     0.04-0.11  0.01

The western 80 um hold the mesh queues' register files.

Clock tree and repair
---------------------

The balancing step raised early groups to 580 ps with 16 delay buffers.
Setup repair after the tree ended at -42.4 ps (38 endpoints, allocator
first-stage grants, ``u_xbar_alloc.s1_grant[63]``), where *athi_ll clock
tree 1* had met setup: the spread lengthens the allocator's paths. Hold
repair inserted 2,735 buffers and ended at +5.0 ps.

Global routing
--------------

Three attempts:

1. M2 and M3 capacity reduced more than the layers above (0.50 and 0.35,
   0.25 above): after 30 extra iterations the router started a second
   round with overflow no lower, and it was stopped at 48 minutes.
2. The platform's 0.25 on every layer (set again before global routing,
   since the floorplan stores the adjustments): 30 extra iterations left a
   few gcells over by one track, all horizontal and all at x = 68 to 76 um,
   beside the ejection queue's register file pins, and the stage stopped
   (GRT-0116).
3. The same with ``-allow_congestion``: 15 gcells over (M4 3, M6 12); in
   use M2 38.2%, M3 30.8%, M4 37.8%, M5 16.1%, M6 35.0%, M7 1.2%. The flow's
   repair after global routing was started, reached 8,000 of 62,849 nets in
   12 minutes, and was stopped for time. Run again without it
   (``SKIP_INCREMENTAL_REPAIR=1``), the stage stopped at the flow's
   incremental routing after power recovery, which ``-allow_congestion``
   does not reach (GRT-0116 at ``global_route -end_incremental``).

The database that attempt 2 wrote on failing holds the router's guides for
63,032 of 63,050 nets, the rest being nets without pins to route. Detailed
routing ran from it through a script of this session's own, which removes
the router's congestion markers and writes again the 793,340 guides that it
had marked congested, since the detailed router refuses such guides
(DRT-0352). Global routing is therefore without the flow's repair, as in
*athi_ll route 1*.

The committed configuration replaces all this with
``flow/athi_ll/fastroute.tcl``: 0.25 on M2 and M3 and 0.15 above, for more
horizontal tracks where the 15 gcells overflowed. It has not been run.

Detailed routing, first pass
----------------------------

One pass (``-droute_end_iter 0``), 7 threads. Violations as the router
counted them on the way, against *athi_ll route 1* at the same points::

    done      10%   20%    30%    40%     50%     60%     70%     80%     90%    end
    route 1     0  4,752  8,572  12,371  15,839  15,832  19,782  22,048  25,184  32,988
    route 2     0  4,571  8,311  12,201  16,077  16,070  19,331  21,406  24,529  32,139

The pass took 107 minutes (21 GB)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    365      0    421      0    121      0      6      0
    EOL                  0      0   2289      0    292      0    283      0     33      0      8      0      2
    Metal Spacing      123      0    798      0   1687      0   1774      0    160      0     37      0      7
    Recheck              8      0   2201      0   1783      0    965      0    404      0    161      0     28
    Short                0      1   2741     79    555     14    758     47    223     36    340     11      0
    eolKeepOut           0      0  11238      0    988      0    981      0    141      0     24      0      6

M2 end-of-line keep-outs: 11,238 against 11,343.

Spreading the logic over the band changed the count by 3% at most, so the
clump was not what made the first pass's violations (32,988 on 63,050 nets
in *athi_ll route 1*; 9,645 on 27,614 in the partition's first pass). The
passes' time, not the density, is what keeps both levels from finishing.

Fill, the flow's final report and the GDS (merging the partition of
*athi_port route 2*) followed. The flow's own drop analysis, from its own
source points rather than the bump sites, gave 4.08% on VDD and 2.95% on VSS; sign-off's IR
check reads the drop from the bump sites. Picture:
``runs/pictures/athi_ll_route_2.png`` (the band holds cells and fill from end
to end; the partitions are drawn as their views).

Sign-off groups on this database
--------------------------------

Run side by side after the GDS, each with ``--only`` and a folder of its
own (SIGNOFF PARTIAL):

- ``power,ir``: power 391.9 mW at TT (the partitions count at the 39.13 mW
  of *Sign-off 2* each, the top's own 78.8 mW with its register files as
  Liberty states them). With the M9 straps under the bump sites, the IR
  check ran for the first time at the top: drop 8.8% on VDD (61.6 mV, at
  ``u_port4``) and 13.3% on VSS (92.9 mV, at the west injection queue
  register file), against the top's 2%. Why VSS is worse than VDD, and at
  the west end, has not been read.
- ``timing``: on this unfinished routing, without repair after global
  routing, func setup -0.88 ns at SS (``mesh_ej_ready[1]`` into the
  ejection queue, 2,202 endpoints), hold -0.64 ns, slew up to 5.55 ns on
  3,408 pins. The group had not ended when this record was written.
