=====================================
First synthesis and the lane count
=====================================

Runs S1 and S2 synthesized the full RTL with the flow's synthesis settings
(``flow/config.mk``: slow corner, LVT, RVT and SLVT, no adder cell map,
delay-oriented ABC script, hierarchy kept). S1 was the first synthesis, at 8
lanes. S2 repeated it at 4 lanes, and compared a second mapping with the kit's
full-adder cells and Booth multipliers, to see how far the mapping moves the
count.

.. table:: Cells and area after synthesis, macros included in the area

   ======================================  ========  ========  ==========
   Netlist                                 Lanes     Cells     Area (um2)
   ======================================  ========  ========  ==========
   S1, flow settings                       8         173,375   26,800
   S2, flow settings                       4         134,364   22,200
   S2, adder cells and Booth               4         118,791   20,000
   S2, adder cells and Booth               8         144,151   24,600
   ======================================  ========  ========  ==========

The cells of the S2 netlist at 4 lanes with the flow settings are shared out
as follows.

.. table:: Cells by unit, S2 at 4 lanes

   ==================  =======
   Unit                Cells
   ==================  =======
   Each rate engine    32,547
   Network             16,095
   Each lane           7,284
   Operand tables      10,020
   Settle              4,515
   Output              3,524
   Register port       2,732
   Coefficient input   1,866
   Snapshot store      1,032
   ==================  =======

Both lane counts lie far above the planned 52,000 cells. Four lanes come
nearest, so ``LANES`` is 4. The requirements accept 4 to 8 lanes, and at 4 the
32x32 latency limit is 288 cycles.

The mapping with full-adder cells saved 12% of the cells, but a timing run on
the two netlists at SS with ideal clocks and no wires showed its folded
squarers 406 ps short, against 98 ps of positive slack with the flow
settings. The flow settings are kept.

The count is held open against the planned size. Most of it is arithmetic:
each lane carries a 17x16 scale product, an 11x16 reconstruction product and
three 15-bit squarers, and each engine forms the cost differences of all
candidates in all four states for four positions a cycle. The size check of
sign-off allows 1.5 times the locked 104,000 cells, which both lane counts
meet.
