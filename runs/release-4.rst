release-4: release run of commit 55ed1c3
========================================

Commit 55ed1c3 adds signoff-7's figures to ``runs/signoff.csv`` and changes
no input of the layout. A fresh clone of it beside the locked set, with an
empty build, ran ``make gds`` in 29.1 minutes on a loaded machine, and then
``signoff run signoff/lemgo_daq.toml --release --out build/signoff/release``
beside ``make signoff`` (signoff-8). The release run took 47.4 minutes and
left the kit's extra DRC rules out, as it does above 10,000 cells.

::

  PASS  mutants      3 of 3 items passed, 1357 s
  PASS  lvs          25 of 25 items passed, 2492 s
  PASS  drc          3 of 3 items passed, 2832 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lemgo_daq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equalled signoff-7's: cell area 982,931 um2, wire 4,247,600 um,
power 116.0 mW, setup slack 0.000 ns and hold slack 0.085 ns. The layout of
this commit is release 1.2's before the ECO of eco-1, and release-5 is the
release run of the layout after it.
