module chan_asm_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [2:0]   active_mode,
  input logic [15:0]  lane_empty,
  input logic [255:0] lane_word,
  input logic [15:0]  chan_hold,
  input logic [47:0]  timestamp,
  output logic        mismatch
);

  logic [15:0] lane_read [2];
  logic        req_valid [2];
  logic [3:0]  req_chan [2];
  logic        req_tag [2];
  logic        req_last [2];
  logic [63:0] req_data [2];

  chan_asm u_original (
    .clk, .rst_n, .active_mode, .lane_empty, .lane_word, .chan_hold, .timestamp,
    .lane_read (lane_read[0]),
    .req_valid (req_valid[0]),
    .req_chan  (req_chan[0]),
    .req_tag   (req_tag[0]),
    .req_last  (req_last[0]),
    .req_data  (req_data[0])
  );

  chan_asm_mutant u_mutant (
    .clk, .rst_n, .active_mode, .lane_empty, .lane_word, .chan_hold, .timestamp,
    .lane_read (lane_read[1]),
    .req_valid (req_valid[1]),
    .req_chan  (req_chan[1]),
    .req_tag   (req_tag[1]),
    .req_last  (req_last[1]),
    .req_data  (req_data[1])
  );

  // every pin in every cycle
  assign mismatch = (lane_read[0] != lane_read[1]) || (req_valid[0] != req_valid[1]) || (req_chan[0] != req_chan[1])
                    || (req_tag[0] != req_tag[1]) || (req_last[0] != req_last[1]) || (req_data[0] != req_data[1]);

endmodule
