// Core-side writer that drains both capture FIFOs into the observation and reference RAMs.
module capture_writer (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         abort,
  output logic         done,
  output logic         obs_read_enable,
  input  logic [63:0]  obs_read_data,
  input  logic         obs_empty,
  output logic         ref_read_enable,
  input  logic [63:0]  ref_read_data,
  input  logic         ref_empty,
  output logic [3:0]   obs_ce,
  output logic         obs_we,
  output logic [7:0]   obs_addr,
  output logic [127:0] obs_wdata,
  output logic         ref_ce,
  output logic         ref_we,
  output logic [7:0]   ref_addr,
  output logic [127:0] ref_wdata0,
  output logic [127:0] ref_wdata1
);

  logic        active;
  logic        finished;

  logic        obs_word_valid;
  logic        obs_store;
  logic        obs_write;
  logic [10:0] obs_word_count;
  logic        obs_finished;
  logic [63:0] obs_word_first;

  logic        ref_word_valid;
  logic        ref_store;
  logic        ref_write;
  logic [9:0]  ref_word_count;
  logic        ref_finished;
  logic [95:0] band0_history;
  logic [95:0] band1_history;

  // FIFO DRAIN
  // Both FIFOs are read whenever they hold a word, and words outside a capture step are dropped.
  assign obs_read_enable = ~obs_empty;
  assign ref_read_enable = ~ref_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      obs_word_valid <= 1'b0;
      ref_word_valid <= 1'b0;
    end else begin
      obs_word_valid <= obs_read_enable;
      ref_word_valid <= ref_read_enable;
    end
  end

  // STEP CONTROL
  assign finished = obs_finished & ref_finished;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      active <= start | (active & ~finished);
      done   <= active & finished;
    end
  end

  // OBSERVATION WORDS
  assign obs_store = obs_word_valid & active & ~obs_finished;
  assign obs_write = obs_store & obs_word_count[0];

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      obs_word_count <= '0;
      obs_finished   <= 1'b0;
    end else if (obs_store) begin
      obs_word_count <= obs_word_count + 11'd1;
      obs_finished   <= &obs_word_count;
    end
  end

  always_ff @(posedge clk) begin
    if (obs_store && !obs_word_count[0])
      obs_word_first <= obs_read_data;
  end

  // Sample i goes to RAM i / 1024, word (i mod 1024) / 4, lane i mod 4.
  always_ff @(posedge clk) begin
    if (reset || !obs_write) begin
      obs_ce    <= '0;
      obs_we    <= 1'b0;
      obs_addr  <= '0;
      obs_wdata <= '0;
    end else begin
      obs_ce    <= 4'b0001 << obs_word_count[10:9];
      obs_we    <= 1'b1;
      obs_addr  <= obs_word_count[8:1];
      obs_wdata <= {obs_read_data, obs_word_first};
    end
  end

  // REFERENCE WORDS
  assign ref_store = ref_word_valid & active & ~ref_finished;
  assign ref_write = ref_store & (&ref_word_count[1:0]);

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      ref_word_count <= '0;
      ref_finished   <= 1'b0;
    end else if (ref_store) begin
      ref_word_count <= ref_word_count + 10'd1;
      ref_finished   <= &ref_word_count;
    end
  end

  // Lanes 0 to 2 of each band wait here for the fourth pair.
  always_ff @(posedge clk) begin
    if (ref_store) begin
      band0_history <= {ref_read_data[31:0], band0_history[95:32]};
      band1_history <= {ref_read_data[63:32], band1_history[95:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !ref_write) begin
      ref_ce     <= 1'b0;
      ref_we     <= 1'b0;
      ref_addr   <= '0;
      ref_wdata0 <= '0;
      ref_wdata1 <= '0;
    end else begin
      ref_ce     <= 1'b1;
      ref_we     <= 1'b1;
      ref_addr   <= ref_word_count[9:2];
      ref_wdata0 <= {ref_read_data[31:0], band0_history};
      ref_wdata1 <= {ref_read_data[63:32], band1_history};
    end
  end

endmodule
