module chan_asm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   active_mode,
  input  logic [15:0]  lane_empty,
  input  logic [255:0] lane_word,
  output logic [15:0]  lane_read,
  input  logic [15:0]  chan_hold,
  input  logic [47:0]  timestamp,
  output logic         req_valid,
  output logic [3:0]   req_chan,
  output logic         req_tag,
  output logic         req_last,
  output logic [63:0]  req_data
);

  // mode
  // Lanes code 3 acts as code 2, four lanes per channel.
  logic       wide;
  logic [1:0] lane_shift;
  logic [1:0] last_lane;
  logic [3:0] group_bytes;

  assign wide = active_mode[2];
  assign lane_shift = active_mode[1] ? 2'd2 : {1'b0, active_mode[0]};
  assign last_lane = active_mode[1] ? 2'd3 : {1'b0, active_mode[0]};
  assign group_bytes = 4'd2 << lane_shift;

  // service and packing state
  logic        serve_active_q;
  logic [3:0]  serve_chan_q;
  logic [1:0]  serve_lane_q;
  logic [3:0]  last_served_q;

  logic [7:0]  group_byte_q [8];
  logic        group_valid_q;
  logic [3:0]  group_chan_q;
  logic [47:0] group_time_q;

  logic [55:0] pack_word_q [16];
  logic [2:0]  pack_fill_q [16];
  logic [6:0]  pack_count_q [16];
  logic [15:0] pack_started_q;

  logic        pending_q;
  logic [3:0]  pending_chan_q;
  logic        pending_tag_q;
  logic        pending_last_q;
  logic [63:0] pending_data_q;

  logic        req_valid_q;
  logic [3:0]  req_chan_q;
  logic        req_tag_q;
  logic        req_last_q;
  logic [63:0] req_data_q;

  // channels with a word in every lane
  logic [15:0] chan_ready;

  always_comb begin
    chan_ready = 16'd0;
    case (lane_shift)
      2'd0: begin
        chan_ready = ~lane_empty;
      end
      2'd1: begin
        for (int chan = 0; chan < 8; chan++) begin
          chan_ready[chan] = lane_empty[2*chan +: 2] == 2'd0;
        end
      end
      default: begin
        for (int chan = 0; chan < 4; chan++) begin
          chan_ready[chan] = lane_empty[4*chan +: 4] == 4'd0;
        end
      end
    endcase
  end

  // round-robin pick
  // The channel being read is left out, since its empty flags lag its reads.
  logic [15:0] eligible;
  logic [15:0] after_last;
  logic [15:0] pick_set;
  logic        pick_valid;
  logic [3:0]  pick_chan;

  always_comb begin
    eligible = chan_ready & ~chan_hold;
    if (serve_active_q) begin
      eligible[serve_chan_q] = 1'b0;
    end
    after_last = ~((16'd2 << last_served_q) - 16'd1);
    pick_set = ((eligible & after_last) != 16'd0) ? (eligible & after_last) : eligible;
    pick_valid = eligible != 16'd0;
    pick_chan = 4'd0;
    for (int chan = 15; chan >= 0; chan--) begin
      if (pick_set[chan]) begin
        pick_chan = 4'(chan);
      end
    end
  end

  // packing state of the group channel
  logic [63:0] current_word;
  logic [2:0]  current_fill;
  logic [6:0]  current_count;
  logic        current_started;

  assign current_word = {pack_word_q[group_chan_q], 8'd0};
  assign current_fill = pack_fill_q[group_chan_q];
  assign current_count = pack_count_q[group_chan_q];
  assign current_started = pack_started_q[group_chan_q];

  // join the group to the partial word
  logic [63:0]  group_word;
  logic [3:0]   total;
  logic [127:0] joined;
  logic [3:0]   carry;
  logic [63:0]  tag_data;

  always_comb begin
    for (int place = 0; place < 8; place++) begin
      group_word[63-8*place -: 8] = group_byte_q[place];
    end
  end

  assign total = {1'b0, current_fill} + group_bytes;
  assign joined = {current_word, 64'd0} | ({group_word, 64'd0} >> {current_fill, 3'b000});
  assign carry = total - 4'd7;
  assign tag_data = {16'd0, group_time_q};

  // requests of one take
  // At most two requests follow from a group. The first leaves in the take
  // cycle and the second in the next one.
  logic        first_valid;
  logic        first_tag;
  logic        first_last;
  logic [63:0] first_data;
  logic        second_valid;
  logic        second_tag;
  logic        second_last;
  logic [63:0] second_data;
  logic [55:0] next_word;
  logic [2:0]  next_fill;
  logic [6:0]  next_count;
  logic        next_started;

  always_comb begin
    first_valid = 1'b0;
    first_tag = 1'b0;
    first_last = 1'b0;
    first_data = joined[127:64];
    second_valid = 1'b0;
    second_tag = 1'b0;
    second_last = 1'b0;
    second_data = joined[127:64];
    next_word = total[3] ? joined[63:8] : joined[127:72];
    next_fill = total[2:0];
    next_count = current_count;
    next_started = current_started;

    if (!current_started) begin
      // block start, tag ahead of a completed word
      first_valid = 1'b1;
      first_tag = 1'b1;
      first_data = tag_data;
      second_valid = total[3];
      next_count = {6'd0, total[3]};
      next_started = 1'b1;
    end else if (wide && (current_count == 7'd126) && (total == 4'd15)) begin
      // a full word, then the final word of the block
      first_valid = 1'b1;
      second_valid = 1'b1;
      second_last = 1'b1;
      second_data = joined[63:0];
      next_word = 56'd0;
      next_fill = 3'd0;
      next_count = 7'd0;
      next_started = 1'b0;
    end else if (wide && (current_count == 7'd127) && (total >= 4'd7)) begin
      // final word with its pad byte, the carried bytes open the next block
      first_valid = 1'b1;
      first_last = 1'b1;
      first_data = {joined[127:72], 8'd0};
      second_valid = carry != 4'd0;
      second_tag = 1'b1;
      second_data = tag_data;
      next_word = joined[71:16];
      next_fill = carry[2:0];
      next_count = 7'd0;
      next_started = carry != 4'd0;
    end else if (total[3]) begin
      first_valid = 1'b1;
      if (!wide && (current_count == 7'd127)) begin
        first_last = 1'b1;
        next_count = 7'd0;
        next_started = 1'b0;
      end else begin
        next_count = current_count + 7'd1;
      end
    end
  end

  // lane read
  // A take that leaves a second request pending holds back the first lane of
  // the next group, so that a group's lanes are read in consecutive cycles.
  // A one-lane group waits in the group buffer instead.
  logic        take;
  logic        drain_risk;
  logic        abort;
  logic        read_now;
  logic        group_end;
  logic        pick_enable;
  logic [3:0]  lane_number;
  logic [15:0] read_word;
  logic [2:0]  high_position;
  logic [2:0]  low_position;

  assign take = group_valid_q && !pending_q;
  assign drain_risk = take && second_valid && (lane_shift != 2'd0);
  assign abort = serve_active_q && chan_hold[serve_chan_q];
  assign read_now = serve_active_q && !pending_q && !chan_hold[serve_chan_q] && !((serve_lane_q == 2'd0) && drain_risk);
  assign group_end = read_now && (serve_lane_q == last_lane);
  assign pick_enable = !serve_active_q || group_end || abort;

  always_comb begin
    case (lane_shift)
      2'd0: lane_number = serve_chan_q;
      2'd1: lane_number = {serve_chan_q[2:0], serve_lane_q[0]};
      default: lane_number = {serve_chan_q[1:0], serve_lane_q};
    endcase
  end

  assign lane_read = read_now ? (16'd1 << lane_number) : 16'd0;
  assign read_word = lane_word[16*lane_number +: 16];

  // byte map
  // Byte p of a strobe is byte p / L of lane p mod L, so lane i gives the
  // bytes at places i and L + i of the group.
  assign high_position = {1'b0, serve_lane_q};
  assign low_position = (3'd1 << lane_shift) + {1'b0, serve_lane_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_active_q <= 1'b0;
      serve_chan_q <= 4'd0;
      serve_lane_q <= 2'd0;
      last_served_q <= 4'd15;
    end else if (pick_enable) begin
      serve_active_q <= pick_valid;
      serve_lane_q <= 2'd0;
      if (pick_valid) begin
        serve_chan_q <= pick_chan;
        last_served_q <= pick_chan;
      end
    end else if (read_now) begin
      serve_lane_q <= serve_lane_q + 2'd1;
    end
  end

  // group buffer
  // Lanes are read only while no request is pending, so a waiting group is
  // taken in the same cycle in which the next group starts to overwrite it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int place = 0; place < 8; place++) begin
        group_byte_q[place] <= 8'd0;
      end
      group_valid_q <= 1'b0;
      group_chan_q <= 4'd0;
      group_time_q <= 48'd0;
    end else begin
      group_valid_q <= group_end || (group_valid_q && pending_q);
      if (read_now) begin
        group_chan_q <= serve_chan_q;
        for (int place = 0; place < 8; place++) begin
          if (3'(place) == high_position) begin
            group_byte_q[place] <= read_word[15:8];
          end else if (3'(place) == low_position) begin
            group_byte_q[place] <= read_word[7:0];
          end else if (serve_lane_q == 2'd0) begin
            group_byte_q[place] <= 8'd0;
          end
        end
        if (serve_lane_q == 2'd0) begin
          group_time_q <= timestamp;
        end
      end
    end
  end

  // packing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int chan = 0; chan < 16; chan++) begin
        pack_word_q[chan] <= 56'd0;
        pack_fill_q[chan] <= 3'd0;
        pack_count_q[chan] <= 7'd0;
      end
      pack_started_q <= 16'd0;
    end else begin
      for (int chan = 0; chan < 16; chan++) begin
        if (chan_hold[chan]) begin
          pack_word_q[chan] <= 56'd0;
          pack_fill_q[chan] <= 3'd0;
          pack_count_q[chan] <= 7'd0;
          pack_started_q[chan] <= 1'b0;
        end else if (take && (group_chan_q == 4'(chan))) begin
          pack_word_q[chan] <= next_word;
          pack_fill_q[chan] <= next_fill;
          pack_count_q[chan] <= next_count;
          pack_started_q[chan] <= next_started;
        end
      end
    end
  end

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_chan_q <= 4'd0;
      pending_tag_q <= 1'b0;
      pending_last_q <= 1'b0;
      pending_data_q <= 64'd0;
      req_valid_q <= 1'b0;
      req_chan_q <= 4'd0;
      req_tag_q <= 1'b0;
      req_last_q <= 1'b0;
      req_data_q <= 64'd0;
    end else if (pending_q) begin
      pending_q <= 1'b0;
      req_valid_q <= !chan_hold[pending_chan_q];
      req_chan_q <= pending_chan_q;
      req_tag_q <= pending_tag_q;
      req_last_q <= pending_last_q;
      req_data_q <= pending_data_q;
    end else if (take) begin
      pending_q <= second_valid && !chan_hold[group_chan_q];
      pending_chan_q <= group_chan_q;
      pending_tag_q <= second_tag;
      pending_last_q <= second_last;
      pending_data_q <= second_data;
      req_valid_q <= first_valid && !chan_hold[group_chan_q];
      req_chan_q <= group_chan_q;
      req_tag_q <= first_tag;
      req_last_q <= first_last;
      req_data_q <= first_data;
    end else begin
      req_valid_q <= 1'b0;
    end
  end

  assign req_valid = req_valid_q;
  assign req_chan = req_chan_q;
  assign req_tag = req_tag_q;
  assign req_last = req_last_q;
  assign req_data = req_data_q;

endmodule
