include = "signoff/lemgo_daq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lemgo_daq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "bondpad_70x70"
lib = "signoff/views/bondpad_70x70.lib"
model = "signoff/views/bondpad_70x70.v"

# the ring's I/O cell views, which the corner cells bring along with the pads and fillers
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[sim]
models = ["tb/sg13g2_dlygate4sd3_1.sv"]

[[mutants.keep]]
module = "delay_line"
reason = "its delays are its function"

[[coverage.exclude]]
module = "lane_ctrl"
text = ["default: begin"]
reason = "the training state register holds one of its six named states from reset on, so the two unused codes of its three bits never occur"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the lane domain to the core or from falling-edge to rising-edge registers; they hold the shifted bit for half a clock cycle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_out is tied low in the RTL until then"

[[timing.macro_pin]]
name = ["u_pad_ring.u_pad_out_d_*/pad", "u_pad_ring.u_pad_out_valid/pad", "u_pad_ring.u_pad_out_clk/pad"]
reason = "the board loads the output port with 10 pF, above the 30 mA pad's Liberty max_capacitance (2.6 pF slow, 9.7 pF fast), while its delay tables reach 30 pF"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo.write_gray_q*", "*u_fifo.read_gray_q*"]
reason = "lane FIFO write and read pointers in Gray code, one bit changes at a time"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.word_q*"]
reason = "lane FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_dp_ctrl.run_request_q*", "u_dp_ctrl.train_request_q*", "u_dp_ctrl.scan_request_q*"]
reason = "run, train and scan requests, levels held until acknowledged; scan_request is set 26 clk cycles or more before train_request rises and holds until the acknowledge falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_ctrl.held_q*", "u_lane_ctrl.ack_q*"]
reason = "held and trained flags, levels"

[[crossing]]
scheme = "static"
from = ["u_dp_ctrl.active_mode_q*"]
reason = "active mode, changes only through a flush while every lane is held"

[[crossing]]
scheme = "static"
from = ["*u_lane_rx.tap_q*", "*u_lane_rx.slip_q*", "*u_lane_rx.index_q*", "*u_lane_rx.error_q*", "u_lane_ctrl.align_error_q*"]
reason = "tap, slip, word index and error, written during a training or a flush's alignment while every lane is held, and read after STATUS.TRAINED or FLUSH_BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "out_ready"]
reason = "outside pins, asynchronous to clk"

[[crossing]]
scheme = "static"
from = ["u_jtag_tap.test_mode_q*", "u_jtag_tap.reset_bypass_q*"]
reason = "test mode changes only while the mode reset holds both domains"

[[crossing]]
scheme = "reset"
from = ["u_jtag_tap.mode_reset_n_q*"]
reason = "mode reset, released through rst_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_jtag_tap.*"]
reason = "the TAP has no TRST pin and takes rst_n unsynchronized; it stays in Test-Logic-Reset on every TCK edge with TMS high, so the release is safe while TMS is high or TCK stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "power-on reset, released through rst_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode both rst_sync outputs are held inactive, so rst_n reaches only the TAP and the rst_sync stages"

[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "out_d*"
modes = ["shift"]
output_ns = [-1.0, 4.0]
load_ff = 10000

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [-1.0, 4.0]
load_ff = 10000

[[timing.port]]
name = "out_clk"
modes = ["shift"]
load_ff = 10000

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 2000

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 2000

[[timing.port]]
name = "spi_miso"
output_ns = [0.0, 0.0]
load_ff = 2000

[[timing.port]]
name = "tdo"
load_ff = 2000

[power]
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
