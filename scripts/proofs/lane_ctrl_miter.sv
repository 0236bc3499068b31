module lane_ctrl_miter (
  input  logic        lane_clock,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  active_mode,
  input  logic        train_request,
  input  logic [15:0] lane_train_done,
  input  logic [15:0] lane_train_error,
  input  logic [31:0] lane_word_index,
  input  logic [15:0] lane_first_word,
  input  logic [15:0] lane_pattern_word,
  input  logic [15:0] run_request,
  output logic        mismatch
);

  logic        strobe [2];
  logic        strobe_frame [2];
  logic        train_ack [2];
  logic [15:0] lane_train_start [2];
  logic [15:0] lane_late_adjust [2];
  logic [31:0] lane_phase_load [2];
  logic [15:0] lane_phase_load_en [2];
  logic [15:0] lane_align_error [2];
  logic [15:0] lane_held [2];
  logic [15:0] lane_write_enable [2];
  logic [15:0] lane_write_clear [2];

  lane_ctrl u_original (
    .lane_clock, .lane_rst_n, .scan_en, .active_mode, .train_request, .lane_train_done, .lane_train_error,
    .lane_word_index, .lane_first_word, .lane_pattern_word, .run_request,
    .strobe             (strobe[0]),
    .strobe_frame       (strobe_frame[0]),
    .train_ack          (train_ack[0]),
    .lane_train_start   (lane_train_start[0]),
    .lane_late_adjust   (lane_late_adjust[0]),
    .lane_phase_load    (lane_phase_load[0]),
    .lane_phase_load_en (lane_phase_load_en[0]),
    .lane_align_error   (lane_align_error[0]),
    .lane_held          (lane_held[0]),
    .lane_write_enable  (lane_write_enable[0]),
    .lane_write_clear   (lane_write_clear[0])
  );

  lane_ctrl_mutant u_mutant (
    .lane_clock, .lane_rst_n, .scan_en, .active_mode, .train_request, .lane_train_done, .lane_train_error,
    .lane_word_index, .lane_first_word, .lane_pattern_word, .run_request,
    .strobe             (strobe[1]),
    .strobe_frame       (strobe_frame[1]),
    .train_ack          (train_ack[1]),
    .lane_train_start   (lane_train_start[1]),
    .lane_late_adjust   (lane_late_adjust[1]),
    .lane_phase_load    (lane_phase_load[1]),
    .lane_phase_load_en (lane_phase_load_en[1]),
    .lane_align_error   (lane_align_error[1]),
    .lane_held          (lane_held[1]),
    .lane_write_enable  (lane_write_enable[1]),
    .lane_write_clear   (lane_write_clear[1])
  );

  // the lanes' side, which lane_rx_done proves of every lane receiver
  // A lane's train_done rises only two lane clock edges after a strobe, and is
  // low after an edge that saw train_start. The receivers see the outputs of
  // the copy they belong to, which the comparison requires to agree.
  logic        strobe_1_q = 1'b0;
  logic        strobe_2_q = 1'b0;
  logic [15:0] start_1_q = 16'd0;
  logic [15:0] done_1_q = 16'd0;
  logic        violated_q = 1'b0;
  logic        lanes_hold;

  always @(posedge lane_clock) begin
    strobe_1_q <= strobe[0];
    strobe_2_q <= strobe_1_q;
    start_1_q <= lane_train_start[0];
    done_1_q <= lane_train_done;
  end

  // the bad input drops the lanes' side, and the mutant must then be seen
`ifdef ANY_LANES
  assign lanes_hold = 1'b1;
`else
  assign lanes_hold = ((lane_train_done & ~done_1_q) == 16'd0 || strobe_2_q) && ((start_1_q & lane_train_done) == 16'd0);
`endif

  always @($global_clock) begin
    violated_q <= violated_q || !lanes_hold;
  end

  // every pin in every step, while the lanes behave
  assign mismatch = !violated_q && lanes_hold && (
                      (strobe[0] != strobe[1]) || (strobe_frame[0] != strobe_frame[1]) || (train_ack[0] != train_ack[1])
                      || (lane_train_start[0] != lane_train_start[1]) || (lane_late_adjust[0] != lane_late_adjust[1])
                      || (lane_phase_load[0] != lane_phase_load[1]) || (lane_phase_load_en[0] != lane_phase_load_en[1])
                      || (lane_align_error[0] != lane_align_error[1]) || (lane_held[0] != lane_held[1])
                      || (lane_write_enable[0] != lane_write_enable[1]) || (lane_write_clear[0] != lane_write_clear[1]));

endmodule
