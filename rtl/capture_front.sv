// Sample-side capture of the observation and reference streams into the two FIFOs.
module capture_front (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] obs_data,
  input  logic        obs_valid,
  input  logic [63:0] ref_data,
  input  logic        ref_valid,
  input  logic        trigger,
  input  logic        arm_req,
  input  logic [11:0] arm_coarse_delay,
  output logic        arm_ack,
  output logic        arm_overflow,
  output logic [31:0] arm_start_index,
  output logic        fifo_obs_write,
  output logic [63:0] fifo_obs_data,
  input  logic        fifo_obs_full,
  output logic        fifo_ref_write,
  output logic [63:0] fifo_ref_data,
  input  logic        fifo_ref_full
);

  logic [31:0] obs_data_q;
  logic        obs_valid_q;
  logic [63:0] ref_data_q;
  logic        ref_valid_q;
  logic        trigger_q;

  logic [31:0] sample_count;

  logic        arm;
  logic        disarm;
  logic        done;
  logic        overflow;
  logic [31:0] start_index;

  logic        armed;
  logic        waiting_ref;
  logic        start;

  logic        ref_active;
  logic        ref_take;
  logic [9:0]  ref_count;
  logic        ref_complete;

  logic        obs_active;
  logic        obs_enabled;
  logic        obs_skip;
  logic        obs_take;
  logic [11:0] skip_count;
  logic        skip_done;
  logic [11:0] obs_count;
  logic        obs_complete;
  logic        index_pending;
  logic [31:0] obs_first;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    obs_data_q <= obs_data;
    ref_data_q <= ref_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      obs_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
      trigger_q   <= 1'b0;
    end else begin
      obs_valid_q <= obs_valid;
      ref_valid_q <= ref_valid;
      trigger_q   <= trigger;
    end
  end

  // OBSERVATION SAMPLE NUMBER
  always_ff @(posedge clk) begin
    if (reset)
      sample_count <= '0;
    else if (obs_valid_q)
      sample_count <= sample_count + 32'd1;
  end

  // ARM HANDSHAKE
  arm_receiver u_arm_receiver (
    .clk          (clk),
    .reset        (reset),
    .arm_req      (arm_req),
    .capture_done (done),
    .arm_ack      (arm_ack),
    .arm          (arm),
    .disarm       (disarm)
  );

  assign arm_overflow    = overflow;
  assign arm_start_index = start_index;

  // TRIGGER AND START
  // Capture starts on a ref_valid so that reference sample k meets the same observation samples at every trigger phase.
  assign start = ref_valid_q & ((armed & trigger_q) | waiting_ref);

  always_ff @(posedge clk) begin
    if (reset || disarm) begin
      armed       <= 1'b0;
      waiting_ref <= 1'b0;
    end else if (arm) begin
      armed       <= 1'b1;
      waiting_ref <= 1'b0;
    end else begin
      armed       <= armed & ~trigger_q;
      waiting_ref <= ((armed & trigger_q) | waiting_ref) & ~ref_valid_q;
    end
  end

  // REFERENCE CAPTURE
  assign ref_take = ref_valid_q & (start | ref_active);

  always_ff @(posedge clk) begin
    if (reset || disarm || arm) begin
      ref_active   <= 1'b0;
      ref_count    <= '0;
      ref_complete <= 1'b0;
    end else begin
      if (ref_take) begin
        ref_active <= ~&ref_count;
        ref_count  <= ref_count + 10'd1;
      end
      ref_complete <= (ref_complete | (ref_take & (&ref_count))) & ~(ref_complete & obs_complete);
    end
  end

  // OBSERVATION SKIP AND CAPTURE
  assign obs_enabled = start | obs_active;
  assign obs_skip    = obs_valid_q & obs_enabled & ~skip_done;
  assign obs_take    = obs_valid_q & obs_enabled & skip_done;

  always_ff @(posedge clk) begin
    if (arm) begin
      skip_count <= arm_coarse_delay;
      skip_done  <= arm_coarse_delay == 12'd0;
    end else if (obs_skip) begin
      skip_count <= skip_count - 12'd1;
      skip_done  <= skip_count == 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || disarm || arm) begin
      obs_active   <= 1'b0;
      obs_count    <= '0;
      obs_complete <= 1'b0;
    end else begin
      if (obs_take) begin
        obs_active <= ~&obs_count;
        obs_count  <= obs_count + 12'd1;
      end else if (start) begin
        obs_active <= 1'b1;
      end
      obs_complete <= (obs_complete | (obs_take & (&obs_count))) & ~(ref_complete & obs_complete);
    end
  end

  // START INDEX
  always_ff @(posedge clk) begin
    if (reset)
      index_pending <= 1'b0;
    else if (arm)
      index_pending <= 1'b1;
    else if (obs_take)
      index_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (obs_take && index_pending)
      start_index <= sample_count;
  end

  // FIFO WORDS
  // Two observation samples share a word, the earlier one in bits 31:0.
  always_ff @(posedge clk) begin
    if (obs_take && !obs_count[0])
      obs_first <= obs_data_q;
  end

  always_ff @(posedge clk) begin
    fifo_obs_data <= {obs_data_q, obs_first};
    fifo_ref_data <= ref_data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_obs_write <= 1'b0;
      fifo_ref_write <= 1'b0;
    end else begin
      fifo_obs_write <= obs_take & obs_count[0];
      fifo_ref_write <= ref_take;
    end
  end

  // OVERFLOW AND DONE
  always_ff @(posedge clk) begin
    if (reset || arm)
      overflow <= 1'b0;
    else if ((fifo_obs_write && fifo_obs_full) || (fifo_ref_write && fifo_ref_full))
      overflow <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= ref_complete & obs_complete;
  end

endmodule
