.. ==========================================================================
.. route_r8.rst : R8, the present RTL from synthesis to detailed route
.. ==========================================================================

==========================================================
R8: the present RTL from synthesis through detailed route
==========================================================

R8 takes the RTL of commit f61a98d (each position's choice formed for all
four incoming states in the engines' decision stage) through the whole flow
for the first time, with the flow of commit 5146cf2 and the synthesis
setting chosen in section 1.

1. Synthesis: keeping the M2-contested cells out (S5)
=====================================================

R5's first routing pass put about half of its M2 end-of-line keep-outs and
end-of-line spacings on three complex cells, OA211x2, AO221x1 and AO32x1,
whose inputs are M1 fingers side by side at the gate pitch
(``runs/drt_study.rst``, section 2.3). The present RTL was synthesized with
those cells on the don't-use list, in both drives, and then with each part
of the list alone. Utilization is the floorplan check's figure (standard
cells, taps and macros over the core after scan replacement), against the
floorplan target of 46% +- 1 on the frozen outline:

.. table:: Synthesis of the present RTL by don't-use list

   =====  ============================  =========  ===========  ===========
   Run    Kept out                      Cells      Area (um2)   Utilization
   =====  ============================  =========  ===========  ===========
   S4b    none (CI flow)                137,330    22,926       46.91%
   S5     AO221, AO32, OA211            134,383    23,228       47.48%
   S5a    AO221, AO32                   137,433    22,941       46.93%
   S5c    OA211                         133,980    23,151       47.33%
   =====  ============================  =========  ===========  ===========

Without OA211x2 (7,467 instances in S4b) the mapper used AOI211x1 instead
(375 to 5,483), a cell half again as large, with AND2x2 and inverters, so
area rose by 1.3% and utilization passed 47%. Without AO221 and AO32 (1,937
instances) the area rose by 15 um2. The flow keeps AO221 and AO32 out
(S5a); OA211x2, whose 58 nm C pin is the shortest of the three, stays in
the netlist.

2. Placement (P8)
=================

S5a's netlist was placed with the flow of commit 99580af. The run was
repeated from synthesis with commit 4d6d017, whose changes lie in the tree
stage only, and gave the same cell count and timing. The placement report
(``reports/3_place_timing.rpt``, ideal clocks, placement parasitics) reads:

.. code-block:: text

   cells        143497, 19798.9 um2 with taps
   utilization  47.53 %
   slow max: worst -23.2 ps, total -158.1 ps, 15 failing endpoints
     g_engine[0].u_engine         worst    -23.2 ps  total     -151.7 ps  endpoints     13
   fast min: worst -8.8 ps, total -535.9 ps, 121 failing endpoints

The misses are the engines' ``d_chosen`` registers, so the decision stage
that the RTL change rebuilt still sets the worst path, now by 23 ps where
R7's placement missed by 20.9 ps on ideal clocks. Global placement took
13.7 minutes on 8 threads, and synthesis to the placed database about 35
minutes.

3. Clock tree (C13 of R8, trial C13t)
=====================================

R7's tree gave 731 of 20,829 clock pins over the 60 ps slew limit at TT (a
probe on R7's global-route database, TT views, placement parasitics). Two
causes were found there. Gate balance had hung clock gates on trunk nets
130 to 214 um long (``u_coef_in/u_write_gate`` at 496 ps), and the builder
had left leaf buffers 60 to 80 um from their registers (a BUFx12 at 377.8,
51.6 um driving 24 registers at x 294 to 317 um, 245 ps). Commit 4d6d017
moves every builder buffer to the centre of its loads, leaves first, and
lets gate balance move a gate's clock pin only onto a net driven within 40
um. R8's tree stage then read:

.. code-block:: text

   Clock buffers moved to their loads' centre: 1169 of 2001 (farthest 78.4 um away)
   Gate balance result: branch means from -16.6 to +54.5 ps of the register mean 491.1 ps, 109 branches outside 10 ps
   TT clock pins 20833, over 60 ps: 30, worst 282.1 {g_lane[2].u_lane/g_stage[9].u_gate/u_icg/CLK}

27 of the 30 were clock gates. The trunk's gate taps are placed at the
centroid of their gates as placed, but the builder moves the clock gates
towards their registers: 281 of 290 moved by more than 5 um between the
placed database and the tree, up to 123 um. ``clk_tap_4_gates_1`` at
(142.0, 28.6) thus drove seven gates from x 117 to 254 um. The gate taps
are now rebuilt after the builder from where the gates lie, by column and
by half of the strip, in groups of at most 12 (clock_trunk.tcl). Trial C13t
ran the tree stage up to its repair on R8's placement with the change:

.. table:: Clock-pin slew at TT, estimated parasitics

   ==========================  ========  ================  =============
   Tree                        Over 60   Worst (ps)        Tallest group
   ==========================  ========  ================  =============
   R7                          731       496 (gate)        n/a
   R8 (C13)                    30        282 (gate)        n/a
   C13t, taps by column        18        102 (gate)        86.0 um
   C13t, taps by column, half  2         69.2 (register)   31.4 um
   ==========================  ========  ================  =============

The two left are ``u_coef_in/start_qp`` registers on a leaf of the
coefficient input's write gate, whose seven registers lie 167 to 295 um
apart along the south edge beside their ports. C13t stops before gate
balance and repair, so its timing is not given; the full stage has not
been run with the change.

4. Global route (R8)
====================

R8's tree stage repaired setup to -0.1 ps on placement parasitics and added
7,845 hold buffers (R7: 11,297 at the end of global route). Global route
then read, after its own repair (``logs/5_1_grt.log``):

.. code-block:: text

   M2              602137        359426           59.69%             0 /  0 /  0
   M4             1159732        589768           50.85%             0 /  0 /  0
   Total          6374788       1987421           31.18%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 558 hold buffers.
   SLVT cells: 26316 of 155815 (16.9%), limit 34%
   tns max -1136.5
   wns max -48.7
   worst slack min 5.0

The worst path runs from an engine 0 decision register on tap
``clk_tap_6_south`` to ``d_chosen[34]`` on ``clk_tap_7_north``. Its logic
takes 960.5 ps from the launching clock pin, of which three repair buffers
take 69 ps and one AOI221x1 driving 11.4 fF takes 82.5 ps at 171.6 ps of
slew. The launch tap carries four gate-balance buffers and the capture tap
three, and the launch clock arrives at 539.5 ps against 470.0 ps at the
capture, so 69.5 ps of the 48.8 ps miss are skew in the direction that
hurts. R8's gate balance overshot in its third pass (branch means from
-16.6 to +54.5 ps of the register mean). Detailed routing was not started
on R8, since the miss is beyond the 30 ps at which a route is begun; the
run was stopped when its global-route stage had been saved.

.. table:: R8 against R7 at global route (SS setup, FF hold)

   ==============================  ==========  ==========
   Figure                          R7          R8
   ==============================  ==========  ==========
   WNS (ps)                        -57.7       -48.7
   TNS (ns)                        -4.30       -1.14
   Hold (ps)                       +13.4       +5.0
   Overflow                        0           0
   Cells                           154,992     155,815
   Hold buffers                    11,297      8,403
   Clock pins over 60 ps at TT     731         30
   ==============================  ==========  ==========
