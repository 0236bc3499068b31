drc-1: DRC of the new metal fill
================================

signoff-10 failed DRC on one window of Metal2 density (M2Fil.h, 24.774%
against 25%). Commit 8a04d20 changes the metal fill so that each pass fills
what the passes before left of a gap. The GDS stage of signoff-10's build was
rebuilt at that commit, with the same DEF, and
``signoff run -j 8 signoff/lemgo_daq.toml --only drc --out build/signoff/drc11``
ran the whole DRC group on it from 03:09, beside release-6.

The rule deck runs in ten jobs. By the time release 1.4 landed nine had
ended, the density deck, the front, back and well decks and five of the six
jobs of the kit's extra rules, and one job of the extra rules, the one that
took longest on signoff-10 (1 hour 42 minutes there), was still running after
more than an hour. The new fill carries about 30% more fill shapes, which
slows every job, and the fifth job took 68 minutes against 46.

===================  ==================  ==================
job                  signoff-10 markers  drc-1 markers
===================  ==================  ==================
density              1 (M2Fil.h)         0
front, wells         0                   0
back                 935, not counted    935, not counted
extra 1 to 5         0                   0
extra 0              0                   not ended
===================  ==================  ==================

The 935 markers of the back deck lie inside black boxes where a bond pad
meets its I/O cell, which sign-off does not count, as in every run since
signoff-2. Release-6 ran the kit's 591 rules of the main decks and the
density deck on the same fill with no marker.

Not checked
-----------

The unfinished job of the kit's extra rules on the new fill. The group's
verdict was not reached, and the row ``drc_extra_new_fill`` in
``tb/pending`` stands until a run of ``signoff run --only drc`` or a whole
sign-off on this layout ends.
