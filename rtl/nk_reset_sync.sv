// Reset synchronizer
module nk_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Give the tester the reset pin. The mux is one AO22 from the kit, like
  // the clock muxes, so that synthesis adds no consensus term through which
  // async_rst_n would reach the flops while scan_mode is 0.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (stage2),
    .A2 (scan_mode_n),
    .B1 (async_rst_n),
    .B2 (scan_mode),
    .Y  (rst_n)
  );

endmodule
