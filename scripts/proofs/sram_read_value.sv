// Stand-in of the bank macro for the proofs. Its read data is a free value,
// which the proof gives both copies of a bank alike, and it changes only on a
// read, as the kit's model does. Writes are compared at the macro's pins, so
// the two copies' contents never differ while the miter output stays low.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] read_value;
  reg  [63:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN && !A_WEN) begin
      dout <= read_value;
    end
  end

  assign A_DOUT = dout;

endmodule
