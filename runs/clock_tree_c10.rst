===============================================
C10: the clk trunk and the branch balance
===============================================

R5's tree was the builder's own. Its H-tree for ``clk`` alternates x and y
splits across the 105 um height at every level, and it matched the clock
gates' branches by five delay buffers (140 ps) at its root. The clock pin sat
at x = 166 um, 350 um from the east end. The free registers arrived 520 to
590 ps after the pin at SS, engine 1's free registers spread over 65 ps, and
R3's worst setup path lost 156 ps to skew between two free registers of one
engine. One path of R5, read at SS with sign-off's parasitics:

.. code-block:: text

   clk (in)                       slew 135.7   56.1
   delaybuf_71_clk .. _75_clk     5 x BUFx12   ~28 each       218.8
   clkbuf_regs_0_clk                                          245.0
   clkbuf_0_clk_regs .. clkbuf_leaf_83_clk_regs  9 levels     584.8

1. Trials on R5's placement
===========================

Each trial built a tree on a copy of R5's placed database and was read with
the clock arrival report on placement parasitics (SS, tree targets of the
specification, section 4.1). None ran repair. T0 reproduces R5's settings.

.. table:: Tree trials, register latency at SS after the branch balance

   =====  =============================================  =========  ==============  ===========
   Trial  Change                                         Insertion  Worst spread    SS targets
   =====  =============================================  =========  ==============  ===========
   T0     R5's settings                                  578.9 ps   74.5 (eng. 1)   4 missed
   T1     clock pin at the centre, gates ICGx2/x4 LVT    528.1 (1)  not read        not read
   T2     T1 and leaf clusters of 20 within 30 um        517.5 ps   87.8 (eng. 1)   3 missed
   T3     T2 and a BUFx24 root                           526.2 (1)  not read        not read
   T4     T2 without the builder's insertion balance     372 (1)    gates 120 late  not read
   T6     the trunk, taps and gates balanced             474.1 ps   66.0 (lane 3)   2 missed
   =====  =============================================  =========  ==============  ===========

(1) Mean of the free registers from the balance log, not the report.

The builder's own settings moved the mean by 60 ps at most and left the
spread where it was (T1 to T3). Without its insertion balance (T4), the
gated registers came 120 to 150 ps after the free ones. The trunk (T5 before
the balance, T6 after) took the mean 105 ps below T0 and brought every unit
but engine 1 and lane 3 within 60 ps at SS. The balance, which now takes
register taps as branches beside the gates and aims at the mean of all
registers, ended with branch means from -33.3 to +20.1 ps of that mean.

2. The stage
============

The tree stage (``flow/cts_build.tcl``, ``flow/clock_trunk.tcl``,
``flow/gate_balance.tcl``) now sizes the clock gates, draws the trunk and
its taps, lets the builder make the local trees and the gates' trees only
(``-clk_nets``), and balances the branches. The clock pin is fixed at the
middle of the south edge by the floorplan. Repair may size scan flops
(SDFHx2 to x4), and clock gates stay don't-use.

C9, the stage on P6's placement, stopped in ``repair_design`` (RSZ-3006): the
clock gates had been marked do-not-touch to keep repair off them, and that
also forbids a buffer ahead of a gate's enable. The mark was dropped. The
gates remain don't-use, so repair cannot size them, and repair never clones
a cell that drives only clock pins. R5's cloned gate came from the tree
builder's own gate cloning ahead of its tree (runs/r5_causes.rst). The
builder cloned the same gate in the trials on R5's placement, trunk or not,
and cloned none on P6's placement (C9).

3. C10 on P7's placement
========================

The stage ran on P7 (``flow/cts_build.tcl`` of commit 19940fd). The balance
ended with branch means from -24.9 to +53.9 ps of the register mean of
477.2 ps at SS, with 42 of 321 branches outside 10 ps. The builder cloned no
clock gate.

.. code-block:: text

   Clock gates sized: 290
   Clock trunk: 16 columns, 322 nets for the builder
   Gate balance result: branch means from -24.9 to +53.9 ps of the register mean 477.2 ps, 42 branches outside 10 ps
   [INFO RSZ-0094] Found 533 endpoints with setup violations.
       0* | ... |  -74.119 |   -11813.8 |   -13471.6 |    533 | u_coef_in/u_write_gate/u_icg/ENA
    final | ... |  -39.396 |    -2655.4 |     -309.4 |     41 | g_engine\[1\].u_engine/d_chosen\[82\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 6618 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10254 hold buffers.

The clock arrival report on C10's database (placement parasitics) against
R5's final database (extracted):

.. table:: Register latency at SS, C10 against R5 (ps)

   ========================  ================  ================  ==============
   Registers                 R5 min to max     C10 min to max    Spread R5, C10
   ========================  ================  ================  ==============
   engine 0, free            519.2 to 565.0    462.7 to 494.6    45.7, 31.9
   engine 1, free            516.2 to 580.8    462.5 to 494.8    64.7, 32.3
   engine 0, gated           471.1 to 572.9    451.2 to 503.4    101.8, 52.1
   engine 1, gated           527.0 to 590.1    448.1 to 504.7    63.1, 56.6
   network, gated            513.6 to 574.8    466.6 to 489.8    61.2, 23.1
   operand tables, gated     488.7 to 559.4    466.9 to 499.7    70.8, 32.8
   lane 3, gated             480.9 to 550.6    450.9 to 493.3    69.7, 42.4
   coefficient input, gated  505.1 to 564.2    465.5 to 609.5    59.1, 143.9
   ========================  ================  ================  ==============

Against the targets of the specification (section 4.1), C10 misses 5 of 38
at SS and 10 of 38 at FF. Insertion is 478.4 ps at SS and 288.7 ps at FF,
and every engine, lane, network and table spread is within 60 ps at SS.

- The coefficient input's write gate clocks 156 registers, 7 of which
  (``start_qp``) sit beside the operand tables 265 um from the others. Its
  branch is 71 ps late and its enable was the worst setup endpoint before
  repair. R5's tree builder had cloned this gate for the same reason. The
  spread of ``u_coef_in`` (144 ps) and its pairs with the lanes (-20 to
  -26 ps) come from it.
- The output's entry gates reach 541 ps (``u_out`` spread 76 ps), and the
  pair settle to output reads +39 ps at FF.
- At FF engine 1 (51 ps) and lane 3 (56 ps) exceed 40 ps: the balance is
  made at SS only.

Hold repair inserted 10,254 buffers against R5's 7,102, with the margin
raised from 10 to 15 ps. Clock-pin slew at TT has not been measured on C10.
