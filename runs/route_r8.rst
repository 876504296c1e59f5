.. ==========================================================================
.. route_r8.rst : R8, the present RTL from synthesis to detailed route
.. ==========================================================================

==========================================================
R8: the present RTL from synthesis through detailed route
==========================================================

R8 takes the RTL of commit f61a98d (each position's choice formed for all
four incoming states in the engines' decision stage) through the whole flow
for the first time, with the flow of commit 5146cf2 and the synthesis
setting chosen in section 1.

1. Synthesis: keeping the M2-contested cells out (S5)
=====================================================

R5's first routing pass put about half of its M2 end-of-line keep-outs and
end-of-line spacings on three complex cells, OA211x2, AO221x1 and AO32x1,
whose inputs are M1 fingers side by side at the gate pitch
(``runs/drt_study.rst``, section 2.3). The present RTL was synthesized with
those cells on the don't-use list, in both drives, and then with each part
of the list alone. Utilization is the floorplan check's figure (standard
cells, taps and macros over the core after scan replacement), against the
floorplan target of 46% +- 1 on the frozen outline:

.. table:: Synthesis of the present RTL by don't-use list

   =====  ============================  =========  ===========  ===========
   Run    Kept out                      Cells      Area (um2)   Utilization
   =====  ============================  =========  ===========  ===========
   S4b    none (CI flow)                137,330    22,926       46.91%
   S5     AO221, AO32, OA211            134,383    23,228       47.48%
   S5a    AO221, AO32                   137,433    22,941       46.93%
   S5c    OA211                         133,980    23,151       47.33%
   =====  ============================  =========  ===========  ===========

Without OA211x2 (7,467 instances in S4b) the mapper used AOI211x1 instead
(375 to 5,483), a cell half again as large, with AND2x2 and inverters, so
area rose by 1.3% and utilization passed 47%. Without AO221 and AO32 (1,937
instances) the area rose by 15 um2. The flow keeps AO221 and AO32 out
(S5a); OA211x2, whose 58 nm C pin is the shortest of the three, stays in
the netlist.
