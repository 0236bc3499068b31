release-8: release run of release 1.6
=====================================

signoff-13's clean clone of commit 25de7b2, whose ``runs/signoff.csv`` that
run had just rewritten, ran
``signoff run -j 4 signoff/lemgo_daq.toml --release --out build/signoff/release``
on signoff-13's layout, beside signoff-14 and its own checks. The run took 50
minutes. It left the kit's extra DRC rules out, as it does above 10,000
cells, and ran the other 591 rules and the density deck. The extra rules are
signoff-13's and signoff-14's.

::

  PASS  bench        17 of 17 items passed, 546 s
  PASS  lvs          25 of 25 items passed, 1560 s
  PASS  drc          3 of 3 items passed, 1847 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  gatesim      24 of 24 items passed, 2676 s
  PASS  mutants      3 of 3 items passed, 2972 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lemgo_daq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record group compared every figure with the record of signoff-13, which
equals the committed ``runs/signoff.csv`` that signoff-14 wrote byte for byte,
and all 19 items passed.

=====================  ==============  ==============
figure                 signoff-13      release-8
=====================  ==============  ==============
cell area              978,571 um2     978,571 um2
wire length            4,225,490 um    4,225,490 um
power                  117.50 mW       117.50 mW
setup slack            0.000 ns        0.000 ns
hold slack             0.078 ns        0.078 ns
DRC markers            0               0
=====================  ==============  ==============

Not checked
-----------

The run read signoff-13's layout at commit 25de7b2. The later commits change
no input of the layout, and signoff-14 built the same final DEF from a clean
clone of 36c4f12. The DRC count does not include the 935 markers that the
command leaves uncounted inside the kit's black boxes, where a bond pad meets
its I/O cell.
