release-7: release run of release 1.5
=====================================

A clean clone of commit 75fed99, which holds signoff-11's record, took a copy
of the layout stages of signoff-11's build, whose inputs its stamps found
unchanged, so ``make gds`` rebuilt nothing. It then ran
``signoff run signoff/lemgo_daq.toml --release --out build/signoff/release``
with eight cores beside a landing check of the same commit. The run took 37
minutes. It left the kit's extra DRC rules out, as it does above 10,000
cells, and ran the other 591 rules and the density deck. The extra rules are
signoff-11's.

::

  PASS  bench        17 of 17 items passed, 283 s
  PASS  gatesim      24 of 24 items passed, 1613 s
  PASS  mutants      3 of 3 items passed, 1827 s
  PASS  drc          3 of 3 items passed, 2202 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          25 of 25 items passed, 2232 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lemgo_daq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record group compared every figure with ``runs/signoff.csv``, whose rows
were taken from signoff-11's report, and all 19 items passed.

=====================  ==============  ==============
figure                 signoff-11      release-7
=====================  ==============  ==============
cell area              978,364 um2     978,364 um2
wire length            4,223,811 um    4,223,811 um
power                  117.47 mW       117.47 mW
setup slack            0.000 ns        0.000 ns
hold slack             0.078 ns        0.078 ns
DRC markers            0               0
=====================  ==============  ==============

Not checked
-----------

The run read signoff-11's layout through a copy of its build, not a layout
rebuilt from synthesis. signoff-11 built that layout from synthesis on a
clean clone of f67c0fb, and the flow's inputs are the same at 75fed99.
