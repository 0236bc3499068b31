Lemgo-DAQ specification
=======================

Lemgo-DAQ captures sixteen DDR converter lanes, buffers the samples per
channel in eight single-port SRAMs and streams them to a host FPGA as
1,044-byte blocks on a 16-bit source-synchronous port. The chip is built in
IHP SG13G2 with the kit's standard cells, its RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM and its I/O cells. It is implemented flat as one sign-off level,
``lemgo_daq``, with the pad ring in its netlist. This document is the plan of
record. The register and port behaviour that verification needs is in the
interface description, which this document does not repeat.

Data flow
---------

Each of the sixteen lane receivers delays its DDR data pin through a tapped
delay line, captures it on both edges of the lane clock, deserializes it into
16-bit words and writes one word per word strobe into a four-word lane FIFO.
A single word strobe, one lane clock cycle in eight, is shared by all lanes, so
the lanes of a channel always deliver words of the same converter frame.

The channel assembler reads the lane FIFOs in the core clock domain, reorders
the bytes of a channel's lanes into the channel's sample stream, packs them
into 64-bit words and marks each block with a tag word. The buffer manager
admits each word into the channel's ring in one of eight SRAM banks, or drops
it when the ring is full. The packetizer serves the channels that hold a
complete block in round-robin order, builds the block header from the tag
word, appends a CRC-32 and sends the block through the output port.

A lane carries 80 Mb/s (40 MHz DDR), so each lane delivers one word every
200 ns, which is 20 core cycles. The sixteen lanes together deliver 160 MB/s.
The output port carries 1,024 payload bytes per 522 core cycles, 196 MB/s.

Units
-----

============  =================  ==========================================================
module        clock              function
============  =================  ==========================================================
pad_ring      none               I/O cells and supply pads
lane_rx       lane, core         delay line, DDR capture, deserializer, bit slip, eye scan,
                                 lane FIFO (x16)
delay_line    none               lead-in, ``LANE_TAPS`` tap cells and a balanced tap
                                 multiplexer
lane_fifo     lane to core       four 16-bit words, Gray pointers through two-stage
                                 synchronizers
lane_ctrl     lane               word strobe, training sequence, channel alignment, FIFO
                                 write release
chan_asm      core               channel service, byte reorder, 64-bit packing, tag words
ts_counter    core               48-bit timestamp, loadable
buf_mgr       core               ring pointers, overflow decision, lost-block counters,
                                 bank arbitration
sram_bank     core               SRAM macro with its request staging and read capture
                                 registers (x8)
packetizer    core               block selection, header, payload, CRC-32, read-ahead
out_port      core               output registers, forwarded clock, ready synchronizer
spi_regs      core               SPI mode 0 target oversampled by the core clock, registers
dp_ctrl       core               flush, channel reset and training sequences
jtag_tap      tck                IEEE 1149.1 controller, IDCODE, BYPASS, SCAN_MODE
clk_gate      any                clock gate wrapper (sg13g2_slgcp_1)
clk_mux       any                clock multiplexer wrapper (sg13g2_mux2_1)
sync_2ff      any                two-stage synchronizer wrapper
rst_sync      any                reset synchronizer with test bypass
============  =================  ==========================================================

``lane_ctrl`` and ``dp_ctrl`` are not in the architecture plan's unit list.
The plan puts the shared word strobe in the lane domain and the flush and
channel resets under register control without naming an owner, and these two
units hold that logic so that ``lane_rx`` and ``spi_regs`` stay single-purpose.
The pad ring holds the I/O cells and supply pads only. Corner and I/O filler
cells carry no signal and are inserted by the floorplan script from the
ring's geometry.

Clocks
------

=========  ================  ============================  ==================================
clock      source            period                        use
=========  ================  ============================  ==================================
clk        pad ``clk``       10 ns (func), 40 ns (shift)   core, all scan shifting
lane_clk   pad ``lane_clk``  25 ns, both edges             lane capture, FIFO write side
tck        pad ``tck``       50 ns                         TAP
out_clk    port ``out_clk``  10 ns, generated from clk     forwarded clock of the output port
=========  ================  ============================  ==================================

The lane clock reaches the lane domain through ``clk_mux``, which selects clk
while the TAP holds test mode. lane_clk and tck are asynchronous to clk. Every
crossing uses a two-stage synchronizer, a Gray-coded FIFO pointer or a signal
that is static while it is read, as listed under Crossings.

Clock plan
~~~~~~~~~~

Each clock enters at its pad and reaches its registers through a tree of
buffers and inverters. The tree builder places and sizes them from where the
sinks lie, with at most eight loads on any net, as the kit's fanout limit
asks. A trunk is any clock net that feeds only further clock cells, from the
net of the clock pad down to the nets into the last level of buffers. The leaf
nets, from the last level to the registers, run on Metal2 to Metal5.

==========  ============  ==========================  ================================================
clock       pad           root buffer                 reach of the upper levels
==========  ============  ==========================  ================================================
clk         west edge     inside the core ring        both SRAM rows and the memory spine, the core
                          beside the pad              logic, the clock gates of the channel and lane
                                                      logic, the output registers along the south
                                                      edge, the out_clk multiplexer and ``clk_mux``
lane_clk    south edge    inside the core ring        through ``clk_mux`` to the sixteen lane columns
                          beside the pad              along the south edge and their training gates
tck         east edge     inside the core ring        the TAP and its synchronizers
                          beside the pad
==========  ============  ==========================  ================================================

The tree builder drives all fifth-level buffers of clk from one buffer over
about 4 mm of trunk, a load that takes its output past the clock slew limit.
The ECO stage places a copy of that buffer beside it on the same input net,
which takes the two western loads and the diodes beside them, and doubles
the drive of the buffer ahead of both. Each half then stays within the limit
and the tree keeps its number of levels. A tree cell with one load cannot be
split, and the ECO stage gives it the next larger drives until its output
meets the limit. The lane clock's last inverter ahead of ``clk_mux`` stands
about 660 µm from it and so becomes an inv_4.

Each lane's rising-edge capture register takes its clock from a leaf of the
lane tree that differs from lane to lane, while the falling-edge registers
share a branch that arrives alike in every lane. The ECO stage measures each
lane's skew between its falling and its rising capture register at the slow
corner, and where it passes the least skew of all lanes by more than half a
buffer, puts buf_2 cells in series at the rising register's clock pin, up to
four, until it no longer does. This keeps the sampling points of the two
registers as close as the best lane's (section Retraining).

Trunks as drawn
~~~~~~~~~~~~~~~

The flow can draw the trunks itself once the tree is built and repaired,
before any signal net is routed, and their cells then keep their places.
Drawn, they pass the project's trunk check wherever the drawing finds room,
but sign-off's antenna check counts the stacks of all of a trunk's pins
against each small load's gate and fails 209 loads of 63 trunks (clock-2).
Release 1.2 therefore leaves every trunk to the router, which keeps them on
the top metals at twice the width as far as it finds room, and the drawing
stays in the flow, switched off, until it allows for that count. The router's
rule gives twice the width at the layers' own spacing, since twice the
spacing to the supply straps left room for one wide wire between two
TopMetal1 straps (closure-3). This section gives the trunks as drawn.

Each drawn trunk has one spine and one branch for each pin.

=================  ===========  ============  ===========================================
segment            layer        width         spacing to other trunks and signal nets
=================  ===========  ============  ===========================================
upright spine      TopMetal1    3.28 µm       3.28 µm
level branch       TopMetal2    4.00 µm       4.00 µm
level spine        TopMetal2    4.00 µm       4.00 µm
upright branch     TopMetal1    3.28 µm       3.28 µm
=================  ===========  ============  ===========================================

The widths and spacings are twice the layers' minimum. To the supply straps,
which carry no signal, a trunk keeps the layer's minimum spacing, and on
TopMetal2 5 µm from any supply line wider than 5 µm, such as the core ring's,
whatever the length of the run. TopMetal1 carries a supply strap every 18.9 µm
over the cells and TopMetal2 one every 37.8 µm, so a trunk takes a level spine
on TopMetal2 where it finds room and an upright spine on TopMetal1 otherwise.

A trunk drops to a cell pin as a via stack. From the pin it climbs in steps
of 0.48 µm on Metal2, Metal3 and Metal4, rises on Metal4 to its landing, steps
on Metal5 to a TopMetal1 track and goes up through TopVia1 and, for a branch
on TopMetal2, TopVia2. No piece of a trunk below TopMetal1 is longer than
9.5 µm, and these pieces keep the layers' own width. The trunk check takes
every wire of a trunk over 10 µm and asks it to lie on TopMetal1 or TopMetal2
at twice the minimum width, so the stack's pieces count as the climb to the
trunk and every other wire counts in full. Each trunk's current, the C·V·f of
its extracted capacitance and pin loads at 1.2 V and its clock's frequency,
stays under half the technology LEF's DC current density of its narrowest
wire or single cut (Power section). A load's TopMetal1 branch joins only its gate until TopMetal2 is made,
so it is held to 60% of the area that the kit's cumulative antenna ratio of
200 allows for that gate, and an upright spine touches no load on TopMetal1
unless its driver's stack stands on it too.

The net from a clock pad to its root buffer crosses the ring channel and the
core ring. The drawing can place it, on TopMetal2 over the ring's TopMetal1
lines from the clk pad on the west edge and the tck pad on the east edge, and
on TopMetal1 under the ring's TopMetal2 lines from the lane_clk pad on the
south edge. The pad's output carries no diffusion area in the kit's LEF,
though, so the antenna check counts the whole drawn crossing against the root
buffer's gate, 260 against the ratio of 200 at the clk pad (clock-2). These three nets
are therefore left to the router, which crosses on the top metals where it
can and gives the root buffer a diode.

The nets from the clk tree into the out_clk multiplexer are trunks like any
other. The forwarded clock leaves the multiplexer on a clock net to a delay
cell and a buffer at the out_clk pad's pin, which drives the pad, so that the
pad's input load leaves the multiplexer's slew alone.

A trunk for which the tracks between the straps and the trunks already drawn
leave no room is routed by the router on the top metals as far as it can,
and the trunk check of the layout counts it as it stands.

The tree builder holds each clock's skew to 0.15 ns. The output registers and
the out_clk multiplexer must see arrivals within 0.3 ns of each other. The
lane clock's latency at the capture registers at the fast corner sizes the
lead-in (Delay line section), so it must not grow by more than the 0.2 ns
that the lead-in leaves. In test mode ``clk_mux`` hands the lane tree to clk,
so the lane registers then see clk's pad and the lane tree in series, and the
paths between the two domains are timed in mode shift.

Clock slew
~~~~~~~~~~

The clock pin of every register, latch, clock gate and SRAM has a slew of at
most 250 ps at both corners and in both modes, and so has every input of the
tree's buffers, inverters, multiplexers and gates. At the typical corner the
registers' clock pins stay under 150 ps, which sign-off's clock check asks. The constraints of each mode
carry this as a max transition on the clock paths of all clocks, and the
clock tree is built to meet it at the slow corner.

The limit keeps every clock pin inside the input slew range over which its
Liberty tables are characterized, so that setup, hold and clock-to-output are
read from the tables and never extrapolated. The range ends at each pin's max
transition.

================================  =========  ================  ================
cell                              clock pin  slow corner       fast corner
================================  =========  ================  ================
sg13g2_sdfrbpq_1, _2              CLK        18.6 to 2507 ps   18.6 to 2507 ps
sg13g2_sdfrbp_1, _2               CLK        18.6 to 2507 ps   18.6 to 2507 ps
sg13g2_dfrbpq_1, _2               CLK        18.6 to 2507 ps   18.6 to 2507 ps
sg13g2_slgcp_1 (clock gate)       CLK        18.6 to 2507 ps   18.6 to 2507 ps
sg13g2_dllrq_1 (lockup latch)     GATE_N     18.6 to 2507 ps   18.6 to 2507 ps
RM_IHPSG13_1P_1024x64_c2_bm_bist  A_CLK      8 to 595 ps       4 to 380 ps
================================  =========  ================  ================

The SRAM's clock pin bounds the limit. One value serves both corners, so it
stays under the 380 ps at which the SRAM's fast tables end, and 250 ps keeps
130 ps of that range in reserve. The tree of signoff-2 reached at most 125 ps
at the slow corner, at a clock gate.

Resets
------

``rst_n`` asserts asynchronously and is released through ``rst_sync`` in the
core and lane domains. Each domain leaves reset at the second rising edge of
its own clock after rst_n rises. rst_n also resets the TAP, which has no TRST
pin. In test mode the outputs of both ``rst_sync`` instances are held
inactive, because rst_n resets the TAP and cannot be pulsed during test.

=====================  =====================  ==============================================
reset                  source                 clears
=====================  =====================  ==============================================
power-on reset         ``rst_n`` low          everything, including training results and the
                                              TAP
channel reset          CHAN_RESET bit c       the lane words of channel c, both sides of its
                                              lane FIFOs, its assembler state, its ring and
                                              its lost-block counter
datapath flush         CTRL.FLUSH             the assembler, all rings and lost-block
                                              counters, the buffer manager, the packetizer
                                              and both sides of every lane FIFO
TAP reset              TMS high for 5 tck     the TAP, which leaves test mode
test mode change       TAP entering or        the core and lane domains, asynchronously
                       leaving SCAN_MODE
=====================  =====================  ==============================================

A lane FIFO is never cleared on one side only. Clearing uses a handshake per
channel. The core side drops the channel's run request, the lane side stops
writing and clears its write side, and reports the cleared state back through
a synchronizer. The core then clears the read side. When the core raises the
run request again, all lanes of the channel see it through one synchronizer
and start writing at the same word strobe. That strobe is the first word of a
three-word frame at which the word of at least one lane of the channel
differs from T0, so assembly restarts on a sample boundary in both sample
widths, and nothing is captured while the converters still send the training
pattern at the restart. Once capture has started, every word is data, the
training pattern included. A data frame whose first word equals T0 on every lane of the channel
is skipped at such a start, once in 65,536 starts for a one-lane channel, and
capture then begins with the next frame.

A channel reset stops the channel's input at once. Its ring is cleared only
when the packetizer holds no block of that channel in progress or in its
read-ahead buffer, and no new block of the channel is started meanwhile. A
block already taken into the read-ahead buffer is sent whole, so a channel
reset can wait for up to two blocks. The
block on the wire therefore ends intact, and the ring restarts empty.

A flush stops all input at once, lets the block on the wire finish with its
CRC, together with the next block if the packetizer has already started to
read it ahead, clears the datapath, copies the MODE register into the active
mode, aligns the channels of that mode as the section Slip and alignment
describes and releases the lanes. A mode change takes effect only through a
flush and needs no training.

Minimum lengths are set by the lane clock. rst_n must stay low for at least
4 lane_clk cycles and 4 clk cycles (100 ns with both clocks running). The
CHAN_RESET and FLUSH sequences time themselves and have no minimum. While the
lane clock is stopped, the lane side cannot acknowledge a clear, so a channel
reset, flush or training request stays busy until the lane clock runs again.
The core side and the output port are unaffected. Lane words around a stop of
lane_clk can be wrong, so the host retrains once the lane clock runs again.

A test mode change is sequenced by the TAP on tck. Counted from the tck
rising edge that enters Update-IR or Test-Logic-Reset, the TAP asserts the
mode reset at the second rising edge, changes test mode at the fourth and
releases the reset at the sixth. Both domains stay in reset while tck stops
before the sixth edge, so the host runs tck for those six edges. ``clk_mux``
therefore switches only while both domains behind it are held in reset.

Lane receiver
-------------

Delay line
~~~~~~~~~~

Each lane's data pin passes through a lead-in of ``LEAD_CELLS`` delay cells
and then a chain of ``LANE_TAPS`` delay cells, all sg13g2_dlygate4sd3_1. Tap t
is the output of chain cell t. A balanced tree of sg13g2_mux2_1 cells, six
levels deep over 64 leaves, selects the tap, so every tap passes through the
same number of multiplexer stages. Leaf t takes tap t, and the leaves past the
last tap are tied low, so each tap drives exactly the next chain cell and one
leaf. The lane never selects a tied leaf, since the eye scan stops at the last
tap. Nothing else may stand between the pad and the capture registers.

The chain must span one 12.5 ns bit plus the eye-centring margin of 0.5 ns,
13.0 ns in all, at the fast corner with the 5% early derate, and each step
must be under 0.8 ns at the slow corner with the 5% late derate. Both bounds
hold for the rising and the falling edge. A step is the difference in arrival
at the capture registers' data pin between one tap and the next, each through
its own leaf and branch of the tree.

Choice of the tap element
^^^^^^^^^^^^^^^^^^^^^^^^^

A tap element's slowest edge at the slow corner with the late derate must stay
under 0.8 ns, and its fastest edge at the fast corner with the early derate
sets how many taps the span needs. The table gives the kit's Liberty delays of
the candidates, each loaded by the next element and one multiplexer leaf with
4 fF of wire, with the slew that a chain of such elements settles to. Inside
an element of several cells each cell also drives 2 fF of wire.

=================================  ==========  ==========  =====  ==============
tap element                        slow step   fast step   ratio  taps for span
=================================  ==========  ==========  =====  ==============
dlygate4sd3_1                      0.678 ns    0.252 ns    2.69   53
dlygate4sd2_1, two in series       0.700 ns    0.244 ns    2.87   55
dlygate4sd1_1, three in series     0.752 ns    0.251 ns    3.00   53
dlygate4sd1_1, two in series       0.512 ns    0.171 ns    2.99   78
dlygate4sd2_1 and dlygate4sd1_1    0.605 ns    0.208 ns    2.91   64
buf_1, five in series              0.571 ns    0.211 ns    2.70   63
=================================  ==========  ==========  =====  ==============

The single dlygate4sd3_1 has the lowest ratio of slow to fast delay, one cell
per tap and the closest rise and fall delays (the fall is 4.5% slower at the
slow corner). Pairs and chains of smaller cells need more taps than the 6-bit
tap field and the 40 to 56 range allow, or leave less room under 0.8 ns for
the routed wire. ``LANE_TAPS`` is 56, which spans 55 steps of 0.252 ns, or
13.9 ns at the fast corner, and leaves 0.12 ns of each slow step for the
routed wire. On the layout of signoff-2 the old line's steps ran from 0.64 to
0.94 ns, because each tap's wire to its leaf grew with the tap's distance from
the tree and the last tap fed the eleven leaves past it. The layout section
below keeps these wires short and equal.

Lead-in
^^^^^^^

The lead-in makes tap 0 meet hold at the capture registers against a
transition 2.0 ns before the lane clock edge at the fast corner. Its length
follows from the lane clock's latency through its pad and tree at the fast
corner, which reached 0.92 to 1.31 ns at the capture registers of signoff-2.
There tap 0 through ten lead-in cells, the pad and the tree arrived within
0.01 to 0.08 ns of that hold requirement once the hold buffers that the flow
had put ahead of the lead-in are left out. Each lead-in cell adds 0.23 ns at
the fast corner with the early derate. ``LEAD_CELLS`` is 11. With 12 cells the
first layout of the new line met hold at tap 0 by 0.44 to 0.47 ns at the fast
corner, so 11 cells leave about 0.2 ns for the tree's latency to vary between
layouts. Every lead-in cell also moves the eye later and adds to its drift with
temperature (design review S10), so the lead-in is no longer than hold needs.

Layout of the line
^^^^^^^^^^^^^^^^^^

The placement script sets the line in one relative pattern in its lane
column, in five rows counted from the column's lowest row of the pattern.
The lead-in runs along the first row. The first 28 taps run rightwards along
the second row, and the last 28 taps run leftwards along the fifth row, so
that taps 27 and 28 meet at the right end. The third and fourth rows hold the
first tree level, each multiplexer beside the two taps that it selects, those
of the second row in the third and those of the fifth row in the fourth. The
higher levels and the multiplexers of the tied leaves fill the two rows above.
Every tap thus sees the same cell load and a wire of a few microns to its
leaf. Synthesis keeps each delay line's cells and wires as the RTL has them,
and the flow holds the line's cells and nets and the net from the pad to the
first lead-in cell from the first repair of placement on, so that no repair
buffers or resizes them.

With the same placement in every lane, each net of the line should have
about the same length in all sixteen lanes. The router sometimes leads one
lane's net round a detour, which moves that lane's taps against each other.
The ECO stage therefore routes again each net of the line that runs more than
a tenth and 4 µm longer than the median of the same net over the lanes.

The span and step on routed parasitics are measured on every lane by the
project's own script at each corner.

Capture and deserializer
~~~~~~~~~~~~~~~~~~~~~~~~

The selected tap is captured on the falling and on the rising lane clock edge.
On each rising edge a 64-bit shift register takes two bits, the falling-edge
bit as the older one. Bit 0 of the shift register is the newest bit. A lane
transmits each word most significant bit first.

The word strobe comes from a three-bit counter in ``lane_ctrl`` and is high
in one lane clock cycle in eight. At the strobe the lane takes the word
``shift[slip+15:slip]``, where the slip lies between 0 and 31.

Training pattern
~~~~~~~~~~~~~~~~

During training the converter repeats three words in order, most significant
bit first:

======  ==========
word    value
======  ==========
T0      0x22ED
T1      0xD3A9
T2      0x6473
======  ==========

The 48-bit sequence has no other 16-bit window that equals one of the three
words, and every such window differs from each word in at least four bits, so
the slip search finds one position only. T0 starts a three-word frame. After
training, the converter's data continues in the same frame, so the first data
word follows a T2 and every third word after it starts a 24-bit sample group.
The host keeps the converters sending the pattern until STATUS.TRAINED reads 1.

Eye scan
~~~~~~~~

Training runs on all sixteen lanes at once. For each tap from 0 to
``LANE_TAPS`` minus 1 a lane waits 32 lane clock cycles for the delay line and
the shift register to settle, then compares each new pair of bits with the
pair captured 48 bits earlier for 96 lane clock cycles. The tap passes when no
pair differs. Because the pattern has a period of 48 bits, a tap inside the
eye never differs, and a tap on a transition differs as soon as the
transition's jitter moves it across the sampling point.

A clean lane can have a band of transitions narrower than one tap step at the
slow corner, so no tap fails between two eyes. Each lane therefore also keeps
a snapshot of the newest 48 bits of its shift register, taken at the last
strobe inside each tap's compare cycles whose count modulo 3 is zero. The
strobe count is the free-running count of ``lane_ctrl``, so the snapshot
falls at the same point of the 48-bit pattern for every tap. Two neighbouring taps inside
one eye give the same snapshot, and a tap that has crossed a bit boundary
gives the snapshot shifted by one bit. A tap whose snapshot differs from the
previous passing tap's therefore starts a new run, as a failing tap does.

The lane then picks the centre of a run of passing taps. A run is bounded by a
failing tap, by a snapshot change or by an end of the tap range. The lane
takes the first usable run in tap order. A run is usable when it is bounded on
both sides by a failing tap or a snapshot change and holds at least four taps,
which is a complete eye, or when it starts at tap 0, is bounded on its far
side and holds at least ``CUT_TAPS`` taps, which is an eye cut by tap 0.
``CUT_TAPS`` is 8. If no run is usable, the lane takes the widest run, where a
run that touches tap 0 or the last tap counts as bounded there, and the
earlier of two equal runs. The chosen tap is the run's first tap plus half of
its length less one, rounded down, so that of the two middle taps of an even
run the earlier one is taken. A lane with no passing tap reports a training
error and uses tap 0.

The earliest usable eye keeps the lag of the chosen tap small, and with it
the drift with temperature (section Retraining) and the narrowing of the
pulses along the line (design review S9). A sampling point one bit later
than another costs only a different slip. An eye cut by tap 0 extends beyond
tap 0 by an unknown amount, so its chosen tap keeps at least three steps to
its inner edge and more to the other. The earlier middle tap of an even run
leaves the half step to the later edge, toward which the sampling point moves
when the part heats up after training.

The testbench checks that each chosen tap leaves at least 0.5 ns to both
edges of the lane's own band of transitions at the delays of the corner it
models, with lane offsets spread over the whole input window.

Choice of the selection rule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Four ways to keep the lag and the narrowing small were weighed. The
selection rule above changes only the scan's logic and leaves the line and
its layout as signed off. On the routed delays of signoff-5 it brings the
latest tap that a lane can choose from 47 to 21 at the fast corner and from
42 to 34 at the typical corner, but only from 23 to 21 at the slow corner,
where the retraining step of the section Retraining covers the drift. A
shorter lead-in would move every tap earlier, but the lead-in is already as
short as hold at tap 0 allows with 0.2 ns for the lane clock tree's latency
to vary between layouts, and a shorter tree would change the clock plan. A
chain that alternates the polarity of its cells would cancel most of the
line's narrowing, but the kit has no inverting delay cell, and an inverter in
each tap adds about 0.1 ns to a step that already uses 0.75 of its 0.8 ns at
the slow corner. A second sampler on neighbouring taps could follow the eye
during traffic and would remove the retraining step, but it doubles each
lane's multiplexer tree and its placement pattern, so it is left for a later
revision.

Slip and alignment
~~~~~~~~~~~~~~~~~~

At the chosen tap each lane tries slips 0 to 15, one per strobe, until the
word at the strobe equals T0, T1 or T2, and records the slip and the word
index j. A lane whose data is delayed by more than the others can find its
word one strobe later than its neighbours, as index j minus 1 with a slip near
15. Within a channel, ``lane_ctrl`` therefore takes the latest index as the
channel's reference, which is the index that precedes the other modulo 3
(2 when the lanes found 2 and 0), and every lane that found
the next index adds 16 to its slip, which selects the previous word. A
channel whose lanes found three different indices reports an alignment
error. A lane that finds no training word reports a training error, and a
lane with a training error takes no part in its channel's reference. After
alignment every lane of a channel delivers the same frame word at each
strobe, and a per-lane phase counter, loaded from the reference index, marks
the first word of each three-word group.

The lanes keep their word indices until the next training, and every flush
aligns the channels of the new active mode from them anew, with the
reference, the 16 added to a slip and the phase counters that the new
grouping gives.

An alignment error sets the LANE_ERROR bits of every lane of the channel and
STATUS.TRAIN_ERROR. A channel in which any lane has a training error or an
alignment error is held. It captures nothing and sends no block, not even
the data of its other lanes, until a training, or a flush that regroups the
lanes, clears the error.

Retraining
~~~~~~~~~~

CTRL.TRAIN flushes the datapath, trains every lane and releases the lanes,
which start capturing when the converters move from the pattern to data.
It is the retraining command. The host retrains after a lane error, after a
change of the supply, and whenever the junction temperature has moved by
more than the retraining step from its value at the last training.

The lag of the chosen tap is the delay from the data pin through the pad,
the lead-in, the chain and the multiplexer tree, less the lane clock's delay
through its pad and tree. Every part of both paths grows with temperature,
so the sampling point moves against the eye by the change of the lag. Heating
moves it toward the eye's later edge and cooling toward its earlier edge. The
margins below count, at each corner, the transition band of the input window,
the step, the rounding of the centre rule, the narrowing at the latest tap
that the selection rule can choose, and the drift between the training
temperature and any other junction temperature from -40 to 125 °C.

The table gives the margins of the rule at each corner, from the routed
delays of signoff-13 without derates, the kit's
Liberty and the kit's device models of every cell on the lane paths (run
eye-5). The lanes' transitions
sweep every band inside the input window up to its full 7 ns, which leaves a
5.5 ns eye. Early and late are
the least margins to the eye's earlier and later edge at training over all
lanes and bands, at the corner's own temperature. The narrowing is the
falling edge's lag behind the rising edge at the latest tap, the input pad's
0.64 ns at the slow corner included (design review S15). Both capture
registers sample the same tap, and the lane clock pad delays the falling
clock edge 0.66 ns more than the rising one at the slow corner, so that the
falling edge reaches its capture register 0.25 to 0.41 ns later than half a
lane clock period after the rising edge reaches the other. The margins also
count this. The largest step is the largest change of junction temperature
after training that keeps 0.5 ns to both edges.

===============  ==========  =========  ==========  ======================  ===========  ============
corner           latest tap  lag there  narrowing   early and late margin   loss per 1%  largest step
===============  ==========  =========  ==========  ======================  ===========  ============
slow             21          20.6 ns    1.86 ns     1.52 ns, 1.14 ns        0.206 ns     15 K
typical          34          18.0 ns    1.24 ns     1.51 ns, 1.66 ns        0.180 ns     35 K
fast             21          8.6 ns     0.53 ns     2.12 ns, 2.65 ns        0.086 ns     150 K
===============  ==========  =========  ==========  ======================  ===========  ============

The delay cell is the only cell in these paths whose delay changes much with
temperature. Its delay grows by 24% from -40 to 125 °C at the slow process
and supply, 30% at the typical and 34% at the fast, while the multiplexers
and the clock tree's buffers and inverters change by 12% or less. The lag of
a late tap is mostly delay cells, so a lane loses about 0.2 ns of margin for
each 1% of delay change. At the slow process the worst lane keeps 0.82 ns
after a change of 5 K, 0.69 ns after cooling by 10 K from -25 °C and
0.56 ns after cooling by 15 K from -25 °C. Without retraining, the full
change from -40 to 125 °C leaves -2.35 ns, so the eye is lost.

The retraining step is 10 K at any corner. The slow corner sets it, and its
largest step of 15 K leaves 5 K for the error of the host's temperature
estimate below. The bench's drift run holds the rule to account at the slow
corner.

The part has no temperature sensor. The host takes the junction temperature
from a board sensor beside the part, adds the part's power times the thermal
resistance from junction to that sensor, and retrains at the first reading
that differs from the reading at the last training by more than the step
less the error of its estimate.

Channel modes and byte map
--------------------------

MODE.LANES sets 1, 2 or 4 lanes per channel, which gives 16, 8 or 4
channels. Channel c owns lanes c·L to c·L+L−1, where L is the lane count. MODE.WIDE
selects 24-bit samples. At each strobe a channel receives 2L bytes. Byte p of
those, for p from 0 to 2L−1, is byte ⌊p/L⌋ of lane c·L + (p mod L), where
byte 0 is bits 15 to 8 of the lane word. The bytes of successive strobes form
the channel's byte stream, in which samples follow each other most
significant byte first.

=======  ==========================================================
lanes    byte order of one strobe
=======  ==========================================================
1        lane0[15:8], lane0[7:0]
2        lane0[15:8], lane1[15:8], lane0[7:0], lane1[7:0]
4        lane0[15:8], lane1[15:8], lane2[15:8], lane3[15:8],
         lane0[7:0], lane1[7:0], lane2[7:0], lane3[7:0]
=======  ==========================================================

Lane numbers in the table are relative to the channel's first lane. A block
carries 1,024 stream bytes with 16-bit samples (512 samples), or 1,023 stream
bytes and one pad byte of zero with 24-bit samples (341 samples). A block
therefore always starts on a sample boundary. With 24-bit samples the last
stream byte of a block and the first of the next can share one lane word.

Rings
-----

The eight banks form one address space of 8,192 64-bit words, bank = address
bits 12 to 10. Channel c's ring is the R words from c·R, where R is 8,192
divided by the channel count (512, 1,024 or 2,048 words). A block occupies
129 consecutive ring words, one tag word and 128 payload words, and blocks
follow each other around the ring with no gap.

The tag word holds the block's timestamp in bits 47 to 0 and the channel's
lost-block count in bits 63 to 48. The timestamp counter counts clk cycles
from 0 after rst_n or a test mode change. The timestamp is the timestamp
counter's value in the cycle the assembler reads the lane word that holds the
block's first stream byte (for several lanes, the channel's first lane).
Because the assembler serves the channels in turn, that read can follow the
lane word's strobe by up to one lane word period of 20 core cycles, so the
timestamps of two blocks of a channel differ by the time between their first
lane words within 20 cycles either way. A payload word holds eight stream
bytes, the first in bits 63 to 56.

The assembler issues the tag request of a block before any of its payload
words. When a lane word ends one block and starts the next, the assembler
keeps the carried bytes and the timestamp, writes the old block's last
payload word, and issues the new block's tag in a later cycle. The buffer
manager takes one request per cycle.

Overflow
~~~~~~~~

A ring is full when it holds R words that the packetizer has not yet read.
Words are admitted until the ring is full. A tag or payload word that finds
the ring full rewinds the write pointer to the tag of its own block, the
channel drops every later word up to the next tag request, and the channel's
lost-block counter increments by one. A tag request that finds the ring full
drops that block too, with its own increment. Blocks in a ring are therefore
always whole. The decision and the pointer update finish in the cycle the
request reaches the buffer manager, from the channel's registered write and
read pointers alone.

The first loss comes when all 8,192 words are in use, which is 65,024
payload bytes over the channels, or 0.406 ms at 160 MB/s in every mode. A
stall of the output that starts with every ring empty lasts without loss up
to 0.406 ms less one block time of 5.22 µs for each channel after the first,
0.32 ms with 16 channels, 0.36 ms with 8 and 0.38 ms with 4, since the
packetizer then frees the rings one block at a time. Each whole block still
waiting in a ring at the start shortens it by the time the channel takes to
deliver its 1,024 stream bytes.

================  ========  ==========  ======================
lanes             channels  ring words  time per waiting block
================  ========  ==========  ======================
1                 16        512         102 µs
2                 8         1,024       51 µs
4                 4         2,048       26 µs
================  ========  ==========  ======================

Packetizer and block format
---------------------------

The packetizer starts a block only when all 129 of its ring words are
written. It serves channels round robin, starting after the channel it served
last. While ready is high and another block is complete, blocks follow each
other with no idle cycle. A block is 522 words of 16 bits.

=========  ===================================================================
word       content
=========  ===================================================================
0          sync code 0xA5 in bits 15 to 8, channel in bits 7 to 4, lanes code
           in bits 3 to 2, MODE.WIDE in bit 1, bit 0 zero
1          channel sequence number, 0 for the first block after power-on
           reset, flush or channel reset, counting this channel's blocks sent
           since the last power-on reset, or since a flush or channel reset
           cleared the channel's ring
2 to 4     timestamp, bits 47 to 32, 31 to 16 and 15 to 0
5          lost-block count from the tag word
6          stream bytes in the payload, 1,024 or 1,023
7          zero
8 to 519   payload, two stream bytes a word, the first in bits 15 to 8
520, 521   CRC-32, bits 31 to 16 and 15 to 0
=========  ===================================================================

The CRC covers words 0 to 519 as a byte stream, bits 15 to 8 of each word
first. It uses the polynomial 0x04C11DB7, starts from 0xFFFFFFFF, shifts most
significant bit first with no reflection and inverts the result (the
CRC-32/BZIP2 parameters, whose check value for the ASCII string 123456789 is
0xFC891918).

Output port
-----------

out_d and out_valid leave output registers at the pads on the rising edge of
clk. A word is transferred on every out_clk rising edge at which out_valid is
high. out_ready is synchronized by two registers, and the output stops within
8 clk cycles of out_ready falling at its pin, so at most 8 words follow the
falling edge. The host must accept those words. The port resumes within 8
cycles of out_ready rising.

out_clk is clk forwarded in phase through the same pad type as the data, so
the pad delays cancel. The data path to the pads carries eight delay cells so
that the data lags out_clk at the pins by 1.0 to 6.0 ns at both corners, which
meets the output delay of 4.0 ns and hold of 1.0 ns against out_clk. The pad
falls about 0.56 ns faster than it rises into 10 pF, so the fast corner's
lower bound is the tight one.

==================  ======================  ======================
delay cells         lag, fast corner        lag, slow corner
==================  ======================  ======================
7                   1.06 to 2.11 ns         3.15 to 4.88 ns
8                   1.30 to 2.37 ns         3.71 to 5.46 ns
==================  ======================  ======================

The figures are Liberty estimates with the 5% derates and equal clock
arrival at the output registers and at the out_clk multiplexer. Eight cells
leave 0.30 ns at the lower bound and 0.37 ns at the upper. The lag is measured
again by sign-off timing on the routed layout.

Register port
-------------

The SPI target works in mode 0. The three pins are sampled by clk through
two-stage synchronizers, so SCLK must stay high and low for at least 40 ns
each (12.5 MHz at the most; the requirement is 10 MHz). spi_cs_n stays high
for at least 40 ns between accesses. An access is 24 bits, a read/write bit (1
for read), a 7-bit address, and 16 data bits, all most significant bit first.
Registers, fields and conflicts are in the interface description.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. TDI and TMS
are sampled on the rising edge of TCK, and TDO changes on the falling edge.

===========  ======  =====================================================
instruction  code    function
===========  ======  =====================================================
IDCODE       0001    32-bit identification register, selected after reset
SCAN_MODE    1000    bypass register, holds the chip in test mode
BYPASS       1111    one-bit bypass register
===========  ======  =====================================================

Any other code selects the bypass register. The IDCODE is 0x14C44001
(version 1, part 0x4C44, manufacturer field zero until the chip is assigned
one at integration). Test mode is held from the Update-IR that loads
SCAN_MODE until an Update-IR that loads another instruction, a TAP reset or
rst_n.

In test mode ``clk_mux`` feeds clk to the lane domain, the resets of both
domains are held inactive, and scan_en enables every clock gate. Four scan
chains run from scan_in[3:0] to scan_out[3:0], balanced within 5%, with
falling-edge registers first and no chain ending on a synchronizer's first
stage. The TAP's registers are not scanned because they hold test mode.
Shift runs at 25 MHz from the clk pad. Capture runs at the shift frequency
and has no mode of its own. Until the chains are stitched, scan_out is tied
low.

Timing budgets
--------------

==========================  ================================================================
path                        budget
==========================  ================================================================
lane_d at the pin           transitions within −2.0 to +5.0 ns of each lane_clk edge, an
                            eye of 5.5 ns in the 12.5 ns bit
delay line lead-in          tap 0 meets hold against −2.0 ns at the fast corner, nothing
                            between the pad and the lead-in
delay line taps             setup through the longer taps is relaxed by a multicycle path
                            whose proof is the eye-scan testbench
out_d, out_valid            lag out_clk at the pins by 1.0 to 6.0 ns into 10 pF
SRAM read                   registered at DOUT, about 1.5 ns left at the slow corner
overflow decision           one cycle inside ``buf_mgr``
tdi, tms, tdo               20 ns inside the chip each, an input delay of 30 ns and an
                            output delay of 5 ns against TCK rising
spi_*, out_ready            synchronized, bounded by one clk period
lane FIFO pointers          Gray code, bounded by one clk period
==========================  ================================================================

Crossings
---------

====================================  ==============  ==========================================
signal                                scheme          reason
====================================  ==============  ==========================================
lane FIFO write and read pointers     synchronizer    Gray code, one bit changes at a time
lane FIFO words                       qualified       read only behind the synchronized pointer
run, train and scan requests (core    synchronizer    levels held until acknowledged
to lane)
held and trained flags (lane to       synchronizer    levels
core)
active mode (core to lane)            static          changes only while every lane is held
tap, slip and error (lane to core)    static          change only in a training or flush before
                                                      its acknowledge, read behind it
spi_sclk, spi_cs_n, spi_mosi,         synchronizer    outside pins
out_ready
test mode, mode reset (tck to core)   static, reset   change only while both domains are reset
rst_n                                 reset           released through ``rst_sync``
====================================  ==============  ==========================================

Floorplan
---------

The die is set by the south edge, which holds 36 signal pads and 8 I/O supply
pads of 80 µm between two 180 µm corners, in the order of the pinout table in
the interface description. With 120 µm of I/O fillers beside the supply pads
and the kit's 70 µm bond pads outside the ring on both sides, that gives a die
width of 4,140 µm. The height follows from 52% utilization, taken at the
synthesized netlist and rounded up to whole 3.78 µm rows. Utilization is the
area of the standard cells, filler, decap and I/O cells left out, plus the
area of the eight SRAMs, over the core's area. The one definition serves at
the floorplan and on the routed layout. Clock tree, scan and timing repair add
cells after the height is set, and the routed layout must still hold the
target within one percentage point. The clock tree stage and the global route
stage therefore size cells down again after their setup repair wherever a
path keeps the stage's setup margin, 0.05 ns at the tree and 1 ns on global
routes.

At RTL freeze the die is 4,140 µm wide and 2,284 µm high (9,455,760 µm²),
with a core of 3,519.84 by 1,659.42 µm. The seal ring lies outside the die,
62 µm beyond each edge, so that its inner edge keeps the recommended 25 µm
from the bond pads. The sawn chip therefore measures 4,264 by 2,408 µm.
Die figures elsewhere in the project are those of the die without the ring.

Metal fill comes from the kit's fill script and from an own fill of the
gaps that it leaves, since the kit's shapes need gaps of at least 4.4 µm and
moderately routed logic leaves few. Activ and GatPoly get an own fill outside
every cell's outline.

The SRAMs stand in two rows of four in the north of the core. The north row
is in R0 against the core's north edge with its pins facing south, and the
south row is in MX with its pins facing north. The band between them, the
memory spine, holds the ``sram_bank`` registers, ``buf_mgr`` and
``packetizer``. Gaps of at least 80 µm between macros carry the assembler's
write bus and the packetizer's read bus across the south row. The region
between the south row and the south pads holds the lane receivers, each in a
fixed column above its pad with its delay line placed by script in one
relative pattern, the lane FIFOs, ``chan_asm`` along the centre line, and the
output registers at their pads. ``spi_regs`` and ``jtag_tap`` sit near the
east pads, and the scan and clock pads are on the west.

Signals route on Metal1 to Metal5. TopMetal1 (vertical) and TopMetal2
(horizontal) carry the core ring, the pad straps, the grid and the clock
trunks. Metal5 straps cross the SRAM supply pins. The south region, farthest
from every core supply pad, gets the densest TopMetal1 stripes. TopMetal2
lines wider than 5 µm keep 5 µm from parallel neighbours over 50 µm.

Power
-----

Static IR drop is limited to 2% per rail at 1.25 times the power of the
workload. Static drop scales with current, so the limit at the workload's
own power is 1.6%. The workload is full-rate capture on all 16 lanes with
pseudo-random samples and ready held high, at the typical corner. Every core
supply wire and via must carry under 50% of the technology LEF's DC current
density at 1.25 times that load, and each clock trunk segment's C·V·f current
must stay under the same limit.

Layout as built
---------------

The figures below are those of signoff-13, the whole sign-off run of release
1.6 on a clean checkout of commit 25de7b2, from sign-off's reports, the
project's own checks and sign-off's timing facts of the run.

Floorplan and area
~~~~~~~~~~~~~~~~~~

=====================================  ==================================
figure                                 signoff-13
=====================================  ==================================
die                                    4,140 x 2,284 µm, the outline at freeze
core                                   3,519.84 x 1,659.42 µm
utilization at the floorplan           52.03%
utilization of the routed layout       52.91%, 978,571 µm² of cells
cells of the routed layout             51,869 without fill
=====================================  ==================================

Clock tree
~~~~~~~~~~

The router routes every trunk on TopMetal1 and TopMetal2 at twice the minimum
width and the layers' own spacing wherever it finds room, 98,379 of their
106,670 µm of wire, and the leaf nets on Metal2 to Metal5. Of the 362 trunk
nets, 148 keep some wire below the top metals or at the minimum width.
TopMetal2 keeps 5 µm free beside the core ring's lines, which are wider than
5 µm. The memories take their clock from four buf_16 beside the clk tree's
root buffer, one for each column of two. Latency is the clock arrival at the
registers' clock pins from the clock's port, as sign-off's timing facts give
it for each register.

=====================================  ==================  ==================
figure                                 slow corner         fast corner
=====================================  ==================  ==================
lane capture registers, rising edge    2.20 to 2.35 ns     0.88 to 0.97 ns
lane capture registers, falling edge   2.56 to 2.57 ns     1.05 to 1.06 ns
output registers                       2.13 to 2.28 ns     0.87 to 0.96 ns
output port skew, registers            150 ps              94 ps
worst clock pin or tree input slew     223 ps              113 ps
=====================================  ==================  ==================

Power grid
~~~~~~~~~~

A core ring of 10 µm on TopMetal1 and TopMetal2 sits 4 µm outside the core's
edge with 6 µm between its rails, and straps from each supply pad join it.
TopMetal1 straps of 2.2 µm run every 37.8 µm over the cells and every 75.6 µm
over the memories, TopMetal2 straps of 2.2 µm every 75.6 µm, and Metal5
straps of 2.0 µm every 22.4 µm cross the memories' supply pins. The cell rails
are 0.44 µm wide on Metal1.

Delay line
~~~~~~~~~~

=====================================  ==================  ==================
figure                                 slow corner         fast corner
=====================================  ==================  ==================
longest step, capture register         0.745 ns
shortest span, 55 steps                                    13.377 ns
span with the lead-in                                      16.647 ns
hold at tap 0, worst lane                                  0.331 ns
=====================================  ==================  ==================
