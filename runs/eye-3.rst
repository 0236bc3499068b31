eye-3: eye margins on the layout of release 1.4
===============================================

Release 1.4 has a new layout (gds-2), so the lanes' eye margins and the
retraining step are derived again on signoff-10, the whole sign-off of its
layout. ``make eye-margins SIGNOFF_OUT=build/signoff/full`` ran in that
build at commit d644daf once sign-off had written the parasitics, beside the
sign-off run, and took 16.8 minutes on three threads. The method is eye-2's.
The delay line check that the target runs first gave a longest step of
0.752 ns (lane 10, tap 24, falling) at the slow corner, and the lags matched
it.

At the slow corner the lane clock pad delays the falling edge 0.66 ns more
than the rising one, and the falling-edge register's clock path is 0.44 to
0.57 ns longer than the rising-edge register's in each lane, against 0.47 to
0.58 ns on signoff-9.

Report lines of the new rule::

    slow_1p08V_125C  1.433     1.023    21          20.736  1.863         0.207      10 C          -2.624           0
    typ_1p20V_25C    1.519     1.593    34          17.978  1.239         0.180      35 C          -2.176           0
    fast_1p32V_m40C  2.123     2.625    21          8.641   0.524         0.086      155 C         0.423            0
    new rule, all corners and lanes: allowed temperature step 10 C, margin left for the full -40 to 125 C step -2.624 ns.

=========================  ===================  ===================
figure, slow corner        eye-2 (signoff-9)    eye-3 (signoff-10)
=========================  ===================  ===================
early and late margin      1.39 ns, 1.03 ns     1.43 ns, 1.02 ns
margin after 10 K          0.52 ns              0.55 ns
margin after 15 K          0.38 ns              0.45 ns
full step, -40 to 125 °C   -2.69 ns             -2.62 ns
retraining step            10 K                 10 K
typical and fast steps     35 K, 150 K          35 K, 155 K
=========================  ===================  ===================

The step stays 10 K. The worst pair at 10 K trains at -30 °C and runs at
-40 °C, and the one at 15 K trains at -25 °C and runs at -40 °C.

Not run here: ``eye-margins-estimated``, ``eye-pad``, ``eye-margins-pad`` and
``eye-margins-bad``. The input pad's SPICE delays, which took 0.012 ns from
the slow corner's margin after 10 K on signoff-9 (eye-2), were not applied to
this layout, so with the same loss the margin after 10 K would be about
0.53 ns. The limits of the model stand in ``tb/pending``.
