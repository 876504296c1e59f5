=====================================
RDOQ quantizer: integration notes
=====================================

1. Placement in the encoder
===========================

The block is a 5:1 strip between the forward transform, which abuts its
south edge, and the entropy coder, which abuts its north edge. The chip
carries two copies, one per encoder pipeline. Each copy is the same GDS and
LEF, and is placed in R0 or MX only, so that the coefficient port stays on the
transform's side.

.. table:: Pin sides

   ==========================================  ==========  ===========================
   Interface                                   Edge        Neighbour
   ==========================================  ==========  ===========================
   ``coef_*``, ``tu_*``, ``clk``, ``rst_n``    South       Forward transform
   ``lvl_*``, ``snap_*``                       North       Entropy coder
   ``reg_*``, ``cfg_clk``, ``cfg_rst_n``       West        Configuration bus
   ``scan_in``, ``scan_en``, ``test_mode``     West        Test controller
   ``scan_out``                                East        Test controller
   ==========================================  ==========  ===========================

2. Clocks and resets
====================

``clk`` (1.0 GHz) and ``cfg_clk`` (250 MHz) are asynchronous. The port
budgets of the interface count from the mean clock arrival at the block's
registers, so the top balances its own registers to that arrival. Both resets
may be asserted and released at any time, and each resets its own domain only
(interface section 6). The reset pins feed only two-flop synchronizers.

3. Host programming
===================

After power-up the host loads SCALE and DEQUANT for every QP it uses and the
rate table of the slice, and the entropy coder writes every snapshot word
that a TU will name. Tables keep their contents over both resets. Once per
slice the host reloads the rate tables with RATE_LOAD = 1, one RATE_COMMIT per
changed word, and RATE_LOAD = 0. During the load the coefficient input is
closed at a TU boundary, so the transform must tolerate a pause of one TU's
drain plus the commits.

4. Entropy coder
================

The entropy coder receives levels in reverse scan order, two beats per
group. It must treat a group as coded only when its own flag is set, the TU
is coded and the group lies at or before the group of ``lvl_last_pos``, and it
must discard every other level. It writes each snapshot word as 32 two-bit
starting states, one per kind of group (block specification, section 2.7).

5. Power
========

The block's supply pins are its M7 straps. The top's M8 straps land on them,
and the drops of the block and the top add. The requirements allow 3% per
rail in all. The block is held to 1.5% from its M7 pins, with the macro
powers of the requirements, and the top keeps its own path from the bumps to
the M7 pins within the other 1.5%.

The block's M7 straps run north to south, one VDD and one VSS strap in every
10.8 um, 0.544 um wide. The top must run its M8 straps east to west across
the block at the pitch below, measured from the die's south edge, and join
them to every M7 strap of the same net that they cross.

.. list-table:: Top-level M8 straps over the block
   :header-rows: 1

   * - Net
     - First strap (um)
     - Pitch (um)
   * - VDD
     - 5.4
     - 21.6
   * - VSS
     - 16.2
     - 21.6

Sign-off feeds the block's drop analysis at these crossings, one feed point
at each (``signoff/rdoq.sources.toml``, written by
``scripts/feed_points.py`` from the floorplan database).
