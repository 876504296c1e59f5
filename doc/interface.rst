=================================
RDOQ quantizer: interface
=================================

1. Ports
========

All ports but the register port and ``cfg_*`` are timed on ``clk``. A
transfer on a valid/ready port happens in a cycle in which both are high at
the rising edge. A sender may drop its valid before the transfer, and a beat is taken
only in a cycle in which valid and ready are both high. Until the transfer
the sender may change the beat, header included, in any cycle, and only the
values at the handshake count. No output depends on
an input of the same clock in the same cycle. The budgets count from the mean clock arrival at the registers.

.. table:: Ports

   ===================  =====  ===  ===========  ===========================================
   Port                 Width  Dir  Budget (ps)  Function
   ===================  =====  ===  ===========  ===========================================
   ``clk``              1      in                Core clock, 1.0 GHz
   ``rst_n``            1      in                Core reset, active low, asynchronous at pin
   ``cfg_clk``          1      in                Configuration clock, 250 MHz
   ``cfg_rst_n``        1      in                Configuration reset, active low
   ``coef_valid``       1      in   400          Coefficient beat offered
   ``coef_ready``       1      out  500          Coefficient beat taken
   ``coef_data``        128    in   400          Eight coefficients, 16-bit two's complement
   ``coef_first``       1      in   400          First beat of a TU, header valid
   ``tu_size``          2      in   400          0 = 4x4, 1 = 8x8, 2 = 16x16, 3 = 32x32
   ``tu_qp``            7      in   400          QP, values above 79 act as 79
   ``tu_chroma``        1      in   400          1 for a chroma TU
   ``tu_snapshot``      8      in   400          Snapshot word of the TU
   ``lvl_valid``        1      out  450          Level beat offered
   ``lvl_ready``        1      in   450          Level beat taken
   ``lvl_data``         96     out  450          Eight signed 12-bit levels
   ``lvl_group_end``    1      out  450          Second beat of a group
   ``lvl_group_coded``  1      out  450          Own flag of the group, on its second beat
   ``lvl_tu_end``       1      out  450          Last beat of the TU
   ``lvl_tu_coded``     1      out  450          TU has a last group, on its last beat
   ``lvl_last_pos``     10     out  450          Last position, on the TU's last beat
   ``lvl_cost``         32     out  450          TU cost, saturated, on the TU's last beat
   ``snap_valid``       1      in   450          Snapshot write offered
   ``snap_ready``       1      out  500          Snapshot write taken
   ``snap_addr``        8      in   450          Snapshot word address
   ``snap_data``        64     in   450          Snapshot word
   ``reg_req``          1      in   1800         Register request, four-phase
   ``reg_write``        1      in   1800         1 for a write
   ``reg_addr``         12     in   1800         Word address
   ``reg_wdata``        32     in   1800         Write data
   ``reg_ack``          1      out  1800         Acknowledge
   ``reg_rdata``        32     out  1800         Read data, valid while ``reg_ack`` is high
   ``scan_en``          1      in                Scan shift enable, 0 in functional mode
   ``test_mode``        1      in                Test mode, 0 in functional mode
   ``scan_in``          16     in                Scan chain inputs
   ``scan_out``         16     out               Scan chain outputs
   ===================  =====  ===  ===========  ===========================================

2. Coefficient input
====================

A TU of N x N coefficients arrives in N*N/8 beats (2, 8, 32 or 128). The
first beat carries ``coef_first`` = 1 and the header (``tu_size``, ``tu_qp``,
``tu_chroma``, ``tu_snapshot``), and the others carry ``coef_first`` = 0. The
header is read only on the first beat. A sender that breaks this rule gets
unpredictable results until the next core reset.

For N of 8 or more, beat b carries row y = b / (N/8) and the eight columns
from x0 = 8 * (b mod N/8), with column x0 + i in
``coef_data[16i+15:16i]``. For N = 4, beat b carries rows 2b (slots 0 to 3)
and 2b + 1 (slots 4 to 7), with column i in slot i of its row.

``coef_ready`` is low during a core reset, while the pair for the next TU is
still being read, during a rate-table load or commit (section 5.3), and at 4
lanes before a TU's last beat until the read pass ahead has at most two
cycles left. It is a register and can fall or rise in any cycle.

The hold is decided in the cycle before the beat, and a pass counts from the
cycle after its TU's last bank write. A 4x4 TU whose first beat is taken in
the cycle right after the previous TU's last beat, and whose last beat
follows at once, is therefore not held. It then waits for the whole pass
ahead, at most 287 cycles behind a 32x32 TU.

3. Level output
===============

Each group leaves in two beats, in processing order. The first beat carries
in-group positions 8 to 15, with position 8 + i in ``lvl_data[12i+11:12i]``,
and the second carries positions 0 to 7, with position i in slot i. A level
is the chosen level with the coefficient's sign, in 12-bit two's complement,
and 0 when the level is 0.

.. table:: Flags on a level beat

   ===================  ============================================================
   Signal               Value
   ===================  ============================================================
   ``lvl_group_end``    1 on the second beat of every group, else 0
   ``lvl_group_coded``  The group's own flag on its second beat, else 0
   ``lvl_tu_end``       1 on the second beat of group 0, the TU's last beat
   ``lvl_tu_coded``     1 if the TU has a last group, on the last beat, else 0
   ``lvl_last_pos``     Last scan position on the last beat (0 if not coded), else 0
   ``lvl_cost``         TU cost on the last beat, else 0
   ===================  ============================================================

A group is coded when its own flag is set, the TU is coded and the group's
index is at most that of the group holding ``lvl_last_pos``. Levels beyond the
last position, and levels of groups that are not coded, are not forced to zero
on the port. The receiver discards them.

Once ``lvl_valid`` is high, it stays high and the beat stays unchanged until
it is taken. ``lvl_ready`` may fall in any cycle. The block then stops its
read side within its stall tree and holds every beat under way in its skid
FIFO, so no beat is lost or repeated. TUs leave in the order they arrived.

With ``lvl_ready`` held high since the first beat of the oldest TU in the
block, the cost beat of every TU is taken at most 1024/LANES + 32 cycles
after its last coefficient beat (288 at 4 lanes), and a stream of 32x32 TUs
is taken at one TU per at most the same number of cycles.

A TU sent to an idle block (no TU in flight and the output drained), with
``coef_valid`` high on every beat and ``lvl_ready`` held high, has the
latency below. It is counted from the handshake of the TU's last coefficient
beat to the handshake of its last level beat (``lvl_tu_end``). Where two
values are given, the TU takes one or the other, by the phase of the rate
engines' alternating threads when its groups arrive. That phase is not seen
at the ports, and both values occur in normal use. The figures were measured
by the testbench's operands run, in the 4-lane build and in a build at 8
lanes, and that run fails when a TU takes any other count.

.. table:: Latency of an isolated TU, idle block, lvl_ready high (cycles)

   =====  ==========  ========
   TU     4 lanes     8 lanes
   =====  ==========  ========
   4x4    32 or 33    31 or 32
   8x8    44 or 45    38
   16x16  92 or 93    62
   32x32  284 or 285  158
   =====  ==========  ========

4. Snapshot writes
==================

4.1 Port
--------

A transfer on ``snap_*`` writes ``snap_data`` to word ``snap_addr`` of the
snapshot bank. ``snap_ready`` is low during a core reset and in the cycle
after one in which both a snapshot write and a TU's first beat were taken.

4.2 Word format
---------------

The word format is given in section 2.7 of the block specification: 32
two-bit fields, each the starting state of one kind of group.

4.3 Contents after reset
------------------------

The bank has no reset. Its words keep their values over both resets and are
unknown after power-up, so the entropy coder must write every word that a TU
names before that TU.

4.4 Ordering against TUs
------------------------

A TU samples its snapshot word at the handshake of its first beat. A snapshot
write taken in an earlier cycle is seen by that TU. A write taken in the same
cycle or later is not seen by it, but is seen by every TU whose first beat
comes after the write.

5. Register port
================

5.1 Handshake
-------------

The port is a four-phase request and acknowledge on ``cfg_clk``. The host
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
holds them until ``reg_ack`` rises. It then drops ``reg_req``, and the block
drops ``reg_ack`` after that. ``reg_rdata`` is valid while ``reg_ack`` is high
after a read, and is 0 after a write. ``reg_ack`` stays high, with
``reg_rdata`` unchanged, for as long as the host holds ``reg_req``. The host
raises the next request only after ``reg_ack`` has fallen.

Every access is performed in the core domain. An access takes a few core and
configuration cycles, and a rate-table command waits as section 5.3 says.

5.2 Register map
----------------

Addresses are word addresses. A read of an address not listed returns 0, and
a write to it has no effect. A read of a W register returns 0 and has no
effect. Bits not listed read as 0.

.. table:: Registers

   ==============  ===========  ======  ==================================================
   Address         Name         Access  Contents
   ==============  ===========  ======  ==================================================
   0x000 to 0x04F  SCALE[qp]    RW      [15:0] forward scale S of QP qp
   0x080 to 0x0CF  DEQUANT[qp]  RW      [15:0] inverse scale D, [20:16] inverse shift E
   0x100 to 0x107  RATE_STAGE   RW      Bits 32j+31:32j of the staged 256-bit rate word
   0x108           RATE_COMMIT  W       [5:0] table address. Writes the staged word
   0x109           RATE_FETCH   W       [5:0] table address. Reads the word into the stage
   0x10A           RATE_LOAD    RW      [0] LOAD, holds the input closed for a table load
   ==============  ===========  ======  ==================================================

The operand tables, the stage and the rate tables have no reset. They keep
their values over both resets and are unknown after power-up. RATE_LOAD is
cleared by a core reset only.

5.3 Rate-table loads
--------------------

A TU is accepted at its first beat and uses the rate tables as they are when
its first beat is taken. To change the tables without mixing two slices in
one TU, the host writes RATE_LOAD = 1, commits every word of the new table,
and writes RATE_LOAD = 0. The accesses behave as follows.

* RATE_LOAD = 1: the block keeps taking beats until the current TU's last
  beat, then holds ``coef_ready`` low, waits until every accepted TU has left
  the engines, and then acknowledges.
* RATE_COMMIT and RATE_FETCH: the block closes the input and waits in the same
  way, writes the staged word to both tables (or reads table 0 into the
  stage), and acknowledges. If LOAD is 0, the input opens again after the
  access, so a single commit is a complete load of one word.
* RATE_LOAD = 0: the input opens again and the access is acknowledged at
  once.

No TU is ever split between two table contents, and no engine read meets a
table write.

5.4 Operand writes against TUs
------------------------------

A TU uses the SCALE and DEQUANT entries of its QP as they are at the
handshake of its first beat. A TU whose first beat is taken after ``reg_ack``
of a write has risen uses the new value. A TU whose first beat is taken before
``reg_req`` of that write rose uses the old value. For a TU whose first beat
falls between the two, the order is free.

6. Resets
=========

Each reset acts on its own domain. Table contents, the stage and the
snapshot bank keep their values over both resets.

.. table:: Reset of one domain alone

   ======================  =========================================================
   Reset                   Effect
   ======================  =========================================================
   Core (``rst_n`` low)    All TUs in the block are dropped, including beats not yet
                           taken at the output. ``coef_ready``, ``snap_ready`` and
                           ``lvl_valid`` are low from the first cycle of the reset
                           until it ends. RATE_LOAD is cleared. A register access
                           that reaches the core side during the reset waits until
                           it ends, and is then performed and acknowledged.
   Config (``cfg_rst_n``)  ``reg_ack`` is low during the reset. An access cut by the
                           reset may or may not have taken effect. The host may drop
                           ``reg_req`` at any time during the reset, and until the
                           reset acts ``reg_ack`` can still rise for the cut access.
                           The core side drops a waiting access when its request
                           falls and never acknowledges it. A request that is still
                           high when the reset ends is taken as a new access, with
                           ``reg_write``, ``reg_addr`` and ``reg_wdata`` as they are
                           then. The core's traffic is not affected.
   ======================  =========================================================

A reset pin passes a two-flop synchronizer without an asynchronous clear and
a two-level tree before it acts. Each reset pin must be held low for at least
one period of its clock plus the synchronizer's setup and hold time, so that
a rising edge samples it. A shorter pulse may be missed. A pulse that one
edge samples resets the domain for one cycle.

``coef_ready``, ``snap_ready`` and ``lvl_valid`` fall at the fourth rising
edge of ``clk`` after ``rst_n`` falls. The logic behind them leaves its reset
at the fourth rising edge after ``rst_n`` rises, and ``coef_ready`` and
``snap_ready`` open at the fifth, so the core reset ends there. ``lvl_valid``
stays low until a TU taken after the reset has been processed. ``reg_ack``
follows ``cfg_rst_n`` in the same way on ``cfg_clk``.

After a core reset the next beat taken must be the first beat of a TU. An
access that the core had not yet performed when its reset came, one waiting
for the engines included, is performed after it. One that it had performed
may or may not be performed again, and is acknowledged once. A host that
needs LOAD reads RATE_LOAD after every core reset (block specification,
section 4.2). The first cycle after either reset ends is an ordinary cycle:
a transfer offered in it is taken as usual.
