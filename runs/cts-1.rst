cts-1: balance of the clock tree
================================

clk reaches the lane registers in test mode through clk_mux, and the tree
builder balances that branch against the core registers. The tree was built
once as the builder does by default and once without balancing the time behind
the design's own gates and muxes, which was expected to shorten the core's
latency.

=====================================  ===================  ======================
clk tree, slow corner                  balanced (kept)      not balanced
=====================================  ===================  ======================
latency                                2.86 to 3.46 ns      1.73 to 4.35 ns
skew of the tree                       605 ps               2,617 ps
levels                                 22                   28
func setup after repair                0.000                -0.448 at out_data_q
worst hold after repair                0.078                0.056
=====================================  ===================  ======================

The unbalanced tree was not shorter for most registers and spread the lane
branch far from the core, so the default stays. The bound of 0.15 ns on skew
does not bind the builder, which reports the skew it kept as passing.

The output registers and the out_clk mux then arrived within 0.07 ns of each
other at the slow corner (route-3: 2.511 to 2.585 ns at the registers, 2.523 ns
at the mux).
