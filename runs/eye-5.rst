eye-5: eye margins on the layout of release 1.6
===============================================

The ECO of closure-4 changes the lane clock's arrival at the rising capture
registers, so the eye margins and the retraining step are derived again on
signoff-13, the whole sign-off of that layout. ``make eye-margins`` ran in a
build of its own with the scripts of commit 25de7b2 and the specification's
Retraining text of release 1.6, with ``FLOW_DIR`` and ``SIGNOFF_OUT`` set to
signoff-13's build once sign-off had written the parasitics, beside the
sign-off run, and took 29 minutes with four jobs. The method is eye-4's,
and the target now fails where a corner allows less than the
specification's retraining step. The delay line check that it runs first
gave a longest step of 0.745 ns (lane 1, tap 24, falling) at the slow corner
and a shortest span of 13.377 ns (lane 14) at the fast corner, and the lags
matched it.

Report lines::

    slow_1p08V_125C  1.524     1.139    21          20.607  1.862         0.206      15 C          -2.351           0
    typ_1p20V_25C    1.512     1.660    34          17.994  1.238         0.180      35 C          -2.162           0
    fast_1p32V_m40C  2.120     2.654    21          8.635   0.526         0.086      150 C         0.415            0
    new rule, all corners and lanes: allowed temperature step 15 C, margin left for the full -40 to 125 C step -2.351 ns.
    PASS retraining step: every corner allows the specification's 10 K.

=========================  ===================  ===================
figure, slow corner        eye-4 (signoff-11)   eye-5 (signoff-13)
=========================  ===================  ===================
early and late margin      1.37 ns, 1.14 ns     1.52 ns, 1.14 ns
margin after 5 K           0.58 ns              0.82 ns
margin after 10 K          0.498 ns             0.693 ns
margin after 15 K          0.37 ns              0.56 ns
full step, -40 to 125 °C   -2.49 ns             -2.35 ns
largest step for 0.5 ns    5 K                  15 K
typical and fast steps     35 K, 150 K          35 K, 150 K
=========================  ===================  ===================

The worst lane after 10 K is lane 11, trained at -25 °C and run at -35 °C.
Twelve lanes allow 15 K and four (2, 7, 9 and 12) 20 K. The typical and fast
corners keep their steps, and the fast corner's margins at training grow to
2.12 and 2.65 ns.

The figures equal those of closure-4's trial of the same flow on its
``make slack`` parasitics, line for line from the new rule's table on. On
that trial's slow lags, a grid of 0.25 K over the training temperature,
finer than the method's 5 K, gave at least 0.675 ns after 10 K in every lane
(lane 2, trained at -24 °C).

Not run here: ``eye-margins-estimated``, ``eye-pad``, ``eye-margins-pad`` and
``eye-margins-bad``. The input pad's SPICE delays took 0.012 ns from the slow
corner's margin after 10 K on release 1.2's layout (eye-2). A loss of that
size leaves about 0.68 ns. The limits of the model stand in ``tb/pending``.
