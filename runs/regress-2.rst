regress-2: the regression with the late run at the typical corner
=================================================================

The late run at the typical corner had not been run since release 1.1, when
the selection rule changed to the first usable eye. It runs in the target
``regress`` of ``tools/regress.mk``, which now also holds the three checks
that left the sign-off list for its time (bench-time-1): the slow eye run's
late lane check, the late run's indices 1 and 2 and the drift run's
retrainings at −29 and −18 °C. The whole regression was run on the bench of this
branch, with the late run's new watch on a channel in alignment error.

A first pass found two faults of the bench. The drift run across the whole
range stopped at its watchdog of 1.2 ms after four of its 15 retrainings,
because the watchdog did not grow with the range. It now allows 0.6 ms and
0.35 ms for each retraining the range needs, 5.85 ms for the whole range.
The late run at the typical corner failed ``late_even_run``, which requires a
lane with a certain run of even length. With two delays, 0.390 and 0.404 ns,
no lane is certain (the testbench manual, section Not checked), so the check now applies
only where both edges have one delay, as in the sign-off list's late run.
Neither change touches what the chip is checked for.

Results
-------

``make -f tools/regress.mk regress REGRESS_DIR=build/regress REGRESS_JOBS=3
REGRESS_BUILD_JOBS=1``, Verilator 5.046, every run with ``+period_ns=10``. It
built in about 14 minutes on one thread and ran the ten runs three at a time
on a machine shared with other jobs, at a load near 10.

=======================================================================  ============  ========  ======
run                                                                      simulated µs  wall (s)  result
=======================================================================  ============  ========  ======
``+test=requests +seed=21``                                              3,152         8.4       pass
``+test=reset_sweep +phase_first=0 +phase_last=4 +seed=22``              3,150         6.8       pass
``+test=reset_sweep +phase_first=5 +phase_last=9 +seed=23``              3,150         9.5       pass
``+test=reset_sweep +phase_first=10 +phase_last=14 +seed=24``            3,150         6.0       pass
``+test=reset_sweep +phase_first=15 +phase_last=19 +seed=25``            3,153         9.0       pass
``+test=late +corner=typ +seed=13``                                      781           19.7      FAIL
``+test=drift +corner=slow +seed=31``                                    4,698         90.1      pass
``+test=eye +corner=slow +late_boundary=0 +seed=11``                     527           8.8       pass
``+test=late +corner=slow +cell_ps=625 +clean_lanes=aaaa``               528           10.2      FAIL
``+late_boundary=32 +seed=12``
``+test=drift +corner=slow +end_c=-15 +seed=3``                          891           19.1      pass
=======================================================================  ============  ========  ======

Both late runs fail on the chip's fault that the pending list holds as
``bench_alignment_error``, and on nothing else. After the
training with three word indices, channel 1 sends two blocks of training
words while the converters send the pattern, the first 26 µs after the
training::

    FAILED block_unexpected at 222870.700 ns: channel 1 sent a block before its data started
    FAILED block_unexpected at 248470.700 ns: channel 1 sent a block before its data started
    FAILED align_capture at 251470.700 ns: channel 1 sent 2 blocks while the converters sent the training pattern, the last one of training words only: 1

At the typical corner the late lane check first found every index two above
the plan, as the late run at the fast corner did in regress-1, and met the
plan in the training repeated one strobe later, lane 3 at index 0 and slip
15 and lanes 0 to 2 at index 1 and slip 16::

    [502960.641 ns] channel 0 lanes find indices 0 0 0 2 at slips 16 16 16 15, lane 3 the later one
    [502960.641 ns] the indices came out 2 above the plan, so the training is repeated 1 strobes later
    [754960.641 ns] channel 0 lanes find indices 1 1 1 0 at slips 16 16 16 15, lane 3 the later one

Its eye checks left 1.901 ns at least. The late run at word boundary 32
found lane 3 at index 1 and lanes 0 to 2 at index 2, and the slow eye run
lane 3 at index 2 and lanes 0 to 2 at index 0, each in one training. The
drift run across the whole range trained 16 times from −40 to 125 °C,
delivered 187 blocks and left 1.152 ns at its worst training, at 103 °C,
and 1.240 ns just before its worst retraining, at 15 °C. The request run
printed the counts of regress-1::

    COVER lost_write_loss 1
    COVER timestamp_load_tag 3
    COVER bank_conflict 53
    COVER payload_meets_tag 12

What was not checked
--------------------

The late runs go on after the fault, so their late lane checks still count,
but the regression cannot pass while the chip keeps the fault. The late run
at the typical corner needs a repeated training to meet its plan, as the
specification leaves the strobe at which the word index counts open. The
windows of the request run and the reset sweep's seeds are those of
regress-1. Wall times are on a shared machine and only show the order of
cost.
