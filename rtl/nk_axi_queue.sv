// AXI4 address queue with same-sector holds
module nk_axi_queue #(
  parameter int WIDTH = 62,
  parameter int SLOTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [SLOTS-1:0] push_blocked,
  input  logic [SLOTS-1:0] slot_free,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0][SLOTS-1:0] blocked;
  logic                  write_slot;

  // The head is the address channel register itself. Its blocking bits only
  // ever clear, so valid stays up once raised and the fields never change
  // while valid is waiting for ready.
  assign head_valid = (count != 2'd0) && (blocked[0] == '0);
  assign head_data  = entry[0];
  assign write_slot = (pop ? count - 2'd1 : count) != 2'd0;

  // Callers push only when a place is reserved and pop only a valid head.
  always_ff @(posedge clk) begin
    if (push && !write_slot) begin
      entry[0]   <= push_data;
      blocked[0] <= push_blocked;
    end else if (pop) begin
      entry[0]   <= entry[1];
      blocked[0] <= blocked[1] & ~slot_free;
    end else begin
      blocked[0] <= blocked[0] & ~slot_free;
    end
    if (push && write_slot) begin
      entry[1]   <= push_data;
      blocked[1] <= push_blocked;
    end else begin
      blocked[1] <= blocked[1] & ~slot_free;
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
    end
  end

endmodule
