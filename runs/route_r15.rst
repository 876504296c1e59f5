.. ==========================================================================
.. route_r15.rst : R15, the clock-leaf and setup-driver ECO on R14
.. ==========================================================================

==================================================
R15: the clock-leaf and setup-driver ECO on R14
==================================================

R15 is a trial: R14's database (``runs/route_r14.rst``) taken through
``flow/eco_fix.tcl``, run as a flow stage, ``make eco-fix``, after the
threshold-voltage ECO at commit ``35b2df5``. The RTL is that of commit
``f492f73``, as in R14. Every stage up to the ECO was kept from R14
("inputs unchanged, kept"); the ECO's database was renamed by hand to the
name that the stage read, and back afterwards. Since its router left a short on an edited net
(section 4), R15 has no final stage, GDS or sign-off, and the script now
stands outside the build as ``make eco-fix-trial``, which reads the ECO's
database and writes ``5_6_eco_fix.odb``. ``flow/eco_route.tcl`` reads the
committed SDC on the routed extraction since the same commit.

1. Causes
=========

1.1 Port-register skew and the slowest clock pins
-------------------------------------------------

A probe of R14's final database on sign-off's SS extraction listed every
leaf of the clock trees with its registers' arrival. The gated write clock
of ``u_coef_in`` has 16 leaves at depth four below its gate. Fourteen lie
between x = 324 and 401 um on the south edge and clock their registers at
461 to 472 ps. The other two hang on one branch buffer,
``clkbuf_3_2_0``, at x = 244.5 um, which drives them over 54 um of wire
each way and sets them 45 to 65 ps later:

.. code-block:: text

   clkbuf_1_0_0  at 306.9,4.9  out 403.6
     clkbuf_3_2_0  at 244.5,3.2  in 414.5  out 456.6
       clkbuf_4_5__f  at 190.7,3.8  in 466.3  out 507.6  9 registers, farthest 94.8 um
       clkbuf_4_4__f  at 299.2,2.7  in 473.9  out 515.2  7 registers

Leaf 4_5 clocks the seven ``start_qp`` registers at x = 164 um and, 95 um
away, ``bank_write_data[2]`` and ``[10]`` at x = 281.5 um, whose clock pins
read 94.7 and 94.5 ps of slew at TT and 537.5 ps of arrival at SS. These
sixteen registers are the sixteen port registers over the 50 ps bound. The
other five pins over 60 ps at TT (``u_out/lvl_data[74]``, ``[77]``,
``[76]``, ``[42]``, ``[46]``, 60.9 to 61.5 ps) sit 11 to 14 um from a leaf
of ``clk_tap_10_north`` that also drives the 25 fF clock pin of the SRAM
``u_rate1``.

The late leaves had a second effect. The input paths of the
``bank_write_data`` registers from ``coef_first`` carried four or five
hold buffers each, which hold repair at global route had added against
their late capture clock. With the clock brought to the mean, a first
estimate read -39.8 ps of setup on ``bank_write_data[2]``, -29.0 on
``[10]`` and -10.5 on ``[13]``.

1.2 Setup in engine 0
---------------------

Three paths missed setup, each through a driver that is the largest of its
cell on a long wire (R14's sign-off extraction, SS):

.. code-block:: text

   _36694_  AO31x2    17.5 fF  43.1 ps + 33.6 ps of wire   to d_chosen[129], [128]
   _56360_  AOI221x1  13.5 fF  84.8 ps + 14.4 ps of wire   to g_state[1].lower
   _37148_  OA211x2   20.3 fF  79.7 ps                     to d_chosen[129], second path

The third was hidden behind the first, at -5.3 ps, and showed once the
first was buffered.

2. Edits
========

``flow/eco_fix.tcl`` names each edit with the cell or pin it changes and
the net that cell or pin must be on first, and stops if one does not
match:

* the leaf buffer ``clkbuf_4_4__f`` of the write clock hangs on branch
  ``clkbuf_3_3_0`` (at x = 323.7 um) instead of ``clkbuf_3_2_0``, which
  keeps leaf 4_5 alone;
* ``bank_write_data[2]`` and ``[10]`` move from leaf 4_5 to leaf 4_4, 18 um
  from them;
* ``u_out/lvl_data[74]``, ``[77]``, ``[76]`` and ``[42]`` move to the
  neighbouring leaf of the same tap, 5 um from them (``[46]`` stays: moved,
  its scan path into ``u_settle/g_levels[127]`` read -4.1 ps of hold);
* a ``BUFx6f`` after each of ``_36694_``, ``_56360_`` and ``_37148_``,
  beside the driver, and a ``BUFx2`` on the scan path from
  ``lvl_data[46]`` to ``g_levels[127]``, whose hold fell with the lighter
  leaf;
* on every register whose clock the edits made earlier by 5 ps or more and
  whose setup fell under 25 ps, hold buffers (``hold*``, one load each) on
  the chain into its D pin are removed, as many as the shortfall needs at
  24 ps each and no more than its hold slack allows at 15 ps each at FF.

New cells are placed with every other cell locked, and the 29 nets whose
pins changed lose their wires and are routed again.

3. Estimate before the detailed route
=====================================

The stage times the edits on global-route estimates for the edited nets
and on the ECO's extraction for every other net (section 1 of
``flow/eco_fix.tcl``). The clock edits alone brought the registers of
leaves 4_4 and 4_5 45 to 75 ps earlier and opened setup on their input
paths; the trimming then took 17 hold buffers out of eight input chains:

.. code-block:: text

   [INFO FLW-0901] ECO before the fix: setup -11.6 ps (TNS -27.6 ps), hold 3.1 ps
   [INFO FLW-0901] ECO estimate after the edits: setup -39.9 ps (TNS -91.1 ps), hold 3.1 ps
   ECO fix: u_coef_in/bank_write_data\[2\]$_DFF_P_ clock 75.3 ps earlier, setup -39.8 ps, hold 117.0 ps, 5 hold buffers on its input, 3 needed, 7 allowed
   ECO fix: u_coef_in/bank_write_data\[10\]$_DFF_P_ clock 75.2 ps earlier, setup -29.0 ps, hold 118.5 ps, 5 hold buffers on its input, 3 needed, 7 allowed
   ECO fix: u_coef_in/bank_write_data\[13\]$_DFF_P_ clock 54.2 ps earlier, setup -10.5 ps, hold 76.8 ps, 4 hold buffers on its input, 2 needed, 4 allowed
   (five more registers of leaf 4_4 with 1 or 2 removals; bank_write_data[6],
   the start_qp registers and the u_out registers kept theirs)
   [INFO FLW-0901] ECO estimate after the trimming: setup 3.1 ps (TNS 0.0 ps), hold 3.1 ps

After the trimming the worst setup endpoints are those that R14 already
had at 3.1 to 3.2 ps (engine 0's ``g_state[2].upper``, a thread-word clock
gate enable and a cost position), and the worst hold is R14's 3.1 ps at the
SRAM ``u_rate0``. The three engine 0 endpoints read 11.3 ps
(``d_chosen[129]``), 16.2 ps (``d_chosen[128]``) and 34.4 ps
(``g_state[1].lower``). The estimated clock arrivals at SS are 462.2 ps on
``bank_write_data[2]`` and ``[0]``, 469.8 ps on ``start_qp[0]`` and 439.7
ps on ``lvl_data[74]``, against R14's 537.5, 517.4, 514.3 and 461.0 ps.

4. Detailed route of the edits
==============================

The first runs of the stage routed the edited nets with the router's usual
64 passes. Its first pass took 21.5 min on 14 threads (peak 47.7 GB),
since the router sweeps the whole die, and left 1,998 markers; the second
left 1,819, of which 1,809 were M1 (634) and M2 (1,175) spacing markers
that neither pass reduced:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1998.
   [INFO DRT-0199]   Number of violations = 1819.
   Viol/Layer          M1     M2     M3     V3     V5
   CutSpcTbl            0      0      0      3      2
   Metal Spacing      634   1175      4      0      0
   Short                0      1      0      0      0

The third pass stopped at 20%:

.. code-block:: text

   [ERROR DRT-1231] Pin u_network/g_buffer\[3\].g_beat\[1\].g_position\[13\].g_written.value\[36\]$_DFF_P_/SE does not have access point

That register and its scan enable net were not edited. A second run routed
all 451 scan enable nets again as well; its first pass left 9,812 markers,
with the same 634 M1 spacing markers, and it was stopped. The router's own
checker (``drt::check_drc``) on R14's database as read back from the flow's
database, before any edit and with the fillers taken out, reads 781
markers on the west half of the die (0 to 260 um: EOL keep-out 536, metal
spacing 131, corner spacing 57, EOL spacing 51, min width 6), where
sign-off, which reads the wires back through a DEF, passed R14's routing
and DRC checks. The static markers of the ECO's router are therefore taken
to come from the routed database as read back, not from the edits. The
last run (R15) ran the router's first two passes only, which left the same
1,819 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1998.
   [INFO DRT-0199]   Number of violations = 1819.
   [INFO FLW-0954] ECO fix: the router's checker left 1819 markers

Six of them lie on edited nets and are real: an M2 short between
``clknet_4_4__leaf_u_coef_in/write_clk`` and ``u_network/_09659_`` at
(294.36, 7.87) um, and five via spacing markers (``Lef58CutSpacingTable``),
on V3 on the trimmed input nets ``net24190`` (two) and ``net24198`` and on
V5 on ``net24195`` and on the branch net ``clknet_3_2_0``. The other 1,813
are the 634 M1 and 1,175 M2 spacing markers that no pass changed and four
M3 spacing markers between clock nets and VDD away from the edits. A third
pass would be needed for the six, and it stops with DRT-1231.

5. Result
=========

The flow's extraction of R15's routed database (``eco_extract.tcl``, both
corners on the one rule set) reads:

.. code-block:: text

   [INFO FLW-0901] ECO fixed: setup 2.9 ps (TNS 0.0 ps), hold 3.1 ps
   g_engine[0].u_engine/g_decide_side[0].g_decide_slot[0].g_state[2].upper$_SDFFCE_PP0P_/D   2.94 (MET)
   g_engine[0].u_engine/g_thread_word[1].u_gate/u_icg/ENA                                   3.20 (MET)
   g_engine[0].u_engine/g_cost_side[1].g_cost_slot[0].position[0]$_SDFFCE_PP0P_/D           3.23 (MET)
   g_engine[0].u_engine/d_chosen[25]$_DFFE_PP_/D                                            4.27 (MET)
   u_rate0/u_ram/wd_in[65] (hold)                                                           3.14 (MET)

On the same extraction, the project's port clock report
(``make port-clock-report ODB=.../5_route.odb SPEF=.../5_7_eco_fix.spef``)
gives a port-register skew of 47.9 ps at SS, the coefficient and TU input
registers reaching 498.0 ps against a mean of 450.1 ps (R14: 87.4 ps), and
a probe of the clock-pin slews at TT, run by hand and not kept in the
tree (the kit's TT libraries on this extraction), finds no
register clock pin over 60 ps; the worst are two ``g_lane[1]`` registers
at 59.3 ps, as in R14, and ``u_out/lvl_data[46]``, which stayed on the
SRAM's leaf, at 58.7 ps (R14: 7 pins over, worst 94.7 ps). The
``start_qp`` registers, still on leaf 4_5 behind branch ``clkbuf_3_2_0``,
came 28 ps later than the estimate's 469.8 ps, so the skew bound is met by
2.1 ps only.

These figures rest on a database with a short, so they are no layout's
figures; they show what the edits give once routed.

6. Not done
===========

The final stage, the GDS, the whole ``make signoff``, the project's
reports on the final database and ``make handoff`` have not run on R15, so
none of its figures above is sign-off's, and the port-register skew and
clock-pin slew of the edited trees were not measured after the route. The
sign-off figures of the block remain R14's (``runs/signoff.csv``). The next
step is to route the edited nets again with more passes in a database whose
wires have been written through DEF and read back, as sign-off reads them,
so that the router starts from its own checker's view of a clean layout,
and then to run the final stage and ``make signoff``.
