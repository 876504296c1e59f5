.. ==========================================================================
.. route_r9.rst : R9, the rebuilt gate taps through global and detailed route
.. ==========================================================================

=========================================================
R9: the rebuilt gate taps through global and detailed route
=========================================================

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
