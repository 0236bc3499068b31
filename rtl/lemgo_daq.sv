module lemgo_daq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_clk,
  input  logic [15:0] lane_d,
  output wire         out_clk,
  output wire  [15:0] out_d,
  output wire         out_valid,
  input  logic        out_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output wire         tdo,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  localparam int LANE_TAPS = 56;
  localparam int LEAD_CELLS = 11;

  // pads
  logic        clk_core;
  logic        rst_n_core;
  logic        lane_clk_core;
  logic [15:0] lane_d_core;
  logic        out_clk_core;
  logic [15:0] out_d_core;
  logic        out_valid_core;
  logic        out_ready_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        tck_core;
  logic        tms_core;
  logic        tdi_core;
  logic        tdo_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;

  pad_ring u_pad_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_clk       (lane_clk),
    .lane_d         (lane_d),
    .out_clk        (out_clk),
    .out_d          (out_d),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_core       (clk_core),
    .rst_n_core     (rst_n_core),
    .lane_clk_core  (lane_clk_core),
    .lane_d_core    (lane_d_core),
    .out_clk_core   (out_clk_core),
    .out_d_core     (out_d_core),
    .out_valid_core (out_valid_core),
    .out_ready_core (out_ready_core),
    .spi_sclk_core  (spi_sclk_core),
    .spi_cs_n_core  (spi_cs_n_core),
    .spi_mosi_core  (spi_mosi_core),
    .spi_miso_core  (spi_miso_core),
    .tck_core       (tck_core),
    .tms_core       (tms_core),
    .tdi_core       (tdi_core),
    .tdo_core       (tdo_core),
    .scan_en_core   (scan_en_core),
    .scan_in_core   (scan_in_core),
    .scan_out_core  (scan_out_core)
  );

  // scan chains
  // The chains are stitched after placement, so scan_in is not read yet and
  // scan_out stays low through its pads until then.
  assign scan_out_core = 4'd0;

  // test access
  logic test_mode;
  logic mode_reset_n;
  logic reset_bypass;

  jtag_tap u_jtag_tap (
    .tck          (tck_core),
    .trst_n       (rst_n_core),
    .tms          (tms_core),
    .tdi          (tdi_core),
    .tdo          (tdo_core),
    .test_mode    (test_mode),
    .mode_reset_n (mode_reset_n),
    .reset_bypass (reset_bypass)
  );

  // lane clock
  logic lane_clock;

  clk_mux u_lane_clock_mux (
    .clk0    (lane_clk_core),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (lane_clock)
  );

  // domain resets
  logic domain_arst_n;
  logic core_rst_n;
  logic lane_rst_n;

  assign domain_arst_n = rst_n_core & mode_reset_n;

  rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .arst_n    (domain_arst_n),
    .bypass    (reset_bypass),
    .rst_n_out (core_rst_n)
  );

  rst_sync u_lane_rst_sync (
    .clk       (lane_clock),
    .arst_n    (domain_arst_n),
    .bypass    (reset_bypass),
    .rst_n_out (lane_rst_n)
  );

  // register port
  logic [2:0]   mode;
  logic [15:0]  chan_reset;
  logic         flush_cmd;
  logic         train_cmd;
  logic         ts_load;
  logic [47:0]  ts_load_value;
  logic         lost_write;
  logic [3:0]   lost_write_chan;
  logic [15:0]  lost_write_value;
  logic [2:0]   active_mode;
  logic         trained;
  logic         train_error;
  logic         flush_busy;
  logic         train_busy;
  logic [15:0]  chan_busy;
  logic [15:0]  lane_error;
  logic [47:0]  timestamp;
  logic [95:0]  lane_tap;
  logic [79:0]  lane_slip;
  logic [31:0]  lane_word_index;
  logic [255:0] lost_count;

  spi_regs u_spi_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .spi_sclk         (spi_sclk_core),
    .spi_cs_n         (spi_cs_n_core),
    .spi_mosi         (spi_mosi_core),
    .spi_miso         (spi_miso_core),
    .mode             (mode),
    .chan_reset       (chan_reset),
    .flush_cmd        (flush_cmd),
    .train_cmd        (train_cmd),
    .ts_load          (ts_load),
    .ts_load_value    (ts_load_value),
    .lost_write       (lost_write),
    .lost_write_chan  (lost_write_chan),
    .lost_write_value (lost_write_value),
    .active_mode      (active_mode),
    .trained          (trained),
    .train_error      (train_error),
    .flush_busy       (flush_busy),
    .train_busy       (train_busy),
    .chan_busy        (chan_busy),
    .lane_error       (lane_error),
    .timestamp        (timestamp),
    .lane_tap         (lane_tap),
    .lane_slip        (lane_slip),
    .lane_word_index  (lane_word_index),
    .lost_count       (lost_count)
  );

  // datapath sequences
  logic [15:0] run_request;
  logic [15:0] lane_held;
  logic        train_request;
  logic        scan_request;
  logic        train_ack;
  logic [15:0] lane_read_clear;
  logic [15:0] asm_hold;
  logic [15:0] ring_clear;
  logic [15:0] pkt_hold;
  logic [15:0] seq_clear;
  logic [15:0] pkt_chan_active;
  logic        pkt_idle;

  dp_ctrl u_dp_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .mode            (mode),
    .chan_reset      (chan_reset),
    .flush_cmd       (flush_cmd),
    .train_cmd       (train_cmd),
    .active_mode     (active_mode),
    .flush_busy      (flush_busy),
    .train_busy      (train_busy),
    .trained         (trained),
    .train_error     (train_error),
    .chan_busy       (chan_busy),
    .run_request     (run_request),
    .lane_held_raw   (lane_held),
    .train_request   (train_request),
    .scan_request    (scan_request),
    .train_ack_raw   (train_ack),
    .lane_error      (lane_error),
    .lane_read_clear (lane_read_clear),
    .asm_hold        (asm_hold),
    .ring_clear      (ring_clear),
    .pkt_hold        (pkt_hold),
    .seq_clear       (seq_clear),
    .pkt_chan_active (pkt_chan_active),
    .pkt_idle        (pkt_idle)
  );

  // timestamp
  ts_counter u_ts_counter (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .load       (ts_load),
    .load_value (ts_load_value),
    .count      (timestamp)
  );

  // lane control
  logic        strobe;
  logic        strobe_frame;
  logic [15:0] lane_pattern_word;
  logic [15:0] lane_train_start;
  logic [15:0] lane_train_done;
  logic [15:0] lane_train_error;
  logic [15:0] lane_late_adjust;
  logic [31:0] lane_phase_load;
  logic [15:0] lane_phase_load_en;
  logic [15:0] lane_align_error;
  logic [15:0] lane_first_word;
  logic [15:0] lane_write_enable;
  logic [15:0] lane_write_clear;

  lane_ctrl u_lane_ctrl (
    .lane_clock         (lane_clock),
    .lane_rst_n         (lane_rst_n),
    .scan_en            (scan_en_core),
    .strobe             (strobe),
    .strobe_frame       (strobe_frame),
    .active_mode        (active_mode),
    .train_request      (train_request),
    .scan_request       (scan_request),
    .train_ack          (train_ack),
    .lane_train_start   (lane_train_start),
    .lane_train_done    (lane_train_done),
    .lane_train_error   (lane_train_error),
    .lane_word_index    (lane_word_index),
    .lane_late_adjust   (lane_late_adjust),
    .lane_phase_load    (lane_phase_load),
    .lane_phase_load_en (lane_phase_load_en),
    .lane_align_error   (lane_align_error),
    .lane_first_word    (lane_first_word),
    .lane_pattern_word  (lane_pattern_word),
    .run_request        (run_request),
    .lane_held          (lane_held),
    .lane_write_enable  (lane_write_enable),
    .lane_write_clear   (lane_write_clear)
  );

  assign lane_error = lane_train_error | lane_align_error;

  // lane receivers
  logic [15:0]  lane_read;
  logic [255:0] lane_word;
  logic [15:0]  lane_empty;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    lane_rx #(
      .LANE_TAPS  (LANE_TAPS),
      .LEAD_CELLS (LEAD_CELLS)
    ) u_lane_rx (
      .lane_clock    (lane_clock),
      .lane_rst_n    (lane_rst_n),
      .lane_d        (lane_d_core[lane]),
      .scan_en       (scan_en_core),
      .strobe        (strobe),
      .strobe_frame  (strobe_frame),
      .train_start   (lane_train_start[lane]),
      .train_done    (lane_train_done[lane]),
      .train_error   (lane_train_error[lane]),
      .word_index    (lane_word_index[2 * lane +: 2]),
      .late_adjust   (lane_late_adjust[lane]),
      .phase_load    (lane_phase_load[2 * lane +: 2]),
      .phase_load_en (lane_phase_load_en[lane]),
      .first_word    (lane_first_word[lane]),
      .pattern_word  (lane_pattern_word[lane]),
      .write_enable  (lane_write_enable[lane]),
      .write_clear   (lane_write_clear[lane]),
      .tap           (lane_tap[6 * lane +: 6]),
      .slip          (lane_slip[5 * lane +: 5]),
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .read_clear    (lane_read_clear[lane]),
      .read_en       (lane_read[lane]),
      .read_word     (lane_word[16 * lane +: 16]),
      .read_empty    (lane_empty[lane])
    );
  end

  // channel assembly
  logic        req_valid;
  logic [3:0]  req_chan;
  logic        req_tag;
  logic        req_last;
  logic [63:0] req_data;

  chan_asm u_chan_asm (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .active_mode (active_mode),
    .lane_empty  (lane_empty),
    .lane_word   (lane_word),
    .lane_read   (lane_read),
    .chan_hold   (asm_hold),
    .timestamp   (timestamp),
    .req_valid   (req_valid),
    .req_chan    (req_chan),
    .req_tag     (req_tag),
    .req_last    (req_last),
    .req_data    (req_data)
  );

  // buffer manager
  logic [15:0]  block_ready;
  logic         take_valid;
  logic [3:0]   take_chan;
  logic         read_valid;
  logic [3:0]   read_chan;
  logic         read_grant;
  logic         read_data_valid;
  logic [63:0]  read_data;
  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [79:0]  bank_addr;
  logic [511:0] bank_wdata;
  logic [511:0] bank_rdata;

  buf_mgr u_buf_mgr (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .active_mode      (active_mode),
    .req_valid        (req_valid),
    .req_chan         (req_chan),
    .req_tag          (req_tag),
    .req_last         (req_last),
    .req_data         (req_data),
    .chan_clear       (ring_clear),
    .block_ready      (block_ready),
    .take_valid       (take_valid),
    .take_chan        (take_chan),
    .read_valid       (read_valid),
    .read_chan        (read_chan),
    .read_grant       (read_grant),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .lost_write_chan  (lost_write_chan),
    .lost_write       (lost_write),
    .lost_write_value (lost_write_value),
    .lost_count       (lost_count),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  // memory banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_bank u_sram_bank (
      .clk    (clk_core),
      .rst_n  (core_rst_n),
      .enable (bank_enable[bank]),
      .write  (bank_write[bank]),
      .addr   (bank_addr[10 * bank +: 10]),
      .wdata  (bank_wdata[64 * bank +: 64]),
      .rdata  (bank_rdata[64 * bank +: 64])
    );
  end

  // packetizer
  logic        ready_sync;
  logic        tx_valid;
  logic [15:0] tx_data;

  packetizer u_packetizer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .active_mode     (active_mode),
    .block_ready     (block_ready),
    .take_valid      (take_valid),
    .take_chan       (take_chan),
    .read_valid      (read_valid),
    .read_chan       (read_chan),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .chan_hold       (pkt_hold),
    .seq_clear       (seq_clear),
    .chan_active     (pkt_chan_active),
    .idle            (pkt_idle),
    .ready           (ready_sync),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data)
  );

  // output port
  out_port u_out_port (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .ready_pin  (out_ready_core),
    .ready_sync (ready_sync),
    .out_d      (out_d_core),
    .out_valid  (out_valid_core),
    .out_clk    (out_clk_core)
  );

endmodule
