eye-1: eye margins and the retraining step
==========================================

``make eye-margins eye-margins-bad`` ran on the layout and parasitics of
signoff-5, the release 1.0 build, with ``SIGNOFF_OUT`` set to that run's
folder and ``EYE_DIR`` to a folder of its own. It reads no file of the new
lane receiver, since the selection rule only changes which tap is chosen and
the rule is modelled by the generator. It took about nine minutes.

Method
------

``scripts/cell_temperature.py`` simulates the kit's cell netlists with the
kit's device models at the typical, slow and fast process with 1.20, 1.08
and 1.32 V, each at -40, 0, 25, 85 and 125 °C: the delay cell with the load
of the line, the multiplexer, the two clock buffers that make most of the
lane clock tree, and the input pad. The kit's antenna diode model stops the
pad's transient run, so the pad takes a run-time copy of the diode model
without its transit time. The pad's rise delay from its 50% point is near
zero, so the pad is shifted by its change of delay rather than scaled.

``scripts/eye_delays.tcl`` times every lane, tap, data edge and capture
register at the slow, typical and fast corner without derates, and splits
each lag into pad, lead-in, chain, multiplexer tree, wire and the clock's
pad and tree. At the slow and fast corner the steps and spans agree with the
project's delay line check of signoff-5 to 1 ps once its derates are
applied. ``scripts/eye_margin.py`` sweeps every band of transitions up to
the full 7 ns of the input window, applies the selection rule of release 1.0
and the new one, and moves every delay by its cell's temperature change for
each pair of training and operating temperatures in 5 K steps.

Results
-------

::

  corner           early ns  late ns  latest tap  tau ns  narrowing ns  loss ns/%  allowed step  margin -40<>125
  slow_1p08V_125C  1.428     1.087    21          20.708  1.864         0.207      10 C          -2.692
  typ_1p20V_25C    1.526     1.569    34          17.982  1.242         0.180      35 C          -2.191
  fast_1p32V_m40C  2.112     2.600    21          8.636   0.526         0.086      155 C         0.408
  new rule, all corners and lanes: allowed temperature step 10 C, margin left for the full -40 to 125 C step -2.692 ns.

=====================================  ==============  ==============
figure                                 old rule        new rule
=====================================  ==============  ==============
latest tap, slow, typical, fast        23, 42, 47      21, 34, 21
largest lag, slow                      21.97 ns        20.71 ns
least margin at training, slow         1.18 ns         1.09 ns
least margin at training, typical      1.80 ns         1.53 ns
least margin at training, fast         2.05 ns         2.11 ns
step keeping 0.5 ns, typical           35 K            35 K
step keeping 0.5 ns, fast              45 K            155 K
step keeping 0.5 ns, all corners       10 K            10 K
=====================================  ==============  ==============

The slow corner sets the step. A lane of the slow process trained at -40 °C
keeps 0.80 ns, 0.54 ns after 10 K and 0.41 ns after 15 K. The delay cell
grows 24% from -40 to 125 °C at the slow process and supply, and a lag of
20 ns is mostly delay cells. The input pad's fall delay exceeds its rise
delay by 0.64 ns at the slow corner, a third of the narrowing at tap 21, and
the lane clock pad delays the falling clock edge 0.57 ns more than the
rising one.

The bad input, the slow lags without lane 3's tap 17, stopped the generator
with ``no lag for lane 3 tap 17``.

Left out
--------

Seven clock tree cells without a SPICE run take the coefficients of the
nearest buffer (``EYE_ESTIMATES`` in ``scripts/eye.mk``). Wires, the
registers' setup and hold and the board's driver keep their corner values
under drift, and clock and converter jitter are not modelled. The typical
lags have no delay line check to compare with. The pad's figures rest on the
changed diode model, whose pad rise delay at 25 °C is 19 ps against the
Liberty's 83 ps.
