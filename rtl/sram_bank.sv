module sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        stage_enable_q;
  logic        stage_write_q;
  logic [9:0]  stage_addr_q;
  logic [63:0] stage_data_q;
  logic [63:0] macro_dout;
  logic [63:0] read_data_q;

  // request staging next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable_q <= 1'b0;
      stage_write_q <= 1'b0;
      stage_addr_q <= 10'd0;
      stage_data_q <= 64'd0;
    end else begin
      stage_enable_q <= enable;
      stage_write_q <= write;
      stage_addr_q <= addr;
      stage_data_q <= wdata;
    end
  end

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (stage_enable_q),
    .A_WEN       (stage_enable_q & stage_write_q),
    .A_REN       (stage_enable_q & ~stage_write_q),
    .A_ADDR      (stage_addr_q),
    .A_DIN       (stage_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro's clock-to-output leaves about 1.5 ns of the period at the
  // slow corner, so DOUT goes straight into this register with no logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 64'd0;
    end else begin
      read_data_q <= macro_dout;
    end
  end

  assign rdata = read_data_q;

endmodule
