release-3: the release run of release 1.2
=========================================

``signoff run signoff/lemgo_daq.toml --release --out build/signoff/release``
ran on the clean clone and build of signoff-7, once ``make gds`` had ended,
and beside that run's ``make signoff``. For a design of over 10,000 cells it
leaves the kit's extra DRC rules out.

The release run compares every figure with ``runs/signoff.csv`` of the
commit. At commit 56ead2c that file still held signoff-6's figures, and the
first run ended with SIGNOFF FAIL on the record alone, since the new layout
holds 2.4% less cell area than release 1.1. Every other group passed, DRC and
LVS among them::

  PASS  lvs          25 of 25 items passed, 2384 s
  PASS  drc          3 of 3 items passed, 2720 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       18 of 19 items passed, 0 s
          fail cell_area_um2: 9.8293e+05, recorded as 1.0069e+06 (within 2.01e+04)
  SIGNOFF FAIL lemgo_daq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second release run needs the figures that signoff-7 writes into
``runs/signoff.csv`` when it ends. signoff-7 was still in its DRC with the
kit's extra rules when this record was written, so the second run was not
made, and release 1.2's release verdict stands as SIGNOFF FAIL on the record.
The first run's other 18 record items fell within their tolerance of
release 1.1's figures.

The second run followed on a clean clone of commit 55ed1c3, whose
``runs/signoff.csv`` holds signoff-7's figures, and is recorded as release-4.
