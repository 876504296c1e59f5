===================================================
Runs P4, C6, R2, C7, R3 and C8: to the routed block
===================================================

These runs take the frozen RTL (commit ``5c9b96d``) from synthesis to the
routed block. Timing is at SS in the functional view (``scan_en`` and
``test_mode`` at 0) with 5% derates and 10% on the SRAMs, and hold at FF.
SRAM timing rests on typical-only views, so every figure that depends on an
SRAM path is an estimate. Placement and the trees ran on 8 threads.

P4: placement with the macros on the routing tracks
===================================================

P4 is the flow of commit ``6804957``, in which the floorplan moves each
macro by less than one M4 track pitch so that its pins lie on the tracks
(run R1 stopped in detailed routing on pins that missed them). Synthesis and
placement took about 30 minutes. The same inputs on the same thread count
gave the same figures twice (in two sessions).

.. table:: P4 after placement, ideal clocks, placement parasitics

   ==============================  =====================================
   Item                            Figure
   ==============================  =====================================
   Cells, with taps                139,988
   Utilization                     46.5%
   Setup WNS / TNS / endpoints     -48.7 ps / -0.68 ns / 37
   Worst setup unit                ``g_engine[1].u_engine`` (-48.7 ps)
   Hold at FF before the tree      -9.1 ps (``u_rate0``), 129 endpoints
   ==============================  =====================================

C6: clock tree on P4
====================

C6 is the tree stage of commit ``6804957`` on P4, 15 minutes. The builder
added 76 delay buffers, and 79 tree cells were moved off macro halos before
legalization. Setup repair on the built tree took the worst slack from
-355.8 ps to -142.7 ps (404 endpoints). The scan chains were reordered, and
hold repair added 6,474 buffers for a worst hold slack of +7.2 ps (an SRAM
write-data input at FF). SLVT was 18.6% of 150,822 cells.

The clock arrival report (``make clock-arrival-report``) on C6's tree read
the imbalance between clock-gate branches, not within them. At SS the
registers on free branches of each unit average 571 to 595 ps; those behind
a clock gate average 551 to 669 ps by gate, while the spread inside one
gate's branch is small (548 to 577 ps for one lane gate). Of the 291 gates,
49 led the free registers' mean by more than 10 ps, and the late branches
(lane 0, stages 0 to 2, at 649 to 669 ps) trailed it.

R2: global route on C6
======================

Global routing on M2 to M7 finished with no overflow, over 145,393 nets
and 1.33 m of wire.

.. table:: Global route, R2

   ======  ==========  ==========
   Layer   Usage (%)   Overflow
   ======  ==========  ==========
   M2      47.8        0
   M3      29.1        0
   M4      38.5        0
   M5      4.8         0
   M6      28.5        0
   M7      0.3         0
   ======  ==========  ==========

repair_design added 72 buffers. Setup repair on global-route parasitics
took the worst slack from -223.6 ps to -180.0 ps (TNS -24.3 ns, 700
endpoints), and hold repair added 722 buffers for +9.6 ps. Antenna repair
found nothing to mend.

The worst path, in engine 1 (``p_thread`` to ``d_chosen[31]``, -155 ps with
placement parasitics on the routed-tree database), carries about 890 ps of
logic and 137 ps of clock-to-output, and its capture clock arrives 121 ps
before its launch clock (666 against 545 ps). A lane path from
``level_3`` to ``recon_high_4`` in lane 3 misses by 117 ps with 143 ps of
skew between the clock-gate branches of stages 3 and 4; its data alone
would meet by 26 ps. Detailed routing of R2 started and was cut off by the
end of its session, so nothing past global route was measured.

C7: clock tree with the gate branches balanced
==============================================

C7 is the tree stage of commit ``bbb8c77`` on P4, 14 minutes. After the
tree and the SDC on it, ``flow/gate_balance.tcl`` compared each gate's
branch with the free registers' mean latency at SS (576.3 ps). The first
pass chained 100 ``BUFx2_ASAP7_75t_R`` cells ahead of the early gates, the
second 2 more. The branch means went from up to about 60 ps early to
between 9.9 ps early and 51.1 ps late; 97 gates then trailed the free mean
by more than 10 ps, 64 of them already before the stage, and the first
estimate of one buffer's delay (16 ps) overshot on the rest. The latest
branches are still lane 0's stages 0 to 2 and lane 2's stage 7 (up to
+51.1 ps), which the stage cannot move.

Setup repair took the worst slack from -357.4 ps to -157.4 ps (415
endpoints, repair table), against -142.7 ps in C6; the worst endpoint in
both is the enable of the coefficient input's write gate
(``clone_1_u_coef_in/u_write_gate/u_icg/ENA``). Hold repair needed 4,241
buffers, against 6,474 in C6, for +10.0 ps at FF (+7.2 ps in the final
report). SLVT was 19.0% of 151,766 cells.

``make clock-arrival-report`` on C7's tree (placement parasitics), at SS:

.. table:: Register clock arrival by unit, SS, C7 (ps)

   ====================  ===========  =================  ==================
   Unit                  Free mean    Gated flop mean    Gated flop range
   ====================  ===========  =================  ==================
   g_engine[0]           571.5        551.6              514.1 to 590.3
   g_engine[1]           580.2        574.9              555.6 to 613.7
   g_lane[0]             568.6        575.8              551.9 to 615.8
   g_lane[3]             567.5        564.8              525.8 to 597.2
   u_network             569.5        578.6              527.9 to 603.5
   u_tables              585.4        551.5              537.5 to 605.5
   u_out                 567.0        587.1              552.9 to 605.1
   ====================  ===========  =================  ==================

Over all clk registers the arrivals still span about 115 ps at SS (514 to
630 ps); the balance moved the branch means together but not the spread
inside the engines' and the network's branches. ``make port-clock-report``
on the same tree put the port registers within -30.4 to +55.2 ps of the
clock mean (571.4 ps) at SS; the widest are the scan outputs (+55.2) and the
snapshot inputs (+46.9).

C8: clock tree with late gates moved up
=======================================

C8 is the tree stage with the gate balance extended (the flow of the commit
that adds this section), on P4, 31 minutes. Each pass now also moves the
clock pin of every gate whose branch trails the free registers' mean by
more than 10 ps one buffer up the tree, undoes a move that leaves the
branch further from the mean, and removes a buffer left without a load;
the chains are sized by the shift that the pass before measured. The SDC is
read after the balance, so that the port delays' reference register comes
from the balanced tree.

.. table:: Gate balance passes, C8

   ====  ==============  ===========  =============  ================  ==================
   Pass  Buffers added   Pins moved   Moves undone   Buffers removed   Shift a buffer
   ====  ==============  ===========  =============  ================  ==================
   1     100             64           21             12                25.8 ps
   2     7               81           19             41                39.9 ps
   3     6               30           7              13                29.9 ps
   ====  ==============  ===========  =============  ================  ==================

The first pass's estimate of 16 ps a buffer was short of the measured
25.8 ps, which is where C7 overshot. The branch means end between 20.1 ps
early and 26.8 ps late of the free mean (576.3 ps), with 53 of the 291
gates outside 10 ps; C7 ended at 9.9 ps early to 51.1 ps late with 97
gates outside.

Setup repair took the worst slack from -364.9 ps (548 endpoints) to
-159.1 ps (424 endpoints, TNS -10.9 ns, repair table), against -157.4 ps in
C7, with the same worst endpoint. Hold repair found 4,313 endpoints and
added 7,102 buffers (C7: 4,241; area +2.0%) for +10.0 ps, its last
endpoint a scan input of the network: the moves cost hold buffers rather
than saving them, which is not yet explained. SLVT was 18.8% of 151,416
cells.

``make port-clock-report`` on C8's tree (placement parasitics) puts the
mean arrival of all clk registers at 564.1 ps at SS (C7: 571.4 ps), since
most registers sit behind gates and the moved branches came earlier, while
the port registers, mostly on free branches, stayed. They now lie -45.8 to
+62.5 ps from the mean (C7: -30.4 to +55.2 ps), the widest again the scan
ports and the snapshot inputs (+54.3 ps). Balancing the gates to the free
registers' mean rather than to the mean of all registers is the likely
cause, and the next tree should take the same target as the port delays.

R3: global route on C7
======================

Global routing on M2 to M7 finished with no overflow, 146,337 nets and
1.34 m of wire.

.. table:: Global route, R3

   ======  ==========  ==========
   Layer   Usage (%)   Overflow
   ======  ==========  ==========
   M2      48.1        0
   M3      29.3        0
   M4      38.9        0
   M5      4.7         0
   M6      27.6        0
   M7      0.3         0
   ======  ==========  ==========

repair_design added 86 buffers in 48 nets. Setup repair on global-route
parasitics took the worst slack from -200.8 ps to -175.4 ps (TNS -22.4 ns,
733 endpoints, repair table; R2: -223.6 to -180.0 ps, -24.3 ns, 700
endpoints), and the stage's own report after repair reads -176.8 ps and
TNS -32.2 ns. The worst endpoints are engine 1's level choice
(``d_chosen``) and rate start (``d_start_rate``). Hold repair added 493
buffers for +10.0 ps at FF (R2: 722). SLVT is 19.9% of 152,950 cells.
Antenna repair found nothing to mend. The stage took about an hour, most of it
in pin access and setup repair.

Three paths read on R3's global-route database (SS, global-route
parasitics, ``scan_en`` and ``test_mode`` at 0) show where the miss lies:

- Engine 1, ``p_thread[0]`` to ``d_chosen[33]``, -176.8 ps: the launch
  register's clock arrives at 696.0 ps and the capture register's at
  540.4 ps, so 156 ps of the miss is skew between two free registers of the
  same engine.
- Coefficient input, ``coef_first`` to ``bank_write_data[97]``, -124.4 ps:
  the input delay counts from a reference register whose clock arrives at
  620.5 ps, 50 ps after the capture register, and the path carries four
  hold buffers (about 200 ps). The reference register was chosen when the
  SDC was read, before the gate balance moved the branches; the tree stage
  now balances first and reads the SDC after.
- Lane 3's stage gates (``g_stage[4]``, ``[6]``, ``[7]``), enable from
  ``u_out/advance_settle``, -22 to -45 ps: the gates' clock pins see 391 to
  418 ps against the launch register's 627 ps.

Of the 400 worst endpoints in that report, 131 lie in the coefficient
input, 120 in engine 1, 85 in engine 0, 48 in the lanes and 15 in the
settle unit.

Detailed route of R3
--------------------

Detailed routing ran on 10 threads. Pin access and track setup took about
15 minutes, and the first pass 75 minutes, after which 46,741 violations
were open, most of them on M2:

.. table:: Violations after the first detailed-route pass, R3

   ===============  ======  ======  ======  ======  ======  ======
   Kind             M2      M3      M4      M5      M6      Cuts
   ===============  ======  ======  ======  ======  ======  ======
   eolKeepOut       14,583  1,264   798     75      37      0
   Recheck          8,412   4,981   1,122   166     48      0
   Short            5,077   849     596     54      168     271
   EOL              2,712   323     162     14      14      0
   Metal Spacing    1,158   2,222   689     63      29      0
   CutSpcTbl        0       0       0       0       0       696
   ===============  ======  ======  ======  ======  ======  ======

(M1 held 146 and M7 12 more; the cuts column adds V2 to V6.) The routed
wire was 1.10 m with 1.59 million vias. The router's memory reached
46.3 GB of the machine's 47 GB. At that pace the remaining passes could not
end, and the final database, GDS and sign-off run follow it, within the
session, so the run was stopped at the start of the second pass: R3 has no
routed database.

The violations follow the global route's layer use. The floorplan stage
sets the platform's flat 0.25 capacity adjustment on every layer, so global
route loaded M2, the cells' pin-access layer, to 48% while M5 and M7 carried
under 5%. Two global routes of C7's tree with heavier adjustments on M2 and
M3 were run to choose the next setting (below).

Global route layer adjustments
------------------------------

Two global routes of C7's tree, with pin access and no repair, on 4
threads each, compared heavier adjustments with R3's flat 0.25:

.. table:: Global route demand by layer (thousands of edge units)

   ==============================================  =====  =====  =====  =====  =====  =====  ===========
   Adjustments                                     M2     M3     M4     M5     M6     M7     Overflow
   ==============================================  =====  =====  =====  =====  =====  =====  ===========
   0.25 on every layer (R3)                        590    490    504    60     245    2      none
   M2 0.6, M3 0.4, M4 0.3, M5 to M7 0.15           345    457    583    104    404    3      cleared in 3 extra iterations
   M2 0.7, M3 0.5, M4 to M7 0.25                   n/a    n/a    n/a    n/a    n/a    n/a    open after 10 extra iterations
   ==============================================  =====  =====  =====  =====  =====  =====  ===========

The second setting moved 42% of M2's demand to M4 and M6 for 0.3% more
wire (1.340 m against 1.336 m), with no overflow left; the third kept
overflow through its repair iterations and was stopped. The global route
stage now sets the second (``RDOQ_GRT_ADJUSTMENTS`` in ``flow/config.mk``).
It is judged at global route only: no detailed route has run with it.

R4: global route on C8 with the new adjustments
===============================================

R4 is the global route stage with ``RDOQ_GRT_ADJUSTMENTS`` on C8's tree.
Its first global route, before any repair, finished with no overflow after
4 extra iterations, over 1.343 m of wire:

.. table:: Global route before repair, R4 (thousands of edge units)

   ======  ========  ==========  ==========
   Layer   Demand    Usage (%)   Overflow
   ======  ========  ==========  ==========
   M2      346       57.5        0
   M3      458       35.7        0
   M4      586       50.5        0
   M5      105       7.2         0
   M6      401       39.6        0
   M7      3         0.3         0
   ======  ========  ==========  ==========

Usage is against each layer's adjusted capacity, so the figures compare
with R3's by demand: M2 fell from 590 to 346 thousand units (41%), and M4
and M6 took the difference. The stage's repairs, its
timing figures and the detailed route were not reached in the session and
the run was stopped after this report.
