eye-2: eye margins on the layout of release 1.2
===============================================

eye-1 derived the lanes' eye margins and the retraining step from the layout
of signoff-5. Release 1.2 has its own layout, and its ECO routed 34 nets of
eleven lanes' delay lines a second time (eco-1), so the margins are derived
again on signoff-9, the whole sign-off of the release commit ca8acc1.
``make eye-margins eye-margins-estimated eye-pad eye-margins-pad
eye-margins-bad`` ran in a clean clone of caeb128 whose build held only a copy
of signoff-9's layout and parasitics. The five targets took 26 minutes on
three threads and 0.74 GB, most of it in the 180 SPICE runs. Its lags, cell
coefficients and margins equal those of an earlier run of ``eye-margins`` in
the work tree, and the figures below are the clone's.

Method
------

The method is eye-1's, with three changes. Every cell on the lane paths now
has SPICE runs of its own. eye-1 gave seven clock tree cells the coefficients
of a larger buffer or of mux2_1 (sg13g2_buf_1, buf_2, buf_4, inv_2, inv_8,
inv_16 and mux2_2), and eye-2 runs each of them on the buffers' bench, an
inverter measured from the opposite input edge. The target now runs the delay line check on the same
sign-off run before it times the lanes and stops unless the slow and fast
lags give that check's spans and steps to 1 ps, where eye-1's target left
that comparison to a separate run. The report also gives each lane's own allowed step.

The lags still come from the layout's parasitics without derates, with the
input pads' rise and fall arcs and the lane clock pad's two edges from the
kit's Liberty (design review S15). At the slow corner the data pad's fall
delay is 0.64 ns above its rise delay, the lane clock pad's 0.65 ns, and the
falling-edge register's clock path is 0.47 to 0.58 ns longer than the
rising-edge register's in each lane, against 0.43 to 0.57 ns on signoff-5.

Two further targets test the input pad's model. ``eye-pad`` runs the pad at
each corner's process and temperature with the Liberty's input edges of 0.12,
0.48 and 1.2 ns from 10 to 90% into one delay cell and 20 fF, each beside
the corner's Liberty delay at the same edge and load, and once with the
antenna diodes' transit time set to 0.7 ns instead of none. It also runs
the pad at the edges that the lags' log gives at the
lane pads, 0.53 ns rising and 0.41 ns falling at the slow corner, 0.34 and
0.25 ns at the typical and 0.18 and 0.15 ns at the fast. ``eye-margins-pad``
moves the pad's rise and fall delays at every data and clock pad by the SPICE
delay less the Liberty's at those edges and derives the margins again.

Results
-------

::

  corner           early ns  late ns  latest tap  tau ns  narrowing ns  loss ns/%  allowed step  margin -40<>125
  slow_1p08V_125C  1.392     1.027    21          20.760  1.861         0.208      10 C          -2.687
  typ_1p20V_25C    1.519     1.550    34          18.025  1.238         0.180      35 C          -2.236
  fast_1p32V_m40C  2.107     2.571    21          8.652   0.526         0.087      150 C         0.401
  new rule, all corners and lanes: allowed temperature step 10 C, margin left for the full -40 to 125 C step -2.687 ns.
  rule  corner           0 C              5 C              10 C             15 C             20 C
  new   slow_1p08V_125C  0.779 (-25>-25)  0.647 (-25>-30)  0.516 (-25>-35)  0.384 (-25>-40)  0.354 (-20>-40)
  eye_delays: spans and steps agree with the delay line check at slow_1p08V_125C
  eye_delays: spans and steps agree with the delay line check at fast_1p32V_m40C

The layout moves each corner's least margins by up to 0.06 ns and the clock
tree cells' own coefficients move the margins after a step by 0.01 ns. A
single lane's least margin moves by up to 0.37 ns, lane 5's early margin at
the slow corner. The middle column takes eye-2's lags with eye-1's
coefficients (``eye-margins-estimated``).

=========================================  ==============  ==================  ==============
figure                                     eye-1           eye-2, estimates    eye-2
=========================================  ==============  ==================  ==============
latest tap, slow, typical, fast            21, 34, 21      21, 34, 21          21, 34, 21
largest lag, slow                          20.71 ns        20.76 ns            20.76 ns
least margins at training, slow            1.43, 1.09 ns   1.39, 1.03 ns       1.39, 1.03 ns
least margins at training, typical         1.53, 1.57 ns   1.52, 1.55 ns       1.52, 1.55 ns
least margins at training, fast            2.11, 2.60 ns   2.11, 2.57 ns       2.11, 2.57 ns
worst at training, slow, any temperature   0.80 ns         0.77 ns             0.78 ns
worst after 10 K, slow                     0.54 ns         0.509 ns            0.516 ns
worst after 15 K, slow                     0.41 ns         0.38 ns             0.38 ns
step keeping 0.5 ns, slow, typical, fast   10, 35, 155 K   10, 35, 150 K       10, 35, 150 K
full step from -40 to 125 °C               -2.69 ns        -2.69 ns            -2.69 ns
=========================================  ==============  ==================  ==============

After 10 and 15 K the worst case is a lane of the slow process trained at
-25 °C and cooled, in eye-1's report as in eye-2's. eye-1's record and the
specification named -40 °C for all three figures, where only the margin at
training is least. The table gives each lane's least early and late margins
at training under the current selection rule, and eye-2's allowed step for
the lane alone at the slow corner.

====  ==========  ==========  =============  =============  ==========  ==========  ==========
lane  slow eye-1  slow eye-2  typical eye-1  typical eye-2  fast eye-1  fast eye-2  step eye-2
====  ==========  ==========  =============  =============  ==========  ==========  ==========
0     1.43, 1.14  1.46, 1.19  1.55, 1.66     1.55, 1.68     2.11, 2.66  2.13, 2.66  20 K
1     1.51, 1.13  1.56, 1.16  1.55, 1.67     1.52, 1.62     2.14, 2.64  2.16, 2.62  15 K
2     1.58, 1.15  1.64, 1.12  1.53, 1.64     1.54, 1.55     2.17, 2.64  2.17, 2.60  10 K
3     1.55, 1.14  1.61, 1.09  1.54, 1.62     1.54, 1.62     2.15, 2.64  2.15, 2.64  15 K
4     1.49, 1.12  1.45, 1.20  1.55, 1.68     1.54, 1.62     2.13, 2.65  2.14, 2.63  15 K
5     1.88, 1.09  1.51, 1.21  1.55, 1.67     1.54, 1.62     2.11, 2.67  2.16, 2.62  20 K
6     1.64, 1.09  1.63, 1.03  1.55, 1.64     1.55, 1.61     2.16, 2.64  2.14, 2.64  10 K
7     1.69, 1.12  1.56, 1.13  1.53, 1.63     1.55, 1.60     2.18, 2.63  2.15, 2.61  10 K
8     1.48, 1.17  1.39, 1.18  1.54, 1.71     1.54, 1.69     2.12, 2.67  2.11, 2.65  15 K
9     1.64, 1.10  1.64, 1.11  1.54, 1.58     1.54, 1.60     2.16, 2.62  2.16, 2.61  10 K
10    1.65, 1.13  1.48, 1.22  1.54, 1.63     1.56, 1.63     2.17, 2.64  2.13, 2.62  10 K
11    1.56, 1.18  1.54, 1.15  1.53, 1.67     1.54, 1.64     2.15, 2.62  2.14, 2.61  15 K
12    1.51, 1.22  1.49, 1.14  1.55, 1.66     1.55, 1.66     2.15, 2.64  2.12, 2.65  10 K
13    1.59, 1.10  1.85, 1.12  1.54, 1.68     1.55, 1.68     2.15, 2.64  2.12, 2.66  15 K
14    1.54, 1.20  1.60, 1.25  1.54, 1.57     1.53, 1.56     2.16, 2.60  2.20, 2.57  15 K
15    1.68, 1.09  1.61, 1.08  1.55, 1.61     1.54, 1.60     2.15, 2.64  2.14, 2.63  10 K
====  ==========  ==========  =============  =============  ==========  ==========  ==========

Retraining step
---------------

The step that keeps 0.5 ns to both edges stays 10 K, set by the slow corner
and by lanes 2, 6, 7, 9, 10, 12 and 15. It now keeps only 0.016 ns above the
required margin after 10 K, so the Retraining section of the specification
counts the error of the host's temperature estimate in full. The data sheet
and the integration notes now refer to that section for the margins and the
step and no longer repeat its figures.

Input pad
---------

The kit's antenna diode model with its 700 ns transit time stops the pad's
transient at 1.19 ns with a time step too small. Runs by hand with the same
script's ``--diode-transit`` found that 70 ns ran past 15 minutes at the
typical corner and 7 ns stopped at the slow corner. With 0.7 ns the pad's
delays equal those without a transit time to 0.01 ps at all three corners,
and with 7 ns at the typical corner as well, so taking it out does not move
the pad's delay.

The fall delays of the SPICE runs lie 7 to 33 ps below the Liberty's at
every edge and corner. The Liberty's rise delay does not follow the input
edge, while the SPICE run's falls by 0.14 to 0.29 ns from the fastest edge
to the slowest, as it does for a receiver that switches below half its
supply. The 19 ps against 83 ps of eye-1 is this effect at the 0.48 ns edge.

=======  =======  ==========  ============  ==========  ============
corner   edge     SPICE rise  Liberty rise  SPICE fall  Liberty fall
=======  =======  ==========  ============  ==========  ============
slow     0.12 ns  0.114 ns    0.125 ns      0.640 ns    0.673 ns
slow     0.48 ns  0.094 ns    0.127 ns      0.779 ns    0.804 ns
slow     1.2 ns   -0.022 ns   0.127 ns      1.152 ns    1.176 ns
typical  0.12 ns  0.071 ns    0.081 ns      0.427 ns    0.447 ns
typical  0.48 ns  0.019 ns    0.081 ns      0.592 ns    0.612 ns
typical  1.2 ns   -0.144 ns   0.081 ns      0.976 ns    0.990 ns
fast     0.12 ns  0.043 ns    0.051 ns      0.285 ns    0.298 ns
fast     0.48 ns  -0.035 ns   0.051 ns      0.462 ns    0.474 ns
fast     1.2 ns   -0.244 ns   0.051 ns      0.846 ns    0.853 ns
=======  =======  ==========  ============  ==========  ============

At the layout's own edges the SPICE run's pad is 39 ps earlier in rise and
28 ps in fall than the Liberty's at the slow corner, 37 and 17 ps at the
typical and 18 and 14 ps at the fast. With these delays the slow margins
fall by 11 and 12 ps to 1.38 and 1.02 ns, and 0.504 ns is left after 10 K
against 0.516 ns on the Liberty, so the step stays 10 K with almost nothing
to spare. The typical late margin falls from 1.55 to 1.53 ns with the step
still 35 K, and the fast margins fall by 4 ps. The specification's figures
stay on the Liberty, which sign-off times with.

::

  slow: --offset sg13g2_IOPadIn:fall=-0.0279 --offset sg13g2_IOPadIn:rise=-0.0393
  slow_1p08V_125C  1.381     1.015    21          20.772  1.872         0.208      10 C          -2.698
  typ: --offset sg13g2_IOPadIn:fall=-0.0167 --offset sg13g2_IOPadIn:rise=-0.0367
  typ_1p20V_25C    1.519     1.530    34          18.045  1.258         0.180      35 C          -2.256
  fast: --offset sg13g2_IOPadIn:fall=-0.0138 --offset sg13g2_IOPadIn:rise=-0.0177
  fast_1p32V_m40C  2.103     2.567    21          8.656   0.530         0.087      150 C         0.397
  new   slow_1p08V_125C  0.768 (-25>-25)  0.636 (-25>-30)  0.504 (-25>-35)  0.373 (-25>-40)  0.343 (-20>-40)

Bad inputs
----------

The slow lags without lane 3's tap 17 stopped the generator with ``no lag
for lane 3 tap 17``, and the slow lags against a delay line check whose
lane 3 step was 10 ps longer stopped with ``MISMATCH lane 3: span 34.4198
against 34.420, step 0.7204 at 54 fall against 0.730 at 54 fall``.

Left out
--------

Each cell's change with temperature comes from a fixed bench load, not from
its own load and slew in the layout. Wires, the registers' setup and hold and
the board's driver keep their corner values under drift, and clock and
converter jitter are not modelled. The typical lags have no delay line check
to compare with. The pad's delays stay the Liberty's, whose rise delay the SPICE
runs put 18 to 39 ps too late at the layout's edges. The edge that a board
gives the pads was not analysed beyond the constraints' driving cell, and a
slower edge narrows the eye further.
