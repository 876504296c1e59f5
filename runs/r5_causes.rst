.. ==========================================================================
.. r5_causes.rst : causes of R5's repair buffers, slews and hold misses
.. ==========================================================================

=============================================
R5: repair buffers, slews and hold, by cause
=============================================

R5's final database holds 147,661 standard cells and macros besides fill
and taps. Of these, 10,067 are ``placeNNN`` buffers, 7,712 are ``holdNNN``
buffers, 818 are ``rebufferNNN`` buffers and 449 are port buffers. This
record traces each group to the setting that made it, and explains the
slew and hold failures of the sign-off run (R5f). Timing was done in
OpenROAD sessions of one corner each, loaded as ``scripts/load_corner.tcl``
loads them, on 1 or 2 threads. Nets were traced on a dump of the final
database. Every figure is from R5, and those on SRAM pins rest on the
typical macro views, so they are estimates.

1 Placement buffers
===================

1.1 Origin
----------

Every ``placeNNN`` buffer was made in timing-driven global placement. The
count is 10,067 in ``3_place`` and in ``6_final`` alike, so later stages
resized them but removed none. The placer ran two timing-driven passes,
each a ``repair_design`` followed by a rebuffering of every driver pin, and
kept the result of both (``virtual: false``)::

    [INFO GPL-0101]    Iter: 254, overflow: 0.634, keep resizer changes at: 1, HPWL: 763413192
    [INFO RSZ-0038] Inserted 4603 buffers in 1189 nets.
        final |     +1.9% |    4603 |    16416 |         0
    [INFO GPL-0101]    Iter: 748, overflow: 0.194, keep resizer changes at: 1, HPWL: 789838340
    [INFO RSZ-0038] Inserted 790 buffers in 502 nets.
        final |     -2.6% |   17206 |    10076 |         0

The rebuffering table (removed and inserted buffers over 124,749 driver
pins) is what left the 10,076 buffers. The electrical repair before it
found 294 slew, 7 capacitance and 377 long-wire violations in the second
pass, and its 790 buffers were among those removed. No maximum fanout
applies, since the SDC and the kit set none.

1.2 Root nets
-------------

Each buffer was traced back through buffers to the first net driven by
another cell. The 10,067 buffers sit on 6,998 such root nets, and 7,430 of
them are the first buffer below their root. The root nets fall into four
groups by their fanout (pins reached through buffers) and the span of
those pins:

.. table:: Root nets of the placement buffers

   ==================================  =========  ========
   Root net                            Nets       Buffers
   ==================================  =========  ========
   Fanout over 32                      326        2,043
   Fanout up to 32, span over 80 um    1,263      2,102
   Fanout up to 32, span 20 to 80 um   1,527      1,780
   Fanout up to 32, span up to 20 um   3,882      4,142
   ==================================  =========  ========

Most of the last group are arithmetic nets with one or two loads
(``XNOR2x2``, ``MAJx2`` and ``XOR2x2`` inputs), where a buffer can only
serve timing. Traced through inverters as well, the largest trees are the
control and select nets below:

.. table:: Largest buffer trees by root register

   ==================================================  =====  =======  ========
   Root register                                       Pins   Span um  Buffers
   ==================================================  =====  =======  ========
   ``u_out/advance_settle`` (pipeline advance)         8,625  454      256
   ``u_tables/lookup_index[0]`` (table read select)    2,961  63       58
   ``u_network/phase`` (thread select)                 1,417  259      49
   ``u_network/step[2]``                               1,349  113      43
   ``u_network/step[6]``                               1,349  114      42
   ``g_engine[1].u_engine/p_thread[1]``                494    86       41
   ``g_engine[0].u_engine/p_thread[1]``                494    71       40
   ``u_network/step[0]``                               1,349  128      38
   ``u_network/step[4]``                               1,349  129      38
   ==================================================  =====  =======  ========

By the root driver's unit, the engines hold 5,350 buffers, the lanes 1,821,
``u_regs`` 764, ``u_tables`` 465 and ``u_coef_in`` 442. Nets that cross
units carry few of them: about 150 from ``u_tables`` to the lanes, 396 from
the lanes into ``u_network`` and 121 from ``u_network`` to the engines. The
reset tree has 9 and ``test_mode`` 15 (291 clock-gate ``SE`` pins over
464 um). The scan enable tree has none, because it is built after
placement.

1.3 Setting
-----------

``GPL_KEEP_OVERFLOW`` is not set, so the placer keeps its repairs at any
overflow. Set to 0, both timing-driven passes become virtual. The
timing still weights the nets, and the electrical repair moves to
``repair_design`` after placement. The 5,922 buffers on nets of up to 32
pins within 80 um would then not be made. The 4,145 on large or long nets
would mostly come back from ``repair_design`` with other names. This has
not been run, and the setup effect must be checked at placement.

2 Hold buffers
==============

2.1 Endpoints
-------------

The 7,712 hold buffers (7,102 from the tree stage, 610 from global route,
all ``BUFx2_ASAP7_75t_R``) form 5,108 chains, 3,625 of them single. Each
chain was followed forward through buffers and logic to its endpoints.
They reach 6,699 endpoints, and no clock-gate enable. The buffers of each
chain are counted under the kind and unit of most of its endpoints. The
write data of the two rate SRAMs is shared, so their chains are counted
together.

.. table:: Hold buffers by endpoint kind

   =========================  =========  ==========
   Endpoint                   Endpoints  Buffers
   =========================  =========  ==========
   Flop ``SI`` (scan)         2,308      3,591
   Flop ``D``                 3,759      2,860
   SRAM ``wd_in``             586        1,154
   SRAM ``addr_in``           36         92
   SRAM ``we_in``, ``ce_in``  10         15
   =========================  =========  ==========

.. table:: Hold buffers by endpoint unit

   ============================  =======  ====================================
   Unit                          Buffers  Endpoint kinds (buffers)
   ============================  =======  ====================================
   ``u_network``                 1,478    ``SI`` 1,378, ``D`` 100
   ``u_tables``                  790      ``SI`` 787, ``D`` 3
   ``u_snapshot``                737      ``D`` 503, SRAM 222, ``SI`` 12
   ``u_out``                     718      ``D`` 516, ``SI`` 202
   The lanes                     696      ``D`` 438, ``SI`` 243, SRAM 15
   ``u_rate0`` and ``u_rate1``   692      SRAM ``wd_in``
   ``u_coef_in``                 657      ``D`` 612, ``SI`` 42, SRAM 3
   ``g_engine[1]``               602      ``SI`` 471, ``D`` 131
   ``g_engine[0]``               509      ``SI`` 298, ``D`` 211
   ``u_bank_*``                  322      SRAM
   ``u_settle``                  314      ``D`` 209, ``SI`` 105
   Others                        197      ``D`` 137, ``SI`` 53, SRAM 7
   ============================  =======  ====================================

2.2 Clock skew
--------------

On the FF hold paths of the 6,268 endpoints whose worst path passes a hold
buffer, the capture clock arrives later than the launch clock, after
reconvergence credit, and each buffer stage adds 15.3 ps (median, with its
wire). The SRAM hold time is 50 ps in the typical view.

.. table:: Hold-buffered paths at FF (medians)

   ========  =====  ===============  =========  ===========  ======================
   Endpoint  Paths  Skew after CRPR  Hold time  Chain delay  Short of +10 ps at
                                                             zero skew, unbuffered
   ========  =====  ===============  =========  ===========  ======================
   ``SI``    2,293  19.6 ps          5.3 ps     18.7 ps      10
   ``D``     3,083  35.2 ps          3.8 ps     16.8 ps      0
   SRAM      616    41.8 ps          50.0 ps    71.9 ps      365
   ========  =====  ===============  =========  ===========  ======================

Without the hold buffers, 4,622 endpoints would be short of the flow's
+10 ps margin as clocked. With launch and capture clocks equal, 375 would
be, and at 15.3 ps a stage about 1,000 buffers would repair them, almost
all on SRAM inputs. About seven in eight hold buffers are therefore owed
to clock skew, which comes from a clock latency near 300 ps at FF with 5%
derates on each side. The scan chains order flops by place, not by clock
arrival, so a shift path can run from an early leaf to a late one.

3 Slew violations
=================

The sign-off run lists 711 pins over 320 ps at SS. They lie on 22 nets,
grouped below with the slews of a session on the sign-off extraction:

.. table:: Slew violators at SS by net

   ===============================  ===============  ====  ==========  ==========  ==========
   Net                              Driver           Pins  Loads       Driver ps   Worst ps
   ===============================  ===============  ====  ==========  ==========  ==========
   14 scan enable leaves            ``BUFx12f``      692   118 to 185  169 to 259  321 to 461
   ``u_network/_11829_``            ``INVx13``       8     75          41          324
   ``u_coef_in/handshake``          ``INVx11``       1     7           32          497
   ``g_lane[3].u_lane/net29678``    ``place29679``   1     1           20          494
   ``engine_difference[53]``        ``INVx2``        2     1           342         388
   ``read_pending`` (two engines)   ``INVx1``        3     1           316, 338    321, 343
   ``table_rdata[31]``              ``INVx1``        3     2           321         325
   ``lane_result[290]``             ``INVx1``        1     9           315         320
   ===============================  ===============  ====  ==========  ==========  ==========

The scan enable leaves are the main cause. ``flow/scan_stitch.tcl`` gives
each 14 um bin one leaf, and in ``u_network``, ``u_tables`` and the engines
a bin holds up to 185 flops. A leaf then drives 159 to 202 fF of ``SE``
pins plus 19 to 25 fF of wire, its own output slew is already 170 to 260
ps, and the thin-wire tree adds up to 220 ps more at the far pins. Leaves
of equal fanout but a shorter tree stay at 274 to 306 ps. The clone's
enable and ``net29678`` are long wires (330 um and 285 um from the
driver), and the network select ``u_network/_11829_`` spreads 75 loads
over 44 um. The ``INVx1`` and ``INVx2`` drivers are small cells on nets of 50
to 160 um. ``repair_design`` left them because its estimates did not
reach 320 ps; it has no slew margin at global route.

4 Hold slack and parasitics
===========================

4.1 Flow and sign-off extraction
--------------------------------

The flow's ``6_final.spef`` and the sign-off run's ``FF.spef`` come from
the same extraction rules and via resistances. With the name divider and
escapes made equal, the two files are identical apart from their date. The
hold slack at FF is therefore the same on every register path, except
where the flow's file cannot be read:

.. table:: Hold slack at FF, flow against sign-off extraction

   ===========================================  =========  ===========  ===========
   Endpoints                                    Count      Mean change  Worst change
   ===========================================  =========  ===========  ===========
   Thread buffer ``SI`` in ``u_network``        5,416      0.000 ps     0.000 ps
   All under 30 ps                              24,410     -0.001 ps    -2.93 ps
   ===========================================  =========  ===========  ===========

The thread buffers' worst is -7.07 ps with either file
(``g_buffer[2].g_beat[3].g_position[6].g_written.value[71]``, launched from
``g_engine[0].u_engine/c_zero_pair[17]``). The 15 endpoints that differ
(-2.93 to +2.33 ps) are behind the cloned clock gate. Its instance and
clock net are written with bare slashes (``clone_1_u_coef_in/...``), which
the reader takes for hierarchy (``STA-1648``, ``STA-1650``). In the flow's
reading its clock net has no parasitics, and the three nets to its
``ENA``, ``SE`` and ``CLK`` pins lack the branch to it. The clone's own ``ENA``
hold slack differs by 160.9 ps, because its 497 ps slew is unseen.

Port-launched paths differ for another reason. ``scripts/load_corner.tcl``
reads the SDC before the parasitics, so the SDC's port reference register
is chosen on clock latencies without wires. Its 313 port-launched hold
paths under 30 ps are 7.1 ps (mean) and 8.6 ps (worst) worse than in the
sign-off run, for example -8.5 ps against +0.1 ps at
``g_lane[3].u_lane/recon_low_4[10]`` from ``scan_in[9]``. With the SPEF read
before the SDC and again after it, the session gives 17 failing endpoints
and -7.07 ps, the sign-off figures.

4.2 Estimate and extraction
---------------------------

The gap that the hold margin must cover lies between the estimates that
the repairs saw and the extraction. The global-route database was timed
at FF with a placement estimate and with a new global route (without pin
access, so it is not the flow's own route), and compared with the
extracted final:

.. table:: Final extracted hold slack minus estimate, endpoints under 30 ps

   ===========================  ======  ======  ======  ======  ======
   Estimate, endpoints          Mean    Median  5%      1%      Worst
   ===========================  ======  ======  ======  ======  ======
   Global route, all (24,787)   -1.4    -0.7    -11.7   -18.1   -34.1
   Global route, thread ``SI``  -0.7    -0.5    -5.9    -13.7   -24.0
   Placement, all (25,110)      -0.6    -0.2    -9.0    -16.5   -42.8
   ===========================  ======  ======  ======  ======  ======

(Figures in ps.) The extracted clock arrives 22 to 28 ps earlier than
estimated, and launch and capture move by different amounts, so the error
is mostly clock skew. With 10 ps, none of the 17 failing endpoints was
below the margin in the estimate. With 15 ps, 13 were, and with 20 ps all
17 were. In the new estimate, 20 ps puts 15,236 endpoints under the
margin against 393 at 10 ps, so a hold repair after extraction is the
cheaper fix.

5 Cloned clock gate
===================

The clone was made by the tree builder's clock gate cloning, inside
``clock_tree_synthesis`` at the tree stage (it is absent in ``3_place``,
and the tree log lists ``clonenet_1_u_coef_in/write_clk`` with 7 sinks).
``u_coef_in/u_write_gate`` gates 156 flops, and 7 of them
(``start_qp[0..6]``) were placed at x = 122 um, toward their loads in
``u_tables`` (x = 36 to 53 um) and 265 um from the gate at x = 389 um. The builder placed
``clone_1_u_coef_in/u_write_gate/u_icg`` by those 7 flops and tied its
``ENA`` to the gate's own enable net, ``u_coef_in/handshake``
(``coef_valid && coef_ready``). That net is driven by ``INVx11``
``u_coef_in/_2147_`` at x = 455 um, through ``NAND2x2`` ``_2140_`` from the
port buffer and ``place32350``. Its 67 fF of wire give 497 ps at the
clone's ``ENA`` at SS, and setup there is -3.9 ps in the sign-off run.
The tree stage's setup repair named it as its worst endpoint (-364.9 ps
before repair, -159.1 ps after).

Five of the 291 clock gates have buffers or a clone on their enable:

.. table:: Clock gates with buffers or clones on ``ENA``

   ==========================================  ====================================  ==========
   Clock gate                                  On the enable net                     Driver
   ==========================================  ====================================  ==========
   ``clone_1_u_coef_in/u_write_gate/u_icg``    The clone, net shared with the gate   ``INVx11``
   ``u_coef_in/u_write_gate/u_icg``            The clone, net shared with the gate   ``INVx11``
   ``u_out/g_entry[1].u_group_gate/u_icg``     ``wire40184``, ``wire40185``          ``INVx1``
   ``u_out/g_entry[3].u_group_gate/u_icg``     ``wire40182``, ``wire40183``          ``INVx1``
   ``u_tables/u_stage_x_gate/u_icg``           ``place26613``                        ``AND2x2``
   ==========================================  ====================================  ==========

6 Settings to change
====================

The changes below follow from sections 1 to 5. None has been run.

.. table:: Proposed flow changes

   ====================================================  ==========================================
   Change                                                Expected effect
   ====================================================  ==========================================
   ``GPL_KEEP_OVERFLOW = 0``                             About 5,900 placement buffers not made
   Scan enable leaves of at most 64 ``SE`` pins          692 of the 711 slew violators removed
   ``repair_design -slew_margin 20 -max_wire_length``    Small drivers and long wires buffered
   Escaped slashes in ``clone_*`` names after the tree   The flow's SPEF covers the clone's nets
   SPEF read before and after the SDC in reports         Port paths timed as in sign-off
   Hold repair on extracted parasitics after routing     Estimate error (up to 34 ps) covered
   Scan chains ordered within clock leaves               Fewer of the 3,591 ``SI`` hold buffers
   ====================================================  ==========================================

``GPL_KEEP_OVERFLOW = 0`` makes both timing-driven placement passes
virtual, and setup at placement must be checked after it. The scan enable
leaves are split in ``flow/scan_stitch.tcl`` where a bin holds more flops
than the limit. ``repair_design`` at the tree and global-route stages gets
a slew margin of 20% and a wire length limit near 150 um, which would
buffer the clone's enable. The renaming, or a SPEF written with another
divider, lets the flow read back what sign-off reads.
``scripts/load_corner.tcl`` reads the SPEF before the SDC as well as
after it. A ``HOLD_SLACK_MARGIN`` of 20 ps would also have covered the 17
failing endpoints, at the cost of many more buffers (section 4.2).

7 Tool lines
============

The sessions loaded one corner as follows (``REPORT_DB`` was the final
database, or the sign-off run's export for its SPEF, and the SPEF's own
divider was set around ``read_spef``)::

    env -u RDOQ_FLOW PLATFORM_DIR=$FLOW_HOME/platforms/asap7 REPORT_THREADS=2 \
      REPORT_DB=.../6_final.odb REPORT_SDC=constraints/rdoq_func.sdc \
      REPORT_SPEF=.../6_final.spef REPORT_LIBERTY='<FF views>' openroad -no_init
    sta::set_path_divider |; read_spef .../parasitics/FF.spef; sta::set_path_divider /
    find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1
    report_parasitic_annotation
    global_route -congestion_iterations 30; estimate_parasitics -global_routing

The global route used the layer adjustments of ``RDOQ_GRT_ADJUSTMENTS``.
The slew list is the sign-off run's ``timing/func/SS/max_slew.rpt``.

8 Not checked
=============

- The zero-skew figure is an estimate per worst path. It removes the hold
  buffers' delay with their wires and sets capture equal to launch, and it
  ignores the other paths to each endpoint.
- The global route of section 4.2 ran without pin access and is not the
  flow's own. The flow's route reported +8.8 ps worst hold where this one
  gives -26.1 ps.
- The causes in section 1 rest on the placement log and the netlist. No
  placement was rerun, and none of the changes in section 6 was tried.
- The shift mode and the TT corner were not timed.
