`timescale 1ns/1ps

// All cells shift input to output on one common tick of one cell delay,
// which costs Verilator one time slot per tick instead of one per cell and
// transition. An input change between two ticks reaches the output at the
// second tick after it.
package sg13g2_dlygate4sd3_1_timing;
  bit tick = 0;
  bit ideal = 1;
  bit started = 0;
  int unsigned step_ps = 0;
  int unsigned scale_pct = 100;
endpackage

module sg13g2_dlygate4sd3_1 (X, A);
  output X;
  input A;

  logic delayed;

  assign X = sg13g2_dlygate4sd3_1_timing::ideal ? A : delayed;

  always @(sg13g2_dlygate4sd3_1_timing::tick)
    delayed <= A;

  // one cell runs the tick for all
  initial begin
    string corner;
    int unsigned target_pct;
    longint unsigned drift_at_ns;
    realtime step_ns;

    if (!sg13g2_dlygate4sd3_1_timing::started && $value$plusargs("corner=%s", corner)) begin
      sg13g2_dlygate4sd3_1_timing::started = 1;
      sg13g2_dlygate4sd3_1_timing::ideal = 0;
      if (corner == "fast")
        sg13g2_dlygate4sd3_1_timing::step_ps = 256;
      else if (corner == "slow")
        sg13g2_dlygate4sd3_1_timing::step_ps = 620;
      else
        sg13g2_dlygate4sd3_1_timing::step_ps = 400;
      void'($value$plusargs("cell_ps=%d", sg13g2_dlygate4sd3_1_timing::step_ps));

      target_pct = 100;
      void'($value$plusargs("delay_scale_pct=%d", target_pct));
      drift_at_ns = 0;
      void'($value$plusargs("drift_at_ns=%d", drift_at_ns));
      if (drift_at_ns == 0)
        sg13g2_dlygate4sd3_1_timing::scale_pct = target_pct;

      fork
        forever begin
          step_ns = (sg13g2_dlygate4sd3_1_timing::step_ps * sg13g2_dlygate4sd3_1_timing::scale_pct / 100) / 1000.0;
          #(step_ns);
          sg13g2_dlygate4sd3_1_timing::tick = !sg13g2_dlygate4sd3_1_timing::tick;
        end
        if (drift_at_ns != 0) begin
          #(drift_at_ns * 1.0);
          while (sg13g2_dlygate4sd3_1_timing::scale_pct != target_pct) begin
            if (sg13g2_dlygate4sd3_1_timing::scale_pct < target_pct)
              sg13g2_dlygate4sd3_1_timing::scale_pct++;
            else
              sg13g2_dlygate4sd3_1_timing::scale_pct--;
            #500;
          end
        end
      join_none
    end
  end
endmodule
