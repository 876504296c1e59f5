.. ==========================================================================
.. route_r9.rst : R9, the rebuilt gate taps through global and detailed route
.. ==========================================================================

===========================================================
R9: the rebuilt gate taps through global and detailed route
===========================================================

R9 runs the tree stage of commit 84b52e6, whose gate taps are rebuilt after
the builder by column and strip half, on P8's placement (``route_r8.rst``),
and continues through global and detailed route with the flow's settings of
that commit.

1. Clock tree
=============

The tree stage reported:

.. code-block:: text

   Gate taps: 36, tallest group 31.4 um
   Clock buffers moved to their loads' centre: 1169 of 2001 (farthest 78.4 um away)
   Gate balance result: branch means from -13.6 to +25.9 ps of the register mean 440.3 ps, 56 branches outside 10 ps
   [INFO RSZ-0032] Inserted 5948 hold buffers.

``make clock-arrival-report`` on the tree's database (placement parasitics)
judges the targets of the specification, section 4.1. The engine 1 spread
is the one miss:

.. code-block:: text

   Tree targets at SS: 1 of 38 missed.
   insertion  every clk register                  440.7  500    met
   spread     g_engine[1].u_engine                61.7   60     missed
   Tree targets at FF: 0 of 38 missed.
   insertion  every clk register                  264.2  320    met

C10 had missed 5 targets at SS and 10 at FF. A probe of the clock-pin slew
at TT on the same database (TT views, placement parasitics) found 12 of
20,833 pins over 60 ps, worst 75.0 ps: nine network and engine clock gates,
the snapshot bank's clock and two ``u_coef_in/start_qp`` registers. The
gates are those that gate balance had moved up onto a column buffer of the
trunk; ``clk_trunk_4_12`` then drove twelve pins from x 388 to 417 um and
y 30 to 78 um.

.. table:: Tree figures of R7, R8 and R9 (SS unless noted)

   ==================================  ===========  ===========  ===========
   Figure                              R7           R8           R9
   ==================================  ===========  ===========  ===========
   Register mean latency (ps)          n/a          491.1        440.3
   Branch means about the mean (ps)    n/a          -16.6/+54.5  -13.6/+25.9
   Branches outside 10 ps              n/a          109          56
   Hold buffers at the tree stage      n/a          7,845        5,948
   Clock pins over 60 ps at TT         731          30           12
   Worst clock-pin slew at TT (ps)     496          282          75.0
   ==================================  ===========  ===========  ===========

Trial C14 ran the same tree stage on P8 with one more condition on gate
balance: a gate's clock pin is not moved up onto a net that already drives
eight pins (``RDOQ_GATE_BALANCE_LOADS``). It read:

.. code-block:: text

   Gate balance result: branch means from -15.7 to +11.9 ps of the register mean 453.9 ps, 38 branches outside 10 ps
   final |       0 |     637 |       28 |      0 |    48 |    +0.0% |    0.108 |    -1768.2 |        0.0 |      0 |
   [INFO RSZ-0032] Inserted 6012 hold buffers.
   TT clock pins 20833, over 60 ps: 3, worst 69.2 {u_coef_in/start_qp[0]$_DFFE_PP_/CLK}
   Tree targets at SS: 1 of 38 missed.
   spread     g_engine[0].u_engine                71.0   60     missed
   Tree targets at FF: 1 of 38 missed.
   spread     g_engine[1].u_engine                40.3   40     missed

The clock gates all came under 60 ps and setup after the tree's repair
rose from -10.5 to +0.1 ps on placement parasitics, but each engine now has
one spread miss, since late gates that could not move up stayed late. The
three pins left over 60 ps are two ``u_coef_in/start_qp`` registers on a
leaf of the coefficient input's write gate whose seven registers lie 167 to
295 um apart, and the clock pin of ``u_rate1`` (63.9 ps), which joins a
leaf 21 um away. C14 was not taken into R9, which had started its route.

Trial C15 adds two changes to C14 in clock_relocate.tcl. A builder buffer
whose registers lie more than 60 um apart (half perimeter,
``RDOQ_CLOCK_LEAF_SPAN``) is split in two along the longer side, again
until no such buffer is left, and the builder's leaf buffers
(``clkbuf_leaf_*``), which the relocation had taken last, are now moved
first, so that each upper buffer goes to the centre of its loads' new
places. It read:

.. code-block:: text

   Clock buffers split over registers more than 60 um apart: 39
   Clock buffers moved to their loads' centre: 1222 of 2040 (farthest 134.2 um away)
   Gate balance result: branch means from -15.8 to +12.0 ps of the register mean 454.1 ps, 40 branches outside 10 ps
   final |       0 |     681 |       21 |      0 |    45 |    +0.0% |    0.092 |    -1768.3 |        0.0 |      0 |
   [INFO RSZ-0032] Inserted 6042 hold buffers.
   TT clock pins 20833, over 60 ps: 1, worst 63.9 u_rate1/u_ram/clk
   Tree targets at SS: 2 of 38 missed.
   spread     g_engine[0].u_engine                71.0   60     missed
   spread     u_coef_in                           68.2   60     missed
   Tree targets at FF: 1 of 38 missed.
   spread     u_coef_in                           49.9   40     missed

.. table:: Tree trials on P8's placement (clock-pin slew at TT, targets of section 4.1)

   =====  =========  ==========  =========  =========  ===========
   Tree   Over 60    Worst (ps)  SS missed  FF missed  Setup (ps)
   =====  =========  ==========  =========  =========  ===========
   R9     12         75.0        1          0          -10.5
   C14    3          69.2        1          1          +0.1
   C15    1          63.9        2          1          +0.1
   =====  =========  ==========  =========  =========  ===========

Setup is after the tree stage's repair on placement parasitics. Only the
bank ``u_rate1``'s clock pin is left over 60 ps; it joins the leaf of a
register 21 um away (cts_pre.tcl). The split leaves of the coefficient
input's write gate now spread its registers over 68.2 ps at SS. The flow
takes C15's tree from commit after R9; no global route has been run on it.

2. Global route
===============

Global route with its repair (``logs/5_1_grt.log``):

.. code-block:: text

   M2              602104        357193           59.32%             0 /  0 /  0
   Total          6374755       1976404           31.00%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 507 hold buffers.
   SLVT cells: 25916 of 153243 (16.9%), limit 34%
   tns max -939.7
   wns max -26.8
   worst slack min 14.6
   u_coef_in/coef_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1340.67 1367.43  -26.75 (VIOLATED)
   u_settle/total[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1344.76 1368.35  -23.59 (VIOLATED)
   g_engine[0].u_engine/d_chosen[33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1388.14 1409.24  -21.11 (VIOLATED)

.. table:: Global route of R7, R8 and R9 (SS setup, FF hold)

   ==============================  ==========  ==========  ==========
   Figure                          R7          R8          R9
   ==============================  ==========  ==========  ==========
   WNS (ps)                        -57.7       -48.7       -26.8
   TNS (ns)                        -4.30       -1.14       -0.94
   Hold (ps)                       +13.4       +5.0        +14.6
   Overflow                        0           0           0
   Cells                           154,992     155,815     153,243
   Hold buffers                    11,297      8,403       6,455
   ==============================  ==========  ==========  ==========

The miss is within the 30 ps at which detailed routing is started, so R9
went on to the route stage.

3. Detailed route
=================

The route stage ran the router with up to 64 passes on 12 threads
(``logs/5_2_route.log``). Pin access took about 10 minutes and the first
pass 58 minutes, at a peak of 44.8 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33331.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1209      0    177      0    163      0     17      0     14      0      2
   Metal Spacing      128    706      0   1655      0    776      0    104      0     75      0      5
   Recheck             41   7147      0   4155      0   1047      0    241      0    183      0     19
   Short                0   2075     89    447     38    715     21     63     17    280      1      2
   eolKeepOut           0   9327      0    666      0    758      0     81      0     48      0      9
   [INFO DRT-0267] cpu time = 11:03:42, elapsed time = 00:58:12, memory = 42233.96 (MB), peak = 44800.86 (MB)

Keeping AO221 and AO32 out of synthesis did not reduce the M2 end-of-line
keep-outs: 9,327 against R5's 9,744, and M2 holds 20,465 of the 33,331
violations against 20,322 of 33,044 in the probe on R7. Those two cells were
therefore not the main source of them, and the cause of M2's contest is
still open.

The second pass was slower. It had reached 70% after 57 minutes, with the
violation count it reports at its checkpoints down to 16,683 (23,988 at
40%), when the run was stopped at the end of its session. The router held
47 GB resident and 6.6 GB of swap by then. No routed database was saved,
so the ECO stage and sign-off have not run on R9.

.. code-block:: text

    Completing 70% with 16683 violations.
    elapsed time = 00:57:16, memory = 47009.37 (MB).

At this pace the route alone takes more than the three hours left after
synthesis to global route in a session, so the passes after the first are
the next thing to shorten.

4. R9d: the route run again to convergence
==========================================

R9d is R9's route stage run again on R9's saved global-route database (flow
of commit 84b52e6 up to global route), with the route stage of commit
59c764c: the same router settings on 14 threads and jemalloc in place of
the C library's allocator. It ran in a trial folder of its own, so its
figures belong to R9's placement and tree, not to the present tree stage
(C15).

4.1 Router
----------

The stage took 3 hours 7 minutes from its start to the routed database
(17:49 to 20:56), 2 hours 59 minutes of it in the router's passes. The
passes were:

.. table:: R9d, router passes (14 threads)

   ==================  ==========  ===========  ===========
   Pass                Violations  Elapsed      Peak (GB)
   ==================  ==========  ===========  ===========
   Pin access          n/a         5:23         2.2
   0                   33,331      50:35        44.6
   1                   2,751       1:12:53      45.7
   2                   1,243       36:01        45.7
   3                   8           14:23        45.7
   4 (guides tiles)    2           0:34         45.7
   5 (guides tiles)    2           0:00         45.7
   6                   0           4:31         45.7
   ==================  ==========  ===========  ===========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 38:51:40, elapsed time = 02:59:04, memory = 6542.78 (MB), peak = 45729.66 (MB)
   Total wire length = 1130961 um.
   Total number of vias = 1488421.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The first pass gave the same 33,331 violations as R9's, so neither the
thread count nor the allocator changed the result. On jemalloc the
memory fell between the router's batches of workers and never reached
swap; the C library had kept 42 GB after the first pass and had gone 6.6
GB into swap in the second (section 3, and ``runs/drt_study.rst``,
section 3.1). The second pass took longer than the first, as in R9, but
left 2,751 violations, and the third pass, in which the router repairs
only at its markers, took a third as long. The two violations left after
pass 3 were a metal spacing and a short on M3 against the supply nets, both
cleared in pass 6. No antenna violation was found after the route, so the
antenna repair did not run the router again.

The whole route, from the global-route database to a clean one, thus
takes a little over three hours on this machine: with synthesis to
global route (about 2 hours 10 minutes) it does not leave room for the
ECO, the final stages and a whole sign-off run (89 minutes for R5) in one
working session.

4.2 Timing on the routed database
---------------------------------

The ECO stage extracted the routed database (the platform's OpenRCX
rules) and timed it at both corners:

.. code-block:: text

   [INFO FLW-0901] ECO before: setup -27.7 ps (TNS -179.9 ps), hold -4.7 ps
   g_engine[0].u_engine/s_sum[112]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) ...  -27.75 (VIOLATED)
   g_engine[0].u_engine/g_decide_side[1].g_decide_slot[0].position[49]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  302.84  298.12   -4.72 (VIOLATED)

Setup missed on 32 endpoints, all in engine 0's sum stage, by as much as
at global route (-26.8 ps on R9's estimates), and hold missed on two scan
inputs of engine 0's decision stage, where R9's global route had +14.6 ps:
the hold margin of 15 ps covered the gap between the estimates and the
extraction everywhere else.

4.3 ECO by threshold-voltage swaps
----------------------------------

Routing again after an ECO costs about as much as the route itself
(``runs/drt_study.rst``, section 3.3), so the ECO stage now tries
threshold-voltage swaps first (``flow/eco_vt.tcl``): the kit's SLVT, LVT
and RVT cells share their footprint and pins, so a swap changes no place
and no wire. Two checks end the step: every cell kept its footprint, place
and orientation (on the lane of ``runs/drt_study.rst`` it passed a swap
from RVT to SLVT and failed on an INVx1 resized to INVx2), and no signal net
lost its wires (it found 0 nets on R9d's routed database and 73 on the
database of the second run below). With ``RDOQ_ECO_ROUTE`` at 0 the stage
writes the swapped database even if a margin is still missed.

The runs of the step on R9d, each in a session of its own on the routed
database and the flow's extraction of it:

.. table:: ECO runs on R9d (setup at SS, hold at FF, ps)

   ====  =============================================  =================  =================  ==========================
   Run   Step                                           In the session     New session (1)    Result
   ====  =============================================  =================  =================  ==========================
   1     setup by the resizer's Vt move, hold by the    +753.5, -4.7 (2)   n/a                written unchanged
         flow's swaps
   2     same, slack taken over every path group        -8.7, -4.7 (3)     -7.5, -11.0        73 nets lost their wires
   3     same, on placement estimates                   n/a                n/a                signal 11 in the global
                                                                                              router's callback
   4     setup and hold by the flow's swaps on the      -27.7, -4.7 (4)    not taken          no net lost its wires;
         database                                                                             written with the misses
   ====  =============================================  =================  =================  ==========================

(1) Extracted again and timed in a new session. (2) Before any swap; the
figure took the worst path of the first path group, the configuration
clock's, so the stage wrote the database unchanged. (3) After 24 setup
swaps by the resizer and one hold swap. (4) After 9 setup swaps and one
hold swap; TNS -169.5 ps against -179.9 before.

Run 1 found a fault of the ECO's own slack figure, which took the worst path
of the first path group, not of all groups: it now takes the worst of every
group and fails if no path is found. The figures are read from the worst
path of each endpoint, since after cell swaps the timer's running worst
slack (``sta::worst_slack_cmd``) read -937 ps on the lane, whose worst path,
reported in the same session and in a new one, had +144 ps.

Run 2 wrote a database in which 73 nets, all around the cells that the
resizer had swapped (an input buffer and three cells of the coefficient
input, 20 of engine 0's sum stage), had no wires. Timed on the flow's
extraction of the routed database, the swaps had given setup -8.7 ps and
hold -4.7 ps; extracted again, the database read -7.5 ps and -11.0 ps. The
same database on the first extraction read -8.7 and -4.7 in a new session,
and the first database on the second extraction -7.5 and -9.6, so the
difference was the lost wires, not the swaps (two extractions of one
database were identical). The resizer, timing on global-route estimates,
routes each net around a cell it changes again in the global router, and
that drops the net's wires; the one cell that the flow's hold procedure
swapped on the database kept its wires. Run 3, on placement estimates,
stopped with signal 11 in the global router's callback on the resizer's
first swap. The ECO step therefore makes its setup swaps itself on the
database, like its hold swaps, and checks that no net lost its wires.
Run 4 did so and kept every wire, but its setup swaps are far weaker than
the resizer's: it swapped 9 cells, took TNS from -179.9 to -169.5 ps and
left the worst endpoint at -27.7 ps, where the resizer's 24 swaps had
reached -8.7 ps. It swaps at most three cells a path a round, walking from
the endpoint, and only cells with 10 ps of hold slack beyond the margin;
on the worst paths of engine 0's sum stage it found no further candidate
in its second round. Choosing the cells by their delay gain, as the
resizer does, is the next step. R9d's final database and sign-off run
below are those of run 2.

.. code-block:: text

   [INFO RSZ-0051] Resized 24 instances: 0 up, 0 up match, 0 down, 24 VT
   [INFO FLW-0911] ECO hold Vt swaps, round 1: 5 paths under 3 ps, 1 swaps
   [INFO FLW-0901] ECO after Vt swaps: setup -8.7 ps (TNS -17.2 ps), hold -4.7 ps
   [WARNING FLW-0916] ECO: setup -8.7 ps and hold -4.7 ps miss their margins after threshold-voltage swaps; routing repair left out (RDOQ_ECO_ROUTE = 0)
   [INFO FLW-0901] ECO after: setup -7.5 ps (TNS -14.8 ps), hold -11.0 ps
   u_coef_in/start_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  292.11  281.10  -11.01 (VIOLATED)

4.4 Sign-off of R9d
-------------------

The ECO's database of run 2 went through the flow's final and GDS stages
in the trial folder, and the whole ``signoff run signoff/rdoq.toml`` ran on
it with 14 jobs (the same run as ``make signoff``, whose prerequisites
would have rebuilt the tree stage of the present flow). The checks' lines,
with the pending rows of that time in brackets left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 117 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  structure    6 of 6 items passed, 146 s
   PASS  crossings    7 of 7 items passed, 364 s
   OPEN  lvs          6 of 7 items passed, 826 s
           fail opens: 73 of 148649 nets open: coef_first (input151/A on M1 at 338.293 1.422 um does not reach port coef_first), ...
   PASS  grid         7 of 7 items passed, 941 s
   PASS  equiv        6 of 6 items passed, 1032 s
   PASS  coverage     3 of 3 items passed, 1818 s
   PASS  bench        16 of 16 items passed, 1931 s
   OPEN  electrical   11 of 13 items passed, 2065 s
           fail slew/func/SS: 5 pins over; worst g_engine[0].u_engine/g_thread_word[1].word[85]$_DFF_P_/D 0.3245 ns (at most 0.32), ...
   FAIL  parasitics   0 of 3 items passed, 2069 s
           fail SS: 73 of 148647 loaded nets have no or partial parasitics (unrouted or open?): ...
   OPEN  slack        29 of 36 items passed, 2077 s
           fail setup/func/SS: -0.007544 ns (at least 0), ...lower$_SDFFCE_PP0P_/QN to g_engine[0].u_engine/d_chosen[33]$_DFFE_PP_/D; 2 of 42252 endpoints miss, by 0.01482 ns in all
           fail hold/func/FF: -0.014286 ns (at least 0), coef_first to u_coef_in/start_size[0]$_DFFE_PP_/D; 13 of 42248 endpoints miss, by 0.1055 ns in all
   PASS  corners      11 of 11 items passed, 2078 s
   PASS  gatesim      24 of 24 items passed, 2362 s
   PASS  macros       15 of 15 items passed, 2472 s
   PASS  power        4 of 4 items passed, 2616 s
   FAIL  drc          3 of 4 items passed, 2618 s
           fail pending/*: nothing fails under the pending row rdoq:drc: remove the row
   PASS  mutants      2 of 2 items passed, 2696 s
   FAIL  ir           2 of 3 items passed, 2968 s
           fail pending/*: nothing fails under the pending row rdoq:ir: remove the row
   PASS  rtl          7 of 7 items passed, 3190 s
   PASS  exceptions   3 of 3 items passed, 3199 s
   PASS  constrained  19 of 19 items passed, 3199 s
   OPEN  clocks       14 of 16 items passed, 3200 s
           fail slew/func/TT: 77.175 ps (at most 60), u_coef_in/start_qp[0]$_DFFE_PP_/CLK; 8 of 20536 pins over
   PASS  sdc          23 of 23 items passed, 3200 s

DRC and IR drop passed, and their pending rows were taken out: the deck's
judged rules found nothing on the 115 windows drawn, and the static drop
was 0.95% on VSS (6.64 mV) and 0.75% on VDD (5.25 mV) against 1.5%. LVS
found no short; its 73 open nets, and the parasitics check's 73 nets, are
those that the ECO's run 2 left without wires. The hold misses at FF
start at ``coef_first``, whose path runs through two of those nets, so
their figure is not that of a routed net. Setup misses by 7.5 ps on
engine 0's ``d_chosen`` after the ECO's swaps. Five data pins of engine
0's thread words exceed the 320 ps slew limit by up to 4.5 ps, and eight
register clock pins exceed 60 ps at TT, the worst in the coefficient input.

The routing check ended after 72 minutes, and the run's verdict:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 4308 s
           fail opens: 73 of 148647 signal nets open: coef_first (input151/A on M1 at 338.283 1.485 um does not reach port coef_first), ...
   FAIL  record       16 of 20 items passed, 0 s
           fail power_mw: 63.042, recorded as 64.953 (within 1.3)
           fail setup_slack_ns: -0.007544, recorded as -0.12279 (within 0.02)
           fail synth_cells: 1.3743e+05, recorded as 1.3268e+05 (within 2.65e+03)
           fail wire_length_um: 1.1286e+06, recorded as 1.0957e+06 (within 2.19e+04)
   SIGNOFF FAIL rdoq (not signed off): 20 passed; failed: ir, drc, parasitics, record; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The routing check's only failing item is the 73 open nets: its tiles 17
and 21 first reported markers of the router's rule checker (101 and 14,
mostly M2 end-of-line keep-outs), which the check's own second look at
those tiles in parts did not keep as failures. The record check compares
the run's figures with ``runs/signoff.csv``, which still holds R5's; it is
renewed by a whole run with ``--record``, which was not made. The workload
power of this run is 63.0 mW at TT, an estimate since the SRAMs have
typical views only.

5. R9e: the ECO in rounds of swaps
==================================

R9e is R9d's routed database (``5_3_fillcell.odb``, no router violation)
through the reworked ECO stage of commit ``494c7bd``, then the flow's final and
GDS stages. Each ECO run below read the routed database and the flow's
extraction of it in a session of its own.

5.1 Causes of the weak swaps
----------------------------

Run 4 had swapped only 9 cells because its path walk looked each cell up by
the name that the timer printed, which escapes the brackets of generate
blocks (``g_engine\[0\]``) where the database's names do not. Every cell
inside a generate block was missed, and the walk stopped at the first one,
so the paths of engine 0 gave no candidate at all. The walk now takes each
cell from its pin object and asks the timer for the database instance.

Two ways of timing each swap on its own were then tried and dropped:

.. table:: ECO runs on R9d, continued (setup at SS, hold at FF, ps)

   ====  ==============================================  ======================  ==========================
   Run   Step                                            In the session          Result
   ====  ==============================================  ======================  ==========================
   5     one cell at a time, swapMaster on the           n/a                     crashed in the
         database, slack read at the endpoint                                    required-time search
   6     one cell at a time, swap through the timer      n/a                     stopped: after 20 trials
         (``replace_cell``)                                                      each query recomputed
                                                                                 every delay
   8     rounds: all cells of the failing paths at       -8.7, +3.7              written; 0 pins over
         once, then the extraction read again                                    the slew limit
   9     as 8, registers included, guards read with      -4.3, +3.7              written (R9e)
         scan enable free
   ====  ==============================================  ======================  ==========================

Run 5 gained 1.2 to 26.9 ps a swap on its first 13 trials, each timed in
milliseconds, then stopped inside the timer's required-time search on a
freed block. Run 6 swapped through the timer and passed that point, but
after 20 trials a slack query fell back to computing every delay of the
design again, minutes a query. The step now works in rounds: each round
takes the cells of every path that misses the margin, swaps all those with
a next flavour whose other check has 10 ps beyond its margin, and reads the
extraction again, which times the design anew. Setup paths are found with
scan enable and test mode at 0 and the guards are read with both free, so
that a register made faster is held to the hold of its scan path too. The
drivers of pins over their slew limit take the next faster flavour, and
hold is then repaired the same way with the next slower flavour.

5.2 Result
----------

.. code-block:: text

   [INFO FLW-0901] ECO before: setup -27.7 ps (TNS -179.9 ps), hold -4.7 ps
   [INFO FLW-0918] ECO max Vt swaps, round 1: 32 paths under 2 ps, 433 cells on them, 153 swapped, 280 without a next flavour, 0 held by the guard
   [INFO FLW-0918] ECO max Vt swaps, round 2: 3 paths under 2 ps, 57 cells on them, 2 swapped, 55 without a next flavour, 0 held by the guard
   [INFO FLW-0918] ECO max Vt swaps, round 3: 2 paths under 2 ps, 31 cells on them, 0 swapped, 31 without a next flavour, 0 held by the guard
   [INFO FLW-0920] ECO slew Vt swaps: 1 drivers
   [INFO FLW-0918] ECO min Vt swaps, round 1: 5 paths under 3 ps, 17 cells on them, 10 swapped, 7 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO after Vt swaps: setup -4.3 ps (TNS -8.5 ps), hold 3.7 ps
   [INFO FLW-0914] ECO: 166 cells changed flavour, 155 for setup, 1 for slew and 10 for hold; 0 pins over their slew limit
   [WARNING FLW-0916] ECO: setup -4.3 ps, hold 3.7 ps and 0 pins over their slew limit after threshold-voltage swaps; routing repair left out (RDOQ_ECO_ROUTE = 0)
   g_engine[0].u_engine/d_chosen[33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1395.33 1399.67   -4.34 (VIOLATED)

.. table:: R9d's routed database before and after the ECO (flow extraction)

   ===========================  ==========  ==========  ==========
   Figure                       Before      Run 8       Run 9
   ===========================  ==========  ==========  ==========
   Setup at SS (ps)             -27.7       -8.7        -4.3
   TNS at SS (ps)               -179.9      -17.2       -8.5
   Failing setup endpoints      32          2           2
   Hold at FF (ps)              -4.7        +3.7        +3.7
   Pins over the slew limit     5           0           0
   Cells swapped                n/a         143         166
   ===========================  ==========  ==========  ==========

No footprint changed and no net lost its wires (the stage's checks passed).
Run 8, extracted again and timed in a new session, gave the same setup and
hold figures as in its own session. Hold closed by swapping the two
launching registers of the scan inputs of engine 0's decision stage, and
eight other cells, to their next slower flavour. The five pins over the
slew limit shared one driver.

The two paths that still miss run from a state register of engine 0's
decision stage (``g_state[3].lower``) to ``d_chosen[33]`` and
``d_chosen[34]``. Every cell on them is now SLVT, including both
registers, so no swap is left. Their launching clock arrives 75 ps after
the capturing one (483.6 against 408.7 ps at SS, 30.1 ps of it common),
and the path holds 25 cells, one of them an AOI221x1 with a 149 ps output
slew into 9.5 fF. Closing them needs a larger cell there, which needs
routing, or less skew between the two registers of the decision stage.
The same endpoints led the setup misses of C15's global route (5.3).

The step's count of slew violators against the timer's own count
(FLW 919) was seen to fail on a small netlist with an input transition of
1e39 ps, which the timer prints as ``inf``. No realistic input tried (two
corners, two modes, clock-path limits, bracketed and escaped names, units
settings) made the two differ.

5.3 C15's tree at global route (R10)
------------------------------------

R10 is the present flow's tree stage (C15) and global route, run from the
saved placement of P8 (the stamps of synthesis to placement were valid) on
8 threads: 16 minutes for the tree and 49 for the global route and its
repairs. The tree stage gave the same figures as trial C15 (681 cells
resized in its setup repair, 6,042 hold buffers). The global route had no
overflow (M2 at 59.6% of its tracks), and after its repairs:

.. code-block:: text

   [INFO RSZ-0051] Resized 3073 instances: 498 up, 0 up match, 0 down, 2575 VT
   [INFO RSZ-0032] Inserted 590 hold buffers.
   tns max -1915.6
   wns max -51.0
   worst slack min 12.2
   g_engine[0].u_engine/d_chosen[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1415.23 1466.18  -50.95 (VIOLATED)
   TT clock pins 20833, over 60 ps: 15, worst 83.29126 {u_out/lvl_data[88]$_DFFE_PP_/CLK} SDFHx1_ASAP7_75t_L

Setup is 24 ps worse than R9's global route (-26.8 ps), all of it on engine
0's ``d_chosen`` stage, and 15 register clock pins exceed 60 ps at TT on
global-route parasitics (the probe of section 1 used placement
parasitics, on which C15 had one). The worst are the output registers
``u_out/lvl_data`` on one leaf of the north tap, as in R9d's sign-off.
C15's tree therefore closes neither target at this stage, and R10 was not
routed. The record of R9e (R9's tree) stands as the best routed database.

5.4 The ECO session's exit
--------------------------

Run 9 wrote R9e's database and then ended in signal 11, so the make of the
stage failed although its outputs were complete. Run 10, the same script
under a debugger, gave the same figures and stopped at the same place:

.. code-block:: text

   Thread 1 "openroad.bin" received signal SIGSEGV, Segmentation fault.
   #1  0x000055555817c672 in grt::GlobalRouter::~GlobalRouter() ()
   #2  0x0000555556230dec in ord::OpenRoad::~OpenRoad() ()

The global router had been set up at the start of the session for the
estimates of the routing repair, which the swaps do not need. Four
variants of the step were then run, each on R9d's routed database:

.. table:: ECO runs on the session's exit

   ====  ================================================  ======================================
   Run   Step                                              Result
   ====  ================================================  ======================================
   11    swaps through the timer, no global router         signal 11 in the second setup round
   13    swaps through the timer, placement estimates      signal 11 after the second setup round
   12    swaps on the database (swapMaster) in the same    clean exit; database identical byte
         rounds, no global router                          for byte to run 9's; in a new
                                                           session -4.3 and +3.7 ps
   14    as 12, with a clock-buffer step after the data    signal 11 after the second setup round
         swaps (not reached)
   ====  ================================================  ======================================

The stage as committed is run 12's: the swaps are made on the database in
batches, each followed by a new read of the extraction, and the global
router is set up only for the routing repair (``RDOQ_ECO_ROUTE`` at 1).
Its database is the one that R9e's final stages, sign-off and hand-off
used, so their figures stand for it. Run 12 passed once, but run 14, the
same code up to that point with a clock-buffer step added after the data
swaps, ended in signal 11 after its second setup round, as runs 11 and 13
had. The crash is therefore intermittent and not tied to the way of
swapping: with the global router set up it came on the exit (runs 9 and
10), without it in the rounds (runs 11, 13 and 14). Its cause has not been
found, and ``make eco`` cannot be relied on until it is; a session per
round, which writes the database after its swaps and leaves timing to the
next session, is the way around it that was not tried.

Run 15 repeated run 14 without jemalloc (the C library's allocator): it
passed the point where runs 11, 13 and 14 crashed and reached the slew
and hold steps, but its clock-buffer step kept no swap, and the cause was
not looked into. The run had not ended when this record was written, so
its exit and figures are not known. One run is no proof that the
allocator is the cause.

5.5 Probe: clock-buffer swaps for the last two paths
----------------------------------------------------

The two paths still missing after the ECO launch from a register on the
leaf ``clkbuf_leaf_1_clk_tap_6_south_net`` and end on registers of the
leaves ``clkbuf_leaf_21_clk_tap_7_north_net`` (``d_chosen[33]``) and
``clkbuf_leaf_0_clk_tap_7_north_net`` (``d_chosen[34]``), all BUFx12 LVT
with 20 loads each, on taps of the south and north trunks. Each leaf
buffer was swapped alone on run 12's database, timed on its extraction in
the same session (setup at SS, TNS, and hold over both corners, ps), and
swapped back:

.. table:: One clock-buffer swap at a time on R9e's database

   ==========================================  =============  =======  =======  ======
   Swap                                        Setup          TNS      Hold     Run
   ==========================================  =============  =======  =======  ======
   none                                        -4.3           -8.5     +3.7     R9e
   launch leaf LVT to SLVT                     -1.2           -1.2     +3.7     probe
   capture leaf of ``d_chosen[33]`` to RVT     -4.2           -4.2     +3.7     probe
   capture leaf of ``d_chosen[34]`` to RVT     -4.4           -4.4     +3.7     probe
   ==========================================  =============  =======  =======  ======

Each swap moves the clock of its 20 registers by a few picoseconds. After
each, no other endpoint failed setup and the worst hold did not move. The
three together were not tried.
A step of the ECO that makes such swaps, kept only where the worst setup
improves and hold stays above its margin, is the next change to the stage;
it has not been written, and no sign-off has seen these swaps.

6. R9f: the ECO a session a round, with clock-leaf swaps
========================================================

R9f is R9d's routed database through the ECO stage of commit ``684aae7``,
then the flow's final and GDS stages, all in a trial folder. The stage now
runs each round in a session of its own (``flow/eco.sh``). A round makes
the swaps that the last round chose on the database before its timer is
built, writes the result, times it on the extraction of the routed
database, and writes the next swaps to a file. No session therefore times
a design that it has changed, which is what the six crashed runs of 5.4
had in common. Swaps between flavours change no wire, so the one
extraction serves every round.

Two steps are new. The skew step takes the paths that still fail after
the data swaps and gives the leaf buffer of each capturing register the
next slower flavour and that of each launching register the next faster
one. A leaf is swapped only where every other register on it keeps 10 ps
beyond its margins on the checks that the move costs (setup of the paths
it captures and hold of those it launches for an earlier clock, the
reverse for a later one). The slew step swaps the leaf buffer of each
clock pin over 64 ps at SS in the same way, since the flow has no TT
corner and sign-off's pins read 1.07 to 1.20 times their TT slew at SS.

6.1 Rounds
----------

.. code-block:: text

   [INFO FLW-0901] ECO round setup 1: setup -27.7 ps (TNS -179.9 ps), hold -4.7 ps
   [INFO FLW-0918] ECO max swaps: 32 paths under 2 ps, 433 cells on them, 153 to swap, 280 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO round setup 2: setup -4.3 ps (TNS -8.9 ps), hold -4.7 ps
   [INFO FLW-0918] ECO max swaps: 3 paths under 2 ps, 57 cells on them, 2 to swap, 55 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO round setup 3: setup -4.3 ps (TNS -8.5 ps), hold -4.7 ps
   [INFO FLW-0918] ECO max swaps: 2 paths under 2 ps, 31 cells on them, 0 to swap, 31 without a next flavour, 0 held by the guard
   [INFO FLW-0921] ECO clock leaf swaps: 2 paths under 2 ps, 2 leaves to swap, 2 refused
   [INFO FLW-0901] ECO round skew 2: setup 2.2 ps (TNS 0.0 ps), hold -4.7 ps
   [INFO FLW-0920] ECO slew swaps: 1 data drivers; 17 clock pins over 64 ps, 1 leaves to swap, 11 refused
   [INFO FLW-0901] ECO round slew 2: setup 2.2 ps (TNS 0.0 ps), hold -4.7 ps
   [INFO FLW-0918] ECO min swaps: 5 paths under 3 ps, 17 cells on them, 10 to swap, 7 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO round hold 2: setup 2.2 ps (TNS 0.0 ps), hold 3.7 ps
   [WARNING FLW-0916] ECO: setup 2.2 ps, hold 3.7 ps, 0 data pins over their slew limit, 15 clock pins over 64 ps, SLVT 16.85% after threshold-voltage swaps
   eco: 169 threshold-voltage swaps in 6 rounds, margins missed

The six sessions took 43 minutes on 4 threads (7 minutes each, most of it
in reading the extraction for both corners), and every one of them ended
cleanly. The data rounds chose the same 155 setup swaps as run 9. The skew
step then swapped the capturing leaves of ``d_chosen[33]`` and
``d_chosen[34]`` (``clkbuf_leaf_21_clk_tap_7_north_net`` and
``clkbuf_leaf_0_clk_tap_7_north_net``) to RVT, which took setup from -4.3
to +2.2 ps with no failing endpoint left. The launching leaf was refused
both times by its other registers' guard. Hold closed with the same ten
swaps as in R9e.

.. table:: R9d's routed database through the ECO (flow extraction)

   ===========================  ==========  ==========  ==========
   Figure                       Before      R9e         R9f
   ===========================  ==========  ==========  ==========
   Setup at SS (ps)             -27.7       -4.3        +2.2
   TNS at SS (ps)               -179.9      -8.5        0.0
   Failing setup endpoints      32          2           0
   Hold (ps)                    -4.7        +3.7        +3.7
   Data pins over their limit   5           0           0
   Cells swapped                n/a         166         169
   ===========================  ==========  ==========  ==========

Of the 17 clock pins over 64 ps at SS, only the south lane leaf
``clkbuf_1_0__f_clk_tap_1_south_net`` was swapped to SLVT. The leaves of
``u_coef_in/start_qp`` and of ``u_out/lvl_data`` (with ``u_rate1``'s clock)
were refused by the guard. A probe on R9e's final database with sign-off's
TT extraction had swapped all four leaves to SLVT: the worst pin went from
77.2 to 76.0 ps and 5 of the 9 pins over 60 ps stayed over, since their
slew is that of the wire (``u_coef_in/start_qp[0]`` lies 94 um from its
leaf buffer). The step therefore cannot close the clock-pin slew, and no
routed change has been tried.

The first run of the stage stopped in its second round with FLW 922: the
swap file had been written with the names joined by a space, and reading
them back as a list took the backslashes of the database's escaped names
away. The file is now written as Tcl lists. The flavour check (FLW 913) was
seen to fail on a swap of an INVx1 to a BUFx2, and the SLVT share check
(FLW 924) with its limit set to 5%.

The whole sign-off run on R9f's final database was cut off with its
machine before its verdict, and the trial folder was lost with it, so no
sign-off figure of R9f exists; the figures above are the flow's own, on its
extraction of the routed database. The flow of commit ``684aae7`` rebuilds
R9d and this ECO from a clean build.
