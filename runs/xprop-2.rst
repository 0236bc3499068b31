xprop-2: reset tie probe with traffic
=====================================

The first probe of the reset ties held RESET_B high on 424 registers near the
control outputs and ran the four-state bench on each, when that bench still
held the chip idle after reset, on signoff-2's layout (record of the netlist
simulations, Not checked). 388 ties passed. The bench has since gained
SPI accesses, training and eight blocks, but the ties were not run on it
again, and the list of the 424 was not kept.

The probe now runs from committed files with ``make xprop-probe``, on the
netlist of release 1.2's final database (commit ca8acc1, the layout of
signoff-9) with the Liberty cell models of ``xprop-sim``. Its list takes every
register with an asynchronous reset in the TAP, the SPI port, the output
port, the packetizer and the datapath sequencer whose output reaches out_valid,
out_clk, spi_miso or tdo through logic and the data inputs of further
registers, at any depth, and the four stages of the two reset synchronizers.
That is 573 ties, from one register stage to 33. The first probe drew its
registers from the same units, and whether each of them is in this list is not
known.

Method
------

One netlist serves every tie. ``scripts/xprop_probe.py`` rewrites RESET_B of
each listed register as its net ORed with one bit of a vector that the
plusarg ``+probe_tie`` sets, so that a run with ``+probe_tie=N`` holds register
N out of reset from power-up and a run without it is the plain netlist. The
bench runs once without a tie, which must pass, and then once for each tie
with ``+stop_at_failure``, which ends the run at its first failure. The first
run took the bench of commit f761975 and the targets of 042d3e7. A run that
exits cleanly with the bench's PASS line passes, one that fails with a
failing line of the bench is caught, and anything else fails the probe.

The OR acts as the router's tie cell does. With ``u_dp_ctrl.trained_q`` the
probe's first failing line and that of ``xprop-traffic-bad``, whose netlist
the router writes with a tie cell on the same pin, both name spi_miso first
unknown at 25,096.0 ns in configuration.

After the first run the bench also reads CTRL, MODE, ACTIVE, CHAN_RESET,
CHAN_BUSY, LANE_ERROR, TS_LOAD0 to TS_LOAD2, TS1 and TS2 at their reset value
0 before it configures the chip (commit be2cfd8). The 130 passing ties of the
registers behind those reads ran again on that bench, and so did the 122
passing ties of the classes below whose reasons rest on the order of SPI
accesses and sequences.

Results
-------

::

  xprop_probe: 573 ties, 45 caught, 528 pass, 0 undecided
  xprop_probe: caught by phase: configuration 2, idle 29, reset 2, traffic 7, training 5
  xprop_probe: 130 ties, 114 caught, 16 pass, 0 undecided
  xprop_probe: caught by phase: configuration 114
  xprop_probe: 122 ties, 0 caught, 122 pass, 0 undecided

=====================  =====  =================  ==============  ======
unit                   ties   caught, first run  caught, reads   pass
=====================  =====  =================  ==============  ======
u_spi_regs             286    5                  95              186
u_dp_ctrl              180    5                  19              156
u_packetizer           54     30                 0               24
u_jtag_tap             46     5                  0               41
u_out_port             3      0                  0               3
reset synchronizers    4      0                  0               4
all                    573    45                 114             414
=====================  =====  =================  ==============  ======

Of the 45 ties caught in the first run, 31 failed while rst_n was low or
during the idle cycles, where the idle bench would have failed too. The other
14 are caught only by the traffic:

======================================  =============================================
ties                                    first failure
======================================  =============================================
``u_dp_ctrl.trained_q``,                spi_miso unknown at 25.0 and 25.1 us, in the
``train_error_q``                       first STATUS read
``u_packetizer.pending_q``              out_valid unknown at 44.3 us, while the
                                        training's flush waits for the packetizer
``u_spi_regs.chan_reset_q[3:0]``        out_valid unknown at 227.6 us, as training
                                        releases the four channels
``u_packetizer.block_chan_q[3:0]``,     out_d unknown with out_valid high at 256.4 us,
``credit_q[2:0]``                       in the first block's header
======================================  =============================================

The reads at reset catch all ties of MODE (3), ACTIVE (3), CHAN_RESET bits 4 to
15 (12), TS_LOAD0 to TS_LOAD2 (48) and the TS1 and TS2 capture (32), and the
16 of ``u_dp_ctrl.chan_stop_q``, which CHAN_BUSY shows. Each fails at its read
with spi_miso unknown.

Passing ties
------------

The 414 ties that pass fall into five classes. The reasons come from the RTL
and are argued, not proved. Those of the second, third and fourth class all
passed the bench with the reads at reset as well.

====================================  =====  ===============================================
class                                 ties   registers
====================================  =====  ===============================================
reloaded at every clk edge from       235    sequencer outputs (run_request_q, asm_hold_q,
registers that rst_n holds, so known         pkt_hold_q, ring_clear_q, lane_read_clear_q,
from the first clk edges while rst_n         chan_busy_q, the busy and request flags), SPI
is still low                                 read stages and command pulses, sclk_prev_q,
                                             the stages of the pin, ready, held-flag and
                                             acknowledge synchronizers, out_valid_q,
                                             tx_valid_q, filled_q, idle_q, take_valid_q,
                                             chan_active_q, both stages of each reset
                                             synchronizer
cleared while spi_cs_n is high,       36     bit_count_q, shift_q, read_q,
three clk edges after release,               miso_shift_q[14:0]
before any reaches spi_miso
loaded by an SPI access before its    75     addr_q at each address phase,
value is used                                lost_write_chan_q and lost_write_value_q at
                                             each write, used only with lost_write_q,
                                             ts_stage_q at the TS0 read
masked until the first flush or       27     chan_cleared_q, which only ANDs into the
training loads it                            channel release while CHAN_RESET is 0,
                                             settle_count_q, training_q, lanes_enabled_q,
                                             send_chan_q
TAP registers loaded before they      41     instruction_q at each TCK edge in
reach tdo                                    Test-Logic-Reset, idcode_shift_q and bypass_q
                                             at Capture-DR, ir_shift_q at Capture-IR, and
                                             the bench never shifts an instruction
====================================  =====  ===============================================

The first class rests on clk running while rst_n is low. The specification
asks for both clocks running through the minimum reset of 4 clk cycles, and
the bench holds rst_n low for 10. None of these registers needs more than two
clk edges of reset to become known.

Bad inputs
----------

``make xprop-probe-bad`` runs the probe on the ties of ``u_dp_ctrl.trained_q``
and ``u_packetizer.word_q[0]``, both of which must be caught for their known
reasons, and then gives one caught run a passing status, which the report must
call undecided. It passed on both benches::

  xprop_probe: caught 0 u_packetizer.word_q[0] stage 3 in idle: out_valid unknown in 1 of 7 samples, first at 156.0 ns in idle
  xprop_probe: caught 1 u_dp_ctrl.trained_q stage 19 in configuration: spi_miso unknown in 1 of 4995 samples, first at 25096.0 ns in configuration
  xprop_probe: undecided 0 u_packetizer.word_q[0] stage 3: status 0, no PASS, first failing line 'out_valid unknown in 1 of 7 samples, first at 156.0 ns in idle'

``xprop-sim``, ``xprop-sim-bad`` and ``xprop-traffic-bad`` pass with the reads
at reset. The first run of 573 ties took 105.5 minutes on three threads, the
run of 130 took 10.6 minutes and that of 122 took 21.6 minutes.

Not checked
-----------

The 276 passing ties of the first and last class, and the 45 caught in the
first run, ran only on the bench before the reads at reset, and a whole
``make xprop-probe`` on the bench with them was not run. A tie is caught by the
bench's own failure, and a tie that changes out_d while out_valid is low or
changes scan_out passes. The bench runs one mode, four lanes per channel with
24-bit samples, with no flush, channel reset or stall, so ties of channels 4
to 15 are masked by the mode wherever the bench reads no register that shows
them. LOST, LANE_TAP and TS0 are not read at reset.

The list leaves out registers that reach a control output only through clock
or reset pins, such as the TAP's test mode sequence, which the TAP bench
probes, and registers that reach out_d alone, such as the CRC, the sequence
numbers, the read-ahead slots and tx_data_q. The four-state bench has no
delays, so the probe says nothing about a tie's effect on timing.
