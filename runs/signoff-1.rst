signoff-1: whole sign-off of the routed layout
==============================================

``make signoff`` rebuilt the flow from synthesis, merged the GDS and ran every
check, in 176 minutes, 150 of them in sign-off and most of those in DRC. The
layout is that of route-3. Sign-off failed five groups.

===============  ======  ===========================================================
group            result  what failed
===============  ======  ===========================================================
coverage         FAIL    lines 80.9% and branches 70.9% of the bench, under 90%
mutants          FAIL    50% of all and 55% of control mutants caught
macros           ERROR   bondpad_70x70 under ``[[macro]]`` has no Liberty and no model
drc              FAIL    261 markers in 10 rules, listed below
record           ERROR   ``runs/signoff.csv`` has no row yet
===============  ======  ===========================================================

Timing passed at every corner in both modes (setup 0.000 ns where a lockup
latch borrows time, hold 0.094 ns at the fast corner), and so did the
electrical limits, clocks, routing (no router marker, no open or short),
antennas, the grid, static IR drop (0.66%, 8.0 mV), LVS, equivalence with the
synthesized netlist and the RTL check. The router's checker found 0 markers,
and the cell area is 1,028,237 um² at 53.8% utilization.

DRC failed on these rules::

  rule/AFil.g    1   global Activ density under 35%
  rule/GFil.g    1   global GatPoly density under 15%
  rule/M1Fil.h   9   Metal1 under 25% in an 800 um window
  rule/M2Fil.h   6   (likewise Metal2)
  rule/M3Fil.h   7   (likewise Metal3)
  rule/M4Fil.h   7   (likewise Metal4)
  rule/M5Fil.h   11  (likewise Metal5)
  rule/Pad.d     73  bond pad opening 7.5 um from the seal ring at least
  rule/Pad.dR    73  25 um recommended
  rule/TM2.bR    73  seal ring TopMetal2 3.6 um from the bond pads

The last three came from the seal ring, which stood 40 um outside the die and
so within 6 um of the bond pads. It now stands 62 um out, which leaves 25.6 um
from its inner edge to the bond pads and grows the chip to 4,264 x 2,408 um. The global Activ and
GatPoly densities were 31.8% and 14.3% with no fill of these layers. An own fill
outside every cell's outline now adds both (``flow/fill.py``), since sign-off
allows no device layer over a cell. The metal windows lie over the lower half
of the core, where the kit's metal fill reached 17% on Metal1 and 24.7% on
Metal3. A fill of the remaining gaps was tried and dropped after 28 minutes
unfinished, so these rules stay open.

The seal ring and the own fill change only the GDS, and a whole sign-off has
not yet run on it. The kit's density deck, run by itself on the GDS with the
ring at 60 um, found only the metal windows of Metal1 to Metal5 (40 markers in
all). With the ring at 62 um the fill covers 35.6% Activ and 15.2% GatPoly of
the chip by the fill script's own count, which leaves 0.6 and 0.2 points over
the limits. Sign-off's LVS alone (``--only lvs``) passed on this GDS, 25 of 25
items in 32 minutes. The Pad and TopMetal2 rules were not run again.

The scan shift tests ran after sign-off on the final netlist. The chains
shifted 96 bits each without a mismatch, and with chain 2 cut that chain
failed with 51 mismatches, as it should.
