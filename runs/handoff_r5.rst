.. ==========================================================================
.. handoff_r5.rst : hand-off views of run R5 and their load test
.. ==========================================================================

=================================
Hand-off views from R5's database
=================================

``make handoff`` was run on run R5's final database to prove the target
with its new timing reports, abstract check and load test. R5 is not the
final database. Its detailed route ran the router's first pass only and left
2,624 shorts, and it misses setup by 122.8 ps at SS (``route_r5.rst``), so
these views serve the target and a first load at the top, not the chip.
Every figure below whose path passes through an SRAM, and every arc of the
timing models through an SRAM, rests on the typical-only SRAM views with a
10% derate and is an estimate.

Command
=======

The target read R5's files through its variables, with sign-off's
extraction as the parasitics of each corner, and wrote into a scratch
folder, so that nothing under ``build`` was touched. It ran on 3 threads in
30 minutes (eight OpenROAD sessions, one corner each)::

   make -f flow/reports.mk handoff ODB=$R5/6_final.odb NETLIST=$R5/6_final.v \
     GDS=$R5/6_final.gds SDC=constraints/rdoq_func.sdc \
     HANDOFF_SPEF_SS=$R5/signoff/parasitics/SS.spef \
     HANDOFF_SPEF_FF=$R5/signoff/parasitics/FF.spef \
     HANDOFF_DIR=/var/cache/rdoq/h7/handoff

R5's ``6_final.sdc`` was not given as ``SDC``. It is the flow's copy, which
leaves ``scan_en`` and ``test_mode`` free, and the timing step refuses it
(``FAIL scan_en is X in mode func with .../6_final.sdc, not 0``). The
functional views are written from ``constraints/rdoq_func.sdc`` as sign-off
reads it, with both pins held at 0.

Changes to the target
=====================

The target gained one timing report for each corner and mode, each corner
in an OpenROAD session of its own through ``scripts/load_corner.tcl``. A
report gives the worst five paths, setup and hold, of each clock group
(``clk``, ``cfg_clk`` and the bounded paths of ``set_max_delay``), then of
each port group (inputs by prefix ``coef_``, ``tu_``, ``lvl_``, ``snap_``,
``reg_`` and ``scan_``, paths to outputs, and register to register), and
last what stays in each clock group (the clock gate enables and the reset
pins). ``scripts/handoff_check.py`` fails on a missing or empty section, a
path of another group in a section, estimated parasitics or a missing
corner or mode, and writes the worst path of every section to
``rdoq_timing_summary.txt``. The SPEF of each corner now has its own
variable, and the two files are linked when they are equal.

The first run of the shift reports left every register behind a clock gate
untimed. OpenSTA passes no clock edge through an ``ICGx*`` cell whose SE is
held at 1, and ``test_mode`` holds it at 1 in shift. The shift sessions now
read run-time copies of the SEQ libraries without the 40 ``when``
conditions of the gates' arcs, and the target fails if a library has none to
remove. The table below gives the worst hold in shift before and after.

.. table:: Worst hold in shift mode, stock SEQ libraries against the copies

   ======  ==========================================  =========================================================
   Corner  Stock libraries                             Copies without the gates' conditions
   ======  ==========================================  =========================================================
   SS      +28.0 ps, ``u_coef_in/beat_count[3]``       +4.7 ps, ``u_out/entry_levels[117]``
   FF      +3.3 ps, ``u_bank_a1/u_ram`` (an SRAM)      -7.1 ps, ``u_network/g_buffer[2]...value[71]`` (SI)
   ======  ==========================================  =========================================================

Timing
======

The worst slack of each corner and mode, over all its clock groups, is
listed below beside R5's sign-off run (R5f), which read the same SPEF.

.. table:: Worst setup and hold of R5, hand-off reports against sign-off

   ======  =====  ===============  =============  ==============  ==============
   Corner  Mode   Setup (ps)       Hold (ps)      Sign-off setup  Sign-off hold
   ======  =====  ===============  =============  ==============  ==============
   SS      func   -122.8           +4.7           -122.8          +4.7
   FF      func   +176.3           -7.1           +149.6          -7.1
   SS      shift  +741.8           +4.7           +741.8          +4.7
   FF      shift  +878.2           -7.1           +878.2          -7.1
   ======  =====  ===============  =============  ==============  ==============

The worst setup at SS is ``g_engine[1].u_engine/d_chosen[33]``, and the
worst hold at FF the scan input of ``u_network`` thread buffer 2, as in
sign-off. In shift the worst setup is the bounded crossing into
``u_regs/reg_rdata[21]`` (1 ns). Among the port groups at SS, the
coefficient input misses setup by 52.0 ps (``coef_first`` into
``u_coef_in/bank_write_data[100]``) and lane 3's clock gate enable of stage 5
by 37.1 ps. The other input and output groups meet setup and hold at both
corners, the closest being +0.1 ps of hold from ``scan_in`` at FF.

The FF setup differs from sign-off at one endpoint. ``load_corner.tcl``
reads the SPEF with the divider ``/``, but the SPEF writes with ``|``, and
the flat name ``clone_1_u_coef_in/u_write_gate/u_icg`` then matches no
instance. That gate's output is left without parasitics and three of its
input nets in part (each report lists them under ``annotation``). Sign-off
puts the gate's enable at +149.6 ps at FF, while here it is not among the
five worst of ``from_coef`` (+206.6 to +217.9 ps). Reading the SPEF a third
time with ``|`` was tried in the hand-off script: it annotated the gate but
left about 1,000 other nets in part and moved the SS hold from +4.7 to
+6.8 ps, so it was taken out again.

Abstract
========

``write_abstract_lef -bloat_occupied_layers`` gives the abstract that the
target wrote before, and the new check passed on it:

.. code-block:: text

   abstract rdoq.lef: 516.024 by 104.76 um, signal pins 151 south, 218 north,
   99 west, 16 east; VDD 48 and VSS 48 M7 shapes; obstructions over M1 to M7

The check takes every signal pin to the edge and layer of the floorplan
(south and north on M5, west and east on M4), the supplies to M7 alone, a
whole-block obstruction on each of M1 to M7, and no shape on M8 or M9.
Nothing in the script needed fixing. The obstructions also cover the
implant layers (LVTN to SLVTP), which the top's router ignores.

Load test
=========

``tests/cases/rdoq_top.v`` is a hand-written top that instantiates rdoq
once, with two registers of the kit on ``coef_valid`` and ``lvl_valid`` on
``clk`` and two on ``reg_req`` and ``reg_ack`` on ``cfg_clk``. A fresh
session reads the kit's technology and cell LEFs, the block's LEF, the
kit's Liberty of one corner and the block's model of the same corner, links
the top and compares the abstract's pins with the model's. The clocks are
propagated from the top's pins with no tree, and the top's registers get
the model's ``max_clock_tree_path`` as their latency. The test is the last
step of ``make handoff`` and is not run in CI. Its lines:

.. code-block:: text

   abstract and timing model agree on 486 pins
   top registers on clk: clock latency 538.54028 ps
   top registers on cfg_clk: clock latency 61.39750 ps
   load test slow setup through coef_valid: slack 446.1 ps
   load test slow hold through coef_valid: slack 266.8 ps
   load test slow setup through lvl_valid: slack 926.1 ps
   load test slow hold through lvl_valid: slack 40.1 ps
   load test slow setup through reg_req: slack 3644.9 ps
   load test slow hold through reg_req: slack 164.9 ps
   load test slow setup through reg_ack: slack 3869.8 ps
   load test slow hold through reg_ack: slack 96.0 ps
   abstract and timing model agree on 486 pins
   top registers on clk: clock latency 351.64038 ps
   top registers on cfg_clk: clock latency 38.23918 ps
   load test fast setup through coef_valid: slack 658.0 ps
   load test fast hold through coef_valid: slack 153.1 ps
   load test fast setup through lvl_valid: slack 985.5 ps
   load test fast hold through lvl_valid: slack 0.7 ps
   load test fast setup through reg_req: slack 3805.7 ps
   load test fast hold through reg_req: slack 82.3 ps
   load test fast setup through reg_ack: slack 3937.5 ps
   load test fast hold through reg_ack: slack 48.7 ps

The linking gave no warning. Note that ``max_clock_tree_path`` lies above
the mean arrival of the integration notes (536.3 ps at SS, 323.3 ps at FF),
so the hold through ``lvl_valid`` at FF (+0.7 ps) is pessimistic by about
28 ps. With ideal clocks OpenSTA takes the block's tree out of its arcs,
which is why the clocks are propagated.

Views
=====

The views written into the hand-off folder are listed below.

.. table:: Hand-off views of R5

   ==========================================  ============  ==================================================
   File                                        Size (bytes)  Content
   ==========================================  ============  ==================================================
   ``rdoq.gds``                                215,711,162   R5's GDS, copied
   ``rdoq.lef``                                80,073        Abstract
   ``rdoq.v``                                  30,536,077    R5's netlist, copied
   ``rdoq_slow.lib``                           378,892       Timing model at SS
   ``rdoq_fast.lib``                           377,903       Timing model at FF
   ``rdoq_slow.spef``, ``rdoq_fast.spef``      228,920,256   Sign-off's extraction, one file linked twice
   ``rdoq_func.sdc``                           239,245       Functional constraints written from the layout
   ``rdoq_shift.sdc``                          239,648       Shift constraints written from the layout
   ``rdoq_slow_func_timing.txt``               476,942       Timing report, SS, functional
   ``rdoq_slow_shift_timing.txt``              441,145       Timing report, SS, shift
   ``rdoq_fast_func_timing.txt``               465,208       Timing report, FF, functional
   ``rdoq_fast_shift_timing.txt``              440,493       Timing report, FF, shift
   ``rdoq_timing_summary.txt``                 10,589        Worst path of every report section
   ==========================================  ============  ==================================================

Checks seen to fail
===================

Each new check was given a bad input once, in scratch, and refused it with
its own message:

* abstract: a pin on the wrong layer (``pin coef_first is on M4, not M5``),
  a pin moved off its edge (``pin lvl_valid is not on the north edge``), the
  M3 obstruction removed, VDD on M6, and an obstruction on M8,
* timing reports: a section removed, a section emptied, a path of another
  group in a section, estimated parasitics, and the fast shift report left
  out,
* load test: a pin missing from the abstract
  (``pin reg_ack of the timing model is not in the abstract``) and a model
  without ``max_clock_tree_path``,
* timing step: the flow's SDC in functional mode (``scan_en is X``),
* SEQ copies: a library without the gates' conditions.

These cases are not part of a make target.

Failed or unchecked
===================

* R5 is not the final database, and the views will be built again from it.
* The cloned coefficient write gate is not fully annotated in any session
  (see Timing), so its enable check is optimistic against sign-off by at
  least 68 ps at FF. The fix belongs in ``load_corner.tcl``.
* The GDS and the netlist are copied and not checked. The SDC views were
  not read back in a fresh session.
* The load test reports four handshake pins. The other arcs are loaded but
  not reported.
* The two SPEF files are the same extraction, because the kit's extraction
  rules hold a single corner.
* With no variable given, ``HANDOFF_SPEF_SS`` and ``HANDOFF_SPEF_FF`` take
  the flow's ``6_final.spef``, not sign-off's extraction used here.
