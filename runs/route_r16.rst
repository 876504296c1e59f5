.. ==========================================================================
.. route_r16.rst : R16, the ECOs on R14 with the block routed again
.. ==========================================================================

========================================================
R16: the clock and setup ECOs on R14, routed as a whole
========================================================

R16 is the layout of the RTL of commit ``f492f73``, as R14
(``runs/route_r14.rst``) is. Every stage up to the threshold-voltage ECO was
kept from R14 ("inputs unchanged, kept"). Three stages follow it:

``eco-fix``
   the edits of ``flow/eco_fix.tcl`` on the ECO's database, as in trial R15
   (``runs/route_r15.rst``, section 2), with a global route of the edited
   nets; then ``flow/eco_fix_route.tcl``, which destroys every signal wire,
   keeps each net's global-route guide and routes the whole block again
   with the flow's router settings; then the ECO's threshold-voltage rounds
   (``flow/eco.sh``, ``flow/eco.tcl``) on that route's extraction, in the
   flow variant ``fix``.
``eco-clock``
   flavour swaps of 13 named clock cells (``flow/eco_clock.tcl``), which
   change no footprint, pin or wire and need no router.
``final``, ``gds``
   as before.

The stages ran in the clone of the repository whose build holds R14, at
commits ``e0ab976`` (``eco-fix``) and ``a8fca90`` (``eco-clock``, final and
GDS). Two outputs were renamed by hand where a later commit changed only
their name: R14's ECO database from ``5_route.odb`` to ``5_4_eco.odb``
(the ``eco`` stage now renames it so itself), and the ``eco-fix`` result
from ``5_route.odb`` to ``5_9_eco_fix.odb`` before ``eco-clock`` ran. The
stage keys do not depend on output names, and both stages kept their keys.

1. Edits
========

The edits are R15's, on the same database, and gave the same estimate
before the route:

.. code-block:: text

   [INFO FLW-0901] ECO before the fix: setup -11.6 ps (TNS -27.6 ps), hold 3.1 ps
   [INFO FLW-0901] ECO estimate after the edits: setup -39.9 ps (TNS -91.1 ps), hold 3.1 ps
   [INFO FLW-0901] ECO estimate after the trimming: setup 3.1 ps (TNS 0.0 ps), hold 3.1 ps

Six register clock pins and one leaf buffer moved to another net of their
tree, four buffers were added and 17 hold buffers removed.

2. Detailed route
=================

On R14's database read back, the router had kept 1,809 M1 and M2 spacing
markers that no pass reduced and stopped in its third pass with DRT-1231
(R15). ``eco_fix_route.tcl`` therefore destroys the wires of all 149,780
signal nets and routes from the guides, as the flow's route stage does.
It converged to no marker in eight passes, 1 h 22 min on 14 threads, with a
peak of 46.3 GB (R14's route: 32,021 markers after the first pass, 0 after
the seventh, 1 h 24 min):

.. code-block:: text

   [INFO FLW-0971] ECO fix route: wires of 149780 nets destroyed, every net routed again from its guide
   Number of violations = 31918, 2754, 1306, 24, 8, 7, 7, 0   (passes 0 to 7)
   Total wire length = 1132428 um.
   Total number of vias = 1490447.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0973] ECO fix route: the router's checker left 0 markers

R14 had 1,132,805 um of wire.

3. Threshold-voltage rounds
===========================

The flow's extraction of the new route read setup -0.2 ps and hold +2.5 ps,
against +2.9 and +3.1 ps on R15's partial route. The ECO's rounds, run on
that extraction, made 32 swaps:

.. code-block:: text

   [INFO FLW-0901] ECO routed: setup -0.2 ps (TNS -0.2 ps), hold 2.5 ps
   [INFO FLW-0918] ECO max swaps: 4 paths under 2 ps, 94 cells on them, 29 to swap, 65 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO round setup 2: setup 2.3 ps (TNS 0.0 ps), hold 2.5 ps
   [INFO FLW-0920] ECO slew swaps: 1 data drivers; 3 clock pins over 64 ps, 0 leaves to swap, 3 refused
   [INFO FLW-0918] ECO min swaps: 1 paths under 3 ps, 3 cells on them, 2 to swap, 1 without a next flavour, 0 held by the guard
   [WARNING FLW-0916] ECO: setup 2.3 ps, hold 3.0 ps, 0 data pins over their slew limit, 3 clock pins over 64 ps, SLVT 16.77% after threshold-voltage swaps

Hold ended 0.02 ps under the ECO's margin of 3 ps, so the stage reports
its margins as missed; both are positive.

4. Clocks
=========

4.1 On the eco-fix database
---------------------------

The final stage and a partial sign-off (``--only`` placement, routing,
drc, lvs, parasitics, corners, slack, clocks, electrical, in a folder of
its own) ran on the eco-fix database before the clock swaps. Placement,
routing (6 of 6), DRC (3 of 3), LVS (7 of 7), electrical, parasitics and
corners passed, and slack failed only on its pending row, under which
nothing failed any more. Clocks read:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.051791 ns (at most 0.05), u_coef_in/start_qp[3]$_DFFE_PP_/CLK at 0.5016, mean 0.4498; 7 of 437 port registers over
   fail slew/func/TT: 60.129 ps (at most 60), u_out/lvl_data[46]$_DFFE_PP_/CLK; 1 of 20536 pins over

The seven ``start_qp`` registers stay on leaf 4_5 of ``u_coef_in``'s write
clock, behind branch ``clkbuf_3_2_0`` 54 um away; in R15 they read 498.0
ps, in R16 501.6 ps. ``lvl_data[46]`` stayed on the leaf that drives the
SRAM ``u_rate1``'s clock pin (58.7 ps in R15). The clock arrival report on
the same extraction missed 4 of 38 tree targets at SS and 5 at FF. Besides
the spreads of engine 0, ``u_coef_in`` and ``u_network``, lane 3's mean
arrival lay 16.4 ps before ``u_coef_in``'s and 15.3 ps before
``u_network``'s at FF, against a pair limit of 15 ps (22.0 ps before
``u_coef_in``'s at SS, against 20).

4.2 The swaps
-------------

``flow/eco_clock.tcl`` swaps, each named with the master it must have:

* the branch ``clkbuf_3_2_0`` and leaf ``clkbuf_4_5__f`` of the write
  clock, which now clock only the ``start_qp`` registers, to SLVT;
* the leaf ``clkbuf_leaf_5`` of ``clk_tap_10_north`` to SLVT;
* the root buffer under each of lane 3's ten clock gates to RVT.

Probes on the eco-fix extraction, with the swaps made in a copy of the
database (``make port-clock-report`` and ``make clock-arrival-report`` on
the copy, and a slew probe at TT run by hand):

.. code-block:: text

   port registers, SS     coef input  450.6 to 489.3 ps, mean 449.8   skew 39.5 ps
   clock pins at TT       worst 59.1 ps (two g_lane[1] registers, as in R14); lvl_data[46] 57.7 ps
   tree targets           2 of 38 missed at SS, 3 of 38 at FF
   lane 3 pairs at FF     u_coef_in to lane 3 -13.4 ps, lane 3 to u_network +12.4 ps
   timing                 setup 2.3 ps, hold 3.9 ps

A first probe swapped lane 3's gates themselves to RVT. It gave the same
tree targets, but the RVT gate of stage 9 needs more setup on its enable,
which read -3.7 ps, so the swaps are on the buffers after the gates. The
stage itself read:

.. code-block:: text

   [INFO FLW-0901] ECO after the clock swaps: setup 2.3 ps (TNS 0.0 ps), hold 3.9 ps

5. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record JOBS=12`` ran at commit ``a8fca90``
with ``signoff/pending`` emptied (both rows, slack and clocks, removed, as
committed with this record), on the final database, netlist and GDS of
R16. The sign-off run took about 52 minutes on 12 cores and ended:

.. code-block:: text

   SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS         +2.3 ps   u_settle/best[35] to u_settle/result_cost[9]
   setup/func/TT, FF     +168.8 ps, +233.0 ps
   setup/shift/SS        +715.5 ps
   hold/func/SS, TT, FF  +21.5 ps, +12.9 ps, +3.9 ps (u_regs/table_wdata[65] to u_rate0 wd_in[65]); shift the same
   port_skew/func/clk    39.2 ps at SS, 35.7 ps at TT, 34.2 ps at FF (start_qp[3]); 0 of 437 over
   slew/func/TT          59.14 ps at g_lane[1].u_lane/dequant_5[13]; 0 of 20,536 pins over 60 ps
   electrical            worst data slew 301.9 ps against 320 at SS
   ir                    VSS 0.95% (6.64 mV), VDD 0.75% (5.25 mV) at u_bank_b0
   power                 63.51 mW at TT on test=workload (estimate: SRAMs on typical views)
   routing, drc, lvs     6 of 6, 3 of 3, 7 of 7
   gatesim, bench        24 of 24, 16 of 16
   coverage, mutants     784 of 784 lines, 371 of 371 branches; 29 of 30 and 20 of 20 caught
   cell area             20,842.0 um2; wire 1,132,430 um

The project's reports that ``make signoff`` runs after it, on the final
database:

.. code-block:: text

   FOURSTATE PASS, ports open 5 cycles after reset
   SCAN_SHIFT: 16 chains, 0 mismatches
   PASS slvt share 17.47% against a limit of 35%
   Tree targets at SS: 2 of 38 missed  (engine 0 spread 105.7 ps, u_network 81.1 ps)
   Tree targets at FF: 3 of 38 missed  (engine 0 84.3 ps, u_coef_in 45.2 ps, u_network 56.7 ps)
   insertion 450.1 ps at SS, 270.0 ps at FF
   utilization 49.78% (standard cells, taps and macros); 149,362 standard cells

The network report, on sign-off's SS and FF extraction, meets every stage.
Its worst is lane 3's result register at +3.2 ps of setup at SS, into
``result[60]`` (R14: +13.0 ps on that stage and +6.7 ps at worst, on lane
1; R12: +14.4 ps at worst); lane 3's gated registers now come later
(section 4.2), and the result register's inputs start from them. The
thread buffers keep at least 165.0 ps at SS and 6.8 ps of hold at FF.

Against release 1.0's layout R12, R16 is better or equal on setup (+2.3
against +2.2 ps), port-register skew (39.2 against 29.3 ps is within the
bound of 50 ps; R12 met it as well), clock-pin slew (no pin over 60 ps
against 6 pins, worst 77.2 ps) and tree targets (2 and 3 of 38 against 6
and 3), and hold at FF (+3.9 against +3.7 ps). Two figures are worse: the
network report's worst stage (above) and the hand-off load test's hold
through ``lvl_valid`` (section 6); both are met.

6. Hand-off
===========

``make handoff`` (07:39 to 07:53, at commit ``a8fca90``, from the final
database, its flow extraction, netlist and GDS) wrote the GDS, the
abstract, the Liberty models at SS and FF (each corner in a session of its
own, from the SDC without ``set_driving_cell``), the netlist, the SPEF, the
SDC of each mode and the timing reports, then loaded them under the small
top of ``tests/cases/rdoq_top.v``. It ended with status 0:

.. code-block:: text

   abstract and timing model agree on 486 pins
   top registers on clk: clock latency 529.47729 ps   (SS)
   top registers on clk: clock latency 331.30676 ps   (FF)
   load test slow hold through lvl_valid: slack 51.1 ps
   load test fast hold through coef_valid: slack 166.1 ps
   load test fast hold through lvl_valid: slack 4.9 ps
   load test fast hold through reg_ack: slack 70.9 ps

Every setup and hold test through ``coef_valid``, ``lvl_valid``,
``reg_req`` and ``reg_ack`` is met at both corners. The least is the hold
through ``lvl_valid`` at FF, 4.9 ps, where R12's views gave 24.9 ps. The
test clocks the top's registers at the model's ``max_clock_tree_path``,
331.3 ps at FF, which is the block's latest register (engine 0's gated
registers reach 331.7 ps in the clock arrival report), not its mean of
270.0 ps; ``lvl_valid`` leaves a register near the mean. R12's latest
arrival at FF is not on record, and R14's views were not built, so the
change is not assigned to one run; the ECOs of R16 moved no engine 0 clock
pin. The views were built, not committed.
