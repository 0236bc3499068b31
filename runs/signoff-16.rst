signoff-16: the closing line of make signoff on release 1.6
===========================================================

A clean clone of commit ce483b7 with an empty build ran ``make signoff``
from 15:35 to 20:00. It rebuilt the layout, whose digest matched all 2,060
lines of release 1.6's, and the sign-off command gave SIGNOFF PASS with 29
groups passed, the lock among them, since this clone stood where the locked
limits are found. ``runs/signoff.csv`` came out byte-equal to the committed
record. The DRC group took 11,881 s, the longest job of the kit's extra rules
alone on the machine.

Cause
-----

The summary of ce483b7 ended this run with
``make signoff: passed, 1 listed miss`` and exit 0, the same word that a run
with no miss would get (``make signoff: passed, 0 listed misses``). The list
of own checks after sign-off printed ``own check own-checks: passed`` for the
target inside which the clock trunk width failed, and counted it among the
12 passed. The design is signed off only by SIGNOFF PASS with every own check
passed, so a run with a listed miss is not signed off, as the sign-off
command's SIGNOFF OPEN is not.

Fix
---

``make signoff-summary`` now ends ``make signoff: passed, signed off`` only
for SIGNOFF PASS with every own check passed. Where own checks fail on listed
misses only it ends ``make signoff: not signed off``, with the count and names
of the misses, each printed above with its FAIL line, and exits 0. A run
whose summary counts a listed miss but left no file of listed misses fails.
``make own-after-signoff`` counts a target that added listed misses apart
from the passes. ``make signoff-summary-cases`` holds the closing line and
exit to eleven result sets, and it fails four of them with the summary of
ce483b7.

The new code (77cedb8) ran ``make own-after-signoff`` on this run's layout
and sign-off results from a second clone, and ``make signoff-summary`` on
this run's log with both its own summary and that of the second clone.

::

  own check clock-trunks: failed on listed misses only, 0 items not judged
  own checks: 5 passed, 1 failed on listed misses only, 0 failed, 0 items not judged
  own check own-checks: failed on listed misses only
  own checks after sign-off: 11 passed, 1 failed on listed misses only, 14 bad inputs failed as they must, 0 FAILED

  make signoff: summary
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks after sign-off: 11 passed, 1 failed on listed misses only, 14 bad inputs failed as they must, 0 FAILED
  listed miss trunk_width (own:trunk_width): FAIL trunk_width      98379 of 106670 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 148 of 362 trunk nets short of it, such as _000643_, _000648_, _000651_
  make signoff: not signed off, 1 listed miss (trunk_width)

==========================================  ==================================  ==============================================
result                                      ce483b7                             77cedb8
==========================================  ==================================  ==============================================
closing line, this run                      make signoff: passed, 1 listed      make signoff: not signed off, 1 listed miss
                                            miss                                (trunk_width)
exit                                        0                                   0
own-checks after sign-off                   passed, among 12 passed             failed on listed misses only, 11 passed
make signoff-summary-cases                  7 of 11 as they must                11 of 11 as they must
==========================================  ==================================  ==============================================

On this run's own summary, written by ce483b7 without the count of listed
misses, the new summary gives the same closing line and exit 0.

Not checked
-----------

The whole ``make signoff`` of 77cedb8 was not run. Its own checks after
sign-off ran in a second clone on this run's layout and sign-off results,
while this run's own checks ran on the same layout beside them. Both
wrote the scan shift tests' files into the same layout folder, so either
run's scan shift pass may rest on the other's netlist, written from the same
database. The closing line on a run with no listed miss was seen only on the test inputs.
