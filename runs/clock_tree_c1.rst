=====================================
Runs C1 to C4: clock tree
=====================================

C1 to C4 start from the placed database of P3 (commit ``5c9b96d`` RTL, which
is the frozen RTL) and build the clock tree. The builder takes
``BUFx12_ASAP7_75t_L`` and sizes against M5 wire RC, the SRAM clock pins
are taken off before the tree and joined afterwards to the leaf net of the
nearest register on the same clock, and the SDC is read again on the built
tree before repair.

C1: stock tree stage
====================

The stock stage stopped in its legalization. The builder's latency
balancing had placed a delay buffer over ``u_rate1``, further from a free
row than the legalizer searches::

    [INFO DPL-0035]  delaybuf_4_clk
    [ERROR DPL-0036] Detailed placement failed.

Seventy cells of the tree and clock gates lay on a macro halo or above the
core. ``flow/cts_build.tcl`` now builds the tree itself and moves each such
cell to the nearest point outside the halo before legalization (71 cells).

C2: tree structure
==================

The builder treats the 291 clock gates as sinks of their own tree, builds a
tree below each gate, and balances the two with 89 delay buffers. Six
trial trees changed the gate clustering, level balancing, delay buffers,
insertion delay or sink clustering. ``-balance_levels`` and
``-delay_buffer_derate 0`` gave the same tree, and none moved the range of
register latencies over both corners (240 to 770 ps, against 300 to 770 for
the stock options) enough to pay for a new structure, so the stock options
were kept. The latency at the registers, sampled by unit at SS with
placement parasitics, is in the table below.

.. table:: Clock arrival at the registers, SS, C2

   ==================  =========  ==========  =========
   Unit                Min (ps)   Mean (ps)   Max (ps)
   ==================  =========  ==========  =========
   engines             524        564         605
   lanes               527        593         641
   network             523        570         607
   tables              554        582         632
   clock gates         370        490         565
   ==================  =========  ==========  =========

The spread of about 115 ps at the registers costs the lane stages about
100 ps of setup against the ideal-clock placement, and the clock gates'
enables lose the latency of their gated subtrees.

C3: setup repair stalled
========================

The first setup repair after the tree made no move in over 15 minutes. A
stack sample showed it inside the buffer-removal move, estimating slews on
the high-fanout operand nets. Buffer removal is skipped in every later
repair (``-skip_buffer_removal``).

C4: hold on the scan chains
===========================

With setup repaired to -116.4 ps at SS (288 endpoints), the hold repair found
13,692 endpoints failing, most of them scan inputs, since chains stitched
by location before the tree link flops on different leaf nets. The run was
stopped. ``flow/scan_reorder.tcl`` now reorders each chain after the setup
repair, keeping its flops and its first and last flop and sorting the inner
flops in 40 um windows by clock arrival, latest first.

.. table:: Hold repair after the tree

   ====  =======================  ============  ====================
   Run   Chains                   Hold misses   Hold buffers added
   ====  =======================  ============  ====================
   C4    stitched by location     13,692        not finished
   C5    reordered by arrival     4,338         6,867
   ====  =======================  ============  ====================

C5 is the tree stage of the routed run R1 (``runs/route_r1.rst``). After it
the worst hold slack is +8.7 ps with the flow's 10 ps margin, and setup is
-116.4 ps at SS with placement parasitics.
