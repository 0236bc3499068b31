bench-time-1: the sign-off list within its bench time
=====================================================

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

Each moved check passed in make regress (regress-2), except that both late
runs fail there on the chip's fault as the sign-off list's late run does.
The mutants that the runs with delay cells catch in signoff-9 were run again
on sign-off's mutated design (``build/mut``) with the new runs: 97 and 107
still fail the fast eye run, 1 the drift run, with wrong payload words before
its first retraining, and 20 the late run through ``align_model_tap`` and
``late_model_tap`` besides the fault. Control mutant 91 now fails the spi run
first, through its shaped eyes. Control mutant 93 fails the spi run through
``spi_eye_rule``: lane 11 takes tap 56 where the rule gives 2, because its
open run of three taps is offered as seven in the second cycle of PICK. The
spi run passes there with no mutant, and ``+inject=rule`` fails the same
check::

    FAILED spi_eye_rule at 844521.040 ns: lane 11 tap 56 with failing taps 12222222222220, expected 2

Results
-------

The old and the new list were run on one binary each, the i-th run of both
side by side, twice, and the table gives the mean CPU time of each run as
the process's user and system time. The new late run ends with ``BENCH
FAIL`` on the chip's fault, and the simulator prints no CPU figure for a run
that stops at ``$error``. Load before and after the two passes::

     09:57:08 up 1 day, 20:43,  0 users,  load average: 7.18, 8.10, 9.64
     09:59:33 up 1 day, 20:46,  0 users,  load average: 7.55, 8.00, 9.39

``signoff run signoff/lemgo_daq.toml --only design,bench`` on three cores
(``build/signoff/bench-time-2``, load 7.5 to 8.1) then gave
``rtl_simulation_s`` 32.3 s for the eleven runs that print a figure, and the
bench check open on the late run alone::

    OPEN  bench        16 of 17 items passed, 104 s
            fail run/test=late,corner=slow,cell_ps=625,clean_lanes=aaaa,seed=12: BENCH FAIL, after: FAILED block_unexpected at 222677.850 ns: channel 1 sent a block before its data started

==================  ==========  =========  ================================  ================================
run                 before (s)  after (s)  checks before                     checks after
==================  ==========  =========  ================================  ================================
workload            2.13        1.39       as listed in the manual           the same
eye, fast           10.18       7.87       eye check, case l4_w16            the same
eye, slow           10.62       3.19       eye check, case l4_w16, late      eye check, case l4_w16
                                           lane check, indices 2 and 0
late                9.93        6.29       eye check with one delay,         the same, late lane check at
                                           alignment error, late lane        indices 2 and 0, and what a
                                           check at indices 1 and 2          channel in alignment error sends
drift               20.06       5.28       trainings at −40, −29, −18 °C,    training at −40 °C, blocks at
                                           blocks at each step               −30 °C
modes               2.81        2.17       as listed in the manual           the same
overflow            4.72        2.76       as listed in the manual           the same
ready               1.09        0.93       as listed in the manual           the same
resets              2.69        2.11       as listed in the manual           the same
flush               1.99        1.48       as listed in the manual           the same
spi                 3.50        2.50       as listed in the manual           the same, and every lane's tap
                                                                             in shaped eyes
tap                 0.64        0.49       as listed in the manual           the same
twelve runs         70.38       36.47
==================  ==========  =========  ================================  ================================

What failed or was not checked
------------------------------

The list has not been measured on a quiet machine, and a run's CPU time
varied by up to a third from one loaded pass to the next (the fast eye run
took 5.4, 7.2 and 8.5 s). While the late run fails, sign-off's figure leaves
out its 6 s or so. The pads' edge delays that
release 1.3 adds to the lane stimulus are not in this bench. The gate-level
and mutants groups were not run here, so their times before and after are
not given. The late run fails on the chip's fault, so sign-off's bench check
stays open on it. Sign-off's coverage check needs every run to pass, and
ended in ERROR on the late run (``build/signoff/coverage-1``), so coverage
with the moved checks was not measured. The gate-level and mutants groups
need the same, so they will fail on it as well, which was not run here.
