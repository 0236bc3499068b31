signoff-12: whole sign-off of release 1.5's final commit
========================================================

A clean clone of commit 9ea5606, the last commit of release 1.5 before this
record, with an empty build and an empty HOME ran ``make signoff``. The
commits after f67c0fb change no input of the layout, so the run repeats
signoff-11 on the commit that releases it. The whole target took 2 hours 36
minutes, 26 minutes for the layout, 1 hour 57 minutes for the sign-off
command with every DRC job and the kit's extra rules run to its end, and 13
minutes for the project's own checks.

::

  PASS  slack        39 of 39 items passed, 253 s
  PASS  bench        17 of 17 items passed, 413 s
  PASS  routing      4 of 4 items passed, 1086 s
  PASS  ir           2 of 2 items passed, 1197 s
  PASS  gatesim      24 of 24 items passed, 1540 s
  PASS  lvs          25 of 25 items passed, 1893 s
  PASS  mutants      3 of 3 items passed, 2145 s
  PASS  drc          3 of 3 items passed, 6991 s
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF equals signoff-11's byte for byte, and ``make layout-compare``
found all 2051 lines equal to release 1.5's digest. The DRC group ran 863
rules and the density deck and counted no marker. The ``runs/signoff.csv``
that the run wrote equals the committed one byte for byte, so every figure of
signoff-11 stands, among them setup 0.000 ns, hold 0.078 ns, 978,364 um² of
cells, 117.47 mW and IR drop of 0.65% and 0.53%.

All 24 netlist simulation targets passed. The own checks gave the same lines
as signoff-11, five passing and the trunk width failing as listed, and the
six bad inputs failed as they must::

  PASS clock_slew       worst 223 ps at clkbuf_leaf_9__000665_/A (tree) of 11150 clock and tree pins, limit 250 ps at slow_1p08V_125C, func
  PASS utilization      52.90% of a core of 3520 x 1659 um, 51845 cells 978364 um2 and macros 2111569 um2, target 52% +-1
  FAIL trunk_width      96911 of 106346 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 151 of 355 trunk nets short of it, such as _000643_, _000648_, _000651_

``make signoff`` exited with make's 2 for that own check alone.

Not checked
-----------

The eye margins, the hand-off views and the release run were not run again
on this build. They read signoff-11's layout, which this one equals.
