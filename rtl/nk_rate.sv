// Rate controller
module nk_rate
  import nk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_dfi_n,
  input  core_config_t core_config,
  input  logic         init_done,
  input  logic [1:0]   dfi_ready,
  input  logic [1:0]   dfi_in_reset,
  input  logic [1:0]   dfi_idle,
  input  logic [1:0]   sched_idle,
  output logic [1:0]   sched_hold,
  output logic [1:0]   freq_request,
  output logic         freq_target,
  input  logic [1:0]   freq_stopped,
  input  logic [1:0]   freq_done,
  output logic         dfi_switch,
  input  logic         dfi_slow_active,
  output logic         rate_current,
  output logic         rate_busy,
  output logic [15:0]  rate_count
);

  typedef enum logic [2:0] {
    RATE_IDLE,
    RATE_DRAIN,
    RATE_STOP,
    RATE_CLOCK,
    RATE_RESUME
  } rate_state_t;

  // A command picked in the cycle the hold rises reaches the DFI path's
  // count a cycle or two later, so idle must be seen for several cycles.
  localparam int QUIET_CYCLES = 4;

  rate_state_t state;
  logic [1:0]  quiet_count;
  logic        change_wanted;
  logic        change_allowed;
  logic        all_idle;
  logic        drop_drain;
  logic        drained;
  logic        completed;

  // decide on a change
  assign change_wanted  = core_config.loaded && (core_config.rate != rate_current);
  assign change_allowed = init_done && (dfi_ready == 2'b11) && (dfi_in_reset == 2'b00);
  assign all_idle       = (sched_idle == 2'b11) && (dfi_idle == 2'b11);
  assign drop_drain     = !rst_n || (dfi_in_reset != 2'b00);
  assign drained        = all_idle && (quiet_count == 2'(QUIET_CYCLES - 1));
  assign completed      = (state == RATE_RESUME) && (freq_done == 2'b11);

  // The schedulers stay held from the start of the drain to the end of the
  // change, also across a core reset in the middle of it.
  assign sched_hold = {2{state != RATE_IDLE}};

  // change sequence
  // A core reset drops a change that is still draining. Once the request is
  // up both sequencers are in the change and only a DFI reset can end it, so
  // these registers are reset by the core-clock copy of the DFI reset alone.
  // The DFI side's reset report reads 1 throughout a core reset and is used
  // only before the request rises.
  always_ff @(posedge clk) begin
    if (!rst_dfi_n) begin
      state        <= RATE_IDLE;
      freq_request <= 2'b00;
      freq_target  <= 1'b0;
      dfi_switch   <= 1'b0;
      rate_current <= 1'b0;
    end else begin
      dfi_switch <= 1'b0;

      case (state)
        RATE_IDLE: begin
          rate_current <= dfi_slow_active;
          freq_target  <= dfi_slow_active;
          if (rst_n && change_wanted && change_allowed) begin
            state       <= RATE_DRAIN;
            freq_target <= core_config.rate;
          end
        end

        RATE_DRAIN: begin
          if (drop_drain) begin
            state <= RATE_IDLE;
          end else if (drained) begin
            state        <= RATE_STOP;
            freq_request <= 2'b11;
          end
        end

        RATE_STOP: begin
          if (freq_stopped == 2'b11) begin
            state      <= RATE_CLOCK;
            dfi_switch <= 1'b1;
          end
        end

        RATE_CLOCK: begin
          if (dfi_slow_active == freq_target) begin
            state        <= RATE_RESUME;
            rate_current <= freq_target;
            freq_request <= 2'b00;
          end
        end

        RATE_RESUME: begin
          if (completed) begin
            state <= RATE_IDLE;
          end
        end

        default: begin
          state <= RATE_IDLE;
        end
      endcase
    end
  end

  // drain count and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      rate_busy   <= 1'b0;
      rate_count  <= '0;
    end else begin
      rate_busy <= change_wanted || (state != RATE_IDLE);
      if ((state != RATE_DRAIN) || !all_idle) begin
        quiet_count <= '0;
      end else if (!drained) begin
        quiet_count <= quiet_count + 2'd1;
      end
      if (completed) begin
        rate_count <= rate_count + 16'd1;
      end
    end
  end

endmodule
