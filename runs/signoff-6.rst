signoff-6: whole sign-off of the release commit a15d23c
=======================================================

A fresh clone of commit a15d23c, placed beside the locked limits and with an
empty build, ran ``make gds`` from synthesis to the filled GDS in 24.4
minutes and then ``make signoff``, which ran
``signoff run signoff/lemgo_daq.toml --record`` in both modes at every
corner and then the project's own checks, in 153.6 minutes, and exited 2 since own checks failed. The
release run (release-2) read the same build beside it.

The layout is the third of closure-2. Its final DEF and synthesized netlist
have the same MD5 sums as that build's, so the figures that sign-off
recorded equal those of ``runs/signoff.csv`` at the release commit, which
the run rewrote unchanged. The DRC with the kit's extra rules took 141
minutes, against 99 in signoff-5, since the release run, a CI run and the
project's own checks shared the machine with it.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 551 s
  PASS  bench        17 of 17 items passed, 616 s
  PASS  gatesim      24 of 24 items passed, 2186 s
  PASS  lvs          25 of 25 items passed, 2651 s
  PASS  mutants      3 of 3 items passed, 3072 s
  PASS  drc          3 of 3 items passed, 8463 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===============  ===============
figure                          signoff-5        signoff-6
==============================  ===============  ===============
verdict                         PASS             PASS
lock                            2 of 2           2 of 2
setup slack                     0.000 ns         0.000 ns
hold slack                      0.084 ns         0.048 ns
cell area                       1,007,948 um2    1,006,936 um2
power at the workload           117.6 mW         116.6 mW
static IR drop                  0.67%            0.67%
DRC markers, rules              0, 863           0, 863
LVS                             25 of 25         25 of 25
mutants, control                26 of 30, 17/20  26 of 30, 18/20
coverage, lines and branches    99.0%, 97.9%     99.2%, 98.1%
gate-level runs                 20 of 20         24 of 24
bench time                      36.4 s           61.5 s
==============================  ===============  ===============

Flow and sign-off
-----------------

The flow's last stage reads the layout with its own extraction and the
constraints' setup margin, sign-off with the kit's rules at the corners'
extremes of resistance and capacitance.

==============================  ======================  ======================
figure                          flow, finish stage      sign-off, signoff-6
==============================  ======================  ======================
setup, func at the slow corner  -0.000 ns               0.000 ns (lockup latch)
register to register, func      not reported            0.624 ns
output setup, out_d[2]          met                     0.043 ns
hold, worst                     0.072 ns (fast)         0.048 ns (fast)
hold at the slow corner         0.266 ns                0.259 ns
cell area                       1,006,936 um2           1,006,936 um2
utilization                     53.39%                  53.39%
==============================  ======================  ======================

Own checks and netlist simulations
----------------------------------

``make signoff`` then ran the own checks and the netlist simulations on the
run's results. 20 of the 21 netlist targets passed, and of the layout checks
four passed and two failed, trunk width and utilization, as on signoff-5
(``own-checks.rst``). Every bad-input target failed its check as it must.

::

  own check tap-sim-kit-slow: FAILED
  kit_sim: 150 timing checks fired, 142 inside 7 held windows, 8 outside
  own check own-checks: FAILED
  own checks: 4 passed, 2 failed, 0 items not judged

The TAP test on the kit's cell models with the slow SDF fired 8 hold checks
outside its held windows, all at ``u_spi_regs.u_pin_sync.stage1_q[1]``, the
first stage of the SPI pin synchronizer. The bench drives the SPI pins with
no relation to clk, so that stage may see any timing, but the check counts
it like any register. The same test on signoff-5 fired none there, and the
check was not changed for this release. It stays listed as a miss
(own:kit_sim_sync). ``make handoff`` of the chain reproduced handoff-3.

Not checked
-----------

The own checks that fail, trunk width and utilization, stay listed in
``tb/pending`` with the other open items. The eye margins of the
specification come from eye-1 on signoff-5's layout, whose delay lines and
lane clock tree this layout repeats cell for cell but not wire for wire;
they were not derived again on signoff-6.
