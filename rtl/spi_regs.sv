module spi_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spi_sclk,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic [2:0]   mode,
  output logic [15:0]  chan_reset,
  output logic         flush_cmd,
  output logic         train_cmd,
  output logic         ts_load,
  output logic [47:0]  ts_load_value,
  output logic         lost_write,
  output logic [3:0]   lost_write_chan,
  output logic [15:0]  lost_write_value,
  input  logic [2:0]   active_mode,
  input  logic         trained,
  input  logic         train_error,
  input  logic         flush_busy,
  input  logic         train_busy,
  input  logic [15:0]  chan_busy,
  input  logic [15:0]  lane_error,
  input  logic [47:0]  timestamp,
  input  logic [95:0]  lane_tap,
  input  logic [79:0]  lane_slip,
  input  logic [31:0]  lane_word_index,
  input  logic [255:0] lost_count
);

  localparam logic [15:0] CHIP_ID = 16'h4C44;

  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_MODE = 7'h02;
  localparam logic [6:0] ADDR_CHAN_RESET = 7'h04;
  localparam logic [6:0] ADDR_TS_LOAD0 = 7'h08;
  localparam logic [6:0] ADDR_TS_LOAD1 = 7'h09;
  localparam logic [6:0] ADDR_TS_LOAD2 = 7'h0A;
  localparam logic [6:0] ADDR_TS0 = 7'h0C;

  logic [2:0]  pins_sync;
  logic        sclk_sync;
  logic        cs_n_sync;
  logic        mosi_sync;
  logic        sclk_prev_q;
  logic        sclk_rise;
  logic        sclk_fall;
  logic        selected;
  logic        bit_sample;
  logic [4:0]  bit_count_q;
  logic [14:0] shift_q;
  logic [6:0]  next_addr;
  logic [6:0]  addr_q;
  logic        read_q;
  logic        header_done;
  logic        access_done;
  logic [15:0] write_data;
  logic        write_now;
  logic        ts0_read_start;

  // pin synchronizers
  sync_2ff #(
    .WIDTH (3)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, spi_cs_n, spi_mosi}),
    .q     (pins_sync)
  );

  assign sclk_sync = pins_sync[2];
  assign cs_n_sync = pins_sync[1];
  assign mosi_sync = pins_sync[0];

  // clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_prev_q <= 1'b0;
    end else begin
      sclk_prev_q <= sclk_sync;
    end
  end

  assign sclk_rise = sclk_sync & ~sclk_prev_q;
  assign sclk_fall = ~sclk_sync & sclk_prev_q;
  assign selected = ~cs_n_sync;
  assign bit_sample = selected & sclk_rise & (bit_count_q != 5'd24);

  // bit counter and input shift register
  // Bits after the 24th are ignored until spi_cs_n rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count_q <= 5'd0;
      shift_q <= 15'd0;
    end else if (!selected) begin
      bit_count_q <= 5'd0;
      shift_q <= 15'd0;
    end else if (bit_sample) begin
      bit_count_q <= bit_count_q + 5'd1;
      shift_q <= {shift_q[13:0], mosi_sync};
    end
  end

  assign next_addr = {shift_q[5:0], mosi_sync};
  assign header_done = bit_sample & (bit_count_q == 5'd7);
  assign access_done = bit_sample & (bit_count_q == 5'd23);
  assign write_data = {shift_q[14:0], mosi_sync};
  assign write_now = access_done & ~read_q;
  assign ts0_read_start = header_done & shift_q[6] & (next_addr == ADDR_TS0);

  // address and direction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 7'd0;
      read_q <= 1'b0;
    end else if (!selected) begin
      read_q <= 1'b0;
    end else if (header_done) begin
      addr_q <= next_addr;
      read_q <= shift_q[6];
    end
  end

  // writable registers
  logic [2:0]  mode_q;
  logic [15:0] chan_reset_q;
  logic [47:0] ts_load_q;
  logic        flush_cmd_q;
  logic        train_cmd_q;
  logic        ts_load_cmd_q;
  logic        lost_write_q;
  logic [3:0]  lost_write_chan_q;
  logic [15:0] lost_write_value_q;
  logic [15:0] chan_present;
  logic        lost_present;

  // channels in the active mode
  always_comb begin
    case (active_mode[1:0])
      2'd0: chan_present = 16'hFFFF;
      2'd1: chan_present = 16'h00FF;
      default: chan_present = 16'h000F;
    endcase
  end

  assign lost_present = chan_present[addr_q[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 3'd0;
      chan_reset_q <= 16'd0;
      ts_load_q <= 48'd0;
    end else if (write_now) begin
      if (addr_q == ADDR_MODE) begin
        mode_q <= write_data[2:0];
      end
      if (addr_q == ADDR_CHAN_RESET) begin
        chan_reset_q <= write_data;
      end
      if (addr_q == ADDR_TS_LOAD0) begin
        ts_load_q[15:0] <= write_data;
      end
      if (addr_q == ADDR_TS_LOAD1) begin
        ts_load_q[31:16] <= write_data;
      end
      if (addr_q == ADDR_TS_LOAD2) begin
        ts_load_q[47:32] <= write_data;
      end
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_cmd_q <= 1'b0;
      train_cmd_q <= 1'b0;
      ts_load_cmd_q <= 1'b0;
    end else begin
      flush_cmd_q <= write_now & (addr_q == ADDR_CTRL) & write_data[0];
      train_cmd_q <= write_now & (addr_q == ADDR_CTRL) & write_data[1];
      ts_load_cmd_q <= write_now & (addr_q == ADDR_CTRL) & write_data[2];
    end
  end

  // lost-block count writes
  // A write to a channel beyond the active channel count is ignored, since
  // its LOST register reads zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_write_q <= 1'b0;
      lost_write_chan_q <= 4'd0;
      lost_write_value_q <= 16'd0;
    end else begin
      lost_write_q <= write_now & (addr_q[6:4] == 3'd2) & lost_present;
      if (write_now) begin
        lost_write_chan_q <= addr_q[3:0];
        lost_write_value_q <= write_data;
      end
    end
  end

  // timestamp capture
  // TS0 returns the low bits taken at its address phase. TS1 and TS2 see the
  // whole capture only once the TS0 read has run its full 24 bits, so a read
  // cut short leaves them as they were.
  logic [47:0] ts_stage_q;
  logic [31:0] ts_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_stage_q <= 48'd0;
      ts_capture_q <= 32'd0;
    end else begin
      if (ts0_read_start) begin
        ts_stage_q <= timestamp;
      end
      if (access_done & read_q & (addr_q == ADDR_TS0)) begin
        ts_capture_q <= ts_stage_q[47:16];
      end
    end
  end

  // read stage one
  // The address is complete at the eighth SCLK rising edge and the data is
  // due at the eighth falling edge, at least three clk cycles later, which
  // leaves room for two register stages.
  logic [15:0] control_field;
  logic [15:0] control_field_q;
  logic [15:0] lane_field_q;
  logic [15:0] lost_field_q;
  logic [15:0] read_data_q;
  logic [3:0]  index;

  assign index = addr_q[3:0];

  always_comb begin
    case (index)
      4'h0: control_field = CHIP_ID;
      4'h1: control_field = {14'd0, train_busy, flush_busy};
      4'h2: control_field = {13'd0, mode_q};
      4'h3: control_field = {13'd0, active_mode};
      4'h4: control_field = chan_reset_q;
      4'h5: control_field = {12'd0, train_busy, flush_busy, train_error, trained};
      4'h6: control_field = chan_busy;
      4'h7: control_field = lane_error;
      4'h8: control_field = ts_load_q[15:0];
      4'h9: control_field = ts_load_q[31:16];
      4'hA: control_field = ts_load_q[47:32];
      4'hC: control_field = ts_stage_q[15:0];
      4'hD: control_field = ts_capture_q[15:0];
      4'hE: control_field = ts_capture_q[31:16];
      default: control_field = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_field_q <= 16'd0;
      lane_field_q <= 16'd0;
      lost_field_q <= 16'd0;
    end else begin
      control_field_q <= control_field;
      lane_field_q <= {lane_word_index[2 * index +: 2], 1'b0, lane_slip[5 * index +: 5], 2'd0, lane_tap[6 * index +: 6]};
      lost_field_q <= lost_present ? lost_count[16 * index +: 16] : 16'd0;
    end
  end

  // read stage two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 16'd0;
    end else begin
      case (addr_q[6:4])
        3'd0: read_data_q <= control_field_q;
        3'd1: read_data_q <= lane_field_q;
        3'd2: read_data_q <= lost_field_q;
        default: read_data_q <= 16'd0;
      endcase
    end
  end

  // read data shift
  // Bit 15 leaves at the eighth falling edge and each later falling edge
  // moves the next bit up. The zeros shifted in keep MISO low after bit 0.
  logic [15:0] miso_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_shift_q <= 16'd0;
    end else if (!selected) begin
      miso_shift_q <= 16'd0;
    end else if (sclk_fall & read_q) begin
      if (bit_count_q == 5'd8) begin
        miso_shift_q <= read_data_q;
      end else if (bit_count_q > 5'd8) begin
        miso_shift_q <= {miso_shift_q[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = miso_shift_q[15];
  assign mode = mode_q;
  assign chan_reset = chan_reset_q;
  assign flush_cmd = flush_cmd_q;
  assign train_cmd = train_cmd_q;
  assign ts_load = ts_load_cmd_q;
  assign ts_load_value = ts_load_q;
  assign lost_write = lost_write_q;
  assign lost_write_chan = lost_write_chan_q;
  assign lost_write_value = lost_write_value_q;

endmodule
