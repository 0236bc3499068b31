release-6: release run of release 1.4
=====================================

A clean clone of commit 3ce144f with an empty build and an empty HOME built
the layout (gds-2). Moved to commit a750586, which holds the new metal fill,
signoff-10's record and the new layout digest, it rebuilt the GDS stage
alone, matched the digest in all 2063 lines, and ran
``signoff run signoff/lemgo_daq.toml --release --out build/signoff/release``.
The run took 52 minutes beside drc-1. It left the kit's extra DRC rules out,
as it does above 10,000 cells, and ran the other 591 rules and the density
deck on the new fill. Its bench, mutants, coverage and gate-level groups ran
the final bench.

::

  PASS  bench        17 of 17 items passed, 217 s
  PASS  gatesim      24 of 24 items passed, 1268 s
  PASS  mutants      3 of 3 items passed, 1461 s
  PASS  lvs          25 of 25 items passed, 2647 s
  PASS  drc          3 of 3 items passed, 3108 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lemgo_daq: 30 passed; not applicable: frozen, rebuilt, levels, faults

An earlier release run at commit 4caacb0, on the fill of signoff-10 and
against release 1.2's record, failed DRC on the same Metal2 window as
signoff-10 and its record on ``excepted_endpoints`` (928 against 926).

=====================  ==============  ==============
figure                 signoff-10      release-6
=====================  ==============  ==============
cell area              985,764 um2     985,764 um2
wire length            4,228,970 um    4,229,000 um
power                  117.56 mW       117.57 mW
setup slack            0.000 ns        0.000 ns
hold slack             0.071 ns        0.071 ns
M2Fil.h markers        1               0
=====================  ==============  ==============

The bench's steady start moved from 308,211 to 306,411 ns with the final
bench, within the record's tolerance.

Not checked
-----------

The kit's extra DRC rules on the new fill are drc-1's, not this run's.
