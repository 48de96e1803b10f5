// Outstanding RD and WR commands of one DFI path
module nk_dfi_outstanding
  import nk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_read,
  input  logic             push_write,
  input  read_tag_t        push_tag,
  input  logic             read_done,
  input  logic             write_done,
  input  logic             walk,
  output read_tag_t        read_head,
  output logic [IDX_W-1:0] write_head,
  output logic             lost_valid,
  output logic [IDX_W-1:0] lost_idx,
  output logic             order_empty,
  output logic             reads_empty,
  output logic             writes_empty,
  output logic             accept,
  output logic [6:0]       read_credits
);

  localparam int ORDER_DEPTH = 128;
  localparam int WRITE_DEPTH = 32;

  // issue order, one bit per command (1 for WR)
  logic [ORDER_DEPTH-1:0] order_kind;
  logic [7:0]             order_wptr;
  logic [7:0]             order_rptr;
  logic                   order_full;
  logic                   order_head;
  logic                   order_pop;

  // read tags in issue order
  read_tag_t [63:0]       read_tag;
  logic [6:0]             read_wptr;
  logic [6:0]             read_rptr;
  logic                   read_pop;

  // write indices in issue order
  logic [WRITE_DEPTH-1:0][IDX_W-1:0] write_idx;
  logic [5:0]             write_wptr;
  logic [5:0]             write_rptr;
  logic                   writes_full;
  logic                   write_pop;

  // Completed commands still behind an older open one in the order list.
  logic [7:0]             reads_retired;
  logic [7:0]             writes_retired;
  logic                   retire_read;
  logic                   retire_write;
  logic [7:0]             reads_retired_up;
  logic [7:0]             reads_retired_down;
  logic [7:0]             writes_retired_up;
  logic [7:0]             writes_retired_down;
  logic                   report;

  assign order_empty  = (order_wptr == order_rptr);
  assign order_full   = (order_wptr == {~order_rptr[7], order_rptr[6:0]});
  assign order_head   = order_kind[order_rptr[6:0]];
  assign reads_empty  = (read_wptr == read_rptr);
  assign writes_empty = (write_wptr == write_rptr);
  assign writes_full  = (write_wptr == {~write_rptr[5], write_rptr[4:0]});
  assign read_head    = read_tag[read_rptr[5:0]];
  assign write_head   = write_idx[write_rptr[4:0]];
  assign read_credits = 7'd64 - (read_wptr - read_rptr);
  assign accept       = !order_full && !writes_full && (read_credits != 7'd0);

  // retire the head once its kind has a completion waiting
  assign retire_read  = !order_empty && !order_head && (reads_retired != 8'd0);
  assign retire_write = !order_empty && order_head && (writes_retired != 8'd0);

  // Prepare both counts ahead, because the head kind comes late out of the
  // 128-entry order list.
  assign reads_retired_up    = reads_retired + 8'd1;
  assign reads_retired_down  = reads_retired - 8'd1;
  assign writes_retired_up   = writes_retired + 8'd1;
  assign writes_retired_down = writes_retired - 8'd1;

  // After a DFI reset every open command at the head is reported lost.
  assign report    = walk && !order_empty && !retire_read && !retire_write;
  assign order_pop = retire_read || retire_write || report;
  assign read_pop  = read_done || (report && !order_head);
  assign write_pop = write_done || (report && order_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wptr     <= '0;
      order_rptr     <= '0;
      read_wptr      <= '0;
      read_rptr      <= '0;
      write_wptr     <= '0;
      write_rptr     <= '0;
      reads_retired  <= '0;
      writes_retired <= '0;
      lost_valid     <= 1'b0;
      lost_idx       <= '0;
    end else begin
      if (push_read || push_write) begin
        order_wptr <= order_wptr + 8'd1;
      end
      if (order_pop) begin
        order_rptr <= order_rptr + 8'd1;
      end

      if (push_read) begin
        read_wptr <= read_wptr + 7'd1;
      end
      if (read_pop) begin
        read_rptr <= read_rptr + 7'd1;
      end

      if (push_write) begin
        write_wptr <= write_wptr + 6'd1;
      end
      if (write_pop) begin
        write_rptr <= write_rptr + 6'd1;
      end

      if (read_done && !retire_read) begin
        reads_retired <= reads_retired_up;
      end else if (!read_done && retire_read) begin
        reads_retired <= reads_retired_down;
      end
      if (write_done && !retire_write) begin
        writes_retired <= writes_retired_up;
      end else if (!write_done && retire_write) begin
        writes_retired <= writes_retired_down;
      end

      lost_valid <= report;
      lost_idx   <= order_head ? write_head : read_head.idx;
    end
  end

  // list storage
  always_ff @(posedge clk) begin
    if (push_read || push_write) begin
      order_kind[order_wptr[6:0]] <= push_write;
    end
    if (push_read) begin
      read_tag[read_wptr[5:0]] <= push_tag;
    end
    if (push_write) begin
      write_idx[write_wptr[4:0]] <= push_tag.idx;
    end
  end

endmodule
