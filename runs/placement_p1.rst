=======================================
P1: first placement at 4 lanes
=======================================

P1 took the 4-lane netlist of S2 through the floorplan, global placement
with scan stitching, placement repair and detailed placement, with the hooks
of the flow as they were before the setup repair at placement was added. It
decided that the engines' decision stage must be split in the RTL.

The outline derived at 46% utilization from the scan netlist is a core of
509.3 um by 102.1 um (die 511.5 um by 104.2 um), a 5:1 strip. Global
placement ended with these lines::

    [INFO GPL-0056] Minimum observed routing congestion: 1.0823
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0424
    [INFO GPL-1014] Final placement area: 21353.30 (+9.64%)

Timing at SS in the functional view (scan enable and test mode at 0), ideal
clocks, 5% derates and 10% on the SRAMs, placement parasitics, before any
setup repair:

.. table:: Worst setup slack by unit, P1

   ======================  ==========  ============  =========
   Unit                    WNS (ps)    TNS (ps)      Endpoints
   ======================  ==========  ============  =========
   Engine 0                -350.2      -66,613       417
   Engine 1                -168.7      -37,003       416
   Lane 2                  -135.2      -4,206        52
   Lane 1                  -114.7      -2,164        43
   Settle                  -104.8      -2,916        70
   Lane 3                  -102.3      -3,250        59
   Lane 0                  -87.3       -2,031        48
   Bank a0 (input pins)    -22.3       -38           2
   ======================  ==========  ============  =========

Hold at FF missed by up to 12 ps on the rate table and snapshot bank inputs,
which the hold repair after the tree is to take. The worst path runs from
the cost register of engine 0 through the window clamp, the rate additions,
the choice and the two-position state chain to the decision register, about
30 cells. At synthesis, with ideal clocks and plain flops, the same path had
98 ps of slack, so placement, scan flops and derates cost it about 450 ps.

The picture shows engine 1 placed at the east end, beyond ``u_rate1`` and
away from the network at the center, since the placer has no region
guidance. The fix that followed was in the RTL: the state-independent
comparison moves into a stage of its own ahead of the state chain, the
settle and lane stages are split where they are deep, and a setup repair
runs after placement repair.

P1r ran P1 again from its global placement with the setup repair added after
the placement repair (``flow/resize.tcl``, 30% of the violating endpoints, 20
passes). The repair took 910 s and ended with this line::

    [WARNING RSZ-0062] Unable to repair all setup violations.

.. table:: P1 against P1r, worst setup slack (ps)

   ==========  =======  =======
   Unit        P1       P1r
   ==========  =======  =======
   Engine 0    -350.2   -142.9
   Engine 1    -168.7   -130.2
   Lane 2      -135.2   -120.8
   Lane 1      -114.7   -116.1
   Settle      -104.8   -108.3
   Lane 3      -102.3   -100.5
   Lane 0      -87.3    -89.5
   ==========  =======  =======

The repair took the engines' worst paths most of the way but left the lanes
and settle, whose stages are deep in logic, so the RTL changes went ahead.
