=====================================================
Trial T1: leaf buffers of their own for the slow pins
=====================================================

T1 is the fourth attempt at the clock-pin slew that sign-off holds to 60 ps
at TT, the one check that stayed open in run R12 (``route_r12.rst``). It
ran the global route stage of the flow with ``RDOQ_CLOCK_SPLIT = 1`` on
R12's tree-stage database (``4_cts.odb`` of the flow of commit ``db317bf``)
in a trial folder, 8 threads, on 2026-12-23. It was judged at global route
and not routed. Timing figures through an SRAM rest on the typical-only
views and are estimates.

1. The six pins of R12
======================

``flow/clock_slew_tt_probe.tcl`` read R12's final database with the kit's
TT libraries and sign-off's TT extraction (``parasitics/TT.spef`` of R12's
sign-off run). It counts register and SRAM clock pins, 20,833 against
sign-off's 20,536 register pins, and found the same worst pin and the same
six register pins as sign-off, plus ``u_rate1``'s own clock pin:

.. code-block:: text

   Probe: 20833 clock pins, 7 over 60 ps at TT
   Probe:   77.2 ps u_coef_in/start_qp[0]$_DFFE_PP_/CLK, leaf clknet_4_6__leaf_u_coef_in/write_clk driven by clkbuf_4_6__f_u_coef_in/write_clk 95.3 um away, 8 pins
   Probe:   68.6 ps u_out/lvl_data[38]$_DFFE_PP_/CLK, leaf clknet_leaf_3_clk_tap_10_north_net driven by clkbuf_leaf_3_clk_tap_10_north_net 9.1 um away, 22 pins
   Probe:   67.6 ps u_rate1/u_ram/clk, leaf clknet_leaf_3_clk_tap_10_north_net driven by clkbuf_leaf_3_clk_tap_10_north_net 26.1 um away, 22 pins
   Probe:   63.4 ps u_out/lvl_data[88]$_DFFE_PP_/CLK, leaf clknet_leaf_3_clk_tap_10_north_net driven by clkbuf_leaf_3_clk_tap_10_north_net 7.4 um away, 22 pins
   Probe:   63.4 ps u_out/lvl_data[87]$_DFFE_PP_/CLK, leaf clknet_leaf_3_clk_tap_10_north_net driven by clkbuf_leaf_3_clk_tap_10_north_net 7.7 um away, 22 pins
   Probe:   61.4 ps u_coef_in/start_qp[5]$_DFFE_PP_/CLK, leaf clknet_4_7__leaf_u_coef_in/write_clk driven by clkbuf_4_7__f_u_coef_in/write_clk 84.8 um away, 9 pins
   Probe:   60.9 ps u_out/lvl_data[74]$_DFFE_PP_/CLK, leaf clknet_leaf_3_clk_tap_10_north_net driven by clkbuf_leaf_3_clk_tap_10_north_net 10.7 um away, 22 pins

The six pins lie on three leaves of two kinds:

- ``clknet_leaf_3_clk_tap_10_north_net`` drives 20 registers within 11 um
  of its BUFx12 and ``u_rate1``'s clock pin. The tree stage joins each SRAM
  clock pin to the leaf of its nearest register (``flow/cts.tcl``). The
  SRAM pin is 25 fF (``fakeram7_64x256``), some forty register clock pins,
  so the whole leaf switches slowly, and its pins 7 to 11 um from the
  buffer read 60.9 to 68.6 ps. The leaf that drives ``u_bank_a0`` has the
  same shape and its worst register read 59.7 ps.
- ``clknet_4_6__leaf`` and ``clknet_4_7__leaf`` of the coefficient input's
  write gate each drive six ``bank_write_data`` registers beside their
  buffer and one or two ``start_qp`` registers, which sit beside their
  ports 67 to 95 um away. Their slew is the wire's.

Neither is a drive problem, which is why the third attempt, threshold-
voltage swaps of the leaf buffers, left the worst pin at 76.0 ps
(``route_r9.rst``, section on R9f).

2. The change
=============

``flow/clock_split.tcl``, run at the start of the global route stage
(``flow/grt_build.tcl``) when ``RDOQ_CLOCK_SPLIT`` is 1, gives each SRAM
clock pin on a leaf with other loads, and each group of registers farther
than ``RDOQ_CLOCK_SPLIT_REACH`` (60 um) from their leaf buffer, a buffer of
their own: the leaf buffer's cell, driven by the leaf buffer's input net
(a sibling, so no level is added), placed at the pins' centre and
legalized. The split runs before global route, so the new leaves are routed
with the rest and the stage's setup and hold repair see their arrivals. On
R12's tree it added nine buffers:

.. code-block:: text

   Clock split: clkbuf_split_5 drives 1 SRAM clock pin of clknet_leaf_3_clk_tap_10_north_net, placed at (348.1, 103.5) um, 26.1 um from clkbuf_leaf_3_clk_tap_10_north_net
   Clock split: clkbuf_split_7 drives 2 registers far from the buffer of clknet_4_7__leaf_u_coef_in\/write_clk, placed at (174.5, 3.1) um, 76.1 um from clkbuf_4_7__f_u_coef_in\/write_clk
   Clock split: clkbuf_split_8 drives 1 registers far from the buffer of clknet_4_6__leaf_u_coef_in\/write_clk, placed at (167.2, 3.4) um, 95.3 um from clkbuf_4_6__f_u_coef_in\/write_clk
   Clock split: 9 leaf buffers added, 26 clock nets changed

(the other six lines are the other six SRAMs, 11.0 to 18.9 um from their
leaf buffers). A first version ran the split after the first global route,
inside an incremental global route of its own; the repair that followed
stopped with ``EST-0104`` (inconsistent parasitics state), so the split
moved ahead of global route.

3. Result at global route
=========================

Clock-pin slews at SS on the stage's global-route parasitics, from
``flow/clock_slew_probe.tcl`` on each stage's ``5_1_grt.odb`` (SS reads
above TT: R12's ECO counted 15 pins over 64 ps at SS on the flow's
extraction of the routed database where sign-off counted 6 over 60 ps at
TT):

.. table:: Register and SRAM clock pins at SS, global-route parasitics

   ==============  ======  ======  ======  ======  ==================================
   Database        > 60    > 64    > 70    > 80    Worst
   ==============  ======  ======  ======  ======  ==================================
   R12             77      27      19      9       111.9 ps, ``start_qp[0]``
   T1              20      12      4       0       71.3 ps, engine 1 ``table_rdata[160]``
   ==============  ======  ======  ======  ======  ==================================

The twelve pins left over 64 ps in T1 are ``table_rdata`` registers of the
engines, 40 to 52 um from their leaf buffers. On R12's final database with
sign-off's TT extraction the TT probe (``PROBE_LIMIT=40``) read 40.6 to
46.6 ps for those of engine 1 and under 40 ps for the two of engine 0.

The stage's own figures after its repair (``logs/5_1_grt.log``):

.. table:: Global route stage, R12 and T1

   ==========================  ==========  ==========
   Figure                      R12         T1
   ==========================  ==========  ==========
   Overflow                    0           0
   Setup repair start (ps)     -126.1      -199.9
   WNS at SS (ps)              -26.8       -34.8
   TNS at SS (ps)              -939.7      -722.0
   Hold (ps)                   +14.6       +14.2
   Hold buffers                507         488
   Buffers of the slew repair  62          91
   Cells                       153,243     153,273
   SLVT share                  16.9%       17.1%
   ==========================  ==========  ==========

The worst path is the same in both, engine 0 ``g_state[3].lower`` to
``d_chosen[33]``, on the same clock buffers. Its data path is 12.6 ps
slower in T1 (938.5 against 925.8 ps): the repair took another course from
its changed start. The moved registers are not on it.

4. Decision
===========

T1 removes the cause of the six pins, but its setup at global route, 34.8
ps short, lies beyond the 30 ps within which a global route is taken to
detailed routing. R12's route went from -26.8 ps at global route to
-27.7 ps routed, and its ECO saturated at -4.3 ps before the clock-leaf
swaps of its skew step closed it (``route_r12.rst``), so 8 ps more is not
expected to close. T1 was not routed, and ``RDOQ_CLOCK_SPLIT`` is 0 in the
committed flow, which is the flow of R12 and of the release run.

The clock-pin slew stays pending after four attempts (``signoff/pending``).
What limits it: every change that takes the slow pins' load or wire away
makes their leaves earlier (``u_out/lvl_data[38]`` by 14.6 ps at SS in a
first trial that split R12's global-routed database in place, whose script
was not kept), and the stage's repair,
which closed R12 to -26.8 ps, then ends further from closure. A fifth
attempt would split only these leaves after the route, in the ECO, with an
incremental detailed route; on this machine that costs about an hour of
the router at its full memory, which was not tried.

5. Not run or not checked
=========================

- T1 was not routed, extracted or signed off; its slews are global-route
  estimates at SS, not sign-off's TT figures.
- The split's effect on the tree targets (``make clock-arrival-report``) and
  on the port-register skew was not measured.
- The probes are trial scripts, seen to fail on a database without a
  global route (``FLW-0951``) and on a missing file; they are not checks.
