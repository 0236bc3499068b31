module buf_mgr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   active_mode,
  input  logic         req_valid,
  input  logic [3:0]   req_chan,
  input  logic         req_tag,
  input  logic         req_last,
  input  logic [63:0]  req_data,
  input  logic [15:0]  chan_clear,
  output logic [15:0]  block_ready,
  input  logic         take_valid,
  input  logic [3:0]   take_chan,
  input  logic         read_valid,
  input  logic [3:0]   read_chan,
  // A read granted in cycle t returns read_data with read_data_valid in
  // cycle t+3, a fixed latency of three cycles. A request to the same bank in
  // cycle t, admitted or dropped, refuses the read.
  output logic         read_grant,
  output logic         read_data_valid,
  output logic [63:0]  read_data,
  input  logic [3:0]   lost_write_chan,
  input  logic         lost_write,
  input  logic [15:0]  lost_write_value,
  output logic [255:0] lost_count,
  output logic [7:0]   bank_enable,
  output logic [7:0]   bank_write,
  output logic [79:0]  bank_addr,
  output logic [511:0] bank_wdata,
  input  logic [511:0] bank_rdata
);

  logic [11:0] write_pointer_q [16];
  logic [11:0] tag_pointer_q [16];
  logic [11:0] read_pointer_q [16];
  logic [3:0]  done_count_q [16];
  logic [15:0] lost_count_q [16];
  logic [15:0] dropping_q;

  // ring geometry
  // Pointers count modulo twice the ring size, so that the bit at the ring
  // size tells a full ring from an empty one. The sample width does not
  // matter to the rings.
  logic [1:0]  ring_size;
  logic [11:0] pointer_mask;
  logic [11:0] wrap_bit;
  logic        wide_unused;

  assign wide_unused = active_mode[2];

  always_comb begin
    ring_size = active_mode[1] ? 2'd2 : {1'b0, active_mode[0]};
    case (ring_size)
      2'd0: begin
        pointer_mask = 12'h3ff;
        wrap_bit = 12'h200;
      end
      2'd1: begin
        pointer_mask = 12'h7ff;
        wrap_bit = 12'h400;
      end
      default: begin
        pointer_mask = 12'hfff;
        wrap_bit = 12'h800;
      end
    endcase
  end

  function automatic logic [12:0] ring_address(input logic [1:0] size, input logic [3:0] chan, input logic [10:0] pointer);
    case (size)
      2'd0: ring_address = {chan[3:0], pointer[8:0]};
      2'd1: ring_address = {chan[2:0], pointer[9:0]};
      default: ring_address = {chan[1:0], pointer[10:0]};
    endcase
  endfunction

  // request channel state
  logic [11:0] request_write_pointer;
  logic [11:0] request_read_pointer;
  logic [11:0] request_tag_pointer;
  logic        request_dropping;
  logic [15:0] request_lost_count;

  assign request_write_pointer = write_pointer_q[req_chan];
  assign request_read_pointer = read_pointer_q[req_chan];
  assign request_tag_pointer = tag_pointer_q[req_chan];
  assign request_dropping = dropping_q[req_chan];
  assign request_lost_count = lost_count_q[req_chan];

  // overflow decision
  logic        ring_full;
  logic        write_admit;
  logic        block_lost;
  logic        rewind;
  logic        block_complete;

  assign ring_full = ((request_write_pointer ^ request_read_pointer) & pointer_mask) == wrap_bit;
  assign write_admit = req_valid && !ring_full && (req_tag || !request_dropping);
  assign block_lost = req_valid && ring_full && (req_tag || !request_dropping);
  assign rewind = block_lost && !req_tag;
  assign block_complete = write_admit && !req_tag && req_last;

  // next pointers of the request channel
  logic [11:0] next_write_pointer;
  logic [11:0] next_tag_pointer;
  logic        next_dropping;

  always_comb begin
    next_write_pointer = request_write_pointer;
    next_tag_pointer = request_tag_pointer;
    next_dropping = request_dropping;
    if (write_admit) begin
      next_write_pointer = (request_write_pointer + 12'd1) & pointer_mask;
    end
    if (rewind) begin
      next_write_pointer = request_tag_pointer;
    end
    if (write_admit && req_tag) begin
      next_tag_pointer = request_write_pointer;
      next_dropping = 1'b0;
    end
    if (block_lost) begin
      next_dropping = 1'b1;
    end
  end

  // write request to the banks
  logic [12:0] write_address;
  logic [63:0] write_data;

  assign write_address = ring_address(ring_size, req_chan, request_write_pointer[10:0]);
  assign write_data = req_tag ? {request_lost_count, req_data[47:0]} : req_data;

  // read request and bank conflict
  // A request takes its bank for the cycle whether the ring admits it or not,
  // which keeps the overflow decision off the read grant and the bank address.
  // The refused read is retried by the packetizer.
  logic [11:0] read_pointer;
  logic [12:0] read_address;
  logic [7:0]  bank_claim;

  assign read_pointer = read_pointer_q[read_chan];
  assign read_address = ring_address(ring_size, read_chan, read_pointer[10:0]);
  assign read_grant = read_valid && !(req_valid && (write_address[12:10] == read_address[12:10]));

  // bank requests
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_claim[bank] = req_valid && (write_address[12:10] == 3'(bank));
      bank_write[bank] = write_admit && (write_address[12:10] == 3'(bank));
      bank_enable[bank] = bank_write[bank] || (read_grant && (read_address[12:10] == 3'(bank)));
      bank_addr[10*bank +: 10] = bank_claim[bank] ? write_address[9:0] : read_address[9:0];
      bank_wdata[64*bank +: 64] = write_data;
    end
  end

  // complete blocks
  logic [15:0] block_done;
  logic [15:0] block_taken;

  always_comb begin
    for (int chan = 0; chan < 16; chan++) begin
      block_done[chan] = block_complete && (req_chan == 4'(chan));
      block_taken[chan] = take_valid && (take_chan == 4'(chan)) && (done_count_q[chan] != 4'd0);
    end
  end

  // channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int chan = 0; chan < 16; chan++) begin
        write_pointer_q[chan] <= 12'd0;
        tag_pointer_q[chan] <= 12'd0;
        read_pointer_q[chan] <= 12'd0;
        done_count_q[chan] <= 4'd0;
        lost_count_q[chan] <= 16'd0;
      end
      dropping_q <= 16'd0;
    end else begin
      for (int chan = 0; chan < 16; chan++) begin
        if (chan_clear[chan]) begin
          write_pointer_q[chan] <= 12'd0;
          tag_pointer_q[chan] <= 12'd0;
          read_pointer_q[chan] <= 12'd0;
          done_count_q[chan] <= 4'd0;
          lost_count_q[chan] <= 16'd0;
          dropping_q[chan] <= 1'b0;
        end else begin
          if (req_valid && (req_chan == 4'(chan))) begin
            write_pointer_q[chan] <= next_write_pointer;
            tag_pointer_q[chan] <= next_tag_pointer;
            dropping_q[chan] <= next_dropping;
          end
          if (read_grant && (read_chan == 4'(chan))) begin
            read_pointer_q[chan] <= (read_pointer + 12'd1) & pointer_mask;
          end
          if (block_done[chan] && !block_taken[chan]) begin
            done_count_q[chan] <= done_count_q[chan] + 4'd1;
          end else if (block_taken[chan] && !block_done[chan]) begin
            done_count_q[chan] <= done_count_q[chan] - 4'd1;
          end
          // a register write in the cycle of a loss keeps the written value
          if (lost_write && (lost_write_chan == 4'(chan))) begin
            lost_count_q[chan] <= lost_write_value;
          end else if (block_lost && (req_chan == 4'(chan))) begin
            lost_count_q[chan] <= lost_count_q[chan] + 16'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int chan = 0; chan < 16; chan++) begin
      block_ready[chan] = done_count_q[chan] != 4'd0;
      lost_count[16*chan +: 16] = lost_count_q[chan];
    end
  end

  // read return
  logic [2:0] return_valid_q;
  logic [2:0] return_bank_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        return_bank_q[stage] <= 3'd0;
      end
    end else begin
      return_valid_q <= {return_valid_q[1:0], read_grant};
      return_bank_q[0] <= read_address[12:10];
      return_bank_q[1] <= return_bank_q[0];
      return_bank_q[2] <= return_bank_q[1];
    end
  end

  assign read_data_valid = return_valid_q[2];
  assign read_data = bank_rdata[64*return_bank_q[2] +: 64];

endmodule
