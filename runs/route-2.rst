route-2: output port against its forwarded clock
================================================

After an RTL change sign-off timing failed the output port at the slow corner.
out_d lags out_clk by more than the 6.0 ns that the port's budget allows on
four bits::

  fail output_setup/func/slow_1p08V_125C: -0.060549 ns (at least 0), u_out_port.out_data_q[1]$_DFF_PP0_/Q to out_d[1]; 4 of 23 endpoints miss

The paths showed why. Placement had put up to four inverter pairs and a hold
buffer between the eight delay cells of a bit, and the cells of one bit lay
far apart, so the bits' delays differed by up to 0.4 ns. The clock tree stage
now takes such buffers and inverter pairs out of the nets between delay cells,
places each bit's register and delay cells in three rows above its pad, between
two lane columns, and then holds every net that a delay cell drives.

==========================================  ==============  ==============
flow, after the clock tree                  before          after
==========================================  ==============  ==============
out_d setup slack at slow, range            -0.32 to 0.08   0.01 to 0.10
out_d hold slack at fast, range             0.30 to 0.57    0.25 to 0.32
output registers' clock at slow             2.82 to 3.04    2.42 to 2.50
==========================================  ==============  ==============

The two columns are on different RTL, since the RTL changed between them.
Sign-off on the next layout (route-3) passed the port at both corners.

==========================================  ==============  ==============
sign-off, output port                       route-2         route-3
==========================================  ==============  ==============
setup at slow                               -0.061          0.040
hold at fast                                0.319           0.274
==========================================  ==============  ==============

The window of the port is narrow for eight delay cells. What the slow corner
gains, the fast corner largely loses, and a layout cannot widen it. Both
margins stay under 0.1 ns and 0.3 ns, which leaves little for the RTL to move.
