// Band extractor: NCO mix, fine and fractional delay and decimation by 4 of one band into its band RAM.
module band_extractor (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         abort,
  output logic         done,
  input  logic         band,
  input  logic [31:0]  frequency,    // F
  input  logic [31:0]  start_index,  // G0
  input  logic [3:0]   fine_delay,   // e
  input  logic [3:0]   frac_delay,   // mu
  output logic [3:0]   obs_ce,
  output logic [7:0]   obs_addr,
  input  logic [127:0] obs_rdata0,
  input  logic [127:0] obs_rdata1,
  input  logic [127:0] obs_rdata2,
  input  logic [127:0] obs_rdata3,
  output logic [1:0]   band_ce,
  output logic         band_we,
  output logic [7:0]   band_addr,
  output logic [127:0] band_wdata
);

  // Sample r is requested while read_index is r. It reaches the mixer three cycles later and the
  // decimator history six cycles later, and band sample n is complete when read_index is 4n + e + 27.
  localparam logic [12:0] LAST_WORD_INDEX  = 13'd4092;
  localparam logic [12:0] LAST_VALID_EVENT = 13'd4106;  // newest tap 4,095
  localparam logic [12:0] OPEN_OFFSET      = 13'd26;

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    STREAM
  } state_t;

  state_t       state;
  logic [4:0]   bit_count;
  logic         multiplier_bit;
  logic [12:0]  read_index;
  logic         reading;
  logic         read_request;
  logic [1:0]   filter_phase;  // k of the decimator's newest history entry
  logic         outputs_open;
  logic         band_event;
  logic         band_sample_valid;
  logic [9:0]   band_index;
  logic         last_write;

  logic         word_arrives;
  logic [1:0]   word_ram;
  logic [127:0] selected_word;
  logic [31:0]  sample_inverted;
  logic [95:0]  sample_hold;

  logic [7:0]   cosine_negative;
  logic [7:0]   cosine_one;
  logic [7:0]   cosine_two;
  logic [7:0]   sine_negative;
  logic [7:0]   sine_one;
  logic [7:0]   sine_two;
  logic [31:0]  delayed;
  logic [31:0]  filtered;
  logic [127:0] band_word;

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (reset | abort) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (bit_count == 5'd0) begin
            state <= STREAM;
          end
        end
        default: begin
          if (last_write) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // G0 bit of each multiply step, selected a cycle ahead to keep the 32-way select off the phase adder
  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      bit_count      <= bit_count - 5'd1;
      multiplier_bit <= start_index[bit_count - 5'd1];
    end else begin
      bit_count      <= 5'd31;
      multiplier_bit <= start_index[31];
    end
  end

  // SAMPLE COUNTERS
  always_ff @(posedge clk) begin
    if (state == STREAM) begin
      read_index   <= read_index + 13'd1;
      filter_phase <= filter_phase + 2'd1;
    end else begin
      read_index   <= 13'd0;
      filter_phase <= 2'd2 - fine_delay[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset | abort) begin
      reading <= 1'b0;
    end else if (state == MULTIPLY) begin
      reading <= 1'b1;
    end else if (read_request && read_index == LAST_WORD_INDEX) begin
      reading <= 1'b0;
    end
  end

  // OBSERVATION READ
  assign read_request = (state == STREAM) && reading && (read_index[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (reset | abort | ~read_request) begin
      obs_ce   <= 4'd0;
      obs_addr <= 8'd0;
    end else begin
      obs_ce   <= 4'd1 << read_index[11:10];
      obs_addr <= read_index[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_arrives <= 1'b0;
    end else begin
      word_arrives <= |obs_ce;
    end
    word_ram <= {obs_ce[3] | obs_ce[2], obs_ce[3] | obs_ce[1]};
  end

  always_comb begin
    case (word_ram)
      2'd0:    selected_word = obs_rdata0;
      2'd1:    selected_word = obs_rdata1;
      2'd2:    selected_word = obs_rdata2;
      default: selected_word = obs_rdata3;
    endcase
  end

  // Lane 0 goes straight to the mixer input, lanes 1 to 3 follow from the hold register.
  // The mixer input is kept as its complement, so the kit's inverted-output flop feeds the Booth rows directly.
  always_ff @(posedge clk) begin
    if (word_arrives) begin
      sample_inverted <= ~selected_word[31:0];
      sample_hold     <= selected_word[127:32];
    end else begin
      sample_inverted   <= ~sample_hold[31:0];
      sample_hold[63:0] <= sample_hold[95:32];
    end
  end

  // DATAPATH
  nco u_nco (
    .clk             (clk),
    .clear           (state == IDLE),
    .multiply        (state == MULTIPLY),
    .multiplier_bit  (multiplier_bit),
    .advance         ((state == STREAM) && (read_index[12:1] != 12'd0)),
    .frequency       (frequency),
    .cosine_negative (cosine_negative),
    .cosine_one      (cosine_one),
    .cosine_two      (cosine_two),
    .sine_negative   (sine_negative),
    .sine_one        (sine_one),
    .sine_two        (sine_two)
  );

  mixer u_mixer (
    .clk             (clk),
    .sample          (~sample_inverted),
    .cosine_negative (cosine_negative),
    .cosine_one      (cosine_one),
    .cosine_two      (cosine_two),
    .sine_negative   (sine_negative),
    .sine_one        (sine_one),
    .sine_two        (sine_two),
    .fraction        (frac_delay),
    .enable          (state == STREAM),
    .delayed         (delayed)
  );

  decimator u_decimator (
    .clk      (clk),
    .sample   (delayed),
    .phase    (filter_phase),
    .enable   (state == STREAM),
    .filtered (filtered)
  );

  // BAND SAMPLES
  assign band_event        = (state == STREAM) && outputs_open && (filter_phase == 2'd1);
  assign band_sample_valid = read_index <= LAST_VALID_EVENT;

  always_ff @(posedge clk) begin
    if (state != STREAM) begin
      outputs_open <= 1'b0;
      band_index   <= 10'd0;
    end else begin
      if (read_index == OPEN_OFFSET + 13'(fine_delay)) begin
        outputs_open <= 1'b1;
      end
      if (band_event) begin
        band_index <= band_index + 10'd1;
      end
    end
  end

  // Lanes 2 and 0 hold the complement, so the shift between lanes needs no inverter after the kit's flop
  always_ff @(posedge clk) begin
    if (band_event) begin
      band_word[127:96] <= band_sample_valid ? filtered : 32'd0;
      band_word[95:64]  <= ~band_word[127:96];
      band_word[63:32]  <= ~band_word[95:64];
      band_word[31:0]   <= ~band_word[63:32];
    end
  end

  // BAND WRITE
  always_ff @(posedge clk) begin
    if (reset | abort | ~band_event | (band_index[1:0] != 2'd3)) begin
      band_ce    <= 2'd0;
      band_we    <= 1'b0;
      band_addr  <= 8'd0;
      last_write <= 1'b0;
    end else begin
      band_ce    <= band ? 2'b10 : 2'b01;
      band_we    <= 1'b1;
      band_addr  <= band_index[9:2];
      last_write <= band_index == 10'd1023;
    end
  end

  assign band_wdata = {band_word[127:96], ~band_word[95:64], band_word[63:32], ~band_word[31:0]} & {128{band_we}};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset && read_request) begin
      assert (read_index <= 13'd4095)
        else $error("band_extractor: read of sample %0d beyond the capture", read_index);
    end
    if (!reset && band_event && band_sample_valid) begin
      assert (read_index >= 13'd27)
        else $error("band_extractor: band sample %0d has a tap before sample 1", band_index);
    end
  end

endmodule
