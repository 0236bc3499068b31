eye-4: eye margins on the layout of closure-3
=============================================

The layout of closure-3 is new, so the lanes' eye margins and the retraining
step are derived again on signoff-11, the whole sign-off of that layout.
``make eye-margins`` ran in a build of its own at commit be8939b, with
``FLOW_DIR`` and ``SIGNOFF_OUT`` set to signoff-11's build once sign-off had
written the parasitics, beside the sign-off run, and took 21 minutes on
three threads. The method is eye-3's. The ECO now puts an sg13g2_inv_4 into
the lane clock's path ahead of its multiplexer, so the SPICE runs of the
cells' change with temperature take that cell too (commit be8939b). The delay
line check that the target runs first gave a longest step of 0.747 ns (lane
1, tap 24, falling) at the slow corner, and the lags matched it.

The lane clock reaches the rising-edge capture registers at 1.73 to 1.95 ns
at the slow corner, against 1.86 to 2.00 ns on signoff-10, since its last
inverter ahead of the multiplexer is twice as strong. The falling-edge
register's clock path is 0.40 to 0.62 ns longer than the rising-edge
register's in each lane, against 0.44 to 0.57 ns on signoff-10.

Report lines of the new rule::

    slow_1p08V_125C  1.365     1.139    21          20.749  1.862         0.207      5 C           -2.494           0
    typ_1p20V_25C    1.512     1.660    34          18.100  1.238         0.181      35 C          -2.162           0
    fast_1p32V_m40C  2.062     2.437    21          8.700   0.526         0.087      150 C         0.368            0
    new rule, all corners and lanes: allowed temperature step 5 C, margin left for the full -40 to 125 C step -2.494 ns.

=========================  ===================  ===================
figure, slow corner        eye-3 (signoff-10)   eye-4 (signoff-11)
=========================  ===================  ===================
early and late margin      1.43 ns, 1.02 ns     1.37 ns, 1.14 ns
margin after 10 K          0.55 ns              0.498 ns
margin after 15 K          0.45 ns              0.37 ns
full step, -40 to 125 °C   -2.62 ns             -2.49 ns
largest step for 0.5 ns    10 K                 5 K
typical and fast steps     35 K, 155 K          35 K, 150 K
=========================  ===================  ===================

The slow corner keeps 0.498 ns after 10 K, 2 ps under the 0.5 ns that the
step is defined by, in lane 1 trained at -15 °C and run at -25 °C. Lane 1
alone allows only 5 K, lane 13 10 K and the other fourteen lanes 15 or 20 K.
The retraining step of the specification stays 10 K, and the miss is listed
in ``tb/pending`` (design:retraining_step).

The sized inverter is not the cause. With signoff-10's lane clock path, its
cells and delays, put in place of the new one in every lag, the same model
keeps 0.497 ns after 10 K on this layout, with the worst pair at -30 and
-40 °C. The lags of the data paths differ between the layouts by the routing
of each lane's delay line, and the worst lane's margin after 10 K has moved
from 0.52 ns (eye-2) to 0.55 ns (eye-3) and 0.498 ns (eye-4) with each new
layout.

Not run here: ``eye-margins-estimated``, ``eye-pad``, ``eye-margins-pad`` and
``eye-margins-bad``. The input pad's SPICE delays, which took 0.012 ns from
the slow corner's margin after 10 K on signoff-9 (eye-2), were not applied to
this layout, so with the same loss the margin after 10 K would be about
0.486 ns. The limits of the model stand in ``tb/pending``.
