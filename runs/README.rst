Runs
====

Each row is a run of the back end that decided something. Its record, the
``.rst`` file of the same name, gives the cause, the fix, the report lines and
what stayed unchecked. Slacks are in ns and area in um² of standard cells
without fill. WNS and TNS are setup at the slow corner in func, hold is the
worst hold slack over both modes and corners, both from sign-off where a
sign-off run is named and from the flow's own reports otherwise. Overflow is
counted against the routing capacity, DRC by the router's checker, except for
signoff-1, signoff-2, signoff-10, drc-1, signoff-11, release-7,
signoff-12, signoff-13, release-8, signoff-14, signoff-15 and signoff-16, where it is the markers of the kit's
DRC decks.
``own-checks.rst`` and ``netlist-sims.rst`` record the project's own checks
from signoff-2 on, with the IR and EM maps of signoff-6, and ``signoff.csv``
holds the figures that sign-off recorded from signoff-4, the whole sign-off
of 7969021 that gave SIGNOFF PASS. signoff-5 and release-1 are the whole
sign-off and the release run of the release commit b38cd40, whose layout is
that of signoff-4, and ``handoff-2`` records its hand-off views. closure-2
records the three layouts of the new lane receiver before release 1.1, and
signoff-6, release-2 and ``handoff-3`` the whole sign-off, the release run and
the hand-off views of the release commit a15d23c, whose figures
``signoff.csv`` now holds. ``eye-1`` derives the lanes' eye margins and the
retraining step from signoff-5's layout. closure-1 is the layout of commit
f7e9242 with the new delay line, trunks on the top metals and the port nets as
sign-off reads them; ``dl-1``, ``hold-1``, ``clock-1`` and ``area-2`` record
it class by class, with sign-off's slack, electrical and gatesim groups and
the own timing checks run on it. ``area-3`` records the cell area that the
back end adds, class by class, and ``clock-2`` the third attempt at the clock
trunks, drawn before routing, with its trial layouts. signoff-7, release-3
and ``handoff-4`` are the whole sign-off, the release run and the hand-off
views of the first layout of release 1.2, commit 56ead2c. signoff-7 ended
with SIGNOFF PASS, and its figures went into ``signoff.csv`` at commit
55ed1c3, whose release run is release-4 and whose whole sign-off signoff-8
was stopped. ``eco-1`` records the ECO that mends the delay line step and
the clk trunk's slew, and signoff-9, release-5 and ``handoff-5`` the whole
sign-off, the release run and the hand-off views of release 1.2, commit
ca8acc1, whose figures ``signoff.csv`` now holds. Release 1.3 changes the
bench, the model and the netlist simulations and keeps release 1.2's layout:
``gds-1`` holds a clean build's layout to release 1.2's, ``sdf-1`` names and
applies the SDF entries that the netlist simulations left unapplied,
``bench-eye-1`` brings the pads' edge delays and the model's cases into the
bench, ``eye-2`` derives the eye margins and the retraining step again on
release 1.2's layout, ``bench-time-1`` and ``regress-2`` record the bench's
time and the regression, ``proofs-1`` the proofs of the argued survivors and
TAP probe ties, and ``xprop-2`` the reset-tie probe with traffic. Release 1.4
mends the RTL: ``rtl-1`` records the three mends and the bench's checks of
them, ``gds-2`` the new layout and its clean rebuild, signoff-10 the whole
sign-off of that layout with the project's own checks, ``eye-3`` the eye
margins on it, ``drc-1`` the DRC of the metal fill that mends signoff-10's one
marker, and release-6 and ``handoff-6`` the release run and the hand-off
views of the release commit. Release 1.5 lays the same RTL out again:
closure-3 records the trial layouts that mend the lane clock's slew, the
utilization and the trunk rule, signoff-11 the whole sign-off of the new
layout on a clean clone with the project's own checks, ``eye-4`` the eye
margins on it, ``handoff-7`` its hand-off views, release-7 the release run
and signoff-12 the whole sign-off of the final commit. Release 1.6 changes
the ECO stage: closure-4 records the cause of the slow corner's margin after
10 K and the two trials that weighed its mends, signoff-13 the whole
sign-off of the new layout on a clean clone of the flow's commit, ``eye-5``
the eye margins on it, ``handoff-8`` its hand-off views, release-8 the
release run and signoff-14 the whole sign-off of the final commit.
signoff-15 repeats the whole sign-off of release 1.6 on a clean clone and
records how ``make signoff`` reports the bad inputs and the listed misses.
signoff-16 repeats it once more and records the closing line that tells a
signed-off run from one with listed misses.

=============  ==================  ========  =======  ======  ========  =====  =========
run            stage reached       WNS       TNS      hold    overflow  DRC    area
=============  ==================  ========  =======  ======  ========  =====  =========
place-1        placement           +1.493    0.0      n/a     n/a       n/a    889,544
place-2        placement           -0.052    -0.1     n/a     n/a       n/a    895,399
scan-1         clock tree          -2.27     -2.27    0.061   n/a       n/a    n/a
cts-1          clock tree          0.000     0.00     0.078   n/a       n/a    n/a
route-1        sign-off timing     -0.021    -0.027   0.082   0         0      957,911
route-2        sign-off timing     -0.061    -0.149   0.066   0         0      937,359
route-3        sign-off timing     0.000     0.00     0.094   0         0      1,029,413
signoff-1      whole sign-off      0.000     0.00     0.094   0         261    1,028,237
signoff-2      whole sign-off      0.000     0.00     0.094   0         0      1,028,237
signoff-3      sign-off, stopped   0.000     0.00     0.094   0         n/a    1,028,237
closure-1      sign-off timing     0.000     0.00     0.094   0         0      1,008,467
signoff-4      whole sign-off      0.000     0.00     0.084   0         0      1,007,948
signoff-5      whole sign-off      0.000     0.00     0.084   0         0      1,007,948
release-1      release run         0.000     0.00     0.084   0         0      1,007,948
closure-2 (1)  sign-off timing     -0.022    -0.022   0.107   0         0      1,006,032
closure-2 (2)  sign-off, own       0.000     0.00     0.107   0         0      1,006,039
closure-2 (3)  sign-off, own       0.000     0.00     0.048   0         0      1,006,936
signoff-6      whole sign-off      0.000     0.00     0.048   0         0      1,006,936
release-2      release run         0.000     0.00     0.048   0         0      1,006,936
area-3         final stage         0.000     0.00     0.083   n/a       0      982,648
clock-2        sign-off, partial   0.000     0.00     0.041   0         0      982,993
signoff-7      whole sign-off      0.000     0.00     0.085   0         0      982,931
release-3      release run         0.000     0.00     0.085   0         0      982,931
release-4      release run         0.000     0.00     0.085   0         0      982,931
signoff-8      sign-off, stopped   0.000     0.00     0.085   0         n/a    982,931
eco-1          sign-off, own       0.000     0.00     0.069   0         0      983,058
signoff-9      whole sign-off      0.000     0.00     0.069   0         0      983,058
release-5      release run         0.000     0.00     0.069   0         0      983,058
gds-2          final stage         0.000     0.00     0.050   n/a       n/a    985,764
signoff-10     whole sign-off      0.000     0.00     0.071   0         1      985,764
drc-1          DRC, 9 of 10 jobs   n/a       n/a      n/a     n/a       0      985,764
release-6      release run         0.000     0.00     0.071   0         0      985,764
closure-3      trial E2, slack     0.000     0.00     0.078   0         0      978,364
signoff-11     whole sign-off      0.000     0.00     0.078   0         0      978,364
release-7      release run         0.000     0.00     0.078   0         0      978,364
signoff-12     whole sign-off      0.000     0.00     0.078   0         0      978,364
closure-4      capture ECO, slack  0.000     0.00     0.078   0         0      978,578
signoff-13     whole sign-off      0.000     0.00     0.078   0         0      978,571
release-8      release run         0.000     0.00     0.078   0         0      978,571
signoff-14     whole sign-off      0.000     0.00     0.078   0         0      978,571
signoff-15     whole sign-off      0.000     0.00     0.078   0         0      978,571
signoff-16     whole sign-off      0.000     0.00     0.078   0         0      978,571
=============  ==================  ========  =======  ======  ========  =====  =========

The layout of signoff-13 is in ``route_final.png``. Cells are grey, signal
wires on Metal2 to Metal5 and the clock trunks on TopMetal1 and TopMetal2 in
colour, supply wires are left out.

.. image:: route_final.png
