`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real LANE_PERIOD = 25.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real SCLK_HALF = 50.0;
  localparam real RESET_LOW = 100.0;
  localparam real LANE_OFFSET = 2.0;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 2000;
  localparam int BLOCKS = 8;
  localparam int BLOCK_WORDS = 522;
  localparam logic [15:0] T0 = 16'h22ED;
  localparam logic [15:0] T1 = 16'hD3A9;
  localparam logic [15:0] T2 = 16'h6473;
  localparam logic [31:0] IDCODE = 32'h14C44001;
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_MODE = 7'h02;
  localparam logic [6:0] REG_ACTIVE = 7'h03;
  localparam logic [6:0] REG_CHAN_RESET = 7'h04;
  localparam logic [6:0] REG_STATUS = 7'h05;
  localparam logic [6:0] REG_CHAN_BUSY = 7'h06;
  localparam logic [6:0] REG_LANE_ERROR = 7'h07;
  localparam logic [6:0] REG_TS_LOAD0 = 7'h08;
  localparam logic [6:0] REG_TS0 = 7'h0C;
  localparam logic [6:0] REG_LANE_TAP = 7'h10;
  localparam logic [6:0] REG_LOST = 7'h20;

  // four lanes per channel and 24-bit samples, so that blocks fill fastest
  localparam logic [15:0] MODE = 16'h0006;

  logic        clk = 1'b0;
  logic        lane_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic [15:0] lane_d = '0;
  logic        out_ready = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire         out_clk;
  wire  [15:0] out_d;
  wire         out_valid;
  wire         spi_miso;
  wire         tdo;
  wire  [3:0]  scan_out;

  lemgo_daq dut (.*);

  // clk and lane_clk run from power-up. By default TCK stays stopped until
  // rst_n has risen and then runs with TMS high. With +tck_running it runs
  // from power-up, with TMS high while rst_n rises, as the interface
  // description allows.
  bit tck_running = 0;
  bit tck_run = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;
  always #(TCK_PERIOD / 2) tck = tck_run ? ~tck : 1'b0;

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $error("xprop_sim: %s", text);
  endfunction

  // With +stop_at_failure the run ends at its first failure, as the probe of
  // the reset ties needs no more than that.
  bit stop_at_failure = 0;
  bit reporting = 0;

  always @(failures) begin
    if (stop_at_failure && !reporting) begin
      report();
      $finish;
    end
  end

  // converters
  // Every lane sends the training pattern from power-up, one bit per lane_clk
  // edge, most significant bit first, changing LANE_OFFSET after the edge.
  // The cells have no delay, so every tap of the delay lines passes. When
  // data_wanted is set, the word after the next T2 is the first data word.
  bit data_wanted = 0;
  bit data_started = 0;
  int frame_word = 0;
  int data_words = 0;
  logic [15:0] words [16];

  function automatic logic [15:0] pattern_word(int index);
    return index == 0 ? T0 : index == 1 ? T1 : T2;
  endfunction

  task automatic next_words();
    frame_word = (frame_word + 1) % 3;
    if (!data_started && data_wanted && frame_word == 0) begin
      data_started = 1;
    end
    for (int lane = 0; lane < 16; lane++) begin
      words[lane] = data_started ? 16'($urandom()) : pattern_word(frame_word);
    end
    data_words += data_started;
  endtask

  initial begin
    int bit_index;
    for (int lane = 0; lane < 16; lane++) begin
      words[lane] = T0;
    end
    bit_index = 15;
    forever begin
      @(lane_clk);
      #(LANE_OFFSET);
      for (int lane = 0; lane < 16; lane++) begin
        lane_d[lane] = words[lane][bit_index];
      end
      if (bit_index == 0) begin
        bit_index = 15;
        next_words();
      end else begin
        bit_index--;
      end
    end
  end

  // SPI master, mode 0
  task automatic spi_access(input logic read, input logic [6:0] address, input logic [15:0] write_data,
      output logic [15:0] read_data);
    logic [23:0] frame;
    frame = {read, address, write_data};
    read_data = 'x;
    spi_cs_n = 1'b0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(SCLK_HALF) spi_sclk = 1'b1;
      if (bit_index < 16) begin
        read_data[bit_index] = spi_miso;
      end
      #(SCLK_HALF) spi_sclk = 1'b0;
    end
    #(SCLK_HALF) spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCLK_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    spi_access(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_access(1'b1, address, 16'h0, data);
    if ($isunknown(data)) begin
      fail($sformatf("register %h reads %b", address, data));
    end
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== expected) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // TAP master on the running TCK
  // TMS and TDI change on TCK falling and TDO is read just before TCK rises.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2 - 1.0);
    tdo_value = tdo;
  endtask

  // IDCODE from Test-Logic-Reset through Shift-DR, then back to Test-Logic-Reset
  task automatic tap_read_idcode();
    logic [31:0] value;
    logic out;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, out);
      value[bit_index] = out;
    end
    repeat (5) tap_step(1'b1, 1'b0, out);
    $display("xprop_sim: TAP read IDCODE %h at %0.1f us", value, $realtime / 1000.0);
    if (value !== IDCODE) begin
      fail($sformatf("IDCODE read %h over tdo, expected %h", value, IDCODE));
    end
  endtask

  // pins, sampled 1 ns after each clk edge from the third clk cycle after release
  // The control pins must be known throughout. out_d must be known while
  // out_valid is high, and is only counted while it is low, since it carries
  // a word only with out_valid (interface description, Pins).
  localparam int CONTROLS = 4;
  localparam string CONTROL_NAMES [CONTROLS] = '{"out_valid", "out_clk", "spi_miso", "tdo"};

  wire [CONTROLS-1:0] controls = {tdo, spi_miso, out_clk, out_valid};

  bit sampling = 0;
  string phase = "idle";
  int unknown [CONTROLS] = '{0, 0, 0, 0};
  realtime first_unknown [CONTROLS];
  string first_phase [CONTROLS];
  int samples = 0;
  int data_unknown_valid = 0;
  int data_unknown_idle = 0;
  int scan_unknown = 0;
  realtime scan_known = 0.0;
  realtime first_data_unknown;

  function automatic string control_values();
    string text;
    text = "";
    for (int index = 0; index < CONTROLS; index++) begin
      text = {text, $sformatf(" %s %b", CONTROL_NAMES[index], controls[index])};
    end
    return text;
  endfunction

  task automatic sample_pins();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          first_phase[index] = phase;
        end
        unknown[index]++;
      end
    end
    if ($isunknown(out_d)) begin
      if (out_valid === 1'b1) begin
        if (data_unknown_valid == 0) begin
          first_data_unknown = $realtime;
        end
        data_unknown_valid++;
      end else begin
        data_unknown_idle++;
      end
    end
    if ($isunknown(scan_out)) begin
      scan_unknown++;
    end else if (scan_known == 0.0) begin
      scan_known = $realtime;
    end
  endtask

  always @(clk) begin
    if (sampling) begin
      #1 sample_pins();
      if (stop_at_failure && !reporting && (unknown.sum() > 0 || data_unknown_valid > 0)) begin
        report();
        $finish;
      end
    end
  end

  // output receiver
  // A word is taken at the falling edge of out_clk, half a cycle after the
  // edge that launched it and half a cycle before the edge that transfers it.
  // Blocks are framed by the sync code and checked for length, header and
  // CRC-32/BZIP2.
  logic [15:0] block [BLOCK_WORDS];
  int block_fill = 0;
  int blocks = 0;
  int crc_errors = 0;
  int words_received = 0;
  bit [3:0] channels_seen = '0;

  function automatic logic [31:0] crc_bzip2(int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < count; index++) begin
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ block[index][bit_index]) ? 32'h04C11DB7 : 32'h0);
      end
    end
    return ~crc;
  endfunction

  task automatic check_block();
    logic [31:0] crc;
    logic [31:0] sent;
    crc = crc_bzip2(BLOCK_WORDS - 2);
    sent = {block[BLOCK_WORDS - 2], block[BLOCK_WORDS - 1]};
    blocks++;
    channels_seen[block[0][7:4]] = 1'b1;
    if (block[0][3:0] !== {MODE[1:0], MODE[2], 1'b0} || block[0][7:6] !== 2'b00 || block[6] !== 16'd1023
        || block[7] !== 16'd0) begin
      fail($sformatf("block %0d header %h %h %h %h %h %h %h %h", blocks, block[0], block[1], block[2], block[3],
        block[4], block[5], block[6], block[7]));
    end
    if (crc !== sent) begin
      crc_errors++;
      fail($sformatf("block %0d of channel %0d: CRC %h sent, %h computed", blocks, block[0][7:4], sent, crc));
    end
    $display("xprop_sim: block %0d, channel %0d, sequence %0d, timestamp %h%h%h, lost %0d, CRC %h at %0.1f us",
      blocks, block[0][7:4], block[1], block[2], block[3], block[4], block[5], sent, $realtime / 1000.0);
  endtask

  always @(negedge out_clk) begin
    if (sampling && out_valid === 1'b1) begin
      words_received++;
      if (block_fill == 0 && out_d[15:8] !== 8'hA5) begin
        fail($sformatf("word %h at %0.1f ns starts no block", out_d, $realtime));
      end else begin
        block[block_fill] = out_d;
        block_fill++;
        if (block_fill == BLOCK_WORDS) begin
          check_block();
          block_fill = 0;
        end
      end
    end
  end

  initial begin
    logic [15:0] data;
    realtime trained_at;
    void'($value$plusargs("tck_running=%d", tck_running));
    void'($value$plusargs("stop_at_failure=%d", stop_at_failure));
    tck_run = tck_running;

    // power-up with every register unknown
    // A simulator that started registers at a value would hide what this
    // bench looks for, so the registers behind the pins must read unknown.
    #0.5;
    $display("xprop_sim: power-up%s:%s", tck_running ? " with TCK running" : "", control_values());
    if (!$isunknown(out_valid) || !$isunknown(spi_miso) || !$isunknown(tdo)) begin
      fail("registers did not power up unknown");
    end

    // the specification's reset
    #0.5 rst_n = 1'b0;
    #(RESET_LOW);
    $display("xprop_sim: rst_n low %0.1f ns:%s", RESET_LOW, control_values());
    $display("xprop_sim: data with rst_n low: out_d %b scan_out %b", out_d, scan_out);
    for (int index = 0; index < CONTROLS; index++) begin
      if (CONTROL_NAMES[index] == "out_clk" ? $isunknown(controls[index]) : controls[index] !== 1'b0) begin
        fail($sformatf("%s is %b with rst_n low", CONTROL_NAMES[index], controls[index]));
      end
    end
    rst_n = 1'b1;
    fork
      #(2 * CLK_PERIOD) tck_run = 1;
    join_none

    // idle from the third clk edge after release
    repeat (SETTLE_CYCLES) @(posedge clk);
    sampling = 1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xprop_sim: %0d clk cycles after release:%s", SETTLE_CYCLES + IDLE_CYCLES, control_values());

    // configuration
    phase = "configuration";
    spi_expect(REG_ID, 16'hFFFF, 16'h4C44);
    spi_expect(REG_STATUS, 16'hFFFF, 16'h0000);

    // reset values
    // A register that the run writes or reads only later would otherwise
    // hide a missing reset until then.
    spi_expect(REG_CTRL, 16'hFFFF, 16'h0000);
    spi_expect(REG_MODE, 16'hFFFF, 16'h0000);
    spi_expect(REG_ACTIVE, 16'hFFFF, 16'h0000);
    spi_expect(REG_CHAN_RESET, 16'hFFFF, 16'h0000);
    spi_expect(REG_CHAN_BUSY, 16'hFFFF, 16'h0000);
    spi_expect(REG_LANE_ERROR, 16'hFFFF, 16'h0000);
    for (int index = 0; index < 3; index++) begin
      spi_expect(REG_TS_LOAD0 + 7'(index), 16'hFFFF, 16'h0000);
    end
    spi_expect(REG_TS0 + 7'd1, 16'hFFFF, 16'h0000);
    spi_expect(REG_TS0 + 7'd2, 16'hFFFF, 16'h0000);
    spi_write(REG_MODE, MODE);
    spi_expect(REG_MODE, 16'hFFFF, MODE);
    spi_write(REG_TS_LOAD0, 16'h1234);
    spi_write(REG_TS_LOAD0 + 1, 16'h5678);
    spi_write(REG_TS_LOAD0 + 2, 16'h9ABC);
    spi_write(REG_CTRL, 16'h0004);

    // training
    phase = "training";
    spi_write(REG_CTRL, 16'h0002);
    spi_expect(REG_STATUS, 16'h0008, 16'h0008);
    do begin
      #(5us);
      spi_read(REG_STATUS, data);
    end while (data[0] === 1'b0 && $realtime < 400us);
    trained_at = $realtime;
    $display("xprop_sim: STATUS %h at %0.1f us:%s", data, trained_at / 1000.0, control_values());
    if (data[3:0] !== 4'b0001) begin
      fail($sformatf("training ended with STATUS %h", data));
    end
    data_wanted = 1;
    spi_expect(REG_ACTIVE, 16'hFFFF, MODE);
    spi_expect(REG_LANE_ERROR, 16'hFFFF, 16'h0000);
    spi_read(REG_LANE_TAP, data);
    $display("xprop_sim: LANE_TAP 0 reads %h", data);
    spi_read(REG_LANE_TAP + 15, data);
    $display("xprop_sim: LANE_TAP 15 reads %h", data);

    // traffic, with register reads and a TAP access while blocks flow
    phase = "traffic";
    fork
      wait (blocks >= 1);
      #(100us);
    join_any
    spi_read(REG_TS0, data);
    spi_expect(REG_LOST, 16'hFFFF, 16'h0000);
    tap_read_idcode();
    fork
      wait (blocks >= BLOCKS);
      #(200us);
    join_any
    $display("xprop_sim: %0d blocks in %0.1f us after training:%s", blocks, ($realtime - trained_at) / 1000.0,
      control_values());
    report();
    $finish;
  end

  // results, also after a time-out
  task automatic report();
    reporting = 1;
    sampling = 0;
    $display("xprop_sim: %0d words received, %0d data words sent per lane", words_received, data_words);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        fail($sformatf("%s unknown in %0d of %0d samples, first at %0.1f ns in %s", CONTROL_NAMES[index],
          unknown[index], samples, first_unknown[index], first_phase[index]));
      end
    end
    if (data_unknown_valid != 0) begin
      fail($sformatf("out_d unknown with out_valid high in %0d samples, first at %0.1f ns", data_unknown_valid,
        first_data_unknown));
    end
    if (blocks < BLOCKS) begin
      fail($sformatf("%0d of %0d blocks received", blocks, BLOCKS));
    end
    if (channels_seen !== 4'hF) begin
      fail($sformatf("blocks came from channels %b only", channels_seen));
    end
    $display("xprop_sim: data: out_d unknown with out_valid low in %0d, scan_out unknown in %0d of %0d samples",
      data_unknown_idle, scan_unknown, samples);
    $display("xprop_sim: scan_out %b at the end, known from %0.1f us", scan_out, scan_known / 1000.0);
    if (failures == 0) begin
      $display("xprop_sim: PASS, %0d control outputs known in %0d samples, %0d blocks with good CRC", CONTROLS,
        samples, blocks);
    end
  endtask

  initial begin
    #(1ms);
    fail("time-out");
    report();
    $finish;
  end

endmodule
