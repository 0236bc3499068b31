module rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic bypass,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // test mode holds the domain out of reset
  assign rst_n_out = stage2_q | bypass;

endmodule
