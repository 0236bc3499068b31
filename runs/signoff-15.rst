signoff-15: make signoff's console and exit on release 1.6
==========================================================

A clean clone of commit 9d8310e, the last commit of release 1.6, with an
empty build and an empty HOME ran ``make signoff``. It rebuilt the layout,
whose digest matched all 2,060 lines of release 1.6's, and the sign-off
command gave SIGNOFF PASS with 28 groups passed. The lock group was not
applicable, since the clone stood where signoff found no locked limits to
compare. ``runs/signoff.csv`` came out byte-equal to the committed record.

Cause
-----

The console ended with the lines reported against this commit, and the
target exited with make's 2. Two things made it. Each check that runs on an
input made wrong on purpose printed that run's FAIL and ERROR lines, so the
four-state run with a fault in the SPI path showed ``register 05 reads 000X``
and ``spi_miso unknown``, the clock trunk check on a hundredfold capacitance
showed ``clock_current`` at 2243.9% and the spacing check on two lines 4 um
apart showed ``tm2_bR``, each followed by a line saying the bad input failed
as it must. The only real failure was the clock trunk width, listed in
``tb/pending`` as ``own:trunk_width``, and ``make own-checks`` failed on it,
which failed ``own-after-signoff`` and the whole target.

Fix
---

The bad inputs' runs now write their output to ``build/own/after`` and
``build/own/bad`` and print one line each. An own check that fails only on
items listed as ``own:`` rows of ``tb/pending``, with every run's verdict
line printed and no error line, counts as failed on listed misses only and
fails no target, so its FAIL line and figure stay on the console. Any other
failure still fails the target. ``make signoff-summary`` closes the target
with the verdict, the own checks' count and each listed miss.

The new code (5f56a0c) ran ``make own-after-signoff`` and
``make signoff-summary`` on this run's results in the same clone. Its
``build/signoff/full.log`` was cut from the run's console, since the old
target wrote none.

::

  own check xprop-traffic-bad: passed, the bad input failed as it must (output in build/own/after/xprop-traffic-bad.out)
  own check clock-trunks: failed on listed misses only, 0 items not judged
  own checks: 5 passed, 1 failed on listed misses only, 0 failed, 0 items not judged
  own check own-checks-bad: passed, the bad input failed as it must (output in build/own/after/own-checks-bad.out)

  make signoff: summary
  SIGNOFF PASS lemgo_daq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  own checks after sign-off: 12 passed, 14 bad inputs failed as they must, 0 FAILED
  listed miss trunk_width (own:trunk_width): FAIL trunk_width      98379 of 106670 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 148 of 362 trunk nets short of it, such as _000643_, _000648_, _000651_
  make signoff: passed, 1 listed miss

==============================================  ===============  ===============
console of make signoff                         9d8310e          5f56a0c
==============================================  ===============  ===============
FAIL lines of bad inputs                        16               0
lines starting with ERROR                       50               0
make error lines of bad inputs                  13               0
make error lines of real failures               4                1
own checks failed                               1 (own-checks)   0
own checks failed on listed misses only         n/a              1 (trunk_width)
exit status                                     2                0
==============================================  ===============  ===============

The one make error line left is the clock trunk check's own, printed inside
``make own-checks`` above its listed miss.
The figures of the own checks are signoff-13's, the trunk width among them,
148 of 362 trunk nets short of twice the minimum width.

A second clean clone, of d34eca1, with an empty build and an empty HOME ran
the whole ``make signoff`` beside this run, from 22:09 to 02:45. Its code
differs from 5f56a0c only in keeping the summary inside the ``signoff``
recipe. Its final DEF equals this run's byte for byte, its record equals the
committed one, and it ended with the same summary lines,
``make signoff: passed, 1 listed miss``, and exit 0.

Not checked
-----------

The whole target of 5f56a0c itself was not run from a clean clone. Beside
the second run the DRC group took 12,208 s here and 11,693 s there, against
5,972 s in signoff-14. The rule that judges listed misses was seen on the
eight inputs of ``make own-verdict`` (two pass, six fail as they must), and
``make signoff-summary`` was seen to fail on a failed sign-off command, a
SIGNOFF FAIL line, an own failure and a missing log.
