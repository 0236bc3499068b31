signoff-10: whole sign-off of release 1.4's layout
==================================================

``make signoff`` ran on the layout of gds-2, built from synthesis at commit
d644daf in a build of its own. The sign-off command ran in both modes at
every corner and took 2 hours 9 minutes, most of it in DRC with the kit's
extra rules, split into six jobs of which the longest ran 1 hour 43 minutes.
The project's own checks followed, and the whole target took 2 hours 22
minutes. The hand-off views (handoff-6) and the eye margins (eye-3) read the
same build beside it. It wrote its figures into ``runs/signoff.csv``.

::

  PASS  slack        39 of 39 items passed, 206 s
  PASS  bench        17 of 17 items passed, 417 s
  PASS  routing      4 of 4 items passed, 1216 s
  PASS  ir           2 of 2 items passed, 1383 s
  PASS  gatesim      24 of 24 items passed, 1639 s
  PASS  lvs          25 of 25 items passed, 2039 s
  PASS  mutants      3 of 3 items passed, 2312 s
  FAIL  drc          3 of 4 items passed, 7715 s
          fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2338.00, 738.00) in lemgo_daq
  SIGNOFF FAIL lemgo_daq (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Cause and fix
-------------

Metal2 with its fill covered 24.774% of the window from (1938, 338) to
(2738, 1138), 1,444 µm² short of the rule's 25%, where release 1.2's layout
had passed. The window holds the lane receivers and the datapath, routed at a
moderate density with gaps too narrow for the fill's 1 µm shapes. The
project's metal fill handed each pass only the gaps that the pass before
could not use at all, and dropped what a partly used gap still held. From
commit 8a04d20 each pass takes the free area less its own shapes and their
spacing, which brings the window to 25.156% on the same layout. Only the
GDS stage changes, so DRC ran again on the new fill (drc-1).

==============================  ===============  ===============
figure                          signoff-9        signoff-10
==============================  ===============  ===============
verdict                         PASS             FAIL, drc
setup slack                     0.000 ns         0.000 ns
hold slack                      0.069 ns         0.071 ns
cell area                       983,058 um2      985,764 um2
synthesized cells               44,185           44,657
wire length                     4,251,530 um     4,228,970 um
power at the workload           116.0 mW         117.6 mW
static IR drop, VDD and VSS     0.66%, 0.52%     0.66%, 0.53%
DRC markers, rules              0, 863           1, 863
LVS                             25 of 25         25 of 25
mutants, control                26 of 30, 18/20  27 of 30, 19/20
gate-level runs                 24 of 24         24 of 24
==============================  ===============  ===============

Own checks and netlist simulations
----------------------------------

All 24 netlist simulation targets passed, the bad inputs failing their
benches as they must. Of the six own checks, delay line, supply EM and TM2
spacing pass, and three fail, each listed in ``tb/pending``::

  PASS step             longest 0.752 ns on lane 10 into tap 24 fall, specification under 0.8 ns at slow_1p08V_125C
  FAIL clock_slew       worst 271 ps at u_lane_clock_mux.u_cell/A0 (tree) of 11144 clock and tree pins, limit 250 ps at slow_1p08V_125C, func
  FAIL utilization      53.03% of a core of 3520 x 1659 um, 52675 cells 985764 um2 and macros 2111569 um2, target 52% +-1
  FAIL trunk_width      94897 of 101760 um of trunk wire on TopMetal1 or TopMetal2 at twice the minimum width, 189 of 355 trunk nets short of it

The clock slew and the utilization passed on release 1.2's layout (239 ps and
52.98%). The lane clock tree's last inverter before the multiplexer now
stands 664 µm from it, against 534 µm, and the mends add about 2,700 µm² of
cells. Both need a new layout, which this release does not run. The six bad
inputs of the own checks failed as they must.

Not checked
-----------

The bench, mutants and coverage groups of this run read the bench of commit
d644daf, before the mode change, the held channel and the STATUS checks
joined the sign-off list. The final bench passed these groups on the same
RTL (rtl-1) and in the release run (release-6).
