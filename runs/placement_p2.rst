==============================================
P2: engine and settle split, setup repair
==============================================

P2 placed the RTL in which the engines' state-independent comparisons have a
stage of their own and settle registers its input and its TU result (run S3
synthesized it to 132,604 cells). The flow now runs a setup repair after the
placement repair of slews and loads, with scan enable and test mode held at
their functional values. It decided that the lanes' reconstruction and error
stages are the next limit.

The outline derived at 46% is a core of 510.6 um by 102.6 um (die 512.8 um by
104.8 um, 4.98:1). Global placement ended with these lines::

    [INFO GPL-0056] Minimum observed routing congestion: 1.0624
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0633
    [INFO GPL-1014] Final placement area: 20759.49 (+5.52%)

The setup repair took 539 s and ended at::

    final | 99 | 2813 | 209 | 8 | 206 | +0.1% | -57.623 | -2209.4 | -1446.7 | 139 | g_lane\[0\].u_lane/recon_high_4\[17\]

After detailed placement, at SS in the functional view with ideal clocks, 5%
derates, 10% on the SRAMs and placement parasitics:

.. table:: Worst setup slack by unit, P1 against P2

   ==========  ==============  ==============
   Unit        P1 WNS (ps)     P2 WNS (ps)
   ==========  ==============  ==============
   Engine 0    -350.2          -31.7
   Engine 1    -168.7          -49.7
   Lane 0      -87.3           -46.4
   Lane 1      -114.7          -10.7
   Lane 2      -135.2          -14.8
   Lane 3      -102.3          -14.1
   Settle      -104.8          met
   Block TNS   -118.2 ns       -1.39 ns
   ==========  ==============  ==============

The worst path now runs from an engine's thread select through the choice of
the thread's rate word into the decision register. Hold at FF misses by up to
9.5 ps on the inputs of ``u_rate0`` and ``u_snapshot``, which is left to the
hold repair after the clock tree. The setup path from ``scan_en`` to the scan
enable pins shows -330.8 ps at the core period, which does not bind: in the
``shift`` mode the period is 10 ns.

The placed design holds 142,000 cells (136,968 standard cells without taps),
19,293 um2 with taps and 46.9% utilization. SLVT is 19.7% of the cells. The
floorplan check passes (utilization at the floorplan 45.8%, every macro
position, orientation and keep-out, pin sides, layers and the 16 chains of
1,321 to 1,324 core flops and 90 ``cfg_clk`` flops). The region check passes.

.. table:: Regions of P2 (block density 42.6%)

   ============  ==================  ========  ======================
   Region        x span (um)         Density   Nets across east edge
   ============  ==================  ========  ======================
   West end      1.1 to 41.9         34.6%     386
   West lanes    41.9 to 133.8       40.9%     1,313
   Center        133.8 to 378.9      46.4%     1,256
   East lanes    378.9 to 470.9      41.8%     930
   East end      470.9 to 511.7      36.3%
   ============  ==================  ========  ======================

Each boundary offers 6,591 horizontal tracks on M2, M4 and M6 across the core
height, of which the check allows half.
