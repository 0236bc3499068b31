release-2: the release run of commit a15d23c
============================================

``signoff run signoff/lemgo_daq.toml --release --out build/signoff/release``
ran on the clean clone and build of signoff-6, once ``make gds`` had ended,
and beside that run's ``make signoff``. It took 34.5 minutes and ended with
SIGNOFF PASS, exit 0.

The release run compares the lock, and it compares every figure with
``runs/signoff.csv`` of the commit, which holds the figures that a
``signoff run --only ... --record`` wrote on a build of e08e9d4 with the
same flow inputs. That build's final DEF and synthesized netlist have the
same MD5 sums as this run's. For a design of over 10,000 cells the run
leaves the kit's extra DRC rules out.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 134 s
          note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        39 of 39 items passed, 182 s
  PASS  gatesim      24 of 24 items passed, 833 s
  PASS  mutants      3 of 3 items passed, 986 s
  PASS  lvs          25 of 25 items passed, 1857 s
  PASS  drc          3 of 3 items passed, 2058 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lemgo_daq: 30 passed; not applicable: frozen, rebuilt, levels, faults

==============================  ===============  ===============
figure                          release-1        release-2
==============================  ===============  ===============
verdict                         PASS             PASS
groups passed                   30               30
record                          19 of 19         19 of 19
setup slack                     0.000 ns         0.000 ns
hold slack                      0.084 ns         0.048 ns
power at the workload           117.6 mW         116.6 mW
static IR drop                  0.67%            0.67%
cell area                       1,007,948 um2    1,006,936 um2
DRC markers, rules              0, 591           0, 591
mutants, control                26 of 30, 17/20  26 of 30, 18/20
coverage, lines and branches    99.0%, 97.9%     99.2%, 98.1%
gate-level runs                 20 of 20         24 of 24
bench time                      34.2 s           63.2 s
==============================  ===============  ===============

The groups frozen, rebuilt, levels and faults had nothing to judge. The
gate-level runs include the eye runs at both corners, the late run and the
drift run with its two retrainings, on the synthesized and the final
netlist.

Not checked
-----------

The release run passes with the items of ``tb/pending`` still open, since
none of them is a sign-off check: the trunk width and utilization checks
that fail, the retraining step, the hand-off models' arcs and the bench's
limits, among them its time of 63.2 s against the 40 s budget. The DRC of
this run left out the kit's extra rules, which signoff-6 ran on the same
GDS.
