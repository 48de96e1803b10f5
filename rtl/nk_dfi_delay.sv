// DFI data enable delay line
module nk_dfi_delay #(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] now,
  input  logic       push,
  input  logic [7:0] due,
  output logic       full,
  output logic       empty,
  output logic       fire
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][7:0] stamp;
  logic [PTR_W:0]        write_ptr;
  logic [PTR_W:0]        read_ptr;

  assign empty = (write_ptr == read_ptr);
  assign full  = (write_ptr == {~read_ptr[PTR_W], read_ptr[PTR_W-1:0]});
  assign fire  = !empty && (stamp[read_ptr[PTR_W-1:0]] == now);

  // Stamps are pushed in issue order with a fixed delay, so only the head
  // can be due.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fire) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // store the due cycle
  always_ff @(posedge clk) begin
    if (push) begin
      stamp[write_ptr[PTR_W-1:0]] <= due;
    end
  end

endmodule
