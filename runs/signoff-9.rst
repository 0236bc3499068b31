signoff-9: whole sign-off of release 1.2
========================================

A fresh clone of commit ca8acc1, placed beside the locked set and with an
empty build, ran ``make gds`` in 34.5 minutes and then ``make signoff``. The
release run (release-5) and the hand-off views (handoff-5) read the same
build beside it. The layout is signoff-7's with the ECO of eco-1: a copy of
the clk trunk's driver to the fifth-level buffers and 34 delay line nets
routed again. The sign-off run ended
after 3 hours 11 minutes with SIGNOFF PASS, DRC with the kit's extra rules
having taken most of it in one thread on a machine shared with the release
run and, for its first hour, with signoff-8. It wrote its figures into
``runs/signoff.csv`` at commit 05f2444.

::

  PASS  ir           2 of 2 items passed, 2020 s
  PASS  rtl          6 of 6 items passed, 3213 s
  PASS  gatesim      24 of 24 items passed, 3316 s
  PASS  lvs          25 of 25 items passed, 3835 s
  PASS  mutants      3 of 3 items passed, 4550 s
  PASS  drc          3 of 3 items passed, 11434 s
          note: not counted: 935 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===============  ===============
figure                          signoff-7        signoff-9
==============================  ===============  ===============
verdict                         PASS             PASS
setup slack                     0.000 ns         0.000 ns
hold slack                      0.085 ns         0.069 ns
cell area                       982,931 um2      983,058 um2
utilization                     52.98%           52.98%
power at the workload           116.0 mW         116.0 mW
static IR drop                  0.66%            0.66%
DRC markers, rules              0, 863           0, 863
LVS                             25 of 25         25 of 25
mutants, control                26 of 30, 18/20  26 of 30, 18/20
coverage, lines and branches    99.2%, 98.1%     99.2%, 98.1%
gate-level runs                 24 of 24         24 of 24
==============================  ===============  ===============

Own checks and netlist simulations
----------------------------------

The project's own checks on this build are recorded as Checks on signoff-9
in the own checks record. Nine pass and the trunk width fails, as listed in
``tb/pending``. ``make signoff`` ran them again after the sign-off run, with
the same figures, and so ended with make's exit 2 after 3 hours 29 minutes,
on ``own check clock-trunks: FAILED`` alone. The netlist simulations on this layout are
recorded as Release 1.2 after the ECO in the netlist simulations record; all
23 targets passed, the bad inputs failing their benches as they must.

Not checked
-----------

The eye margins of the specification come from eye-1 on signoff-5's layout
and were not derived again on this layout.
