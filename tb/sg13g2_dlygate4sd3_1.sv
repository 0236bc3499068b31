`timescale 1ns/1ps

// All cells move on one common tick whose period is the delay of the faster
// edge, which costs Verilator one time slot per tick instead of one per cell
// and transition. The slower edge moves on a share of the ticks only, so that
// its average delay per cell is its own. An input change between two ticks
// reaches the output at the next tick on which its edge moves.
package sg13g2_dlygate4sd3_1_timing;
  bit tick = 0;
  bit rise_moves = 1;
  bit fall_moves = 1;
  bit ideal = 1;
  bit started = 0;
  int unsigned rise_ps = 0;
  int unsigned fall_ps = 0;
  // every delay is scaled by this, in parts per million
  int unsigned scale_ppm = 1_000_000;

  // a scaled delay, rounded to the picosecond of the time precision
  function automatic int unsigned tick_ps(int unsigned delay_ps);
    return int'((longint'(delay_ps) * scale_ppm + 500_000) / 1_000_000);
  endfunction
endpackage

module sg13g2_dlygate4sd3_1 (X, A);
  output X;
  input A;

  logic delayed;

  assign X = sg13g2_dlygate4sd3_1_timing::ideal ? A : delayed;

  // A rising input moves when rise_moves is set and a falling one when
  // fall_moves is set. The update has no branch on A, which would be taken
  // for every cell at every tick and mispredicted about half the time.
  always @(sg13g2_dlygate4sd3_1_timing::tick)
    delayed <= (A & (delayed | sg13g2_dlygate4sd3_1_timing::rise_moves))
             | (delayed & (A | !sg13g2_dlygate4sd3_1_timing::fall_moves));

  // one cell runs the tick for all
  initial begin
    string corner;
    int unsigned cell_ps;
    int unsigned scale_pct;
    int unsigned fast_ps;
    int unsigned slow_ps;
    int unsigned credit;

    if (!sg13g2_dlygate4sd3_1_timing::started && $value$plusargs("corner=%s", corner)) begin
      sg13g2_dlygate4sd3_1_timing::started = 1;
      sg13g2_dlygate4sd3_1_timing::ideal = 0;

      // Liberty delays of the loaded cell
      // cell_rise and cell_fall of sg13g2_dlygate4sd3_1, interpolated at the
      // load of the specification's section Choice of the tap element (input
      // of the next cell, one sg13g2_mux2_1 leaf input and 4 fF, 8.0 to 8.7 fF)
      // and at the slew that the chain settles to, between the first two
      // points of each index. sg13g2_stdcell_slow_1p08V_125C: 8.1 fF at 87 ps
      // (rise) and 85 ps (fall). sg13g2_stdcell_typ_1p20V_25C: 8.4 fF at 55
      // and 54 ps. sg13g2_stdcell_fast_1p32V_m40C: 8.7 fF at 37 and 38 ps.
      if (corner == "fast") begin
        sg13g2_dlygate4sd3_1_timing::rise_ps = 265;
        sg13g2_dlygate4sd3_1_timing::fall_ps = 272;
      end else if (corner == "slow") begin
        sg13g2_dlygate4sd3_1_timing::rise_ps = 618;
        sg13g2_dlygate4sd3_1_timing::fall_ps = 646;
      end else begin
        sg13g2_dlygate4sd3_1_timing::rise_ps = 390;
        sg13g2_dlygate4sd3_1_timing::fall_ps = 404;
      end
      if ($value$plusargs("cell_ps=%d", cell_ps)) begin
        sg13g2_dlygate4sd3_1_timing::rise_ps = cell_ps;
        sg13g2_dlygate4sd3_1_timing::fall_ps = cell_ps;
      end
      void'($value$plusargs("rise_ps=%d", sg13g2_dlygate4sd3_1_timing::rise_ps));
      void'($value$plusargs("fall_ps=%d", sg13g2_dlygate4sd3_1_timing::fall_ps));
      scale_pct = 100;
      void'($value$plusargs("delay_scale_pct=%d", scale_pct));
      sg13g2_dlygate4sd3_1_timing::scale_ppm = scale_pct * 10_000;

      // the slower edge moves on tick k when k times the faster delay has
      // passed one more multiple of the slower delay
      fast_ps = sg13g2_dlygate4sd3_1_timing::rise_ps < sg13g2_dlygate4sd3_1_timing::fall_ps
        ? sg13g2_dlygate4sd3_1_timing::rise_ps : sg13g2_dlygate4sd3_1_timing::fall_ps;
      slow_ps = sg13g2_dlygate4sd3_1_timing::rise_ps < sg13g2_dlygate4sd3_1_timing::fall_ps
        ? sg13g2_dlygate4sd3_1_timing::fall_ps : sg13g2_dlygate4sd3_1_timing::rise_ps;
      credit = 0;
      fork
        forever begin
          #(sg13g2_dlygate4sd3_1_timing::tick_ps(fast_ps) / 1000.0);
          credit += fast_ps;
          if (credit >= slow_ps) begin
            credit -= slow_ps;
            sg13g2_dlygate4sd3_1_timing::rise_moves = 1;
            sg13g2_dlygate4sd3_1_timing::fall_moves = 1;
          end else begin
            sg13g2_dlygate4sd3_1_timing::rise_moves = sg13g2_dlygate4sd3_1_timing::rise_ps == fast_ps;
            sg13g2_dlygate4sd3_1_timing::fall_moves = sg13g2_dlygate4sd3_1_timing::fall_ps == fast_ps;
          end
          sg13g2_dlygate4sd3_1_timing::tick = !sg13g2_dlygate4sd3_1_timing::tick;
        end
      join_none
    end
  end
endmodule
