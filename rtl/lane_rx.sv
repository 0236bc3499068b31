module lane_rx #(
  parameter int LANE_TAPS = 56,
  parameter int LEAD_CELLS = 11
) (
  input  logic        lane_clock,
  input  logic        lane_rst_n,
  input  logic        lane_d,
  input  logic        scan_en,
  input  logic        strobe,
  input  logic        strobe_frame,
  input  logic        train_start,
  output logic        train_done,
  output logic        train_error,
  output logic [1:0]  word_index,
  input  logic        late_adjust,
  input  logic [1:0]  phase_load,
  input  logic        phase_load_en,
  output logic        first_word,
  output logic        pattern_word,
  input  logic        write_enable,
  input  logic        write_clear,
  output logic [5:0]  tap,
  output logic [4:0]  slip,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_clear,
  input  logic        read_en,
  output logic [15:0] read_word,
  output logic        read_empty
);

  localparam logic [15:0] TRAIN_WORD0 = 16'h22ED;
  localparam logic [15:0] TRAIN_WORD1 = 16'hD3A9;
  localparam logic [15:0] TRAIN_WORD2 = 16'h6473;
  localparam logic [5:0] LAST_TAP = 6'(LANE_TAPS - 1);
  localparam logic [5:0] COMPLETE_TAPS = 6'd4;
  localparam logic [5:0] CUT_TAPS = 6'd8;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    PICK,
    SETTLE,
    SEARCH
  } train_state_t;

  logic        delayed;
  logic        capture_rise_q;
  logic        capture_fall_q;
  logic        fall_hold_q;
  logic [63:0] shift_q;
  logic [15:0] word_q;
  logic        word_valid_q;
  logic        word_write_q;
  logic [1:0]  phase_q;
  logic        pair_differs;
  logic        snapshot_differs;

  logic        train_clock;
  logic        train_clock_enable;
  train_state_t state_q;
  logic [6:0]  cycle_q;
  logic [5:0]  tap_q;
  logic        mismatch_q;
  logic [47:0] snapshot_q;
  logic        changed_q;
  logic        result_valid_q;
  logic        result_pass_q;
  logic        result_changed_q;
  logic [5:0]  result_tap_q;
  logic        in_run_q;
  logic        run_bounded_q;
  logic [5:0]  run_start_q;
  logic [5:0]  run_length_q;
  logic        candidate_valid;
  logic        candidate_usable;
  logic [5:0]  centre_offset;
  logic        usable_found_q;
  logic [5:0]  best_start_q;
  logic [5:0]  best_length_q;
  logic        no_pass_q;
  logic [4:0]  slip_q;
  logic [3:0]  search_count_q;
  logic        matched_q;
  logic [1:0]  index_q;
  logic        done_q;
  logic        error_q;
  logic        word_matches;
  logic [1:0]  word_match_index;
  logic        tap_end;
  logic        scan_end;
  logic        search_end;

  // delay line and capture
  delay_line #(
    .LANE_TAPS  (LANE_TAPS),
    .LEAD_CELLS (LEAD_CELLS)
  ) u_delay_line (
    .data_in  (lane_d),
    .tap      (tap_q),
    .data_out (delayed)
  );

  always_ff @(negedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture_fall_q <= 1'b0;
    end else begin
      capture_fall_q <= delayed;
    end
  end

  always_ff @(posedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture_rise_q <= 1'b0;
    end else begin
      capture_rise_q <= delayed;
    end
  end

  // deserializer, newest bit at bit 0
  // The falling-edge bit waits one rising edge so that it enters ahead of the
  // rising-edge bit that followed it on the pin.
  always_ff @(posedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      fall_hold_q <= 1'b0;
      shift_q <= 64'd0;
    end else begin
      fall_hold_q <= capture_fall_q;
      shift_q <= {shift_q[61:0], fall_hold_q, capture_rise_q};
    end
  end

  // word at the strobe
  // word_q holds the word until the next strobe. first_word and pattern_word
  // describe it from the cycle after the strobe, and the FIFO takes it one
  // cycle later still, so that lane_ctrl can start a channel at this word.
  always_ff @(posedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      word_q <= 16'd0;
      word_valid_q <= 1'b0;
      word_write_q <= 1'b0;
    end else begin
      word_valid_q <= strobe;
      word_write_q <= word_valid_q;
      if (strobe) begin
        word_q <= shift_q[{1'b0, slip_q} +: 16];
      end
    end
  end

  // phase counter, frame index of the word at the next strobe
  // phase_load is the frame index of the word taken at its own strobe, so the
  // word in word_q is a frame's first word when the counter stands at 1.
  always_ff @(posedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      phase_q <= 2'd0;
    end else if (strobe && phase_load_en) begin
      phase_q <= (phase_load == 2'd2) ? 2'd0 : phase_load + 2'd1;
    end else if (strobe) begin
      phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
    end
  end

  assign first_word = (phase_q == 2'd1);
  assign pattern_word = (word_q == TRAIN_WORD0);

  // lane FIFO
  // verilator lint_off PINCONNECTEMPTY
  lane_fifo u_fifo (
    .wr_clk   (lane_clock),
    .wr_rst_n (lane_rst_n),
    .wr_clear (write_clear),
    .wr_en    (word_write_q && write_enable),
    .wr_data  (word_q),
    .wr_full  (),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_clear (read_clear),
    .rd_en    (read_en),
    .rd_data  (read_word),
    .rd_empty (read_empty)
  );
  // verilator lint_on PINCONNECTEMPTY

  // training clock, stopped outside training
  assign train_clock_enable = train_start || (state_q != IDLE) || phase_load_en;

  clk_gate u_train_gate (
    .clk         (lane_clock),
    .enable      (train_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (train_clock)
  );

  // training sequence
  assign tap_end = (cycle_q == 7'd127);
  assign scan_end = (state_q == SCAN) && tap_end && (tap_q == LAST_TAP);
  assign search_end = (state_q == SEARCH) && word_valid_q && (search_count_q == 4'd15);

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      state_q <= IDLE;
      cycle_q <= 7'd0;
    end else if (train_start) begin
      state_q <= SCAN;
      cycle_q <= 7'd0;
    end else begin
      case (state_q)
        SCAN: begin
          cycle_q <= cycle_q + 7'd1;
          if (scan_end) begin
            state_q <= PICK;
          end
        end
        PICK: begin
          cycle_q <= cycle_q + 7'd1;
          if (cycle_q == 7'd2) begin
            state_q <= SETTLE;
            cycle_q <= 7'd0;
          end
        end
        SETTLE: begin
          cycle_q <= cycle_q + 7'd1;
          if (cycle_q == 7'd31) begin
            state_q <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_end) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // eye scan, one tap per 128 cycles
  // The newest pair is compared with the pair 48 bits older, one pattern
  // period, after 32 cycles that flush the old tap out of the compare.
  assign pair_differs = (shift_q[1:0] != shift_q[49:48]);

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      mismatch_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_pass_q <= 1'b0;
      result_tap_q <= 6'd0;
    end else if (train_start) begin
      mismatch_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= (state_q == SCAN) && tap_end;
      if (state_q == SCAN && tap_end) begin
        mismatch_q <= 1'b0;
        result_pass_q <= !(mismatch_q || pair_differs);
        result_tap_q <= tap_q;
      end else if (state_q == SCAN && cycle_q[6:5] != 2'd0) begin
        mismatch_q <= mismatch_q || pair_differs;
      end
    end
  end

  // pattern snapshot at frame strobes
  // Every snapshot of a passing tap is the same, so the first one of a tap is
  // compared with the last one of the tap before. The flag matters only when
  // both taps pass.
  assign snapshot_differs = (shift_q[47:0] != snapshot_q);

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      snapshot_q <= 48'd0;
      changed_q <= 1'b0;
      result_changed_q <= 1'b0;
    end else if (train_start) begin
      changed_q <= 1'b0;
      result_changed_q <= 1'b0;
    end else if (state_q == SCAN && tap_end) begin
      changed_q <= 1'b0;
      result_changed_q <= changed_q || (strobe_frame && snapshot_differs);
      if (strobe_frame) begin
        snapshot_q <= shift_q[47:0];
      end
    end else if (state_q == SCAN && cycle_q[6:5] != 2'd0 && strobe_frame) begin
      snapshot_q <= shift_q[47:0];
      changed_q <= changed_q || snapshot_differs;
    end
  end

  // runs of passing taps
  // A run closed by a failing tap or a snapshot change is usable when one of
  // them also opened it and it holds four taps, or when it opened at tap 0 and
  // holds eight. A run still open after the last tap is offered in the second
  // cycle of PICK and is never usable.
  assign candidate_valid = (result_valid_q && in_run_q && (!result_pass_q || result_changed_q))
                           || (state_q == PICK && cycle_q == 7'd1 && in_run_q);
  assign candidate_usable = result_valid_q
                            && (run_bounded_q ? (run_length_q >= COMPLETE_TAPS) : (run_length_q >= CUT_TAPS));

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_run_q <= 1'b0;
      run_bounded_q <= 1'b0;
      run_start_q <= 6'd0;
      run_length_q <= 6'd0;
    end else if (train_start) begin
      in_run_q <= 1'b0;
      run_bounded_q <= 1'b0;
      run_start_q <= 6'd0;
      run_length_q <= 6'd0;
    end else if (result_valid_q) begin
      in_run_q <= result_pass_q;
      if (result_pass_q && (!in_run_q || result_changed_q)) begin
        run_bounded_q <= (result_tap_q != 6'd0);
        run_start_q <= result_tap_q;
        run_length_q <= 6'd1;
      end else if (result_pass_q) begin
        run_length_q <= run_length_q + 6'd1;
      end
    end
  end

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      usable_found_q <= 1'b0;
      best_start_q <= 6'd0;
      best_length_q <= 6'd0;
    end else if (train_start) begin
      usable_found_q <= 1'b0;
      best_start_q <= 6'd0;
      best_length_q <= 6'd0;
    end else if (candidate_valid && !usable_found_q) begin
      if (candidate_usable) begin
        usable_found_q <= 1'b1;
        best_start_q <= run_start_q;
        best_length_q <= run_length_q;
      end else if (run_length_q > best_length_q) begin
        best_start_q <= run_start_q;
        best_length_q <= run_length_q;
      end
    end
  end

  // tap select, scanned and then the centre of the chosen run
  // Of the two middle taps of an even run the earlier one is taken.
  assign centre_offset = (best_length_q == 6'd0) ? 6'd0 : ((best_length_q - 6'd1) >> 1);

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      tap_q <= 6'd0;
      no_pass_q <= 1'b0;
    end else if (train_start) begin
      tap_q <= 6'd0;
      no_pass_q <= 1'b0;
    end else if (state_q == SCAN && tap_end && !scan_end) begin
      tap_q <= tap_q + 6'd1;
    end else if (state_q == PICK && cycle_q == 7'd2) begin
      tap_q <= best_start_q + centre_offset;
      no_pass_q <= (best_length_q == 6'd0);
    end
  end

  // slip search, one slip per strobe
  // All lanes search for 16 strobes, so word_index is the frame index of the
  // word at the last search strobe on every lane.
  assign word_matches = (word_q == TRAIN_WORD0) || (word_q == TRAIN_WORD1) || (word_q == TRAIN_WORD2);
  assign word_match_index = (word_q == TRAIN_WORD0) ? 2'd0 : (word_q == TRAIN_WORD1) ? 2'd1 : 2'd2;

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      slip_q <= 5'd0;
      search_count_q <= 4'd0;
      matched_q <= 1'b0;
      index_q <= 2'd0;
    end else if (train_start) begin
      slip_q <= 5'd0;
      search_count_q <= 4'd0;
      matched_q <= 1'b0;
      index_q <= 2'd0;
    end else if (state_q == SEARCH && word_valid_q) begin
      search_count_q <= search_count_q + 4'd1;
      if (matched_q) begin
        index_q <= (index_q == 2'd2) ? 2'd0 : index_q + 2'd1;
      end else if (word_matches) begin
        matched_q <= 1'b1;
        index_q <= word_match_index;
      end else if (search_count_q != 4'd15) begin
        slip_q <= slip_q + 5'd1;
      end
    end else if (strobe && phase_load_en) begin
      slip_q <= {late_adjust, slip_q[3:0]};
    end
  end

  always_ff @(posedge train_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else if (train_start) begin
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else if (search_end) begin
      done_q <= 1'b1;
      error_q <= no_pass_q || !(matched_q || word_matches);
    end
  end

  assign train_done = done_q;
  assign train_error = error_q;
  assign word_index = index_q;
  assign tap = tap_q;
  assign slip = slip_q;

endmodule
