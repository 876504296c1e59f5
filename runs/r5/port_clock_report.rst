Corner SS, database ``build/flow/results/asap7/rdoq/base/6_final.odb``, parasitics extracted, 6_final.spef. Times in ps.

===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
Ports        Clock    Kind  Registers  Insertion min  Insertion max  Clock mean  Min - mean  Max - mean  Skew
===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
coef input   clk      flop  183        505.1          572.4          536.3       -31.2       +36.0       36.0
coef output  clk      flop  1          561.5          561.5          536.3       +25.1       +25.1       25.1
tu input     clk      flop  32         505.1          564.2          536.3       -31.2       +27.9       31.2
snap input   clk      flop  74         535.5          573.2          536.3       -0.8        +36.9       36.9
snap output  clk      flop  1          546.0          546.0          536.3       +9.6        +9.6        9.6
lvl input    clk      flop  151        528.9          553.9          536.3       -7.4        +17.6       17.6
lvl output   clk      flop  143        528.9          553.9          536.3       -7.4        +17.6       17.6
reg input    cfg_clk  flop  52         70.8           74.7           72.3        -1.5        +2.4        2.4
reg output   cfg_clk  flop  33         71.5           74.7           72.3        -0.8        +2.4        2.4
scan input   clk      flop  15         488.0          572.4          536.3       -48.4       +36.1       48.4
scan input   cfg_clk  flop  1          73.0           73.0           72.3        +0.7        +0.7        0.7
scan output  clk      flop  15         526.4          580.1          536.3       -10.0       +43.7       43.7
scan output  cfg_clk  flop  1          71.7           71.7           72.3        -0.6        -0.6        0.6
===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
Corner FF, database ``build/flow/results/asap7/rdoq/base/6_final.odb``, parasitics extracted, 6_final.spef. Times in ps.

===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
Ports        Clock    Kind  Registers  Insertion min  Insertion max  Clock mean  Min - mean  Max - mean  Skew
===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
coef input   clk      flop  183        308.5          343.4          323.3       -14.8       +20.1       20.1
coef output  clk      flop  1          338.8          338.8          323.3       +15.5       +15.5       15.5
tu input     clk      flop  32         308.5          341.9          323.3       -14.8       +18.6       18.6
snap input   clk      flop  74         317.7          349.6          323.3       -5.6        +26.3       26.3
snap output  clk      flop  1          321.3          321.3          323.3       -2.0        -2.0        2.0
lvl input    clk      flop  151        310.4          327.9          323.3       -12.9       +4.6        12.9
lvl output   clk      flop  143        310.4          327.9          323.3       -12.9       +4.6        12.9
reg input    cfg_clk  flop  52         40.3           43.8           41.5        -1.2        +2.3        2.3
reg output   cfg_clk  flop  33         40.8           43.8           41.5        -0.7        +2.3        2.3
scan input   clk      flop  15         302.4          346.9          323.3       -20.9       +23.5       23.5
scan input   cfg_clk  flop  1          42.2           42.2           41.5        +0.7        +0.7        0.7
scan output  clk      flop  15         313.6          357.0          323.3       -9.8        +33.7       33.7
scan output  cfg_clk  flop  1          40.8           40.8           41.5        -0.7        -0.7        0.7
===========  =======  ====  =========  =============  =============  ==========  ==========  ==========  ====
