netlist-sims: TAP and four-state simulations of the final netlist
=================================================================

Design review finding R7 asks for the TAP and a four-state simulation after
reset on the netlist, not only on the RTL. Both now run on a netlist written
from the final layout database, ``build/flow/6_final.odb``, whose synthesis
stamp matches the RTL of this commit. The netlist without a fault is
the one the scan shift tests read (sha256 ``c2c2807e…``). The cells are
modelled from the kit's typical Liberty with zero delay, the clock gate by the
project's own model.

The TAP bench (``make tap-sim``) works the TAP from its pins as the
specification's Test access section describes it. After rst_n it reads the
IDCODE without an instruction, then after a test-logic reset (TMS high for
five TCK cycles) and through the IDCODE instruction. BYPASS and an unused code
must capture 0 and delay TDI by one cycle. For SCAN_MODE it reads the test
mode register and both reset synchronizers on every TCK cycle. The domains
must be held from the edge after Update-IR, test mode must change two cycles
later and the hold must last two cycles more, after which each domain leaves
reset through both synchronizer stages. At the pins, an SPI read shows the
MODE register cleared at entry and again at exit, TDO shows the bypass
register in test mode, and out_valid and idle MISO stay low. A test-logic reset and rst_n each leave
test mode and select IDCODE.

The four-state bench (``make xprop-sim``) powers up with every register
unknown and checks that the power-up really reads unknown at the pins. It
holds rst_n low for the specification's minimum of 100 ns with clk and
lane_clk running and TCK stopped. Then it checks the interface description's
Reset behaviour (out_valid, spi_miso and tdo at 0), releases rst_n, starts TCK
with TMS high two clk cycles later, and samples every pin at both clk edges
from the third clk cycle after the release for 2,000 cycles. The third cycle is the first
cycle after the two synchronizer stages. The control outputs are out_valid,
out_clk, spi_miso and tdo, which has no output enable. out_d and scan_out are
listed as data. The memories use the kit's functional SRAM model, whose read
data stays unknown until a read, in place of the shift test's stand-in, which
drives 0.

The cell models read an unknown asynchronous reset as an inactive one, so a
register whose reset was itself unknown came out of reset clean. The benches'
models now turn that case into an unknown state. The first TAP probe had let a
mode reset register without reset through, and after the change the TAP
bench failed on it.

Results
-------

::

  tap_sim: PASS, 35 checks in 48.8 us
  xprop_sim: rst_n low 100.0 ns: out_valid 0 out_clk 0 spi_miso 0 tdo 0
  xprop_sim: 2003 clk cycles after release: out_valid 0 out_clk 1 spi_miso 0 tdo 0
  xprop_sim: data 2003 clk cycles after release: out_d 0000000000000000 scan_out 000x, unknown in 4000 of 4000 samples
  xprop_sim: PASS, 4 control outputs known in 4000 samples over 2000 clk cycles

Each bench was also run on a netlist with one register pin tied high by a new
tie cell, and each target passes only if its bench then fails for that
reason.

================  ==================================  ===============  ==========================================
target            fault                               result           first failing line
================  ==================================  ===============  ==========================================
tap-sim           none                                pass, 35 checks
tap-sim-bad       ``u_jtag_tap.idcode_shift_q[31]``   fails 5 of 35    ``idcode_after_reset: read 94c44001,
                  D high (IDCODE bit 31 forced)                        expected 14c44001``
xprop-sim         none                                pass
xprop-sim-bad     ``u_packetizer.word_q[0]``          fails            ``out_valid unknown in 3994 of 4000
                  RESET_B high (no reset)                              samples, first at 156.0 ns``
================  ==================================  ===============  ==========================================

Each target takes 3 to 5 s on three threads.

Probes
------

The TAP bench was run with D and with RESET_B tied high on each of the TAP's
52 registers and the four synchronizer stages, 112 netlists. It failed on 68.
Of the 44 it passed, 37 are the resets of the IDCODE, instruction and bypass
shift registers, which Capture-DR and Capture-IR load before any bit reaches
TDO. Four are instruction register resets, which test-logic reset also loads
at the first TCK edge, one is ``mode_step_q[2]``, which its own next state
clears at the first TCK edge, and two tie the first synchronizer stages' D,
which is high already. These reasons come from the RTL and are not proved.
Ties of the second stages' D passed the first version of the bench, which now
requires stage 2 to rise one clock edge after stage 1. Ties of the stages'
resets passed until a held domain had to show both stages cleared, already
0.1 ns after the TCK edge.

The four-state bench was run with RESET_B tied high on 424 registers of the
TAP, SPI port, output port, packetizer, datapath sequencer and reset
synchronizers. It failed on 36. The 388 it passed were not gone through one
by one. Those looked at either take a known value at a clk edge while rst_n is
still low, as out_valid's own register does, or matter only during an SPI
access, traffic or training, none of which this bench runs.

Not checked
-----------

scan_out[0] stays unknown after reset in functional use, because chain 0 ends
on a read capture register of bank 4, which takes the memory's unknown read
data. It is listed as data and fails nothing.

The four-state bench runs no SPI access, training or traffic after reset. The
TAP bench starts from unknown registers too, and its SPI reads would fail on
unknown read data, but it checks no pin for X outside its own checks. Neither
bench takes delays or the kit's Verilog cell models. The switch of the lane
domain onto clk in test mode is seen by the scan shift test, not by these
benches. A power-up with TCK running through rst_n was not run. The four
targets are not yet part of the landing checks or of sign-off.
