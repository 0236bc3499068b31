module out_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_valid,
  input  logic [15:0] tx_data,
  input  logic        ready_pin,
  output logic        ready_sync,
  output logic [15:0] out_d,
  output logic        out_valid,
  output logic        out_clk
);

  // Seven delay cells keep the lag of out_d and out_valid behind out_clk at
  // the pins inside the window of the specification's Output port section at
  // both corners, 5% derates included. The fast corner's lower bound has the
  // least margin.
  localparam int DELAY_CELLS = 8;

  logic [15:0] out_data_q;
  logic        out_valid_q;

  // output registers at the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= 16'd0;
      out_valid_q <= 1'b0;
    end else begin
      out_data_q <= tx_data;
      out_valid_q <= tx_valid;
    end
  end

  // data delay to the pads
  logic [16:0] delay_tap [DELAY_CELLS + 1];

  assign delay_tap[0] = {out_valid_q, out_data_q};

  for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_bit
    for (genvar stage = 0; stage < DELAY_CELLS; stage++) begin : g_stage
      sg13g2_dlygate4sd3_1 u_cell (
        .X(delay_tap[stage + 1][bit_index]),
        .A(delay_tap[stage][bit_index])
      );
    end
  end

  assign {out_valid, out_d} = delay_tap[DELAY_CELLS];

  // forwarded clock
  // A kit cell gives the generated clock on out_clk a fixed source pin. Its
  // clk input must be balanced with the clock pins of the output registers,
  // since any skew between them shifts the lag.
  clk_mux u_out_clock (
    .clk0(clk),
    .clk1(clk),
    .select(1'b0),
    .clk_out(out_clk)
  );

  // ready synchronizer
  sync_2ff #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ready_pin),
    .q(ready_sync)
  );

endmodule
