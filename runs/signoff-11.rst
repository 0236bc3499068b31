signoff-11: whole sign-off of the layout of closure-3
=====================================================

A clean clone of commit f67c0fb with an empty build and an empty HOME ran
``make signoff``, which built the layout from synthesis to the GDS and then
ran the sign-off command in both modes at every corner, with every DRC job
and the kit's extra rules, and the project's own checks. The whole target
took 3 hours 7 minutes, of which 34 minutes went to the layout and 2 hours 19
minutes to the sign-off command, most of them in DRC, whose longest job of
the extra rules ran about two hours. The clone's final DEF equals that of
trial E2 of closure-3 byte for byte. The eye margins (eye-4), the hand-off
views (handoff-7) and the data sheet's tables read the same build beside it.
It wrote its figures into ``runs/signoff.csv``.

::

  PASS  slack        39 of 39 items passed, 206 s
  PASS  bench        17 of 17 items passed, 274 s
  PASS  routing      4 of 4 items passed, 910 s
  PASS  ir           2 of 2 items passed, 1179 s
  PASS  gatesim      24 of 24 items passed, 1726 s
  PASS  lvs          25 of 25 items passed, 2313 s
  PASS  mutants      3 of 3 items passed, 2639 s
  PASS  drc          3 of 3 items passed, 8304 s
  SIGNOFF PASS lemgo_daq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC group ran 863 rules of the kit's decks and the density deck, the
extra rules among them, and counted no marker. The 935 markers where a bond
pad meets its I/O cell lie inside black boxes and are not counted, as on
signoff-10.

==============================  ===============  ===============
figure                          signoff-10       signoff-11
==============================  ===============  ===============
verdict                         FAIL, drc        PASS
setup slack                     0.000 ns         0.000 ns
hold slack                      0.071 ns         0.078 ns
cell area                       985,764 um2      978,364 um2
synthesized cells               44,657           44,657
wire length                     4,228,970 um     4,223,810 um
power at the workload           117.6 mW         117.5 mW
static IR drop, VDD and VSS     0.66%, 0.53%     0.65%, 0.53%
DRC markers, rules              1, 863           0, 863
LVS                             25 of 25         25 of 25
mutants, control                27 of 30, 19/20  27 of 30, 19/20
gate-level runs                 24 of 24         24 of 24
==============================  ===============  ===============

Own checks and netlist simulations
----------------------------------

All 24 netlist simulation targets passed, the bad inputs failing their
benches as they must. Of the six own checks, five pass, the clock slew and
the utilization among them, and the trunk width fails as the listed miss it
has been since release 1.1, now with fewer short nets than release 1.2's
175::

  PASS clock_slew       worst 223 ps at clkbuf_leaf_9__000665_/A (tree) of 11150 clock and tree pins, limit 250 ps at slow_1p08V_125C, func
  PASS utilization      52.90% of a core of 3520 x 1659 um, 51845 cells 978364 um2 and macros 2111569 um2, target 52% +-1
  FAIL trunk_width      96911 of 106346 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 151 of 355 trunk nets short of it, such as _000643_, _000648_, _000651_
  PASS step             longest 0.747 ns on lane 1 into tap 24 fall, specification under 0.8 ns at slow_1p08V_125C

==================================  ===================  ===================
own check                           signoff-10           signoff-11
==================================  ===================  ===================
clock slew, slow, func              271 ps, FAIL         223 ps
clock slew, fast, func              110 ps               113 ps
utilization                         53.03%, FAIL         52.90%
trunk nets short of twice the width 189 of 355           151 of 355
trunk wire at twice the width       94,897 of 101,760    96,911 of 106,346
trunk current, worst                27.9%                27.7%
output port skew, slow and fast     139 and 62 ps        150 and 94 ps
supply EM, rail and via             76.6%, 48.7%         75.8%, 48.7%
delay line step, slow               0.752 ns             0.747 ns
delay line span, fast               13.378 ns            13.379 ns
==================================  ===================  ===================

The lane clock multiplexer's input is no longer the worst tree pin. The six
bad inputs of the own checks failed as they must.

Not checked
-----------

The release run (``signoff run --release``) was not run on this layout. The
wire at twice the width is a smaller share of the trunk wire than on
signoff-10 (91.1% against 93.3%), though fewer nets are short, since the
routed trunks are longer. The eye margin after 10 K at the slow corner is
2 ps under 0.5 ns on this layout (eye-4).
