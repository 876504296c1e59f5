======================================
RDOQ quantizer: design review findings
======================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and a second set of cases was read against
the plan later. Each row gives the failing case, its severity, the fix now in
the specification and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``).

.. table:: Review findings

   ====  ========  ===========================================  ==============================================  =====================================
   ID    Severity  Failing case                                 Fix                                             Covered by
   ====  ========  ===========================================  ==============================================  =====================================
   R1    Serious   The late thread of an engine read positions  Rows 2 and 3 are sent first, each stage reads   ``test=workload`` (every level of
                   2 to 0 of its group after the next group     its own positions in its own cycle, and a       back-to-back 32x32 TUs checked) and
                   had overwritten them.                        thread starts after the first beat lands.       the slot assertion in ``u_network``
   R2    Serious   Back-to-back 4x4 TUs with alternating        Each TU's word is held in a tagged queue        ``test=snapshot``
                   snapshots handed a TU the word of a TU       until its read pass.
                   seven places later.
   R3    Serious   At 4 lanes a waiting TU saw about 408        At 4 lanes ``coef_ready`` takes a TU's last     The bench's latency bound of 288
                   cycles of latency against 288.               beat only when the pass ahead has at most       cycles at the 4-lane default, on
                                                                two cycles left.                                every TU of ``test=workload`` and
                                                                                                                on each TU of the other runs that
                                                                                                                no stall or reset reached
   R4    Serious   The center could not hold its flops, and     Center widened, rate tables at its ends with    Placement run of the trial netlist
                   macros stood on the network's path.          pins inward, snapshot bank on the pinless       and the floorplan check in CI
                                                                side of ``u_rate1``.
   R5    Serious   A configuration reset during a waiting       The core acts only on a request still high      ``test=reset_cfg``
                   commit made the next access acknowledged     and drops a waiting access when it falls. The
                   but not performed.                           configuration side raises a request only after
                                                                it has seen the acknowledge low.
   R6    Serious   A commit landed in the middle of an          A commit closes the input and waits until       ``test=commit``
                   accepted TU and met engine reads.            every accepted TU has left the engines.
   R7    Serious   The whole IR-drop limit was given to the     The block takes 1.5% per rail, the top the      Sign-off drop analysis with feed
                   block, leaving nothing for the top.          other 1.5%.                                     points at the M8 crossings
   R8    Minor     A 12-bit magnitude does not fit a signed     L0 is clipped to 2047 before the candidates.    ``test=extremes``
                   12-bit level.
   R9    Minor     A scale write could reach a TU that had      Operands are latched per bank pair at the       ``test=operands``
                   started before it.                           TU's first beat.
   R10   Minor     No field gave the final coded-group mask.    No mask. A group is coded when its flag is      Interface section 3 and the bench's
                                                                set and it lies at or before the last group.    output checker
   R11   Minor     A ready port could accept in the first       Ready flops and the output register's valid     ``test=reset_core`` port assertions,
                   cycle of a reset.                            and flags are cleared by both tree levels, so   a reset that one edge samples among
                                                                a port closes with the logic behind it and      them
                                                                opens one edge after that logic leaves reset.
   R12   Minor     Output flags were unknown after reset.       The flag bits of the output register are        Four-state simulation after reset
                   reset.
   R13   Minor     A TU with no coded group and a TU whose      ``lvl_tu_coded`` is added to the TU's last      ``test=extremes`` and ``test=cases``
                   last position is the DC coefficient gave     beat.
                   the same last position.
   R14   Serious   A commit that reached the core after beat    The input keeps taking beats to the TU's last   ``test=commit``
                   40 of a 32x32 TU closed the input while the  beat, then closes. A TU is accepted at its
                   TU waited to leave the engines, a hang.      first beat and uses the old word.
   R15   Serious   The distortion had no unit, so an error of   Distortion is the reconstruction error in       Model tests and ``test=extremes``
                   4096 wrapped to 0 in 24 bits and a TU 8 QP   coefficient units from the DEQUANT table,
                   off the slice QP was weighted four times     clipped to 32767 and kept as bits 29:6 of its
                   too low.                                     square. Rates add eight bits below it.
   R16   Serious   A table reload under traffic gave one TU     RATE_LOAD closes the input at a TU boundary     ``test=commit``
                   rates from two slices.                       and drains the engines until the load ends.
   R17   Serious   Snapshot fields, run and level classes and   The state, the rate index, the group flag,      Model tests and ``test=cases``
                   the rate index were undefined, so model and  last-position rates and the snapshot fields
                   RTL could share a private layout.            are defined in the specification.
   R18   Minor     The time at which a TU samples its snapshot  The sample point is the first-beat handshake,   ``test=snapshot``
                   was undefined.                               and writes in the same cycle are not seen.
   R19   Minor     At 4 lanes every lane takes its column from  The bank read data is registered at the lane    Placement runs P1 to P3 (bank read
                   whichever bank holds the row, so half of     before any logic, so the crossing has a whole   paths by unit in ``runs/``)
                   each bank word crosses the center to the     cycle less the SRAM's access time.
                   far lanes.
   ====  ========  ===========================================  ==============================================  =====================================
