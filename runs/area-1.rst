area-1: cells that the back end adds
====================================

The routed layout of signoff-2 holds 1,028,237 um² of standard cells, 53.76%
of the core with the memories, against the specification's 52% and the own
check's tolerance of one point. This record counts the cells that each stage
of that run's flow added, removed or resized, by the reason that the name of
the cell gives, and times every hold cell on the sign-off layout. It changes
nothing in the flow.

The counts come from ``make -f scripts/growth.mk growth`` with
``FLOW_DIR=build/flow`` and ``SIGNOFF_OUT=build/signoff/full``, the flow and
sign-off folders of the clean clone that signoff-2 ran in. It reads the
stage DEFs of the run and writes ``build/growth/table.txt``. Area is that of
the cells' outlines without fill and decap cells, as in the utilization
check.

Growth by stage
---------------

The netlist enters placement at 922,212 um² (the floorplan's 51.94%), and
the run's own placement already reads 969,904 um². The placement figure of
place-2, 895,399 um², is from an earlier run and does not describe this one,
so the growth after placement is 6.0% and the growth from the netlist 11.5%.

==========  ======  ===========  ==========
stage       cells   area um²     added um²
==========  ======  ===========  ==========
netlist     44,075  922,212
placement   51,403  969,904      47,692
scan        52,566  985,366      15,462
clock tree  54,373  1,017,641    32,274
route       54,954  1,022,888    5,247
ECO         55,373  1,028,237    5,349
==========  ======  ===========  ==========

The final layout against the netlist, by reason:

===========================================  ======  ==========
reason                                       cells   area um²
===========================================  ======  ==========
timing repair                                6,713   46,935
of it on reset nets                          1,299   9,859
hold cells                                   1,882   26,702
clock tree buffers and inverters             1,614   25,989
slew, load and fanout repair                 1,618   13,588
of it on reset nets                          675     6,173
tie cells at the memories' pins              1,664   12,077
scan_en tree                                 1,323   11,090
lockup latches and their ties                6       109
antenna diodes                               11      60
netlist buffers taken out                    -3,533  -30,899
resized cells                                262     374
total                                                106,025
===========================================  ======  ==========

Timing repair here is mostly the timing-driven placement's buffering, 8,266
cells at placement of which 1,585 sat on scan_en and were replaced by the
scan stage's own tree. With the repairs on them, scan_en carries 1,982 cells
of 15,414 um² for 9,235 sinks, and the two reset nets 1,974 cells of
16,032 um².

Hold cells on the sign-off layout
---------------------------------

Each hold cell was timed in func and shift at the slow and fast corner with
sign-off's parasitics, on the worst early path through it. A cell counts as
needed in a scene where that path's slack less the delay of all hold cells
on it is negative.

=======================================  ======  ========  ==========================
path                                     cells   um²       needed in
=======================================  ======  ========  ==========================
core registers to memory data, address   1,413   20,699    all four, 8 cells fast only
core registers to memory data, address   60      624       none
lane_d to its delay line                 43      626       func, fast corner
lane_d to its delay line                 71      1,052     none
lane data, lane_clk to lane_clk          181     2,544     none
scan_in to the first link                8       127       all four scenes
scan_in to the first link                7       87        none
scan links inside one domain             27      232       none
tdi and tms to the TAP                   15      192       all, or both fast
TAP data                                 9       125       none
to out_d and out_valid                   24      176       none
no timed path                            24      218
=======================================  ======  ========  ==========================

The memories' write data take 1,299 of the cells. Without them the median
path misses hold by 0.662 ns at the slow corner and 0.282 ns at the fast one,
and with them it meets by 0.478 and 0.207 ns. The fast corner limits, and
its slack of about 0.2 ns is what the back end keeps in hand with 0.15 ns of
hold uncertainty on the memories' clock pins, in place of the constraints'
0.05, and the repair's margin of 0.05 ns. Sign-off counts only the
constraints' uncertainty.

No hold cell sits on a path between the lane and the core domain, in shift
or in func, so skew between the two trees behind clk_mux costs no hold cells.
Hold cells on scan links number 27, and sign-off meets every one of their
paths without them, so the chain order costs none that sign-off asks for.
Each lane_d path carries about seven cells, 1,678 um² over the sixteen
lanes, where sign-off needs at most 0.037 ns on 43 of the cells' paths and
finds the paths met by 0.724 ns or more with them. The 379 cells that no
scene needs, 4,841 um², were placed on the flow's own readings.

Port nets
---------

On extracted wires the flow reads each port net at about 1.85 pF, where
sign-off reads 0.19 to 0.24 pF of pad pin and no wire, which confirms the
1.6 pF of route-3. The scan link from a lockup latch into the output port
shows the effect at the slow corner in func::

  flow      lane_clk (in) 1.85 pF 1.82 ns, pad 2.31 ns, slack -0.74
  sign-off  lane_clk (in) 0.23 pF 0.25 ns, pad 0.81 ns, slack +0.63

The ECO stage is the only one whose repairs see this load. It added 306 hold
cells, 69 of them on lane_d paths and 5 on scan_in, and 109 setup buffers
and inverters of 1,219 um² against a worst setup slack of -0.752 ns that
sign-off does not find.

What stays open
---------------

The cause of the 181 unneeded hold cells on lane data paths was not traced
to a stage's readings, nor why the lane_d paths got seven cells where a
fraction of one would do. Why placement gives each memory pin its own tie
cell, and how much of the reset nets' buffering answers a limit, was read
from the flow's messages only. The slack of a path without its hold cells
leaves the cells' load and wires in place, so it is an estimate. The skew
column of the table leaves out falling clock edges. No change was run
through the flow, so every saving below is an estimate.

==============================================  ==============
change                                          estimate um²
==============================================  ==============
memory hold uncertainty as the constraints'     about 4,000
ECO repairs without the bond pad's pin metal    about 2,200
no hold repair on placement estimates           up to 4,800
==============================================  ==============

Even all three leave the routed layout at about 53.6%, so the one-point
tolerance needs the tie cells, the reset nets or the placement's buffering
too.
