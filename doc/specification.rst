=====================================
RDOQ quantizer: block specification
=====================================

1. Overview
===========

``rdoq`` is the rate-distortion-optimized quantizer of one encoder pipeline of
an AVS2/AVS3 broadcast and surveillance encoder. The chip carries two of them.
The block takes transform units (TUs) of 4x4, 8x8, 16x16 and 32x32
coefficients in raster order, eight 16-bit coefficients per cycle, and returns
one signed 12-bit level per coefficient in reverse zigzag scan order, eight per
cycle, with a coded flag per 4x4 group, the last position and a 32-bit
saturated TU cost. Non-square TUs are not supported.

The block runs at 1.0 GHz on ASAP7. It is one flat level named ``rdoq`` with
seven SRAM macros, and sits in a 5:1 strip between the forward transform on
its south edge and the entropy coder on its north edge.

This specification describes the block as built by run R16: the RTL in
which both levels of the reset tree clear the ports (commit ``f492f73``),
laid out by the flow of release 1.0 (commit ``e148bd0``) with its
post-route ECO stages (``runs/route_r16.rst``). R16 passes every sign-off
check, so the block is signed off. Release 1.0's own layout, R12, missed
the clock slew limit at TT, and its RTL could release a port a cycle early
after a reset of one clock edge (section 4.2).

The build parameter ``LANES`` sets the number of quantize lanes, 4 or 8, the
two values that split a bank word evenly. It is set by the macro
``RDOQ_LANES`` and is 4 in this design, the value that came nearer the
first estimate of about 52,000 cells at the first synthesis (runs S1 and
S2). Section 3.7 gives the size as synthesized. The RTL also builds and
passes its testbench at 8 lanes. One 32x32 TU takes 1024/LANES + 32
cycles at most, 288 at 4 lanes.

2. Algorithm
============

This section defines the result of the block bit for bit. The reference model
in ``model/`` follows it, and every figure that verification needs is given
here once.

2.1 Scan order
--------------

A TU of N x N coefficients (N = 4, 8, 16, 32) is divided into 4x4 groups. A
coefficient at column x and row y lies in group (x/4, y/4) at in-group
position (x mod 4, y mod 4).

Both the order of groups within the TU and the order of positions within a
group follow the zigzag scan of a square grid. For an n x n grid, cells are
ordered by diagonal d = x + y. On an odd diagonal x descends, and on an even
diagonal x ascends. For the 4x4 group this gives the following scan positions.

.. table:: In-group scan position by row (y) and column (x)

   ===  ===  ===  ===  ===
   y    x=0  x=1  x=2  x=3
   ===  ===  ===  ===  ===
   0    0    1    5    6
   1    2    4    7    12
   2    3    8    11   13
   3    9    10   14   15
   ===  ===  ===  ===  ===

The scan index of a coefficient in the TU is 16 times its group's zigzag index
plus its in-group position, from 0 to N*N - 1. The block processes and emits
a TU in reverse scan order: groups from the highest index down to group 0,
and within each group positions 15 down to 0.

The group class is min(gx + gy, 7), where gx and gy are the group's column
and row in the TU.

2.2 Quantization and candidates
-------------------------------

The QP of a TU is ``tu_qp``, and values above 79 are taken as 79. For each
coefficient c the block uses the following operands, latched at the TU's
first beat.

.. table:: Per-TU operands

   =======  ====  ================================================
   Operand  Bits  Value
   =======  ====  ================================================
   S        16    ``SCALE[qp]`` forward scale
   D        16    ``DEQUANT[qp]`` bits 15:0, inverse scale
   E        5     ``DEQUANT[qp]`` bits 20:16, inverse shift
   sh       5     22 - log2(N), the forward shift (20, 19, 18, 17)
   e        6     E + log2(N) - 2, the effective inverse shift
   =======  ====  ================================================

With a = \|c\| (so a = 32768 for c = -32768):

* L0 = min((a * S + 2^(sh-1)) >> sh, 2047), the rounded level.
* L1 = L0 - 1 when L0 > 0, else 0.
* The candidate set is {L0, L1, 0}.

The forward shift is the standard AVS2 shift for 8-bit video, and the rounding
offset is fixed at one half. The host loads S from the AVS2 quantization table
and D, E from its inverse table (E is the inverse table's shift minus 5, so
that e equals the standard inverse shift).

2.3 Distortion
--------------

Distortion is measured in coefficient units against the level's
reconstruction:

* recon(l) = (l * D + (2^e >> 1)) >> e, so recon(0) = 0 and no rounding term
  is added when e = 0.
* err(l) = min(\|a - recon(l)\|, 32767).
* dist(l) = (err(l) * err(l)) >> 6, a 24-bit value.

The largest error therefore fits, and one unit of distortion is 64 squared
coefficient units. Each lane computes dist(L0), dist(L1) and dist(0).

2.4 Rates and state
-------------------

Each group uses one 256-bit word of the rate table, addressed by
``{size[1:0], chroma, class[2:0]}``. The word holds sixteen unsigned 16-bit
rates R[0] to R[15] in 8.8 fixed point (R[k] in bits 16k+15:16k), already
weighted by the slice lambda. Their meaning is given below.

.. table:: Rate word entries

   ===================  =======================================
   Entry                Rate of
   ===================  =======================================
   R[4q + 0], q = 0..3  level 0 in state q
   R[4q + 1], q = 0..3  level 1 in state q
   R[4q + 2], q = 0..3  base of a level of 2 or more in state q
   R[3]                 one escape bit of a level of 2 or more
   R[7]                 the group's coded flag set
   R[11]                the group's coded flag clear
   R[15]                the last position lying in this group
   ===================  =======================================

The state q (0 to 3) is carried from position to position in processing
order and starts each group from the TU's snapshot (section 2.7). After a
position chooses level l, the next state is the following.

.. table:: State update

   ============  ========================
   Chosen level  Next state
   ============  ========================
   0             0 if q is 0 or 1, else 1
   1             2
   2 or more     3
   ============  ========================

So state 0 follows a run of at least two zeros, state 1 a single zero, state
2 a level of 1 and state 3 a larger level. The rate of level l in state q is

* rate(0, q) = R[4q],
* rate(1, q) = R[4q + 1],
* rate(l, q) = R[4q + 2] + R[3] * (2 * floor(log2(l - 1)) + 1) for l >= 2,

where the factor is the Exp-Golomb length of l - 2 (1 for l = 2, 21 for
l = 2047). The cost of level l in state q is

  J(l, q) = 256 * dist(l) + rate(l, q),

so the rate's binary point lies eight bits below the distortion unit. J is
at most 33 bits and is compared exactly.

2.5 Level decision
------------------

At each position, in processing order, the block chooses the candidate with
the least J in the incoming state. On a tie it keeps the smaller level. The
decision is greedy, so the choice for each incoming state can be formed
before the state is known, and the serial chain only selects.

2.6 Group flag, last position and TU cost
-----------------------------------------

For each group g, with chosen levels l_i and incoming states q_i:

* Jc(g) = sum of J(l_i, q_i) + R[7], the cost of coding the group.
* Z(g) = 256 * sum of dist_i(0), the cost of its zero levels.
* Js(g) = Z(g) + R[11], the cost of skipping it.
* The own flag f(g) is set when some l_i is non-zero and Jc(g) < Js(g).
* C(g) = Jc(g) if f(g) is set, else Js(g).
* P(g) is the highest in-group position with a non-zero level.

The last group is chosen after the whole TU. Walking the groups in processing
order with a running sum A (initially 0), each group with f(g) set is a
candidate of value V(g) = A + R[15] of its own word, and a candidate that
equals or beats the best so far replaces it. After each group, A grows by
Z(g) - C(g). At the end, with T = sum of C(g):

* If no group is a candidate, or A is at most the best value, the TU is not
  coded. The TU cost is T + A (the cost of all zero levels), the coded output
  is 0 and the last position is 0.
* Otherwise the last group G is the best candidate. The TU cost is T + best,
  the coded output is 1 and the last position is 16 * index(G) + P(G).

All sums are exact, and A and V are signed, since A falls by R[11] for
every group whose flag is clear. The TU cost leaves the block saturated to
2^32 - 1. On
every tie the choice with fewer coded coefficients wins, which keeps the
smaller level as the requirements ask.

A group is coded in the bitstream when its own flag is set and it lies at or
before the last group. Levels and flags of groups after the last group, and
levels of uncoded groups, are still emitted, and the entropy coder discards
them.

2.7 Snapshot
------------

The snapshot bank holds 256 words of 64 bits, written by the entropy coder at
CTU boundaries. Word ``tu_snapshot`` is sampled at the TU's first beat
(section 4.4 of the interface). It holds 32 fields of 2 bits. Field k lies in
bits 2k+1:2k, with k = ``{chroma, size[1:0], class[2:1]}``, and gives the
starting state q of every group of that kind in the TU.

3. Architecture
===============

3.1 Units
---------

Each unit is one module, and its instance name is used by the floorplan
scripts.

.. table:: Units

   ===================  ==========================================================  =============================================
   Unit                 Instance                                                    Function
   ===================  ==========================================================  =============================================
   Coefficient input    ``u_coef_in``                                               Input port, bank writes, ping-pong, read pass
   Coefficient banks    ``u_bank_a0`` .. ``b1``                                     Four 128x64 SRAMs, pairs A and B by TU
   Operand tables       ``u_tables``                                                SCALE and DEQUANT registers, per-pair latch
   Quantize lanes       ``g_lane[i].u_lane``                                        One coefficient per cycle each
   Permutation network  ``u_network``                                               Lane results into thread buffers by scan slot
   Rate engines         ``g_engine[i].u_engine`` Two threads each, level decisions
   Rate tables          ``u_rate0``, ``u_rate1``                                    One 64x256 SRAM per engine, equal contents
   Snapshot bank        ``u_snapshot``                                              256x64 SRAM and the per-TU queue
   Settle               ``u_settle``                                                Group flags, last-group search, TU cost
   Output               ``u_out``                                                   Skid FIFO, ``lvl_*`` port, stall tree
   Register port        ``u_regs``                                                  ``reg_*`` on ``cfg_clk``, crossing, staging
   Resets               ``u_core_reset``,                                           Synchronizer and registered tree of
                        ``u_cfg_reset``                                             duplicated flops per domain
   ===================  ==========================================================  =============================================

3.2 Coefficient banks
---------------------

A bank word holds one row of one group (four coefficients, 64 bits). The two
banks of a pair hold one TU, since a 32x32 TU has 256 such words. The word
for row y and group column gx lies in bank ``y[0] XOR gx[0]`` of the pair, at
address ``{y[4:0], gx[2:1]}``.

A write beat is one row of eight coefficients (group columns 2k and 2k + 1),
or two rows of a 4x4 TU, so it always writes both banks of the pair. The
write side swaps the two 64-bit halves by row parity. A group read takes two
rows per cycle, rows 2 and 3 first and then rows 0 and 1, so it also uses
both banks. At 8 lanes bank 0 of a pair feeds lanes 0 to 3 and bank 1
feeds lanes 4 to 7, so the network swaps the two lane halves by ``gx[0]``.
At 4 lanes a group is read one row per cycle, rows 3, 2, 1 and 0 in turn,
and lane j takes column j from whichever bank holds the row. Every lane then
reads all four banks, so part of each bank word crosses the center, and the
read data is registered at the lane before any logic.

The two pairs alternate by TU. The read pass of a TU starts in the cycle
after its last bank write, because reverse scan starts with the last group to
arrive. A TU's first beat is taken only when its pair is free, that is when
the read pass of the TU that last used the pair has ended.

3.3 Network and engines
-----------------------

A lane result is 84 bits: sign, 11-bit L0 and the three distortions. One
group is 1,344 bits. The network has two register stages: the lane result
register at its lane and the thread buffer at the center beside its engine.
A group lands in its thread buffer over two cycles and is written straight
into scan slots, so the reorder is wiring and write enables only.

Each engine runs two threads, and each thread holds one group. Groups go to
threads in turn (engine 0 thread 0, engine 1 thread 0, engine 0 thread 1,
engine 1 thread 1). A thread step covers four positions in two pipeline
stages of two positions each, and the two threads of an engine alternate, so
the state loop closes every two cycles with no multicycle path. Each stage
reads its own two positions from the buffer in its own cycle. A thread starts
in the first cycle of its phase after the first beat has landed (positions 15
and 14 both lie in row 3), or at 4 lanes after the second beat (position 12
lies in row 1). A thread also waits until its previous group has read its
last pair, and the next group overwrites a row no earlier than the cycle in
which its last reader uses it. An assertion in the network
checks this.

For every position, J of each candidate in each of the four incoming states
is formed ahead of the chain, and the chain selects. The rate word of a group
is read once, when the group is assigned to its thread, by size, chroma and
class, never by the state.

3.4 Snapshot store
------------------

The snapshot word of each TU is read from the bank at its first beat and
held in a register of the TU's bank pair until the TU's read pass has left
the bank read stage. A pair's word is replaced only by the next TU of that
pair, whose first beat waits for the pair to be free, so every TU keeps its
own word however short the TUs are (review finding R2). Snapshot writes and
TU-start reads share the single-port bank. A TU-start read has priority, and
a write held back by it is performed in the next cycle. First beats are at
least two cycles apart, so a held write always lands before any later TU's
read, and the ordering of section 4.4 of the interface holds.

3.5 Output and stall
--------------------

Levels leave in processing order, two beats per group (section 4.3 of the
interface). ``lvl_ready`` is registered before it stops anything, and the
stall reaches the read side of the pipeline (read pass, lanes, network,
engines, settle) through a registered tree of duplicated flops. Every stage
freezes in the same cycle, and the skid FIFO in front of the port holds the
beats that were already under way. The input side keeps writing banks during
a stall until its pair is busy.

3.6 Latency
-----------

Latency is counted from the handshake of a 32x32 TU's last coefficient beat
to the handshake of its cost beat, with ``lvl_ready`` high. The budget is
given below for both lane counts.

.. table:: Latency budget

   ==================================  =======  =======
   Step                                4 lanes  8 lanes
   ==================================  =======  =======
   Last beat to last bank write        1        1
   Read pass, 64 groups                256      128
   Bank read and lane pipeline         11       11
   Network transport                   0        1
   Engine, last group                  9        9
   Group settle and last-group search  6        6
   Output register                     1        1
   Thread start, by engine phase       0 or 1   1
   Total                               285      158
   Limit, 1024/LANES + 32              288      160
   ==================================  =======  =======

The totals are the largest latencies that the bench measures (runs
``test=workload`` and ``test=operands``). A thread starts its group only in
its own phase of the engine, so an isolated TU at 4 lanes takes one of two
latencies a cycle apart, as the interface lists. At 4 lanes a thread starts
its group once the second of the group's four beats has landed, so the
network transport of the last beat overlaps the thread's first pair reads
and adds no cycle. At 8 lanes a thread starts after the first of two beats,
and in the later engine phase its first read comes in the cycle after the
last beat's transport.

At 8 lanes a 32x32 TU arrives in 128 beats and is read in 128 cycles, so TUs
follow each other with a gap of one or two cycles while a pair is freed.

At 4 lanes the read pass takes 256 cycles while a TU still arrives in 128
beats. A TU that waited for the pass ahead of it would see about 408 cycles
against the limit of 288 (review finding R3). At 4 lanes ``coef_ready``
therefore takes a TU's last beat only when the read pass ahead has at most
two reads left, counting the one about to be issued. Throughput is
unchanged, since the read pass is the bottleneck. The hold is decided in the
cycle before the beat, and a pass counts from the cycle after its TU's last
bank write. A 4x4 TU whose first beat is taken in the cycle right after the
previous TU's last beat, and whose last beat follows at once, is therefore
not held. It then waits for the whole pass ahead, at most 287 cycles behind a
32x32 TU. Its levels leave at the same time either way, since its pass
follows the pass ahead, and it stays within the limit of 1024/LANES + 32
cycles.

3.7 Size
--------

The planned size is 132,690 cells after synthesis at 4 lanes, the count of
the netlist synthesized from the frozen RTL (run S4). It replaces the first
estimate of about 52,000 cells. The netlist keeps the hierarchy, so each
unit is counted as the cells of one instance, its clock gates included,
times the number of instances. Each SRAM macro counts as one cell, in a row
of its own.

.. table:: Cells by unit after synthesis, 4 lanes (run S4)

   ========================  =========  ==========  ==========  =======
   Unit                      Instances  Cells each  Flops each  Cells
   ========================  =========  ==========  ==========  =======
   Rate engine               2          30,639      3,239       61,278
   Quantize lane             4          7,271       595         29,084
   Permutation network       1          16,111      5,439       16,111
   Operand tables            1          10,412      3,343       10,412
   Settle                    1          6,501       698         6,501
   Output                    1          3,532       1,109       3,532
   Register port             1          2,633       433         2,633
   Coefficient input         1          2,045       434         2,045
   Snapshot store            1          1,032       206         1,032
   Core reset tree           1          29          10          29
   Configuration reset tree  1          9           4           9
   Top level buffers, tie    1          17          0           17
   SRAM macros               7          1           0           7
   Total                                                        132,690
   ========================  =========  ==========  ==========  =======

Of these cells 20,534 are flops. The engines and lanes hold 90,362 cells,
two thirds of the design, and most of the gap to the first estimate lies in
their arithmetic, which is kept at full precision and mapped for delay.
Each lane forms a 17x16 scale product, an 11x16 reconstruction product and
three 15-bit squarers, about 6,700 cells of logic besides its flops. Each
engine forms the exact cost differences of the candidates in all four
incoming states for four positions a cycle, about 27,400 cells of logic.
Scan replacement, the clock tree and timing repair bring the final database
of run R5 to 152,693 cells. The decision-stage change made after the freeze
(section 5) forms each position's cost in all four incoming states and adds
4,640 cells: the present RTL synthesizes to 137,330 cells.

4. Clocks, resets and modes
===========================

.. table:: Clocks

   =============  ===========  ======  ==================================================
   Clock          Port         Period  Domain
   =============  ===========  ======  ==================================================
   Core           ``clk``      1.0 ns  Everything but the configuration side of u_regs
   Configuration  ``cfg_clk``  4.0 ns  ``u_regs`` configuration side, asynchronous to clk
   =============  ===========  ======  ==================================================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clock ports carry the 100 MHz shift clock. Every
flop is scanned, in 16 chains. Chain 15 holds only ``cfg_clk`` flops, so no
chain mixes clocks, and chains 0 to 14 are balanced over the core flops. Scan
ports are declared in the RTL, with ``scan_out`` tied low, and are stitched
after synthesis.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``rdoq_clock_gate`` in the
RTL, with the test enable driven by ``test_mode``. They gate thread buffers,
lane pipelines, the operand tables and the FIFO entries.

4.1 Clock tree
--------------

The ``clk`` pin sits at the middle of the south edge. A buffer at the pin
drives a riser to the trunk, which runs along the strip 40 um above the core
edge, between the coefficient banks and the rate tables. The trunk is a
binary tree along x only, with equal wire at every level, and ends in one
buffer per column of 32 um (16 columns). A segment longer than 70 um has a
repeater at its middle. Each column buffer drives two register taps, one for
the south and one for the north half of the column, and gate taps for the
clock gates in each half, at most 12 to a tap. All trunk and tap buffers
are ``BUFx12_ASAP7_75t_L``.

Below each register tap the tree builder makes a local tree with leaf
clusters of at most 20 registers within 30 um. Each clock gate drives a tree
of its own built the same way. The builder moves the clock gates towards
their registers, so the gate taps are formed again afterwards from where
the gates lie. Each builder buffer is then moved to the centre of its
loads, leaves first, and a buffer whose registers lie more than 60 um apart
is split in two. Before the tree each gate takes the flops'
Vt and a drive by its fan-out (``ICGx2`` up to 64 registers, ``ICGx4``
above). Timing repair never sizes, clones or removes a clock gate. SRAM clock
pins join the leaf net of the register nearest to them. The tree is
estimated on M5 and routed on M4 to M7.

Taps and gates are then balanced at SS to the mean latency of all registers.
A branch early by more than 10 ps gets a chain of buffers ahead of its tap
or gate, and a late branch moves one buffer up the tree, in three passes.
A gate moves up only onto a net whose driver lies within 40 um and which
drives fewer than eight pins, to keep its clock slew within the limit.
The SDC is read after this, so that the port delays take their reference
register from the balanced tree.

The tree is held to the targets below. Insertion is the mean latency of all
``clk`` registers, spread is the range of latency over one unit's registers,
and a pair's skew is the difference of the mean latencies of two units that
exchange data. The clock arrival report gives each figure with its target.

.. table:: Clock tree targets

   =====================================  ======  ======
   Target                                 SS      FF
   =====================================  ======  ======
   Insertion, mean over clk registers     500 ps  320 ps
   Spread within a unit                   60 ps   40 ps
   Skew between units that exchange data  20 ps   15 ps
   Clock pin slew at TT                   60 ps   60 ps
   =====================================  ======  ======

The unit pairs are coefficient input to operand tables and lanes, operand
tables to lanes and engines, lanes to network, network to engines, snapshot
queue to engines, engines to settle, settle to output, and register port to
operand tables.

4.2 Resets and crossings
------------------------

The resets ``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the
pin. Each passes a two-flop synchronizer and then a registered tree of
duplicated flops (two levels, one leaf per floorplan region), and acts
synchronously. Datapath registers have no reset. Each ready flop, and the
valid and flag bits of the output register, are cleared by both levels of
the tree. The branch closes the port in the first cycle in which the logic
behind it is in reset, and the leaf holds it closed in the last such cycle.
The port's first value after the reset is therefore formed from reset state,
and the port opens one edge after the logic behind it leaves its reset, also
after a reset that only one edge samples. ``reg_ack`` is built the same way
on ``cfg_clk``.

The two domains cross only in ``u_regs``, by a four-phase handshake with
two-flop synchronizers on request and acknowledge. Address, write data and
read data are held stable by the handshake and sampled under it.

Each reset acts on its own domain as the interface states for a reset alone.
The outcomes below, where a reset meets a table load or a register access,
follow from that. The testbench runs the first two in ``test=reset_core``
and the others in ``test=reset_cfg``.

.. table:: Resets that meet a table load or a register access

   ================================  ==========================================================
   Case                              Outcome
   ================================  ==========================================================
   Core reset, LOAD write waiting    The TUs in the block are dropped and LOAD is cleared. The
                                     write of RATE_LOAD = 1 that waited for the engines is
                                     performed again after the reset and acknowledged once, so
                                     LOAD is 1 again. The input is open from the end of the
                                     reset until the repeated write closes it at a TU boundary,
                                     and a TU taken in between uses the old tables.
   Core reset during a table load    LOAD is cleared and the input opens when the reset ends.
                                     Words committed before the reset stay, and a commit under
                                     way is performed again after it. Until the host ends its
                                     load, TUs are taken between its commits, each with the
                                     tables as they are at its first beat, and each commit
                                     closes the input on its own as with LOAD = 0.
   Configuration reset, table write  A cut write to SCALE, DEQUANT or RATE_COMMIT leaves the
                                     old value or the new one. A cut commit writes the staged
                                     word to both rate tables or to neither, and a commit cut
                                     while it waits for the engines is dropped. The outcome is
                                     settled before the core takes the next access, so a read
                                     after the reset shows it.
   Both resets, request cut          Each reset acts as if alone. The cut access may or may not
                                     take effect and is never acknowledged. A request held for
                                     one cfg cycle is seen by the core for four cycles. If the
                                     core leaves its reset in the last of them, it drops the
                                     request in its decode cycle and performs nothing.
   ================================  ==========================================================

A host that must keep a table load whole reads RATE_LOAD after a core reset
and, if it reads 0, writes it to 1 again before its remaining commits.

5. Floorplan
============

The outline is a 5:1 strip. The first estimate of 7,500 um2 of standard cells
and 5,259 um2 of macros gives about 27,800 um2 of core at 46% utilization,
about 373 um by 75 um. Utilization is standard cells, taps and macros over
the core, at the floorplan stage after scan replacement. The outline is fixed
at RTL freeze from the synthesized netlist.

.. table:: Regions from west to east (W is the core width)

   ==========  ==============  ============================================================
   Region      x span          Contents
   ==========  ==============  ============================================================
   West end    0 to 0.08 W     ``u_regs``, reset roots, ``u_tables``, scan inputs
   West lanes  0.08 to 0.26 W  lanes, banks a0 and b0 on the south edge near 0.17 W
   Center      0.26 to 0.74 W  ``u_coef_in`` at the south, network, engines, settle, output
   East lanes  0.74 to 0.92 W  lanes, banks a1 and b1 on the south edge near 0.83 W
   East end    0.92 to 1.0 W   scan outputs, spare area for repair
   ==========  ==============  ============================================================

The RTL was frozen at commit ``5c9b96d`` and changed once after it. At
global route R7 the engine's decision stage missed setup on logic alone (965
ps of logic against 952 ps at SS), because the rate select and the cost
addition of each position followed the incoming state along the chain of
two positions. Each position's choice is now formed for all four incoming
states, and the chain only selects, as section 3.3 states. The outline below
is the one derived at the freeze. From the frozen synthesized netlist
(132,690 cells, run S4), after scan replacement, the outline is derived at
46% starting utilization: 18,739 um2 of standard cells, 5,259 um2 of macros
and an estimated 255 um2 of taps give the fixed outline below. An RTL change
after the freeze needs a reason from a report, a review or a failing test.

.. table:: Outline at RTL freeze

   ====  ===================  ==========
   Item  Width x height (um)  Area (um2)
   ====  ===================  ==========
   Die   516.024 x 104.760    54,058.7
   Core  513.864 x 102.600    52,722.4
   ====  ===================  ==========

The core margin is 1.08 um on every side, and the aspect ratio of the die is
4.93 to 1.

The rate tables stand flush with the north edge at the two ends of the
center, ``u_rate0`` at 0.26 W in MY with its pins east and ``u_rate1`` ending
at 0.74 W in R0 with its pins west, each facing its engine. The snapshot bank
stands on the pinless east side of ``u_rate1``, at least 15 um from any rate
table pin edge. Macro pins lie on the macro's left edge in M4, so only R0 and
MY are used. Macros are flush with the core edge, since rows under 14 um get
no taps, and halos are at least 4 um. Each macro is then moved by less than
one M4 track pitch (48 nm) so that the centre lines of its M4 pins lie on
the M4 tracks, since the router cannot reach pins off the track grid.

Signals route on M2 to M7. M8 and M9 are left to the top. The grid has M1 and
M2 rails, M5 and M6 straps and M7 straps that are the block's supply pins.
The drops of the block and the top add, so the 3% per rail of the
requirements is shared: the block takes 1.5% from its M7 pins, and the
integration notes leave 1.5% to the top.

6. Timing
=========

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty,
hold at SS and FF with 8 ps. No multicycle path exists inside a clock. The
crossings between ``clk`` and ``cfg_clk`` are bounded by ``set_max_delay
-ignore_clock_latency`` at 1.0 ns with ``set_false_path -hold``, and so are
the two reset pins. SRAM timing rests on typical-only views, so every figure
that depends on it is an estimate.

Cell flavours are LVT first, with RVT and SLVT. SLVT is held to 35% of the
cells.

7. Verification
===============

The testbench checks the block at its ports against its reference model in
the twelve runs of the sign-off, and ``make bench`` repeats each of them from
three random starts. That build also defines ``RDOQ_BENCH_PROBES``, which adds
the checks below on names in the RTL hierarchy. The sign-off builds the bench
without them, since its bench may not reach inside the design and its
netlists carry other names, so they count in neither its coverage nor its
mutant score.

* Every lane stage's clock enable is low in each cycle in which no TU is in
  the block.
* At most one thread-buffer write enable is high in a cycle, and each buffer
  writes all of its beats equally often.
* ``test=reset_cfg`` drops a request in the register port's decode cycle at
  least once.

In every run, in the sign-off's builds as well, the bench holds each TU to
the latency bound of the interface, section 3. A TU whose run kept
``lvl_ready`` high and neither reset low from the first beat of the oldest
TU in the block at the TU's last coefficient beat must have its cost beat taken at most 1024/LANES + 32
cycles after that beat, or the run fails. ``test=workload`` also fails
unless all twelve of its 32x32 TUs were judged so, and when the largest
32x32 latency or interval it measures exceeds the same limit. A run with
output stalls or resets judges only the TUs that these left alone. In
``make bench`` at 4 lanes, ``test=workload``, ``test=operands``,
``test=extremes``, ``test=snapshot``, ``test=tables`` and
``test=reset_core`` judge 12, 56, 163, 112, 28 and 6 TUs. ``test=mixed``,
``test=commit``, ``test=reset_cfg`` and the two case runs, whose output is
stalled at random all through, judge none.

Each check that the reset cases of section 4.2, these probes and the latency
bound brought was seen to fail once, in ``make bench`` builds of a copy of
the RTL or of the bench changed as the table below gives.

.. table:: Checks seen failing

   ==================================  =============================================  ===========================================
   Check                               Bad input                                      Failure
   ==================================  =============================================  ===========================================
   Lane stage gates closed at idle     Lane 2 ``valid[3]`` stuck at 1                 Stage 5 enable of lane 2 open at idle
   One thread-buffer write per beat    Beat-3 write enable of buffer 0 open on        Two write enables open in one cycle
                                       every beat of the buffer
   LOAD write performed again          Core ignores a request that is high when       Watchdog, LOAD = 1 never acknowledged
                                       its reset ends
   LOAD cleared by a core reset        Core reset leaves LOAD set                     First beat after the reset not taken,
                                                                                      and with the checks before them left out,
                                                                                      RATE_LOAD read as 1 and no TU taken
   Cut commit whole                    Commit cut while it waits written at once      Levels of the 8x8 TU in flight match
                                                                                      neither table
   Cut write settled                   Core stays in its decode state after a         Read back finds neither value
                                       dropped request
   Both outcomes of a cut write met    Fewer offsets in either sweep                  Cut writes not both written and dropped
   Decode drop reached                 Release offset 15 left out of the sweep        No request dropped in its decode cycle
   Ports closed through a reset of     Ready flops and level output register          The one-edge cases of ``test=reset_core``,
   one edge                            cleared by the branch level alone, ports       then a run of their own: ports open after
                                       checked closed to the third edge after the     the fourth edge, a stale level beat offered
                                       last low edge
   Ports closed to the fifth edge      Ready flops and level output register          ``test=mixed``: ports open at the power-up
   after ``rst_n`` rises               cleared by the branch level alone              reset, 15 edges after its first low edge
   Latency bound                       At 4 lanes the last-beat hold of               ``test=workload``: the cost beat of the
                                       ``coef_ready`` opens at beats 2 and 3 of       second 32x32 TU taken 412 cycles after
                                       every group of the pass ahead but the last     its last coefficient beat, limit 288;
                                       (group index tested ``!= 0`` for ``== 0``)     in the sign-off's bench check also
                                                                                      ``test=extremes`` and ``test=operands``
   32x32 interval within the limit     ``test=workload`` with coefficient gaps of     Interval 316 cycles, limit 288
                                       1 to 4 cycles after half of the beats
   Every 32x32 TU of the workload      ``test=workload`` with output stalls of 1 to   0 of 12 32x32 TUs judged against the
   judged                              3 cycles begun in 5% of cycles                 latency limit
   ==================================  =============================================  ===========================================

Two mutants of the sign-off's draw survive. Neither changes a port, so only
the probes above tell them, and the sign-off's proof of equivalence does not
finish for either.

* The beat-3 write enable of thread buffer 0 stuck at 1. At 4 lanes a group
  enters its buffer in four beats of one row each, and beat 3 carries row 0
  (positions 0, 1, 5 and 6). With the enable stuck, every beat of a group in
  buffer 0 also writes those slots, and the group's own beat 3 writes them
  last, before its thread reads them. The previous group in the buffer has
  read them by the eighth cycle after its own beat 1, while the next group's
  first beat lands 15 or more cycles after that beat, since three groups of
  four beats lie between. A stall holds writes and reads alike.
* Lane 2's ``valid[3]`` stuck at 1. Stage 5 of lane 2 then loads in every
  cycle in which the lane advances, from stage 4 registers that still hold
  the last group. Stage 6 loads only with a group, so the extra loads reach
  no output and change only power.
