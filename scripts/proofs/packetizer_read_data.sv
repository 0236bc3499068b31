module packetizer_read_data (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  active_mode,
  input  logic [15:0] block_ready,
  input  logic        read_grant,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,
  input  logic [63:0] other_data,
  input  logic [15:0] chan_hold,
  input  logic [15:0] seq_clear,
  input  logic        ready,
  output logic        mismatch
);

  logic        take_valid [2];
  logic [3:0]  take_chan [2];
  logic        read_valid [2];
  logic [3:0]  read_chan [2];
  logic [15:0] chan_active [2];
  logic        idle [2];
  logic        tx_valid [2];
  logic [15:0] tx_data [2];

  // the second copy reads other data wherever read_data_valid is low
  packetizer u_valid_data (
    .clk, .rst_n, .active_mode, .block_ready, .read_grant, .read_data_valid, .read_data, .chan_hold, .seq_clear, .ready,
    .take_valid  (take_valid[0]),
    .take_chan   (take_chan[0]),
    .read_valid  (read_valid[0]),
    .read_chan   (read_chan[0]),
    .chan_active (chan_active[0]),
    .idle        (idle[0]),
    .tx_valid    (tx_valid[0]),
    .tx_data     (tx_data[0])
  );

  packetizer u_other_data (
    .clk, .rst_n, .active_mode, .block_ready, .read_grant, .read_data_valid, .chan_hold, .seq_clear, .ready,
    .read_data   (read_data_valid ? read_data : other_data),
    .take_valid  (take_valid[1]),
    .take_chan   (take_chan[1]),
    .read_valid  (read_valid[1]),
    .read_chan   (read_chan[1]),
    .chan_active (chan_active[1]),
    .idle        (idle[1]),
    .tx_valid    (tx_valid[1]),
    .tx_data     (tx_data[1])
  );

  // every pin in every cycle
  assign mismatch = (take_valid[0] != take_valid[1]) || (take_chan[0] != take_chan[1]) || (read_valid[0] != read_valid[1])
                    || (read_chan[0] != read_chan[1]) || (chan_active[0] != chan_active[1]) || (idle[0] != idle[1])
                    || (tx_valid[0] != tx_valid[1]) || (tx_data[0] != tx_data[1]);

endmodule
