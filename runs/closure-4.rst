closure-4: rising capture clocks held to the lanes' least skew
==============================================================

On release 1.5's layout the slow corner kept 0.498 ns after a 10 K change of
temperature in lane 1, under the 0.5 ns that defines the retraining step, and
the largest step that kept 0.5 ns in every lane was 5 K (eye-4). The layout of
release 1.5 was built again from commit 5ba5bf5 with an empty build, and
``make layout-compare`` found all 2,051 digest lines equal to release 1.5's.
``make eye-margins`` on that build, with ``SIGNOFF_OUT`` naming its
``make slack`` run, repeated eye-4's figures and failed, as it now must where
a corner allows less than the specification's retraining step::

    slow_1p08V_125C  1.365     1.139    21          20.749  1.862         0.207      5 C           -2.494           0
    FAIL retraining step: slow_1p08V_125C allows 5 K against the specification's 10 K.

Cause
-----

eye-4 had put the loss down to the routing of each lane's delay line. The
steps do differ between lanes by up to 0.1 ns at the taps where a higher
level of the multiplexer tree changes (taps 8, 16, 24, 32 and 48), since the
level 2 multiplexers drive about 120 um of wire, and lane 1 holds the longest
step, 0.747 ns into tap 24. The step is not what sets the margin after a
change, though. The worst case of every lane is the widest band, whose eye
stands still, in which training finds a run of four taps and takes the
earlier middle one. Its margin to the later edge after cooling then depends
on how far apart the lane's two capture registers sample, and so on the
skew between their clocks.

The falling-edge register's clock passes a branch of the tree that arrives
at 2.352 to 2.364 ns in every lane at the slow corner, without derates. The
rising-edge register's clock comes from the lane clock's main tree at 1.732
to 1.951 ns, depending on the register's leaf. The falling register thus
samples 0.404 to 0.622 ns later than half a lane clock period after the
rising one, and the lanes with the most skew were the worst: lane 1 at
0.622 ns (5 K), lane 13 at 0.567 ns (10 K) and lane 2 at 0.522 ns. Lane 6,
at 0.404 ns, allowed 15 K.

The model's temperature grid of 5 K does not hide the cause. At a grid of
0.25 K over the training temperature, lane 1 keeps 0.492 ns after 10 K and
the other lanes 0.537 to 0.726 ns.

Fix
---

The ECO stage now measures each lane's skew between the falling and the
rising register in the flow's extraction at the slow corner, from the
required times at the two registers' data pins. A lane whose skew passes the
least skew of all lanes by more than half a buffer gets a buf_2 in series at
its rising register's clock pin, and again in up to four rounds. On the
placement of release 1.5 the stage put 21 buffers on 14 lanes::

    eco: lane 1 rising capture clock 0.243 ns past the least skew, capture_clock_buffer_1_0 takes 0.106 ns
    eco: lane 1 rising capture clock 0.137 ns past the least skew, capture_clock_buffer_1_1 takes 0.090 ns
    eco: lane 1 rising capture clock 0.047 ns past the least skew, capture_clock_buffer_1_2 takes 0.089 ns

The skews in the eye run came to 0.254 to 0.411 ns. Every lane then allows
15 K or more at the slow corner, and at the 0.25 K grid the worst lane
keeps 0.675 ns after 10 K. Lane 1's rising register arrives 0.369 ns later
at the slow corner and 0.150 ns later at the fast corner, within the 0.2 ns
that the lead-in leaves there, and hold at tap 0 stays 0.331 ns in its worst
lane, lane 7's falling register, which took no buffer.

Attempts
--------

A balanced placement of the multiplexer tree came first. Each multiplexer of
levels 1 to 5 stood over the middle of its two inputs' cells, level 1 in the
sixth row of the pattern and the rest in the seventh, so that no tree net
crossed the lane column. It evened the steps, the longest falling to
0.700 ns, but the new placement moved the clock tree. The falling registers'
branch came to 2.66 ns and the skews to 0.476 to 0.707 ns, the slow corner
kept 0.421 ns after 10 K, setup missed by 0.282 ns and four clock buffers
passed the fanout limit. The placement was dropped and the flow keeps release
1.5's pattern.

=======================  ==============  ==============  ==============
figure, slow corner      release 1.5     tree placement  capture ECO
=======================  ==============  ==============  ==============
capture skew             0.404-0.622 ns  0.476-0.707 ns  0.254-0.411 ns
early and late margin    1.365, 1.139    1.253, 1.095    1.524, 1.139
margin after 10 K        0.498 ns        0.421 ns        0.693 ns
margin after 15 K        0.370 ns        0.339 ns        0.562 ns
largest step for 0.5 ns  5 K             5 K             15 K
longest step             0.747 ns        0.700 ns        0.745 ns
shortest span, fast      13.379 ns       13.375 ns       13.377 ns
setup, hold              0.000, 0.078    -0.282, 0.080   0.000, 0.078
cells                    978,364 um²     979,765 um²     978,578 um²
utilization              52.90%          52.93%          52.91%
clock slew, slow/fast    223, 113 ps     not run         223, 113 ps
short trunk nets         151 of 355      not run         148 of 362
=======================  ==============  ==============  ==============

The margins come from the eye run's method on each trial's ``make slack``
parasitics, with the SPICE coefficients of the release 1.5 build's run. The
capture ECO is the flow of commit 25de7b2, and signoff-13 builds and signs
off that layout from a clean clone. The tree placement's patch was not kept,
since the flow does not use it.

Unchecked
---------

The input pad's SPICE delays (``make eye-pad``) were not applied to the
trials. The trials' own checks ran on ``make slack`` runs, without DRC, LVS or
the supply solution, which signoff-13 runs.
