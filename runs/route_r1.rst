==========================================
Run R1: global and detailed route
==========================================

R1 continues from the tree of C5 (``runs/clock_tree_c1.rst``), with the
flow of commit ``bce5e18`` and the frozen RTL. Timing is at SS in the
functional view (``scan_en`` and ``test_mode`` at 0) with propagated clocks,
5% derates and 10% on the SRAMs, and hold at FF, on the router's own
parasitics. SRAM timing rests on typical-only views, so the figures that
depend on it are estimates.

Global route
============

Global routing on M2 to M7 finished with no overflow, and antenna repair
found nothing to mend. The vertical layers M5 and M7 carry little.

.. table:: Global route, R1

   ======  ==========  ==========
   Layer   Usage (%)   Overflow
   ======  ==========  ==========
   M2      48.0        0
   M3      29.8        0
   M4      38.6        0
   M5      5.3         0
   M6      29.3        0
   M7      0.3         0
   ======  ==========  ==========

The total wire length is 1.35 m over 145,392 nets. On global-route
parasitics setup read -166.6 ps before repair. The repair, with
``scan_en`` and ``test_mode`` held at 0, took it to -125.2 ps (TNS -14.6 ns,
558 endpoints), and hold repair added 1,312 buffers for a worst hold slack
of +8.4 ps. SLVT is 20.3% of the cells.

.. table:: Timing through the routed run

   ==========================  ==========  ==========  ===========  =========
   Point                       WNS (ps)    TNS (ns)    Endpoints    Hold (ps)
   ==========================  ==========  ==========  ===========  =========
   Placement (P3)              -30.8       -0.32       25           -9.3
   Tree, repaired (C5)         -116.4      -4.19       288          +8.7
   Global route, repaired      -125.2      -14.6       558          +8.4
   ==========================  ==========  ==========  ===========  =========

The failing paths are the lane stages that end in the squarers and the
reconstruction (``recon_low_4``, ``recon_high_4``) and the engines' level
choice (``d_chosen``). The lane stages met at placement with ideal clocks,
and lose about 100 ps to the arrival spread of the tree.

Detailed route
==============

Detailed routing ran on 12 threads and stopped 53 minutes in, at 70% of its
first pass, with 20,791 violations open::

    [ERROR DRT-0255] Maze Route cannot find path of net bank_read_data\[209\]
    in worker of routeBox ( 442890 0 ) ( 446880 3990 ).

Six nets failed, all on pins of ``u_bank_a0`` and ``u_bank_b1`` within 20 um of
the south edge. The router had warned at the start that every signal pin of
the four coefficient banks is off the routing grid (DRT-0418, 138 pins per
bank), while the pins of the rate tables and the snapshot bank are on it.
A check of the database confirmed it: the centre lines of the bank pins miss
the M4 tracks, which start at 12 nm with a 48 nm pitch, because the banks
stand at the core's south edge. The floorplan now moves each macro by less
than one track pitch so that its pins lie on the tracks. The routing peaked
at 46 GB of the machine's 47 GB, so the next run routes on 8 threads.

Not run
=======

Fill, the final database, GDS, the hand-off views and the whole sign-off
were not reached. The logic checks were run on the global-route netlist as
a preview: ``equiv``, ``structure``, ``crossings`` (with the crossing list
it led to) and ``size`` passed.
