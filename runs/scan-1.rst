scan-1: plan of the scan chains
===============================

The first plan cut the scan registers, ordered west to east with the lane
domain first, into four equal chains. Chain 0 then held lane registers only
and ended on one, so scan_out[0], an output on clk in func, was timed as a
crossing from lane_clk, and both chains with lane registers began with
falling-edge registers far from their scan_in pads.

The stitch now gives all falling-edge registers to chain 0, spreads the lane
registers over as few chains as hold them and lets each of these chains end on
clk registers. The last group of a chain ends at the register nearest its
scan_out pad, and a lockup latch stands at its destination register.

=========================  =============================  =============================
after the clock tree       first plan                     present plan
=========================  =============================  =============================
chains, registers          2132, 2132, 2132, 2131         2132, 2132, 2132, 2131
lockup latches             3                              3
func setup, slow           -2.270 at scan_out[0]          0.000 (a lockup latch)
func setup TNS, slow       -2.27                          0.00
worst hold                 0.061                          0.078
=========================  =============================  =============================

Both columns are the flow's own readings on the RTL of the first runs, 8,527
scan registers. scan_en is fed by a tree of clusters of eight at most, four
levels for 8,544 loads, in place of the 26 levels that placement had left.

The shift test (``make scan-shift``) passed on the stitched netlist, with 96
random bits through each chain. With chain 2 cut in its middle register
(``make scan-shift-cut``) it failed as it should::

  scan_shift: chain 2, 2132 registers, 96 bits compared, 51 mismatches

The test enters test mode through the TAP and shifts only. Capture, the
lockup latches' timing against real clock skew and the chains after each later
RTL change were not simulated in this run.
