route-3: fanout of the last tap and setup margin
================================================

The change of route-2 took out the buffer that placement had put behind the
last tap of each delay line. By the RTL the last tap feeds eleven leaves of the
tap multiplexer, over the kit's fanout limit of 8, and sign-off failed it. On
the same layout a core path missed setup at the slow corner::

  fail fanout/func/slow_1p08V_125C: 16 pins over; worst g_lane[0].u_lane_rx.u_delay_line.g_tap[53].u_cell/X 11 (at most 8)
  fail setup/func/slow_1p08V_125C: -0.041835 ns (at least 0), u_dp_ctrl.active_mode_q[1]$_DFFE_PP0P_/Q to u_chan_asm.group_byte_q[1][0]$_DFFE_PP0P_/D; 3 of 19126 endpoints miss

A delay cell's net now keeps its buffers where it has more than eight loads,
and the route and ECO stages aim at 0.3 ns of setup margin in place of 0.15.

==============================  ==============  ==============
sign-off, slow corner           before          after
==============================  ==============  ==============
setup, func                     -0.042          0.000
fanout items passed             0 of 3          3 of 3
worst hold                      0.082           0.094
==============================  ==============  ==============

On extracted wires the flow reads about 1.6 pF more on every port net than
sign-off does. It is the bond pad's pin metal, which the extraction counts as
wire: with the bond pad taken off the clk net in a scratch session its wire
read 23 fF, and a smaller terminal shape changed nothing. Through
the lane_clk pad this delays the falling edge by about 2 ns at the slow
corner, which is why the flow shows two scan links from a lockup latch into
the core at -0.74 ns, where sign-off finds them met. The flow also inserts
buffers on the clock and scan inputs that sign-off does not ask for. The ECO stage runs two repair rounds, since the router
stopped in the third (``tools/README.rst``).
