// DFI clock mux phase checker
`timescale 1ns/1ps

module nk_phase_checker (
  input logic clk_out
);

  longint limit_ps;
  longint last_edge_ps;
  longint shortest_high_ps;
  longint shortest_low_ps;
  int unsigned phase_count;
  int unsigned short_count;
  int unsigned fast_phases;
  int unsigned slow_phases;
  string       path;

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    if (!$value$plusargs("phase_min_ps=%d", limit_ps)) begin
      limit_ps = 600;
    end
    last_edge_ps = -1;
    path = $sformatf("%m");
    shortest_high_ps = 1000000;
    shortest_low_ps = 1000000;
    phase_count = 0;
    short_count = 0;
    fast_phases = 0;
    slow_phases = 0;
  end

  // measure every high and low phase from the first rising edge on
  always @(clk_out) begin
    longint now;
    longint phase;
    now = now_ps();
    if (last_edge_ps >= 0) begin
      phase = now - last_edge_ps;
      phase_count++;
      if (clk_out && phase < shortest_low_ps) begin
        shortest_low_ps = phase;
      end
      if (!clk_out && phase < shortest_high_ps) begin
        shortest_high_ps = phase;
      end
      // a timed netlist shifts each phase by its rise and fall delays
      if (phase >= 625 - 50 && phase <= 625 + 50) begin
        fast_phases++;
      end
      if (phase >= 1250 - 50 && phase <= 1250 + 50) begin
        slow_phases++;
      end
      if (phase < limit_ps) begin
        short_count++;
        if (short_count <= 10) begin
          $display("PHASE SHORT %s: %s phase of %0d ps ending at %0d ps", path, clk_out ? "low" : "high", phase, now);
        end
      end
    end
    if (last_edge_ps >= 0 || clk_out) begin
      last_edge_ps = now;
    end
  end

  // a run without phases of both sources did not switch, so it proves nothing
  final begin
    $display("PHASE %s: %0d phases, %0d at the fast and %0d at the slow half period, shortest high %0d ps, shortest low %0d ps, limit %0d ps",
             path, phase_count, fast_phases, slow_phases, shortest_high_ps, shortest_low_ps, limit_ps);
    if (short_count != 0) begin
      $display("PHASE FAIL: %0d phases shorter than %0d ps", short_count, limit_ps);
    end else if (fast_phases == 0 || slow_phases == 0) begin
      $display("PHASE FAIL: the mux output did not run on both sources");
    end else begin
      $display("PHASE PASS");
    end
  end

endmodule
