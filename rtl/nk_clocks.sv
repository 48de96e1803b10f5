// Clocks and resets
module nk_clocks (
  input  logic core_clk,
  input  logic dfi_clk_fast,
  input  logic dfi_clk_slow,
  input  logic apb_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic dfi_rst_n,
  input  logic apb_rst_n,
  input  logic scan_mode,
  input  logic dfi_switch,
  output logic dfi_slow_active,
  output logic clk_core,
  output logic clk_dfi,
  output logic clk_apb,
  output logic rst_core_n,
  output logic rst_dfi_n,
  output logic rst_dfi_core_n,
  output logic rst_apb_n,
  output logic rst_power_up_n
);

  logic select_slow;
  logic enable_fast;
  logic enable_slow;
  logic dfi_clk_muxed;
  logic fast_running;
  logic slow_running;
  logic rst_apb_core_n;

  // DFI clock selection
  // This flop is the mux's own control, so it keeps an asynchronous reset by
  // the DFI reset pin and stays off the chains. A core reset leaves it alone.
  // A switch pulse selects the source that is not running. It is taken only
  // while the core-clock copy of the DFI reset is released, which happens on
  // the second core edge after the pin rises, so the pin's release always
  // meets a next state of 0 and needs no recovery.
  always_ff @(posedge clk_core or negedge dfi_rst_n) begin
    if (!dfi_rst_n) begin
      select_slow <= 1'b0;
    end else if (dfi_switch && rst_dfi_core_n) begin
      select_slow <= !dfi_slow_active;
    end
  end

  nk_glitch_free_mux u_dfi_mux (
    .clk_fast    (dfi_clk_fast),
    .clk_slow    (dfi_clk_slow),
    .select_slow (select_slow),
    .rst_n       (dfi_rst_n),
    .enable_fast (enable_fast),
    .enable_slow (enable_slow),
    .clk_out     (dfi_clk_muxed)
  );

  // bring both enables into the core domain
  // The enable copies and the report below are reset by the DFI reset alone,
  // because a core reset keeps the rate and may fall in a rate change.
  nk_sync u_fast_enable_sync (
    .clk   (clk_core),
    .rst_n (rst_dfi_core_n),
    .d     (enable_fast),
    .q     (fast_running)
  );

  nk_sync u_slow_enable_sync (
    .clk   (clk_core),
    .rst_n (rst_dfi_core_n),
    .d     (enable_slow),
    .q     (slow_running)
  );

  // The report changes only once the new source is enabled, so it holds its
  // old value while both enables are low in the middle of a switch.
  always_ff @(posedge clk_core) begin
    if (!rst_dfi_core_n) begin
      dfi_slow_active <= 1'b0;
    end else if (slow_running && !fast_running) begin
      dfi_slow_active <= 1'b1;
    end else if (fast_running && !slow_running) begin
      dfi_slow_active <= 1'b0;
    end
  end

  // scan muxes at the tree roots
  nk_clock_mux u_core_scan_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk_core)
  );

  nk_clock_mux u_dfi_scan_mux (
    .clk0   (dfi_clk_muxed),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk_dfi)
  );

  nk_clock_mux u_apb_scan_mux (
    .clk0   (apb_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk_apb)
  );

  // reset synchronizers
  nk_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_core_n)
  );

  nk_reset_sync u_dfi_reset_sync (
    .clk         (clk_dfi),
    .async_rst_n (dfi_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_dfi_n)
  );

  nk_reset_sync u_dfi_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (dfi_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_dfi_core_n)
  );

  nk_reset_sync u_apb_reset_sync (
    .clk         (clk_apb),
    .async_rst_n (apb_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_apb_n)
  );

  nk_reset_sync u_apb_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (apb_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_apb_core_n)
  );

  // power-up: all three resets asserted together, seen on the core clock
  assign rst_power_up_n = rst_core_n || rst_dfi_core_n || rst_apb_core_n;

endmodule
