module lane_rx_miter (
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
  output logic       mismatch
);

  logic        train_done [2];
  logic        train_error [2];
  logic [1:0]  word_index [2];
  logic        first_word [2];
  logic        pattern_word [2];
  logic [5:0]  tap [2];
  logic [4:0]  slip [2];
  logic [15:0] read_word [2];
  logic        read_empty [2];

  // The delay line is the RTL's, with the cells' functions and no delay. Any
  // sampled value of its output is an input sequence on lane_d, and both
  // copies see the same one for as long as their taps agree, which the
  // comparison below requires.
  lane_rx u_original (
    .lane_clock, .lane_rst_n, .lane_d, .scan_en, .strobe, .strobe_frame, .train_start, .late_adjust,
    .phase_load, .phase_load_en, .write_enable, .write_clear, .clk, .rst_n, .read_clear, .read_en,
    .train_done   (train_done[0]),
    .train_error  (train_error[0]),
    .word_index   (word_index[0]),
    .first_word   (first_word[0]),
    .pattern_word (pattern_word[0]),
    .tap          (tap[0]),
    .slip         (slip[0]),
    .read_word    (read_word[0]),
    .read_empty   (read_empty[0])
  );

  lane_rx_mutant u_mutant (
    .lane_clock, .lane_rst_n, .lane_d, .scan_en, .strobe, .strobe_frame, .train_start, .late_adjust,
    .phase_load, .phase_load_en, .write_enable, .write_clear, .clk, .rst_n, .read_clear, .read_en,
    .train_done   (train_done[1]),
    .train_error  (train_error[1]),
    .word_index   (word_index[1]),
    .first_word   (first_word[1]),
    .pattern_word (pattern_word[1]),
    .tap          (tap[1]),
    .slip         (slip[1]),
    .read_word    (read_word[1]),
    .read_empty   (read_empty[1])
  );

  // every pin in every step
  assign mismatch = (train_done[0] != train_done[1]) || (train_error[0] != train_error[1])
                    || (word_index[0] != word_index[1]) || (first_word[0] != first_word[1])
                    || (pattern_word[0] != pattern_word[1]) || (tap[0] != tap[1]) || (slip[0] != slip[1])
                    || (read_word[0] != read_word[1]) || (read_empty[0] != read_empty[1]);

endmodule
