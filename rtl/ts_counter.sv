module ts_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] load_value,
  output logic [47:0] count
);

  logic [47:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 48'd0;
    end else if (load) begin
      count_q <= load_value;
    end else begin
      count_q <= count_q + 48'd1;
    end
  end

  assign count = count_q;

endmodule
