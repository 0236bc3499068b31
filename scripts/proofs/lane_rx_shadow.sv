module lane_rx_shadow (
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
  output logic       violation,
  output logic       zz_cycle_fails
);

  // the receiver's own signals, joined to these wires by the proof
  logic       train_clock;
  logic [2:0] state;
  logic [6:0] cycle;
  logic       result_valid;
  logic       usable_found;
  logic       in_run;
  logic [5:0] run_start;
  logic [5:0] run_length;
  logic       candidate_valid;
  logic       candidate_usable;
  logic [5:0] best_start;
  logic [5:0] best_length;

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

  // the mutant's best run, beside the receiver
  // Mutant 18 changes only candidate_valid, which only this block reads, and
  // the block's registers are read only where the tap is chosen. The block is
  // the RTL's, with the mutant's offers at cycle 1 of any state.
  logic       shadow_candidate_valid;
  logic       shadow_usable_found_q;
  logic [5:0] shadow_best_start_q;
  logic [5:0] shadow_best_length_q;

  assign shadow_candidate_valid = candidate_valid || (cycle == 7'd1 && in_run);

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      shadow_usable_found_q <= 1'b0;
      shadow_best_start_q <= 6'd0;
      shadow_best_length_q <= 6'd0;
    end else if (train_start) begin
      shadow_usable_found_q <= 1'b0;
      shadow_best_start_q <= 6'd0;
      shadow_best_length_q <= 6'd0;
    end else if (shadow_candidate_valid && !shadow_usable_found_q) begin
      if (candidate_usable) begin
        shadow_usable_found_q <= 1'b1;
        shadow_best_start_q <= run_start;
        shadow_best_length_q <= run_length;
      end else if (run_length > shadow_best_length_q) begin
        shadow_best_start_q <= run_start;
        shadow_best_length_q <= run_length;
      end
    end
  end

  // both best runs agree where PICK takes the tap from them
  // Between offers of the open run the mutant's best run may be a longer part
  // of that run from its start, which makes the comparison inductive.
  logic best_equal;
  logic best_related;

  assign best_equal = (shadow_best_start_q == best_start) && (shadow_best_length_q == best_length);
  assign best_related = best_equal
                        || (!usable_found && in_run && shadow_best_start_q == run_start
                            && best_length < shadow_best_length_q && shadow_best_length_q <= run_length);
  assign violation = !best_related || ((state == 3'd2) && (cycle == 7'd2) && !best_equal)
                     || (shadow_usable_found_q != usable_found);

  // what lane_rx_cycle proves of the receiver, given to the proof as a constraint
  assign zz_cycle_fails = (cycle == 7'd1) && result_valid;

endmodule
