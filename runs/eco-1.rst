eco-1: delay line step and clk trunk slew
==========================================

Two own checks of release 1.2 failed on signoff-7 where release 1.1 had
passed or come close. Lane 9's delay line took 0.806 ns from tap 23 to tap 24
at the slow corner, and the inputs of the five fifth-level buffers of the clk
tree took 264 to 274 ps of slew against 250 ps. Both are mended in the ECO
stage on the routed database, and the layout before it is unchanged.

Delay line step
---------------

Every lane's delay line has the same placement, so the same multiplexer net
should have the same length in every lane. Path reports of lane 9 on
signoff-7's parasitics showed the step split between the tree's second and
third levels. Tap 24 reached the capture register through level 2's
multiplexer 3, whose output net took 0.034 pF where lane 8's took 0.030 pF,
and its level 1 net took 0.023 against 0.018 pF. The router had led lane 9's
level 2 nets 3 to 5 round a detour of 141 um against 117 to 123 um in the
other lanes, and five of its level 1 nets by 16 to 22 um.

The ECO stage now compares each net of the line with the median of the same
net over the sixteen lanes. A net more than a tenth and 4 um longer is
destroyed and routed again, inside an incremental global route. On the
release build that took 34 nets in eleven lanes, and lane 9's level 2 nets 3
to 5 came back at 117, 118 and 121 um.

Clock slew of the clk trunk
---------------------------

The tree builder drives every fifth-level buffer of clk from one
sg13g2_buf_16 over 4,195 um of trunk at twice the width on the top metals.
The wire's load alone sets the slew, 289 ps at the driver's own output and
at all five loads in the flow's extraction, with 11 ps of wire delay between
them, so the slew is the driver's and not the distance's.

The ECO stage picks each clock net of buffers only whose driver's output
slew passes 250 ps on the extracted routes, places a copy of the driver
beside it on the same input net, and gives the copy the loads west of the
loads' median with the antenna diodes beside them. The buffer ahead of both,
an sg13g2_buf_2, then carries two buf_16 inputs, 260 ps at its output in a
first trial, so it takes twice the drive. Both halves keep the tree's level
count. The sizing moves the logic tree's arrival about 40 ps earlier at the
fast corner than the memories' own clock buffers on the root net, and the
write data's hold at the memories falls from 0.086 to 0.043 ns in the flow's
report, which adds 0.15 ns of uncertainty at the memories. Sign-off's worst
hold fell from 0.085 to 0.069 ns, in mode shift at the fast corner from
``u_dp_ctrl.run_request_q[4]`` into the first stage of its synchronizer in
``u_lane_ctrl``.

::

  eco: clkbuf_4_0_0__000643_ drives clknet_4_0_0__000643_ with 289 ps at its output
  eco: clkbuf_4_0_0__000643__split takes clkbuf_5_0_0__000643_, clkbuf_5_1_0__000643_, ANTENNA_105, ANTENNA_106
  eco: clkbuf_3_0_0__000643_ sized up to sg13g2_buf_4
  eco: 1 tree nets split
  eco: 34 delay line nets routed again
  eco: func_slow -0.000/0.00 hold 0.238/0.00 func_fast -0.000/0.00 hold 0.043/0.00 shift_slow -0.000/0.00 hold 0.170/0.00 shift_fast -0.000/0.00 hold 0.043/0.00

Results
-------

The own checks below read sign-off's parasitics of each layout.

=====================================  =================  ==================
figure                                 signoff-7          signoff-9
=====================================  =================  ==================
longest step, slow corner              0.806 ns, lane 9   0.744 ns, lane 5
lane 9's longest step                  0.806 ns           0.721 ns
shortest span, fast corner             13.382 ns          13.378 ns
clock slew, slow, tree pins            274 ps             239 ps
clock slew, fast, tree pins            131 ps             145 ps
output port skew, slow and fast        84 and 42 ps       147 and 78 ps
trunk current, worst                   35.1%              26.9%
trunk wire at twice the width          93,777 of 101,759  96,247 of 104,313
hold slack, sign-off                   0.085 ns           0.069 ns
cell area                              982,931 um2        983,058 um2
=====================================  =================  ==================

Lane 5's longest step rose from 0.729 to 0.744 ns, where its level 1
multiplexer net 11 was routed again. The output port skew nearly doubled and
stays within its 300 ps. Which half of the split net each output register
hangs on was not traced.

Not checked
-----------

The detour rule is judged by the own delay line check alone, not by a path
report of each net routed again. The split's copy stands beside its driver,
so the west half still carries about 2.5 mm of trunk, and its loads keep
239 ps of the 250 ps. The hold that the sizing took from the memories' write
data was not given back.
