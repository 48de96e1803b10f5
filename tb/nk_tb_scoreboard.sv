// L2 port scoreboard
`timescale 1ns/1ps
module nk_tb_scoreboard
  import nk_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_ready,
  input  logic         req_opcode,
  input  logic [19:0]  req_id,
  input  logic [42:0]  req_addr,
  input  logic [15:0]  req_attr,
  input  logic [255:0] req_wdata,
  input  logic [31:0]  req_wstrb,

  input  logic         rsp_valid,
  input  logic         rsp_ready,
  input  logic [255:0] rsp_data,
  input  logic [19:0]  rsp_id,
  input  logic [1:0]   rsp_status,

  output int unsigned  accepted_count,
  output int unsigned  response_count,
  output int unsigned  read_count,
  output int unsigned  write_count,
  output int unsigned  error_response_count,
  output int unsigned  dropped_count,
  output int unsigned  outstanding
);

  typedef struct {
    logic         write;
    logic [42:0]  sector;
    logic [255:0] expected;
    longint       accepted;
  } pending_t;

  // reference memory, written sectors since the last core reset
  logic [255:0] reference [logic [42:0]];
  pending_t     pending [logic [19:0]];
  longint       cycle;

  logic         held;
  logic [277:0] held_payload;

  function automatic logic [255:0] reference_value(logic [42:0] sector);
    if (reference.exists(sector)) begin
      return reference[sector];
    end
    return pool_value(sector);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    pending_t entry;
    if (!rst_n) begin
      // requests in flight are discarded and dirty HBM data is lost
      dropped_count += pending.size();
      pending.delete();
      reference.delete();
      outstanding = 0;
      held <= 0;
    end else begin
      cycle <= cycle + 1;

      // response stability
      if (held && (!rsp_valid || held_payload != {rsp_data, rsp_id, rsp_status})) begin
        report_error("L2 response changed or dropped while l2_rsp_ready was low");
      end
      held <= rsp_valid && !rsp_ready;
      held_payload <= {rsp_data, rsp_id, rsp_status};

      // response
      if (rsp_valid && rsp_ready) begin
        response_count++;
        if (!pending.exists(rsp_id)) begin
          report_error($sformatf("L2 response with ID %h that has no request outstanding", rsp_id));
        end else begin
          entry = pending[rsp_id];
          pending.delete(rsp_id);
          if (tainted.exists(entry.sector)) begin
            if (rsp_status != 2'd0) begin
              error_response_count++;
            end
          end else if (rsp_status != 2'd0) begin
            report_error($sformatf("L2 response ID %h sector %h status %0d without an AXI4 error",
                                   rsp_id, entry.sector, rsp_status));
          end else if (!entry.write && rsp_data !== entry.expected) begin
            report_error($sformatf("L2 read ID %h sector %h data %h, expected %h", rsp_id, entry.sector,
                                   rsp_data, entry.expected));
          end
          if (entry.write && rsp_data != '0) begin
            report_error($sformatf("L2 write ID %h answered with nonzero data", rsp_id));
          end
        end
      end

      // request
      if (req_valid && req_ready) begin
        accepted_count++;
        if (pending.exists(req_id)) begin
          report_error($sformatf("bench reused L2 ID %h while outstanding", req_id));
        end
        entry.write = req_opcode;
        entry.sector = req_addr;
        entry.accepted = cycle;
        if (req_opcode) begin
          reference[req_addr] = merge_bytes(reference_value(req_addr), req_wdata, req_wstrb);
          entry.expected = '0;
          write_count++;
        end else begin
          entry.expected = reference_value(req_addr);
          read_count++;
        end
        pending[req_id] = entry;
      end
      outstanding = pending.size();
    end
  end

  initial begin
    accepted_count = 0;
    response_count = 0;
    read_count = 0;
    write_count = 0;
    error_response_count = 0;
    dropped_count = 0;
    outstanding = 0;
    cycle = 0;
    held = 0;
  end

  function automatic bit is_outstanding(logic [19:0] id);
    return pending.exists(id);
  endfunction

  function automatic void check_end();
    foreach (pending[id]) begin
      report_error($sformatf("L2 request ID %h sector %h never answered", id, pending[id].sector));
    end
  endfunction

endmodule
