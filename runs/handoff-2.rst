handoff-2: hand-off views of the release
========================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran
on the clean build of signoff-5 (b38cd40) with that run's parasitics. Each
corner's timing model was written in a session of its own with only that
corner's Liberty loaded.

Check
-----

The 14 port, supply pin, constraint port, outline, obstruction and pin shape
items passed. The arcs of all three models fail the tolerance of 10 ps or 1%.

::

  PASS pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes
  FAIL arcs_slow        258 arc tables compared, worst difference +0.092 ns at lane_d[8] hold_falling lane_clk fall, ...; 50 off
  FAIL arcs_typ         258 arc tables compared, worst difference +0.058 ns at lane_d[10] hold_falling lane_clk fall, ...; 66 off
  FAIL arcs_fast        258 arc tables compared, worst difference +0.037 ns at lane_d[9] hold_falling lane_clk fall, ...; 66 off

====================  ============  ============  ============
arcs off              slow          typical       fast
====================  ============  ============  ============
lane_d hold           48            64            64
tms hold              2             2             2
setup, any port       0             0             0
model against sta     later         later         later
====================  ============  ============  ============

Every miss is a hold arc whose model value lies above the reference's, so
the models ask for more hold than the netlist needs. The section on signoff-4
in handoff-1 names lane_d alone. The tms arcs were in that run's list too.

Cause
-----

The models are written by the router's timer, and the reference is ``sta``.
With the same netlist, Liberty, SPEF and constraints loaded in both, the two
agree on every cell and wire delay of a lane path and of the tms path but at
cells where the timer of the router adds a term for inputs that switch
together. That term lengthens the late delay
and shortens the early one. On the first level of the tap multiplexer it is
+18 ps late and -19 ps early at the slow corner (``sg13g2_mux2_1``, A1 to X
falling), on each of six levels. On the tms hold path it is -28 ps at an
``sg13g2_a22oi_1``, whose B inputs both follow tms. The timer that sign-off runs has no
such term. On signoff-5's database and slow parasitics it gave both cells the
delays of ``sta`` to 0.6 ps, and none of ``sta``'s delay calculators
reproduced the router's values. On the lanes' setup arcs the same term adds 67 ps to about
29 ns, within 1%, so only hold fails.

The models are therefore pessimistic against sign-off by at most 92 ps, on
hold arcs of -0.9 to -7.6 ns that no board meets. They stay as written, and
the miss stays listed.

Bad views
---------

``handoff-check-bad`` moved pin ``tdo`` by 10 um in the LEF and swapped tdi and
tms in the slow model. The check failed on both, and the target passed in
58 s::

  FAIL pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes, differing ['tdo']
  FAIL arcs_slow        258 arc tables compared, worst difference +1.144 ns at tdi setup_rising tck rise, ...; 56 off

Not checked
-----------

The limits of handoff-1 stand. Slew dependence, path exceptions and the
shift mode are not in the comparison, and the GDS is compared by its pin
shapes and outline only.
