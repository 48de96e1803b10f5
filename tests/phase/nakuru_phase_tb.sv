// Rate-switch phase test top
`timescale 1ns/1ps

module nakuru_phase_tb;

  nakuru_tb u_bench ();

endmodule

bind nk_glitch_free_mux nk_phase_checker u_phase_checker (.clk_out(clk_out));
