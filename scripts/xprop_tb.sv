`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real LANE_PERIOD = 25.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_LOW = 100.0;
  localparam int SETTLE_CYCLES = 3;
  localparam int CHECK_CYCLES = 2000;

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

  // clk and lane_clk run from power-up. TCK stays stopped until rst_n has
  // risen, so that tdo owes its value to the reset alone, and then runs with
  // TMS high.
  bit tck_run = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;
  always #(TCK_PERIOD / 2) tck = tck_run ? ~tck : 1'b0;

  localparam int CONTROLS = 4;
  localparam string CONTROL_NAMES [CONTROLS] = '{"out_valid", "out_clk", "spi_miso", "tdo"};

  wire [CONTROLS-1:0] controls = {tdo, spi_miso, out_clk, out_valid};

  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int data_unknown = 0;
  int samples = 0;
  int failures = 0;

  function automatic string control_values();
    string text;
    text = "";
    for (int index = 0; index < CONTROLS; index++) begin
      text = {text, $sformatf(" %s %b", CONTROL_NAMES[index], controls[index])};
    end
    return text;
  endfunction

  // a sample of every pin, 1 ns after each clk edge
  task automatic sample_pins();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end
    end
    if ($isunknown({out_d, scan_out})) begin
      data_unknown++;
    end
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
    end

    // power-up with every register unknown
    // A simulator that started registers at a value would hide what this
    // bench looks for, so the registers behind the pins must read unknown.
    #0.5;
    $display("xprop_sim: power-up:%s", control_values());
    if (!$isunknown(out_valid) || !$isunknown(spi_miso) || !$isunknown(tdo)) begin
      failures++;
      $error("xprop_sim: registers did not power up unknown");
    end

    // the specification's reset
    #0.5 rst_n = 1'b0;
    #(RESET_LOW);
    $display("xprop_sim: rst_n low %0.1f ns:%s", RESET_LOW, control_values());
    $display("xprop_sim: data with rst_n low: out_d %b scan_out %b", out_d, scan_out);
    for (int index = 0; index < CONTROLS; index++) begin
      if (CONTROL_NAMES[index] == "out_clk" ? $isunknown(controls[index]) : controls[index] !== 1'b0) begin
        failures++;
        $error("xprop_sim: %s is %b with rst_n low", CONTROL_NAMES[index], controls[index]);
      end
    end
    rst_n = 1'b1;
    fork
      #(2 * CLK_PERIOD) tck_run = 1;
    join_none

    // from the third clk edge after release
    repeat (SETTLE_CYCLES) @(posedge clk);
    #1;
    $display("xprop_sim: %0d clk cycles after release:%s", SETTLE_CYCLES, control_values());
    $display("xprop_sim: data %0d clk cycles after release: out_d %b scan_out %b", SETTLE_CYCLES, out_d,
      scan_out);
    repeat (CHECK_CYCLES) begin
      sample_pins();
      @(negedge clk);
      #1;
      sample_pins();
      @(posedge clk);
      #1;
    end
    $display("xprop_sim: %0d clk cycles after release:%s", SETTLE_CYCLES + CHECK_CYCLES, control_values());
    $display("xprop_sim: data %0d clk cycles after release: out_d %b scan_out %b, unknown in %0d of %0d samples",
      SETTLE_CYCLES + CHECK_CYCLES, out_d, scan_out, data_unknown, samples);

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        $error("xprop_sim: %s unknown in %0d of %0d samples, first at %0.1f ns", CONTROL_NAMES[index],
          unknown[index], samples, first_unknown[index]);
      end
    end
    if (failures == 0) begin
      $display("xprop_sim: PASS, %0d control outputs known in %0d samples over %0d clk cycles", CONTROLS,
        samples, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
