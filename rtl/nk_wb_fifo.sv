// Shift register FIFO
module nk_wb_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 3,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_W-1:0]          write_slot;

  assign head_valid = (count != '0);
  assign head_data  = entry[0];

  // Entry 0 is always the head, so the outputs come straight from flops.
  // Callers push only when a place is free and pop only a valid head.
  assign write_slot = pop ? count - COUNT_W'(1) : count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push && write_slot == COUNT_W'(i)) begin
          entry[i] <= push_data;
        end else if (pop) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (push && write_slot == COUNT_W'(i)) begin
          entry[i] <= push_data;
        end
      end
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + COUNT_W'(1);
    end else if (pop && !push) begin
      count <= count - COUNT_W'(1);
    end
  end

endmodule
