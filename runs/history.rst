Status history
==============

The status of the design as the README gave it before release 1.0 was
prepared, at commit "athi_ll route 5: the router ends with no violation
after nine passes ...". Later figures are in the run records and the README.

Status at route 5's detailed routing
------------------------------------

The design is **not signed off**. The partition ``athi_port`` is: built
again from synthesis by ``make`` on a new machine (route 5), its routed
database passes ``signoff`` (SIGNOFF PASS, ``runs/signoff_4.rst``), and passes
again with every reset pin held deasserted in shift, as the scan protocol in
the interface manual now states (SIGNOFF PASS, ``runs/signoff_6.rst``). The top
``athi_ll`` (route 3, ``runs/athi_ll_route_3.rst``) is routed to the router's
end with no violation, and a routed-database ECO that changes only cell
flavours (863 cells from LVT to SLVT, every wire kept) took setup from
-79.8 ps to -8.0 ps and the pins over the slew limit from 2,414 to 1,028.
Its first whole run (``runs/signoff_5.rst``) passes 23 checks, among them
routing, drc, lvs, sdc, constrained, exceptions, crossings, power and the
partition's level, and leaves open slack (setup -8.0 ps on 5 endpoints,
hold -7.7 ps on two scan inputs, shift removal -10.3 ps), electrical (slew
on 1,028 pins, capacitance on 13), clock slew on 44 pins and IR drop
(3.42% VDD, 3.86% VSS against 2%). With the reset pins held in shift, the
routed top's sdc, constrained and exceptions checks pass again and its
shift removal miss is gone (``runs/signoff_6.rst``). A new grid for the top
(bump columns on both edges, denser M6 to M8) reads 1.72% and 1.78% in
sign-off on route 3's database rebuilt with it (``runs/athi_ll_grid_2.rst``).
The top's next routing with that grid and a stricter repair (route 4,
``runs/athi_ll_route_4.rst``) reached global routing with no overflow but
setup -40.1 ps after repair, worse than route 3's -11.3 ps there. Built
again on a new machine, it reproduced that, and its worst paths are one
input port, ``mesh_ej_ready[3]``, into a pair of eject queue register files
clocked 157 ps before the mean arrival that the port's budget counts from.
The top's clock tree now has a buffer at its pin and a trunk of the
project's own to the partitions' pins (clock tree 2,
``runs/athi_ll_cts_2.rst``): on the global routes after repair, setup is met
for the first time at the top (+10.3 ps, TNS 0, hold +4.4 ps, with the
port budgets read on the global routes), the register
files arrive with the registers, and the partition pins lie within 13 ps of
each other. Its detailed routing (route 5, ``runs/athi_ll_route_5.rst``) ended with
no router violation after nine passes in 5 h 29 min, just before hand-in,
so its ECO, sign-off and flat checks have not been run and it has no
routed timing figure yet. The specification now holds a ``core_clk``
latency budget (every register within 465 to 510 ps flat at the slow
corner), reviewed before it is built (``doc/design_review.rst``); the
partition's tree, 272.5 to 296.3 ps flat on route 5, is over its share of
205 to 240 ps, and three clock tree trials did not move its latest register
by more than 9 ps (``runs/athi_port_cts_3.rst``). The partition signs off
again against the outline goal (``runs/signoff_7.rst``). The run's verdict is FAIL only because
two pending rows, for sdc and levels, had nothing left to fail; they are
removed, and levels alone passes again. The repairs that are left need
wires changed, and this OpenROAD's incremental detailed routing fails on a
routed database in a session of its own, so they wait for the top's next
routing. The project's flat checks miss the ``core_clk`` tree's insertion
and skew and flat timing. This version also holds the specification, the
protocol models and the full RTL with its testbench at 100% line and
branch coverage. The open items below and in ``signoff/pending`` list every
failing check with its figure. RTL freeze is declared (below). The
figures below come from the runs named; the run records say which commit
each ran on.

Open items at route 5's detailed routing
----------------------------------------

Open items, each with its reason in the run records and a row in
``signoff/pending``:

- Top slack, slew and clock slew (route 3 after its flavour ECO, whole
  run, ``runs/signoff_5.rst``): func setup -8.0 ps at SS on 5 allocator
  endpoints (every combinational cell on them already SLVT; 102.5 ps of
  clock skew against the worst path), hold -7.7 ps on ``scan_in[5]`` and
  ``scan_in[6]`` into ``u_port0`` (both still there with the reset pins held
  in shift, ``runs/signoff_6.rst``; the shift removal miss of -10.3 ps at FF
  on the register clock's reset synchronizer is gone with them), slew over 0.32 ns on 1,028 pins at SS
  (1.295 ns at worst, on the ``test_mode`` port's 15 loads), capacitance on 13
  flop outputs, and clock slew of 109.1 ps against 60 at TT on 44 pins
  behind one crossbar output's clock gate. Each wants a buffer, a stronger
  size or a delay cell. The ECO script has them (``flow/athi_ll/route_eco.tcl``),
  but the incremental detailed routing they need fails on this OpenROAD in
  a session of its own (1.6 million violations by 40% of the top's first
  pass; on a copy of the partition a crash), so they are off and wait for
  the top's next routing, whose flow can make them before detailed routing
  (``runs/athi_ll_route_3.rst``). Route 4's flow repairs 20% inside the slew
  and capacitance limits, gives over-slewed clock pins a buffer of their
  own and moves the launching registers of failing paths to SLVT in its
  ECO; its global routes read setup -40.1 ps, nearly all of it on
  ``mesh_ej_ready[3]`` into register files clocked 157 ps early
  (``runs/athi_ll_route_4.rst``).
- Top IR drop: 3.42% on VDD (23.9 mV at ``u_port1``) and 3.86% on VSS (27 mV
  at the west injection queue register file) against the top's 2%, and
  4.67% for both levels against 3% (``make check-figures``). Each rail's bump
  columns stand 100 um apart and VSS has no column west of x = 75 um.
  Route 4's grid (both rails' columns on both edges, 46.9 um apart, M6
  and M7 at a 2.7 um pitch, M8 at 6 um, the partition's supply pins in
  10.8 um pieces) read 1.72% and 1.78% on route 3's database rebuilt with
  it (``runs/athi_ll_grid_2.rst``); the row stays until a routed top with
  it is signed off.
- Flat checks on route 3 after its ECO with the partition of route 5
  (``runs/signoff_5.rst``): ``core_clk`` insertion 711.1 ps against 595, skew
  178.9 ps against 100, 280.1 ps inside a partition against 250 (slow
  corner, ``make check-clocks``); the lane and transmit clocks meet theirs.
  Flat timing (``make check-flat-timing``, every corner and mode): func setup
  -17.2 ps at the slow corner, func hold -12.9, -10.6 and -16.7 ps at slow,
  typical and fast, where the top's register tree meets the partitions'.
  In shift, with every reset pin held deasserted (``runs/signoff_6.rst``),
  setup is met and the recovery and reset hold misses of Sign-off 5 are
  gone; hold misses by 6.0, 7.8 and 13.7 ps at slow, typical and fast on
  mesh input ports into the top's queue registers, whose budgets count
  from the mean ``core_clk`` arrival, which flat takes in the partitions'
  registers, clocked about 70 ps before the top's at the fast corner.
- ``make athi_ll-check``'s floorplan check, run on route 3's placement, finds
  the crossbar and allocator centred 56.6 um east of the band's middle,
  against 48.5 um allowed, since the register files now fill the band's
  western third. Its constraint check passes there: the partitions' 48 reset
  pins, which the installed OpenSTA's ``check_setup`` lists as unconstrained,
  are timed only by their 800 ps bound, and the check now counts such an
  endpoint as constrained (its bad case fails, ``make athi_ll-check-bad``,
  ``runs/athi_ll_route_3.rst``).
- Clock tree 2 (``runs/athi_ll_cts_2.rst``) spreads ``core_clk`` over about
  175 ps on the global routes (partition flops about 648 to 696 ps, the
  top's registers 686 to 823 ps), so the flat insertion and skew limits
  would still be missed; the top's register tree sets them now: the tree
  builder's root 80 ps behind the port buffer, six of its delay buffers
  (156 ps) and the x1 clock gates.
- Route 3's tree was built on the partition's clock-tree views, not its
  routed ones; the routed partition's outputs come up to 49 ps earlier at
  the fast corner (``runs/athi_port_route_5.rst``).
- The top's own logic is 47,545 cells against the plan's 36,000 (the size
  check's bar is 54,000).

RTL freeze
----------

RTL freeze is declared at commit "Staging: clock gate enables no longer wait
for the crossbar's flit valid", the last change to ``rtl/``. The routed
partition met setup at sign-off, the crossings of both levels pass with
their schemes listed, and the bench passes at both levels, so none of them
called for another RTL change; the routed top's last setup misses (8.0 ps
on 5 endpoints after its ECO) are left to physical repair. From here on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.
