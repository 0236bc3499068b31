module lane_rx_miter_pick (
  input  logic       lane_clock,
  input  logic       lane_rst_n,
  input  logic       lane_d,
  input  logic       scan_en,
  input  logic       strobe,
  input  logic       strobe_frame,
  input  logic       train_start,
  input  logic       late_adjust,
  input  logic [1:0] phase_load,
  input  logic       phase_load_en,
  input  logic       write_enable,
  input  logic       write_clear,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_clear,
  input  logic       read_en,
  output logic       mismatch,
  output logic       zz_cycle_fails
);

  // both copies' state, joined to these wires by the proof
  logic [6:0] cycle;
  logic       result_valid;
  logic       usable_found;
  logic       in_run;
  logic [5:0] run_start;
  logic [5:0] run_length;
  logic [5:0] original_best_start;
  logic [5:0] original_best_length;
  logic [5:0] mutant_best_start;
  logic [5:0] mutant_best_length;
  logic       pins_differ;
  logic       best_related;

  lane_rx_miter u_miter (.*, .mismatch (pins_differ));

  // the best run of each copy
  // The mutant's best run is the original's, or a part of the open run from its
  // start that is longer than the original's best, until that run is offered.
  assign best_related = (mutant_best_start == original_best_start && mutant_best_length == original_best_length)
                        || (!usable_found && in_run && mutant_best_start == run_start
                            && original_best_length < mutant_best_length && mutant_best_length <= run_length);

  assign mismatch = pins_differ || !best_related;

  // what lane_rx_cycle proves of the original, given to the proof as a constraint
  assign zz_cycle_fails = (cycle == 7'd1) && result_valid;

endmodule
