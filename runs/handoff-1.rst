handoff-1
=========

The hand-off views were built for the first time, from the flow database and
GDS of the clean build that signoff-2 judged, and from signoff-2's
parasitics. ``make handoff`` took 17 s and ``make handoff-check`` 72 s, with
``FLOW_DIR=build/flow`` and ``SIGNOFF_OUT=build/signoff/full``, the flow and
sign-off folders of the clean clone that signoff-2 ran in. Both targets ran
from a makefile that includes ``tools/handoff.mk`` with the project
Makefile's shell settings, because the include line is not yet in the
Makefile.

Views
-----

==================================  =============  ===========================================
view                                size           source
==================================  =============  ===========================================
``lemgo_daq.gds``                   214,424,524    the flow's final GDS, copied
``lemgo_daq.lef``                   16,490         abstract, 59 pins, 7 layers obstructed
``lemgo_daq.v``                     8,132,266      netlist without supplies
``lemgo_daq.pg.v``                  20,532,108     netlist with supplies, physical cells kept
``lemgo_daq_slow_1p08V_125C.lib``   179,479        timing model, functional mode
``lemgo_daq_typ_1p20V_25C.lib``     175,390        timing model, functional mode
``lemgo_daq_fast_1p32V_m40C.lib``   176,655        timing model, functional mode
``spef/lemgo_daq_*.spef``           67,437,541     signoff-2's parasitics, one for each corner
``lemgo_daq_func.sdc``, ``_shift``  10,480, 4,193  the constraints of each mode, copied
==================================  =============  ===========================================

Each timing model was written in its own session with only that corner's
Liberty loaded. The model's constraints are the functional ones without the
board's driving cell, the loads and the derates. A probe with the derates left
in showed that the model writer applies them to setup and hold arcs but not
to clock-to-output arcs (tdi setup 1.846 ns derated, tdo 4.22 ns underated
against 4.43 ns derated), so the models hold times without derates and the
integrating design applies its own.

Check
-----

The check compares port lists across the LEF, both netlists, the three
models, the three SPEF files and both modes' constraints. It compares the
LEF outline and pin shapes with the GDS and its seal ring. It also compares
every setup, hold, clock-to-output and forwarded-clock arc of each model
with a timing session of the netlist and SPEF in ``sta``, at zero input slew
and at the constraints' loads, within 10 ps or 1%.

::

  PASS ports            netlist: 55 against 55 LEF pins
  PASS sdc_ports        shift: 44 port patterns name 54 ports, not named ['lane_clk']
  PASS outline          LEF 4140 x 2284 um, GDS lemgo_daq spans (-62, -62) to (4202, 2346), ...
  PASS pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes
  FAIL arcs_slow        258 arc tables compared, worst difference +0.124 ns at lane_d[13] setup_rising lane_clk fall, ...; 17 off
  FAIL arcs_typ         258 arc tables compared, worst difference +0.078 ns at lane_d[4] setup_rising lane_clk fall, ...; 26 off
  FAIL arcs_fast        258 arc tables compared, worst difference +0.048 ns at lane_d[1] setup_rising lane_clk fall, ...; 26 off
  check_views: 3 failed

All 11 port, outline, obstruction and pin items passed. The arcs that fail are
all on ``lane_d``. Without them the worst difference is 18 ps slow, 11 ps
typical and 7 ps fast, all on the forwarded clock at 10 pF. On a lane path
both timers agree to 10 ps along the delay line. They part at the six levels
of ``sg13g2_mux2_1`` in the tap multiplexer, where the router's timer gives
each level 10 to 20 ps more at the slow corner. The models are therefore
pessimistic on the lanes by 67 to 124 ps slow, for setup and hold alike. This
stays a miss. Which timer is right is not settled.

``handoff-check-bad`` moves pin ``tdo`` by 10 µm in the LEF and swaps ``tdi``
and ``tms`` in the slow model. The check must then fail on the pin shapes of
``tdo`` and on the setup arcs of ``tdi`` or ``tms``. It did, and the target
passed in 67 s::

  FAIL pin_shapes       73 shapes of 59 LEF pins against the GDS's labelled pin shapes, differing ['tdo']
  FAIL arcs_slow        258 arc tables compared, worst difference -0.563 ns at tms setup_rising tck rise, ...; 25 off

Limits and what was not checked
-------------------------------

================================  ===========================================================
item                              state
================================  ===========================================================
lane arcs of every model          fail, 67 to 124 ps slow, between two timers
clock arcs                        16 a model (pulse width, period, clock tree paths), not compared
slew dependence of the arcs       not compared, only the first slew index
path exceptions                   not in the models: the writer leaves out -through and -to,
                                  and the models hold the raw relations of the ports
                                  (``spi_mosi`` setup -0.77 ns, not the 10 ns bound; the
                                  lanes' three-cycle multicycle)
hold arcs of the asynchronous     absent (false path), as the constraints ask
ports
shift mode                        no model
GDS                               only labelled pin shapes on the LEF's pin layers and the
                                  outline, no other geometry
SPEF                              signoff-2's files, copied, not extracted again
================================  ===========================================================

Views of signoff-4
------------------

``make handoff`` and ``make handoff-check`` ran again on the final database
of signoff-4 (7969021). Ports, supply pins, outline, obstructions and the 73
pin shapes pass. The arcs again miss the tolerance of 10 ps or 1% on lane_d
alone, by up to +0.092 ns at the slow corner (lane_d[8], hold at the falling
lane_clk edge), +0.058 ns at the typical and +0.037 ns at the fast corner.
``handoff-check-bad`` was not run on these views.
