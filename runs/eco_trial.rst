.. ==========================================================================
.. eco_trial.rst : trial of the post-route ECO stage on a small design
.. ==========================================================================

==========================================
Post-route ECO stage: trial on a small case
==========================================

The flow's ``eco`` stage (``flow/eco.tcl``, ``flow/eco_extract.tcl``,
``flow/eco_common.tcl``) takes the routed database with its fillers,
extracts it, times both corners on the extraction and, where setup or hold
miss their margins, repairs them with incremental global and detailed
routing. It was tried on ORFS's own ``gcd`` for asap7 (430 components,
85% utilization), taken through ORFS's stock scripts to a detailed route
that converged (9, 8, then 0 violations) and fillers, with the slow and
fast corners loaded as in rdoq's flow. The trial copies of the three
scripts differed from the committed ones only in the ``set_case_analysis``
lines on ``scan_en`` and ``test_mode``, ports that ``gcd`` lacks. Each
session ran on 2 threads.

1. Extraction in the same session breaks the route
===================================================

The first version extracted the database (``extract_parasitics``) in the
session that then routed. Its detailed route stopped at the end with
``DRT-0206 checkConnectivity error`` and ``pin not visited`` on dozens of
nets that no repair had touched. Two sessions separate the causes, each
loading the routed database, removing the fillers and running
``detailed_route``:

.. table:: Detailed route in a new session on the routed gcd

   ======================================================  ==============================
   Session                                                 Result
   ======================================================  ==============================
   No other command                                        4, 4, 4, 0 violations; routed
   ``global_route -start_incremental``, ``-end_incremental``  4, 4, 4, 0 violations; routed
   ``extract_parasitics`` first                            ``pin not visited``, DRT-0206
   ======================================================  ==============================

The extraction rewrites the nets' wires, after which the router no longer
finds its own routes on the pins. The stage therefore extracts in a session
of its own (``eco_extract.tcl``), which writes the SPEF and is never saved,
and the repair session reads that SPEF for each corner.

2. Repair
=========

With a hold margin of 40 ps and setup repair on, the repair added 37 hold
and 25 setup buffers, and ``detailed_placement`` around the locked cells
failed (``DPL-0036``) at gcd's 85% utilization, and failed again with every
cell free. The stage keeps the second attempt, and rdoq's core, at 46 to
50%, has the room that gcd lacks. The trial was then run with a hold margin
of 5 ps and setup repair off (gcd's 310 ps clock misses by 786 ps at SS):

.. table:: ECO trial on gcd, hold margin 5 ps

   =====================  ==================  ==========================
   Step                   Figure              Log line
   =====================  ==================  ==========================
   Before (extraction)    hold -11.6 ps (FF)  ``FLW-0901 ECO before``
   Repair                 1 hold buffer       ``RSZ-0032``
   Nets routed again      2                   ``FLW-0903``
   Detailed route         5, 4, 4, 0          ``DRT-0199``
   After (extraction)     hold +6.4 ps (FF)   ``FLW-0901 ECO after``
   =====================  ==================  ==========================

The whole stage (two extractions and the repair session) took under a
minute.

3. The violation check fails on a bad route
===========================================

The stage fails when the router leaves violations. With the router cut to
its first pass (``DETAILED_ROUTE_END_ITERATION = 0``), the same repair left
5 violations and the stage stopped::

   [INFO FLW-0908] ECO: detailed route left 5 violations
   [ERROR FLW-0904] ECO: detailed route left 5 violations (.../5_4_eco_drc.rpt)

With 64 passes it ended at 0 and wrote ``5_route.odb``.

4. Not tried
============

The stage has not run on rdoq. Its time on rdoq is not known: a new router
session on a saved route spent its first passes on the whole die in the
restart study (``runs/drt_study.rst``). ``DRT-1231`` (a pin without an
access point on an untouched net), met elsewhere after an ECO, is not
handled by the script.
