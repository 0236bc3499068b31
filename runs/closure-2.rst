closure-2: layout of the new lane receiver
==========================================

The lane receiver's new selection rule (commit f37c0ba) changed 16 copies of
the scan logic and nothing in the delay lines, so the flow ran unchanged from
synthesis. Three layouts were built in the working tree before the release
commit, each judged by sign-off's timing and electrical groups and, for the
last two, by the project's own checks. The die, pinout, floorplan and clock
plan did not change.

Output setup
------------

The first layout missed output setup on out_d[2] by 22 ps at the slow
corner in sign-off, while the flow saw 16 ps. The output path is fixed by
design, eight held delay cells and the pad, so the ECO's repair rounds left
it. Its register sat behind a buf_1 at the eighth level of the clock tree,
0.40 ns later than the out_clk multiplexer's clock, where release 1.0's
layout had kept 0.11 ns of slack.

::

  fail output_setup/func/slow_1p08V_125C: -0.021842 ns (at least 0), u_out_port.out_data_q[2]$_DFF_PP0_/Q to out_d[2]
       4    94.3578    0.0931    0.2035    1.9333 ^ clkbuf_7_1_0__000643_/X (sg13g2_buf_8)
       2    16.6744    0.1179    0.2035    2.1368 ^ clkbuf_8_5__f__000643_/X (sg13g2_buf_1)

The ECO stage now sizes up to drive 4 every buffer below drive 4 in the
clock branch of an output register whose output path keeps less than 0.1 ns
at the slow corner, unless the buffer also clocks the out_clk multiplexer
(commit bac7028). It sized up that one buffer, and out_d[2] met by 30 ps.

TopMetal2 beside the core ring
------------------------------

On the second layout the project's TopMetal2 check failed. The clock trunk
``clknet_2_0__f__000643_`` ran 59 um along the inner VSS ring line on
TopMetal2, 3.26 um from its 10 um wide line, where the kit asks 5 um over
50 um (TM2.bR). The router's rules do not hold that spacing, and in release
1.0 no trunk happened to run there.

::

  FAIL tm2_bR           1 runs beside lines wider than 5.0 um closer than 5.0 um over more than 50.0 um, closest 3.260 um
    space 3.260 um over 59.0 um at (2798.20 309.74) to (2857.20 313.00)

The route stage now closes bands of 5 um on both sides of each TopMetal2 ring
line to routing before the global route (commit e08e9d4). The third layout
has no such run.

Results
-------

Sign-off's figures are from ``signoff run --only`` with its own output
folder on each layout, the flow's from the final stage's log.

=======================================  ==============  ==============  ==============
figure                                   first layout    second layout   third layout
=======================================  ==============  ==============  ==============
flow, setup func slow                    -0.016 ns       -0.000 ns       -0.000 ns
flow, hold worst scene                   0.051 ns        0.051 ns        0.072 ns
sign-off, setup                          -0.022 ns       0.000 ns        0.000 ns
sign-off, out_d[2] setup slow            -0.022 ns       +0.030 ns       +0.043 ns
sign-off, hold                           0.107 ns        0.107 ns        0.048 ns
cell area                                1,006,032 um2   1,006,039 um2   1,006,936 um2
TopMetal2 beside wide lines              not run         3.26 um, FAIL   PASS
delay line step, slow                    not run         0.735 ns        0.764 ns
delay line span, fast                    not run         13.397 ns       13.401 ns
output port skew, slow and fast          not run         107, 36 ps      95, 44 ps
clock pin slew, slow and fast            not run         205, 105 ps     198, 105 ps
trunk wire at twice the width            not run         38,205/44,976   33,859/41,115
routed utilization                       53.38%          53.38%          53.39%
=======================================  ==============  ==============  ==============

The flow reads the worst setup at the lockup latch as 0.000 and sign-off
reports 0.000 there too, so both read the latch's borrow, not a margin. The
second layout passed every sign-off group that was run on it, DRC aside,
whose run was stopped once the TopMetal2 check had failed. The third layout
passed the slack, electrical, clocks, power, IR, parasitics, routing,
antenna, placement, grid and corners groups and every own check but the
trunk width and the utilization, which stay open.

Unchecked
---------

DRC and LVS did not run on the third layout before the release build, which
runs them. The share of trunk wire at twice the width was 89% in release
1.0, 85% on the second layout and 82% on the third. Its cause was not
traced, and the check stays open as before.
