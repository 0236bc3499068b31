module jtag_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic test_mode,
  output logic mode_reset_n,
  output logic reset_bypass
);

  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h14C44001;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  instruction_q;
  logic [31:0] idcode_shift_q;
  logic        bypass_q;
  logic        tdo_q;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  // The update takes effect on the rising edge that leaves Update-IR, half a
  // TCK cycle after the standard's falling edge. No data register is in use
  // between the two edges.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
      instruction_q <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= IR_CAPTURE;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end
      if (state_q == TEST_LOGIC_RESET) begin
        instruction_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        instruction_q <= ir_shift_q;
      end
    end
  end

  // data registers
  // SCAN_MODE, BYPASS and every unassigned code select the bypass register.
  logic idcode_selected;

  assign idcode_selected = instruction_q == IR_IDCODE;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift_q <= 32'd0;
      bypass_q <= 1'b0;
    end else if (state_q == CAPTURE_DR) begin
      idcode_shift_q <= IDCODE;
      bypass_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      if (idcode_selected) begin
        idcode_shift_q <= {tdi, idcode_shift_q[31:1]};
      end else begin
        bypass_q <= tdi;
      end
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= idcode_selected ? idcode_shift_q[0] : bypass_q;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  // test mode sequence
  // A change of test mode holds the mode reset low for two TCK cycles, then
  // switches test mode, then holds the reset two cycles more. The bypass
  // falls with the mode reset so that the reset reaches both domains.
  logic       mode_wanted;
  logic [2:0] mode_step_q;
  logic [2:0] mode_step_next;
  logic       test_mode_q;
  logic       test_mode_next;
  logic       mode_reset_n_q;
  logic       reset_bypass_q;

  assign mode_wanted = instruction_q == IR_SCAN_MODE;

  always_comb begin
    if (mode_step_q == 3'd0) begin
      mode_step_next = (mode_wanted != test_mode_q) ? 3'd1 : 3'd0;
    end else if (mode_step_q == 3'd4) begin
      mode_step_next = 3'd0;
    end else begin
      mode_step_next = mode_step_q + 3'd1;
    end
    test_mode_next = (mode_step_q == 3'd2) ? mode_wanted : test_mode_q;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mode_step_q <= 3'd0;
      test_mode_q <= 1'b0;
      mode_reset_n_q <= 1'b1;
      reset_bypass_q <= 1'b0;
    end else begin
      mode_step_q <= mode_step_next;
      test_mode_q <= test_mode_next;
      mode_reset_n_q <= mode_step_next == 3'd0;
      reset_bypass_q <= test_mode_next & (mode_step_next == 3'd0);
    end
  end

  assign tdo = tdo_q;
  assign test_mode = test_mode_q;
  assign mode_reset_n = mode_reset_n_q;
  assign reset_bypass = reset_bypass_q;

endmodule
