=====================================================
R7: global route on the trunk, and what still misses
=====================================================

R7 is the global-route stage on C10's tree (``runs/clock_tree_c10.rst``) and
P7's placement (``runs/placement_p7.rst``), from the flow of commit 19940fd.
The stages ran from a copy of ``flow/`` of identical content, outside the
repository while other files were being edited. Their stamps were then
rewritten under the repository's paths, so that the committed flow finds
them current.

1. Figures
==========

Global route ended with no overflow, and the layer use is R5's within two
points on every layer. The repair on global-route parasitics took setup from
-150.9 ps (829 endpoints) to -56.7 ps (280 endpoints).

.. code-block:: text

   M2    601699   345963   57.50%   0 / 0 / 0
   M4   1159732   586250   50.55%   0 / 0 / 0
   M6   1010493   400581   39.64%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1370204 um
       0* | ... | -150.854 |  -18827.7 |  -28861.3 |    829 | u_coef_in/tu_count\[3\]$_SDFF_PP0_/D
    final | ... |  -56.747 |   -6677.2 |   -3704.4 |    280 | g_engine\[1\].u_engine/d_chosen\[82\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 1043 hold buffers.
   SLVT cells: 29450 of 154992 (19.0%), limit 34%
   [INFO ANT-0001] Found 0 pin violations.
   tns max -4301.8
   wns max -57.7
   worst slack min 13.4

.. table:: Global route, R7 against R5 (SS setup with scan enable and test mode at 0, FF hold)

   ===============================  ===========  ===========
   Figure                           R5           R7
   ===============================  ===========  ===========
   Setup WNS                        -162.8 ps    -57.7 ps
   Setup TNS                        -21.2 ns     -4.30 ns
   Hold, worst                      +10.0 ps     +13.4 ps
   Cells                            152,686      154,992
   Hold buffers, tree and route     7,712        11,297
   Wire length                      1.343 m      1.370 m
   M2 use                           57.5%        57.5%
   Overflow                         0            0
   ===============================  ===========  ===========

2. What still misses
====================

The worst path is engine 1's decision stage, from ``p_first`` to
``d_chosen[82]``, read at SS on R7's database with global-route
parasitics:

.. code-block:: text

   clk_tap_13_north (3 balance buffers ahead)      430.5
   g_engine[1].u_engine/p_first$_DFFE_PP_/CLK       537.6
   ... 35 cells, 3 of them buffers ...
   g_engine[1].u_engine/d_chosen[82]$_DFFE_PP_/D   1502.3   data arrival
   clk_tap_10_north (2 balance buffers ahead)     1379.0
   g_engine[1].u_engine/d_chosen[82]$_DFFE_PP_/CLK 1471.5
   clock reconvergence pessimism                    +20.7
   slack                                            -57.7

The logic from the launch flop's clock to the capture pin takes 965 ps, and
the period leaves 952 ps after the 30 ps uncertainty and the 17.6 ps setup
time. The path therefore misses by 13 ps on logic depth alone, and the skew
between the two taps of engine 1 adds 45 ps after pessimism removal. The
chain is the decision of two positions in series: the first position's
state choice selects the second position's rate entry, whose cost is then
added. Forming the second position's choice for all four incoming states in
parallel and selecting by the first position's state would take the rate
select and the addition off the chain, within the same cycle. That is an
RTL change after the freeze, to be made with this report as its reason,
and it has not been made.

The next paths are the coefficient input's: ``coef_first`` reaches
``u_coef_in/start_qp`` (-46 ps) through six hold buffers, and the write
gate that clocks ``start_qp`` is 71 ps late because its 156 registers lie in
two places 265 um apart. Engine 0's decision stage misses by up to 46 ps.

3. First pass of the router, as a probe
=======================================

The router's first pass ran on a copy of R7's database, outside the flow,
with the stage's settings of R5 (``DETAILED_ROUTE_END_ITERATION = 0``, no
antenna repair after it) on 10 threads. It left 33,044 violations against
R5's 34,763, in 50 minutes against 70, at a peak of 45.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33044.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    433      0    211      0    134      0     14      0
   EOL                  0   1252      0    164      0    169      0     13      0     15      0      2
   Metal Spacing       81    667      0   1656      0    786      0    118      0     64      0      6
   Recheck             37   6849      0   4232      0   1145      0    174      0     44      0      5
   Short                0   1903     64    445     25    714     24     86     12    233      3      2
   eolKeepOut           0   9651      0    644      0    800      0     60      0    101      0      6
   [INFO DRT-0267] cpu time = 07:56:12, elapsed time = 00:50:03, memory = 43503.45 (MB), peak = 45855.25 (MB)

M2 still holds 20,322 of them, with the end-of-line keep-outs (9,651) as
the largest class. The smaller scan enable leaves and the grid changed
little there: the keep-outs sit at the pins of the complex cells OA211x2,
AO221x1 and AO32x1, whose M1 input pins lie side by side
(``runs/drt_study.rst``), and those cells come from synthesis. Keeping them
out of the netlist needs a new synthesis and was not tried.

4. Not run
==========

Detailed routing of R7 has not been run in the flow, and no sign-off check
has run on R7. Hold at global route is +13.4 ps against a margin of 15 ps.
The tree targets and clock-pin slew at TT were not read on R7's parasitics.
R7's netlist is that of the RTL frozen at ``5c9b96d``; the decision-stage
change made after it (commit f61a98d) has not been through the flow.
