bench-time-1: the sign-off list's bench time
============================================

The twelve runs of the sign-off list took 65.5 s (signoff b2) to 89.8 s
(signoff-9) of simulator time together, against the 40 s that sign-off
allows them. Sign-off's ``rtl_simulation_s`` is the sum of the CPU times that
the simulator prints at the end of each run. In signoff-9 the twelve figures
add up to its 89.79 s exactly, on a loaded machine. The four runs with delay
cells took three quarters of it.

Where the time went
-------------------

With ``+corner`` every delay cell, 1,072 in the lanes' delay lines and the
output port's stages besides, moves on one common tick of the faster edge's
delay, 0.265 ns at the fast corner and 0.618 ns at the slow one. Every tick
evaluates all cells, their outputs and the lanes' multiplexer trees. A
training takes 189 µs, about 300,000 ticks at the slow corner, and the four
runs held eight. A profile of the fast eye run gave 29% of its time to the
cells' updates and 21% to their outputs and the trees.

The trees and the cells' outputs were also evaluated at every time step of
every timed process in the bench, in the runs without delay cells too, where
they took 33% of the overflow run. The lane pins were written by the
converter model, a timed process, and the simulator evaluates logic fed by
such a variable again whenever any timed process resumes, since it cannot
tell which variables that process changed. The cells' update also branched
on the input's value, which the processor mispredicts for about half the
cells at every tick.

After the merge the list still took 45.4 s in sign-off's figure. A profile of
sign-off's binary of ``build/signoff/merged3`` (perf at 2 kHz, ``build/prof``)
gave the simulator's evaluation of triggers 13% of the overflow run, the
trigger schedulers that resume the processes waiting on them 13% and the
steps that call them 5% more, while the lanes' trees took 1.4%. In the fast eye run the same overhead took about a
quarter, beside 41% for the delay cells' updates, their outputs and the
trees. The bench's tasks waited on expressions with a variable of their own,
such as ``wait (segments_started != started_count)``. The simulator inlines a
task at each call site and makes each such expression a trigger with its own
scheduler, which it evaluates and polls at every time step whether a process
waits there or not. The 28 call sites of ``converters_to_data``, 14 of
``converters_to_pattern`` and eight other waits gave 50 of the binary's 62
trigger schedulers.

Changes
-------

The pins now take the converter model's ``lane_d`` through an update
process, so the delay lines are evaluated when a pin changes or a tick moves
them. In a side-by-side run at a load near 15 the eight runs without delay
cells fell from 19.5 to 13.3 s, and the runs with delay cells by 3%.

The delay cell model updates without a branch and with the same result for
every input: a rising input moves on the ticks where its edge moves, and a
falling one likewise. At a load near 15 this took the fast eye run from 10.1
to 8.1 s, the slow eye run from 11.0 to 10.2 s and the drift run from 17.6
to 15.1 s.

Three trainings left the list, which leaves five:

- The slow eye run's late lane check, indices 2 and 0 with two delays, runs
  in make regress with ``+late_boundary=0``. The late run makes the same
  check in the sign-off list with one delay of 0.625 ns, at word boundary 0
  where it was at 32.
- The late run's check of indices 1 and 2, at word boundary 32, runs in make
  regress.
- The drift run ends at −30 °C, the whole retraining step of 10 K from its
  training, with two blocks of every channel there, and so no longer
  retrains. The earlier run to −15 °C, with its retrainings at −29 and
  −18 °C, runs in make regress, beside the run across the whole range.

Each moved check passed in make regress with the pads (regress-2). The
mutants that the runs with delay cells catch in signoff-9 were run again on
sign-off's mutated design (``build/mut``) with the new runs, on the bench
before the pads came in: 97 and 107
still fail the fast eye run, 1 the drift run, with wrong payload words before
its first retraining, and 20 the late run through ``align_model_tap`` and
``late_model_tap`` besides the fault. Control mutant 91 now fails the spi run
first, through its shaped eyes. Control mutant 93 fails the spi run through
``spi_eye_rule``: lane 11 takes tap 56 where the rule gives 2, because its
open run of three taps is offered as seven in the second cycle of PICK. The
spi run passes there with no mutant, and ``+inject=rule`` fails the same
check::

    FAILED spi_eye_rule at 844521.040 ns: lane 11 tap 56 with failing taps 12222222222220, expected 2

The pads' edge delays (bench-eye-1) then came in with a merge. The data
pad's delay lies in the converter model's transition instants, so the lane
pins take it through their update process unchanged, and the lane clock
process waits for the pad delay of each edge's direction before it toggles
lane_clk. After the merge the eight runs without delay cells took about a
third more CPU time than before it, with no pad delay in them. The lane
clock process had come to take each edge's instant from the run's start
and to hold a delay before each edge that runs without pads skip. Runs
without pads now have their own lane clock process as in release 1.2, which
keeps their event order, but the passes under Results did not show that
this won the time back, and the cause stays open.

The late run's watch of a channel in alignment error checks what that
channel sends, as the specification's section Slip and alignment states
for this revision, and adds no training. Its expectation of section Resets,
that nothing is captured while the pattern lasts, runs in make regress as
its own late run with ``+align_capture=none``, which fails on the chip's
fault (``rtl_alignment_capture``). With ``+inject=pattern`` the sign-off late
run expects lane 5 one pattern word later and fails
(``build/tbm/bad/final_inject_pattern.log``, commit 4a8ac85)::

    FAILED align_capture at 222677.850 ns: channel 1 block 0 payload byte 1 is 64, lane 5's pattern gives 22
    FAILED align_capture at 251277.850 ns: lane 5 starts with T0 where lane 4 starts with T0, expected T2 from the lanes' slips and pattern delays

The tasks now wait for a change of the bench variable and compare in a loop,
as in ``while (segments_started == started_count) @(segments_started)``,
which resumes them in the same time step as before. Their call sites share
five triggers, and the binary holds 17 trigger schedulers where it held 62.
Every run of the list prints the same log as before the change but for the
line number of ``$finish``, so each run checks the same and ends at the same
simulated time. Side by side with the earlier binary at a load near 8
(``build/prof/ab1``) the overflow run fell from 4.47 to 2.70 s and the fast
eye run from 7.94 to 6.21 s.

Results
-------

The list of release 1.2 and the list of release 1.3 were run side by side on
one binary each, built with the sign-off command's options (the i-th run of
both at once, ``build/tbm/pair4``). The new binary is the sign-off command's
own build of ``build/signoff/merged3``, with the pads' edge delays. The table
gives each run's CPU time as the process's user and system time. Load
before and after the pass::

     11:16:15 up 1 day, 22:03,  0 users,  load average: 3.90, 4.77, 5.73
     11:17:29 up 1 day, 22:04,  0 users,  load average: 3.82, 4.54, 5.58

``signoff run signoff/lemgo_daq.toml --only design,bench -j 2 --out
build/signoff/merged3`` passed all twelve runs and gave ``rtl_simulation_s``
45.4 s at a load of 4.1 to 4.8::

    PASS  bench        17 of 17 items passed, 138 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

==================  ==========  =========  ================================  ================================
run                 before (s)  after (s)  checks before                     checks after
==================  ==========  =========  ================================  ================================
workload            2.04        1.67       as listed in the manual           the same
eye, fast           7.99        6.20       eye check                         the same, with the pads and the
                                                                             case eye_taps_fast
eye, slow           10.48       3.81       eye check, late lane check,       eye check with the pads and the
                                           indices 2 and 0                   case eye_taps_slow
late                7.40        7.66       eye check with one delay,         the same with the pads and the
                                           alignment error, late lane        case late_taps, late lane check
                                           check at indices 1 and 2          at indices 2 and 0, and the
                                                                             pattern words of the channel in
                                                                             alignment error
drift               24.67       6.57       trainings at −40, −29, −18 °C,    training at −40 °C with the pads
                                           blocks at each step               and the case drift_taps, blocks
                                                                             at −30 °C
modes               3.31        3.45       as listed in the manual           the same
overflow            4.98        3.67       as listed in the manual           the same
ready               1.15        1.27       as listed in the manual           the same
resets              3.20        3.47       as listed in the manual           the same
flush               1.98        1.83       as listed in the manual           the same
spi                 4.06        4.25       as listed in the manual           the same, and every lane's tap
                                                                             in shaped eyes
tap                 0.60        0.75       as listed in the manual           the same
twelve runs         71.86       44.60
==================  ==========  =========  ================================  ================================

Before the pads came in, the same kind of pass gave 72.3 s against 37.5 s
(``build/sim/pair-final2``). Side by side with that bench
(``build/tbm/pair5``), the list of release 1.3 took 44.7 s against 38.2 s,
the late run passing where it failed before. Most of the difference lies in
the eight runs without delay cells (modes 3.15 against 2.28 s, overflow 5.12
against 3.44 s, spi 3.52 against 2.12 s), and its cause was not found. A
copy of commit 1311962 whose lane clock process had no pad delay ran the
flush run in 1.50 s against 2.20 s and the modes run in 2.46 s against
3.38 s. Giving the runs without pads their own process as in release 1.2
(``build/signoff/merged3``) did not show the same gain in the pass above.

After the tasks' waits shared their triggers, ``signoff run
signoff/lemgo_daq.toml --only design,bench -j 1`` passed all twelve runs four
times on the same bench. ``rtl_simulation_s`` was 27.2 s at a load of 3.0 to
4.7 (``build/signoff/t4``), and 35.0 s at 7.4 to 7.7 (``build/signoff/t1``),
36.6 s at 5.3 to 6.4 (``build/signoff/t2``) and 38.5 s at 6.4 to 6.9
(``build/signoff/t3``) while other jobs' gate-level runs and proofs loaded the
machine. Load before and after the pass of ``build/signoff/t4``::

     12:10:42 up 1 day, 22:57,  0 users,  load average: 4.74, 6.22, 6.23
     12:14:40 up 1 day, 23:01,  0 users,  load average: 3.02, 4.41, 5.47

One run's CPU time moved by up to half between the loaded passes (the late
run 4.96, 7.58 and 7.68 s, the slow eye run 4.15, 3.66 and 2.53 s). Each
run ended at the same simulated time as before the change, with the same
log.

==================  =========  ==========  ======  ======  ======  ======  ========
run                 ends (µs)  before (s)  t1 (s)  t2 (s)  t3 (s)  t4 (s)  checks
==================  =========  ==========  ======  ======  ======  ======  ========
workload            635.5      2.23        1.74    1.33    1.42    1.25    the same
eye, fast           249.8      9.12        6.41    5.76    8.39    4.51    the same
eye, slow           249.8      4.58        4.15    3.66    2.53    2.30    the same
late                528.2      7.15        4.96    7.58    7.68    4.63    the same
drift               300.4      5.32        4.34    3.56    3.79    2.94    the same
modes               1,064.4    2.35        1.97    2.45    2.96    1.61    the same
overflow            1,678.1    4.96        4.11    3.67    4.35    2.44    the same
ready               386.3      0.99        0.84    0.87    0.61    0.67    the same
resets              1,052.8    2.25        2.47    1.97    2.34    2.03    the same
flush               621.2      2.28        0.94    1.60    1.07    0.99    the same
spi                 1,323.6    3.65        2.62    3.64    2.75    3.20    the same
tap                 225.0      0.55        0.50    0.54    0.59    0.60    the same
twelve runs                    45.42       35.05   36.63   38.48   27.17
==================  =========  ==========  ======  ======  ======  ======  ========

The column before is ``build/signoff/merged3`` at a load of 4.1 to 4.8 with
``-j 2``. The bad inputs still fail on the sign-off binary of
``build/signoff/t1`` (``build/tbm/bad-t1``): the late run with
``+inject=pattern`` as above, the spi run with ``+inject=rule`` and the fast
eye run with ``+inject=tap``::

    FAILED spi_eye_rule at 628371.040 ns: lane 11 tap 2 with failing taps 12222222222220, expected 3
    FAILED eye_model_tap_case_tap at 204763.413 ns: lane 0 tap 19, eye_taps_fast.hex gives 21, or 22 with its unsure taps passing

On sign-off's mutated design built with this bench (``build/mut/obj_t1``),
control mutant 93 still fails the spi run, first through
``block_unexpected`` and then through ``spi_eye_rule`` (lane 11 tap 56,
expected 2), and the spi run passes with no mutant. ``make eye-cases-bad``
and ``make model`` pass.

Side by side with the bench before the pads (``build/sim/fin2``, both at
once, ``build/tbm/pair6``, load 7.2 to 8.2) the eight runs without delay
cells took 15.0 s against 14.8 s, and the eleven runs besides the late run
26.2 s against 34.8 s. The late run failed on the earlier bench as before and
printed no CPU time. The earlier bench had 60
triggers where the merged one had 64, which does not account for a third
more time, so what the merge added to the runs without delay cells is still
not explained. For those eight runs the change saved about as much as the
merge had added.

Quiet machine and the other groups
----------------------------------

After the review's fixes (design review S23 to S28) were merged, commit
7738b31, the list ran once more with no other run on the machine, as
``signoff run --only design,bench -j 1`` in a clone beside a copy of release
1.2's layout (quiet13). Every run passed, and ``rtl_simulation_s`` was
38.5 s, at a load of 0.69 before and 1.00 after. The first column is the same
group on release 1.2's bench, commit 40f8e9b, at a load of 9.8 to 14.3
(before13), so its times are high by an unknown share.

::

  PASS  bench        17 of 17 items passed, 245 s
  rtl_simulation_s 38.538

=====================================  ==========  ==========  ==============
run                                    before13    quiet13     simulated end
=====================================  ==========  ==========  ==============
workload                               2.06 s      1.14 s      635.5 us
eye, fast                              10.12 s     4.70 s      249.8 us
eye, slow                              11.33 s     2.88 s      527.0 to 249.8 us
late                                   8.99 s      6.82 s      523.4 to 535.4 us
drift                                  25.48 s     9.81 s      890.8 to 564.8 us
modes                                  2.49 s      2.68 s      1064.4 us
overflow                               4.04 s      3.22 s      1678.1 us
ready                                  1.26 s      0.99 s      386.3 us
resets                                 3.84 s      1.58 s      1052.8 us
flush                                  2.40 s      1.56 s      621.2 us
spi                                    3.63 s      2.64 s      1279.8 to 1323.6 us
tap                                    0.79 s      0.54 s      225.0 us
total                                  76.41 s     38.54 s
=====================================  ==========  ==========  ==============

The drift run now ends at -29 C and retrains once there (S26), which takes
it from 2.9 s in t4 to 9.8 s. The list holds 1.5 s under the bar on a quiet
machine, and a loaded machine has given the same list 50.6 s.

The gate-level and mutants groups ran with four threads on the same build,
each with the coverage group, before the change and after it. Each group's
time is its wall time inside one run of all five groups, so the loads differ
and the figures compare only roughly. In after13 the bench group's own figure
is 43.9 s, since the other groups ran beside it.

=========  ================  ================  ================
group      before13          mid13             after13
=========  ================  ================  ================
commit     40f8e9b           86c1100           7738b31
load       9.8 to 14.3       3.9 to 6.6        0.8 to 3.9
bench      76.4 s            47.7 s            43.9 s
gatesim    1,792 s           1,530 s           1,603 s
mutants    2,346 s           1,912 s           1,947 s
mutants    26 of 30, 18/20   26 of 30, 19/20   26 of 30, 19/20
coverage   493 s             586 s             663 s
=========  ================  ================  ================

What failed or was not checked
------------------------------

The list is under the 40 s bar only on a quiet machine, by 1.5 s, and one
pass was made there. A run's CPU time moved by up to a factor of two between
loaded passes, so a whole sign-off run, which runs the list beside other
groups, can note it over 40 s. The delay cells' updates, their outputs, the
lanes' trees and the copies of their nonblocking updates still take about
half of the runs with delay cells. The extra time of the runs without delay
cells since the pads' merge is not explained. The slow eye run's late lane
check, the late run's indices 1 and 2 and the drift run's retraining at
-18 C run in make regress only, so the list's coverage is 99.0% of lines and
97.9% of branches against 99.2% and 98.1% before (``bench_coverage``). The
mutant runs of the Changes section were made on the bench before the pads,
and on the final bench control mutant 93 was seen in the sign-off mutants
group of after13, caught by the spi run.
