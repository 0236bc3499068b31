rtl-1
=====

Three faults of the lane and datapath control, each seen at the pins, are
mended in the RTL, and the sign-off list gains the checks that show them.
Run on commit 1bba9fc and its branches, with ``signoff run --only
lock,design,bench`` on the RTL before the mend (commit 03d7108's ``rtl/``)
and after it.

Mode change without alignment
-----------------------------

``lane_ctrl`` formed each channel's indices, reference, late adjustment and
phase loads only inside a training, from the mode in force then, and
``dp_ctrl`` copied MODE into the active mode at every flush and released the
lanes with the old grouping's alignment. A flush that joined lanes of
different word indices into one channel therefore delivered two frames per
sample. Every flush now runs the lane side's alignment through the training
handshake, with a new ``scan_request`` level that tells a training from a
flush, and the lane side groups the indices kept since the training by the
new active mode. The strobe offset counter runs on the ungated lane clock,
since the alignment can come long after the training. The new crossing joins
the request crossing of the sign-off configuration and the SDC's request
lines.

Channel in error released
-------------------------

The write release opened a channel at its first frame whose word was not T0
on every lane, whatever its lanes' errors. A channel in alignment error, with
its phase counters loaded as for index 0, therefore started at once and sent
the training pattern as data with valid headers and CRC. The release now holds
a channel while any of its lanes has a training error or an alignment error,
so a lane with no passing tap or no training word holds its channel too.

TRAINED while TRAIN_BUSY
------------------------

``dp_ctrl`` set TRAINED at the lane side's acknowledge, while TRAIN_BUSY
stayed 1 until the acknowledge's fall had crossed back. Both STATUS flags are
now masked with TRAIN_BUSY. After a training, a flush sets them again from
the lane errors of the new grouping, so they describe the channels as the
active mode groups them.

Checks
------

The sign-off list keeps its twelve runs, which is the most the sign-off
command takes, and the checks join three of them. The modes run trains in
one-lane mode with lanes 12 to 15 changing their pins on both sides of the
lane_clk edges, reads LANE_TAP, checks a block of every channel and then of
every channel after flushes to MODE 0x0001 and 0x0006 with the converters
streaming. Near the end of its first training the lane clock runs in steps of
three cycles and STATUS is read in each pause. The late run fails on any
block of the channel in alignment error, and the spi run watches 60 µs of
data on every lane but one after a training with LANE_ERROR FFEF. The flush
run now takes the old data up to the fall of FLUSH_BUSY, since a block read
ahead can start on the wire after the request and the flush lasts longer by
the alignment.

On the RTL before the mend the same bench fails three runs::

    FAILED realign_status_busy at 380501.668 ns: STATUS 0009: TRAINED or TRAIN_ERROR set with TRAIN_BUSY
    FAILED block_restart at 865126.960 ns: channel 6: no frame after 791741.2 ns holds the first payload
    FAILED realign_mode_0001 at 949911.168 ns: after 150.0 us the channels hold 2 2 2 2 2 2 0 0 blocks, expected 1 each
    FAILED align_capture at 256417.850 ns: channel 1 sent 2 blocks while the converters sent the training pattern, the last one of training words only: 1
    FAILED spi_error_held at 460803.357 ns: channel 2 sent 1 blocks while held, lane 5 found no training word
    FAILED spi_error_held at 460803.357 ns: channel 3 sent 1 blocks while held, its lanes have no passing tap

===========================  ===================  ===================
check                        RTL before the mend  RTL after the mend
===========================  ===================  ===================
modes run (mode change)      FAIL, 60 failures    PASS
late run (alignment error)   FAIL, 3 failures     PASS
spi run (failed lane)        FAIL                 PASS
modes run (STATUS)           FAIL                 PASS
other nine runs              PASS                 PASS
make regress, ten runs       not run              PASS
===========================  ===================  ===================

On the mended RTL and the final bench (commit 1bba9fc) the sign-off command's
groups gave::

    PASS  bench        17 of 17 items passed, 92 s
    PASS  mutants      3 of 3 items passed, 450 s
    PASS  coverage     4 of 4 items passed
    99.421 % (at least 90), 1031 of 1037 covered
    98.876 % (at least 90), 528 of 534 covered

==========================  =====================  =====================
figure                      release 1.3 (after13)  release 1.4 (1bba9fc)
==========================  =====================  =====================
mutants caught              26 of 30               27 of 30
control mutants caught      19 of 20               19 of 20
line coverage               99.0%                  99.4%
branch coverage             97.9%                  98.9%
==========================  =====================  =====================

Mutant 6 is now caught, and survivors 13, 18, 21 and control mutant 103 stay.

What stays unchecked
--------------------

The STATUS reads at random gaps of 0 to 700 ns in every polled training meet
the few cycles of the fault only by chance and caught none of them on the
old RTL; only the modes run's stepped training catches it for certain, in
one-lane mode without delay cells. The mode change is checked with the
converters streaming for MODE 0x0001 and 0x0006 only, the other modes being
set by flushes with the converters paused. The held channels are watched for
56 µs in the late run and 60 µs in the spi run. These stand in
``tb/pending``.
