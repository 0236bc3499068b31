module packetizer #(
  parameter int READ_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  active_mode,
  input  logic [15:0] block_ready,
  output logic        take_valid,
  output logic [3:0]  take_chan,
  output logic        read_valid,
  output logic [3:0]  read_chan,
  input  logic        read_grant,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,
  input  logic [15:0] chan_hold,
  input  logic [15:0] seq_clear,
  output logic [15:0] chan_active,
  output logic        idle,
  input  logic        ready,
  output logic        tx_valid,
  output logic [15:0] tx_data
);

  // read-ahead depth
  // A freed slot is requested in the next cycle and must be filled before the
  // output comes round to it, four cycles per slot later. This depth lets at
  // least twelve reads in a row be refused before the output waits.
  localparam int DEPTH = (READ_LATENCY + 20) / 4;
  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [7:0] BLOCK_READS = 8'd129;
  localparam logic [9:0] LAST_WORD = 10'd521;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] remainder;
    remainder = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      remainder = {remainder[30:0], 1'b0} ^ ((remainder[31] ^ data[bit_index]) ? 32'h04C11DB7 : 32'h0);
    end
    return remainder;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [15:0] data);
    return crc_byte(crc_byte(crc, data[15:8]), data[7:0]);
  endfunction

  logic              take_valid_q;
  logic [3:0]        block_chan_q;
  logic [7:0]        reads_left_q;
  logic              read_valid_q;
  logic [COUNT_WIDTH-1:0] credit_q;
  logic              pending_q;

  logic [63:0]       slot_q [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0] fill_q;
  logic              filled_q;

  logic [9:0]        word_q;
  logic [3:0]        send_chan_q;
  logic [31:0]       crc_q;
  logic [15:0]       sequence_q [16];
  logic [15:0]       sequence_word_q;
  logic              tx_valid_q;
  logic [15:0]       tx_data_q;
  logic [15:0]       chan_active_q;
  logic              idle_q;

  // round robin from the channel after the last one taken
  logic [15:0] request;
  logic [31:0] request_twice;
  logic [15:0] rotated;
  logic [4:0]  rotate_amount;
  logic [3:0]  offset;
  logic        reader_free;
  logic        win;
  logic [3:0]  winner;

  assign request = block_ready & ~chan_hold;
  assign request_twice = {request, request};
  assign rotate_amount = {1'b0, block_chan_q} + 5'd1;
  assign rotated = 16'(request_twice >> rotate_amount);

  always_comb begin
    offset = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (rotated[position]) begin
        offset = 4'(position);
      end
    end
  end

  assign reader_free = (reads_left_q == 8'd0) && !take_valid_q && !pending_q;
  assign win = reader_free && (request != 16'd0);
  assign winner = block_chan_q + 4'd1 + offset;

  // output word sequence
  logic        header;
  logic        trailer;
  logic        payload;
  logic        available;
  logic        advance;
  logic        pop;
  logic [63:0] head;
  logic [1:0]  lanes_code;
  logic [15:0] word;

  assign header = word_q[9:3] == 7'd0;
  assign trailer = word_q[9:1] == 9'd260;
  assign payload = !header && !trailer;
  assign available = ((word_q == 10'd0) || payload) ? filled_q : 1'b1;
  assign advance = ready && available;
  assign pop = advance && ((word_q == 10'd5) || (payload && (word_q[1:0] == 2'd3)));
  assign lanes_code = (active_mode[1:0] == 2'd3) ? 2'd2 : active_mode[1:0];

  // head of the read-ahead buffer
  always_comb begin
    head = slot_q[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_pointer_q == POINTER_WIDTH'(slot)) begin
        head = slot_q[slot];
      end
    end
  end

  // The tag stays at the head of the buffer until word 5 has used it.
  always_comb begin
    case (word_q)
      10'd0: word = {8'hA5, block_chan_q, lanes_code, active_mode[2], 1'b0};
      10'd1: word = sequence_word_q;
      10'd2: word = head[47:32];
      10'd3: word = head[31:16];
      10'd4: word = head[15:0];
      10'd5: word = head[63:48];
      10'd6: word = active_mode[2] ? 16'd1023 : 16'd1024;
      10'd7: word = 16'd0;
      10'd520: word = ~crc_q[31:16];
      10'd521: word = ~crc_q[15:0];
      default: begin
        case (word_q[1:0])
          2'd0: word = head[63:48];
          2'd1: word = head[47:32];
          2'd2: word = head[31:16];
          default: word = head[15:0];
        endcase
      end
    endcase
  end

  // read requests and credit
  logic                   issue;
  logic [7:0]             reads_left_next;
  logic [COUNT_WIDTH-1:0] credit_next;

  assign issue = read_valid_q && read_grant;
  assign reads_left_next = reads_left_q - 8'(issue);
  assign credit_next = credit_q - COUNT_WIDTH'(issue) + COUNT_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid_q <= 1'b0;
      block_chan_q <= 4'd15;
      reads_left_q <= 8'd0;
      read_valid_q <= 1'b0;
      credit_q <= COUNT_WIDTH'(DEPTH);
    end else begin
      take_valid_q <= win;
      credit_q <= credit_next;
      if (win) begin
        block_chan_q <= winner;
        reads_left_q <= BLOCK_READS;
        read_valid_q <= 1'b0;
      end else begin
        reads_left_q <= reads_left_next;
        read_valid_q <= (reads_left_next != 8'd0) && (credit_next != COUNT_WIDTH'(0));
      end
    end
  end

  // read-ahead buffer
  logic [COUNT_WIDTH-1:0] fill_next;

  assign fill_next = fill_q + COUNT_WIDTH'(read_data_valid) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        slot_q[slot] <= 64'd0;
      end
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
      filled_q <= 1'b0;
    end else begin
      if (read_data_valid) begin
        slot_q[write_pointer_q] <= read_data;
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      fill_q <= fill_next;
      filled_q <= fill_next != COUNT_WIDTH'(0);
    end
  end

  // block progress and channel activity
  // The reader cannot finish a block before that block's tag has left the
  // buffer, because the buffer is far shorter than a block. At word 0 the
  // channel of the block being read is therefore the channel of the tag.
  logic [9:0]  word_next;
  logic        pending_next;
  logic [3:0]  send_chan_next;
  logic [15:0] pending_mask;
  logic [15:0] sending_mask;

  assign word_next = !advance ? word_q : ((word_q == LAST_WORD) ? 10'd0 : word_q + 10'd1);
  assign pending_next = win || (pending_q && !(advance && (word_q == 10'd0)));
  assign send_chan_next = (advance && (word_q == 10'd0)) ? block_chan_q : send_chan_q;
  assign pending_mask = pending_next ? (16'd1 << (win ? winner : block_chan_q)) : 16'd0;
  assign sending_mask = (word_next != 10'd0) ? (16'd1 << send_chan_next) : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      word_q <= 10'd0;
      send_chan_q <= 4'd0;
      chan_active_q <= 16'd0;
      idle_q <= 1'b1;
    end else begin
      pending_q <= pending_next;
      word_q <= word_next;
      send_chan_q <= send_chan_next;
      chan_active_q <= pending_mask | sending_mask;
      idle_q <= !pending_next && (word_next == 10'd0);
    end
  end

  // crc over words 0 to 519
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= 32'hFFFFFFFF;
    end else if (advance && !trailer) begin
      crc_q <= crc_word((word_q == 10'd0) ? 32'hFFFFFFFF : crc_q, word);
    end
  end

  // sequence numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int chan = 0; chan < 16; chan++) begin
        sequence_q[chan] <= 16'd0;
      end
      sequence_word_q <= 16'd0;
    end else begin
      for (int chan = 0; chan < 16; chan++) begin
        if (seq_clear[chan]) begin
          sequence_q[chan] <= 16'd0;
        end else if (advance && (word_q == 10'd1) && (send_chan_q == 4'(chan))) begin
          sequence_q[chan] <= sequence_word_q + 16'd1;
        end
      end
      if (advance && (word_q == 10'd0)) begin
        sequence_word_q <= sequence_q[block_chan_q];
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
      tx_data_q <= 16'd0;
    end else begin
      tx_valid_q <= advance;
      if (advance) begin
        tx_data_q <= word;
      end
    end
  end

  assign take_valid = take_valid_q;
  assign take_chan = block_chan_q;
  assign read_valid = read_valid_q;
  assign read_chan = block_chan_q;
  assign chan_active = chan_active_q;
  assign idle = idle_q;
  assign tx_valid = tx_valid_q;
  assign tx_data = tx_data_q;

endmodule
