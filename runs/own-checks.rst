own-checks: the project's own layout checks on signoff-2, signoff-4, signoff-5, signoff-6, signoff-7 and signoff-9
==================================================================================================================

The project's own checks judge what sign-off leaves to the project: the
delay line's span and step, supply electromigration, the clock trunks, the
TopMetal2 rule beside wide lines, utilization, the output port's clock skew
and clock slew. ``make own-checks`` ran them on the results of signoff-2, the
whole sign-off run of the clean checkout, and
``make own-checks-bad`` fed each one an input made wrong on purpose. Three
checks passed and three failed. Each script and its target are in
``scripts/``. The layout figures are those of the layout that signoff-2
exported, ``layout/final.odb`` and ``layout/final.def`` of the run, with its
extracted parasitics and its static supply solution.

Checks on signoff-9
-------------------

``make own-checks`` and ``make own-checks-bad`` ran on signoff-9, the whole
sign-off run of the clean checkout of release 1.2 (ca8acc1), beside that run
while its DRC with the kit's extra rules was still going. Its layout adds the
ECO of eco-1 to signoff-7's, the split of the clk trunk to the fifth-level
buffers and the second route of delay line nets that ran longer than their
lanes' median. Nine checks passed and one failed, and each of the six bad
inputs failed its check (``own checks on bad inputs: 6 passed, 0 failed``).

=============  ================================================  ================================================  ======
check          figure on signoff-7                               figure on signoff-9                               result
=============  ================================================  ================================================  ======
span           13.382 ns (lane 15), 16.674 ns with the lead-in   13.378 ns (lane 15), 16.671 ns with the lead-in   PASS
step           0.806 ns into tap 24 (lane 9, fall)               0.744 ns into tap 48 (lane 5, fall)               PASS
port_skew      84 ps slow, 42 ps fast                            147 ps slow, 78 ps fast                           PASS
clock_slew     274 ps slow at clkbuf_5_1_0__000643_/A, 131 fast  239 ps slow at clkbuf_5_1_0__000643_/A, 145 fast  PASS
utilization    52.98%                                            52.98%                                            PASS
rail           Metal1 74.4% (VDD), 62.8% (VSS)                   Metal1 74.5% (VDD), 62.9% (VSS)                   PASS
via            TopVia2 48.5% (VDD), Via1 33.2% (VSS)             TopVia2 48.5% (VDD), Via1 33.4% (VSS)             PASS
trunk_width    93,777 of 101,759 um, 180 of 347 nets short       96,247 of 104,313 um, 175 of 348 nets short       FAIL
clock_current  worst 35.1% of the limit                          worst 26.9% of the limit                          PASS
tm2_bR         no run beside a line wider than 5 um              no run beside a line wider than 5 um              PASS
=============  ================================================  ================================================  ======

::

  PASS step             longest 0.744 ns on lane 5 into tap 48 fall, specification under 0.8 ns at slow_1p08V_125C
  PASS clock_slew       worst 239 ps at clkbuf_5_1_0__000643_/A (tree) of 11173 clock and tree pins, limit 250 ps at slow_1p08V_125C, func
  PASS clock_slew       worst 239 ps at clkbuf_5_1_0__000643_/A (tree) of 11169 clock and tree pins, limit 250 ps at slow_1p08V_125C, shift
  FAIL trunk_width      96247 of 104313 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 175 of 348 trunk nets short of it, such as _000643_, _000648_, _000653_

The trunk check counts the copy's net as one more trunk. The trunk width
stays listed in ``tb/pending`` after its third attempt.

Checks on signoff-7
-------------------

``make own-checks`` ran on signoff-7, the whole sign-off run of the clean
checkout of release 1.2 (56ead2c), whose layout carries the smaller cell area
of area-3, the forwarded clock's delay cell and buffer at the out_clk pad and
every clock trunk routed by the router. The check of the port clocks reads
the tree pins as on signoff-6. Seven checks passed and three failed.

=============  ==============================================  ================================================  ======
check          figure on signoff-6                             figure on signoff-7                               result
=============  ==============================================  ================================================  ======
span           13.401 ns (lane 3), 16.683 ns with the lead-in  13.382 ns (lane 15), 16.674 ns with the lead-in   PASS
step           0.764 ns into tap 40 (lane 11, fall)            0.806 ns into tap 24 (lane 9, fall)               FAIL
port_skew      95 ps slow, 44 ps fast                          84 ps slow, 42 ps fast                            PASS
clock_slew     432 ps slow at the out_clk pad, 186 ps fast     274 ps slow at clkbuf_5_1_0__000643_/A, 131 fast  FAIL
utilization    53.39%                                          52.98%                                            PASS
rail           Metal1 74.9% (VDD), 74.7% (VSS)                 Metal1 74.4% (VDD), 62.8% (VSS)                   PASS
via            TopVia2 49.1% (VDD), Via1 34.0% (VSS)           TopVia2 48.5% (VDD), Via1 33.2% (VSS)             PASS
trunk_width    82,687 of 95,388 um, 233 of 415 nets short      93,777 of 101,759 um, 180 of 347 nets short       FAIL
clock_current  worst 25.6% of the limit                        worst 35.1% of the limit                          PASS
tm2_bR         no run beside a line wider than 5 um            no run beside a line wider than 5 um              PASS
=============  ==============================================  ================================================  ======

The signoff-6 trunk figure is that of the check as it now stands, which
also counts the trunk nets that carry an antenna diode (clock-2). The step
of lane 9 likely comes from two of its tap multiplexer outputs of 88 and
141 um, longer than in the lanes beside it (area-3), which no path report has
confirmed. The slew of 274 ps
is the input of one buffer of the clk tree, which the ECO's leaf sizing does
not reach. Every register's clock pin stays within the limit. All three
misses are listed in ``tb/pending``.

::

  FAIL trunk_width      93777 of 101759 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 180 of 347 trunk nets short of it, such as _000643_, _000648_, _000653_
  FAIL step             longest 0.806 ns on lane 9 into tap 24 fall, specification under 0.8 ns at slow_1p08V_125C
  FAIL clock_slew       worst 274 ps at clkbuf_5_1_0__000643_/A (tree) of 11158 clock and tree pins, limit 250 ps at slow_1p08V_125C, func
  PASS utilization      52.98% of a core of 3520 x 1659 um, 52317 cells 982931 um2 and macros 2111569 um2, target 52% +-1

``make own-checks-bad`` ran on the same build at commit 56ead2c, and each of
the six bad inputs failed its check (``own checks on bad inputs: 6 passed,
0 failed``).

Checks on signoff-6
-------------------

``make own-checks`` and ``make own-checks-bad`` ran on signoff-6, the whole
sign-off run of the clean checkout of release 1.1 (a15d23c), whose layout
carries the new lane receiver, the ECO on the output registers' clock
branches and the TopMetal2 keep-out beside the core ring (closure-2). Four
checks passed and two failed, as on signoff-5, and each of the six bad
inputs failed its check.

=============  ===============================================  ==============================================  ======
check          figure on signoff-5                              figure on signoff-6                             result
=============  ===============================================  ==============================================  ======
span           13.385 ns (lane 14), 16.638 ns with the lead-in  13.401 ns (lane 3), 16.683 ns with the lead-in  PASS
step           0.748 ns into tap 24 (lane 15, fall)             0.764 ns into tap 40 (lane 11, fall)            PASS
port_skew      158 ps slow, 74 ps fast                          95 ps slow, 44 ps fast                          PASS
clock_slew     219 ps slow, 102 ps fast                         198 ps slow, 105 ps fast                        PASS
utilization    53.41%                                           53.39%                                          FAIL
rail           Metal1 80.1% (VDD), 75.7% (VSS)                  Metal1 74.9% (VDD), 74.7% (VSS)                 PASS
via            TopVia2 48.9% (VDD), Via4 30.5% (VSS)            TopVia2 49.1% (VDD), Via1 34.0% (VSS)           PASS
trunk_width    33,795 of 37,951 um, 112 of 187 nets short       33,859 of 41,115 um, 138 of 236 nets short      FAIL
clock_current  worst 24.9% of the limit                         worst 25.6% of the limit                        PASS
tm2_bR         no run beside a line wider than 5 um             no run beside a line wider than 5 um            PASS
=============  ===============================================  ==============================================  ======

The grid straps, ring, pad straps and fill vias stay under 10% of their
limits. The IR and EM maps of ``runs/`` are those of signoff-6.

Clock tree pins on signoff-6
----------------------------

The clock slew check now also reads every cell input that a clock reaches in
the mode and that is no clock pin of a register, latch, clock gate or SRAM.
These tree pins are the inputs of the tree's buffers and inverters, of
``clk_mux`` and the out_clk multiplexer, of the root buffers behind the clock
pads, of the out_clk pad's core side and of the antenna diodes on clock nets.
The pad pins on the nets to and from the ports are listed and not judged,
since their slew comes from the board drive and load of the constraints.
``make own-port-clock`` and ``make own-port-clock-bad`` ran on signoff-6 with
commit 6affb58.

===============  ============  ======================  ======================
corner, mode     tree pins     worst tree pin, slew    clock_slew row
===============  ============  ======================  ======================
slow, func       1,890         432 ps at out_clk c2p   FAIL, was 198 ps PASS
slow, shift      1,887         432 ps at out_clk c2p   FAIL, was 198 ps PASS
fast, func       1,890         186 ps at out_clk c2p   PASS, was 105 ps
fast, shift      1,887         186 ps at out_clk c2p   PASS, was 105 ps
===============  ============  ======================  ======================

::

  tree        1890 pins, worst  432 ps at u_pad_ring.u_pad_out_clk/c2p, limit 250 ps
  port nets      7 pins, worst 1909 ps at IO_BOND_u_pad_ring.u_pad_out_clk/pad, not judged
  FAIL clock_slew       worst 432 ps at u_pad_ring.u_pad_out_clk/c2p (tree) of 11188 clock and tree pins, limit 250 ps at slow_1p08V_125C, func

The out_clk multiplexer is a ``sg13g2_mux2_1`` whose output reaches 324 ps
at the slow corner into the pad's core input and its wire, and 432 ps at the
pad. No other tree pin is over the limit. In a listing of the tree pins by
slew on the same run the next is 212 ps at ``clkbuf_leaf_79__000647_/A`` at
the slow corner, carrying lane_clk in func and clk in shift. The timer's own
max transition report of the same session does not flag the pad's core input.
The bad input still fails, now at the same pin with 432 ps against 10 ps. The
miss stays listed in ``tb/pending``.

Checks on signoff-4
-------------------

``make own-checks`` ran the same scripts on signoff-4, the whole sign-off run
of the clean checkout of 7969021, with the delay line of 56 taps measured at
the capture registers and the clock slew limit of 250 ps in both modes' SDC.
Four checks passed and two failed.

==============  ===============================================  ======
check           figure on signoff-4                              result
==============  ===============================================  ======
span            shortest 13.385 ns over 55 steps (lane 14),      PASS
                16.638 ns with the lead-in, at least 13.0 ns
step            longest 0.748 ns into tap 24 (lane 15, fall),    PASS
                under 0.8 ns
port_skew       74 ps fast, 158 ps slow, within 300 ps           PASS
clock_slew      worst 219 ps slow, 102 ps fast, both modes,      PASS
                at most 250 ps
utilization     53.41%, target 52% within 1 point                FAIL
rail            Metal1 80.1% (VDD), 75.7% (VSS)                  PASS
grid strap      TopMetal2 9.0% (VDD), 8.7% (VSS)                 PASS
ring            TopMetal1 6.0% (VDD), 5.2% (VSS)                 PASS
pad strap       TopMetal1 9.6% (VDD), 5.3% (VSS)                 PASS
via fill        Metal5 4.9% (VDD), 4.1% (VSS)                    PASS
via             TopVia2 48.9% (VDD), Via4 30.5% (VSS)            PASS
trunk_width     33,795 of 37,951 um on the top metals at twice   FAIL
                the width, 112 of 187 trunk nets short of it
clock_current   worst 24.9% of the limit                         PASS
tm2_bR          no run beside a line wider than 5 um             PASS
==============  ===============================================  ======

``make signoff`` of signoff-5, the clean build of the release commit
b38cd40 with the same layout, ran the checks again. Every figure in the table
above came out the same, the same two checks failed, and each of the six bad
inputs failed its check. The IR and EM maps of ``runs/`` are those of
signoff-5 until release 1.1. The rest of this record describes the checks
and their first run on signoff-2.

Checks on signoff-2
-------------------

==============  ===============================================  ===============================================  ======
check           reads                                            figure on signoff-2                              result
==============  ===============================================  ===============================================  ======
span            layout, fast Liberty and parasitics, func SDC    shortest 14.716 ns over 53 steps (lane 6),       PASS
                                                                 17.278 ns with the lead-in, at least 12.5 ns
step            layout, slow Liberty and parasitics, func SDC    longest 0.940 ns into tap 53 (lane 0, fall),     FAIL
                                                                 under 0.8 ns
port_skew       layout, Liberty and parasitics of each corner    30 ps fast, 84 ps slow, within 300 ps            PASS
clock_slew      func SDC                                         no max transition on clock paths                 SKIP
utilization     layout                                           53.76%, target 52% within 1 point                FAIL
VDD, VSS rail   ``ir/NET.current.csv``, layout DEF, tech LEF     Metal1 88.7% (VDD), 61.4% (VSS)                  PASS
grid strap      ``ir/NET.current.csv``, layout DEF, tech LEF     TopMetal2 9.4% (VDD), 8.8% (VSS)                 PASS
ring            ``ir/NET.current.csv``, layout DEF, tech LEF     TopMetal1 6.4% (VDD), 5.7% (VSS)                 PASS
pad strap       ``ir/NET.current.csv``, layout DEF, tech LEF     TopMetal1 10.1% (VDD), 5.5% (VSS)                PASS
via fill        ``ir/NET.current.csv``, layout DEF, tech LEF     Metal5 5.2% (VDD), 3.0% (VSS)                    PASS
VDD, VSS via    ``ir/NET.current.csv``, layout DEF, tech LEF     TopVia2 51.2% (VDD), Via4 31.8% (VSS)            PASS
trunk_width     layout DEF, tech LEF                             0 of 96,046 um on TopMetal at twice the width    FAIL
clock_current   layout DEF, slow parasitics, slow Liberty, SDC   worst 14.3% of the limit                         PASS
tm2_bR          the run's ``final.gds``                          no run beside a line wider than 5 um             PASS
==============  ===============================================  ===============================================  ======

The delay line is measured on all sixteen lanes by arrival times along each
chain, with the constraints' 5% derates, early at the fast corner and late at
the slow one. The span counts from tap 0 to the last tap, the range that the
eye scan searches, as in the Delay line section of the specification, and the
span with the lead-in is printed beside it. Every lane misses the step limit,
by 0.885 to 0.940 ns, with the longest steps near the end of the chain. The
whole chain spans 39.8 to 40.5 ns at the slow corner, so the average step is
about 0.76 ns against the specification's Liberty estimate of 0.65 ns. The
last tap drives the eleven tree leaves past tap 53, and the routed wires and
the slow corner's maximum capacitance add the rest.

Supply current density takes each segment of the sign-off supply solution at
the workload, scales its current by 1.25 and compares it with 50% of the
technology LEF's DC current density, per micron of the wire's width or per
via cut, as the Power section of the specification states. Each segment is
sorted by the shape of the net in the final DEF that holds it. The rails are
the Metal1 follow-pin wires. The grid straps are the stripes on Metal5 over
the SRAMs and on TopMetal1 and TopMetal2 over the core, with the enclosures of
their via stacks. The ring is the core ring on TopMetal1 and TopMetal2, and
the pad straps are the stripes that leave the ring for the pad cells, with the
vias that land them on the pads' TopMetal1. The via fill is the Metal5 that
the grid adds beside its stacks. A wire's width is the narrowest width across
the segment of the net's wires and via enclosures that hold it, and a segment
that runs from a grid shape onto a cell's metal is judged at the width of the
grid shape. A via connection of the solver stands for one or more cuts, and
its whole current is counted as one cut's, so the via figures can only be too
high. Each of rails, grid straps, ring, pad straps and vias must carry
current, and no judged segment may reach the limit.

==================  =======  =======  ===========  ===========
segments            VDD      VSS      worst VDD    worst VSS
==================  =======  =======  ===========  ===========
rails               324,017  314,024  88.7%        61.4%
grid straps         41,244   41,414   9.4%         8.8%
ring                1,028    1,025    6.4%         5.7%
pad straps          757      800      10.1%        5.5%
via fill            1,008    1,008    5.2%         3.0%
vias                81,391   81,371   51.2%        31.8%
macro pins          0        0        not judged   not judged
pad cell metal      952      927      not judged   not judged
standard cell pins  9,492    9,575    not judged   not judged
all                 459,889  450,144
==================  =======  =======  ===========  ===========

The segments left unjudged run on metal that the kit draws and the project
does not. On the pad, corner and bond pad cells they carry the supply from
the bond pad through the pad cell's own bus to the pad straps, up to 9.9 mA
on VDD between the bond pad and ``u_pad_ring.u_pad_west_vdd_0`` (8.8 mA on
VSS). On the standard cells they run on the supply pin stubs beside the rails,
up to 0.096 mA on VDD at sg13g2_and4_1 ``_067858_``, 74% of what the limit
would give its 0.26 um stubs. Every SRAM pin segment has one end on a
grid shape and is judged at its width, so none is left out.

The trunk check takes every clock net that drives only clock tree cells as a
trunk and asks that its wire segments over 10 um run on TopMetal1 or
TopMetal2 at twice the minimum width at least. The tree is the stock one of
the flow, routed on Metal2 to Metal5 at minimum width, so no trunk passes.
The current check bounds each clock net by its whole load (wire and coupling
capacitance of the slow parasitics, pin capacitance of the slow Liberty) at
1.2 V and the fastest clock that reaches the net, through the narrowest wire
or single via cut of the net. That bound holds for every segment of the net.
Behind the lane clock multiplexer it counts 100 MHz, where the lane clock
runs at 40 MHz.

The TopMetal2 check reads the drawing layer of the final GDS, keeps the parts
wider than 5 um by an opening, and finds every run of facing edges closer
than 5 um over more than 50 um next to such a part, notches included. Fill
and pin layers are not read. The ten closest runs, 4.26 um between the
3.33 um pad straps on the west edge, lie between narrow lines only.

Utilization counts standard cells, antenna cells and SRAMs over the core,
without fill and decap cells. The tolerance is the floorplan check's one
point, since the die height was sized from 52% and the final layout keeps the
same margin to it.

The port skew is the spread of the clock arrivals at the seventeen output
registers and at both clock inputs of the out_clk multiplexer, late and early
arrivals each, at each corner. The 300 ps limit is set in the script, since
the specification states none. The constraints set no max transition, so the
clock slew has nothing to judge and is counted apart from the passes.

Bad inputs
----------

==============  ============================================================  ======================================
check           bad input                                                     result
==============  ============================================================  ======================================
delay line      slow parasitics with the 864 tap nets' capacitance x20        FAIL step, 4.691 ns
port clock      func SDC with a 10 ps max transition on clock paths           FAIL clock_slew, 2,545 ps
utilization     specification asking for 40%                                  FAIL utilization, 53.76% against 40%
supply EM       both supplies' segment currents x20                           FAIL VDD rail, grid strap, ring, pad
                                                                              strap and via, 128.2% to 1,775%
clock trunks    slow parasitics with 366 clock tree nets' capacitance x100    FAIL clock_current 1,137%
TopMetal2       two 10 um lines 4 um apart over 100 um                        FAIL tm2_bR, 4.000 um
==============  ============================================================  ======================================

Each bad-input target passes only if its check exits with a failure and
prints the failing line it names. All six failed as they must.

Maps
----

``make own-maps`` draws the static drop and the current density use of each
supply with ``scripts/ir_em_maps.py``, by KLayout, over the die outline. A
square of 10 um shows the largest value of its nodes or segments. The drop
maps are at the workload, and the current density maps at 1.25 times it, as
the supply check judges. The pictures below are generated from signoff-2 and
committed with their generator.

.. image:: ir_vdd.png
.. image:: ir_vss.png
.. image:: em_vdd.png
.. image:: em_vss.png

Not checked
-----------

The router writes ``build/flow/6_final.odb`` in a database revision (0.139)
that openroad 26Q2 does not read (it reads 0.129), so the checks read the
database that sign-off made from the same final DEF. The fast views are taken
from the back end's script, since the flow settings name only the slow ones.
The metal of the pad
cells, the bond pads and the standard cells' supply pins carries current that
the supply check does not judge, the via figures are bounds, and the clock current behind the lane clock multiplexer is
counted at 100 MHz.
