.. ==========================================================================
.. route_r5.rst : run R5, first routed database and whole sign-off
.. ==========================================================================

==================================================
R5: routed database, GDS and the whole sign-off run
==================================================

R5 takes C8's tree (commit ``1f66b83``) through the global route stage with
the layer adjustments of ``RDOQ_GRT_ADJUSTMENTS``, the detailed route, fill,
the final database and GDS, and then the whole ``signoff`` run in both
modes. Synthesis, placement and the tree were kept from P4 and C8, since
their inputs had not changed. The stages ran on 8 threads, the detailed
route on 10.

Global route
============

The first global route had no overflow after 4 extra iterations (the
demand by layer is in the R4 record, ``route_r2.rst``). The stage's repairs
then ran on the global-route parasitics:

.. table:: Global route stage of R5 (SS for setup, FF for hold)

   ==================================  ===================  ===================
   Figure                              Before repair        After repair
   ==================================  ===================  ===================
   Setup WNS                           -181.7 ps            -161.4 ps
   Setup TNS (repair's endpoint sum)   -38.7 ns             -20.8 ns
   Failing setup endpoints             923                  707
   Hold WNS                            -16.8 ps             +10.0 ps
   Cells with taps                     n/a                  152,686
   SLVT share                          n/a                  19.6%
   ==================================  ===================  ===================

The repair inserted 570 buffers, resized 2,218 cells (1,638 of them to a
faster Vt) and added 610 hold buffers. The stage's own report gives setup
at -162.8 ps and TNS -21.2 ns. The worst endpoints stay in engine 1's level
choice (``d_chosen``), as in R3. Global route left no antenna violation.

Detailed route
==============

The first attempt ran with the search and repair bounded at 10 passes
(commit ``604914a``). Pin access took 11 minutes and the first pass 70
minutes, at a peak of 46.6 GB. The second pass reached 20% in 21 minutes,
so the remaining passes could not end within the session, and the run was
stopped there. The violations after the first pass:

.. table:: Violations after the first detailed-route pass, R5 against R3

   ===============  ======  ======  ======  ======  ======  ======  ======
   Kind             M2      M3      M4      M5      M6      Cuts    Total
   ===============  ======  ======  ======  ======  ======  ======  ======
   eolKeepOut       9,861   560     712     105     130     0       11,374
   Recheck          7,975   4,688   1,133   208     73      0       14,117
   Short            2,071   453     630     95      316     168     3,735
   EOL              1,274   142     136     20      20      0       1,594
   Metal Spacing    680     1,600   643     70      89      0       3,187
   CutSpcTbl        0       0       0       0       0       756     756
   ===============  ======  ======  ======  ======  ======  ======  ======

(Totals include M1 and M7.) The pass ended with 34,763 violations against
R3's 46,741, and those on M2 fell from 31,942 to 21,861: the heavier M2 and
M3 adjustments did what the global route comparison predicted. Routed wire
was 1.096 m with 1.48 million vias (R3: 1.10 m, 1.59 million).

The detailed route was then started again with the first pass only and no
antenna repair after it (``DETAILED_ROUTE_END_ITERATION = 0``; in a test
on a small design, 0 ran the first pass and 1 ran two). The global-route
database was kept, since only the detailed route's settings had changed.

The restarted route ended as the first attempt's first pass had, with
34,763 violations open, which is the routed database's DRC state as the
router reports it. Fill, the final database (``6_final``) and the GDS
followed in about 15 minutes. The final database holds 152,693 cells
besides 207,397 fill cells: 20,532 flops, 291 clock gates, 4,367 clock
buffers and inverters, 19,228 repair buffers and the 7 SRAMs.

.. figure:: ../doc/figures/layout.png

   R5's GDS, M2 to M7 (``make layout-picture``). M6 (orange) carries the
   network's long horizontal wires across the middle of the strip; the
   red stripes are the M7 straps of the grid.

Project checks on the final database
====================================

``make final-checks`` and the reports ran on ``6_final`` with the flow's
extracted parasitics (``6_final.spef``):

.. table:: Project checks on R5

   ===========================  ===========================================================
   Check                        Result
   ===========================  ===========================================================
   Scan shift, 16 chains        pass: every chain shifts, 0 mismatches (15 chains of 1,362
                                or 1,363 flops on ``clk``, 90 flops on ``cfg_clk``)
   Four-state after reset       pass: no control output unknown in 40 samples; ``scan_out``
                                unknown in every sample (chain ends without reset, counted,
                                not judged)
   SLVT share                   pass: 20.3% of 147,654 standard cells, limit 35%
   ===========================  ===========================================================

The port clock report (``runs/r5/port_clock_report.rst``) puts the
functional port registers -31.2 to +36.9 ps from the mean arrival at SS
(536.3 ps) and the scan ports -48.4 to +43.7 ps. The network report
(``runs/r5/network_report.rst``) gives the thread buffers 162.7 um input
nets and +173 to +192 ps of setup slack at SS; the lane results hold the
network's worst setup (-14.1 ps) and the thread buffers its worst hold
(-5.8 ps at FF) with the flow's extraction. Utilization over the core is
49.2% (``runs/r5/utilization.txt``). The clock arrival report by unit is
``runs/r5/clock_arrival_report.rst``. The four files are the reports as the
make targets of the same names wrote them.

The hand-off views (``make handoff``: GDS, LEF, Liberty at SS and FF, SPEF,
netlist and both modes' SDC) were written from the final database in 11
minutes. Their SRAM figures rest on typical views and are estimates.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record JOBS=10`` ran every check in both
modes at every corner on the final database and GDS. The pending list
still held R3's rows when it ran, so that checks which now pass (antenna,
structure, placement, crossings, grid, equiv, parasitics, corners, power,
gatesim, macros, rtl) were reported as failing on their stale rows; those
rows were removed after the run. What failed on its own figures:

.. table:: Checks that fail in R5's sign-off run

   ===========  ==========================================================================
   Check        Figure
   ===========  ==========================================================================
   slack        setup -122.8 ps at SS (func), 369 of 42,245 endpoints, TNS -9.27 ns, worst
                ``g_engine[1].u_engine/p_thread[0]`` to ``d_chosen[33]``; hold -7.1 ps at
                FF in both modes, 17 endpoints, into ``u_network`` thread buffer scan inputs
   clocks       clock-pin slew at TT 122.7 ps against 60, 137 of 20,532 pins
                (``g_lane[3]``); port registers within the bound
   electrical   slew over 320 ps on 711 pins at SS (worst 497 ps at
                ``clone_1_u_coef_in/u_write_gate/u_icg/ENA``); 10 scan ports with no buffer
   ir           VSS 2.54%, VDD 2.20% against 1.5%, worst at ``u_bank_b1``
   routing      no open net of 147,257; 2,624 shorts and 19,503 rule violations (9,744
                end-of-line keep-outs on M2, 2,010 shorts on M2, 1,440 spacing on M3)
   drc          17 of 20 judged rules fail on 115 of 572 windows (M4 may not bend 146,
                M4 spacing 88 and 72, M2 and M3 corner spacing 6 and 4, and others);
                50,604 markers in rules that stock blocks break too are not judged
   lvs          1,542 shorts, traced from the GDS's metal to the cells' pins (the kit
                has no LVS deck)
   ===========  ==========================================================================

Setup at sign-off (-122.8 ps) is 40 ps better than the flow's own figure
at global route (-162.8 ps), and hold is 7 ps worse than the flow's +10 ps
margin promised. The bench, coverage (99.7% of lines and branches),
mutants (28 of 30 and 20 of 20), gate-level simulation on both netlists
from every start, equivalence, the RTL match, structure, crossings, the
constraints checks (sdc, constrained, exceptions), placement, macros, grid,
antennas, parasitics, corners and power passed.

The first gate-level run, a preview on C8's netlist before R5, failed the
``extremes`` test from random starts on both netlists. The test had sent QP
80 + 15 x 4 = 140, which the 7-bit ``tu_qp`` wraps to 12, an operand table
entry that it never wrote; the tables have no reset (interface, section
5.2), so the levels came from power-up state while the bench's model took
the entry as zero. The RTL failed alike from random starts. The bench now
steps the QPs by 11, refuses a TU on a QP whose entries were never written,
keeps the design's assertions and the level port unchecked until the first
core reset has passed the reset tree (ports are defined from the fourth
edge, interface, section 6), and ``make bench`` repeats every test from
three random starts. R5's sign-off ran with that bench.

The run took 89 minutes on 10 jobs, the routing check's tiles the longest
(``runs/r5/signoff_summary.txt`` holds each check's line). Its verdict is
SIGNOFF FAIL: the stale rows above, and the goals and record rows (the
goals pass, and ``--record`` wrote ``runs/signoff.csv`` from this run).
With the pending list as it now stands, every failing check of the run has
a row with its figure; the run has not been repeated with that list.

Not run or not judged
=====================

- The router's passes after the first, and any ECO on the routed database.
- The DRC deck ran on 115 of the die's 572 windows, as sign-off draws them.
  The SRAMs are black boxes in DRC and LVS, and the kit has no LVS deck,
  so LVS traced metal to the cells' pins only.
- ``make signoff`` also runs the project checks and reports after the
  command. In R5 they were run by hand from the same make targets while the
  command ran, and the copy that ``make signoff`` started afterwards was
  stopped, so that the run's results could be recorded within the session.
