signoff-5: whole sign-off of the release commit b38cd40
=======================================================

A fresh clone of commit b38cd40, placed beside the locked limits and with an
empty build, ran ``make gds`` from synthesis to the filled GDS in 27.8
minutes and then ``make signoff``, which ran
``signoff run signoff/lemgo_daq.toml --record`` in both modes at every corner
and then the project's own checks, in 108.6 minutes. The release run
(release-1) read the same build beside it.

The only change from 7969021 is the scan shift bench's held windows, so the
layout is that of signoff-4. The final DEF and the synthesized netlist of the
two clean builds have the same MD5 sums, and every figure that sign-off
recorded equals the one of signoff-4, so ``signoff.csv`` did not change.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        39 of 39 items passed, 245 s
  PASS  lvs          25 of 25 items passed, 1927 s
  PASS  mutants      3 of 3 items passed, 2072 s
  PASS  drc          3 of 3 items passed, 5938 s
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===============  ===============
figure                          signoff-4        signoff-5
==============================  ===============  ===============
verdict                         PASS             PASS
lock                            not compared     2 of 2
setup slack                     0.000 ns         0.000 ns
hold slack                      0.084 ns         0.084 ns
cell area                       1,007,948 um2    1,007,948 um2
power at the workload           117.6 mW         117.6 mW
static IR drop                  0.67%            0.67%
DRC markers, rules              0, 863           0, 863
mutants, control                26 of 30, 17/20  26 of 30, 17/20
coverage, lines and branches    99.0%, 97.9%     99.0%, 97.9%
bench time                      45.0 s           36.4 s
==============================  ===============  ===============

The bench time is sign-off's rtl_simulation_s and follows the machine's load.
Both runs ran the same bench.

Own checks and simulations
--------------------------

The own checks gave the figures of signoff-4 to the last digit. Delay line
step 0.748 ns and span 13.385 ns, port skew, clock slew, supply EM and TM2.bR
passed. Trunk width (33,795 of 37,951 um) and utilization (53.41%) failed,
and each of the six bad inputs failed its check as it must.

All 21 netlist simulation targets passed, the kit-model scan shift at the
fast corner's SDF among them. Its two setup checks at ``phase_q[1]`` of lanes
14 and 15 now fall in the held window of the test mode change
(``runs/netlist-sims.rst``, Release netlist). The IR and EM maps and the
layout picture in ``runs/`` are those of this run. The data sheet's pinout
and I/O timing tables were generated again from this run, and they differ from
those of signoff-4 only in the run's name.

Not checked
-----------

The layout was not changed after signoff-4, so the open items of that run
stand as they were: trunk width, utilization, design review findings S9 and
S10, and the bench's surviving mutants. The hand-off views of this run are
recorded in handoff-2.
