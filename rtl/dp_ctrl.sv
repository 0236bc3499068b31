module dp_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  mode,
  input  logic [15:0] chan_reset,
  input  logic        flush_cmd,
  input  logic        train_cmd,
  output logic [2:0]  active_mode,
  output logic        flush_busy,
  output logic        train_busy,
  output logic        trained,
  output logic        train_error,
  output logic [15:0] chan_busy,
  output logic [15:0] run_request,
  input  logic [15:0] lane_held_raw,
  output logic        train_request,
  output logic        scan_request,
  input  logic        train_ack_raw,
  input  logic [15:0] lane_error,
  output logic [15:0] lane_read_clear,
  output logic [15:0] asm_hold,
  output logic [15:0] ring_clear,
  output logic [15:0] pkt_hold,
  output logic [15:0] seq_clear,
  input  logic [15:0] pkt_chan_active,
  input  logic        pkt_idle
);

  localparam logic [2:0] SEQ_IDLE = 3'd0;
  localparam logic [2:0] SEQ_STOP = 3'd1;
  localparam logic [2:0] SEQ_MODE = 3'd2;
  localparam logic [2:0] SEQ_CLEAR = 3'd3;
  localparam logic [2:0] SEQ_ALIGN = 3'd4;
  localparam logic [2:0] SEQ_ALIGN_END = 3'd5;
  localparam logic [2:0] SEQ_RELEASE = 3'd6;

  // A held flag is trusted only once the dropped run request has had time to
  // reach the lane side and its answer to come back, 24 clk cycles or about
  // ten lane clock cycles. An older held flag may predate a release that the
  // core has not yet seen.
  localparam logic [4:0] SETTLE_CYCLES = 5'd24;

  logic [15:0] lane_held;
  logic        train_ack;
  logic [2:0]  seq_state_q;
  logic        training_q;
  logic        lanes_enabled_q;
  logic [2:0]  active_mode_q;
  logic        trained_q;
  logic        train_error_q;
  logic [4:0]  settle_count_q;
  logic [15:0] chan_stop_q;
  logic [15:0] chan_cleared_q;

  // lane flag synchronizers
  sync_2ff #(
    .WIDTH (16)
  ) u_held_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_held_raw),
    .q     (lane_held)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_train_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (train_ack_raw),
    .q     (train_ack)
  );

  // channel geometry
  // Lane i belongs to channel i >> lane_shift, where the shift is 0, 1 or 2
  // for one, two or four lanes per channel.
  logic [1:0]  lane_shift;
  logic [15:0] chan_present;
  logic [15:0] chan_held;
  logic [15:0] chan_read_clear;
  logic [15:0] lane_read_clear_next;

  always_comb begin
    case (active_mode_q[1:0])
      2'd0: begin
        lane_shift = 2'd0;
        chan_present = 16'hFFFF;
      end
      2'd1: begin
        lane_shift = 2'd1;
        chan_present = 16'h00FF;
      end
      default: begin
        lane_shift = 2'd2;
        chan_present = 16'h000F;
      end
    endcase
  end

  always_comb begin
    chan_held = chan_present;
    for (int i = 0; i < 16; i++) begin
      if (!lane_held[i]) begin
        chan_held[i >> lane_shift] = 1'b0;
      end
      lane_read_clear_next[i] = chan_read_clear[i >> lane_shift];
    end
  end

  // sequence conditions
  logic        seq_idle;
  logic        settled;
  logic        flush_start;
  logic        datapath_quiet;
  logic        lanes_cleared;
  logic [15:0] chan_start;
  logic [15:0] chan_done;
  logic [15:0] chan_release;
  logic [15:0] chan_running;

  assign seq_idle = seq_state_q == SEQ_IDLE;
  assign settled = settle_count_q == SETTLE_CYCLES;
  assign flush_start = seq_idle & (flush_cmd | train_cmd);
  assign datapath_quiet = settled & (&lane_held) & pkt_idle & ~(|pkt_chan_active);
  assign lanes_cleared = (seq_state_q != SEQ_IDLE) & (seq_state_q != SEQ_STOP);
  assign chan_start = {16{seq_idle}} & chan_present & chan_reset & ~chan_stop_q;
  assign chan_done = {16{seq_idle & settled}} & chan_stop_q & ~chan_cleared_q & chan_held & ~pkt_chan_active;
  assign chan_release = {16{seq_idle}} & chan_cleared_q & ~chan_reset;
  assign chan_running = {16{seq_idle & lanes_enabled_q}} & chan_present & ~chan_stop_q;
  assign chan_read_clear = {16{~lanes_enabled_q | lanes_cleared}} | chan_cleared_q;

  // settle timer
  // Any new stop restarts it, which only lengthens the wait of a channel
  // already stopping.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count_q <= 5'd0;
    end else if (flush_start | (|chan_start)) begin
      settle_count_q <= 5'd0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 5'd1;
    end
  end

  // flush and training sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state_q <= SEQ_IDLE;
      training_q <= 1'b0;
      lanes_enabled_q <= 1'b0;
      active_mode_q <= 3'd0;
      trained_q <= 1'b0;
      train_error_q <= 1'b0;
    end else begin
      case (seq_state_q)
        SEQ_IDLE: begin
          if (flush_start) begin
            seq_state_q <= SEQ_STOP;
            training_q <= train_cmd;
          end
          if (train_cmd) begin
            trained_q <= 1'b0;
            train_error_q <= 1'b0;
          end
        end
        SEQ_STOP: begin
          if (datapath_quiet) begin
            seq_state_q <= SEQ_MODE;
          end
        end
        SEQ_MODE: begin
          active_mode_q <= mode;
          seq_state_q <= SEQ_CLEAR;
        end
        SEQ_CLEAR: begin
          seq_state_q <= SEQ_ALIGN;
        end

        // A flush asks the lane side to align the channels of the new mode,
        // a training to scan and align. The status then describes the lanes
        // as the active mode groups them, once a training has ended.
        SEQ_ALIGN: begin
          if (train_ack) begin
            if (training_q | trained_q | train_error_q) begin
              trained_q <= ~(|lane_error);
              train_error_q <= |lane_error;
            end
            if (training_q) begin
              lanes_enabled_q <= 1'b1;
            end
            seq_state_q <= SEQ_ALIGN_END;
          end
        end
        SEQ_ALIGN_END: begin
          if (!train_ack) begin
            seq_state_q <= SEQ_RELEASE;
          end
        end
        default: begin
          training_q <= 1'b0;
          seq_state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  // channel reset sequences
  // A flush or training sequence freezes them and sets every channel anew at
  // its release, since its clear covers every ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_stop_q <= 16'd0;
      chan_cleared_q <= 16'd0;
    end else if (seq_state_q == SEQ_RELEASE) begin
      chan_stop_q <= chan_present & chan_reset;
      chan_cleared_q <= chan_present & chan_reset;
    end else begin
      chan_stop_q <= (chan_stop_q | chan_start) & ~chan_release;
      chan_cleared_q <= (chan_cleared_q | chan_done) & ~chan_release;
    end
  end

  // registered outputs
  logic [15:0] run_request_q;
  logic [15:0] asm_hold_q;
  logic [15:0] pkt_hold_q;
  logic [15:0] lane_read_clear_q;
  logic [15:0] ring_clear_q;
  logic [15:0] seq_clear_q;
  logic [15:0] chan_busy_q;
  logic        flush_busy_q;
  logic        train_busy_q;
  logic        train_request_q;
  logic        scan_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_request_q <= 16'd0;
      asm_hold_q <= 16'hFFFF;
      pkt_hold_q <= 16'hFFFF;
      lane_read_clear_q <= 16'hFFFF;
      ring_clear_q <= 16'd0;
      seq_clear_q <= 16'd0;
      chan_busy_q <= 16'd0;
      flush_busy_q <= 1'b0;
      train_busy_q <= 1'b0;
      train_request_q <= 1'b0;
      scan_request_q <= 1'b0;
    end else begin
      run_request_q <= chan_running;
      asm_hold_q <= ~chan_running;
      pkt_hold_q <= ~chan_running;
      lane_read_clear_q <= lane_read_clear_next;
      ring_clear_q <= (seq_state_q == SEQ_CLEAR) ? 16'hFFFF : chan_done;
      seq_clear_q <= (seq_state_q == SEQ_CLEAR) ? 16'hFFFF : chan_done;
      chan_busy_q <= chan_present & (chan_reset | chan_stop_q);
      flush_busy_q <= ~seq_idle & ~training_q;
      train_busy_q <= ~seq_idle & training_q;
      train_request_q <= seq_state_q == SEQ_ALIGN;
      scan_request_q <= training_q;
    end
  end

  assign active_mode = active_mode_q;
  assign flush_busy = flush_busy_q;
  assign train_busy = train_busy_q;
  // status flags wait for TRAIN_BUSY to fall
  assign trained = trained_q & ~train_busy_q;
  assign train_error = train_error_q & ~train_busy_q;
  assign chan_busy = chan_busy_q;
  assign run_request = run_request_q;
  assign train_request = train_request_q;
  assign scan_request = scan_request_q;
  assign lane_read_clear = lane_read_clear_q;
  assign asm_hold = asm_hold_q;
  assign ring_clear = ring_clear_q;
  assign pkt_hold = pkt_hold_q;
  assign seq_clear = seq_clear_q;

endmodule
