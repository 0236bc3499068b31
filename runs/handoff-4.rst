handoff-4: hand-off views of release 1.2
========================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran
on the clean build of signoff-7 (commit 56ead2c) with that run's parasitics,
into a hand-off folder of their own, while that run's DRC was still going.
Each corner's timing model was written in a session of its own with only
that corner's Liberty loaded. The router's timer now writes the models with
the inputs of a gate that carry one signal timed apart, as sign-off's timer
and the check's ``sta`` time them (``time_joint_inputs_apart`` among the tool
steps), and keeps the supply pins as pg_pins and both early and late arcs.

Check
-----

All 17 items passed, the arcs of all three models among them::

  PASS supply_pins      4 supplies in LEF, Liberty and the netlist with supplies
  PASS pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes
  PASS arcs_slow        258 arc tables compared, worst difference +0.016 ns at out_d[2] rising_edge clk rise late at 10 pF, tolerance 10 ps or 1%; 16 clock arcs not compared
  PASS arcs_typ         258 arc tables compared, worst difference +0.006 ns at out_d[3] rising_edge clk rise late at 10 pF, tolerance 10 ps or 1%; 16 clock arcs not compared
  PASS arcs_fast        258 arc tables compared, worst difference -0.002 ns at scan_out[0] rising_edge clk fall early at 2 pF, tolerance 10 ps or 1%; 16 clock arcs not compared
  check_views: passed

====================  ============  ============  ============
figure                slow          typical       fast
====================  ============  ============  ============
arcs off, handoff-3   32            63            64
arcs off, handoff-4   0             0             0
worst, handoff-3      +0.090 ns     +0.057 ns     +0.037 ns
worst, handoff-4      +0.016 ns     +0.006 ns     -0.002 ns
====================  ============  ============  ============

The worst arc of each model is now an output arc within 1% of its delay into
10 pF, where handoff-3's were hold arcs of lane_d.

Bad views
---------

The views made wrong on purpose, pin tdo moved 10 µm in the LEF and pins tdi
and tms swapped in the slow model, failed the check on both, as they must::

  FAIL pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes, differing ['tdo']
  FAIL arcs_slow        258 arc tables compared, worst difference -0.342 ns at tms setup_rising tck fall, tolerance 10 ps or 1%; 16 clock arcs not compared; 8 off: ...
  check_views: 2 failed

Not checked
-----------

The limits of handoff-1 stand: the arcs' dependence on input slew, the
constraints' path exceptions and the shift mode are not compared. With the
joint inputs timed apart the lane_d hold arcs lie up to 9 ps under the
netlist's timing on release 1.1's layout, within the tolerance but on the
optimistic side, and the router no longer writes its ``behind_joint_inputs``
attribute on out_clk.
