signoff-14: whole sign-off of release 1.6's final commit
========================================================

A clean clone of commit 36c4f12, the last commit of release 1.6 before this
record, with an empty build and an empty HOME ran ``make signoff``. The
commits after 25de7b2 change no input of the layout, so the run repeats
signoff-13 on the commit that releases it. The whole target took 2 hours 18
minutes, 26 minutes for the layout and its GDS, 1 hour 40 minutes for the
sign-off command with every DRC job and the kit's extra rules run to its
end, and 12 minutes for the project's own checks. signoff-13 ran its last
DRC job beside it for the first hour.

::

  PASS  slack        39 of 39 items passed, 221 s
  PASS  bench        17 of 17 items passed, 535 s
  PASS  routing      4 of 4 items passed, 1037 s
  PASS  ir           2 of 2 items passed, 1074 s
  PASS  gatesim      24 of 24 items passed, 1225 s
  PASS  lvs          25 of 25 items passed, 1818 s
  PASS  mutants      3 of 3 items passed, 1891 s
  PASS  drc          3 of 3 items passed, 5972 s
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF equals signoff-13's byte for byte, and ``make layout-compare``
found all 2,060 lines equal to release 1.6's digest. The DRC group ran 863
rules and the density deck and counted no marker. The ``runs/signoff.csv``
that the run wrote equals signoff-13's byte for byte and is the committed
record.

All 24 netlist simulation targets passed. The own checks gave the same lines
as signoff-13, the trunk width failing as listed and the others passing, and
the six bad inputs failed as they must::

  PASS step             longest 0.745 ns on lane 1 into tap 24 fall, specification under 0.8 ns at slow_1p08V_125C
  PASS clock_slew       worst 223 ps at clkbuf_leaf_9__000665_/A (tree) of 11174 clock and tree pins, limit 250 ps at slow_1p08V_125C, func
  PASS utilization      52.91% of a core of 3520 x 1659 um, 51869 cells 978571 um2 and macros 2111569 um2, target 52% +-1
  FAIL trunk_width      98379 of 106670 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 148 of 362 trunk nets short of it, such as _000643_, _000648_, _000651_

``make signoff`` exited with make's 2 for that own check alone.

``make eye-margins`` ran afterwards in the same clone on this run's layout
and parasitics, with four jobs, and took 15 minutes. It passed, and its
report equals eye-5's line for line from the new rule's table on::

  slow_1p08V_125C  1.524     1.139    21          20.607  1.862         0.206      15 C          -2.351           0
  PASS retraining step: every corner allows the specification's 10 K.

The release run on this layout is release-8, which read signoff-13's build.
