`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real CLK_PERIOD = 40.0;
  localparam real LANE_PERIOD = 25.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int EXTRA_CYCLES = 96;
  localparam logic [3:0] SCAN_MODE = 4'b1000;

  logic        clk = 1'b0;
  logic        lane_clk = 1'b0;
  logic        rst_n = 1'b1;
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

  // delays of the layout, where a corner's SDF is given
  string sdf_file;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  // windows in which both domains are held, for the timing checks of a run with delays
  // A test mode change asserts the mode reset while the clock multiplexer
  // switches, so checks there fall in a window, as in the TAP bench.
  wire reset_bypass = dut.\u_jtag_tap.reset_bypass_q ;
  wire core_held = !dut.\u_core_rst_sync.stage1_q  && !dut.\u_core_rst_sync.stage2_q  && !reset_bypass;
  wire lane_held = !dut.\u_lane_rst_sync.stage1_q  && !dut.\u_lane_rst_sync.stage2_q  && !reset_bypass;
  realtime held_from = -1.0;

  always @(core_held or lane_held) begin
    if (core_held === 1'b1 && lane_held === 1'b1) begin
      if (held_from < 0.0) held_from = $realtime;
    end else if (held_from >= 0.0) begin
      $display("scan_shift: held from %0d to %0d ps", longint'(held_from * 1000.0), longint'($realtime * 1000.0));
      held_from = -1.0;
    end
  end

  // The lane clock runs at its own rate, so a lane register that test mode
  // does not move onto clk loses the pattern.
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;

  task automatic tap_cycle(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2) tck = 1'b1;
    #(TCK_PERIOD / 2) tck = 1'b0;
  endtask

  // SCAN_MODE through the instruction register, then the TAP's mode sequence
  task automatic enter_test_mode();
    repeat (6) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_cycle(bit_index == 3, SCAN_MODE[bit_index]);
    end
    tap_cycle(1'b1, 1'b0);
    repeat (12) tap_cycle(1'b0, 1'b0);
  endtask

  int longest;
  int latency [4];
  int compared [4];
  int mismatches [4];
  int failures = 0;
  logic sent [4][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < 4; chain++) begin
      // a chain that starts on falling-edge registers takes its first bit in the cycle it is applied
      latency[chain] = CHAIN_LENGTH[chain] - (CHAIN_FALL_HEAD[chain] ? 1 : 0);
      longest = (latency[chain] > longest) ? latency[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // reset after time zero, so that the registers see its edge
    #1 rst_n = 1'b0;
    #(10 * CLK_PERIOD) rst_n = 1'b1;
    $display("scan_shift: held from %0d to %0d ps", 1000, longint'($realtime * 1000.0));
    #(4 * CLK_PERIOD);
    enter_test_mode();
    scan_en = 1'b1;
    repeat (4) @(posedge clk);

    // shift random bits and compare what leaves each chain with what entered it
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      for (int chain = 0; chain < 4; chain++) begin
        scan_in[chain] = 1'($urandom_range(1));
        sent[chain].push_back(scan_in[chain]);
      end
      @(negedge clk);
      #(CLK_PERIOD / 4);
      for (int chain = 0; chain < 4; chain++) begin
        if (cycle >= latency[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - latency[chain]]) begin
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < 4; chain++) begin
      $display("scan_shift: chain %0d, %0d registers, %0d bits compared, %0d mismatches", chain,
        CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (compared[chain] == 0 || mismatches[chain] != 0) begin
        failures++;
        $error("scan_shift: chain %0d does not shift its pattern", chain);
      end
    end
    if (failures == 0) begin
      $display("scan_shift: PASS, 4 chains shift their patterns");
    end
    $finish;
  end

endmodule
