signoff-2: whole sign-off of a clean checkout
==============================================

A fresh clone of commit cf5a0ad, with an empty build folder, ran
``make final``, ``make gds`` and ``make signoff``. The flow rebuilt every stage
from synthesis in about four minutes and gave the same stage reports as the
routed layout of route-3. The GDS now carries the seal ring 62 µm outside the
die and an own metal fill of the gaps that the kit's fill leaves. Sign-off
then ran every check in both modes at every corner in 106 minutes, most of
them in DRC, and wrote ``runs/signoff.csv`` (``--record``).

===============  ======  ===========================================================
group            result  what failed
===============  ======  ===========================================================
coverage         FAIL    only the pending row, which nothing failed under
mutants          OPEN    22 of 30 caught, listed; the bench of b3b0a62 catches 27
every other      PASS    27 groups, among them drc, lvs, slack, ir and macros
===============  ======  ===========================================================

The coverage row had been entered from signoff-1, whose bench still had no run
list, so only its default run counted. With the run list the bench reached
the bar, and the row was taken out. The bench then got the tests that catch
27 of 30 mutants and 17 of 20 in control logic in the landing checks.

Report lines::

  PASS  drc          3 of 3 items passed, 6354 s
  PASS  lvs          25 of 25 items passed, 1993 s
  slack setup/func/slow_1p08V_125C     0 ns, g_lane[15].u_lane_rx.capture_fall_q to scan_lockup_0_0/D
  slack hold/func/fast_1p32V_m40C      0.093761 ns
  slack output_setup/func/slow         0.040343 ns to out_d[6]
  ir drop/VDD  0.67708 % (at most 1.6), 8.12 mV
  ir drop/VSS  0.55025 % (at most 1.6), 6.6 mV
  power total  119.3 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
  macros       13 of 13 items passed

==========================  ============  ============
figure                      signoff-1     signoff-2
==========================  ============  ============
DRC markers                 261           0
metal window, worst         17% (M1)      25.2% (M2)
macros                      ERROR         PASS
coverage, lines/branches    80.9/70.9%    98.1/94.5%
worst setup, func slow      0.000 ns      0.000 ns
worst hold                  0.094 ns      0.094 ns
static IR drop, VDD         0.66%         0.68%
==========================  ============  ============

The metal window figure of signoff-2 is that of the kit's density deck run by
itself on the same GDS, which found no marker. The setup slack of 0 ns is a
path into a scan lockup latch, which borrows the time it needs. The scan
shift test passed on all four chains of the final netlist, and the test with
chain 2 cut failed with 51 mismatches, as it must. The own checks and the
netlist simulations ran afterwards on the same build and are recorded in
``own-checks.rst`` and ``netlist-sims.rst``.
