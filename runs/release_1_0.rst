=============================
Release 1.0: the release run
=============================

Release 1.0 is the design, constraints and flow of commit ``e148bd0``:
R12's flow (the post-route ECO of ``db317bf``, which times port paths as
sign-off does), the clock split of trial T1 present but off
(``RDOQ_CLOCK_SPLIT = 0``), and the pending rows of that commit. Its
release run, R13, is ``make signoff SIGNOFF_FLAGS=--record JOBS=12`` under
``/usr/bin/time -v`` in a clean clone of that commit with an empty
``build/``, started at 02:38:50 UTC on 2026-12-23. Figures through an SRAM
are estimates (typical-only views).

1. Stages
=========

.. table:: R13, stage ends (UTC, 2026-12-23) and time

   ============  ========  =========
   Stage         End       Time
   ============  ========  =========
   synthesis     02:47:15  8 min
   floorplan     02:49:36  2 min
   global place  03:03:12  14 min
   place         03:10:42  7 min
   tree          03:37:15  27 min
   global route  04:26:39  49 min
   route         06:43:22  2 h 17 min
   ECO           07:43:36  60 min
   final, GDS    08:05:51  22 min
   sign-off      n/a       started 08:06, not ended at 08:24
   ============  ========  =========

This machine ran the stages up to global route about twice as slowly as
R12's (the tree 27 min against 13, global route 49 against 25), and the
router 2 h 9 min against 1 h 4 min at 28 h 25 min of CPU time on 14
threads (R12: 14 h 0 min). The results were R12's to the figure:

.. code-block:: text

   global route   tns max -939.7   wns max -26.8   507 hold buffers   (R12: the same)
   router passes  33,331  2,751  1,243  8  2  2  0 violations           (R12, R11, R9d: the same)
   [INFO DRT-0267] cpu time = 28:24:36, elapsed time = 02:09:04, memory = 7988.76 (MB), peak = 45788.37 (MB)
   Total wire length = 1130960 um.   Total number of vias = 1488418.    (R12: the same)

2. ECO
======

The post-route ECO made R12's swaps in R12's rounds, every session ending
cleanly:

.. code-block:: text

   [INFO FLW-0901] ECO round setup 1: setup -27.7 ps (TNS -169.5 ps), hold -4.7 ps
   [INFO FLW-0918] ECO max swaps: 29 paths under 2 ps, 405 cells on them, 133 to swap, 272 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO round setup 2: setup -4.3 ps (TNS -8.9 ps), hold -4.7 ps
   [INFO FLW-0901] ECO round setup 3: setup -4.3 ps (TNS -8.5 ps), hold -4.7 ps
   [INFO FLW-0901] ECO round skew 2: setup 2.2 ps (TNS 0.0 ps), hold -4.7 ps
   [INFO FLW-0920] ECO slew swaps: 1 data drivers; 17 clock pins over 64 ps, 1 leaves to swap, 11 refused
   [INFO FLW-0918] ECO min swaps: 7 paths under 3 ps, 20 cells on them, 12 to swap, 8 without a next flavour, 0 held by the guard
   [INFO FLW-0901] ECO round hold 2: setup 2.2 ps (TNS 0.0 ps), hold 3.7 ps
   [WARNING FLW-0916] ECO: setup 2.2 ps, hold 3.7 ps, 0 data pins over their slew limit, 15 clock pins over 64 ps, SLVT 16.85% after threshold-voltage swaps
   eco: 151 threshold-voltage swaps in 6 rounds, margins missed

The margins are "missed" only on the 15 clock pins over 64 ps at SS on
the flow's extraction, which the ECO cannot reach (``route_r9.rst``,
section 6). The placement gave ``make regions`` R12's figures (west end
36.4%, east end 37.5%, block 43.4%; REGIONS PASS).

3. Sign-off and project scripts
===============================

The whole ``signoff run signoff/rdoq.toml -j 12 --record`` started at
about 08:06 UTC. When this record was written, at 08:24 UTC, it had ended
these checks:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    6 of 6 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 727 s
   PASS  bench        16 of 16 items passed, 778 s
   PASS  coverage     3 of 3 items passed, 969 s
   PASS  lvs          7 of 7 items passed, 1098 s

The long checks (routing, DRC, electrical, parasitics, IR, slack,
clocks and the simulations) were still running, so R13 has no verdict, and
``runs/signoff.csv`` still holds R12's recorded figures. The lock check
ran in this clone and passed. R12, the same flow from an empty build with
the same route and ECO, passed every check but the clock-pin slew at TT
(``route_r12.rst``, section 3.3).

Beside the run, on R13's final database: ``scripts/utilization.py`` gave
148,211 standard cells, 5,032 taps and 7 macros, utilization 49.63% (R12:
the same), and ``flow/layout_picture.py`` wrote a file byte-identical to
the committed layout picture. The project scripts that ``make signoff``
runs after sign-off (scan shift, four-state, SLVT share, the four reports)
had not started.

Open: the verdict of R13, the clock-pin slew at TT (pending, four
attempts), and the hand-off views and network report of R13's database,
which were not built; those of R12 (``route_r12.rst``, section 3.5) are
the latest.

4. First release run: R11, commit de79633
=========================================

The first release run, R11, of commit ``de79633`` (the flow before the
ECO change of ``db317bf``) was ``make signoff SIGNOFF_FLAGS=--record JOBS=12`` in a
clean clone of that commit with an empty ``build/``, started at 09:22:43
UTC on 2026-12-22. It rebuilt R9d's route exactly (router passes 33,331,
2,751, 1,243, 8, 2, 2, 0 violations; router 2 h 55 min, peak 46.8 GB) and
the ECO of R9f (setup -27.7 to +2.2 ps, hold -4.7 to +3.7 ps on the flow's
extraction, 169 swaps in 6 rounds, no crash). The whole sign-off run had
not ended when it was recorded: its routing check was still running, so no
verdict and no ``runs/signoff.csv`` renewal exist. Figures through an SRAM
are estimates (typical-only views).

Sign-off lines read from the run's log before its end:

.. code-block:: text

   PASS  lvs          7 of 7      PASS  grid         7 of 7
   PASS  electrical   13 of 13    PASS  parasitics   3 of 3
   PASS  drc          3 of 3      PASS  ir           2 of 2
   PASS  equiv, crossings, bench, coverage, gatesim, mutants, power,
         rtl, constrained, exceptions, sdc, corners, macros, size,
         structure, placement, design
   OPEN  slack        34 of 36: hold/func/SS and hold/shift/SS -0.14 ps,
         scan_in[0] to g_lane[1].u_lane/magnitude_1[0] SI, 1 endpoint;
         setup at SS passes
   OPEN  clocks       14 of 16: slew at TT 77.2 ps at
         u_coef_in/start_qp[0], 6 of 20,536 pins over 60 ps
   N/A   lock         the clone had no lock folder beside it

Project scripts beside the run on the same database: SCAN_SHIFT PASS,
FOURSTATE PASS, SLVT share 17.54% PASS, tree targets missed 6 of 38 at SS
and 3 at FF. Network report on sign-off's SS and FF extraction: every stage
meets setup and hold, the same figures as R9e (worst setup 14.4 ps, lane 0
result at SS; worst hold 4.0 ps, lane 2 result at FF). Hand-off views
built and loaded: abstract and models agree on 486 pins, load test met at
both corners (least 52.7 ps of hold at SS through lvl_valid).

Open: hold at SS misses by 0.14 ps on one scan input, since the release's
ECO read the flow's corners only; the clock-pin slew at TT (6 pins). The
block is not signed off.

After R11
---------

The hold miss was traced to the ECO's port reference: it kept the register
that the tree stage had chosen as the mean clock arrival, 11.6 ps late at
SS on the routed database. Commit ``db317bf`` has the ECO choose it on the
routed extraction. Run R12, that flow from an empty build
(``route_r12.rst``), passes setup and hold at every corner in sign-off and
leaves the clock-pin slew at TT as the one open check. R12 was not made
from a clean clone; release 1.0 is therefore commit ``e148bd0`` with its
release run R13 (sections 1 to 3).
