module bank_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  active_mode,
  input  logic        req_valid,
  input  logic [3:0]  req_chan,
  input  logic        req_tag,
  input  logic        req_last,
  input  logic [63:0] req_data,
  input  logic [15:0] chan_clear,
  input  logic        take_valid,
  input  logic [3:0]  take_chan,
  input  logic        read_valid,
  input  logic [3:0]  read_chan,
  input  logic [3:0]  lost_write_chan,
  input  logic        lost_write,
  input  logic [15:0] lost_write_value,
  output logic        mismatch
);

  logic [15:0]  block_ready [2];
  logic         read_grant [2];
  logic         read_data_valid [2];
  logic [63:0]  read_data [2];
  logic [255:0] lost_count [2];
  logic [7:0]   bank_enable [2];
  logic [7:0]   bank_write [2];
  logic [79:0]  bank_addr [2];
  logic [511:0] bank_wdata [2];
  logic [511:0] bank_rdata [2];

  buf_mgr u_original (
    .clk, .rst_n, .active_mode, .req_valid, .req_chan, .req_tag, .req_last, .req_data, .chan_clear, .take_valid,
    .take_chan, .read_valid, .read_chan, .lost_write_chan, .lost_write, .lost_write_value,
    .block_ready     (block_ready[0]),
    .read_grant      (read_grant[0]),
    .read_data_valid (read_data_valid[0]),
    .read_data       (read_data[0]),
    .lost_count      (lost_count[0]),
    .bank_enable     (bank_enable[0]),
    .bank_write      (bank_write[0]),
    .bank_addr       (bank_addr[0]),
    .bank_wdata      (bank_wdata[0]),
    .bank_rdata      (bank_rdata[0])
  );

  buf_mgr_mutant u_mutant (
    .clk, .rst_n, .active_mode, .req_valid, .req_chan, .req_tag, .req_last, .req_data, .chan_clear, .take_valid,
    .take_chan, .read_valid, .read_chan, .lost_write_chan, .lost_write, .lost_write_value,
    .block_ready     (block_ready[1]),
    .read_grant      (read_grant[1]),
    .read_data_valid (read_data_valid[1]),
    .read_data       (read_data[1]),
    .lost_count      (lost_count[1]),
    .bank_enable     (bank_enable[1]),
    .bank_write      (bank_write[1]),
    .bank_addr       (bank_addr[1]),
    .bank_wdata      (bank_wdata[1]),
    .bank_rdata      (bank_rdata[1])
  );

  // memory banks of each copy, as the top connects them
  for (genvar bank = 0; bank < 8; bank++) begin : g_original
    sram_bank u_sram_bank (
      .clk, .rst_n,
      .enable (bank_enable[0][bank]),
      .write  (bank_write[0][bank]),
      .addr   (bank_addr[0][10 * bank +: 10]),
      .wdata  (bank_wdata[0][64 * bank +: 64]),
      .rdata  (bank_rdata[0][64 * bank +: 64])
    );
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_mutant
    sram_bank u_sram_bank (
      .clk, .rst_n,
      .enable (bank_enable[1][bank]),
      .write  (bank_write[1][bank]),
      .addr   (bank_addr[1][10 * bank +: 10]),
      .wdata  (bank_wdata[1][64 * bank +: 64]),
      .rdata  (bank_rdata[1][64 * bank +: 64])
    );
  end

  // what leaves the two copies
  // read_data counts only with read_data_valid, which packetizer_read_data
  // shows to be all that the packetizer takes of it. The banks' write pins must
  // agree, so that both copies hold the same contents, and the original may
  // read a bank only where the mutant reads it too.
  assign mismatch = (block_ready[0] != block_ready[1]) || (read_grant[0] != read_grant[1])
                    || (read_data_valid[0] != read_data_valid[1])
                    || (read_data_valid[0] && (read_data[0] != read_data[1]))
                    || (lost_count[0] != lost_count[1]) || (bank_write[0] != bank_write[1])
                    || (bank_addr[0] != bank_addr[1]) || (bank_wdata[0] != bank_wdata[1])
                    || ((bank_enable[0] & ~bank_enable[1]) != 8'd0);

endmodule
