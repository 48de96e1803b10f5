// Queue allocation order checker
`timescale 1ns/1ps
module nk_tb_allocation
  import nk_tb_pkg::*;
#(
  parameter int N  = 40,
  parameter int PC = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         alloc_a_valid,
  input  logic         alloc_b_valid,
  input  logic [N-1:0] free_a_q,
  input  logic [N-1:0] free_b_q,
  input  logic [N-1:0] valid_q
);

  logic [N-1:0] eligible;
  bit           history;

  // one-hot of the free entry of rank 0 (lowest) or 1
  function automatic logic [N-1:0] ranked(logic [N-1:0] set, int rank);
    for (int i = 0; i < N; i++) begin
      if (set[i]) begin
        if (rank == 0) begin
          return N'(1) << i;
        end
        rank--;
      end
    end
    return '0;
  endfunction

  initial begin
    allocation_checkers++;
    history = 0;
  end

  // The RTL's registers are read before this edge updates them.
  always @(posedge clk) begin
    if (!rst_n) begin
      history = 0;
    end else begin
      if (history && alloc_a_valid && free_a_q != ranked(eligible, 0)) begin
        report_error($sformatf("queue %0d: request entry %h allocated, the lowest free entry is %h", PC, free_a_q,
                               ranked(eligible, 0)));
      end
      if (history && alloc_b_valid && free_b_q != ranked(eligible, 1)) begin
        report_error($sformatf("queue %0d: PROBE entry %h allocated, the second-lowest free entry is %h", PC,
                               free_b_q, ranked(eligible, 1)));
      end
      if (history) begin
        allocation_checked += int'(alloc_a_valid) + int'(alloc_b_valid);
      end
      eligible = ~valid_q & ~(alloc_a_valid ? free_a_q : '0) & ~(alloc_b_valid ? free_b_q : '0);
      history = 1;
    end
  end

endmodule

// Netlists hold no queue module, so the checker is bound to the RTL alone.
bind nk_queue nk_tb_allocation #(.N(TQ_DEPTH), .PC(PC)) u_allocation_check (.*);
