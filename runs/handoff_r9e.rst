.. ==========================================================================
.. handoff_r9e.rst : sign-off, reports and hand-off views of run R9e
.. ==========================================================================

=====================================
Sign-off and hand-off views from R9e
=====================================

R9e is the best routed database of the block: R9's global route (flow of
commit ``84b52e6``) routed to no router violation (R9d), then the
post-route ECO of commit ``494c7bd`` and the flow's final and GDS stages
(``route_r9.rst``, sections 4 and 5). Its files were copied into
``build/flow/results`` and every command below ran on them there. The
release run, a whole ``make signoff`` from a clean build, has not been
made, since the flow takes about 7 hours on this machine. Every figure
whose path passes through an SRAM, and the SRAM part of the power and the
drop, rests on the typical-only SRAM views and is an estimate.

1. Sign-off
===========

``signoff run signoff/rdoq.toml -j 12 --record`` ran for 73 minutes. Its
lines, with the pending rows of that time in brackets left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 115 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  structure    6 of 6 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 734 s
   PASS  crossings    7 of 7 items passed, 798 s
   PASS  bench        16 of 16 items passed, 978 s
   PASS  coverage     3 of 3 items passed, 1127 s
   PASS  grid         7 of 7 items passed, 1294 s
   FAIL  lvs          7 of 8 items passed, 1415 s
           fail pending/*: nothing fails under the pending row rdoq:lvs: remove the row
   FAIL  electrical   13 of 14 items passed, 2029 s
           fail pending/*: nothing fails under the pending row rdoq:electrical: remove the row
   FAIL  parasitics   3 of 4 items passed, 2034 s
           fail pending/*: nothing fails under the pending row rdoq:parasitics: remove the row
   OPEN  slack        35 of 36 items passed, 2042 s
           fail setup/func/SS: -0.004339 ns (at least 0), g_engine[0].u_engine/g_decide_side[0].g_decide_slot[0].g_state[3].lower$_SDFFCE_PP0P_/QN to g_engine[0].u_engine/d_chosen[33]$_DFFE_PP_/D; 2 of 42252 endpoints miss, by 0.008513 ns in all
   PASS  corners      11 of 11 items passed, 2043 s
   PASS  macros       15 of 15 items passed, 2486 s
   PASS  gatesim      24 of 24 items passed, 2636 s
   PASS  drc          3 of 3 items passed, 2719 s
   PASS  mutants      2 of 2 items passed, 2778 s
   PASS  power        4 of 4 items passed, 2870 s
   PASS  exceptions   3 of 3 items passed, 3210 s
   PASS  constrained  19 of 19 items passed, 3210 s
   OPEN  clocks       14 of 16 items passed, 3210 s
           fail slew/func/TT: 77.175 ps (at most 60), u_coef_in/start_qp[0]$_DFFE_PP_/CLK; 8 of 20536 pins over
           fail slew/shift/TT: 77.175 ps (at most 60), u_coef_in/start_qp[0]$_DFFE_PP_/CLK; 8 of 20536 pins over
   PASS  sdc          23 of 23 items passed, 3211 s
   PASS  ir           2 of 2 items passed, 3248 s
   PASS  rtl          7 of 7 items passed, 3518 s
   FAIL  routing      6 of 7 items passed, 4385 s
           fail pending/*: nothing fails under the pending row rdoq:routing: remove the row
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rdoq (not signed off): 22 passed; failed: routing, lvs, parasitics, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, LVS, parasitics and electrical failed only because their pending
rows had nothing left to hold: every other item of theirs passed (0 open
nets of 148,649, 0 shorts, 0 rule violations, every loaded net extracted,
0 pins over the slew and capacitance limits, every port buffered). The
rows were removed. The two open checks are the setup miss of 4.3 ps on
two endpoints, whose cells are all SLVT (``route_r9.rst``, section 5.2),
and 8 register clock pins over 60 ps at TT, which the ECO does not touch.
With the rows removed, the verdict of the same run is SIGNOFF FAIL on
slack and clocks alone.

The figures of the run, written into ``runs/signoff.csv``:

.. table:: Sign-off figures of R9e

   ===========================  =====================================
   Figure                       Value
   ===========================  =====================================
   Setup at SS                  -4.3 ps, 2 endpoints, TNS -8.5 ps
   Hold at SS, TT, FF           +0.08, +5.0, +3.2 ps
   Static IR drop               VSS 0.95% (6.64 mV), VDD 0.75% (5.25 mV)
   Workload power at TT         63.1 mW (33.4 mW in the SRAMs)
   Wire length                  1,130,961 um
   Cell area                    20,760.5 um2
   Cells at synthesis           137,426
   ===========================  =====================================

2. Project checks and reports
=============================

The project's scripts ran on the same final database and netlist, beside
the sign-off run:

.. code-block:: text

   SCAN_SHIFT PASS on build/flow/results/asap7/rdoq/base/6_final.odb
   FOURSTATE NOTE scan_out unknown in 40 of 40 samples (chain-end flops without reset, not judged)
   FOURSTATE PASS on build/flow/results/asap7/rdoq/base/6_final.v
   PASS slvt share 17.54% against a limit of 35%
   utilization  49.63% (standard cells, taps and macros)
   Tree targets at SS: 6 of 38 missed.
   Tree targets at FF: 3 of 38 missed.

The tree targets missed at SS are the spreads of engine 0 (78.7 ps),
engine 1 (60.2 ps) and lane 3 (68.7 ps) against 60 ps, and three pairs
from the coefficient input to lanes 0, 1 and 3 (+22.6, +23.9 and
+21.6 ps against 20 ps). The port registers lie from -22.7 to +29.3 ps of
the mean arrival at SS (432.2 ps) with the scan ports, within sign-off's
50 ps.

3. Network stage report
=======================

``make network-report`` timed each corner in a session of its own on the
final database with sign-off's extraction of that corner
(``build/signoff/rdoq/parasitics/SS.spef`` and ``FF.spef``), in 10 minutes.
Lengths are of the routed nets in um, slack in ps, the worse of each
stage's input and output side:

.. table:: Network stages of R9e

   ===============  =========  =======  ========  ========  =======  ========  =======
   Stage            Registers  In (um)  Out (um)  Setup SS  Hold SS  Setup FF  Hold FF
   ===============  =========  =======  ========  ========  =======  ========  =======
   lane 0 result    84         129.4    67.1      14.4      31.5     418.9     10.5
   lane 1 result    84         52.1     94.8      15.8      39.4     414.4     9.7
   lane 2 result    84         98.2     60.0      42.2      39.4     433.2     4.0
   lane 3 result    84         96.3     122.1     21.1      28.1     399.2     10.1
   thread buffer 0  1354       145.2    75.1      260.5     26.7     586.5     9.3
   thread buffer 1  1354       143.9    59.0      248.0     26.7     587.0     9.3
   thread buffer 2  1354       145.2    83.3      262.3     26.9     582.5     8.2
   thread buffer 3  1354       143.9    67.5      249.3     14.5     587.0     8.2
   ===============  =========  =======  ========  ========  =======  ========  =======

Every stage meets setup and hold at both corners, where R5 missed setup by
up to 14.1 ps at SS and hold by up to 7.1 ps at FF. The tightest stage is
lane 0's result register, 14.4 ps of setup at SS on its input side
(``result[69]``), and lane 2's, 4.0 ps of hold at FF on a scan input
(``result[80]``). The paths behind these two figures were not read one by
one. The longest nets, 145.2 um into thread buffers 0 and 2 and 143.9 um
into buffers 1 and 3, are the buffered lane result bits that four slots of
each buffer take, and their stages keep at least 248 ps of setup at SS.

4. Hand-off views
=================

``make handoff`` wrote the views of R9e into ``build/handoff`` in 27
minutes on 3 threads, beside the sign-off run, with the flow's extraction
(``6_final.spef``) as the parasitics of both corners. Its checks and the
load of the views under the small top (``tests/cases/rdoq_top.v``), with
the LEF and Liberty read by OpenROAD together with the kit's and the
netlist linked against them:

.. code-block:: text

   abstract build/handoff/rdoq.lef: 516.024 by 104.76 um, signal pins 151 south, 218 north, 99 west, 16 east; VDD 95 and VSS 95 M7 shapes; obstructions over M1 to M7
   abstract and timing model agree on 486 pins
   load test slow setup through coef_valid: slack 402.8 ps
   load test slow hold through lvl_valid: slack 52.7 ps
   load test fast hold through lvl_valid: slack 24.9 ps

The worst slack of each corner and mode in the timing reports:

.. table:: Worst slack of the hand-off timing reports (ps)

   ======  =====  =======  =====================================  =====  ======================================
   Corner  Mode   Setup    Endpoint                               Hold   Endpoint
   ======  =====  =======  =====================================  =====  ======================================
   SS      func   -4.3     engine 0 ``d_chosen[33]``              +0.1   lane 1 ``magnitude_1[0]`` (scan input)
   SS      shift  +753.5   ``u_regs/reg_rdata[23]``               +0.1   lane 1 ``magnitude_1[0]`` (scan input)
   FF      func   +231.5   ``u_out/lvl_data[76]``                 +3.2   ``u_coef_in/bank_write_data[58]``
   FF      shift  +883.4   ``u_regs/reg_rdata[23]``               +3.2   ``u_coef_in/bank_write_data[58]``
   ======  =====  =======  =====================================  =====  ======================================

Every view loaded, every pin of the abstract has its arc in the models, and
the load test met setup and hold through the four ports it times at both
corners. The views are built, not committed.

5. Failed or unchecked
======================

* SIGNOFF PASS was not reached: setup at SS and the clock-pin slew at TT
  stay open (``signoff/pending``).
* The release run was not made. R9e's route and ECO ran in trial folders
  from saved databases, not from a clean build.
* The ECO session that wrote R9e's database ended in signal 11 in the
  global router's destructor after it had written the database. The
  stage was changed to swap on the database, and that version wrote a
  database identical byte for byte and exited cleanly once, but crashed in
  its rounds on the next run (``route_r9.rst``, section 5.4). It has not
  been run through ``make eco`` from the flow's own stamps.
