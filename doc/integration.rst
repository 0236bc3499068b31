Lemgo-DAQ integration notes
===========================

These notes cover what a package and a board need from Lemgo-DAQ. Pins,
registers and behaviour are defined in the interface description and the
specification, and the pad coordinates and I/O timing are in the data sheet.
Figures come from the sign-off run signoff-2 unless a row names another
source.

Supplies
--------

The core runs from VDD and VSS at 1.2 V, the pad drivers and receivers from
IOVDD and IOVSS at 3.3 V. The data sheet's operating conditions give the
corners at which the chip was timed.

=======  =====  =======  =================================================================
supply   pads   nominal  current at the workload, signoff-2
=======  =====  =======  =================================================================
VDD      5      1.2 V    36.7 mA in the core cells and memories, up to 56.5 mA with the
                         pad cells' share
IOVDD    4      3.3 V    15.6 mA into the board loads, up to 22.8 mA with the pad cells'
                         share
VSS      5      0 V      return of VDD
IOVSS    4      0 V      return of IOVDD
=======  =====  =======  =================================================================

The workload is the one of the Power section of the specification, at the
typical corner. Sign-off gave 119.3 mW for it, 44.0 mW in the core cells and
memories and 75.3 mW in the pad cells. Of the pads' power, 51.5 mW charges the
board loads from IOVDD, almost all of it on the output port, and 23.8 mW is
the pads' internal power, which their Liberty view splits between IOVDD and
VDD and the power report does not separate. The currents above take that
share once on each supply, as its lower and upper bound. The pad figures
depend on the data, since out_d toggles with the samples and out_valid stays
high while blocks follow each other. Static drop at the workload is in the
Status section of the Lemgo-DAQ overview. Peak and transient currents were not analysed.

Power-up and reset
------------------

The specification sets no order between the two supplies, and none was
analysed. The chip has no power-on detector, so rst_n is held low until both
supplies are in range and clk and lane_clk run, and for at least the minimum
of the Resets section of the specification after that. rst_n also resets the
TAP, which gives the condition on TMS and TCK while rst_n rises that the Pins
section of the interface description states. After reset the lanes are
untrained, and the host trains them as below. The SPI port accepts an access
from the first clk cycle after reset, as the Reset behaviour section of the
interface description states.

Clocks
------

=========  ==========  ============  =========================================================
clock      frequency   uncertainty   source and limits
=========  ==========  ============  =========================================================
clk        100 MHz     0.3 ns        host oscillator, 25 MHz in scan shift, forwarded as out_clk
lane_clk   40 MHz      0.75 ns       converters' clock, both edges capture, asynchronous to clk
tck        20 MHz      1.5 ns        tester or host, asynchronous to clk
=========  ==========  ============  =========================================================

The uncertainty is the setup allowance for jitter and margin that the
constraints of mode func reserve, and a source with more jitter eats into
the timing of the data sheet. Hold is closed with 0.05 ns on every clock. The
constraints model clk with an even duty cycle. The two edges of lane_clk share
one delay line tap, so lane_clk keeps the high and low times of the I/O timing
section of the interface description. out_clk is clk forwarded through
the same pad type as the data, so the host clocks the output port with it
and needs no clock of its own.

Training and retraining
-----------------------

The board keeps each lane_d transition within the window of the I/O timing
section of the interface description, and inside it each lane finds its own
sampling tap. The host keeps the converters sending the training pattern,
writes CTRL.TRAIN and waits until STATUS reads TRAINED or TRAIN_ERROR, as the
Training pattern and Retraining sections of the specification describe. The
eye scan alone takes 56 taps of 128 lane clock cycles, 179 µs at 40 MHz, and
the slip search and alignment add a few strobes. STATUS.TRAIN_ERROR flags a
failed training, and LANE_ERROR names the lanes that caused it. A channel
with such a lane stays held and sends no block until the error is cleared, as
the specification's section Slip and alignment describes. A change of MODE
through CTRL.FLUSH needs no training, since each flush aligns the channels of
the new mode, and STATUS then gives the lane errors of the new grouping.

The host retrains after a lane error, after a change of supply, once lane_clk
runs again after a stop, and whenever the junction temperature has moved by
more than the retraining step from its value at the last training (the
Retraining section of the specification, and the data sheet's lane inputs).
The part has no temperature sensor, so the board places one beside it, and the
host estimates the junction temperature from that reading plus the part's
power, about 118 mW at the peak workload, times the thermal resistance between
junction and sensor. The host retrains once its estimate has moved by the step
less the error of the estimate. Each training stops capture for about 0.2 ms
and needs the converters to send the training pattern again, so the board lets
the host switch them to the pattern while it retrains.

Board loads
-----------

out_d, out_valid and out_clk are timed into 10 pF each, and the other outputs
into at most 2 pF, the limit of their pad at the slow corner. Every input is
timed with an sg13g2_buf_4 driving it, a fast edge, and a slower board edge
moves the input timing by an amount that was not analysed. The host samples
out_d on out_clk, so traces of equal delay keep the data sheet's output
window, and any skew between them comes out of it. The SPI and out_ready
inputs are synchronized inside and carry no timing relation to clk.

Outline and bond pads
---------------------

=========================  ==================================================================
item                       value
=========================  ==================================================================
die                        4,140 x 2,284 µm, origin at its lower left corner
sawn chip                  4,264 x 2,408 µm with the seal ring 62 µm outside the die
bond pads                  73, bondpad_70x70, 70 x 70 µm on TopMetal2
pads per edge              south 44, west 11, east 12, north 6
pad pitch                  80 µm on the south edge and 90 µm beside its supply pads,
                           155 µm west, 143 µm east, 531 µm north
orientation                the south edge, with 44 pads, defines the chip's bottom
=========================  ==================================================================

The seal ring keeps 25 µm from the bond pads, as the Floorplan section of the
specification gives. Whether the layout draws an orientation mark was not
checked. The memories sit along the north edge and the lane receivers and
output port along the south edge, so the high-speed signals all leave on the
south side.

Test access
-----------

The TAP runs at up to 20 MHz with the instructions of the Test access section
of the specification, and IDCODE is selected after reset. Scan testing runs
in this order.

====  ==================================================================================
step  action
====  ==================================================================================
1     reset the TAP with TMS high for five TCK cycles, or through rst_n
2     shift the SCAN_MODE code into the instruction register and pass Update-IR, which
      enters test mode with the mode reset of the Resets section of the specification,
      and run TCK for at least six rising edges from the one that enters Update-IR, in
      Run-Test/Idle for example, before the next step
3     hold lane_d low, which the shift constraints assume, and run clk at 25 MHz
4     with scan_en high, shift each chain from scan_in[3:0] to scan_out[3:0], 2,304 or
      2,305 clk cycles per load on signoff-2
5     drop scan_en for one clk cycle to capture, then shift out while the next pattern
      shifts in
6     leave test mode by an Update-IR of another instruction, a TAP reset or rst_n,
      each of which resets the core and lane domains, and after an Update-IR or a TAP
      reset, run TCK as in step 2, counting from the edge that enters Update-IR or
      Test-Logic-Reset, before the first SPI access
====  ==================================================================================

In functional use scan_en and scan_in are held low, as the Pins section of
the interface description states.

Open items
----------

As of signoff-13, the whole sign-off run of release 1.6, these items stand
open in the Status section of the Lemgo-DAQ overview and in the testbench's
list of pending rows, which give each one's figure.

============================  ======================================================================
item                          effect on integration
============================  ======================================================================
clock trunks                  about nine tenths of the trunk wire runs on the top metals at twice
                              the width; 148 of 362 trunk nets keep some wire below them
retraining step               the eye keeps its margin only within the retraining step of the
                              specification's Retraining section, so the host retrains at every
                              step; the chip cannot see the step itself
lane clock duty cycle         the margins hold for high and low times of 12.5 ns each, with no
                              tolerance counted
testbench limits              three surviving mutants and one in control logic, one seed for the
                              reset sweep, the sign-off list near its time budget
netlist simulation limits     the four-state run has no delays
============================  ======================================================================
