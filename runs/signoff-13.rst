signoff-13: whole sign-off of release 1.6's layout
==================================================

A clean clone of commit 25de7b2, whose ECO stage holds the rising capture
clocks to the lanes' least skew (closure-4), with an empty build and an
empty HOME ran ``make signoff``. The whole target took 2 hours 4 minutes, 25
minutes for the layout and its GDS, 1 hour 30 minutes for the sign-off
command with every DRC job and the kit's extra rules run to its end, and 9
minutes for the project's own checks.

::

  PASS  slack        39 of 39 items passed, 186 s
  PASS  bench        17 of 17 items passed, 426 s
  PASS  routing      4 of 4 items passed, 959 s
  PASS  ir           2 of 2 items passed, 1120 s
  PASS  gatesim      24 of 24 items passed, 1453 s
  PASS  lvs          25 of 25 items passed, 1566 s
  PASS  mutants      3 of 3 items passed, 1835 s
  PASS  drc          3 of 3 items passed, 5404 s
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO stage put the same 21 buffers at the rising capture clocks as the
trial, and the final DEF equals the trial's byte for byte::

  eco: 21 buffers at rising capture clocks, skews from -0.098 to 0.048 ns against the least before, which were up to 0.243 ns

The DRC group ran 863 rules and the density deck and counted no marker.
``make layout-reference`` wrote the release 1.6 digest from this build, 2,060
lines. The record that the run wrote to ``runs/signoff.csv`` differs from
signoff-11's in four figures:

=====================  ==============  ==============
figure                 signoff-11      signoff-13
=====================  ==============  ==============
cell_area_um2          978,364         978,571
hold_slack_ns          0.077884        0.077699
power_mw               117.469         117.502
wire_length_um         4,223,810       4,225,490
=====================  ==============  ==============

Setup stays at 0.000 ns, the lockup latch's borrowed path, and the IR drop at
0.65% (7.83 mV) on VDD and 0.53% (6.40 mV) on VSS.

All 24 netlist simulation targets passed. Of the own checks the trunk width
fails as listed, the others pass, and the six bad inputs failed as they
must::

  PASS span             shortest 13.377 ns on lane 14 over 55 steps, 16.647 ns with the lead-in, specification at least 13.0 ns at fast_1p32V_m40C
  PASS step             longest 0.745 ns on lane 1 into tap 24 fall, specification under 0.8 ns at slow_1p08V_125C
  PASS clock_slew       worst 223 ps at clkbuf_leaf_9__000665_/A (tree) of 11174 clock and tree pins, limit 250 ps at slow_1p08V_125C, func
  PASS utilization      52.91% of a core of 3520 x 1659 um, 51869 cells 978571 um2 and macros 2111569 um2, target 52% +-1
  PASS VDD_rail         worst 75.9% of the limit, 0.167 mA against 0.220 mA (0.44 um wide on Metal1), 308324 segments
  PASS VDD_via          worst 48.7% of the limit, 2.435 mA against 5.000 mA (one cut of TopVia2, the whole connection through one cut), 81391 segments
  FAIL trunk_width      98379 of 106670 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 148 of 362 trunk nets short of it, such as _000643_, _000648_, _000651_
  PASS clock_current    worst 27.7% of the limit on clknet_0__035810_, 462.2 fF at 1.2 V and 100 MHz, 0.0555 mA through Metal2 0.20 um against 0.200 mA

The output port skew stays at 150 ps slow and 94 ps fast. ``make signoff``
exited with make's 2 for the trunk width alone. The eye margins (eye-5) and
the hand-off views (handoff-8) were taken from this run's layout and
parasitics.

Not checked
-----------

The release run on this layout is release-8.
