athi_port route 1: register file pins on the track grid
=======================================================

Placement D of the partition, after commit "Register files: pins on M4
tracks, clocks balanced with the registers". Slow corner, placement
parasitics after the tree, global-route parasitics after global routing, the
flow's constraints.

Diagnosis of DRT-0255
---------------------

The router's pin access on C's global-route database (``pin_access`` alone,
4 threads) reported for the four register files::

    #macroGenAp            = 5040
    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 840
    #macroNoAp             = 0

Every one of the 840 register file pins had a via access up to M5 and no
planar access. The pins are 24 nm squares on M4 at the macro's edge, and the
register files stood with their pins 6 nm off the M4 track grid (centre
y = 59,190 nm against a track at 59,196), which the router also reported as
DRT-0419 for all 840 pins. The global router's guides at those pins were on M4
alone, for example for ``u_transit_buffer.u_sram_high.rd_data[0]``::

    13680 58710 18810 59280 M4
    18240 58710 18810 59280 M3
    ...

so the maze search had no layer on which to leave the via access inside the
guide. Moving the register file along x moved the fault with it, as in A, B
and C; the east-facing copies (MY) failed in C and the west-facing ones did
not, for a reason not found.

The fix puts the register files three rows (0.81 um) below the inner edge,
at y = 58.32 um, where every signal pin centre lies on an M4 track
(``flow/athi_port/macros.tcl`` computes the row from the track grid and fails
if no row within 16 of the edge serves). D's router printed no DRT-0419 and
no DRT-0255.

Register file clocks
--------------------

On their own BUFx12 from the nearest leaf's input, the register files were
clocked at 183 ps against the registers' 338 ps in C (``report_clock_latency``
on C's tree database). The transit read address, which comes from the grant
inputs (550 ps budget against the registers' mean arrival), missed by up to
59 ps for that reason. The balancing step now counts the register files'
clock pins as groups; applied to C's balanced database it took them to about
280 ps, the read address to +39.7 ps and the read data paths from 649 ps to
541 ps of slack.

D, after the tree and after global routing
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - D
     - after the tree
     - after global routing
   * - ``core_clk`` balance target (ps)
     - 325.0
     -
   * - delay buffers
     - 415
     -
   * - setup endpoints missing before repair
     - 34 (worst -30.5, transit ``raddr_in[0]``)
     - 114
   * - worst setup after repair (ps)
     - +0.52
     - +0.06
   * - hold buffers (total)
     - 1,013
     - 1,102
   * - worst hold after repair (ps)
     - +5.0
     - +5.0
   * - global routing overflow
     -
     - 0 (after extra iterations)

Global routing used 36% of M2 and 38% of M3, 197 mm of wire.

Detailed routing
----------------

With 4 threads, the first pass took 49 minutes and ended with 9,561
violations, most of them on M2 and M3 (end-of-line keep-out 2,583 on M2,
shorts 869 on M2 and 271 on M3). The second pass had reached 30% with 6,720
after 20 minutes when the run was stopped to keep to the session's time.
It was run again with 6 threads and the router's last pass set to the second
(``DETAILED_ROUTE_END_ITERATION=1``, on the command line), for a first routed
database, however dirty, on which GDS, views and the full sign-off could run.
The first pass again gave 9,561; the second took 51 minutes and left
1,085::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0     33      0     14      0      2
    EOL                  0     65      0      9      0      3      0      0      0
    Metal Spacing        3     25      0    168      0     17      0     11      0
    Recheck              5    180      0    121      0     11      0      0      0
    Short                0     20      1     24      0      1      0      0      0
    eolKeepOut           0    315      0     45      0      9      0      3      0

The flow's final report, on its own extraction at the slow corner, gave a
worst setup slack of +6.2 ps and no negative slack; its ``core_clk`` skew
report reads 199 ps between a register and a clock gate's input, which is
not a register-to-register figure. The slow view written from this database
gives ``core_clk`` a clock tree path of 213 ps (shortest) to 247 ps
(longest) from the pin, rising. Sign-off's figures are in *Sign-off 1*.
