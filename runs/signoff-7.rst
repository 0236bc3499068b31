signoff-7: whole sign-off of release 1.2
========================================

A fresh clone of commit 56ead2c, placed beside the locked set and with an
empty build, ran ``make gds`` from synthesis to the filled GDS in 23.7
minutes and then ``make signoff``, which ran
``signoff run signoff/lemgo_daq.toml --record`` in both modes at every corner
and then the project's own checks. The release run (release-3) and the
hand-off views (handoff-4) read the same build beside it. The sign-off run
ended 2 hours 39 minutes in with SIGNOFF PASS, after DRC with the kit's
extra rules had taken 9,570 s in one thread, and wrote its figures into
``runs/signoff.csv``, which commit 55ed1c3 holds. The own checks that
``make signoff`` runs after it were stopped by the end of the session after
the netlist simulations, so they ran on the same build beside the run.
The layout is the release's: the cell area of area-3, the forwarded clock's
delay cell and buffer at the out_clk pad, seven leaf buffers sized up by the
ECO for the clock slew at the typical corner, and every clock trunk routed by
the router, since the drawn trunks of clock-2 break sign-off's antenna check.

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 15 s
  PASS  structure    7 of 7 items passed, 76 s
  PASS  placement    3 of 3 items passed, 257 s
  PASS  antenna      1 of 1 items passed, 322 s
  PASS  equiv        6 of 6 items passed, 327 s
  PASS  crossings    16 of 16 items passed, 381 s
  PASS  grid         11 of 11 items passed, 556 s
  PASS  bench        17 of 17 items passed, 699 s
  PASS  parasitics   3 of 3 items passed, 704 s
  PASS  electrical   19 of 19 items passed, 705 s
  PASS  slack        39 of 39 items passed, 713 s
  PASS  corners      12 of 12 items passed, 714 s
  PASS  exceptions   3 of 3 items passed, 1083 s
  PASS  clocks       19 of 19 items passed, 1084 s
  PASS  sdc          22 of 22 items passed, 1084 s
  PASS  constrained  19 of 19 items passed, 1084 s
  PASS  routing      4 of 4 items passed, 1449 s
  PASS  coverage     4 of 4 items passed, 1457 s
  PASS  macros       13 of 13 items passed, 1551 s
  PASS  rtl          6 of 6 items passed, 1670 s
  PASS  power        5 of 5 items passed, 1682 s
  PASS  ir           2 of 2 items passed, 2566 s
  PASS  gatesim      24 of 24 items passed, 2576 s
  PASS  lvs          25 of 25 items passed, 3382 s
  PASS  mutants      3 of 3 items passed, 3781 s
  PASS  drc          3 of 3 items passed, 9570 s
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===============  ===============
figure                          signoff-6        signoff-7
==============================  ===============  ===============
verdict                         PASS             PASS
lock                            2 of 2           3 of 3
setup slack                     0.000 ns         0.000 ns
hold slack                      0.048 ns         0.085 ns
cell area                       1,006,936 um2    982,931 um2
utilization                     53.39%           52.98%
power at the workload           116.6 mW         116.0 mW
static IR drop                  0.67%            0.66%
DRC markers, rules              0, 863           0, 863
LVS                             25 of 25         25 of 25
mutants, control                26 of 30, 18/20  26 of 30, 18/20
coverage, lines and branches    99.2%, 98.1%     99.2%, 98.1%
gate-level runs                 24 of 24         24 of 24
bench time                      61.5 s           85 s
==============================  ===============  ===============

The DRC counted 935 markers inside the kit's black boxes, where a bond pad
meets its I/O cell, and none outside them.

Own checks and netlist simulations
----------------------------------

The project's own checks on this build are recorded as Checks on
signoff-7 in the own checks record, and the netlist simulations as Release
1.2's layout in the netlist simulations record. Three own checks fail, the
trunk width, the clock slew at one input of the clk tree and the delay line
step of lane 9.

Not checked
-----------

The eye margins of the specification come from eye-1 on signoff-5's layout
and were not derived again on this layout. The own checks that fail stay
listed in ``tb/pending`` with the other open items.
