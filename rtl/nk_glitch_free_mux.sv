// Glitch-free clock mux
module nk_glitch_free_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic select_slow,
  input  logic rst_n,
  output logic enable_fast,
  output logic enable_slow,
  output logic clk_out
);

  logic fast_stage1;
  logic slow_stage1;
  logic fast_gated;
  logic slow_gated;

  // Each enable changes on the falling edge of its own clock and waits for
  // the other enable to fall, so both sides are never on together.
  always_ff @(negedge clk_fast) begin
    fast_stage1 <= !select_slow && !enable_slow;
    enable_fast <= fast_stage1;
  end

  // Reset clears only the first slow stage. The slow enable then falls on a
  // falling edge and the fast side follows through the interlock, so a reset
  // never cuts a phase. The other stages settle within a few source cycles.
  always_ff @(negedge clk_slow or negedge rst_n) begin
    if (!rst_n) begin
      slow_stage1 <= 1'b0;
    end else begin
      slow_stage1 <= select_slow && !enable_fast;
    end
  end

  always_ff @(negedge clk_slow) begin
    enable_slow <= slow_stage1;
  end

  // gate and merge the sources
  AND2x2_ASAP7_75t_R u_fast_gate (
    .A (clk_fast),
    .B (enable_fast),
    .Y (fast_gated)
  );

  AND2x2_ASAP7_75t_R u_slow_gate (
    .A (clk_slow),
    .B (enable_slow),
    .Y (slow_gated)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (fast_gated),
    .B (slow_gated),
    .Y (clk_out)
  );

endmodule
