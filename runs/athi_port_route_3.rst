athi_port route 3 and 4: hold in the ECO, test_mode buffered, the router to its end
===================================================================================

The routed database of *athi_port route 2* through the routed-database ECO
of ``flow/route_eco.tcl`` once more, its grid built again by the committed
``flow/athi_port/pdn.tcl`` (the rails' V1 cut pitch), then the flow's global
routing and five passes of detailed routing (``DETAILED_ROUTE_END_ITERATION=4``
on the command line, 8 threads), fill, the final report and the GDS.
The grid was rebuilt on the ECO's placement by a scratch script that removes
the supply wires and pins and runs ``pdngen`` with the committed file. It
gave the same supply shapes on every layer as before, with fewer cuts in
each V1 array, which is what the floorplan stage now builds.

The ECO
-------

On the extracted wires of route 2 (slow and fast corner, the flow's
constraints):

- ``test_mode``, which its port drove to 17 loads with no buffer (slew
  0.376 ns in *Sign-off 2*), got a BUFx2 at the port and its loads split into
  two groups behind BUFx4f buffers;
- hold: a new step puts a BUFx2 in front of every endpoint whose hold slack
  is under 6 ps at either corner, where the setup slack is at least 40 ps.
  Endpoints by hold slack before the step::

      -2 to -1 ps    1      2 to 3 ps    8      4 to 5 ps   23
       0 to 1 ps     1      3 to 4 ps   15      5 to 6 ps   54
       1 to 2 ps     3

  103 buffers went in, most in front of the transit and retry register
  files' write data (setup slack 360 to 740 ps there) and scan inputs.
  A first version named pins through the database and missed every
  register's pin whose name holds brackets; it now takes them from the
  timer.

225 instances were new or moved (2.5 um at most). Global routing after it:
no overflow, no hold violation left by the flow's repair, 55% utilization.

Detailed routing
----------------

A profile of the router's first pass on route 2's database (``perf`` on
8 threads, 30 s at 30%) put 60% of each worker's time in setting it up,
33% of all in costing the fixed shapes around it and 17% in the checker's
view of pin shapes. The rails' V1 arrays were 986,561 of the block's shapes,
more than all its M1. With one cut every 0.216 um they are 242,411. The
router's memory fell from 10.6 to 8.7 GB at its peak, and its time stayed
the same (3 h 41 min of CPU for the first pass against 3 h 43 min), so the
fixed shapes that cost the time are the cells' own.

The router cannot continue a routed database: ``detailed_route
-single_step_dr`` read route 2's wires (148,419 um) but a pass limited to
the checker's markers found none to work on, and the incremental mode
stopped on an assertion (``initDR_mergeBoundaryPin``).

==========  ============  ===========
pass        violations    minutes
==========  ============  ===========
0           9,595         33.2
1           1,138         41.5
2           679           27.1
3           28            13.7
4           9             1.3
==========  ============  ===========

From the fourth pass on, the passes grow short as the markers thin out. Route 2 was stopped after its
second pass, and the stock 64 passes were taken to be out of reach; they are
not. The limit of five passes was set on the command line and stopped the
router with 9 violations (M3 spacing 1, recheck markers 7, an M2 short), so
the committed configuration, which runs the router to its end, was run again
from the same global routing as *athi_port route 4*.
athi_port route 4: the router to its end
----------------------------------------

The same global routing, and detailed routing with no limit on its passes
(8 threads, the committed configuration). The first five passes repeated
route 3 to the violation, as runs do at a fixed thread count:

===================  ============  ===========
pass                 violations    minutes
===================  ============  ===========
0                    9,595         34.5
1                    1,138         46.4
2                    679           26.0
3                    28            13.3
4 (guide tiles)      9             1.6
5 (guide tiles)      1             1.0
6 (guide tiles)      1             0.9
7 (stubborn tiles)   0             10.3
===================  ============  ===========

2 h 14 min in all (15 h 17 min of CPU), at most 9.4 GB. The last violation
was an M3 spacing marker between ``_13482_`` and a transit tag's gated
clock, which the guide tiles left and the eighth pass's larger tiles
cleared. Fill, the final report and the GDS followed.

Pictures: ``runs/pictures/athi_port_route_3.png`` (route 3) and
``runs/pictures/athi_port_route_4.png``. Sign-off of route 3 and route 4:
*Sign-off 3*.
