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

6. Hand-off views
=================

The views for the top are written by ``make handoff`` from the final
database of the flow (``6_final.odb`` with its extraction, netlist and GDS)
into ``build/handoff``. The files are listed below.

.. table:: Hand-off views

   ======================================  ============================================================
   File                                    Content
   ======================================  ============================================================
   ``rdoq.gds``                            Layout as streamed by the flow
   ``rdoq.lef``                            Abstract (``write_abstract_lef -bloat_occupied_layers``)
   ``rdoq.v``                              Final netlist, without physical-only cells
   ``rdoq_slow.lib``, ``rdoq_fast.lib``    Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 25 C)
   ``rdoq_slow.spef``, ``rdoq_fast.spef``  Parasitics of the final extraction
   ``rdoq_func.sdc``, ``rdoq_shift.sdc``   Constraints of the two modes, written from the layout
   ======================================  ============================================================

Each timing model is written in an OpenROAD session that loads the Liberty of
its own corner only, because with both corners loaded the fast model takes
the slow clock-to-output delays. The models are written from a copy of the
functional constraints without ``set_driving_cell``, made at run time, so
that the top times its own drivers against them. Clocks are propagated
through the built tree, so the models' clock-to-output and setup arcs include
the block's insertion delay. ``scan_en`` and ``test_mode`` are held at 0 in
the functional mode, so the models have no arcs on them.

The block is one flat level, with no hardened partition inside it, so
there is no hierarchy whose flat timing could differ from its views: the
models are checked against the block's own timing only. The top's flat
timing across its own hierarchy is the top's task.

The kit's extraction rules hold a single corner, so the two SPEF files carry
the same extraction. The constraints are read on the final database and
written out again with ``write_sdc``. Each port delay then names the
register that stands nearest the layout's mean clock arrival as its
reference pin, and the top needs no helper script to read them.

The SRAMs have typical views only, which both models use with a derate of
10%. Every figure of a model that passes through an SRAM is therefore an
estimate.

7. Network register stages
==========================

The network carries lane results in two register stages: the result register
of each lane (``g_lane[i].u_lane/result``) and the four thread buffers at the
center (``u_network/g_buffer[b]``, slots and group fields).
``make network-report`` gives, for each stage, the longest net into and out of
its registers and the worst setup and hold slack through them at SS and FF.
Each corner is timed in its own session with the functional constraints. The
database, SPEF and SDC are the make variables ``ODB``, ``SPEF`` and ``SDC``,
by default the final database, its extraction and the functional SDC. Net
lengths are routed lengths, and the report fails on a database without
routing, on a stage that matches no register, and on a slack that cannot be
read. With ``SPEF`` empty the parasitics are estimated, and
``LENGTH=placement`` takes half-perimeter lengths on a database that is not
yet routed.

The table below comes from the clock-tree database (``4_cts.odb``) of the
flow at commit ``bce5e18``, with placement parasitics (clock wires on M5),
propagated clocks and half-perimeter lengths, since that run had not yet
routed. Slack is in ps and lengths in um. Routed lengths and extracted slack
replace these figures once the final database exists.

.. table:: Network stages after the clock tree (estimates)

   ===============  =========  =======  ========  ========  =======  ========  =======
   Stage            Registers  In (um)  Out (um)  Setup SS  Hold SS  Setup FF  Hold FF
   ===============  =========  =======  ========  ========  =======  ========  =======
   lane 0 result    84         11.5     63.5      42.9      32.1     454.0     12.0
   lane 1 result    84         25.2     75.4      -18.3     27.2     427.7     10.1
   lane 2 result    84         22.4     84.8      -40.7     36.9     399.7     10.2
   lane 3 result    84         93.3     99.8      -27.6     35.4     402.7     10.3
   thread buffer 0  1354       142.8    48.1      199.6     21.7     565.9     10.0
   thread buffer 1  1354       142.8    42.8      149.0     25.8     541.5     10.1
   thread buffer 2  1354       142.8    46.9      184.2     30.5     565.5     10.1
   thread buffer 3  1354       142.8    98.4      120.4     22.2     535.1     10.0
   ===============  =========  =======  ========  ========  =======  ========  =======

The lane result registers drive the long wires from a lane to the center. The
longest net into the thread buffers (142.8 um) is a buffered copy of one lane
result bit (``lane_result[179]``), which four slots of every buffer take.
Setup at SS misses by up to 40.7 ps at the lane result registers of lanes 1
to 3, on their input side (the squarers). The transport from the lane result
registers to the thread buffers keeps at least 447 ps of setup slack at SS.

8. Clock arrival at port registers
==================================

``make port-clock-report`` lists, for each port group and direction, the
registers that the ports' paths reach, with their clock insertion delay and
its offset from the mean arrival of that clock at all of its flops. The mean
is the one that the port budgets count from (section 2). Each corner is
timed in its own session. The report gives figures only, and fails when no
clock tree is built or a file is missing. The window that these offsets must
keep is judged by sign-off.

The tables below come from the same clock-tree database, with placement
parasitics. Times are in ps. Every port path reaches flops only, and no SRAM.

.. table:: Port registers at SS

   ===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
   Ports        Clock    Kind  Registers  Insertion min  Insertion max  Clock mean  Min - mean  Max - mean  Skew
   ===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
   coef input   clk      flop  183        610.2          633.4          611.9       -1.7        +21.5       21.5
   coef output  clk      flop  1          625.5          625.5          611.9       +13.6       +13.6       13.6
   tu input     clk      flop  32         610.4          633.4          611.9       -1.4        +21.5       21.5
   snap input   clk      flop  74         595.6          625.3          611.9       -16.3       +13.4       16.3
   snap output  clk      flop  1          625.3          625.3          611.9       +13.4       +13.4       13.4
   lvl input    clk      flop  151        598.0          605.3          611.9       -13.8       -6.5        13.8
   lvl output   clk      flop  143        598.0          605.3          611.9       -13.8       -6.5        13.8
   reg input    cfg_clk  flop  52         71.4           73.0           72.2        -0.8        +0.8        0.8
   reg output   cfg_clk  flop  33         71.7           72.7           72.2        -0.5        +0.6        0.6
   scan input   clk      flop  15         594.6          630.5          611.9       -17.3       +18.6       18.6
   scan input   cfg_clk  flop  1          72.7           72.7           72.2        +0.6        +0.6        0.6
   scan output  clk      flop  15         585.2          645.0          611.9       -26.7       +33.1       33.1
   scan output  cfg_clk  flop  1          71.8           71.8           72.2        -0.3        -0.3        0.3
   ===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====

.. table:: Port registers at FF

   ===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
   Ports        Clock    Kind  Registers  Insertion min  Insertion max  Clock mean  Min - mean  Max - mean  Skew
   ===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
   coef input   clk      flop  183        351.7          373.2          355.2       -3.5        +17.9       17.9
   coef output  clk      flop  1          369.2          369.2          355.2       +14.0       +14.0       14.0
   tu input     clk      flop  32         352.9          373.2          355.2       -2.3        +17.9       17.9
   snap input   clk      flop  74         343.1          361.6          355.2       -12.1       +6.4        12.1
   snap output  clk      flop  1          361.6          361.6          355.2       +6.4        +6.4        6.4
   lvl input    clk      flop  151        341.3          349.3          355.2       -13.9       -5.9        13.9
   lvl output   clk      flop  143        341.3          349.3          355.2       -13.9       -5.9        13.9
   reg input    cfg_clk  flop  52         40.3           41.6           41.0        -0.6        +0.6        0.6
   reg output   cfg_clk  flop  33         40.6           41.3           41.0        -0.3        +0.4        0.4
   scan input   clk      flop  15         346.4          368.8          355.2       -8.8        +13.5       13.5
   scan input   cfg_clk  flop  1          41.3           41.3           41.0        +0.4        +0.4        0.4
   scan output  clk      flop  15         341.3          385.1          355.2       -13.9       +29.9       29.9
   scan output  cfg_clk  flop  1          40.7           40.7           41.0        -0.3        -0.3        0.3
   ===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====

``make utilization-report`` gives the area of standard cells, taps, fill and
macros over the core, and refuses a database whose cells are not placed.
