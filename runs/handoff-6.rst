handoff-6: hand-off views of release 1.4
========================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran
on signoff-10's build (commit d644daf, the layout of release 1.4) with that
run's parasitics, while that run's DRC with the kit's extra rules was still
going. The views are made as in handoff-5, each corner's timing model in a
session of its own with only that corner's Liberty loaded. The three targets
took 15, 88 and 165 s together.

Check
-----

All 17 items passed, the arcs of all three models among them::

  PASS pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes
  PASS arcs_slow        258 arc tables compared, worst difference +0.015 ns at out_d[13] rising_edge clk rise late at 10 pF, tolerance 10 ps or 1%; 16 clock arcs not compared
  PASS arcs_typ         258 arc tables compared, worst difference +0.006 ns at out_d[7] rising_edge clk rise late at 10 pF, tolerance 10 ps or 1%; 16 clock arcs not compared
  PASS arcs_fast        258 arc tables compared, worst difference -0.002 ns at tdo falling_edge tck fall early at 2 pF, tolerance 10 ps or 1%; 16 clock arcs not compared
  check_views: passed

====================  ============  ============  ============
figure                slow          typical       fast
====================  ============  ============  ============
arcs off, handoff-5   0             0             0
arcs off, handoff-6   0             0             0
worst, handoff-5      +0.015 ns     +0.006 ns     -0.002 ns
worst, handoff-6      +0.015 ns     +0.006 ns     -0.002 ns
====================  ============  ============  ============

Bad views
---------

The views made wrong on purpose, pin tdo moved 10 µm in the LEF and pins tdi
and tms swapped in the slow model, failed the check on both, as they must::

  FAIL pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes, differing ['tdo']
  FAIL arcs_slow        258 arc tables compared, worst difference -0.460 ns at tms setup_rising tck fall, tolerance 10 ps or 1%; 16 clock arcs not compared; 8 off: ...
  check_views: 2 failed

Not checked
-----------

The limits of handoff-1 stand: the arcs' dependence on input slew, the
constraints' path exceptions and the shift mode are not compared. The views
were made at commit d644daf. The release commit changes no file that the
layout or the views are made from, so they were not made again there.
