// Update sequencer with shadow configuration and the three step handshakes.
module sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         abort,

  // Live configuration
  input  logic [1:0]   band_enable,
  input  logic [11:0]  delay_coarse,
  input  logic [31:0]  band0_frequency,
  input  logic [31:0]  band1_frequency,
  input  logic [31:0]  band0_offset,
  input  logic [31:0]  band1_offset,
  input  logic [7:0]   band0_delay,
  input  logic [7:0]   band1_delay,
  input  logic [31:0]  diag_load,
  input  logic [31:0]  pivot_threshold,

  // Foreign resets and window reads
  input  logic         core_reset_in_h,
  input  logic         smp_reset_in_h,
  output logic         core_reset_seen,     // the hclk domain's one registered copy of core_reset_in_h
  input  logic [1:0]   window_busy,

  // Arm channel to smp_clk
  output logic         arm_req,
  output logic [11:0]  arm_coarse_delay,
  input  logic         arm_ack,
  input  logic         arm_overflow,
  input  logic [31:0]  arm_start_index,

  // Engine channel to core_clk
  output logic         eng_req,
  output logic         eng_stop,
  output logic [2:0]   eng_step,
  output logic         eng_band,
  output logic [105:0] eng_config,         // frequency, start_index, fine_delay, frac_delay, band_enable, diag_load
  input  logic         eng_ack,
  input  logic         eng_ack_cut,        // the step was stopped before it completed

  // Solve channel to core_clk
  output logic         solve_req,
  output logic         solve_band,
  output logic [33:0]  solve_config,       // band_enable, threshold
  input  logic         solve_ack,
  input  logic         solve_fail,

  // Status, as it stands after the coming edge
  output logic         status_busy,
  output logic [2:0]   status_step,
  output logic         status_done,
  output logic [1:0]   status_fail,
  output logic         status_overflow,
  output logic         status_aborted,
  output logic [31:0]  capture_index,
  output logic [1:0]   solve_owned,
  output logic         update_done,
  output logic         update_error
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] EXTRACT = 3'd2;
  localparam logic [2:0] GRAM    = 3'd3;
  localparam logic [2:0] SOLVE   = 3'd4;
  localparam logic [2:0] STREAM  = 3'd5;

  localparam logic [2:0] STEP_CAPTURE = 3'd1;
  localparam logic [2:0] STEP_GRAM    = 3'd3;
  localparam logic [2:0] STEP_STREAM  = 3'd4;

  // Shadow configuration
  logic [1:0]  shadow_band_enable;
  logic [11:0] shadow_delay_coarse;
  logic [31:0] shadow_frequency0;
  logic [31:0] shadow_frequency1;
  logic [7:0]  shadow_delay0;
  logic [7:0]  shadow_delay1;
  logic [31:0] shadow_diag_load;
  logic [31:0] shadow_threshold;

  // Update state
  logic [2:0]  state;
  logic        band;
  logic        done;
  logic [1:0]  fail;
  logic        overflow;
  logic        aborted;
  logic [31:0] start_index;
  logic        smp_reset_seen;      // one registered copy, so every use sees the same assertion
  logic        core_reset_last;
  logic        smp_reset_last;

  logic [2:0]  state_next;
  logic        band_next;
  logic        done_next;
  logic [1:0]  fail_next;
  logic        overflow_next;
  logic        aborted_next;
  logic [31:0] start_index_next;
  logic        enter;               // a new step is loaded into its channels
  logic        update_start;
  logic        core_reset_edge;
  logic        stop_request;
  logic        stop_answered;
  logic        stop;
  logic        stream_stop;
  logic        finished;

  // Channels
  logic        eng_ack_sync;
  logic        solve_ack_sync;
  logic        arm_ack_sync;
  logic        eng_wait;
  logic        eng_complete;
  logic [1:0]  eng_owner;
  logic [1:0]  eng_active_owner;
  logic        eng_raise;
  logic        eng_ack_seen;
  logic        solve_wait;
  logic        solve_complete;
  logic [1:0]  solve_owner;
  logic [1:0]  solve_active_owner;
  logic        solve_raise;
  logic        solve_ack_seen;
  logic        arm_wait;
  logic [1:0]  arm_delay;
  logic        arm_complete;
  logic        arm_raise;
  logic        arm_ack_seen;
  logic        uses_solve;

  // ACKNOWLEDGE SYNCHRONIZERS
  synchronizer u_eng_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (eng_ack),
    .data_out (eng_ack_sync)
  );

  synchronizer u_solve_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (solve_ack),
    .data_out (solve_ack_sync)
  );

  synchronizer u_arm_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (arm_ack),
    .data_out (arm_ack_sync)
  );

  // SHADOW COPY
  always_ff @(posedge clk) begin
    if (update_start) begin
      shadow_band_enable  <= band_enable;
      shadow_delay_coarse <= delay_coarse;
      shadow_frequency0   <= band0_frequency + band0_offset;
      shadow_frequency1   <= band1_frequency + band1_offset;
      shadow_delay0       <= band0_delay;
      shadow_delay1       <= band1_delay;
      shadow_diag_load    <= diag_load;
      shadow_threshold    <= pivot_threshold;
    end
  end

  // UPDATE EVENTS
  assign update_start    = start & (state == IDLE);
  assign core_reset_edge = (state != IDLE) & core_reset_seen & ~core_reset_last;
  assign stop_request    = (state != IDLE) & (abort | (smp_reset_seen & ~smp_reset_last));
  assign eng_ack_seen    = eng_req & eng_ack_sync;
  assign solve_ack_seen  = solve_req & solve_ack_sync;
  assign arm_ack_seen    = arm_req & arm_ack_sync;
  assign finished        = (eng_complete | eng_ack_seen) & (solve_complete | solve_ack_seen) & (arm_complete | arm_ack_seen);

  // Once the stream request is out, only core_clk knows whether the actuator has taken the
  // last beat. An ABORT or a sample reset then asks the core to stop the stream, and the
  // update ends on the core's acknowledge, which tells a cut set from a whole one.
  assign stop_answered   = (state == STREAM) & eng_req;
  assign stop            = core_reset_edge | (stop_request & ~stop_answered);
  assign stream_stop     = stop_request & stop_answered;

  // UPDATE ORDER
  always_comb begin
    state_next       = state;
    band_next        = band;
    done_next        = done;
    fail_next        = fail;
    overflow_next    = overflow;
    aborted_next     = aborted;
    start_index_next = start_index;
    enter            = 1'b0;
    update_done      = 1'b0;
    update_error     = 1'b0;

    if (arm_ack_seen)
      start_index_next = arm_start_index;
    if (solve_ack_seen & solve_fail)
      fail_next[solve_band] = 1'b1;

    if (update_start) begin
      done_next     = 1'b0;
      fail_next     = 2'b00;
      overflow_next = 1'b0;
      aborted_next  = 1'b0;
      if (band_enable == 2'b00) begin
        done_next   = 1'b1;
        update_done = 1'b1;
      end else begin
        state_next = CAPTURE;
        enter      = 1'b1;
      end
    end else if (stop) begin
      state_next   = IDLE;
      aborted_next = 1'b1;
      update_error = 1'b1;
    end else if (arm_ack_seen & arm_overflow) begin
      state_next    = IDLE;
      overflow_next = 1'b1;
      update_error  = 1'b1;
    end else if ((state != IDLE) & finished) begin
      enter = 1'b1;
      case (state)
        CAPTURE: begin
          state_next = EXTRACT;
          band_next  = ~shadow_band_enable[0];
        end
        EXTRACT: begin
          if (~band & shadow_band_enable[1]) begin
            band_next = 1'b1;
          end else begin
            state_next = GRAM;
            band_next  = ~shadow_band_enable[0];
          end
        end
        GRAM: begin
          if (~band & shadow_band_enable[1]) begin
            band_next = 1'b1;
          end else begin
            state_next = SOLVE;
          end
        end
        SOLVE: begin
          if (|fail_next) begin
            state_next   = IDLE;
            enter        = 1'b0;
            update_error = 1'b1;
          end else begin
            state_next = STREAM;
          end
        end
        default: begin
          state_next = IDLE;
          enter      = 1'b0;
          if (eng_ack_cut) begin
            aborted_next = 1'b1;
            update_error = 1'b1;
          end else begin
            done_next   = 1'b1;
            update_done = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      band            <= 1'b0;
      done            <= 1'b0;
      fail            <= 2'b00;
      overflow        <= 1'b0;
      aborted         <= 1'b0;
      start_index     <= '0;
      core_reset_seen <= 1'b0;
      smp_reset_seen  <= 1'b0;
      core_reset_last <= 1'b0;
      smp_reset_last  <= 1'b0;
    end else begin
      state           <= state_next;
      band            <= band_next;
      done            <= done_next;
      fail            <= fail_next;
      overflow        <= overflow_next;
      aborted         <= aborted_next;
      start_index     <= start_index_next;
      core_reset_seen <= core_reset_in_h;
      smp_reset_seen  <= smp_reset_in_h;
      core_reset_last <= core_reset_seen;
      smp_reset_last  <= smp_reset_seen;
    end
  end

  assign status_busy     = state_next != IDLE;
  assign status_step     = state_next;
  assign status_done     = done_next;
  assign status_fail     = fail_next;
  assign status_overflow = overflow_next;
  assign status_aborted  = aborted_next;
  assign capture_index   = start_index_next;

  // ENGINE CHANNEL
  // Solve RAM ownership starts one cycle ahead of the request, so a window read decided in
  // the same cycle finishes first and one decided later is refused.
  assign eng_owner = (eng_step == STEP_STREAM) ? 2'b11 : (eng_step == STEP_GRAM) ? {eng_band, ~eng_band} : 2'b00;
  assign eng_raise = eng_wait & ~eng_ack_sync & ~core_reset_seen & ~((eng_step == STEP_CAPTURE) & smp_reset_seen) & ~|(eng_owner & window_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_wait         <= 1'b0;
      eng_req          <= 1'b0;
      eng_stop         <= 1'b0;
      eng_complete     <= 1'b0;
      eng_step         <= IDLE;
      eng_band         <= 1'b0;
      eng_active_owner <= 2'b00;
    end else begin
      if (stop | (state_next == IDLE)) begin
        eng_wait     <= 1'b0;
        eng_req      <= 1'b0;
        eng_stop     <= 1'b0;
        eng_complete <= 1'b0;
      end else if (stream_stop) begin
        eng_stop <= 1'b1;
      end else if (enter & (state_next == SOLVE)) begin
        eng_req      <= 1'b0;
        eng_complete <= 1'b1;
      end else if (enter) begin
        eng_wait     <= 1'b1;
        eng_req      <= 1'b0;
        eng_complete <= 1'b0;
        eng_step     <= (state_next == STREAM) ? STEP_STREAM : state_next;
        eng_band     <= band_next;
      end else if (eng_raise) begin
        eng_wait <= 1'b0;
        eng_req  <= 1'b1;
      end else if (eng_ack_seen) begin
        eng_req      <= 1'b0;
        eng_complete <= 1'b1;
      end

      if (eng_raise)
        eng_active_owner <= eng_owner;
      else if (~eng_req & ~eng_ack_sync)
        eng_active_owner <= 2'b00;
    end
  end

  assign eng_config = {
    eng_band ? shadow_frequency1 : shadow_frequency0,
    start_index,
    eng_band ? shadow_delay1[3:0] : shadow_delay0[3:0],
    eng_band ? shadow_delay1[7:4] : shadow_delay0[7:4],
    shadow_band_enable,
    shadow_diag_load
  };

  // SOLVE CHANNEL
  // Solve band 0 runs beside Gram band 1, and a solve step alone takes the band in turn.
  assign uses_solve  = (state_next == SOLVE) | ((state_next == GRAM) & band_next & shadow_band_enable[0]);
  assign solve_owner = {solve_band, ~solve_band};
  assign solve_raise = solve_wait & ~solve_ack_sync & ~core_reset_seen & ~|(solve_owner & window_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      solve_wait         <= 1'b0;
      solve_req          <= 1'b0;
      solve_complete     <= 1'b0;
      solve_band         <= 1'b0;
      solve_active_owner <= 2'b00;
    end else begin
      if (stop | (state_next == IDLE)) begin
        solve_wait     <= 1'b0;
        solve_req      <= 1'b0;
        solve_complete <= 1'b0;
      end else if (enter) begin
        solve_wait     <= uses_solve;
        solve_req      <= 1'b0;
        solve_complete <= ~uses_solve;
        solve_band     <= (state_next == SOLVE) & band_next;
      end else if (solve_raise) begin
        solve_wait <= 1'b0;
        solve_req  <= 1'b1;
      end else if (solve_ack_seen) begin
        solve_req      <= 1'b0;
        solve_complete <= 1'b1;
      end

      if (solve_raise)
        solve_active_owner <= solve_owner;
      else if (~solve_req & ~solve_ack_sync)
        solve_active_owner <= 2'b00;
    end
  end

  assign solve_config = {shadow_band_enable, shadow_threshold};

  assign solve_owned = ({2{eng_wait}} & eng_owner) | eng_active_owner | ({2{solve_wait}} & solve_owner) | solve_active_owner;

  // ARM CHANNEL
  // The arm request follows the capture request by 4 cycles, so the capture writer is
  // already draining when the first sample can reach a FIFO.
  assign arm_raise = arm_wait & (arm_delay == 2'd0) & ~arm_ack_sync & ~smp_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      arm_wait     <= 1'b0;
      arm_delay    <= 2'd0;
      arm_req      <= 1'b0;
      arm_complete <= 1'b0;
    end else begin
      if (stop | (state_next == IDLE)) begin
        arm_wait     <= 1'b0;
        arm_req      <= 1'b0;
        arm_complete <= 1'b0;
      end else if (enter) begin
        arm_wait     <= 1'b0;
        arm_req      <= 1'b0;
        arm_complete <= state_next != CAPTURE;
      end else if (eng_raise & (eng_step == STEP_CAPTURE)) begin
        arm_wait  <= 1'b1;
        arm_delay <= 2'd3;
      end else if (arm_wait & (arm_delay != 2'd0)) begin
        arm_delay <= arm_delay - 2'd1;
      end else if (arm_raise) begin
        arm_wait <= 1'b0;
        arm_req  <= 1'b1;
      end else if (arm_ack_seen) begin
        arm_req      <= 1'b0;
        arm_complete <= 1'b1;
      end
    end
  end

  assign arm_coarse_delay = shadow_delay_coarse;

endmodule
