release-1: the release run of commit b38cd40
============================================

``signoff run signoff/lemgo_daq.toml --release --out build/signoff/release``
ran on the clean clone and build of signoff-5, once ``make gds`` had ended,
and beside that run's ``make signoff``. It took 43.6 minutes and ended with
SIGNOFF PASS, exit 0.

A release run judges the release bars, where nothing may be open. It compares
the lock, and it compares every figure with ``runs/signoff.csv``, which held
the figures of signoff-4. For a design of over 10,000 cells it runs the kit's
DRC deck without its extra rules (591 rules with density, against 863 in
signoff-5).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 244 s
  PASS  crossings    16 of 16 items passed, 342 s
  PASS  slack        39 of 39 items passed, 697 s
  PASS  gatesim      20 of 20 items passed, 1647 s
  PASS  lvs          25 of 25 items passed, 1861 s
  PASS  mutants      3 of 3 items passed, 2008 s
  PASS  drc          3 of 3 items passed, 2611 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lemgo_daq: 30 passed; not applicable: frozen, rebuilt, levels, faults

==============================  ===============  ===============
figure                          signoff-5        release-1
==============================  ===============  ===============
verdict                         PASS             PASS
groups passed                   29               30
record                          written          19 of 19
setup slack                     0.000 ns         0.000 ns
hold slack                      0.084 ns         0.084 ns
power at the workload           117.6 mW         117.6 mW
DRC markers, rules              0, 863           0, 591
mutants, control                26 of 30, 17/20  26 of 30, 17/20
bench time                      36.4 s           34.2 s
==============================  ===============  ===============

The groups frozen, rebuilt, levels and faults had nothing to judge. The
configuration freezes nothing, lists no committed view to rebuild and no
fault, and no macro is a hardened block.

Not checked
-----------

The release run passes with the items of ``tb/pending`` still open, since
none of them is a sign-off check. They are the project's own checks that
fail (trunk width, utilization), the design review's open findings, the
hand-off model's arcs and the bench's limits, each listed in the README's
release note. The DRC of this run left out the kit's extra rules, which
signoff-5 ran on the same GDS with no marker.
