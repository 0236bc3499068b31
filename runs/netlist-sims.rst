netlist-sims: TAP, scan shift and four-state simulations of the final netlist
==============================================================================

Design review finding R7 asks for the TAP and a four-state simulation after
reset on the netlist, not only on the RTL. All runs below take the netlist
written from the final layout database of signoff-2 (``6_final.odb`` of that
run's flow), with FLOW_DIR, SIM_DB and SIGNOFF_OUT pointing at that run and
NSIM_DIR at a build folder of its own. A later layout needs only those
variables. No target names the layout as a prerequisite, so a run never sets
the flow off to rebuild it.

Release 1.3
-----------

Release 1.3 keeps release 1.2's layout. The netlist simulations ran again on
signoff-9's layout, copied into a clean build of commit dda06a6 beside the
sign-off run's parasitics, with ``make own-after-signoff``: all 24 netlist
targets passed, the bad inputs failing their benches as they must, in 956 s
at a load near 4. Three records of this release take up the limits listed
below. sdf-1 names the 410 SDF entries that were left unapplied (355 wires to
antenna diodes and 55 zero-delay wires to bond pads), and the TAP and scan
shift benches with the kit's models now keep those cells and apply every
entry. xprop-2 runs the reset-tie probe with traffic on a list of 573 ties,
and proofs-1 proves the 44 TAP probe ties that pass the TAP bench equal to
the untied netlist at every pin from reset.

Four-state run with traffic
---------------------------

The first four-state bench only held the chip idle after reset, so a register
that matters during an SPI access, training or traffic could come out of reset
unknown unseen. The bench (``make xprop-sim``) now powers up with every
register unknown, holds rst_n low for the specification's minimum of 100 ns,
checks the interface description's Reset behaviour and idles for 2,000 clk
cycles as before. It then reads ID and STATUS, writes MODE for four lanes per
channel and 24-bit samples, loads the timestamp and starts CTRL.TRAIN. The
sixteen converters send the training pattern from power-up. The cells have no
delay, so every tap of each delay line passes and each lane takes the centre
of the whole range. Once STATUS.TRAINED reads 1 the converters switch to
random data at the next frame. The bench reads ACTIVE, LANE_ERROR and two
LANE_TAP registers, takes eight blocks with out_ready high and checks each for
the sync code, header fields and CRC-32/BZIP2. During traffic it reads TS0 and
LOST and shifts the IDCODE out over TDO.

From the third clk edge after release the bench samples every pin 1 ns after
each clk edge. out_valid, out_clk, spi_miso and tdo must stay known
throughout. out_d must be known whenever out_valid is high. While out_valid
is low it carries no word (interface description, Pins), so an unknown value
there is only counted, as is scan_out.

``make xprop-tck-sim`` runs the same bench with TCK running from power-up and
TMS high while rst_n rises, which the interface description allows.

Lane domain clock in the TAP bench
----------------------------------

The TAP bench (``make tap-sim``) now checks that test mode moves the lane
domain onto clk. Over 52 clk cycles with lane_clk stopped it counts the
changes of the word strobe counter in ``lane_ctrl`` and of the rising and
falling capture registers of lanes 0 and 15, while lane_d changes every four
clk cycles. In functional use nothing may change, and with lane_clk running
the counter must follow lane_clk. In test mode the counter must step on every
clk cycle and each capture register must follow lane_d.

Release 1.2 after the ECO
-------------------------

The netlist simulations ran again on the final layout of signoff-9 (commit
ca8acc1) with that run's parasitics, from a copy of its flow folder, once the
run's DRC had ended. Every bench passed and every bad input failed its bench
as it must, 23 targets in all, with the benches and windows of the section
below.

======================  ================  =====================================
target                  models, delays    result
======================  ================  =====================================
scan-shift              Liberty, none     pass, 4 chains
tap-sim                 Liberty, none     pass, 37 checks
xprop-sim               Liberty, none     pass, 60,541 samples, 8 blocks
xprop-sim-kit           kit, none         pass, 60,541 samples, 8 blocks
tap-sim-kit-slow        kit, slow SDF     pass, 332 checks in 7 windows, 0 out
scan-shift-kit-fast     kit, fast SDF     pass, 3 checks in 3 windows
======================  ================  =====================================

::

  sdf_untimed: 2278 timing checks of 134 instances left out
  kit_sim: 332 timing checks fired, 332 inside 7 held windows, 0 outside

The simulator left 410 entries of each SDF of this layout unapplied, 14
more than on signoff-7's. sdf-1 identifies them as 355 wires to antenna
diodes and 55 zero-delay wires to bond pads, cells that the netlist left
out. The TAP and scan shift tests' netlists for a run with SDF now keep both
cells, and both tests apply every entry at both corners, the scan shift test
since commit c617f4e. Each run with SDF now fails on any unapplied entry, and
kit-unapplied-bad shows it failing.

Release 1.2's layout
--------------------

The netlist simulations ran again on the final layout of signoff-7 (commit
56ead2c) with that run's parasitics, into a folder of their own, while its
DRC was still going. The TAP and scan shift benches with the kit's models now
read an SDF in which the first stage of each synchronizer that the sign-off
configuration's crossing list names carries no timing check. In mode func that
is 134 registers of crossing entries 1, 3, 4 and 7, and 2,278 checks.

======================  ================  =====================================  ======
target                  models, delays    result                                 time
======================  ================  =====================================  ======
scan-shift              Liberty, none     pass, 4 chains                         4 s
tap-sim                 Liberty, none     pass, 37 checks                        5 s
xprop-sim               Liberty, none     pass, 60,541 samples, 8 blocks         12 s
xprop-tck-sim           Liberty, none     pass, 60,541 samples, 8 blocks         13 s
xprop-sim-kit           kit, none         pass, 60,541 samples, 8 blocks         46 s
tap-sim-kit-none        kit, none         pass, 0 timing checks                  3 s
tap-sim-kit-slow        kit, slow SDF     pass, 392 checks in 7 windows, 0 out   17 s
tap-sim-kit-fast        kit, fast SDF     pass, 0 timing checks                  13 s
scan-shift-kit-none     kit, none         pass, 0 timing checks                  47 s
scan-shift-kit-slow     kit, slow SDF     pass, 0 timing checks                  51 s
scan-shift-kit-fast     kit, fast SDF     pass, 4 checks in 3 windows            38 s
======================  ================  =====================================  ======

::

  sdf_untimed: 2278 timing checks of 134 instances left out
  tap_sim: PASS, 37 checks in 50.6 us
  kit_sim: 392 timing checks fired, 392 inside 7 held windows, 0 outside
  xprop_sim: PASS, 4 control outputs known in 60541 samples, 8 blocks with good CRC

Every bad input failed its bench as it must (tap-sim-bad,
tap-lane-clock-bad, scan-shift-cut, tap-sim-kit-bad, scan-shift-kit-cut,
kit-violations-bad, kit-sync-bad and sync-names-bad at commit 56ead2c). The
new kit-sync-bad moves the hold fault to the synchronizer's second stage,
``u_spi_regs.u_pin_sync.stage2_q[1]``, which keeps its checks, and the run
then fires checks outside the held windows. sync-names-bad names a register
that does not exist in a crossing entry, and the script that lists the first
stages stops on it.

The four bad inputs of the four-state benches (xprop-sim-bad,
xprop-traffic-bad, xprop-tck-sim-bad, xprop-sim-kit-bad) could not be built
at commit 56ead2c. Placement now holds the reset trees' nets from repair, and
the router's database refused to take ``RESET_B`` of
``u_packetizer.word_q[0]`` off such a net (ODB-0372). Commit bfce772 frees the
net before the tie, and on the same layout all four then failed their
benches with the first failing lines that the bad input table under Results
gives.

The slow SDF leaves 396 entries unapplied, with or without the first stages'
checks, against 66 on signoff-2. They were not identified. With the first
stages' checks kept, the TAP bench fired 403 checks and passed its own
checks; which of them lay outside the held windows was not counted.

Kit cell models and layout delays
---------------------------------

The TAP and scan shift benches also run with the kit's Verilog cell models in
place of the Liberty functions, once without delay and once at each of the
slow and fast corners with the layout's delays. The four-state bench runs
with the kit's models without delay (``make xprop-sim-kit``). ``scripts/write_sdf.tcl``
writes each corner's SDF from the layout with that corner's Liberty and the
sign-off parasitics of the run, and the bench annotates it. The TAP and
scan shift benches keep the stand-in that drives the memories' read data to 0.

With delays, the TAP bench's early sample of the domain resets moves from
0.1 ns to 3.9 ns after the TCK edge. At the slow corner the mode reset reaches
both synchronizers between 2.0 and 3.0 ns after the edge, and the next clk
edge at the pin comes 4 ns after it, so the sample still shows only the
asynchronous path.

The kit's models check setup, hold, recovery and width at every register. A
check that fires sets the register unknown, and any check that fires outside
a window in which the bench holds the domains in reset fails the run. The
windows are rst_n low, and in the TAP bench each test mode change from the
TCK cycle before the hold to the second cycle after the change. The checks
that fired all lie inside them, at the first lane_clk edges while rst_n is
low, where registers still hold unknown values, and during the exit from test
mode, where clk_mux switches behind held domains.

Results
-------

::

  xprop_sim: STATUS 0001 at 230.2 us: out_valid 0 out_clk 0 spi_miso 0 tdo 0
  xprop_sim: LANE_TAP 0 reads 461b
  xprop_sim: TAP read IDCODE 14c44001 at 268.9 us
  xprop_sim: 8 blocks in 72.6 us after training: out_valid 1 out_clk 0 spi_miso 0 tdo 0
  xprop_sim: data: out_d unknown with out_valid low in 0, scan_out unknown in 53300 of 60541 samples
  xprop_sim: scan_out 1101 at the end, known from 266.6 us
  xprop_sim: PASS, 4 control outputs known in 60541 samples, 8 blocks with good CRC
  tap_sim: ok lane_clock_test_mode: lane_clk stopped: strobe counter 52, capture 12 12 12 12 for 52 clk cycles and 12 lane_d changes
  tap_sim: PASS, 37 checks in 50.6 us
  kit_sim: 315 timing checks fired, 315 inside 7 held windows, 0 outside
  scan_shift: PASS, 4 chains shift their patterns

======================  ================  =====================================  ======
target                  models, delays    result                                 time
======================  ================  =====================================  ======
tap-sim                 Liberty, none     pass, 37 checks                        4 s
xprop-sim               Liberty, none     pass, 60,541 samples, 8 blocks         12 s
xprop-tck-sim           Liberty, none     pass, 60,541 samples, 8 blocks         9 s
tap-sim-kit-none        kit, none         pass, 0 timing checks                  3 s
tap-sim-kit-slow        kit, slow SDF     pass, 315 checks in 7 windows          8 s
tap-sim-kit-fast        kit, fast SDF     pass, 158 checks in 7 windows          5 s
scan-shift-kit-none     kit, none         pass, 0 timing checks                  31 s
scan-shift-kit-slow     kit, slow SDF     pass, 186 checks in 1 window           25 s
scan-shift-kit-fast     kit, fast SDF     pass, 0 timing checks                  26 s
xprop-sim-kit           kit, none         pass, 60,541 samples, 8 blocks         40 s
======================  ================  =====================================  ======

Times are wall times on four threads, including the netlist and the SDF.

Each new check was also run on a bad input, and each -bad target passes only
if its bench then fails for that reason.

======================  ====================================  ================================================
target                  bad input                             first failing line
======================  ====================================  ================================================
tap-lane-clock-bad      ``u_lane_clock_mux.u_cell`` S tied    ``lane_clock_test_mode: lane_clk stopped:
                        low (lane domain kept on lane_clk)    strobe counter 0, capture 0 0 0 0``
xprop-traffic-bad       ``u_dp_ctrl.trained_q`` RESET_B       ``spi_miso unknown in 20 of 60541 samples,
                        high (STATUS.TRAINED not reset)       first at 25096.0 ns in configuration``
xprop-sim-bad           ``u_packetizer.word_q[0]`` RESET_B    ``out_valid unknown in 74414 of 74420 samples,
                        high                                  first at 156.0 ns in idle``
xprop-tck-sim-bad       the same, TCK running                 the same
xprop-sim-kit-bad       as xprop-traffic-bad, kit models      as xprop-traffic-bad
tap-sim-kit-bad         ``u_jtag_tap.idcode_shift_q[31]`` D   ``idcode_after_reset: read 94c44001``
                        high, slow SDF
scan-shift-kit-cut      chain 2 cut in its middle, slow SDF   ``chain 2 does not shift its pattern``
kit-violations-bad      slow TAP run with no held window      ``315 timing checks fired, 0 inside 0 held
                                                              windows``
======================  ====================================  ================================================

Icarus probe
------------

Icarus is said to lose bits behind a clock tree with the kit's models until Q
has a delay. The scan shift bench was run by hand in Icarus 13 on the same
netlist, with the bench's queue of arrays and the chain lengths rewritten for
it. Without specify blocks all four chains shifted their patterns. With
specify blocks at their zero delays, chain 0 lost 47 of 97 bits and chain 1
42 of 96, while chains 2 and 3 shifted clean. The claim therefore holds for
Icarus with the kit's specify paths and no SDF. The same netlist with the same
models shifts clean in the project's simulator both with and without specify
blocks. A run in Icarus with the slow SDF had not finished when this record
was written, and Icarus asks for its interconnect option to take the SDF's
wires.

Not checked
-----------

The four-state bench runs without delay. Its lanes
train on ideal delay lines, so it shows that the control outputs stay known
through training and traffic, not that training picks a good tap. It runs one
mode, four lanes per channel with 24-bit samples, and no flush, channel reset
or stall. The probe of 424 reset ties near the control outputs was run on the
idle bench only. scan_out[0] stays unknown until bank 4 is first read, since
chain 0 ends on a read capture register that takes the memory's unknown read
data.

On signoff-2's netlist, 66 entries of each SDF were not applied. Fifty-five are zero-delay wires to
the bond pads, which the netlist leaves out, and eight are the memories, whose
stand-in has no timing. The other three were not identified. The SDF leaves
the wires from the 31 input pins to their pads without parasitics. Timing
checks inside the held windows are accepted without being gone through one by
one. The early sample of 3.9 ns rests on the clk edges falling 4 ns after the
TCK edges at the pins, and on the measured 2 to 3 ns of the slow corner, not
on a timing report.

The scan runs read the chain list from FLOW_DIR's ``reports/scan_chains.txt``.
In the signoff-2 flow folder that file was rewritten after the run by a new
scan stage of the flow. Its chain lengths, 2,305, 2,305, 2,304 and 2,304, and
its falling-edge head match the earlier run, but the register that the cut
test picks may differ from the one the final layout's list would give. The
44 TAP probe ties that passed the TAP bench were not rerun on the new lane
clock check or with delays.

Release netlist
---------------

Every target above ran again in ``make signoff`` of signoff-5, the clean
build of the release commit b38cd40, on its final database and parasitics.
All 21 passed.

On signoff-4 the kit-model scan shift at the fast corner's SDF had fired two
setup checks outside the bench's only window, the power-on reset. A trace of
that netlist showed them at ``phase_q[1]`` of lanes 14 and 15, 69 and 130 ps
before a lane_clk edge at 1,438.3 ns, while the TAP entered test mode.
RESET_B of both registers had fallen at 1,437.8 ns, so each register was held
in reset as its D input fell behind the reset of its fan-in. The scan shift
bench now opens a window while both synchronized resets hold their domains,
read from the synchronizers' outputs as in the TAP bench. Beside the rst_n
window it printed two more on signoff-5, from 1.0 to 412.5 ns and from 1,436.0 to 1,636.0 ns,
the second four TCK cycles long as the specification's mode reset sequence
gives. The same run with no window failed, as it must::

  kit_sim: 2 timing checks fired, 0 inside 0 held windows, 2 outside

=====================  ================  ======================================
target                 models, delays    result on signoff-5
=====================  ================  ======================================
tap-sim-kit-slow       kit, slow SDF     pass, 225 checks in 7 windows
tap-sim-kit-fast       kit, fast SDF     pass, 17 checks in 7 windows
scan-shift-kit-slow    kit, slow SDF     pass, 4 checks in 3 windows
scan-shift-kit-fast    kit, fast SDF     pass, 2 checks in 3 windows
tap-sim-kit-none,      kit, none         pass, no check fired
scan-shift-kit-none
=====================  ================  ======================================

Of each SDF of signoff-5, 392 entries are not applied. They are the 55
zero-delay wires to the bond pads and the 337 wires to antenna diodes, all of
which end on cells that the simulation netlist leaves out. The memories'
entries find no path in the stand-in and are not in that count.

Release 1.1 netlist
-------------------

Every target ran again in ``make signoff`` of signoff-6, the clean build of
release 1.1 (a15d23c). 20 of 21 passed. tap-sim-kit-slow failed with
``kit_sim: 150 timing checks fired, 142 inside 7 held windows, 8 outside``.
The 8 are hold checks at ``u_spi_regs.u_pin_sync.stage1_q[1]``, the first
stage of the SPI pin synchronizer, whose input the bench drives with no
relation to clk. The check does not set synchronizer first stages apart, so
the miss stays listed (own:kit_sim_sync).

=====================  ================  ======================================
target                 models, delays    result on signoff-6
=====================  ================  ======================================
tap-sim-kit-slow       kit, slow SDF     FAIL, 142 checks in 7 windows, 8 out
tap-sim-kit-fast       kit, fast SDF     pass, 2 checks in 7 windows
scan-shift-kit-slow    kit, slow SDF     pass, 0 checks in 3 windows
scan-shift-kit-fast    kit, fast SDF     pass, 3 checks in 3 windows
tap-sim-kit-none,      kit, none         pass, no check fired
scan-shift-kit-none
=====================  ================  ======================================
