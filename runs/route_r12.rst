.. ==========================================================================
.. route_r12.rst : R12, the port reference of the post-route ECO
.. ==========================================================================

=====================================================
R12: the ECO's port reference chosen on the route
=====================================================

R12 is the flow of commit ``db317bf`` from an empty build: release 1.0's
flow with one change in the post-route ECO, which the release run R11
(``release_1_0.rst``) called for. R11's sign-off run missed hold at SS by
0.14 ps on one endpoint, ``scan_in[0]`` to the scan input of lane 1's
``magnitude_1[0]``, in both modes, where the ECO had read at least +3.7 ps
of hold on every path.

1. Cause
========

Port delays in the SDC count from the mean clock arrival at the registers:
``at_mean_arrival`` of the sign-off SDC helper names the register whose
clock arrives nearest that mean as the delay's reference pin. The flow
reads the SDC again after the tree, on placement estimates, and ORFS writes
the result out with the chosen register by name. Every later stage,
the ECO included, read that written SDC (``5_1_grt.sdc``), so the ECO
timed port paths against the register chosen at the tree stage. Sign-off
reads the committed SDC on its own extraction of the final database, one
corner a session, and chooses afresh.

In R12 the written SDC names ``u_out/g_entry[3].cost[26]`` for ``clk``
(798 port delays) and ``u_regs/hold_wdata[29]`` for ``cfg_clk`` (162).
R11's SDC was not kept; its stages gave R12's figures up to the ECO. The committed SDC read on the tree stage's own database
(``4_cts.odb``, placement estimates, slow and fast corners in one session)
chooses ``u_tables/g_entry[64].scale[8]`` and ``u_regs/reg_rdata[5]``
instead: the tree stage's repair and hold buffers moved the mean after the
choice was written. Routing and the ECO's clock-leaf swaps move it again.
On R12's routed database before the ECO, a probe session that loaded it
as the ECO now does (the flow's extraction, then the committed SDC) read
the tree stage's two registers against the routed means; the probe is not
part of the flow:

.. code-block:: text

   STALE clk u_out/g_entry[3].cost[26]$_DFF_P_/CLK corner slow: +11.64 ps from the mean 432.2 ps
   STALE clk u_out/g_entry[3].cost[26]$_DFF_P_/CLK corner fast: +2.99 ps from the mean 268.3 ps
   STALE cfg_clk u_regs/hold_wdata[29]$_DFFE_PP_/CLK corner slow: +1.01 ps from the mean 143.3 ps
   STALE cfg_clk u_regs/hold_wdata[29]$_DFFE_PP_/CLK corner fast: +0.08 ps from the mean 79.2 ps

Every ``clk`` input thus launched 11.6 ps late at SS and 3.0 ps late at
FF in the ECO's timing against sign-off's, which gave every input's hold
that much more in the ECO than in sign-off, and every output's setup too.
R11's scan input, with +3.7 ps or more in the ECO and -0.14 ps in
sign-off, fits the SS figure. The same session chose
``g_engine[1].u_engine/g_cost_side[0].g_cost_slot[0].position[87]``
(-0.23 ps at slow, +0.12 ps at fast) and ``u_regs/hold_wdata[6]`` (-0.42
and +0.42 ps).

2. Change
=========

The ECO (``flow/eco.tcl``, ``flow/eco_extract.tcl``, ``flow/eco_common.tcl``)
now loads the database without an SDC, reads the routed extraction for
each corner, and then reads the committed SDC, so that the reference is
chosen on the routed database. With the slow and fast corners in one
session the helper takes the register nearest the mean at both; its
offset from each corner's mean is written to the log, and paths from an
input or to an output are judged that much under their slack, in the
figure that decides the ECO's rounds and in the choice of paths to swap.
The database the ECO writes (``5_route.odb``) is unchanged in kind; its
SDC (``5_route.sdc``) now carries the register chosen on the route.

The change was first run on ``4_cts.odb`` with placement estimates in
place of the extraction. It gave:

.. code-block:: text

   [INFO FLW-0930] ECO: clk port reference u_tables/g_entry[64].scale[8]$_DFF_P_/CLK is -0.04 ps from the mean arrival at corner slow
   [INFO FLW-0930] ECO: clk port reference u_tables/g_entry[64].scale[8]$_DFF_P_/CLK is +0.02 ps from the mean arrival at corner fast
   [INFO FLW-0930] ECO: cfg_clk port reference u_regs/reg_rdata[5]$_DFFE_PP_/CLK is -0.56 ps from the mean arrival at corner slow
   [INFO FLW-0930] ECO: cfg_clk port reference u_regs/reg_rdata[5]$_DFFE_PP_/CLK is -0.99 ps from the mean arrival at corner fast
   [INFO FLW-0932] ECO: port paths are judged 0.99 ps under their slack

The first version then ended in signal 11 in its first slack figure. It
collected the path ends of the search from the inputs and of the search to
the outputs before reading them, and the timer frees the path ends of one
search when the next begins. Each search's path ends are now read before
the next search starts; the same session then ran to its end (setup
-45.6 ps and hold -8.0 ps on the tree stage's estimates, 207 hold paths
under 3 ps), which only shows that the procedures run, since nothing is
routed there.

3. Run
======

R12 ran in one working session on an empty ``build/``: ``make
global-route`` from 18:03 UTC, then ``make gds`` from 19:15 and ``make
signoff SIGNOFF_FLAGS=--record JOBS=12`` from 21:05, all at the flow's
pinned thread counts (8, and 14 for the router). The pre-route stages
started from commit ``10a0f0b``; commit ``db317bf`` changes none of their
inputs, and it was in place before the route stage started, so every stage
ran on the content of ``db317bf``. The run was made in the working
checkout, not in a clean clone, so it is not a release run.

3.1 Stages
----------

.. table:: R12, stage ends (UTC) and time

   ============  ========  =========
   Stage         End       Time
   ============  ========  =========
   synthesis     18:07:26  4 min
   floorplan     18:08:38  1 min
   global place  18:16:15  8 min
   place         18:20:48  5 min
   tree          18:33:34  13 min
   global route  18:58:54  25 min
   route         20:23:12  67 min
   ECO           20:57:14  34 min
   final, GDS    21:05:09  8 min
   sign-off      21:48     43 min
   ============  ========  =========

Global route gave R11's figures (TNS -939.7 ps, hold +14.6 ps, 507 hold
buffers). The router repeated R9d's and R11's passes exactly (33,331,
2,751, 1,243, 8, 2, 2, 0 violations, 1,130,960 um of wire, 1,488,418 vias,
no antenna violation), in 1 h 4 min at 14 h 0 min of CPU time and a peak
of 45.7 GB, where R9d took 2 h 59 min at 38 h 52 min of CPU time. The
same work thus took 2.8 times less CPU time on this machine; the earlier
runs' machine speed, not the design or the flow, set their 7 hours from
an empty build to the end of sign-off. R12 took 3 h 45 min for the same.

3.2 ECO
-------

.. code-block:: text

   [INFO FLW-0901] ECO round setup 1: setup -27.7 ps (TNS -169.5 ps), hold -4.7 ps
   [INFO FLW-0918] ECO max swaps: 29 paths under 2 ps, 405 cells on them, 133 to swap, 272 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO round setup 2: setup -4.3 ps (TNS -8.9 ps), hold -4.7 ps
   [INFO FLW-0901] ECO round skew 2: setup 2.2 ps (TNS 0.0 ps), hold -4.7 ps
   [INFO FLW-0920] ECO slew swaps: 1 data drivers; 17 clock pins over 64 ps, 1 leaves to swap, 11 refused
   [INFO FLW-0918] ECO min swaps: 7 paths under 3 ps, 20 cells on them, 12 to swap, 8 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO round hold 2: setup 2.2 ps (TNS 0.0 ps), hold 3.7 ps
   [WARNING FLW-0916] ECO: setup 2.2 ps, hold 3.7 ps, 0 data pins over their slew limit, 15 clock pins over 64 ps, SLVT 16.85% after threshold-voltage swaps
   [INFO FLW-0930] ECO: clk port reference g_engine[1].u_engine/g_cost_side[0].g_cost_slot[0].position[87]$_DFFE_PP_/CLK is -0.24 ps from the mean arrival at corner slow
   [INFO FLW-0930] ECO: cfg_clk port reference u_regs/hold_wdata[6]$_DFFE_PP_/CLK is -0.42 ps from the mean arrival at corner slow
   eco: 151 threshold-voltage swaps in 6 rounds, margins missed

Against R11 (R9f's rounds), the first setup round found 29 paths and 133
swaps instead of 32 and 153: input paths no longer carried the stale
reference's 11.6 ps at SS. The hold step found 7 paths and made 12 swaps
instead of 5 and 10. Every session ended cleanly. The margins are
"missed" only on the 15 clock pins over 64 ps at SS, which the ECO cannot
reach (``route_r9.rst``, section 6).

3.3 Sign-off
------------

The whole ``signoff run`` (``make signoff``, 12 jobs) ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2549 s
   PASS  lvs          7 of 7 items passed, 855 s
   PASS  drc          3 of 3 items passed, 1531 s
   PASS  electrical   13 of 13 items passed, 1225 s
   PASS  parasitics   3 of 3 items passed, 1225 s
   PASS  ir           2 of 2 items passed, 1820 s
   FAIL  slack        36 of 37 items passed, 1228 s
           fail pending/*: nothing fails under the pending row rdoq:slack: remove the row
   OPEN  clocks       14 of 16 items passed, 1832 s
           fail slew/func/TT: 77.175 ps (at most 60), u_coef_in/start_qp[0]$_DFFE_PP_/CLK; 6 of 20536 pins over
   SIGNOFF FAIL rdoq (not signed off): 26 passed; failed: slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item passed: the slack check failed only on its own pending
row, which described R11's hold miss and had nothing left to cover. The
row was removed, and ``signoff run --only slack`` on the same database
(its own ``--out``) then gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 497 s
   figures: period_ns=1 setup_slack_ns=0.002186 hold_slack_ns=0.003699

The worst slacks of sign-off's reports, both modes alike:

.. table:: R12, sign-off's worst slack (ps)

   ======  =====  =====
   Corner  Setup  Hold
   ======  =====  =====
   SS      +2.2   +11.5
   TT      +160.6 +11.1
   FF      +232.4 +3.7
   ======  =====  =====

The other checks (lock, size, placement, structure, design, crossings,
equiv, grid, bench, rtl, coverage, corners, macros, gatesim, mutants,
power, exceptions, constrained, sdc, goals) passed. IR drop reads 0.95%
on VSS and 0.75% on VDD, workload power 63.09 mW at TT (an estimate, on
the SRAMs' typical views), wire length 1,130,960 um, cell area 20,760.5
um2. ``runs/signoff.csv`` holds the figures recorded by this run.

With the pending row gone, what stands between R12 and SIGNOFF PASS is
the clock-pin slew at TT (6 pins, ``signoff/pending``), the same pins as
in R9e and R11.

3.4 Project scripts
-------------------

``make signoff`` then ran the project's scripts on the same database:

.. code-block:: text

   SCAN_SHIFT PASS on .../6_final.odb          (16 chains, 0 mismatches)
   FOURSTATE PASS on .../6_final.v
   PASS slvt share 17.53% against a limit of 35%
   Tree targets at SS: 6 of 38 missed.
   Tree targets at FF: 3 of 38 missed.
   utilization  49.63% (standard cells, taps and macros)
   Standard cells       148211  (taps, fill and decap excluded: 215131, macros: 7)

The network report, timed on sign-off's SS and FF extraction, each corner
in its own session, gave the same table as R9e's and R11's (worst setup
14.4 ps at SS, lane 0 result; worst hold 4.0 ps at FF, lane 2 result). The
port registers' clock arrival (``make port-clock-report``) gave R9e's means
(``clk`` 432.2 ps at SS and 268.3 ps at FF, ``cfg_clk`` 143.3 and 79.2 ps)
and spreads. The ``make`` command ended with status 2 because the sign-off
run had failed on the stale pending row.


3.5 Hand-off views
------------------

``make handoff`` on R12's final database (22:09 to 22:24) wrote the GDS,
the abstract, the Liberty models at SS and FF (each corner in a session of
its own, from the SDC without ``set_driving_cell``), the netlist, the SPEF,
the SDC of each mode and the timing reports, then loaded them under the
small top of ``tests/cases/rdoq_top.v``. It ended with status 0:

.. code-block:: text

   abstract and timing model agree on 486 pins
   load test slow hold through lvl_valid: slack 52.7 ps
   load test fast hold through lvl_valid: slack 24.9 ps

Every setup and hold test through ``coef_valid``, ``lvl_valid``,
``reg_req`` and ``reg_ack`` was met at both corners; the least slack is
the hold through ``lvl_valid`` at FF, as in R9e. The views were built,
not committed.
