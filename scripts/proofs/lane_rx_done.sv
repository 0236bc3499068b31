module lane_rx_done (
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

  logic train_done;

  // verilator lint_off PINCONNECTEMPTY
  lane_rx u_lane_rx (
    .lane_clock, .lane_rst_n, .lane_d, .scan_en, .strobe, .strobe_frame, .train_start, .late_adjust,
    .phase_load, .phase_load_en, .write_enable, .write_clear, .clk, .rst_n, .read_clear, .read_en,
    .train_done   (train_done),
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

  // what lane_ctrl_miter takes of each lane, for any inputs
  logic strobe_1_q = 1'b0;
  logic strobe_2_q = 1'b0;
  logic start_1_q = 1'b0;
  logic done_1_q = 1'b0;

  always @(posedge lane_clock) begin
    strobe_1_q <= strobe;
    strobe_2_q <= strobe_1_q;
    start_1_q <= train_start;
    done_1_q <= train_done;
  end

  assign violation = (train_done && !done_1_q && !strobe_2_q) || (start_1_q && train_done);

endmodule
