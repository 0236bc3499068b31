handoff-8: hand-off views of release 1.6's layout
=================================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran
in a build of their own with the scripts of commit 25de7b2, ``FLOW_DIR`` and
``SIGNOFF_OUT`` set to signoff-13's build and that run's parasitics, while
signoff-13 was still running. The three targets took 2 minutes. The views
are made as in handoff-7, each corner's timing model in a session of its own
with only that corner's Liberty loaded.

Check
-----

All 17 items passed, the arcs of all three models among them::

  PASS pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes
  PASS arcs_slow        258 arc tables compared, worst difference +0.016 ns at out_d[2] rising_edge clk rise late at 10 pF, tolerance 10 ps or 1%; 16 clock arcs not compared
  PASS arcs_typ         258 arc tables compared, worst difference +0.006 ns at out_d[2] rising_edge clk rise late at 10 pF, tolerance 10 ps or 1%; 16 clock arcs not compared
  PASS arcs_fast        258 arc tables compared, worst difference -0.002 ns at scan_in[1] setup_rising lane_clk rise, tolerance 10 ps or 1%; 16 clock arcs not compared
  check_views: passed

====================  ============  ============  ============
figure                slow          typical       fast
====================  ============  ============  ============
arcs off, handoff-7   0             0             0
arcs off, handoff-8   0             0             0
worst, handoff-7      +0.016 ns     +0.006 ns     -0.002 ns
worst, handoff-8      +0.016 ns     +0.006 ns     -0.002 ns
====================  ============  ============  ============

The capture clock buffers of release 1.6 sit inside the lanes and change no
arc at the block's pins that the check compares.

Bad views
---------

The views made wrong on purpose, pin tdo moved 10 µm in the LEF and pins tdi
and tms swapped in the slow model, failed the check on both, as they must::

  FAIL pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes, differing ['tdo']
  FAIL arcs_slow        258 arc tables compared, worst difference +0.347 ns at tdi setup_rising tck fall, tolerance 10 ps or 1%; 16 clock arcs not compared; 8 off: ...
  check_views: 2 failed

Not checked
-----------

The limits of handoff-1 stand: the arcs' dependence on input slew, the
constraints' path exceptions and the shift mode are not compared. The views
were made from the layout of commit 25de7b2, which the later commits leave
unchanged.
