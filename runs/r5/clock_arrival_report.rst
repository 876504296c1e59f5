Corner SS, database ``build/flow/results/asap7/rdoq/base/6_final.odb``, parasitics extracted, 6_final.spef. Times in ps.

====================  =======  ==========  =====  =====  =====  =====  ======
Unit                  Clock    Pins        Count  Min    Mean   Max    Spread
====================  =======  ==========  =====  =====  =====  =====  ======
u_cfg_reset           cfg_clk  free flop   4      72.8   72.9   73.0   0.2
u_regs                cfg_clk  free flop   86     70.8   72.3   74.7   3.9
u_bank_a0             clk      SRAM        1      575.4  575.4  575.4  0.0
u_bank_a1             clk      SRAM        1      580.7  580.7  580.7  0.0
u_bank_b0             clk      SRAM        1      560.7  560.7  560.7  0.0
u_bank_b1             clk      SRAM        1      579.1  579.1  579.1  0.0
u_rate0               clk      SRAM        1      560.5  560.5  560.5  0.0
u_rate1               clk      SRAM        1      560.5  560.5  560.5  0.0
u_snapshot            clk      SRAM        1      581.0  581.0  581.0  0.0
g_engine[0].u_engine  clk      free flop   2087   519.2  537.8  565.0  45.7
g_engine[1].u_engine  clk      free flop   2085   516.2  545.0  580.8  64.7
g_lane[0].u_lane      clk      free flop   9      526.4  527.9  535.6  9.2
g_lane[1].u_lane      clk      free flop   9      527.2  530.6  534.2  7.0
g_lane[2].u_lane      clk      free flop   9      522.3  540.9  562.8  40.5
g_lane[3].u_lane      clk      free flop   9      521.8  532.4  543.0  21.2
u_coef_in             clk      free flop   98     550.3  562.6  579.7  29.5
u_core_reset          clk      free flop   10     524.6  538.9  572.7  48.1
u_network             clk      free flop   23     539.2  540.5  543.3  4.2
u_out                 clk      free flop   161    528.9  536.7  553.9  25.0
u_regs                clk      free flop   347    532.8  549.4  572.4  39.6
u_settle              clk      free flop   698    531.1  543.4  578.0  46.9
u_snapshot            clk      free flop   206    533.9  539.5  573.2  39.3
u_tables              clk      free flop   57     550.7  557.5  572.1  21.5
clone_1_u_coef_in     clk      gate        1      460.2  460.2  460.2  0.0
g_engine[0].u_engine  clk      gate        19     346.5  465.4  494.8  148.3
g_engine[1].u_engine  clk      gate        19     408.0  470.3  490.2  82.2
g_lane[0].u_lane      clk      gate        10     457.7  478.1  496.8  39.1
g_lane[1].u_lane      clk      gate        10     426.8  459.1  484.9  58.1
g_lane[2].u_lane      clk      gate        10     414.7  453.4  487.6  72.9
g_lane[3].u_lane      clk      gate        10     375.9  442.9  482.4  106.6
u_coef_in             clk      gate        11     441.9  484.5  496.8  54.9
u_network             clk      gate        16     403.6  424.7  456.4  52.9
u_out                 clk      gate        8      400.0  434.2  468.0  68.0
u_tables              clk      gate        177    432.1  464.7  507.0  74.9
g_engine[0].u_engine  clk      gated flop  1152   471.1  519.9  572.9  101.8
g_engine[1].u_engine  clk      gated flop  1152   527.0  550.1  590.1  63.1
g_lane[0].u_lane      clk      gated flop  586    525.8  543.8  556.7  31.0
g_lane[1].u_lane      clk      gated flop  586    519.5  532.9  558.4  39.0
g_lane[2].u_lane      clk      gated flop  586    505.9  527.8  547.9  42.1
g_lane[3].u_lane      clk      gated flop  586    480.9  517.5  550.6  69.7
u_coef_in             clk      gated flop  336    505.1  542.2  564.2  59.1
u_network             clk      gated flop  5416   513.6  541.8  574.8  61.2
u_out                 clk      gated flop  948    522.6  541.9  558.6  36.0
u_tables              clk      gated flop  3286   488.7  519.5  559.4  70.8
====================  =======  ==========  =====  =====  =====  =====  ======
Corner FF, database ``build/flow/results/asap7/rdoq/base/6_final.odb``, parasitics extracted, 6_final.spef. Times in ps.

====================  =======  ==========  =====  =====  =====  =====  ======
Unit                  Clock    Pins        Count  Min    Mean   Max    Spread
====================  =======  ==========  =====  =====  =====  =====  ======
u_cfg_reset           cfg_clk  free flop   4      41.9   42.1   42.2   0.3
u_regs                cfg_clk  free flop   86     40.3   41.5   43.8   3.5
u_bank_a0             clk      SRAM        1      347.2  347.2  347.2  0.0
u_bank_a1             clk      SRAM        1      351.7  351.7  351.7  0.0
u_bank_b0             clk      SRAM        1      335.4  335.4  335.4  0.0
u_bank_b1             clk      SRAM        1      349.5  349.5  349.5  0.0
u_rate0               clk      SRAM        1      336.1  336.1  336.1  0.0
u_rate1               clk      SRAM        1      334.4  334.4  334.4  0.0
u_snapshot            clk      SRAM        1      357.3  357.3  357.3  0.0
g_engine[0].u_engine  clk      free flop   2087   305.2  318.1  339.7  34.4
g_engine[1].u_engine  clk      free flop   2085   301.9  324.2  357.6  55.7
g_lane[0].u_lane      clk      free flop   9      308.9  310.6  316.1  7.2
g_lane[1].u_lane      clk      free flop   9      311.6  312.9  314.8  3.2
g_lane[2].u_lane      clk      free flop   9      307.4  322.4  340.3  32.9
g_lane[3].u_lane      clk      free flop   9      306.8  314.1  322.7  15.9
u_coef_in             clk      free flop   98     325.5  339.3  350.1  24.6
u_core_reset          clk      free flop   10     309.3  319.3  344.1  34.8
u_network             clk      free flop   23     318.0  319.3  321.2  3.2
u_out                 clk      free flop   161    310.4  316.8  327.9  17.5
u_regs                clk      free flop   347    313.7  326.0  346.9  33.1
u_settle              clk      free flop   698    311.3  322.6  357.2  46.0
u_snapshot            clk      free flop   206    316.9  322.9  349.6  32.7
u_tables              clk      free flop   57     326.0  333.5  346.4  20.4
clone_1_u_coef_in     clk      gate        1      284.7  284.7  284.7  0.0
g_engine[0].u_engine  clk      gate        19     221.1  287.4  306.8  85.7
g_engine[1].u_engine  clk      gate        19     244.0  287.8  309.2  65.2
g_lane[0].u_lane      clk      gate        10     279.9  288.9  297.5  17.6
g_lane[1].u_lane      clk      gate        10     255.2  276.4  290.7  35.6
g_lane[2].u_lane      clk      gate        10     245.6  272.2  293.2  47.6
g_lane[3].u_lane      clk      gate        10     233.3  267.8  290.4  57.1
u_coef_in             clk      gate        11     260.9  287.8  298.3  37.4
u_network             clk      gate        16     246.0  260.6  274.9  28.9
u_out                 clk      gate        8      243.9  262.2  280.4  36.5
u_tables              clk      gate        177    268.0  291.3  315.0  47.0
g_engine[0].u_engine  clk      gated flop  1152   287.4  321.5  349.3  61.8
g_engine[1].u_engine  clk      gated flop  1152   307.1  331.6  367.5  60.4
g_lane[0].u_lane      clk      gated flop  586    316.3  326.9  337.8  21.4
g_lane[1].u_lane      clk      gated flop  586    307.3  318.2  331.6  24.3
g_lane[2].u_lane      clk      gated flop  586    299.9  314.3  329.6  29.6
g_lane[3].u_lane      clk      gated flop  586    293.9  313.6  331.1  37.2
u_coef_in             clk      gated flop  336    308.5  320.6  340.0  31.5
u_network             clk      gated flop  5416   304.9  327.5  353.3  48.4
u_out                 clk      gated flop  948    309.8  325.5  342.6  32.8
u_tables              clk      gated flop  3286   298.0  319.8  341.9  43.9
====================  =======  ==========  =====  =====  =====  =====  ======
