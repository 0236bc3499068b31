module lane_rx_miter_idle (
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
  output logic       mismatch,
  output logic       zz_idle_fails
);

  // the original copy's state, joined to these wires by the proof
  logic [2:0] state;
  logic       result_valid;

  lane_rx_miter u_miter (.*);

  // what lane_rx_idle proves of the original, given to the proof as a constraint
  assign zz_idle_fails = (state == 3'd0) && result_valid;

endmodule
