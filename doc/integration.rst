=====================================
RDOQ quantizer: integration notes
=====================================

1. Block in the encoder
=======================

``rdoq`` is one flat hard block, a 5:1 strip of 516.024 um by 104.760 um
that sits between the forward transform, which abuts its south edge, and
the entropy coder, which abuts its north edge. The chip carries two copies,
one per encoder pipeline, from the same GDS and LEF. A copy is placed in R0
or MY, so that the coefficient port stays on the transform's side. MY swaps
the west and east edges, so the register port and the scan inputs then face
east.

The block's signal wires lie on M1 to M7, and its supply pins are its M7
straps. M8 and M9 carry no shape of the block and are left to the top for
its power grid. The top must not place wires on M7 or below over the block.

The block is signed off (SIGNOFF PASS) on run R16, the layout of the RTL
of commit ``f492f73``, in which a port opens only after the logic behind it
has left its reset (section 5). In sign-off R16 meets setup at every corner
in both modes (worst +2.3 ps at SS), hold at every corner (worst +3.9 ps at
FF), every port register within 39.2 ps of the mean clock arrival, every
register clock pin within 60 ps of slew at TT, LVS, DRC, routing and IR
drop (``runs/route_r16.rst``). The tables below come from R16 unless
another run is named.

2. Pins
=======

Every signal pin is a 0.024 um by 0.084 um bar at the die edge, on M5 on the
long edges and on M4 on the short edges. The spans below are those of run
P7, measured from the die's south-west corner. The floorplan fixes ``clk`` at
the middle of the south edge, and the placement stage keeps each other group
within its edge's region.

.. table:: Pin groups (run P7)

   ==================================================================  =====  =====  ======================  =================
   Pins                                                                Edge   Layer  Span (um)               Neighbour
   ==================================================================  =====  =====  ======================  =================
   ``clk``                                                             South  M5     x = 258.012             Forward transform
   ``tu_qp``                                                           South  M5     x = 165.516 to 166.092  Forward transform
   ``coef_*``, ``tu_size``, ``tu_chroma``, ``tu_snapshot``, ``rst_n``  South  M5     x = 336.204 to 350.412  Forward transform
   ``lvl_*``                                                           North  M5     x = 295.596 to 309.324  Entropy coder
   ``snap_*``                                                          North  M5     x = 402.060 to 409.068  Entropy coder
   ``reg_*``, ``cfg_clk``, ``cfg_rst_n``, ``test_mode``                West   M4     y = 74.988 to 90.828    Configuration bus
   ``scan_in``, ``scan_en``                                            West   M4     y = 102.060 to 103.596  Test controller
   ``scan_out``                                                        East   M4     y = 57.324 to 98.124    Test controller
   ==================================================================  =====  =====  ======================  =================

3. Port budgets
===============

Each budget is the share of the clock period that the top takes outside the
block, counted from the mean clock arrival at the block's registers (section
4). An input budget is the latest arrival of the input at the pin after that
edge, and an output budget is the time that the top needs after the pin
before its next edge. The block's side is timed with a
``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output. The
minimum delay is 0 ps on every port, so an input may change at the edge but
not before it, and an output does not change before the edge. The budgets
are listed below.

.. table:: Port budgets, functional mode

   =====================================  ========  ===========  ============
   Ports                                  Clock     Input (ps)   Output (ps)
   =====================================  ========  ===========  ============
   ``coef_*``, ``tu_*``                   clk       400          500
   ``snap_*``                             clk       450          500
   ``lvl_*``                              clk       450          450
   ``scan_in[0:14]``, ``scan_out[0:14]``  clk       400          450
   ``scan_en``, ``test_mode``             clk       400
   ``reg_*``                              cfg_clk   1,800        1,800
   ``scan_in[15]``, ``scan_out[15]``      cfg_clk   400          450
   =====================================  ========  ===========  ============

In scan shift both clock ports carry the 100 MHz shift clock, and every
port has a budget of 3.0 ns. The reset pins are asynchronous and have no
budget (section 5).

4. Clocks
=========

``clk`` (1.0 GHz) and ``cfg_clk`` (250 MHz) are asynchronous. They cross
only inside the block, through its register handshake, so the top needs no
relation between them. The block's own tree takes each clock from its pin to
the registers. The top balances its registers at the block's ports to the
block's mean arrival, that is, it treats each clock pin as a sink with the
latency below. The hand-off timing models include this latency in their
arcs.

The figures below come from run R16 with the flow's extraction of the final
database (``make port-clock-report``). The port registers' spread is the
range of their arrival around the mean of all flops, on the functional
ports and with the scan ports added.

.. table:: Clock latency at the pins (run R16)

   ========  ======  =================  ======================  ======================
   Clock     Corner  Mean arrival (ps)  Port registers (ps)     With scan ports (ps)
   ========  ======  =================  ======================  ======================
   clk       SS      450.1              -6.3 to +39.2           -19.1 to +39.2
   clk       FF      270.0              -4.2 to +34.2           -14.7 to +34.2
   cfg_clk   SS      135.8              -5.2 to +3.4            -5.2 to +3.4
   cfg_clk   FF      75.7               -3.5 to +2.5            -3.5 to +2.5
   ========  ======  =================  ======================  ======================

The latest port registers are the seven ``start_qp`` registers of
``u_coef_in`` (``tu_qp``), whose clock comes from one leaf of the write
clock's gate; sign-off reads them 39.2 ps after the mean at SS.

Every port path reaches flops only, and no SRAM, so none of these figures
rests on an SRAM view.

5. Resets
=========

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration
domain. Both are active low, and the top may assert and release either with
no relation to any clock. Each pin must be held low for at least one period
of its clock plus the synchronizer's setup and hold time, so that a rising
edge samples it. A shorter pulse may be missed, and a pulse that one edge
samples resets the domain for one cycle. Each pin feeds only a two-flop
synchronizer without an asynchronous clear, whose output passes a two-level
registered tree before it acts. The ports close at the fourth rising edge of
the domain's clock after the pin falls, and the logic behind them leaves its
reset at the fourth edge after the pin rises. The ports open one edge later,
at the fifth, where the reset ends. The first cycle after a reset ends is an
ordinary cycle. What each reset does on its own is
given below (block specification, section 4, and interface, section 6).

.. table:: Effect of each reset alone

   ======================  ============================================================
   Reset                   Effect
   ======================  ============================================================
   Core (``rst_n``)        Every TU in the block is dropped, including beats not yet
                           taken at the output. ``coef_ready``, ``snap_ready`` and
                           ``lvl_valid`` are low for the whole reset. RATE_LOAD is
                           cleared. A register access that reaches the core during the
                           reset waits, and is performed and acknowledged once after
                           it. The next coefficient beat must be the first beat of a
                           TU.
   Config (``cfg_rst_n``)  ``reg_ack`` is low for the whole reset. An access cut by the
                           reset may or may not have taken effect and is never
                           acknowledged. Core traffic goes on unchanged.
   ======================  ============================================================

Neither reset clears the operand tables, the rate tables or the snapshot
bank. Their contents are unknown after power-up, so the host must load them
before the first TU (section 7).

6. Power
========

The block's supply pins are its M7 straps, which run north to south, one
VDD and one VSS strap in every 5.4 um, 0.544 um wide. The top must run its
M8 straps east to west across the block at the pitch below, measured from
the die's south edge, and join each of them to every M7 strap of the same
net that it crosses.

.. table:: Top-level M8 straps over the block

   ======  ================  ==========
   Net     First strap (um)  Pitch (um)
   ======  ================  ==========
   VDD     5.4               21.6
   VSS     16.2              21.6
   ======  ================  ==========

Each crossing is a feed point of the block's drop analysis. The 95 M7 straps
of each net meet five M8 straps of that net, which gives 475 feed points per
net and 950 in all (``signoff/rdoq.sources.toml``, written by
``scripts/feed_points.py`` from the floorplan database).

The static drop of the block and that of the top add, and 3% per rail is
allowed in all (block specification, section 5). The block is held to 1.5%
from its M7 pins. Its drop analysis takes each SRAM's power from its
Liberty view and adds 2.0 mW per coefficient bank, 2.5 mW for the snapshot
bank and 1.5 mW per rate table (4.84 mW in all per coefficient bank). The
top keeps its own path, from the bumps through its M9 and M8 to the block's
M7 pins, within the other 1.5%. In runs R9e, R12 and R16,
sign-off's analysis read 0.95% (6.64 mV) on VSS and 0.75% (5.25 mV) on VDD,
worst at the coefficient bank ``u_bank_b0``. The SRAM part of that drop
rests on the given macro powers, not on a model of the macros, and is an estimate.

7. Host programming
===================

After power-up the host loads SCALE and DEQUANT for every QP that it uses
and the rate table of the slice, and the entropy coder writes every snapshot
word that a TU will name. Once per slice the host reloads the rate tables
with RATE_LOAD = 1, one RATE_COMMIT per changed word, and RATE_LOAD = 0.
During the load the coefficient input is closed at a TU boundary, so the
transform must tolerate a pause of one TU's drain plus the commits.

8. Entropy coder
================

The entropy coder receives levels in reverse scan order, two beats per
group. It must treat a group as coded only when its own flag is set, the TU
is coded and the group lies at or before the group of ``lvl_last_pos``, and
it must discard every other level. It writes each snapshot word as 32
two-bit starting states, one per kind of group (block specification,
section 2.7).

9. Network register stages
==========================

The network carries lane results in two register stages: the result
register of each lane (``g_lane[i].u_lane/result``) and the four thread
buffers at the center (``u_network/g_buffer[b]``). ``make network-report``
gives, for each stage, the longest routed net into and out of its registers
and the worst setup and hold slack through them at SS and FF. The nets are
those of the registers' D and Q pins, and the slack of the input side covers
the D, SI and SE pins. A register stage added to the
network later, as a generate block of ``u_network``, is found and reported
without a change to the script.

Each corner is timed in an OpenROAD session of its own, which loads only
that corner's Liberty, with the functional constraints and sign-off's
extraction of the same corner (``build/signoff/rdoq/parasitics/SS.spef`` and
``FF.spef``). The make variables ``ODB``, ``NETWORK_SPEF_SS`` and
``NETWORK_SPEF_FF`` select another database and its extraction. The report
fails when a SPEF is not given or not found, when the database has no
routing, when a stage matches no register, when a stage's net carries no
extracted parasitics, and when a stage or a section of the figures is
missing at either corner. ``make network-report-fails`` shows each of these
failures.

The table below is run R16, timed with the extraction of R16's sign-off
run (``runs/route_r16.rst``). Lengths are in um and slack in ps, the worse
of each stage's input and output side.

.. table:: Network stages (run R16)

   ===============  =========  =======  ========  ========  =======  ========  =======
   Stage            Registers  In (um)  Out (um)  Setup SS  Hold SS  Setup FF  Hold FF
   ===============  =========  =======  ========  ========  =======  ========  =======
   lane 0 result    84         123.4    92.6      26.8      31.7     432.7     6.8
   lane 1 result    84         77.1     64.1      9.7       28.7     387.4     10.8
   lane 2 result    84         32.8     97.0      10.3      40.0     424.8     6.5
   lane 3 result    84         133.2    102.4     3.2       32.4     431.5     7.7
   thread buffer 0  1354       148.8    52.9      165.0     39.4     557.2     6.8
   thread buffer 1  1354       147.4    38.6      193.1     34.8     570.2     12.8
   thread buffer 2  1354       148.8    66.6      195.9     39.7     570.6     10.2
   thread buffer 3  1354       147.4    43.0      192.7     28.1     568.9     11.4
   ===============  =========  =======  ========  ========  =======  ========  =======

Every stage meets setup and hold at both corners. The worst stage is lane
3's result register, with 3.2 ps of setup at SS, the path into
``result[60]``, which was not read one by one; lane 3's gated registers
are clocked later than the other lanes' in R16 (``runs/route_r16.rst``,
section 4.2). The transport from the lane results to the thread buffers
keeps at least 165 ps at SS over nets of up to 148.8 um. In R12's layout
the worst stage had 14.4 ps (``runs/route_r12.rst``).

10. Hand-off views
==================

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
functional constraints without ``set_driving_cell``, so that the top times
its own drivers against them. ``scan_en`` and ``test_mode`` are held at 0 in
the functional mode, so the models have no arcs on them.

The block is one flat level with no hardened partition inside it, so the
models are checked against the block's own timing only. The top's flat
timing across its own hierarchy is the top's task.

The views of run R16 were built this way and loaded under a small top
(``tests/cases/rdoq_top.v``), with the LEF and Liberty read by OpenROAD
together with the kit's and the netlist linked against them. Every pin of
the abstract has its arc in both models, and the top's paths through the
ports ``coef_valid``, ``lvl_valid``, ``reg_req`` and ``reg_ack`` met setup
and hold at both corners (``runs/route_r16.rst``, section 6). The least is
4.9 ps of hold through ``lvl_valid`` at FF, where the test clocks the top's
register at the model's largest clock latency, 331.3 ps, not at the
block's mean of 270.0 ps; a top register clocked at the mean arrival of
section 4 gains those 61.3 ps by the same arithmetic (not run). The views of R9e and R12 gave 24.9 ps on
the same test (``runs/handoff_r9e.rst``, section 4).

The kit's extraction rules hold a single corner, so the two SPEF files carry
the same extraction. The constraints are read on the final database and
written out again with ``write_sdc``. Each port delay then names the
register that stands nearest the layout's mean clock arrival as its
reference pin, and the top needs no helper script to read them.

11. Estimates
=============

The SRAMs have typical views only, which both corners take with a derate of
10%. The following figures pass through an SRAM or its power and are
therefore estimates:

* any arc of the hand-off timing models whose path passes through an SRAM,
* the block's slack on paths into and out of the coefficient banks, the
  rate tables and the snapshot bank,
* the SRAM part of the static drop (section 6).

The port paths behind the figures of section 4 reach flops only. The worst
network paths named in section 9 were read from their timing reports and
start and end at flops. The other network paths were not read one by one.
