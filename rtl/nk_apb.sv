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

  // register word index (address bits [11:2])
  localparam logic [9:0] INDEX_CTRL       = 10'd0;
  localparam logic [9:0] INDEX_STATUS     = 10'd1;
  localparam logic [9:0] INDEX_INIT_BASE  = 10'd2;
  localparam logic [9:0] INDEX_INIT_COUNT = 10'd3;
  localparam logic [9:0] INDEX_FAST_T0    = 10'd4;
  localparam logic [9:0] INDEX_SLOW_T0    = 10'd8;
  localparam logic [9:0] INDEX_LAST       = 10'd11;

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
  assign mapped = index <= INDEX_LAST;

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
    end else if (write_take) begin
      case (index)
        INDEX_CTRL: begin
          ctrl_rate      <= write_word[0];
          ctrl_lp_wakeup <= write_word[7:4];
        end
        INDEX_INIT_BASE:  init_base  <= write_word[19:0];
        INDEX_INIT_COUNT: init_count <= write_word[20:0];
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
  dfi_config_t   dfi_held;

  assign core_start = (core_state == UPDATE_IDLE) && (core_pending || core_need_sync) && !core_ack_sync;
  assign dfi_start  = (dfi_state == UPDATE_IDLE) && (dfi_pending || dfi_need_sync) && !dfi_ack_sync;

  // A receiver in reset will ask for a copy when it leaves reset, so writes
  // need not wait for it. The held words keep an update whole meanwhile.
  assign core_sender_free = core_in_reset || ((core_state == UPDATE_IDLE) && !core_pending);
  assign dfi_sender_free  = dfi_in_reset_apb || ((dfi_state == UPDATE_IDLE) && !dfi_pending);
  assign write_allowed    = core_sender_free && dfi_sender_free;

  assign core_request = core_state == UPDATE_REQUEST;
  assign dfi_request  = dfi_state == UPDATE_REQUEST;

  // run the four-phase handshakes
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      core_state   <= UPDATE_IDLE;
      dfi_state    <= UPDATE_IDLE;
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
        UPDATE_IDLE:    if (core_start) core_state <= UPDATE_REQUEST;
        UPDATE_REQUEST: if (core_ack_sync) core_state <= UPDATE_RELEASE;
        default:        if (!core_ack_sync) core_state <= UPDATE_IDLE;
      endcase

      case (dfi_state)
        UPDATE_IDLE:    if (dfi_start) dfi_state <= UPDATE_REQUEST;
        UPDATE_REQUEST: if (dfi_ack_sync) dfi_state <= UPDATE_RELEASE;
        default:        if (!dfi_ack_sync) dfi_state <= UPDATE_IDLE;
      endcase
    end
  end

  // hold the words while a request is up
  always_ff @(posedge clk_apb) begin
    if (core_start) begin
      held_rate       <= ctrl_rate;
      held_init_base  <= init_base;
      held_init_count <= init_count;
    end
    if (dfi_start) begin
      dfi_held.fast      <= fast_timing;
      dfi_held.slow      <= slow_timing;
      dfi_held.lp_wakeup <= ctrl_lp_wakeup;
    end
  end

  // ---------------------------------------------------------------
  // core receiver
  logic core_request_sync;
  logic core_ack;
  logic core_need;

  nk_sync u_core_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (core_request),
    .q     (core_request_sync)
  );

  // load on the rising request, ask again after every reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ack    <= 1'b0;
      core_need   <= 1'b1;
      core_config <= CORE_RESET;
    end else begin
      core_ack <= core_request_sync;
      if (core_request_sync && !core_ack) begin
        core_need              <= 1'b0;
        core_config.loaded     <= 1'b1;
        core_config.rate       <= held_rate;
        core_config.init_base  <= held_init_base;
        core_config.init_count <= held_init_count;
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
  logic dfi_request_sync;
  logic dfi_ack;
  logic dfi_need;

  nk_sync u_dfi_request_sync (
    .clk   (clk_dfi),
    .rst_n (rst_dfi_n),
    .d     (dfi_request),
    .q     (dfi_request_sync)
  );

  always_ff @(posedge clk_dfi) begin
    if (!rst_dfi_n) begin
      dfi_ack    <= 1'b0;
      dfi_need   <= 1'b1;
      dfi_config <= DFI_RESET;
    end else begin
      dfi_ack <= dfi_request_sync;
      if (dfi_request_sync && !dfi_ack) begin
        dfi_need   <= 1'b0;
        dfi_config <= dfi_held;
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
