// APB4 driver
`timescale 1ns/1ps
module nk_tb_apb_driver
  import nk_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         psel,
  output logic         penable,
  output logic         pwrite,
  output logic [11:0]  paddr,
  output logic [31:0]  pwdata,
  output logic [3:0]   pstrb,
  output logic [2:0]   pprot,
  input  logic [31:0]  prdata,
  input  logic         pready,
  input  logic         pslverr
);

  localparam int TIMEOUT = 2000;

  int unsigned write_count = 0;
  int unsigned wait_state_count = 0;
  int unsigned cycles_out_of_reset = 0;

  // count cycles since the reset pin was released
  always @(posedge clk) begin
    if (!rst_n) begin
      cycles_out_of_reset <= 0;
    end else if (cycles_out_of_reset < 100) begin
      cycles_out_of_reset <= cycles_out_of_reset + 1;
    end
  end

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    pstrb = 0;
    pprot = 0;
  end

  // one transfer, setup and access phases
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input logic [2:0] protection,
                          output logic [31:0] read_data, output logic error);
    int waited;
    logic ready_seen;
    logic in_reset;

    // drive just after the edge and sample at the falling edge, so that the
    // design's own clock tree never races the bench
    @(posedge clk);
    #0.5;
    in_reset = !rst_n || cycles_out_of_reset < 4;
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'h0;
    pstrb <= write ? strobe : 4'h0;
    pprot <= protection;
    @(posedge clk);
    #0.5;
    penable <= 1;
    waited = 0;
    do begin
      @(negedge clk);
      ready_seen = pready;
      read_data = prdata;
      error = pslverr;
      @(posedge clk);
      waited++;
    end while (!ready_seen && waited < TIMEOUT);
    if (!ready_seen) begin
      report_error($sformatf("APB %s at %h: no pready in %0d cycles", write ? "write" : "read", address, TIMEOUT));
    end
    // pready is held low until the reset synchronizer has released, so a read
    // started in reset or just after it may wait
    if (!write && waited > 1 && !in_reset) begin
      report_error($sformatf("APB read at %h took %0d wait states", address, waited - 1));
    end
    wait_state_count += waited - 1;
    #0.5;
    psel <= 0;
    penable <= 0;
    if (write) begin
      write_count++;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    transfer(1, address, data, 4'hF, 3'b001, unused, error);
    if (error) begin
      report_error($sformatf("APB write %h to %h answered with pslverr", data, address));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(0, address, 32'h0, 4'h0, 3'b001, data, error);
    if (error) begin
      report_error($sformatf("APB read at %h answered with pslverr", address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      report_error($sformatf("APB read at %h gave %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

endmodule
