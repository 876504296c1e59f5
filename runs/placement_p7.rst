==============================================================
P6 and P7: centre clock pin, scan flop sizes, grid, scan ports
==============================================================

P6 and P7 place the frozen netlist (synthesis S4, unchanged) with these
changes against R5's placement P3.

- The ``clk`` pin is fixed at the middle of the south edge (x = 258.012 um
  on an M5 track). The placer had put it at x = 166 um, at the west end of
  the south region.
- Repair may size scan flops (SDFHx2 to SDFHx4). The flow's don't-use list
  names SDF* for synthesis, which had also kept every one of the 20,532 scan
  flops at SDFHx1. R5's worst path launched from an SDFHx1 with 135 ps of
  clock-to-output into 12.8 fF.
- Every scan port gets a BUFx2 at its pin when the chains are stitched, and
  a scan enable leaf drives at most 64 flops (R5: 10 ports without a buffer,
  leaves of up to 185 pins, 692 of the 711 slew misses).
- P7 only: the grid of ``flow/pdn.tcl`` takes M7 straps every 5.4 um (10.8
  before) and M5 straps of 0.216 um every 2.7 um over the SRAMs (0.12 um every
  5.4 um). On a copy of R5's final database with the grid rebuilt, sign-off's
  drop analysis read 0.96% on VSS and 0.76% on VDD, against R5's 2.54% and
  2.20% (worst at bank ``u_bank_b1``). The feed points follow the straps: 475
  per rail, against 240.

1. Timing-driven placement without its kept repairs
====================================================

R5 kept 10,067 buffers from the placer's timing-driven repairs
(``runs/r5_causes.rst``). A first P7 set ``GPL_KEEP_OVERFLOW = 0``, which
makes those repairs virtual. The placement repair then inserted 6,684
buffers for slew and wire length, and setup opened at -1,842.8 ps with 4,761
failing endpoints, against -120.4 ps and 342 endpoints in P6:

.. code-block:: text

   [INFO RSZ-0038] Inserted 6684 buffers in 1738 nets.
   [INFO RSZ-0094] Found 4761 endpoints with setup violations.
          0* | ... | -1842.759 |  -105983.4 | -3349345.0 |   4761 | g_engine\[1\].u_engine/s_sum\[27\]$_DFFE_PP_/D

The run was stopped there and the setting removed. The kept buffers sit on
the design's wide select and operand trees (``u_out/advance_settle`` alone
reaches 8,625 pins over 454 um), which the placer's gain-based buffering
builds for timing and the slew repair does not. Fewer of them needs fewer
wide selects in the RTL, which is frozen.

2. Figures
==========

.. table:: Placement at SS on ideal clocks, after repair

   ====  =============  ============  ========  ===========  ===========
   Run   Setup WNS      Setup TNS     Failing   Hold FF      Utilization
   ====  =============  ============  ========  ===========  ===========
   P3    -30.8 ps       -0.32 ns      25        -9.3 ps      46.4%
   P6    -15.0 ps       -0.04 ns      12        -8.6 ps      not read
   P7    -20.9 ps       -0.11 ns      13        -8.1 ps      46.55%
   ====  =============  ============  ========  ===========  ===========

P7 has 139,783 cells with taps after placement. The flow's CI checks
(unconstrained endpoints, constraints that match nothing, macros, supplies,
floorplan and scan targets) and ``signoff run --early`` pass on P7's global
placement.
