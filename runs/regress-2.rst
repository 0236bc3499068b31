regress-2: the regression with the pads and the alignment fault's own run
=========================================================================

The late run at the typical corner had not been run since release 1.1, when
the selection rule changed to the first usable eye. It runs in the target
``regress`` of ``tools/regress.mk``, which also holds the three checks that
left the sign-off list for its time (bench-time-1): the slow eye run's late
lane check, the late run's indices 1 and 2 and the drift run's retrainings
at −29 and −18 °C. The regression was run on the bench of release 1.3, with
the pads' edge delays in every run with ``+corner``.

A first pass on the bench without the pads found two faults of the bench.
The drift run across the whole range stopped at its watchdog of 1.2 ms after
four of its 15 retrainings, because the watchdog did not grow with the
range. It now allows 0.6 ms and 0.35 ms for each retraining the range needs,
5.85 ms for the whole range. The late run at the typical corner failed
``late_even_run``, which requires a lane with a certain run of even length.
With two delays, 0.390 and 0.404 ns, no lane is certain (the testbench
manual, section Not checked), so the check now applies only where both
edges have one delay, as in the sign-off list's late run. Neither change
touches what the chip is checked for.

The late run found that a channel in alignment error captures the training
pattern, which the specification's section Resets rules out. The sign-off
list's late run now checks what the chip does there as the section Slip and
alignment states for this revision. The expectation of section Resets,
nothing captured while the converters send the pattern, runs in the
regression alone, as the late run with ``+align_capture=none``, and fails.

Results
-------

``make -f tools/regress.mk regress REGRESS_DIR=build/regress-m
REGRESS_JOBS=2 REGRESS_BUILD_JOBS=2`` at the bench of commit 1311962,
Verilator 5.046, every run with ``+period_ns=10``, on a machine shared with
other jobs at a load of 5.4 to 6.8 (10:51 to 11:09 UTC). Ten of the eleven
runs passed, and make ended with ``Error 1`` on the fault's run.

=======================================================================  ============  ========  ======
run                                                                      simulated µs  wall (s)  result
=======================================================================  ============  ========  ======
``+test=requests +seed=21``                                              3,152         7.8       pass
``+test=reset_sweep +phase_first=0 +phase_last=4 +seed=22``              3,150         9.0       pass
``+test=reset_sweep +phase_first=5 +phase_last=9 +seed=23``              3,150         8.0       pass
``+test=reset_sweep +phase_first=10 +phase_last=14 +seed=24``            3,150         7.4       pass
``+test=reset_sweep +phase_first=15 +phase_last=19 +seed=25``            3,153         7.6       pass
``+test=late +corner=typ +seed=13``                                      781           22.2      pass
``+test=drift +corner=slow +seed=31``                                    4,698         97.4      pass
``+test=eye +corner=slow +late_boundary=0 +seed=11``                     527           10.1      pass
``+test=late +corner=slow +cell_ps=625 +clean_lanes=aaaa``               528           10.0      pass
``+late_boundary=32 +seed=12``
``+test=drift +corner=slow +end_c=-15 +seed=3``                          891           20.4      pass
``+test=late +corner=slow +cell_ps=625 +clean_lanes=aaaa``               528           9.9       FAIL
``+align_capture=none +seed=12``
=======================================================================  ============  ========  ======

The run with ``+align_capture=none`` fails on the chip's fault
``rtl_alignment_capture`` and on nothing else. After the training with
three word indices, channel 1 sends two blocks of training words while the
converters send the pattern, the first 26 µs after the training::

    FAILED block_unexpected at 222677.850 ns: channel 1 sent a block before its data started
    FAILED block_unexpected at 248277.850 ns: channel 1 sent a block before its data started
    FAILED align_capture at 251277.850 ns: channel 1 sent 2 blocks while the converters sent the training pattern, the last one of training words only: 1

The same late run without the plusarg passes, and so does the late run at
the typical corner. Each finds channel 1 sending its lanes' pattern words
at the phases that the lanes' pattern delays give::

    [251277.850 ns] channel 1 sent 2 blocks of its lanes' pattern words, lanes 4 to 7 starting with T0 T2 T1 T0
    [251470.700 ns] channel 1 sent 2 blocks of its lanes' pattern words, lanes 4 to 7 starting with T1 T0 T2 T1

At the typical corner the late lane check first found every index two above
the plan, and met the plan in the training repeated one strobe later, lane 3
at index 0 and slip 15 and lanes 0 to 2 at index 1 and slip 16. Its eye
checks left 1.532 ns at least, and all 16 lanes agreed with
``eye_taps_typ.hex`` at each of three trainings::

    [502960.641 ns] channel 0 lanes find indices 0 0 0 2 at slips 16 16 16 15, lane 3 the later one
    [502960.641 ns] the indices came out 2 above the plan, so the training is repeated 1 strobes later
    [754960.641 ns] channel 0 lanes find indices 1 1 1 0 at slips 16 16 16 15, lane 3 the later one

The late run at word boundary 32 found lane 3 at index 1 and lanes 0 to 2 at
index 2, and the slow eye run lane 3 at index 2 and lanes 0 to 2 at index 0,
each in one training. The drift run across the whole range trained 16 times
from −40 to 125 °C within its watchdog, delivered 187 blocks, agreed with
``drift_taps.hex`` on all 16 lanes at each training and left 0.663 ns at its
worst training. Its least margin between trainings, 0.362 ns at 26 °C, 11 K
after the training at 15 °C, is printed and not checked. The drift run to
−15 °C retrained at −29 and −18 °C with 0.788 and 1.004 ns left just before.
The request run printed the counts of regress-1::

    COVER lost_write_loss 1
    COVER timestamp_load_tag 3
    COVER bank_conflict 53
    COVER payload_meets_tag 12

The review of the release 1.3 bench
-----------------------------------

A fresh review of the bench, model and run list found six weaknesses (design
review S23 to S28). The fixes are in the testbench and the regression's make
include, and each was shown with its test on the sign-off command's build of
the fixed bench (``build/signoff/r3``, commit 7f81104, runs in
``build/review-tests``) unless named otherwise.

The sign-off late run had come to require the chip's fault. It now accepts
either nothing from channel 1 or the fault's exact blocks, every lane
starting each frame with the pattern word of its own word index in LANE_TAP
and none with the late adjustment, and the specification keeps the Resets
rule, stating the capture as a known fault of this revision. The fault's
run moved from ``regress`` to ``regress-faults``, so that ``regress`` exits 0
when its own runs pass, and both take a run's result from ``BENCH PASS`` as
the testbench's last line, as sign-off does. The sign-off drift run now ends
at −29 °C and retrains once, and a ramp that crosses no retraining step
fails unless ``+no_retrain`` is given. A monitor on the pins checks each
lane's bands against the lane clock edge of the same bit, and a run with
delay cells and no eye case fails unless ``+no_case`` is given.

======================================================  ===================================  ======================================
case                                                    before the fix (86c1100)              after the fix
======================================================  ===================================  ======================================
sign-off late run on the design                         pass, channel 1 must send blocks     pass, T0 T2 T1 T0 from indices 0 2 1 0
late run, ``+inject=pattern``                           fail                                 fail, ``align_capture``
late run, ``+inject=align_data``                        no such input                        fail, ``align_capture`` on lane 5
late run, ``+align_capture=pattern``                    the sign-off default                 pass
lane_ctrl mutant ``3'b111`` to reference 1, late run    pass (the review's run)              fail, lanes 4 to 7 T2 T1 T0 T2 against
                                                                                             T0 T2 T1 T0 (``build/tree-m3``)
drift run with ``+inject=retrain``                      pass at −30 °C (``build/rv-base``)   fail at −29 °C, 0 of 1 retrainings
drift run to −30 °C                                     pass, no retraining                  fail unless ``+no_retrain``
slow eye run, ``+inject=pad_swap``                      no such input                        fail, ``pin_bands`` lane 0 at
                                                                                             −1126 to −510 ps against −1718 to
                                                                                             −1102 ps
slow eye run with ``+cell_ps=600``                      pass without a case                  fail ``eye_case``, pass with
                                                                                             ``+no_case``
======================================================  ===================================  ======================================

``make -f tools/regress.mk regress -o regress-build REGRESS_DIR=build/rv-new
REGRESS_JOBS=2`` on the regression's build of commit 7f81104 passed all ten
runs and exited 0 (12:46 to 12:48 UTC, load 2.6). The drift run to −15 °C
ended at 890.8 µs and the whole range at 4,697.6 µs as before, and the late
run at word boundary 32 at 535.4 µs, 7 µs later for the longer watch. The
same target on a copied tree whose ``rtl/lane_ctrl.sv`` takes reference 2
for indices 1 and 2 (``build/tree-m2``, ``rtl/`` untouched) failed that late
run and exited with make's error status 2::

    FAILED block_payload at 498587.850 ns: channel 0 block 0 payload word 0 is 6464, expected 4422
    test=late,corner=slow,cell_ps=625,clean_lanes=aaaa,late_boundary=32,seed=12 FAIL ended at 539.9 us wall 12.2 s

``make -f tools/regress.mk regress-faults`` on the design's build failed the
fault's run with the three lines above, its ``align_capture`` now at
258277.850 ns after the longer watch, and exited 2.

After the merge of the bench's shared wait triggers (commit f0e4288) the
ten cases of the table gave the same results and the same first failure on
the build of ``build/signoff/review`` (``build/review-tests-merged``), and
that sign-off run passed all twelve runs.

The first pin band check failed the design's slow eye and late runs in
``build/signoff/r2`` for two reasons of the bench, not of the pads. On the
tick grid a transition reaches its pin half a tick after the instant that
the eye checks take, 309 ps at the slow corner and 312 ps in the late run,
and the slower data edge lies up to 0.93 ns past its nominal band, beyond
one tick, as row ``bench_eye_tolerance`` of the open items says. The check
now adds the half tick and allows the slower edge two ticks.

What the fixes cost, side by side on the sign-off command's builds (the
before binary of ``build/signoff/merged3``, the after binary of
``build/signoff/r3``, ``build/side``, load 2.9 to 3.4)::

    drift   before 5.02 s (to -30 C)   after 8.92 s (to -29 C, one retraining)
    late    before 8.67 s              after 8.77 s
    eye     fast 9.69 against 7.51 s, slow 4.76 against 4.51 s

The same drift run to −30 °C on the after binary took 4.86 and 6.20 s in two
passes, so only the drift run's retraining, about 4 s, stands out of the
noise. ``build/signoff/r3`` passed all twelve runs with ``rtl_simulation_s``
56.6 s at a load of 3.4 to 4.9, against 45.4 s in ``build/signoff/merged3``.

What failed or was not checked
------------------------------

make regress-faults cannot pass while the chip keeps the fault. make
regress and make regress-faults were run on commit 7f81104, before the merge
of the bench's shared wait triggers, and not again on the merged bench. The late run at the typical corner
needs a repeated training to meet its plan, as the specification leaves the
strobe at which the word index counts open. The windows of the request run
and the reset sweep's seeds are those of regress-1. The regression ran on
commit 1311962, before the lane clock of runs without pads went back to its
half-period step. That changes only the runs without ``+corner``. At
commit 4a8ac85 the four runs of the reset sweep passed on the sign-off
command's build (``build/tbm/sweep``), and the fault's run failed there with
the same three lines (``build/tbm/bad/final_align_none.log``). The request
run, which needs the regression's own build, was not run again. Wall times are on a
shared machine and only show the order of cost.
