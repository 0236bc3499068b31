module lane_rx_cycle (
  input  logic       lane_clock,
  input  logic       lane_rst_n,
  input  logic       lane_d,
  input  logic       scan_en,
  input  logic       strobe,
  input  logic       strobe_frame,
  input  logic       train_start,
  input  logic       late_adjust,
  input  logic [1:0] phase_load,
  input  logic       phase_load_en,
  input  logic       write_enable,
  input  logic       write_clear,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_clear,
  input  logic       read_en,
  output logic       violation
);

  // the receiver's own state, joined to these wires by the proof
  logic [6:0] cycle;
  logic       result_valid;

  // verilator lint_off PINCONNECTEMPTY
  lane_rx u_lane_rx (
    .lane_clock, .lane_rst_n, .lane_d, .scan_en, .strobe, .strobe_frame, .train_start, .late_adjust,
    .phase_load, .phase_load_en, .write_enable, .write_clear, .clk, .rst_n, .read_clear, .read_en,
    .train_done   (),
    .train_error  (),
    .word_index   (),
    .first_word   (),
    .pattern_word (),
    .tap          (),
    .slip         (),
    .read_word    (),
    .read_empty   ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // no scan result stands in cycle 1 of a tap
  assign violation = (cycle == 7'd1) && result_valid;

endmodule
