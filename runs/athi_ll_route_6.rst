athi_ll route 6: the top on route 6's partition, to global routing
===================================================================

The machine had been replaced and held no build, and the link mends change
the partition's views, so the top was built again from synthesis on the views
of *athi_port route 6* (commit d7be484): ``make athi_ll-cts`` at 8 threads,
then ORFS's ``grt`` at the 14 threads of ``TOP_ROUTE_CORES``, with the global
routing hook (``flow/athi_ll/grt_repair.tcl``). The top's RTL and flow are
those of *athi_ll clock tree 3*. Detailed routing is left for a session of
its own.

==========================  ==========  =======================================
stage                       minutes     result
==========================  ==========  =======================================
synthesis to placement      12          floorplan check PASS, crossbar and
                                        allocator at (279.4, 142.4) um, 36.8 um
                                        from the band's middle
clock tree, repair          27          633 gates at ICGx5, 23 split into 50
                                        more, 1,201 balance buffers (target
                                        514.2 ps); setup -21.5 ps after 608
                                        repair buffers, 1,404 hold buffers
global routing and hook     34          no overflow, 1,283,851 um, M2 38.7%;
                                        setup +0.2 ps, hold -0.3 ps after 872
                                        electrical, 263 timing and 300 hold
                                        buffers
==========================  ==========  =======================================

Against *athi_ll clock tree 3*, built on route 5's partition views, the tree's
repair ends at -21.5 ps instead of -70.2 ps and the global routes at +0.2 ps
and -0.3 ps instead of -15.9 ps and -4.1 ps, with the same routing load (M2
38.7% against 38.8%). The hook's electrical repair left 46 pins over the
slew limit on the global routes and none over the capacitance limit. ``make athi_ll-check`` passes on this placement, in both modes of the
constraint check as well.

The database ``5_1_grt.odb`` in ``build/athi_ll`` is the input of the next
detailed routing (``do-5_2_route`` at 14 threads, then the top's ECO, fill
and finish as ``make athi_ll-route`` runs them). It lives only in the build
folder; a new machine rebuilds it with ``make athi_ll-cts`` and ORFS's
``grt`` in about 75 minutes.
