bench-eye-1: the pads' edges in the eye runs and the model's eye cases
======================================================================

The testbench drove lane_d and lane_clk with equal rise and fall delays, and
the chip's input pads are wires in simulation. The runs therefore left out
the input pad's narrowing and the spread that the lane clock pad puts between
the rising and the falling capture edge, which the margins of the
Retraining section count (design review S15). The reference model already
took the rule of release 1.1, but its eye cases came from one cell delay a
corner (0.256 and 0.62 ns), without pads, and its late case from slow cells
at 120%, which no run used any more. The testbench read none of them and
checked the lanes against its own copy of the rule alone.

``model/pad_edges.py`` now writes the input pad's rise and fall delays for
each corner from the kit's pad Liberty, at the slew of the constraints'
board driver and the load of the released layout's pad output nets. At a
corner the testbench drives every data transition and every lane_clk edge
through the delay of its direction, and its eye model takes each band four
times, rising and falling data against the rising and the falling capture
edge. The model gained the testbench's sampling model, with rise and fall
cell delays on the tick grid and unsure taps, and writes the taps of the eye
runs at each corner, of the late run and of the drift run at every training
temperature. Each eye check now requires the testbench's own rule, on the
band the run sets, to give the case's two taps exactly, and the lane's tap to
lie within one step of one of them.

Runs
----

The runs are of commit e9ecdbb and, for the sign-off list, of 381acac, which
keeps the runs without pads free of a zero delay before each lane_clk edge.
Verilator 5.046.

- ``signoff run signoff/lemgo_daq.toml --only design,bench -j 3 --out
  build/signoff/bench2`` at 381acac: ``PASS design 14 of 14``, ``PASS bench
  17 of 17 items passed, 123 s``, ``note: the runs took 83 s in all``, at a
  load of 10.2 to 10.8 on the shared machine (08:52 UTC). The eight runs
  without ``+corner`` print the same lines as in signoff-9 but for the new
  pads line, and the four runs with it the same as at e9ecdbb
  (``build/signoff/bench``, 83 s at a load of 13.9).
- An own build in ``build/tb`` with the sign-off command's Verilator options
  and the same four runs, each passing with the same taps and margins.
- ``make eye-cases-bad EYE_CASES_BAD_BIN=build/tb/obj/bench``, and at 617bc17
  ``make eye-cases-bad REGRESS_BUILD_JOBS=3 REGRESS_DIR=build/regress_eye``
  with its own build of the regression's testbench in 974 s: both passed, the
  fast eye run ending with 13 lines such as ``FAILED eye_model_tap_case at
  207363.413 ns: lane 1: on the band -1833..-1233 ps the testbench's model
  gives taps 18 and 19, eye_taps_fast.hex gives 18 and 20``.
- The fast eye run on a case folder without ``pad_edges.hex``: ``FAILED
  case_files at 0.000 ns: missing .../pad_edges.hex``, and without the pads
  the testbench's rule no longer gave the case's taps on 11 lanes
  (``eye_model_tap_case``).
- The fast eye run with ``+inject=tap``: 9 ``eye_model_tap`` and 10
  ``eye_model_tap_case_tap`` failures.
- ``+test=late +corner=typ +seed=13``, the regression's late run, on the
  sign-off build: ``BENCH PASS``, 16 lanes agreeing with ``eye_taps_typ.hex``
  at each of three trainings, smallest margin 1.53 ns, 27.5 s at a load of
  13.7.

::

  [0.000 ns] pads: data 115 ps rising 707 ps falling, lane clock 143 ps rising 747 ps falling, eye case tests/cases/eye_taps_slow.hex
  [243769.424 ns] smallest margin 2.197 ns, 0 lanes with a certain even run, 16 lanes whose taps agree with eye_taps_slow.hex
  [246118.850 ns] smallest margin 2.823 ns, 14 lanes with a certain even run, 16 lanes whose taps agree with late_taps.hex
  [244871.206 ns] -29 C, 11 K from the training at -40 C: smallest margin 0.788 ns

Before and after
----------------

Before is signoff-9's bench of release 1.2 (reference build, no pads), after
is ``build/signoff/bench2``. Taps are those of the first training, lanes 0 to
15, with the lanes that moved marked before and after.

==========  ==========================================  ===================  ==================  ===================
run         taps that moved                             smallest margin      largest narrowing   Verilator cpu
==========  ==========================================  ===================  ==================  ===================
eye, fast   lanes 1, 2, 4, 9 and 15 one step earlier    2.10 → 1.97 ns       0.22 → 0.46 ns      10.7 → 9.8 s
eye, slow   lane 2 4 → 3, lanes 4 and 5 3 → 18 and 17   2.45 → 2.20 ns       0.81 → 1.43 ns      12.7 → 12.1 s
late        lanes 0, 1 and 5 one step earlier, lanes    2.81 → 2.82 ns       0.00 → 0.59 ns      12.4 → 13.6 s
            6 and 7 3 → 17, lane 8 15 → 16
drift       lanes 3 and 14 22 → 23, lane 13 23 → 22     1.57 → 1.00 ns at    0.78 → 1.37 ns      27.7 → 22.7 s
                                                        training, 1.35 →
                                                        0.79 ns before a
                                                        retraining
==========  ==========================================  ===================  ==================  ===================

Lanes 4 and 5 of the slow eye run and lanes 6 and 7 of the late run left the
eye cut by tap 0 for the complete eye one bit later. The model's taps with
unsure taps failing and passing are 18 and 4 for lane 4 and 18 and 3 for
lane 5 of the slow case, and 17 and 3 for lane 6 of the late case, so these
lanes can go either way (``eye_cut_threshold``). Every run ended at the same
simulated time as before: 249.8, 527.0, 523.4 and 890.8 µs. The cpu times
come from the shared machine at an unknown load and at a load near 10.5 and
say little about the bench time.

After the merge with the bench-time branch
------------------------------------------

The pads' edges came together with the faster bench of bench-time-1 in
commit 3dcb4b4. The data pad's delay lies in the converter model's
transition instants, which the lane pins follow through their update
process, and the lane clock keeps its pad delay per edge direction. The
sign-off list on the merged bench (``build/signoff/merged``, all twelve runs
passing) gave every eye check's taps, margins and case agreement as in
``build/signoff/bench2``: smallest margins 1.971, 2.197 and 2.823 ns in the
fast eye, slow eye and late runs, 16 lanes agreeing with each case. The
drift run, which now ends at −30 °C, left 1.084 ns at its training and
0.825 ns at −30 °C. In make regress the drift over the whole range passed
with the watchdog that grows with the range (regress-2), and its pending
row is closed. ``make eye-cases-bad`` and ``make model`` passed
on the merged tree.

Failed or unchecked
-------------------

No run of the sign-off list failed. The regression's drift over the whole
range (``+test=drift +corner=slow +seed=31``) ended with ``BENCH FAIL`` at
the drift run's watchdog of 1.2 ms, during its fifth training at 4 °C, since
its 16 trainings take 4.7 ms; the watchdog has been 1.2 ms since the
testbench's first version, so the run fails the same way without the pads.
A scratch copy with the watchdog at 6 ms (``build/tbw``) passed it with the
pads in 104 s at a load of 10.6: smallest margin 0.66 ns at a training, and
0.36 ns 11 K after one, which only informs. The
pads' delays come from the Liberty at one slew and at lane
0's load for every data pad, stay at the slow corner's value through the
drift run's ramp from −40 °C and have no jitter (``bench_pad_model``). The
table's slow fall delays are 47 and 49 ps below what the timer gave on
signoff-5's routed layout in eye-1, and the cause was not looked into. The
case checks hold the lane's tap within one step of the case, not exactly,
because the testbench places a slower edge's transition on that edge's next
move, up to 0.93 ns past a band clipped at the window's end at the slow
corner, while the cases take the bands as set (``bench_eye_tolerance``). The
late lane check of the typical corner passed once, on one seed. The runs
without ``+corner`` have no pads (``bench_ideal_cells``). The sign-off list
still takes more than the 40 s allowed (``bench_sign_off_list``), and the
bench time was not measured on a quiet machine.
