==========================================
P3: lane stages split, placement closed
==========================================

P3 placed the RTL with the lanes' reconstruction and error stages split (two
more cycles of latency), on the flow of P2. Synthesis gave 132,690 cells.
It is the placement that the README's figures come from.

The outline derived at 46% is a core of 513.9 um by 102.6 um (die 516.0 um by
104.8 um, 5.0:1). Global placement ended with these lines::

    [INFO GPL-0056] Minimum observed routing congestion: 1.0557
    [INFO GPL-1005] Routability final weighted congestion: 1.0591
    [INFO GPL-1014] Final placement area: 20682.37 (+4.39%)

The setup repair at placement took 330 s (539 s in P2). After detailed
placement, the excerpt of ``3_place_timing.rpt`` is::

    slow max: worst -30.8 ps, total -320.0 ps, 25 failing endpoints
      g_engine[0].u_engine         worst    -30.8 ps  total     -158.2 ps  endpoints     11
      g_engine[1].u_engine         worst    -27.4 ps  total     -105.1 ps  endpoints      9
      g_lane[3].u_lane             worst    -24.4 ps  total      -54.9 ps  endpoints      4
      g_lane[1].u_lane             worst     -1.8 ps  total       -1.8 ps  endpoints      1
    slow min: worst 0.0 ps, total 0.0 ps, 0 failing endpoints
    fast min: worst -9.3 ps, total -525.3 ps, 120 failing endpoints
      u_rate0                      worst     -9.3 ps  total     -221.9 ps  endpoints     57
      u_snapshot                   worst     -8.4 ps  total     -293.6 ps  endpoints     59

.. table:: P2 against P3

   ============================  ==========  ==========
   Figure                        P2          P3
   ============================  ==========  ==========
   WNS at SS (ps)                -49.7       -30.8
   TNS at SS (ns)                -1.39       -0.32
   Failing endpoints at SS       144         25
   Worst hold at FF (ps)         -9.5        -9.3
   Placed cells (with taps)      142,000     139,449
   Cell area with taps (um2)     19,293      19,222
   Utilization after placement   46.9%       46.4%
   SLVT share                    19.7%       18.7%
   ============================  ==========  ==========

The worst paths now run from an engine's first-pair flag through the choice
of the thread's rate word into the decision register, and in lane 3 from the
bank read into the lane. Hold at FF misses by up to 9.3 ps on SRAM inputs
and is left to the hold repair after the clock tree.

The floorplan check passes. The region check fails by 0.2 points: the west
end holds 31.9% against a block density of 42.1%, where P2 held 34.6%
against 42.6%.

.. table:: Regions of P3 (block density 42.1%)

   ============  ==================  ========  ======================
   Region        x span (um)         Density   Nets across east edge
   ============  ==================  ========  ======================
   West end      1.1 to 42.2         31.9%     490
   West lanes    42.2 to 134.7       41.7%     1,411
   Center        134.7 to 381.3      46.1%     1,303
   East lanes    381.3 to 473.8      41.9%     931
   East end      473.8 to 514.9      33.6%
   ============  ==================  ========  ======================

Each boundary offers 6,591 horizontal tracks on M2, M4 and M6, of which the
check allows half. The placer has no region guidance, and the region edges
are still the plan's first estimates. The fix left open is to set the region
widths again from the synthesized unit areas, which narrows the two ends.

The project's other checks ran on P3's databases. The scan shift simulation
passed on the stitched global placement: chains 0 to 14 hold 1,362 or 1,363
core flops each and chain 15 holds the 90 ``cfg_clk`` flops, and every chain
shifted its pattern with no mismatch. The four-state check passed on the S4
netlist, with ``coef_ready`` and ``snap_ready`` open four cycles after the
resets end. The CI flow checks (``make ci-flow``: unconstrained endpoints,
unmatched constraints, macro legality, supplies, the floorplan check and
``signoff run --early``) passed on P3's global placement::

    PASS  constrained  19 of 19 items passed, 229 s
    PASS  exceptions   3 of 3 items passed, 229 s
    PASS  sdc          23 of 23 items passed, 230 s
    figures: timed_endpoints=84876 exceptions=20 excepted_endpoints=324 max_delays_ns=1
