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
  input  logic             allow,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic [1:0]       count
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0][SLOTS-1:0] blocked;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  head_open;
  logic                  move;

  // The channel register is loaded from the head once its blocking bits
  // have cleared. Valid and the fields come straight from flops, and ready
  // only selects the load. The two places are a ring, so that ready never
  // reaches them.
  assign head_open = (count != 2'd0) && (blocked[read_pointer] == '0) && allow;
  assign move      = head_open && (!valid || ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (move) begin
      valid <= 1'b1;
    end else if (ready) begin
      valid <= 1'b0;
    end
  end

  // Load the fields whenever the register is free, open head or not, so
  // that ready drives the wide enable alone and stays off the count.
  always_ff @(posedge clk) begin
    if (!valid || ready) begin
      data <= entry[read_pointer];
    end
  end

  // Callers push only when a place is reserved.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_pointer == i[0]) begin
        entry[i]   <= push_data;
        blocked[i] <= push_blocked;
      end else begin
        blocked[i] <= blocked[i] & ~slot_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (move) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !move) begin
      count <= count + 2'd1;
    end else if (move && !push) begin
      count <= count - 2'd1;
    end
  end

endmodule
