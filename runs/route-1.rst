route-1: first routed database against sign-off timing
======================================================

The first route closed with no router marker and no antenna violation, and
global routing had no edge over its real capacity. Sign-off timing
(``make slack``) then found two misses that the flow's reports did not show.
Sign-off extracts the slow corner with its largest wire resistance and
capacitance, while the flow repairs on nominal wires.

::

  fail setup/func/slow_1p08V_125C: -0.020552 ns (at least 0), u_chan_asm.serve_chan_q[2]$_DFFE_PP0P_/Q to u_chan_asm.group_byte_q[3][0]$_DFFE_PP0P_/D; 2 of 17743 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_sram_bank.u_macro/A_DOUT[6] 65.13 fF (at most 64)

The route stage and the ECO stage now keep margins: 15% of each capacitance
limit, 10% of each slew limit and 0.15 ns of setup (0.3 ns since route-3).

==============================  ==============  ==============
sign-off, slow corner           before          after
==============================  ==============  ==============
setup, func                     -0.021          0.000
electrical items passed         17 of 19        19 of 19
worst hold                      0.082           0.070
==============================  ==============  ==============

Setup reads 0.000 because a lockup latch borrows time. The flow's own reading
of the same layout still showed -0.5 ns on two scan links into the core
(route-3 explains it), which sign-off does not. DRC, LVS and the other checks
were not run on this layout.
