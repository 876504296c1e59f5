=========
Run table
=========

Each row is one run of the flow, or of a stage, that decided something. Its
record is the file in the last column. Timing is at SS in the functional
view with ideal clocks, 5% derates, 10% on the SRAMs and placement
parasitics, and hold is at FF. From C5 on, clocks are propagated through
the built tree, and the R rows use global-route parasitics (the figures
after the stage's repair). Every figure that
depends on an SRAM path rests on the typical-only macro views, so it is an
estimate. R5f is R5's final database timed by the whole sign-off run with
its own extraction; its detailed route ran the router's first pass only.

.. table:: Runs

   ====  ===========  =====  ==========  ==========  ==========  ========  =====  ==========  =====================
   Run   Stage        Lanes  WNS (ps)    TNS (ns)    Hold (ps)   Overflow  DRC    Area (um2)  Record
   ====  ===========  =====  ==========  ==========  ==========  ========  =====  ==========  =====================
   S1    synthesis    8      n/a         n/a         n/a         n/a       n/a    26,800      first_synthesis.rst
   S2    synthesis    4      +98 (1)     n/a         n/a         n/a       n/a    22,200      first_synthesis.rst
   P1    placement    4      -350.2      -118.2      -12.0       (2)       n/a    20,088      placement_p1.rst
   P1r   placement    4      -142.9      -78.4       -11.8       (2)       n/a    20,127      placement_p1.rst
   S3    synthesis    4      n/a         n/a         n/a         n/a       n/a    22,200      placement_p2.rst
   S4    synthesis    4      n/a         n/a         n/a         n/a       n/a    22,300      placement_p3.rst
   P2    placement    4      -49.7       -1.39       -9.5        (2)       n/a    19,293      placement_p2.rst
   P3    placement    4      -30.8       -0.32       -9.3        (2)       n/a    19,222      placement_p3.rst
   C1    tree         4      n/a         n/a         n/a         n/a       n/a    n/a         clock_tree_c1.rst
   C4    tree         4      -116.4      -4.19       (3)         n/a       n/a    n/a         clock_tree_c1.rst
   C5    tree         4      -116.4      -4.19       +8.7        n/a       n/a    n/a         clock_tree_c1.rst
   R1    route        4      -125.2      -14.6       +8.4        0         (4)    n/a         route_r1.rst
   P4    placement    4      -48.7       -0.68       -9.1        (2)       n/a    n/a         route_r2.rst
   C6    tree         4      -142.7      n/a         +7.2        n/a       n/a    n/a         route_r2.rst
   R2    route        4      -180.0      -24.3       +9.6        0         (5)    n/a         route_r2.rst
   C7    tree         4      -157.4      n/a         +7.2        n/a       n/a    n/a         route_r2.rst
   R3    route        4      -175.4      -22.4       +10.0       0         (6)    n/a         route_r2.rst
   C8    tree         4      -159.1      n/a         +7.2        n/a       n/a    n/a         route_r2.rst
   R4    route        4      n/a         n/a         n/a         0 (7)     n/a    n/a         route_r2.rst
   R5    route        4      -162.8      -21.2       +10.0       0         n/a    n/a         route_r5.rst
   R5f   final        4      -122.8      -9.27       -7.1        0         (8)    20,550      route_r5.rst
   P6    placement    4      -15.0       -0.04       -8.6        (2)       n/a    n/a         placement_p7.rst
   P7a   placement    4      (9)         n/a         n/a         (2)       n/a    n/a         placement_p7.rst
   P7    placement    4      -20.9       -0.11       -8.1        (2)       n/a    19,285      placement_p7.rst
   T0-6  tree         4      n/a         n/a         n/a         n/a       n/a    n/a         clock_tree_c10.rst
   C9    tree         4      (10)        n/a         n/a         n/a       n/a    n/a         clock_tree_c10.rst
   C10   tree         4      -39.4 (11)  -2.66       +12.2       n/a       n/a    n/a         clock_tree_c10.rst
   R7    route        4      -57.7       -4.30       +13.4       0         (12)   n/a         route_r7.rst
   S5    synthesis    4      n/a         n/a         n/a         n/a       n/a    23,228      route_r8.rst
   S5a   synthesis    4      n/a         n/a         n/a         n/a       n/a    22,941      route_r8.rst
   S5c   synthesis    4      n/a         n/a         n/a         n/a       n/a    23,151      route_r8.rst
   P8    placement    4      -23.2       -0.16       -8.8        (2)       n/a    19,799      route_r8.rst
   C13   tree         4      -0.1 (11)   n/a         n/a         n/a       n/a    n/a         route_r8.rst
   C13t  tree         4      n/a         n/a         n/a         n/a       n/a    n/a         route_r8.rst
   R8    route        4      -48.7       -1.14       +5.0        0         (13)   n/a         route_r8.rst
   R9    route        4      -26.8       -0.94       +14.6       0         (14)   n/a         route_r9.rst
   C14   tree         4      +0.1 (11)   n/a         n/a         n/a       n/a    n/a         route_r9.rst
   C15   tree         4      +0.1 (11)   n/a         n/a         n/a       n/a    n/a         route_r9.rst
   R9d   route        4      -27.7 (15)  -0.18       -4.7        0         0      n/a         route_r9.rst
   R9df  final        4      -7.5        -0.015      -14.3       0         (16)   n/a         route_r9.rst
   R9e   eco          4      -4.3 (17)   -0.0085     +3.7        0         0      n/a         route_r9.rst
   R10   route        4      -51.0       -1.92       +12.2       0         (18)   n/a         route_r9.rst
   R9ef  final        4      -4.3        -0.0085     +0.08       0         0      20,761      handoff_r9e.rst
   R9f   eco          4      +2.2 (17)   0.0         +3.7        0         0      n/a         route_r9.rst
   R11   release      4      met (19)    n/a         -0.14 (20)  0         0      n/a         release_1_0.rst
   R12   final        4      +2.2 (21)   0.0         +3.7        0         0      20,761      route_r12.rst
   T1    route        4      -34.8 (22)  -0.72       +14.2       0         n/a    n/a         clock_split_t1.rst
   R13   release      4      +2.2 (23)   0.0         +3.7        0         0      n/a         release_1_0.rst
   R14   final        4      -11.6 (24)  -0.028      +3.1        0         0      20,843      route_r14.rst
   R15   eco          4      +2.9 (25)   0.0         +3.1        0         (25)   n/a         route_r15.rst
   R16   final        4      +2.3 (26)   0.0         +3.9        0         0      20,842      route_r16.rst
   ====  ===========  =====  ==========  ==========  ==========  ========  =====  ==========  =====================

(1) Synthesized netlist with ideal clocks, no wires and plain flops.

(2) Global routing has not run. The placer's estimate of routing congestion
at the end of global placement was 1.04 (P1), 1.06 (P2) and 1.06 (P3),
where 1.0 is full.

(3) Stopped in hold repair, with 13,692 endpoints failing.

(4) Detailed routing stopped at DRT-0255 on pins of two coefficient banks.

(5) Detailed routing started and was cut off with its session.

(6) See the record.

(7) First global route only, before repair; the stage was stopped there.

(8) 34,763 violations after the router's first pass; sign-off's routing
check counts 2,624 shorts and 19,503 rule violations, and no open net.

(9) Stopped in the placement repair: without the placer's kept repairs,
setup opened at -1,842.8 ps with 4,761 failing endpoints.

(10) Stopped in the slew repair (RSZ-3006), which could not buffer the
enable of a clock gate marked do-not-touch.

(11) After setup repair, before hold repair.

(12) Detailed routing not run in the flow; see the record.

(13) Stopped when global route was saved: the setup miss was beyond the
30 ps at which detailed routing is started.

(14) 33,331 violations after the router's first pass; the route was cut
off by the end of its session (see the record).

(15) R9's global-route database routed again to 0 violations, timed on the
flow's extraction of the routed database before the ECO.

(16) R9d after the ECO's threshold-voltage swaps, timed by the whole
sign-off run with its own extraction. The first version of that ECO step
left 73 nets without wires (see the record), so routing, LVS and the
parasitics check fail on them and the slack figures on those nets are not
those of a routed net.

(17) R9d's routed database through the reworked ECO stage (threshold-voltage
swaps in rounds), timed on the flow's extraction after the swaps.

(18) The present tree stage (C15) and global route from P8's placement;
not routed.

(19) The release run: ``make signoff`` from a clean build of commit
``de79633``, which rebuilt R9d's route and R9f's ECO; setup at SS passes in
sign-off's whole run, whose routing check had not ended when it was read.

(20) Hold at SS in sign-off's run, one scan input in both modes; hold at
TT and FF passes.

(21) The flow of commit ``db317bf`` from an empty build, timed by the
whole sign-off run; hold is the worst over SS, TT and FF (+11.5 ps at SS).

(22) R12's tree-stage database through the global route stage with
``RDOQ_CLOCK_SPLIT = 1`` (leaf buffers of their own for the SRAM clock pins
and for registers over 60 um from their leaf buffer); not routed.

(23) The release run of release 1.0: ``make signoff`` from a clean clone of
commit ``e148bd0``. Its global route, router passes and ECO gave R12's
figures exactly; the figures are the flow's extraction after the ECO. Its
sign-off run had not ended when the record was written (see the record).

(24) The flow of release 1.0 on the RTL of commit ``f492f73`` (ports
cleared by both reset tree levels), ``make gds`` from an empty build in a
clean clone, timed by the whole sign-off run: setup at SS in func mode on
three endpoints of engine 0's decision stage, hold the worst over SS, TT
and FF. Its global route read -55.7 ps.

(25) R14's database through the clock-leaf and setup-driver ECO
(``make eco-fix``), timed on the flow's extraction of its result; its
router ran two passes and its own checker left 1,819 markers, six of them
on edited nets, one a short (see the record). Final stage and sign-off not
run; no layout of the block.

(26) R14's database through the eco-fix stage (R15's edits, the whole
block routed again from its guides, threshold-voltage rounds) and the
eco-clock stage (13 clock-cell flavour swaps), timed by the whole sign-off
run: setup at SS in func mode, hold the worst over SS, TT and FF.
SIGNOFF PASS.

R9ef is R9e's final database timed by the whole sign-off run with its own
extraction; hold is the worst over SS, TT and FF (+3.2 ps at FF), and the
area is sign-off's cell area.

Areas are of the synthesized netlist with macros (S rows) or of the placed
standard cells with taps (P rows), or of the final standard cells (R5f). P1r is P1 again from its global
placement, with the setup repair at placement added.
