// Core side of the engine, solve and memory-window handshakes.
module core_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         h_reset_sync_in,
  input  logic         smp_reset_in_core,

  // Engine channel from hclk
  input  logic         eng_req,
  input  logic         eng_stop,
  input  logic [2:0]   eng_step,
  input  logic         eng_band,
  input  logic [105:0] eng_config,        // frequency, start_index, fine_delay, frac_delay, band_enable, diag_load
  output logic         eng_ack,
  output logic         eng_ack_cut,       // the step was stopped before it completed

  // Solve channel from hclk
  input  logic         solve_req,
  input  logic         solve_band,
  input  logic [33:0]  solve_config,      // band_enable, threshold
  output logic         solve_ack,
  output logic         solve_fail,

  // Memory-window channel from hclk
  input  logic         window_req,
  input  logic         window_band,
  input  logic [7:0]   window_address,
  output logic         window_ack,
  output logic [63:0]  window_data,

  // Engine control
  output logic         capture_start,
  output logic         capture_abort,
  input  logic         capture_done,
  output logic         extract_start,
  output logic         extract_abort,
  input  logic         extract_done,
  output logic         gram_start,
  output logic         gram_abort,
  input  logic         gram_done,
  output logic         stream_start,
  output logic         stream_abort,
  input  logic         stream_done,
  output logic         step_band,
  output logic [31:0]  step_frequency,
  output logic [31:0]  step_start_index,
  output logic [3:0]   step_fine_delay,
  output logic [3:0]   step_frac_delay,
  output logic [1:0]   step_band_enable,
  output logic [31:0]  step_diag_load,
  output logic         solver_start,
  output logic         solver_abort,
  input  logic         solver_done,
  input  logic         solver_fail,
  output logic         solver_band,
  output logic [1:0]   solver_band_enable,
  output logic [31:0]  solver_threshold,

  // Window read port of the solve RAMs
  output logic [1:0]   solve_ce,
  output logic [7:0]   solve_addr,
  input  logic [63:0]  solve_rdata0,
  input  logic [63:0]  solve_rdata1
);

  localparam logic [2:0] STEP_CAPTURE = 3'd1;
  localparam logic [2:0] STEP_EXTRACT = 3'd2;
  localparam logic [2:0] STEP_GRAM    = 3'd3;
  localparam logic [2:0] STEP_STREAM  = 3'd4;

  typedef enum logic [2:0] {
    CHANNEL_IDLE,
    CHANNEL_START,
    CHANNEL_RUN,
    CHANNEL_STOP,
    CHANNEL_ACK
  } channel_state_t;

  typedef enum logic [2:0] {
    WINDOW_IDLE,
    WINDOW_WAIT,
    WINDOW_ISSUE,
    WINDOW_READ,
    WINDOW_ACK
  } window_state_t;

  logic [1:0]     settle;
  logic           settled;
  logic           eng_req_sync;
  logic           eng_stop_sync;
  logic           solve_req_sync;
  logic           window_req_sync;
  logic           h_reset_seen;     // one registered copy of each foreign reset
  logic           smp_reset_seen;
  logic           eng_live;
  logic           solve_live;
  logic           window_live;

  channel_state_t eng_state;
  logic           eng_seen_low;
  logic           eng_accept;
  logic           eng_done;
  logic           eng_cut;
  logic           eng_stopped;
  logic           eng_answer;
  logic           eng_taken;
  logic [1:0]     eng_stop_count;
  logic [2:0]     step_code;
  logic           eng_active;

  channel_state_t solve_state;
  logic           solve_seen_low;
  logic           solve_accept;
  logic           solve_cut;
  logic [1:0]     solve_stop_count;
  logic           solve_active;

  window_state_t  window_state;
  logic           window_seen_low;
  logic           window_accept;
  logic           window_select;
  logic [7:0]     window_word;
  logic [1:0]     ram_busy;

  // REQUEST SYNCHRONIZERS
  synchronizer u_eng_req_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (eng_req),
    .data_out (eng_req_sync)
  );

  synchronizer u_eng_stop_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (eng_stop),
    .data_out (eng_stop_sync)
  );

  synchronizer u_solve_req_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (solve_req),
    .data_out (solve_req_sync)
  );

  synchronizer u_window_req_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (window_req),
    .data_out (window_req_sync)
  );

  // The synchronizers read 0 for two cycles after reset. That is not a request seen low, so
  // the low-seen flags wait until the synchronizers carry the real request.
  always_ff @(posedge clk) begin
    if (reset)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign settled = settle[1];

  // FOREIGN RESETS
  // hresetn and smp_rst_n assert here asynchronously. Each passes one flop, and every
  // channel reads that copy, so all of them see the assertion at the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      h_reset_seen   <= 1'b0;
      smp_reset_seen <= 1'b0;
    end else begin
      h_reset_seen   <= h_reset_sync_in;
      smp_reset_seen <= smp_reset_in_core;
    end
  end

  // An hresetn seen here stands for a fallen request, because the sequencer is in reset.
  assign eng_live    = eng_req_sync & ~h_reset_seen;
  assign solve_live  = solve_req_sync & ~h_reset_seen;
  assign window_live = window_req_sync & ~h_reset_seen;

  // ENGINE CHANNEL
  // A request is taken only after it has been seen low since reset, so a request left high
  // across a core reset never starts a step.
  assign eng_accept = (eng_state == CHANNEL_IDLE) & eng_live & eng_seen_low;
  assign eng_done   = ((step_code == STEP_CAPTURE) & capture_done) |
                      ((step_code == STEP_EXTRACT) & extract_done) |
                      ((step_code == STEP_GRAM) & gram_done) |
                      ((step_code == STEP_STREAM) & stream_done);
  assign eng_stopped = eng_stop_sync & (step_code == STEP_STREAM);
  assign eng_cut    = (eng_state == CHANNEL_RUN) & (~eng_live | ((step_code == STEP_CAPTURE) & smp_reset_seen) | eng_stopped);

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_state      <= CHANNEL_IDLE;
      eng_seen_low   <= 1'b0;
      eng_ack        <= 1'b0;
      eng_ack_cut    <= 1'b0;
      eng_answer     <= 1'b0;
      eng_taken      <= 1'b0;
      eng_stop_count <= 2'd0;
      step_code      <= 3'd0;
    end else begin
      if (eng_accept)
        eng_seen_low <= 1'b0;
      else if (~eng_live & settled)
        eng_seen_low <= 1'b1;

      case (eng_state)
        CHANNEL_IDLE: begin
          if (eng_accept) begin
            eng_state <= CHANNEL_START;
            step_code <= eng_step;
          end
        end
        CHANNEL_START: begin
          eng_state <= CHANNEL_RUN;
        end
        CHANNEL_RUN: begin
          if (eng_done & eng_live) begin
            eng_state   <= CHANNEL_ACK;
            eng_ack     <= 1'b1;
            eng_ack_cut <= 1'b0;
          end else if (eng_cut) begin
            eng_state      <= CHANNEL_STOP;
            eng_stop_count <= 2'd3;
            eng_answer     <= eng_live & eng_stopped;
            eng_taken      <= 1'b0;
          end
        end
        CHANNEL_STOP: begin
          eng_stop_count <= eng_stop_count - 2'd1;
          if (eng_done)
            eng_taken <= 1'b1;
          if (eng_stop_count == 2'd1) begin
            if (eng_answer & eng_live) begin
              eng_state   <= CHANNEL_ACK;
              eng_ack     <= 1'b1;
              eng_ack_cut <= ~(eng_taken | eng_done);
            end else begin
              eng_state <= CHANNEL_IDLE;
            end
          end
        end
        default: begin
          if (~eng_live) begin
            eng_state <= CHANNEL_IDLE;
            eng_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (eng_accept) begin
      step_band        <= eng_band;
      step_frequency   <= eng_config[105:74];
      step_start_index <= eng_config[73:42];
      step_fine_delay  <= eng_config[41:38];
      step_frac_delay  <= eng_config[37:34];
      step_band_enable <= eng_config[33:32];
      step_diag_load   <= eng_config[31:0];
    end
  end

  assign capture_start = (eng_state == CHANNEL_START) & (step_code == STEP_CAPTURE);
  assign extract_start = (eng_state == CHANNEL_START) & (step_code == STEP_EXTRACT);
  assign gram_start    = (eng_state == CHANNEL_START) & (step_code == STEP_GRAM);
  assign stream_start  = (eng_state == CHANNEL_START) & (step_code == STEP_STREAM);
  assign capture_abort = eng_cut & (step_code == STEP_CAPTURE);
  assign extract_abort = eng_cut & (step_code == STEP_EXTRACT);
  assign gram_abort    = eng_cut & (step_code == STEP_GRAM);
  assign stream_abort  = eng_cut & (step_code == STEP_STREAM);

  // SOLVE CHANNEL
  assign solve_accept = (solve_state == CHANNEL_IDLE) & solve_live & solve_seen_low;
  assign solve_cut    = (solve_state == CHANNEL_RUN) & ~solve_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      solve_state      <= CHANNEL_IDLE;
      solve_seen_low   <= 1'b0;
      solve_ack        <= 1'b0;
      solve_fail       <= 1'b0;
      solve_stop_count <= 2'd0;
    end else begin
      if (solve_accept)
        solve_seen_low <= 1'b0;
      else if (~solve_live & settled)
        solve_seen_low <= 1'b1;

      case (solve_state)
        CHANNEL_IDLE: begin
          if (solve_accept)
            solve_state <= CHANNEL_START;
        end
        CHANNEL_START: begin
          solve_state <= CHANNEL_RUN;
        end
        CHANNEL_RUN: begin
          if (solve_cut) begin
            solve_state      <= CHANNEL_STOP;
            solve_stop_count <= 2'd3;
          end else if (solver_done) begin
            solve_state <= CHANNEL_ACK;
            solve_ack   <= 1'b1;
            solve_fail  <= solver_fail;
          end
        end
        CHANNEL_STOP: begin
          solve_stop_count <= solve_stop_count - 2'd1;
          if (solve_stop_count == 2'd1)
            solve_state <= CHANNEL_IDLE;
        end
        default: begin
          if (~solve_live) begin
            solve_state <= CHANNEL_IDLE;
            solve_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (solve_accept) begin
      solver_band        <= solve_band;
      solver_band_enable <= solve_config[33:32];
      solver_threshold   <= solve_config[31:0];
    end
  end

  assign solver_start = solve_state == CHANNEL_START;
  assign solver_abort = solve_cut;

  // WINDOW CHANNEL
  // A window read waits while an engine still drives the RAM, which covers the few cycles
  // an aborted engine needs to go idle after the sequencer has released the RAM.
  assign eng_active   = (eng_state == CHANNEL_START) | (eng_state == CHANNEL_RUN) | (eng_state == CHANNEL_STOP);
  assign solve_active = (solve_state == CHANNEL_START) | (solve_state == CHANNEL_RUN) | (solve_state == CHANNEL_STOP);

  assign ram_busy[0] = eng_accept | solve_accept |
                       (eng_active & (((step_code == STEP_GRAM) & ~step_band) | (step_code == STEP_STREAM))) |
                       (solve_active & ~solver_band);
  assign ram_busy[1] = eng_accept | solve_accept |
                       (eng_active & (((step_code == STEP_GRAM) & step_band) | (step_code == STEP_STREAM))) |
                       (solve_active & solver_band);

  assign window_accept = (window_state == WINDOW_IDLE) & window_live & window_seen_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_state    <= WINDOW_IDLE;
      window_seen_low <= 1'b0;
      window_ack      <= 1'b0;
      window_select   <= 1'b0;
      window_word     <= 8'd0;
    end else begin
      if (window_accept)
        window_seen_low <= 1'b0;
      else if (~window_live & settled)
        window_seen_low <= 1'b1;

      case (window_state)
        WINDOW_IDLE: begin
          if (window_accept) begin
            window_state  <= WINDOW_WAIT;
            window_select <= window_band;
            window_word   <= window_address;
          end
        end
        WINDOW_WAIT: begin
          if (~window_live)
            window_state <= WINDOW_IDLE;
          else if (~ram_busy[window_select])
            window_state <= WINDOW_ISSUE;
        end
        WINDOW_ISSUE: begin
          window_state <= WINDOW_READ;
        end
        WINDOW_READ: begin
          window_state <= window_live ? WINDOW_ACK : WINDOW_IDLE;
          window_ack   <= window_live;
        end
        default: begin
          if (~window_live) begin
            window_state <= WINDOW_IDLE;
            window_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The fakeram output is valid only in the cycle after its enable, so it is taken here.
  always_ff @(posedge clk) begin
    if (window_state == WINDOW_READ)
      window_data <= window_select ? solve_rdata1 : solve_rdata0;
  end

  assign solve_ce   = {2{window_state == WINDOW_ISSUE}} & {window_select, ~window_select};
  assign solve_addr = {8{window_state == WINDOW_ISSUE}} & window_word;

  // ASSERTIONS
  // Independent record of the request history: a start needs the request seen low since
  // the previous start of the channel and since reset.
  logic       eng_fresh;
  logic       solve_fresh;
  logic [2:0] monitor_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_fresh   <= 1'b0;
      solve_fresh <= 1'b0;
      monitor_age <= 3'd0;
    end else begin
      if (monitor_age != 3'd7)
        monitor_age <= monitor_age + 3'd1;
      eng_fresh   <= (eng_fresh | (~eng_req_sync & (monitor_age >= 3'd2))) & ~(capture_start | extract_start | gram_start | stream_start);
      solve_fresh <= (solve_fresh | (~solve_req_sync & (monitor_age >= 3'd2))) & ~solver_start;
    end
  end

  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~(capture_start | extract_start | gram_start | stream_start) | eng_fresh)
        else $error("core_control: engine step started without a fresh request");
      assert (~solver_start | solve_fresh)
        else $error("core_control: solve step started without a fresh request");
    end
  end

endmodule
