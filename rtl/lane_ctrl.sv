module lane_ctrl (
  input  logic        lane_clock,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  output logic        strobe,
  output logic        strobe_frame,
  input  logic [2:0]  active_mode,
  input  logic        train_request,
  input  logic        scan_request,
  output logic        train_ack,
  output logic [15:0] lane_train_start,
  input  logic [15:0] lane_train_done,
  input  logic [15:0] lane_train_error,
  input  logic [31:0] lane_word_index,
  output logic [15:0] lane_late_adjust,
  output logic [31:0] lane_phase_load,
  output logic [15:0] lane_phase_load_en,
  output logic [15:0] lane_align_error,
  input  logic [15:0] lane_first_word,
  input  logic [15:0] lane_pattern_word,
  input  logic [15:0] run_request,
  output logic [15:0] lane_held,
  output logic [15:0] lane_write_enable,
  output logic [15:0] lane_write_clear
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    GROUP,
    REFERENCE,
    LOAD,
    DONE
  } train_state_t;

  logic [2:0]  count_q;
  logic        strobe_q;
  logic        strobe_next;
  logic [1:0]  frame_count_q;
  logic        strobe_frame_q;
  logic        word_cycle;
  logic        width_unused;
  logic        four_lanes;
  logic        two_lanes;
  logic        train_request_sync;
  logic        scan_request_sync;
  logic [15:0] run_sync;
  logic [15:0] lane_run;
  logic [15:0] channel_first_word;
  logic [15:0] channel_pattern_word;
  logic [15:0] lane_failed;
  logic [15:0] channel_failed;

  train_state_t state_q;
  logic        start_q;
  logic        training_q;
  logic        scanning_q;
  logic        trained_q;
  logic        ack_q;
  logic        all_done;

  logic        align_clock;
  logic [1:0]  offset_q;
  logic [2:0]  lane_has [16];
  logic [2:0]  channel_has_q [16];
  logic [1:0]  reference_q [16];
  logic [15:0] late_adjust_q;
  logic [15:0] align_error_q;
  logic [31:0] phase_load_q;
  logic        phase_load_en_q;

  logic [15:0] write_clear_q;
  logic [15:0] held_q;

  // word strobe, one cycle in eight
  // strobe_frame marks every third strobe, the same point of the training
  // pattern for the eye scan snapshots of all taps.
  assign strobe_next = (count_q == 3'd6);
  assign word_cycle = (count_q == 3'd0);

  always_ff @(posedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      count_q <= 3'd0;
      strobe_q <= 1'b0;
      frame_count_q <= 2'd0;
      strobe_frame_q <= 1'b0;
    end else begin
      count_q <= count_q + 3'd1;
      strobe_q <= strobe_next;
      strobe_frame_q <= strobe_next && (frame_count_q == 2'd0);
      if (strobe_q) begin
        frame_count_q <= (frame_count_q == 2'd2) ? 2'd0 : frame_count_q + 2'd1;
      end
    end
  end

  assign strobe = strobe_q;
  assign strobe_frame = strobe_frame_q;

  // mode, lanes code 3 acts as 2
  // Both sample widths start a channel at a frame boundary, so the width bit
  // is not read here.
  assign width_unused = active_mode[2];
  assign four_lanes = active_mode[1];
  assign two_lanes = !active_mode[1] && active_mode[0];

  // request synchronizers
  sync_2ff u_train_sync (
    .clk   (lane_clock),
    .rst_n (lane_rst_n),
    .d     (train_request),
    .q     (train_request_sync)
  );

  sync_2ff u_scan_sync (
    .clk   (lane_clock),
    .rst_n (lane_rst_n),
    .d     (scan_request),
    .q     (scan_request_sync)
  );

  for (genvar c = 0; c < 16; c++) begin : g_run
    sync_2ff u_sync (
      .clk   (lane_clock),
      .rst_n (lane_rst_n),
      .d     (run_request[c]),
      .q     (run_sync[c])
    );
  end

  // channel of each lane
  for (genvar i = 0; i < 16; i++) begin : g_lane_channel
    assign lane_run[i] = four_lanes ? run_sync[i/4]
                       : two_lanes ? run_sync[i/2]
                       : run_sync[i];
    assign channel_first_word[i] = four_lanes ? lane_first_word[i&~3]
                                 : two_lanes ? lane_first_word[i&~1]
                                 : lane_first_word[i];
    assign channel_pattern_word[i] = four_lanes ? &lane_pattern_word[i&~3 +: 4]
                                   : two_lanes ? &lane_pattern_word[i&~1 +: 2]
                                   : lane_pattern_word[i];
  end

  // training and alignment sequence
  // A request without scan_request, which every flush makes, skips the eye
  // scan and aligns the channels of the active mode anew from the word
  // indices of the last training.
  assign all_done = &lane_train_done;

  always_ff @(posedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      state_q <= IDLE;
      start_q <= 1'b0;
      training_q <= 1'b0;
      scanning_q <= 1'b0;
      trained_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (train_request_sync && scan_request_sync) begin
            state_q <= SCAN;
            start_q <= 1'b1;
            training_q <= 1'b1;
            scanning_q <= 1'b1;
            trained_q <= 1'b0;
          end else if (train_request_sync) begin
            state_q <= GROUP;
            training_q <= 1'b1;
            scanning_q <= 1'b0;
          end
        end
        SCAN: begin
          if (!start_q && all_done) begin
            state_q <= GROUP;
          end
        end
        GROUP: begin
          state_q <= REFERENCE;
        end
        REFERENCE: begin
          state_q <= LOAD;
        end
        LOAD: begin
          if (phase_load_en_q) begin
            state_q <= DONE;
            training_q <= 1'b0;
            trained_q <= trained_q || scanning_q;
            ack_q <= 1'b1;
          end
        end
        DONE: begin
          if (!train_request_sync) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign train_ack = ack_q;
  assign lane_train_start = {16{start_q}};

  // alignment clock, stopped outside the sequence
  clk_gate u_align_gate (
    .clk         (lane_clock),
    .enable      (training_q),
    .test_enable (scan_en),
    .gated_clk   (align_clock)
  );

  // strobes since the last search strobe
  // train_done rises between the last search strobe and the next one, so the
  // first strobe after it is one word past the lanes' word_index. The count
  // runs on the ungated clock, since a flush aligns the lanes again long
  // after the training.
  always_ff @(posedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      offset_q <= 2'd0;
    end else if (state_q == SCAN) begin
      offset_q <= 2'd1;
    end else if (strobe_q) begin
      offset_q <= (offset_q == 2'd2) ? 2'd0 : offset_q + 2'd1;
    end
  end

  // indices present in each channel, lanes with a training error left out
  for (genvar i = 0; i < 16; i++) begin : g_lane_has
    assign lane_has[i][0] = !lane_train_error[i] && (lane_word_index[2*i +: 2] == 2'd0);
    assign lane_has[i][1] = !lane_train_error[i] && (lane_word_index[2*i +: 2] == 2'd1);
    assign lane_has[i][2] = !lane_train_error[i] && (lane_word_index[2*i +: 2] == 2'd2);
  end

  always_ff @(posedge align_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        channel_has_q[i] <= 3'd0;
      end
    end else if (state_q == GROUP) begin
      for (int i = 0; i < 16; i++) begin
        if (four_lanes) begin
          channel_has_q[i] <= lane_has[i&~3] | lane_has[(i&~3)+1] | lane_has[(i&~3)+2] | lane_has[(i&~3)+3];
        end else if (two_lanes) begin
          channel_has_q[i] <= lane_has[i&~1] | lane_has[(i&~1)+1];
        end else begin
          channel_has_q[i] <= lane_has[i];
        end
      end
    end
  end

  // reference, the latest index present
  // Of two indices the one that precedes the other modulo 3 is the reference
  // (2 for 2 and 0), and lanes that found the other take the previous word.
  // Three indices cannot be aligned.
  always_ff @(posedge align_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        reference_q[i] <= 2'd0;
      end
      late_adjust_q <= 16'd0;
      align_error_q <= 16'd0;
    end else if (start_q) begin
      late_adjust_q <= 16'd0;
      align_error_q <= 16'd0;
    end else if (state_q == REFERENCE) begin
      for (int i = 0; i < 16; i++) begin
        case (channel_has_q[i])
          3'b011: reference_q[i] <= 2'd0;
          3'b010: reference_q[i] <= 2'd1;
          3'b110: reference_q[i] <= 2'd1;
          3'b100: reference_q[i] <= 2'd2;
          3'b101: reference_q[i] <= 2'd2;
          default: reference_q[i] <= 2'd0;
        endcase
        case (channel_has_q[i])
          3'b011: late_adjust_q[i] <= lane_has[i][1];
          3'b110: late_adjust_q[i] <= lane_has[i][2];
          3'b101: late_adjust_q[i] <= lane_has[i][0];
          default: late_adjust_q[i] <= 1'b0;
        endcase
        align_error_q[i] <= (channel_has_q[i] == 3'b111);
      end
    end
  end

  // phase load at the first strobe after the reference
  always_ff @(posedge align_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      phase_load_q <= 32'd0;
      phase_load_en_q <= 1'b0;
    end else if (state_q == LOAD && strobe_next && !phase_load_en_q) begin
      phase_load_en_q <= 1'b1;
      for (int i = 0; i < 16; i++) begin
        case ({reference_q[i], offset_q})
          4'b00_01: phase_load_q[2*i +: 2] <= 2'd1;
          4'b00_10: phase_load_q[2*i +: 2] <= 2'd2;
          4'b01_00: phase_load_q[2*i +: 2] <= 2'd1;
          4'b01_01: phase_load_q[2*i +: 2] <= 2'd2;
          4'b10_00: phase_load_q[2*i +: 2] <= 2'd2;
          4'b10_10: phase_load_q[2*i +: 2] <= 2'd1;
          default: phase_load_q[2*i +: 2] <= 2'd0;
        endcase
      end
    end else begin
      phase_load_en_q <= 1'b0;
    end
  end

  assign lane_late_adjust = late_adjust_q;
  assign lane_align_error = align_error_q;
  assign lane_phase_load = phase_load_q;
  assign lane_phase_load_en = {16{phase_load_en_q}};

  // channels with a failed lane
  for (genvar i = 0; i < 16; i++) begin : g_lane_failed
    assign lane_failed[i] = lane_train_error[i] || align_error_q[i];
    assign channel_failed[i] = four_lanes ? |lane_failed[i&~3 +: 4]
                             : two_lanes ? |lane_failed[i&~1 +: 2]
                             : lane_failed[i];
  end

  // write release and hold per lane
  // A channel starts with the first frame word that is not T0 on all of its
  // lanes, judged in the cycle after the strobe, while the lanes still hold
  // that word for the FIFO. A channel with a lane error stays held until a
  // training or a mode change clears the error.
  always_ff @(posedge lane_clock or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_clear_q <= 16'hFFFF;
      held_q <= 16'hFFFF;
    end else begin
      held_q <= write_clear_q;
      for (int i = 0; i < 16; i++) begin
        if (!lane_run[i] || training_q || !trained_q || channel_failed[i]) begin
          write_clear_q[i] <= 1'b1;
        end else if (word_cycle && channel_first_word[i] && !channel_pattern_word[i]) begin
          write_clear_q[i] <= 1'b0;
        end
      end
    end
  end

  assign lane_held = held_q;
  assign lane_write_enable = ~write_clear_q;
  assign lane_write_clear = write_clear_q;

endmodule
