// Clock gate of the kit for the scan shift test, which the Liberty reader
// leaves out: the enable is latched while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
