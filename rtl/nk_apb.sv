// APB registers
module nk_apb
  import nk_pkg::*;
(
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_dfi,
  input  logic         rst_dfi_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output core_config_t core_config,
  output dfi_config_t  dfi_config,
  output logic [15:0]  dfi_tfaw,
  input  logic         rate_current,
  input  logic         rate_busy,
  input  logic [15:0]  rate_count,
  input  logic         init_done,
  input  logic [1:0]   dfi_init_complete,
  input  logic [3:0]   phyupd_type,
  input  logic [1:0]   rddata_partial
);

  // register words at reset
  localparam logic [31:0] INIT_COUNT_RESET = 32'h0000_0040;
  localparam logic [31:0] FAST_T0_RESET    = 32'h020F_0C0C;
  localparam logic [31:0] FAST_T1_RESET    = 32'h040A_0201;
  localparam logic [31:0] FAST_T2_RESET    = 32'h0306_0203;
  localparam logic [31:0] FAST_REF_RESET   = 32'h00E0_0C30;
  localparam logic [31:0] SLOW_T0_RESET    = 32'h0108_0606;
  localparam logic [31:0] SLOW_T1_RESET    = 32'h0205_0201;
  localparam logic [31:0] SLOW_T2_RESET    = 32'h0206_0202;
  localparam logic [31:0] SLOW_REF_RESET   = 32'h0070_0618;
  // four-activate window: [7:0] fast, [15:8] slow, in DFI cycles of each rate
  localparam logic [15:0] TFAW_RESET       = 16'h070D;

  // register word index (address bits [11:2])
  localparam logic [9:0] INDEX_CTRL       = 10'd0;
  localparam logic [9:0] INDEX_STATUS     = 10'd1;
  localparam logic [9:0] INDEX_INIT_BASE  = 10'd2;
  localparam logic [9:0] INDEX_INIT_COUNT = 10'd3;
  localparam logic [9:0] INDEX_FAST_T0    = 10'd4;
  localparam logic [9:0] INDEX_SLOW_T0    = 10'd8;
  localparam logic [9:0] INDEX_LAST       = 10'd11;
  // 0x030 stays unmapped; TFAW takes the next word
  localparam logic [9:0] INDEX_TFAW       = 10'd13;

  // timing set as four register words
  function automatic logic [31:0] timing_word(input timing_t timing, input logic [1:0] word);
    case (word)
      2'd0:    return {timing.t_rrd, timing.t_ras, timing.t_rp, timing.t_rcd};
      2'd1:    return {timing.t_wtr, timing.t_wr, timing.t_ccdl, timing.t_ccds};
      2'd2:    return {timing.t_rtp, timing.t_rden, timing.t_wl, timing.t_rtw};
      default: return {8'd0, timing.t_rfc, timing.t_refi};
    endcase
  endfunction

  function automatic timing_t timing_update(input timing_t timing, input logic [1:0] word,
                                            input logic [31:0] value);
    timing_t result;
    result = timing;
    case (word)
      2'd0: begin
        result.t_rcd = value[7:0];
        result.t_rp  = value[15:8];
        result.t_ras = value[23:16];
        result.t_rrd = value[31:24];
      end
      2'd1: begin
        result.t_ccds = value[7:0];
        result.t_ccdl = value[15:8];
        result.t_wr   = value[23:16];
        result.t_wtr  = value[31:24];
      end
      2'd2: begin
        result.t_rtw  = value[7:0];
        result.t_wl   = value[15:8];
        result.t_rden = value[23:16];
        result.t_rtp  = value[31:24];
      end
      default: begin
        result.t_refi = value[15:0];
        result.t_rfc  = value[23:16];
      end
    endcase
    return result;
  endfunction

  function automatic timing_t timing_reset(input logic [31:0] word0, input logic [31:0] word1,
                                           input logic [31:0] word2, input logic [31:0] word3);
    timing_t result;
    result = '0;
    result = timing_update(result, 2'd0, word0);
    result = timing_update(result, 2'd1, word1);
    result = timing_update(result, 2'd2, word2);
    result = timing_update(result, 2'd3, word3);
    return result;
  endfunction

  // place a word's strobes among the fifteen bytes of a timing set
  function automatic logic [14:0] timing_bytes(input logic [1:0] word, input logic [3:0] strobe);
    logic [14:0] result;
    result = '0;
    case (word)
      2'd0:    result[3:0]   = strobe;
      2'd1:    result[7:4]   = strobe;
      2'd2:    result[11:8]  = strobe;
      default: result[14:12] = strobe[2:0];
    endcase
    return result;
  endfunction

  // take the selected bytes from the new word
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word,
                                              input logic [3:0] bytes);
    logic [31:0] result;
    for (int position = 0; position < 4; position++) begin
      result[8 * position +: 8] = bytes[position] ? new_word[8 * position +: 8] : old_word[8 * position +: 8];
    end
    return result;
  endfunction

  // take the selected bytes of a timing set
  function automatic timing_t timing_merge(input timing_t old_timing, input timing_t new_timing,
                                           input logic [14:0] bytes);
    timing_t     result;
    logic [15:0] word_bytes;
    result     = old_timing;
    word_bytes = {1'b0, bytes};
    for (int word = 0; word < 4; word++) begin
      result = timing_update(result, 2'(word),
                             merge_bytes(timing_word(old_timing, 2'(word)), timing_word(new_timing, 2'(word)),
                                         word_bytes[4 * word +: 4]));
    end
    return result;
  endfunction

  localparam timing_t FAST_RESET = timing_reset(FAST_T0_RESET, FAST_T1_RESET, FAST_T2_RESET, FAST_REF_RESET);
  localparam timing_t SLOW_RESET = timing_reset(SLOW_T0_RESET, SLOW_T1_RESET, SLOW_T2_RESET, SLOW_REF_RESET);

  localparam core_config_t CORE_RESET = '{
    loaded:     1'b0,
    rate:       1'b0,
    init_base:  20'd0,
    init_count: INIT_COUNT_RESET[20:0]
  };

  localparam dfi_config_t DFI_RESET = '{
    fast:      FAST_RESET,
    slow:      SLOW_RESET,
    lp_wakeup: 4'd0
  };

  // bytes written, one bit for each byte of a field
  typedef struct packed {
    logic       rate;
    logic [2:0] init_base;
    logic [2:0] init_count;
  } core_bytes_t;

  typedef struct packed {
    logic        lp_wakeup;
    logic [14:0] fast;
    logic [14:0] slow;
  } dfi_bytes_t;

  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_REQUEST,
    UPDATE_RELEASE
  } update_state_t;

  // ---------------------------------------------------------------
  // APB registers
  logic        ctrl_rate;
  logic [3:0]  ctrl_lp_wakeup;
  logic [19:0] init_base;
  logic [20:0] init_count;
  timing_t     fast_timing;
  timing_t     slow_timing;
  logic [15:0] tfaw;

  logic [9:0]  index;
  logic        access;
  logic        mapped;
  logic        write_error;
  logic        write_allowed;
  logic        write_take;
  logic [31:0] read_word;
  logic [31:0] write_mask;
  logic [31:0] write_word;
  logic [31:0] status_word;

  assign index  = apb_paddr[11:2];
  assign access = apb_psel && apb_penable;
  assign mapped = (index <= INDEX_LAST) || (index == INDEX_TFAW);

  // error and wait rules
  assign write_error = !mapped || (index == INDEX_STATUS) || !apb_pprot[0];
  assign write_take  = access && apb_pwrite && !write_error && write_allowed;

  // Capture the response in the setup phase, so that every APB output comes
  // from a flop: the port budgets leave no time for a path from paddr to
  // prdata within one period.
  // The capture repeats while the access waits, and an access whose setup
  // phase fell in reset waits one cycle for its capture.
  logic        captured;
  logic        write_q;
  logic        error_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      captured <= 1'b0;
      write_q  <= 1'b0;
      error_q  <= 1'b0;
      rdata_q  <= 32'd0;
    end else if (apb_psel && !(apb_penable && apb_pready)) begin
      captured <= 1'b1;
      write_q  <= apb_pwrite;
      error_q  <= apb_pwrite ? write_error : !mapped;
      rdata_q  <= (apb_pwrite || !mapped) ? 32'd0 : read_word;
    end else begin
      captured <= 1'b0;
    end
  end

  assign apb_pready  = rst_apb_n && captured && (!write_q || error_q || write_allowed);
  assign apb_pslverr = error_q;
  assign apb_prdata  = rdata_q;

  // read the addressed word
  always_comb begin
    case (index)
      INDEX_CTRL:       read_word = {24'd0, ctrl_lp_wakeup, 3'd0, ctrl_rate};
      INDEX_STATUS:     read_word = status_word;
      INDEX_INIT_BASE:  read_word = {12'd0, init_base};
      INDEX_INIT_COUNT: read_word = {11'd0, init_count};
      10'd4, 10'd5, 10'd6, 10'd7: begin
        read_word = timing_word(fast_timing, index[1:0]);
      end
      10'd8, 10'd9, 10'd10, 10'd11: begin
        read_word = timing_word(slow_timing, index[1:0]);
      end
      INDEX_TFAW:       read_word = {16'd0, tfaw};
      default:          read_word = 32'd0;
    endcase
  end

  // merge the written bytes into the old word
  assign write_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign write_word = (read_word & ~write_mask) | (apb_pwdata & write_mask);

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      ctrl_rate      <= 1'b0;
      ctrl_lp_wakeup <= 4'd0;
      init_base      <= 20'd0;
      init_count     <= INIT_COUNT_RESET[20:0];
      fast_timing    <= FAST_RESET;
      slow_timing    <= SLOW_RESET;
      tfaw           <= TFAW_RESET;
    end else if (write_take) begin
      case (index)
        INDEX_CTRL: begin
          ctrl_rate      <= write_word[0];
          ctrl_lp_wakeup <= write_word[7:4];
        end
        INDEX_INIT_BASE:  init_base  <= write_word[19:0];
        INDEX_INIT_COUNT: init_count <= write_word[20:0];
        INDEX_TFAW:       tfaw       <= write_word[15:0];
        default: begin
          if (index[3:2] == INDEX_FAST_T0[3:2]) begin
            fast_timing <= timing_update(fast_timing, index[1:0], write_word);
          end
          if (index[3:2] == INDEX_SLOW_T0[3:2]) begin
            slow_timing <= timing_update(slow_timing, index[1:0], write_word);
          end
        end
      endcase
    end
  end

  // Each update carries only the bytes written since the previous one, so
  // that after an APB reset the copies keep every register not yet written.
  // A receiver that asks for a copy after its own reset takes every byte.
  core_bytes_t core_write_bytes;
  dfi_bytes_t  dfi_write_bytes;
  logic [1:0]  tfaw_write_bytes;
  core_bytes_t core_written;
  dfi_bytes_t  dfi_written;
  logic [1:0]  tfaw_written;

  // select the bytes of this write
  always_comb begin
    core_write_bytes = '0;
    dfi_write_bytes  = '0;
    tfaw_write_bytes = '0;
    if (write_take) begin
      case (index)
        INDEX_CTRL: begin
          core_write_bytes.rate     = apb_pstrb[0];
          dfi_write_bytes.lp_wakeup = apb_pstrb[0];
        end
        INDEX_INIT_BASE:  core_write_bytes.init_base  = apb_pstrb[2:0];
        INDEX_INIT_COUNT: core_write_bytes.init_count = apb_pstrb[2:0];
        INDEX_TFAW:       tfaw_write_bytes            = apb_pstrb[1:0];
        default: begin
          if (index[3:2] == INDEX_FAST_T0[3:2]) begin
            dfi_write_bytes.fast = timing_bytes(index[1:0], apb_pstrb);
          end
          if (index[3:2] == INDEX_SLOW_T0[3:2]) begin
            dfi_write_bytes.slow = timing_bytes(index[1:0], apb_pstrb);
          end
        end
      endcase
    end
  end

  // collect them until an update starts
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      core_written <= '0;
      dfi_written  <= '0;
      tfaw_written <= '0;
    end else begin
      core_written <= (core_start ? '0 : core_written) | core_write_bytes;
      dfi_written  <= (dfi_start ? '0 : dfi_written) | dfi_write_bytes;
      tfaw_written <= (dfi_start ? 2'b00 : tfaw_written) | tfaw_write_bytes;
    end
  end

  // ---------------------------------------------------------------
  // status from the other domains
  logic [15:0] count_gray_core;

  // Gray-code the count in its own domain so each step moves one bit
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count_gray_core <= 16'd0;
    end else begin
      count_gray_core <= rate_count ^ (rate_count >> 1);
    end
  end

  localparam int STATUS_BITS = 29;

  logic [STATUS_BITS-1:0] status_source;
  logic [STATUS_BITS-1:0] status_sync;

  assign status_source = {
    count_gray_core,
    rddata_partial,
    phyupd_type,
    rst_dfi_n,
    rst_core_n,
    dfi_init_complete,
    init_done,
    rate_busy,
    rate_current
  };

  for (genvar bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin : g_status_sync
    nk_sync #(.RESET_VALUE(bit_index == 5 || bit_index == 6)) u_sync (
      .clk   (clk_apb),
      .rst_n (rst_apb_n),
      .d     (status_source[bit_index]),
      .q     (status_sync[bit_index])
    );
  end

  logic [15:0] count_gray_sync;
  logic [15:0] count_gray_last;
  logic [15:0] count_gray;
  logic [3:0]  phyupd_sync;
  logic [3:0]  phyupd_last;
  logic [3:0]  phyupd_held;
  logic [15:0] count_binary;
  logic        busy_last;
  logic        busy_shown;
  logic        core_in_reset;
  logic        dfi_in_reset_apb;

  assign count_gray_sync  = status_sync[28:13];
  assign phyupd_sync      = status_sync[10:7];
  // Take both reset levels from the reset synchronizers themselves, so that a
  // reset of the core does not hide a DFI reset.
  assign core_in_reset    = !status_sync[5];
  assign dfi_in_reset_apb = !status_sync[6];

  // A core reset clears the count in one step, which can tear a synchronized
  // sample. Take a multi-bit field only when two samples in a row agree.
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      count_gray_last <= 16'd0;
      count_gray      <= 16'd0;
      phyupd_last     <= 4'd0;
      phyupd_held     <= 4'd0;
      busy_last       <= 1'b0;
    end else begin
      count_gray_last <= count_gray_sync;
      busy_last       <= status_sync[1];
      phyupd_last     <= phyupd_sync;
      if (count_gray_sync == count_gray_last) begin
        count_gray <= count_gray_sync;
      end
      if (phyupd_sync[1:0] == phyupd_last[1:0]) begin
        phyupd_held[1:0] <= phyupd_sync[1:0];
      end
      if (phyupd_sync[3:2] == phyupd_last[3:2]) begin
        phyupd_held[3:2] <= phyupd_sync[3:2];
      end
    end
  end

  // The count takes two cycles more than the busy bit to pass the agreement
  // stage, and its bits may cross a cycle apart from busy. Keep busy shown
  // until the count has settled, so a reader that sees busy low also sees
  // the completed change counted.
  assign busy_shown = status_sync[1] || busy_last || (count_gray != count_gray_sync);

  // convert the count back to binary
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      count_binary[position] = ^(count_gray >> position);
    end
  end

  assign status_word = {
    count_binary,
    2'd0,
    status_sync[12:11],
    phyupd_held,
    1'b0,
    dfi_in_reset_apb,
    core_in_reset,
    status_sync[4:2],
    busy_shown,
    status_sync[0]
  };

  // ---------------------------------------------------------------
  // update senders
  update_state_t core_state;
  update_state_t dfi_state;
  logic          core_pending;
  logic          dfi_pending;
  logic          core_request;
  logic          dfi_request;
  logic          core_ack_sync;
  logic          dfi_ack_sync;
  logic          core_need_sync;
  logic          dfi_need_sync;
  logic          core_start;
  logic          dfi_start;
  logic          core_sender_free;
  logic          dfi_sender_free;
  logic          held_rate;
  logic [19:0]   held_init_base;
  logic [20:0]   held_init_count;
  core_bytes_t   held_core_bytes;
  dfi_config_t   dfi_held;
  logic [15:0]   dfi_held_tfaw;
  dfi_bytes_t    dfi_held_bytes;
  logic [1:0]    dfi_held_tfaw_bytes;

  assign core_start = (core_state == UPDATE_IDLE) && (core_pending || core_need_sync) && !core_ack_sync;
  assign dfi_start  = (dfi_state == UPDATE_IDLE) && (dfi_pending || dfi_need_sync) && !dfi_ack_sync;

  // A receiver in reset will ask for a copy when it leaves reset, so writes
  // need not wait for it. The held words keep an update whole meanwhile.
  assign core_sender_free = core_in_reset || ((core_state == UPDATE_IDLE) && !core_pending);
  assign dfi_sender_free  = dfi_in_reset_apb || ((dfi_state == UPDATE_IDLE) && !dfi_pending);
  assign write_allowed    = core_sender_free && dfi_sender_free;

  // Each request is a flop of its own, so that only a register output
  // enters the synchronizer; it is set with the move to UPDATE_REQUEST and
  // cleared with the move out of it, so it equals (state == UPDATE_REQUEST).

  // run the four-phase handshakes
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      core_state   <= UPDATE_IDLE;
      dfi_state    <= UPDATE_IDLE;
      core_request <= 1'b0;
      dfi_request  <= 1'b0;
      core_pending <= 1'b0;
      dfi_pending  <= 1'b0;
    end else begin
      if (write_take) begin
        core_pending <= 1'b1;
        dfi_pending  <= 1'b1;
      end else begin
        if (core_start) begin
          core_pending <= 1'b0;
        end
        if (dfi_start) begin
          dfi_pending <= 1'b0;
        end
      end

      case (core_state)
        UPDATE_IDLE: if (core_start) begin
          core_state   <= UPDATE_REQUEST;
          core_request <= 1'b1;
        end
        UPDATE_REQUEST: if (core_ack_sync) begin
          core_state   <= UPDATE_RELEASE;
          core_request <= 1'b0;
        end
        default: if (!core_ack_sync) core_state <= UPDATE_IDLE;
      endcase

      case (dfi_state)
        UPDATE_IDLE: if (dfi_start) begin
          dfi_state   <= UPDATE_REQUEST;
          dfi_request <= 1'b1;
        end
        UPDATE_REQUEST: if (dfi_ack_sync) begin
          dfi_state   <= UPDATE_RELEASE;
          dfi_request <= 1'b0;
        end
        default: if (!dfi_ack_sync) dfi_state <= UPDATE_IDLE;
      endcase
    end
  end

  // hold the words while a request is up
  always_ff @(posedge clk_apb) begin
    if (core_start) begin
      held_rate       <= ctrl_rate;
      held_init_base  <= init_base;
      held_init_count <= init_count;
      held_core_bytes <= core_written;
    end
    if (dfi_start) begin
      dfi_held.fast       <= fast_timing;
      dfi_held.slow       <= slow_timing;
      dfi_held.lp_wakeup  <= ctrl_lp_wakeup;
      dfi_held_tfaw       <= tfaw;
      dfi_held_bytes      <= dfi_written;
      dfi_held_tfaw_bytes <= tfaw_written;
    end
  end

  // ---------------------------------------------------------------
  // core receiver
  logic        core_request_sync;
  logic        core_ack;
  logic        core_need;
  core_bytes_t core_take;

  nk_sync u_core_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (core_request),
    .q     (core_request_sync)
  );

  // take every byte after a reset, else the bytes written
  assign core_take = core_need ? '1 : held_core_bytes;

  // load on the rising request, ask again after every reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ack    <= 1'b0;
      core_need   <= 1'b1;
      core_config <= CORE_RESET;
    end else begin
      core_ack <= core_request_sync;
      if (core_request_sync && !core_ack) begin
        core_need          <= 1'b0;
        core_config.loaded <= 1'b1;
        if (core_take.rate) begin
          core_config.rate <= held_rate;
        end
        core_config.init_base  <= 20'(merge_bytes(32'(core_config.init_base), 32'(held_init_base),
                                                  {1'b0, core_take.init_base}));
        core_config.init_count <= 21'(merge_bytes(32'(core_config.init_count), 32'(held_init_count),
                                                  {1'b0, core_take.init_count}));
      end
    end
  end

  nk_sync u_core_ack_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  nk_sync u_core_need_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (core_need),
    .q     (core_need_sync)
  );

  // ---------------------------------------------------------------
  // DFI receiver
  logic       dfi_request_sync;
  logic       dfi_ack;
  logic       dfi_need;
  dfi_bytes_t dfi_take;
  logic [1:0] dfi_tfaw_take;

  nk_sync u_dfi_request_sync (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .d     (dfi_request),
    .q     (dfi_request_sync)
  );

  // take every byte after a reset, else the bytes written
  assign dfi_take      = dfi_need ? '1 : dfi_held_bytes;
  assign dfi_tfaw_take = dfi_need ? 2'b11 : dfi_held_tfaw_bytes;

  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      dfi_ack    <= 1'b0;
      dfi_need   <= 1'b1;
      dfi_config <= DFI_RESET;
      dfi_tfaw   <= TFAW_RESET;
    end else begin
      dfi_ack <= dfi_request_sync;
      if (dfi_request_sync && !dfi_ack) begin
        dfi_need        <= 1'b0;
        dfi_config.fast <= timing_merge(dfi_config.fast, dfi_held.fast, dfi_take.fast);
        dfi_config.slow <= timing_merge(dfi_config.slow, dfi_held.slow, dfi_take.slow);
        if (dfi_take.lp_wakeup) begin
          dfi_config.lp_wakeup <= dfi_held.lp_wakeup;
        end
        dfi_tfaw <= 16'(merge_bytes(32'(dfi_tfaw), 32'(dfi_held_tfaw), {2'b00, dfi_tfaw_take}));
      end
    end
  end

  nk_sync u_dfi_ack_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (dfi_ack),
    .q     (dfi_ack_sync)
  );

  nk_sync u_dfi_need_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (dfi_need),
    .q     (dfi_need_sync)
  );

endmodule
