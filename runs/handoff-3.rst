handoff-3: hand-off views of release 1.1
========================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran
on the clean build of signoff-6 (a15d23c) with that run's parasitics, into a
hand-off folder of their own, while that run's DRC was still going. Each
corner's timing model was written in a session of its own with only that
corner's Liberty loaded, by the router's timer as in handoff-2.

Check
-----

The 14 port, supply pin, constraint port, outline, obstruction and pin shape
items passed. The arcs of all three models fail the tolerance of 10 ps or 1%,
as in handoff-2, with fewer arcs off at the slow corner.

::

  PASS pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes
  FAIL arcs_slow        258 arc tables compared, worst difference +0.090 ns at lane_d[10] hold_falling lane_clk fall, tolerance 10 ps or 1%; 16 clock arcs not compared; 32 off
  FAIL arcs_typ         258 arc tables compared, worst difference +0.057 ns at lane_d[11] hold_falling lane_clk fall, tolerance 10 ps or 1%; 16 clock arcs not compared; 63 off
  FAIL arcs_fast        258 arc tables compared, worst difference +0.037 ns at lane_d[10] hold_falling lane_clk fall, tolerance 10 ps or 1%; 16 clock arcs not compared; 64 off

====================  ============  ============  ============
figure                slow          typical       fast
====================  ============  ============  ============
arcs off, handoff-2   50            66            66
arcs off, handoff-3   32            63            64
worst, handoff-2      +0.092 ns     +0.058 ns     +0.037 ns
worst, handoff-3      +0.090 ns     +0.057 ns     +0.037 ns
====================  ============  ============  ============

The worst arcs are again hold arcs of lane_d whose model values lie above
the netlist's, so the models ask for more hold than the netlist needs. The
cause is the one handoff-2 found, a term of the router's timer for cell
inputs that switch together. The check's log names only the first arcs off,
so the split between lane_d and tms was not counted this time.

OpenROAD as the writer
----------------------

On the build of signoff-5, the same views with the models written by
OpenROAD in place of the router gave arcs within 8 fs of ``sta``. The
cross-check then failed on other rows: the models wrote VDD, VSS, IOVDD and
IOVSS as plain input pins with no supply voltage, gave out_clk arcs from
out_clk itself in place of the path from clk, and held no early
clock-to-output arcs. Those faults would reach the integrating design, while
the router's models only ask too much hold, so the router writes the models.

Bad views
---------

``handoff-check-bad`` moved pin ``tdo`` by 10 um in the LEF and swapped tdi and
tms in the slow model. The check failed on both (``pin_shapes ... differing
['tdo']`` and ``arcs_slow ... worst difference +0.552 ns at tdi setup_rising
tck fall``), and the target passed.
