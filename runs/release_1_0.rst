=============================
Release 1.0: the release run
=============================

Release 1.0 is the design, constraints and flow of commit ``de79633``. Its
release run, R11, is ``make signoff SIGNOFF_FLAGS=--record JOBS=12`` in a
clean clone of that commit with an empty ``build/``, started at 09:22:43
UTC on 2026-12-22. It rebuilt R9d's route exactly (router passes 33,331,
2,751, 1,243, 8, 2, 2, 0 violations; router 2 h 55 min, peak 46.8 GB) and
the ECO of R9f (setup -27.7 to +2.2 ps, hold -4.7 to +3.7 ps on the flow's
extraction, 169 swaps in 6 rounds, no crash). The whole sign-off run had
not ended at this record: its routing check was still running, so no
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

After the release
=================

The hold miss was traced to the ECO's port reference: it kept the register
that the tree stage had chosen as the mean clock arrival, 11.6 ps late at
SS on the routed database. Commit ``db317bf`` has the ECO choose it on the
routed extraction. Run R12, that flow from an empty build
(``route_r12.rst``), passes setup and hold at every corner in sign-off and
leaves the clock-pin slew at TT as the one open check. R12 was not made
from a clean clone, so release 1.0 remains the commit and run above.
