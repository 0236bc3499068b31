module lane_rx_miter_state (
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
  output logic       mismatch
);

  localparam int STATE_BITS = 275;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] PICK = 3'd2;
`ifdef TWO_TAPS
  localparam logic [6:0] LAST_TAP = 7'd1;
`else
  localparam logic [6:0] LAST_TAP = 7'd55;
`endif

  // both copies' registers, joined to these wires by the proof
  // The copies' registers other than the best run, in the same order, and
  // the original's own registers that the invariants below read.
  logic [STATE_BITS-1:0] original_state;
  logic [STATE_BITS-1:0] mutant_state;
  logic [2:0] state;
  logic [6:0] cycle;
  logic [5:0] tap;
  logic       result_valid;
  logic [5:0] result_tap;
  logic       usable_found;
  logic       in_run;
  logic [5:0] run_start;
  logic [5:0] run_length;
  logic [5:0] original_best_start;
  logic [5:0] original_best_length;
  logic [5:0] mutant_best_start;
  logic [5:0] mutant_best_length;
  logic       pins_differ;

  lane_rx_miter u_miter (.*, .mismatch (pins_differ));

  // the best run of each copy
  // The mutant's best run is the original's, or a part of the open run from
  // its start that is longer than the original's best, until that run is
  // offered. PICK takes the tap from equal best runs.
  logic best_equal;
  logic best_related;

  assign best_equal = (mutant_best_start == original_best_start) && (mutant_best_length == original_best_length);
`ifdef BEST_EQUAL
  assign best_related = best_equal;
`else
  assign best_related = best_equal
                        || (!usable_found && in_run && mutant_best_start == run_start
                            && original_best_length < mutant_best_length && mutant_best_length <= run_length);
`endif

  // invariants of the original receiver
  // A scan result stands only in cycle 0, so the mutant's added offers are
  // never usable. The open run ends at the last scanned tap, which keeps its
  // length from wrapping.
  logic [6:0] run_end;
  logic       invariants;

  assign run_end = 7'(run_start) + 7'(run_length);
  assign invariants = (!result_valid || cycle == 7'd0)
                      && (state != SCAN || 7'(tap) <= LAST_TAP)
                      && (7'(result_tap) <= LAST_TAP)
                      && (state != SCAN || !(in_run || result_valid) || 7'(tap) == 7'(result_tap) + 7'd1)
                      && (!in_run || result_valid || run_end <= 7'(result_tap) + 7'd1)
                      && (!in_run || !result_valid || run_end <= 7'(result_tap));

  // every pin, every other register, the relation and the invariants in every step
  assign mismatch = pins_differ || (original_state != mutant_state) || !best_related
                    || (state == PICK && cycle == 7'd2 && !best_equal) || !invariants;

endmodule
