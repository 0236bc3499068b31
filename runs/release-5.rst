release-5: release run of release 1.2
=====================================

A fresh clone of commit ca8acc1 beside the locked set, with an empty build,
ran ``make gds`` in 34.5 minutes on a loaded machine, and then
``make signoff`` (signoff-9). The first release run beside it was stopped by
the kernel for want of memory after 19 minutes, while two whole sign-off runs
shared the machine. Once signoff-8 had been stopped,
``signoff run signoff/lemgo_daq.toml --release --out build/signoff/release``
ran again on the same build and took 44.8 minutes. It left the kit's extra
DRC rules out, as it does above 10,000 cells.

::

  PASS  mutants      3 of 3 items passed, 1297 s
  PASS  lvs          25 of 25 items passed, 2525 s
  PASS  drc          3 of 3 items passed, 2668 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lemgo_daq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record at commit ca8acc1 held signoff-7's figures, of the layout before
the ECO of eco-1, and every figure of this layout fell within its tolerance
of them.

=====================  ==============  ==============
figure                 signoff-7       release-5
=====================  ==============  ==============
cell area              982,931 um2     983,058 um2
wire length            4,247,600 um    4,251,500 um
power                  115.96 mW       116.01 mW
setup slack            0.000 ns        0.000 ns
hold slack             0.085 ns        0.069 ns
=====================  ==============  ==============

The own checks of eco-1 read this run's layout and parasitics first, and
signoff-9's again.

A second release run compared against signoff-9's own figures. It ran at
commit 05f2444, which adds them to ``runs/signoff.csv`` and changes no input
of the layout, on a copy of signoff-9's flow folder, and took 46.8 minutes::

  PASS  drc          3 of 3 items passed, 2794 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lemgo_daq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equalled signoff-9's.
