module lane_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_en,
  input  logic [15:0] wr_data,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_en,
  output logic [15:0] rd_data,
  output logic        rd_empty
);

  logic [2:0]  write_gray_q;
  logic [15:0] word_q [4];
  logic [2:0]  read_gray_sync;
  logic [2:0]  read_gray_q;
  logic [2:0]  write_gray_sync;
  logic [2:0]  write_count;
  logic [2:0]  write_count_next;
  logic [2:0]  read_count;
  logic [2:0]  read_count_next;
  logic        write_accept;
  logic        read_accept;

  // write side
  sync_2ff #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  // a side under clear shows neither full nor a word to read
  assign wr_full = !wr_clear && (write_gray_q == {~read_gray_sync[2:1], read_gray_sync[0]});
  assign write_accept = wr_en && !wr_full;

  // pointers are kept in Gray code only, counted in binary
  assign write_count = {write_gray_q[2], write_gray_q[2] ^ write_gray_q[1], ^write_gray_q};
  assign write_count_next = write_count + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray_q <= 3'd0;
    end else if (wr_clear) begin
      write_gray_q <= 3'd0;
    end else if (write_accept) begin
      write_gray_q <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // storage
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        word_q[i] <= 16'd0;
      end
    end else if (write_accept && !wr_clear) begin
      word_q[write_count[1:0]] <= wr_data;
    end
  end

  // read side
  sync_2ff #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  assign rd_empty = rd_clear || (read_gray_q == write_gray_sync);
  assign read_accept = rd_en && !rd_empty;
  assign read_count = {read_gray_q[2], read_gray_q[2] ^ read_gray_q[1], ^read_gray_q};
  assign read_count_next = read_count + 3'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_gray_q <= 3'd0;
    end else if (rd_clear) begin
      read_gray_q <= 3'd0;
    end else if (read_accept) begin
      read_gray_q <= read_count_next ^ (read_count_next >> 1);
    end
  end

  assign rd_data = word_q[read_count[1:0]];

endmodule
