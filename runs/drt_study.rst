.. ==========================================================================
.. drt_study.rst : detailed router restart, M2 violations and memory
.. ==========================================================================

=====================================================
Detailed route: restart, M2 violations and memory use
=====================================================

The route stage of rdoq runs the detailed router (``detailed_route`` of
OpenROAD 26Q2) on the global-route database with the first pass only. In
R5 that pass left 34,763 violations, 21,861 of them on M2, after 11 to 15
minutes of pin access and 70 to 77 minutes of routing on 10 threads at a
peak of 46.5 to 46.6 GB. Because the following passes take longer than a
working session leaves, the route should be split into saved stages, which
needs a router that continues from a database it wrote. The M2 violations
and the router's memory at fewer threads were read for the same stage.
Every run below used 4 threads, and no file of the flow was changed.

1. Restart from a routed database
=================================

1.1 Cases
---------

Two small designs were taken through ORFS's own scripts to global route
and then routed by hand with ``detailed_route`` in plain OpenROAD sessions:

.. table:: Small cases

   =====  ==============================================  ==========  ======  ====================
   Case   Design                                          Components  Nets    Die
   =====  ==============================================  ==========  ======  ====================
   gcd    ORFS's ``gcd`` for asap7, stock configuration   430         441     8.6 x 8.6 um
   lane   ``rdoq_lane`` alone (lane 0), 50% utilization,  6,790       7,598   41.0 x 41.0 um
          placement density 0.55, M2 to M7, 1 ns clock
   =====  ==============================================  ==========  ======  ====================

Each case was routed once without a break, once with ``-droute_end_iter
0`` and saved, and then continued from the saved database in a new
session. The lane was also continued in single steps (section 1.4). The
machine was shared with other jobs during the lane runs, so CPU time is
the better measure of work.

1.2 Results
-----------

The violations after each pass of the gcd runs were:

.. table:: gcd, violations by pass and time of the command

   ==============================================  ======  ======  ======  ======  ========
   Run                                             Pass 0  Pass 1  Pass 2  Pass 3  Time (s)
   ==============================================  ======  ======  ======  ======  ========
   Without a break (pin access 10 s)               63      9       8       0 (1)   98
   First pass only, saved                          63      n/a     n/a     n/a     37
   New session on the saved database               49      49      49      0 (1)   74
   Same, ``-no_pin_access``                        49      49      49      0 (1)   62
   Same, ``-no_pin_access -droute_end_iter 3``     49      49      49      0 (1)   60
   ==============================================  ======  ======  ======  ======  ========

(1) guides tiles pass.

The new session kept the saved wires. Its first pass reported the same
wire length and vias as the saved one (765 um, 2,992 vias) and the same 45
rule violations, while the 18 ``Recheck`` markers of the saved pass were
gone and 4 M1 spacing markers were new. Passes 0 to 2 then changed nothing
(765 um and 2,992 vias after each), and pass 3, in the router's guides
tiles mode, ended at 0. A clean database (the run without a break) read
again and routed for one pass kept its 758 um and 2,982 vias and showed 4
violations, all M1 spacing between ``clknet_0_clk`` and the pins of two
clock buffers (``clkbuf_2_1__f_clk``, ``clkbuf_2_3__f_clk``). Reading a
routed database therefore adds a few markers at pins that the run which
wrote it did not have.

The lane shows the same behaviour at a larger count. The new session ran
the plain command with ``-no_pin_access``:

.. table:: lane, violations by pass

   ============================  ======  ======  ======  ======  ======
   Run                           Pass 0  Pass 1  Pass 2  Pass 3  Pass 4
   ============================  ======  ======  ======  ======  ======
   Without a break               977     57      56      0 (1)   n/a
   First pass only, saved        977     n/a     n/a     n/a     n/a
   New session, plain command    782     782     782     96      0 (1)
   ============================  ======  ======  ======  ======  ======

(1) guides tiles pass.

The time of each pass, elapsed and CPU in minutes and seconds, was:

.. table:: lane, time by pass (elapsed / CPU)

   ============================  ============  ============  ============  ============  ============  ============
   Run                           Pass 0        Pass 1        Pass 2        Pass 3        Pass 4        Routing
   ============================  ============  ============  ============  ============  ============  ============
   Without a break               4:50 / 14:13  5:40 / 18:06  2:02 / 4:57   0:39 / 1:05   n/a           13:12 / 38:23
   First pass only, saved        4:29 / 13:56  n/a           n/a           n/a           n/a           4:29 / 13:56
   New session, plain command    3:14 / 12:21  3:23 / 12:43  3:14 / 11:43  4:01 / 15:00  1:22 / 2:41   15:14 / 54:29
   ============================  ============  ============  ============  ============  ============  ============

Pin access took 1:54 (6:13 CPU) in the runs that did it.

The lane's new session again kept the wires (13,480 um before and after its
first pass) and started from the saved routing, but its count rose from
669 rule violations plus 308 ``Recheck`` markers to 782, with 64 more M1
spacing and 56 more M2 spacing markers and 7 fewer of other kinds. Passes
0 to 2 each cost nearly a whole pass of CPU (12 minutes against 14 for
the saved pass) and fixed nothing. Repair began only at pass 3, as the log
of the plain command shows::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 782.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 782.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 782.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 96.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

Continuing in a new session with the plain command thus spends three
passes that repair nothing. The lane's new session needed five passes
where the run without a break needed three after pass 0, and both cases
converged to 0.

1.3 Pin access, guides and reruns in one session
------------------------------------------------

The global-route guides are kept in the database. Every new session read
the same count from the database (2,990 for gcd, 45,554 for the lane) and
R5's ``5_2_route.odb`` still holds all 1,429,654 guides, so
``read_guides`` is not needed. The pin access points are kept as well, and
``-no_pin_access`` on a saved database skipped pin access and gave the
same passes as a session that redid it (gcd, table above). On R5 that saves
the 11 to 15 minutes of pin access in each later stage.

This build has no option to start at a given pass. The Tcl procedure of
``detailed_route`` (read with ``info body``) offers none, and a new call
always starts at pass 0. When ``-droute_end_iter`` is not given, the
procedure passes -1, which leaves the value of the previous call in the
same session. A second call in the same session after a first pass (gcd)
redid pin access, ran only pass 0 again, and reported 108 violations,
twice the 45 rule violations plus the 18 ``Recheck`` markers. With
``-droute_end_iter 3`` the second call stayed at 108 for three passes and
ended at 68, where a new session reached 0.

ORFS's detailed route script runs ``repair_antennas`` after the router and,
if that changed the design, calls ``detailed_route`` again with the same
arguments in the same session, up to ``MAX_REPAIR_ANTENNAS_ITER_DRT``
times in the loop that follows. The first repair and rerun happen
whenever the variable is non-empty, so the flow's value of 0 does not skip
them. R5's log shows the repair ran once and found no violation
(``ANT-0002 Found 0 net violations``), so no rerun followed. Only
``SKIP_ANTENNA_REPAIR_POST_DRT = 1`` leaves the repair out. Since a rerun
in one session counts the earlier markers again, the antenna rerun is no
model for restarting the route.

1.4 Single steps
----------------

The router's single-step interface was tried as a way past the idle
passes. ``detailed_route -single_step_dr`` loads the design and the saved
wires, runs track assignment and stops before the first pass. Each
``drt::step_dr`` then runs one pass with the nine parameters of the
router's search and repair (clip size in global cells, offset, maze
iterations, DRC cost, marker cost, fixed shape cost, marker decay, rip-up
mode and whether to follow the guides), and ``drt::step_end`` writes the
routing back. A comment in the router's Tcl procedure calls the flag an
aid to algorithm development and not a user option, and this build does
not print the parameters of its own schedule, so those below were chosen
for the study. Rip-up mode 0 reroutes the nets at markers and 1 every net
in a clip, and mode 3 was seen to keep routed nets. A mode 0 step directly
after loading did nothing (gcd, 0.0 s), presumably because a new session
has no marker list yet, so each session starts with a full pass. The lane
sessions with steps were:

.. table:: lane, sessions with single steps

   =====  ===================  =====================  ======================  ================
   Run    Input (violations)   Rip-up mode by step    Violations by step      Routing
   =====  ===================  =====================  ======================  ================
   S1     pass 0 saved (977)   1, 0, 0                989, 74, 0              9:34 / 34:05
   S2     pass 0 saved (977)   1, 0                   989, 20                 8:17 / 31:39
   S3     S2 (20)              1, stopped             1,187                   4:42 / 17:59
   S4     S2 (20)              3, 0                   142, 0                  7:48 / 29:42
   S5     pass 0 saved (977)   3, 0, 0, 0             782, 30, 13, 13         7:51 / 29:19
   S6     S5 (13)              3, 0, 0                80, 20, 20              6:39 / 17:48
   =====  ===================  =====================  ======================  ================

A first step in mode 1 behaves like pass 0 of a new route and throws the
saved repair away (S3, 20 saved, 1,187 after
the step). A first step in mode 3 keeps the wires (13,473 um before and
after in S4) and rebuilds the marker list at the cost of one pass, after
which marker steps repair. Every reload added about 120 spacing markers
(66 on M1 and 56 on M2 in S4), and the later steps removed them in
S4 but not all of them in S5 and S6, which stalled at 13 and 20 with M1
spacing and shorts. The step parameters were not tuned further.

1.5 Restartable stages
----------------------

The route can be split into saved stages with the plain command, which is
the tested way that reached 0 on both cases. The database is the only
input of a later stage, since the guides and access points are in it:

.. table:: Route stages

   ========  ===============================  =============================================================
   Stage     Input                            Commands
   ========  ===============================  =============================================================
   route-0   ``5_1_grt.odb``                  ``detailed_route`` with the flow's arguments and
                                              ``-droute_end_iter N0``, ``write_db``
   route-k   the previous stage's database    ``read_db``, ``detailed_route`` with the flow's arguments,
                                              ``-no_pin_access`` and ``-droute_end_iter N``, ``write_db``
   fill      the last stage's database        the flow's fill cell, final and GDS steps
   ========  ===============================  =============================================================

The flow's arguments are those of R5's command (``-output_drc``,
``-output_maze``, ``-verbose 1``, ``-drc_report_iter_step 5``). Each stage
writes its own database name, so that a stopped stage can be run again
from its input. ``read_guides`` and ``-start_iter`` are not used (the
first is not needed, the second does not exist). Passes 0 to 2 of every
later stage only check the saved routing, so a stage with ``N`` repairs
``N - 2`` passes and ``N`` must be 3 or more. The antenna repair after the
router should be skipped (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``) in every
stage but the last, because a rerun in the same session counts the
markers twice.

On R5's figures the three checking passes of a restart cost about 3 to 3.5
hours at 10 threads, so the route should be split at few points, with
route-0 running as many passes as a session allows. A later stage with
single steps (``-no_pin_access -single_step_dr``, a mode 3 step such as
``drt::step_dr 7 0 3 8 0 8 0.95 3 1``, marker steps such as ``drt::step_dr
7 -1 8 8 32 8 0.95 0 0`` with changing offsets, ``drt::step_end``) would
cost one checking pass instead of three. On the lane it reached 13
violations (S5) in half the time the plain command took to reach 0, and it
rests on an interface that is not meant for users, so it is not proposed
for the flow yet.

2. M2 violations of R5
======================

2.1 Markers read
----------------

The router's report ``5_route_drc.rpt`` of R5 holds 29,272 markers, and
``5_2_route.odb`` holds the same 29,272 in its ``DRC`` marker category.
Each kind is cut at 10,000 markers, so the end-of-line keep-outs (11,374
in the log) and ``Recheck`` markers (14,117) are incomplete, while the
other kinds are whole. The kept keep-outs span the whole die (x from 2 to
514 um). The router also writes most keep-outs three times with slightly
different boxes, so markers were counted once per kind, net pair and
position to 0.1 um. That leaves 11,777 distinct M2 markers, 7,438 of them
rule violations:

.. table:: Distinct M2 markers in R5's report

   =======================  ===========  ========
   Kind                     Report       Distinct
   =======================  ===========  ========
   Recheck                  5,579        4,339
   End-of-line keep-out     8,639        3,415
   Short                    2,071        2,071
   End-of-line spacing      1,274        1,274
   Metal spacing            680          678
   =======================  ===========  ========

``Recheck`` markers mark regions that the router checks again in the next
pass, not rule violations, and in gcd and the lane none was left after
pass 1. A third of those on M2 (1,770 of 5,579) lie on the ``scan_enable``
leaf nets of 100 to 186 pins that the router warns about (``DRT-0120``).
The sections below count the 7,438 rule violations.

2.2 Over the die
----------------

The die was cut into 10 um bins (52 x 11) and the 471 bins with more than
50 um2 outside the SRAMs were compared. The violations are spread broadly,
since the tenth of the bins with the most violations holds 24% of them,
and the densest bin (x 110 um, y 90 um, engine) has 45. The rank
correlation of violations per area with the bin figures is:

.. table:: Rank correlation of M2 violations per area with bin figures, R5

   ==============================  ============
   Bin figure                      Correlation
   ==============================  ============
   M3 guide cover                  +0.60
   M2 guide cover                  +0.56
   M1 guide cover (pin access)     +0.54
   Signal pins per um2             +0.52
   Cell area share                 +0.42
   Flops per um2                   +0.29
   SRAM area share                 -0.15
   ==============================  ============

Split by quartiles of signal pin density, the rate rises from 7.4
violations per 100 um2 in the sparsest quarter (cell area share 0.25) to
17.6, 17.3 and 20.9 in the other three.
The quartiles of the global route's M2 cover give 7.5, 17.0, 17.4 and 21.3.
The global route's hot spots thus add little beyond the general rise with
pin count. The SRAMs are not a cause: per 100 um2 of cell area there are
7.6 violations within 5 um of an SRAM, 30.5 at 5 to 10 um, 34.9 at 10 to
20 um and 36.7 further away.

2.3 By cell
-----------

Each violation was given to the standard cell under its centre (347 lie
over no cell). The classes of cell compare as follows:

.. table:: M2 violations by the cell under them, R5

   =====================  =======  ========  ==========  =============  ===========
   Class                  Cells    Area (%)  Violations  Share (%)      Per 100
                                                                        cells
   =====================  =======  ========  ==========  =============  ===========
   AO and OA complex      35,648   19.2      3,869       54.6           10.9
   Flops (SDFHx1)         20,532   36.2      1,813       25.6           8.8
   NAND, NOR, AND, OR     35,298   15.3      915         12.9           2.6
   XOR, adders, MAJ       18,061   13.3      288         4.1            1.6
   Inverters, buffers     37,819   15.0      194         2.7            0.5
   Clock gates            291      0.4       12          0.2            4.1
   Taps                   5,032    0.7       0           0              0
   =====================  =======  ========  ==========  =============  ===========

Three complex cells stand out. OA211x2, AO221x1 and AO32x1 (9,522 cells,
6.2% of the instances) carry 1,604 of the 3,415 keep-outs and 611 of the
1,274 end-of-line spacings, 47% and 48%. Per 100 cells AO221x1 has 66 to
95 violations by Vt, AO32x1 31 to 32 and OA211x2 18 to 21, against 7.6
for AO21x1 and 1.5 for NAND2x1. Their inputs are three to five M1
fingers side by side at the 54 nm gate pitch, most of them 94 nm tall (y
0.070 to 0.164 um) and the C pin of OA211x2 only 58 nm, so that two or
three M2 tracks of 36 nm cross each pin. AO21x1 has two such fingers and
NAND2x1 none. The M2 landing shapes of neighbouring pins then meet end to
end inside the M2 keep-out (``LEF58_EOLKEEPOUT``, 0.031 um ahead of a line
end and 0.0125 um to its side) and the end-to-end spacing of 0.031 um.

The flops hold most shorts. SDFHx1 draws its D, SE and SI pins and four
obstruction rectangles on M2, SE alone over 1.02 of the cell's 1.35 um,
which leaves the M1 clock pin few free M2 tracks. Of the 2,071 M2 shorts,
1,168 (56%) lie over flops, and 774 of these involve a clock net, against
``scan_enable`` (508) or the flop's own M2 pin or obstruction (266).

2.4 By unit
-----------

The units have similar rates, so no unit is the cause. The unit of a
violation is that of the cell under it:

.. table:: M2 violations by unit, R5

   ========================  ===============  ==========  ===================
   Unit                      Cell area (um2)  Violations  Per 100 um2 of cells
   ========================  ===============  ==========  ===================
   ``g_engine[i].u_engine``  8,221            3,110       37.8
   ``g_lane[i].u_lane``      3,811            1,260       33.1
   ``u_network``             2,856            1,018       35.6
   ``u_tables``              1,816            647         35.6
   ``u_settle``              861              384         44.6
   ``u_out``                 605              221         36.5
   ``u_regs``                393              218         55.5
   ``u_coef_in``             311              83          26.7
   ``u_snapshot``            185              51          27.6
   Clock tree                638              57          8.9
   Top-level buffers         907              38          4.2
   ========================  ===============  ==========  ===================

2.5 Causes
----------

In order of weight, the M2 violations of R5 come from:

1. Pin access on OA211x2, AO221x1 and AO32x1, whose short, adjacent M1
   input pins put M2 line ends within the keep-out of each other. About
   half of the keep-outs and end-of-line spacings lie on these 6% of the
   cells.
2. The scan flop's own M2 pins and obstructions, which leave the clock
   pin's access few tracks. More than half of the M2 shorts lie on flops,
   two thirds of those on a clock net.
3. A general rate that follows the pin density over the whole standard
   cell area, alike in every unit and lower near the SRAMs, with the
   global route's M2 hot spots adding little.
4. ``Recheck`` markers, which are pending checks after the first pass and
   not rule violations, a third of them on the ``scan_enable`` leaf nets.

None of the following was tried: keeping the three complex cells out of
synthesis and repair (``DONT_USE``) or padding them in placement, and
smaller ``scan_enable`` leaves.

3. Router memory and threads
============================

The first pass of R5 was run again on a copy of R5's ``5_1_grt.odb`` with
4 threads, with the process's resident memory sampled every 30 s and a stop
set at 24 GB. The run was stopped by that limit 14.5 minutes into pass 0.
The router's own log lines give the memory after each step, and the
figures at 10 threads come from R5's log of its second, first-pass-only
detailed route:

.. table:: Router memory at 4 threads against 10 (R5), full design

   =================================  ==================  ==================
   Point                              4 threads           10 threads (R5)
   =================================  ==================  ==================
   First sample (30 s, pin access)    1.0 GB              not logged
   After pin access                   1.0 GB              2.2 GB
   After track assignment             2.5 GB              4.1 GB
   Start of pass 0                    2.6 GB              4.3 GB
   Pass 0 at 10%                      13.2 GB (6:57)      15.8 GB (3:34)
   Pass 0 at 20%                      not reached         28.1 GB (8:31)
   Pass 0 at 14.5 minutes             25.3 GB, stopped    n/a
   End of pass 0, peak                n/a                 44.3 GB, 46.5 GB
   Pin access, elapsed / CPU          27:19 / 1:47:51     14:44 / 2:00:02
   =================================  ==================  ==================

The router's progress lines at the 10% mark of pass 0 were, at 4 and at
10 threads::

   Completing 10% with 0 violations.
   elapsed time = 00:06:57, memory = 13249.06 (MB).

   Completing 10% with 0 violations.
   elapsed time = 00:03:34, memory = 15788.11 (MB).

The resident memory grew steadily through pass 0 at 4 threads, by 1.5 GB a
minute (3.3 GB at its first sample, 9.0 GB after 4 minutes, 15.3 GB after 8,
21.4 GB after 12). Up to the 10% mark pass 0 added 10.6 GB at 4 threads
and 11.5 GB at 10, at about half the speed. The memory of the pass thus
follows the part of the die that has been routed, not the thread count,
and each thread adds well under 1 GB. The part that does depend on the
threads, about 2 GB between 4 and 10, is already there before pass 0.
Fewer threads would therefore not bring the first pass much below R5's
46.5 GB but would make it slower. A full first pass at 4 threads was not
run, and from the 10% mark it would take about twice R5's 77 minutes.

3.1 The allocator
-----------------

The figures above were taken with the C library's allocator. R9's route
was run a second time on R9's saved global-route database (run R9d,
``runs/route_r9.rst``) with 14 threads, first with the C library's
arenas capped at four (``MALLOC_ARENA_MAX=4``) and then on jemalloc 5.3
(Debian's ``libjemalloc2``, loaded by ``LD_PRELOAD``). The router's log
lines and a sample of the resident memory every minute gave:

.. table:: R9's first pass by allocator

   ===============================  ===============  ===============  ===============
   Figure                           C library, 12    Four arenas, 14  jemalloc, 14
   ===============================  ===============  ===============  ===============
   Pin access, elapsed / CPU        8.7 min / 1.7 h  over 18 min (1)  5.4 min / 1.2 h
   Pass 0 at 10%, memory            16.6 GB          not reached      16.2 GB
   Pass 0 at 30%, memory            35.7 GB          not reached      11.6 GB
   Pass 0, elapsed / CPU            58 min / 11.1 h  not reached      51 min / 11.2 h
   Pass 0, peak                     44.8 GB          not reached      44.6 GB
   After pass 0                     42.2 GB          not reached      4.7 GB
   Violations after pass 0          33,331           not reached      33,331
   ===============================  ===============  ===============  ===============

(1) Stopped in pin access after 18 minutes, with 22 to 28% of the
machine's time in the kernel on lock contention.

On jemalloc the memory falls at the end of each batch of workers (11.6 GB
at 30%, 13.8 GB at 80%) and rises again within the next, so a batch's own
workers need up to about 44 GB and nothing of it stays. The C library kept
the memory of the batches, which in R9's second pass ran the process into
swap. The count after the pass is the same, so the result does not depend
on the allocator or on 12 against 14 threads. The route and ECO stages now
load jemalloc and run 14 threads (``flow/flow.mk``).

3.2 Cell padding, on the lane
-----------------------------

Whether a site of padding on each side of every cell makes the first pass
cheaper was tried on the lane case of section 1, rebuilt with the flow's
cell list (AO221 and AO32 kept out), 47% utilization, the flow's
global-route adjustments by layer (M2 0.6, M3 0.4, M4 0.3, M5 to M7 0.15)
and no scan. Both runs used one thread at the lowest priority beside R9d,
so elapsed time is CPU time:

.. table:: Lane, one site of padding against none

   ===============================  ==================  ==================
   Figure                           No padding          Padding 1 (1)
   ===============================  ==================  ==================
   Cells after synthesis            6,991               6,991
   Pin access (two steps)           3:23 + 3:27         0:39 + 0:39
   Pass 0: violations, time         760, 13:44          753, 13:17
   Pass 1                           41, 17:46           37, 18:00
   Pass 2                           25, 5:35            7, 3:57
   Pass 3                           0, 0:47             0, 0:16
   Router in all                    37:53               35:32
   Wire length                      16,851 um           17,359 um
   ===============================  ==================  ==================

(1) ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` of 1, placement density 0.62 in
place of 0.50, since the padded cells fill 57% of the core.

Padding cut pin access to a fifth, since fewer distinct neighbourhoods of
cells need their own access patterns, but left the first pass's
violations and the passes' time as they were: the lane's M2 conflicts do
not come from abutting cells. On R9 pin access is 5 minutes of the route,
so padding is not the lever for the route's time. The lane is not as
congested as rdoq and has no scan flops, so this does not settle it for
the whole block.

3.3 Routing again after an ECO, on the lane
-------------------------------------------

The post-route ECO routes again the nets whose pins it changes. Its cost
was measured on the lane's clean route of section 3.2 (no padding, 0
violations): in a new session the fillers were removed, the wires of 16
signal nets of three pins or more were destroyed inside an incremental
global route, and ``detailed_route`` ran with up to 64 passes on one thread
(``eco_probe``, at the lowest priority beside R9d):

.. table:: Lane, 16 nets routed again in a new session

   ========================  ==========  ==========
   Step                      Violations  Time
   ========================  ==========  ==========
   Pin access                n/a         3:55
   Pass 0                    107         15:13
   Pass 1                    100         15:17
   Pass 2                    100         5:06
   Pass 3 (guides tiles)     1           3:06
   Pass 4 (guides tiles)     0           0:05
   Router in all             0           38:49
   ========================  ==========  ==========

Routing 16 nets again took longer than routing the whole lane (37:53 in
section 3.2): the first two passes each cost a whole first pass and the
third a third of one, as in the restarts of section 1, while the count
stayed near 100 until the guides-tiles passes. On rdoq a first pass takes
51 minutes, so a repair that needs new wires would cost two to three hours.
The ECO stage therefore repairs by threshold-voltage swaps first, which
change no wire (``flow/eco_vt.tcl``), and leaves the repair with new wires
out unless ``RDOQ_ECO_ROUTE`` is 1.

4. Not run or not checked
=========================

- The lane case is one lane taken alone on the stock flow, without rdoq's
  floorplan and layer adjustments, and gcd has few violations. Neither is
  as congested as R5 (lane M2 global-route usage 25% against 57%).
- No stage of section 1.5 was run on R5, and R5 was not restarted from
  ``5_2_route.odb``. The 3 to 3.5 hours of a restart are scaled from the
  lane.
- Single steps ran on the lane only, with hand-chosen parameters, and two
  of their sessions (S5, S6) stalled above 0.
- Elapsed times of the lane runs were taken while other jobs loaded the
  machine.
- M2 violations were read from the report cut at 10,000 markers per kind,
  so 12% of the M2 keep-outs and 30% of the M2 ``Recheck`` markers are
  missing from the bins. Guide cover from ``route.guide`` stands for the
  global route's demand, and the global router's own congestion map was
  not read.
- The memory run was stopped at its 24 GB limit, so the rest of pass 0 at
  4 threads was not measured. The 10-thread figures are R5's logged ones,
  not a new run.
- The cause of the idle passes in a new session is not known. Only the
  router's Tcl procedures and logs were read, not its C++ source, which is
  not installed.
