Lemgo-DAQ interface
===================

This is what the chip shows at its pins and registers. Block format, byte map,
training and resets are defined in the specification, and the rules here
complete them wherever two requests meet.

Pins
----

All signal pins are 3.3 V I/O cells. Inputs use sg13g2_IOPadIn, the output port
(out_d, out_valid, out_clk) uses sg13g2_IOPadOut30mA into 10 pF, and the other
outputs use sg13g2_IOPadOut16mA into at most 2 pF, the pad's limit at the slow
corner. rst_n also resets the TAP without a synchronizer, so TMS must be high
or TCK stopped while rst_n rises.

================  =========  ==========  ====================================================
pin               direction  clock       function
================  =========  ==========  ====================================================
clk               in         clk         core clock, 100 MHz, 25 MHz in scan shift
rst_n             in         none        power-on reset, active low, asynchronous assert
lane_clk          in         lane_clk    40 MHz lane clock, both edges capture
lane_d[15:0]      in         lane_clk    DDR lane data
out_clk           out        out_clk     forwarded clk
out_d[15:0]       out        out_clk     output word
out_valid         out        out_clk     out_d holds a word
out_ready         in         none        host can take words, synchronized
spi_sclk          in         none        SPI clock, 10 MHz, synchronized
spi_cs_n          in         none        SPI select, active low, synchronized
spi_mosi          in         none        SPI data in, synchronized
spi_miso          out        none        SPI data out, changes after SCLK falls
tck               in         tck         TAP clock, 20 MHz
tms               in         tck         TAP mode select
tdi               in         tck         TAP data in
tdo               out        tck         TAP data out, changes on TCK falling
scan_en           in         clk         scan shift enable, 0 in functional use
scan_in[3:0]      in         clk         scan chain inputs, 0 in functional use
scan_out[3:0]     out        clk         scan chain outputs
================  =========  ==========  ====================================================

Pinout
~~~~~~

Pads are listed west to east on the south and north edges and south to north
on the west and east edges.

=====  ====================================================================================
edge   pads in order
=====  ====================================================================================
south  IOVDD, IOVSS, lane_d[0], out_d[0], lane_d[1], out_d[1], lane_d[2], out_d[2],
       lane_d[3], out_d[3], IOVDD, IOVSS, lane_d[4], out_d[4], lane_d[5], out_d[5],
       lane_d[6], out_d[6], lane_d[7], out_d[7], lane_clk, out_clk, out_valid, out_ready,
       lane_d[8], out_d[8], lane_d[9], out_d[9], lane_d[10], out_d[10], lane_d[11],
       out_d[11], IOVDD, IOVSS, lane_d[12], out_d[12], lane_d[13], out_d[13], lane_d[14],
       out_d[14], lane_d[15], out_d[15], IOVDD, IOVSS
west   VDD, VSS, VDD, VSS, clk, rst_n, scan_en, scan_in[0], scan_in[1], scan_in[2],
       scan_in[3]
east   VDD, VSS, VDD, VSS, spi_sclk, spi_cs_n, spi_mosi, spi_miso, tck, tms, tdi, tdo
north  scan_out[0], scan_out[1], VDD, VSS, scan_out[2], scan_out[3]
=====  ====================================================================================

I/O timing
~~~~~~~~~~

Times are at the pins. Setup and hold of the output port are the host's
requirement, which the chip meets.

==================  ====================================================================
pins                timing
==================  ====================================================================
lane_clk            high and low for at least 12.5 ns each, the half period that the
                    margins of the specification's Retraining section count
lane_d              each transition within −2.0 to +5.0 ns of a lane_clk edge
out_d, out_valid    change 1.0 to 6.0 ns after an out_clk rising edge, so they are stable
                    from 4.0 ns before to 1.0 ns after each rising edge, into 10 pF
tdi, tms            sampled on TCK rising, valid 30 ns after TCK rising at the latest
tdo                 valid 5 ns before TCK rising
spi_*, out_ready    asynchronous, synchronized inside
scan_in, scan_en    shift at 25 MHz, checked by scan timing in mode shift
==================  ====================================================================

Registers
---------

Each SPI access is 24 bits while spi_cs_n is low: a read/write bit (1 for
read), a 7-bit address and 16 data bits, most significant bit first. MOSI is
sampled on SCLK rising. On a read, MISO drives the register's bit 15 after the
eighth SCLK falling edge and the following bits after each later falling edge.
MISO is low outside a read's data phase. A write takes effect when the 24th
bit is sampled. An access cut short by spi_cs_n rising has no effect. Reads of
unlisted addresses return zero, and writes to them are ignored.

========  ==========  ======  =========================================================
address   name        access  fields
========  ==========  ======  =========================================================
0x00      ID          R       0x4C44
0x01      CTRL        R/W     bit 0 FLUSH, bit 1 TRAIN, bit 2 TS_LOAD; writing 1 starts
                              the action, reads give 1 while FLUSH or TRAIN is busy and
                              0 for TS_LOAD
0x02      MODE        R/W     bits 1:0 LANES (0 one, 1 two, 2 four lanes per channel;
                              3 acts as 2, ACTIVE keeps 3, and block headers carry
                              lanes code 2), bit 2 WIDE (24-bit samples); reset 0
0x03      ACTIVE      R       the mode in force, same fields as MODE
0x04      CHAN_RESET  R/W     bit c holds channel c in reset; reset 0
0x05      STATUS      R       bit 0 TRAINED, bit 1 TRAIN_ERROR, bit 2 FLUSH_BUSY, bit 3
                              TRAIN_BUSY
0x06      CHAN_BUSY   R       bit c: channel c is in reset or its ring clear is
                              pending; a flush's clear does not show here
0x07      LANE_ERROR  R       bit i: lane i found no passing tap or no training word,
                              or the lanes of its channel in the active mode found
                              three different word indices
0x08      TS_LOAD0    R/W     timestamp load value, bits 15:0
0x09      TS_LOAD1    R/W     bits 31:16
0x0A      TS_LOAD2    R/W     bits 47:32
0x0C      TS0         R       timestamp bits 15:0; reading it captures all 48 bits
                              at the access's eighth SCLK rising edge, within three
                              clk cycles of it at the pin; TS1 and TS2 take the
                              capture once the read has run its 24 bits
0x0D      TS1         R       captured bits 31:16
0x0E      TS2         R       captured bits 47:32
0x10-1F   LANE_TAP i  R       bits 5:0 tap, bits 12:8 slip, bits 15:14 word index of
                              lane i. Tap and index come from the last training. The
                              index is that of the lane's word at the last strobe of
                              the slip search, which all lanes share. The slip
                              includes the 16 that the lane adds, as the last training
                              or flush aligned the lane.
0x20-2F   LOST c      R/W     lost-block count of channel c, wraps at 16 bits; a write
                              sets it, a flush clears it, and a channel reset clears
                              it when it clears the ring
========  ==========  ======  =========================================================

Bits that no field names read 0, and writes to them are ignored.

STATUS.TRAINED is 1 when no lane has an error after the last training, and
TRAIN_ERROR is 1 when one has. Once a training has ended, each flush sets both
again from the lane errors of the active mode's grouping. Both read 0 until
the first training ends and while TRAIN_BUSY is 1. TRAINED stays 1 however far
the junction temperature moves, so the host retrains by the rule of the
specification's Retraining section. LANE_TAP gives the tap that the Eye scan
section's rule chose, the earlier of the two middle taps of an even run.
LANE_TAP and LANE_ERROR are not defined while STATUS.TRAIN_BUSY or FLUSH_BUSY
is 1. Channels beyond the active channel count ignore their CHAN_RESET bits,
and their LOST registers read zero.

When requests meet
------------------

======================================  ==============================================
case                                    outcome
======================================  ==============================================
SPI write to LOST c in the cycle the    the written value is kept and the increment
channel loses a block                   is lost
CTRL.TS_LOAD in the cycle a tag takes   the tag takes the value before the load
the timestamp
CTRL.TS_LOAD in the cycle of a TS0      the capture takes the value before the load
capture
buffer read and write on one bank in    the write goes ahead, the read is retried in
one cycle                               the next cycle from the read-ahead buffer
tag request of a channel whose ring is  the new block is dropped and counted, the
full                                    ring keeps its whole blocks
payload word and the next tag of one    never in one cycle; the tag follows in a
channel due together (24-bit samples)   later cycle, before the new block's payload
flush while a block is on the wire      the block ends with its CRC, and so does a
                                        block already read ahead, then the flush
                                        clears the datapath
flush or TRAIN written while one is     ignored
busy
FLUSH and TRAIN in one write            a training
a LOST write during a flush             cleared if it lands before the flush clears
                                        the datapath, kept after
CHAN_RESET set while a block of that    the block ends intact, then the ring is cleared
channel is on the wire                  and the channel restarts empty
CHAN_RESET bit set during a flush       the flush completes, the channel stays held
                                        until its bit is cleared
MODE written during a flush             takes effect at that flush if written before
                                        the datapath is cleared, else at the next one
MODE written during a training          as during a flush
out_ready falls during a header         at most 8 more words follow, the block resumes
                                        at the next word when ready returns
TRAIN while data flows                  a flush first, so the block on the wire ends
                                        with its CRC, the rings and lost counts are
                                        cleared, then all lanes train and restart
                                        on a sample boundary
two channels complete a block in the    round robin from the channel after the one
same cycle                              served last
======================================  ==============================================

Reset behaviour
---------------

==================  ==========================================================================
reset               ports during and after
==================  ==========================================================================
rst_n low           out_valid 0, spi_miso 0, tdo 0; registers at reset values; the lanes
                    untrained, so no lane word is accepted until a TRAIN ends
channel reset       the channel sends no new block; other channels and the port go on
flush               out_valid 0 once the block on the wire has ended, until blocks are
                    complete again; SPI and TAP stay available
TAP reset           IDCODE selected, test mode left
test mode change    core and lane domains reset as by rst_n; the TAP keeps its state
==================  ==========================================================================

The SPI port accepts an access from the first clk cycle after its domain's
reset ends. A lane word is never accepted while its channel's FIFO or ring is
held, and the output port sends nothing while the packetizer is in reset.
