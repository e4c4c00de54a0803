// Gram engine: streams one band through LANES lanes and writes its FP32 Gram system.
module gram_engine #(
  parameter int LANES = 4  // 2 to 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         abort,
  output logic         done,
  input  logic         band,
  input  logic [1:0]   band_enable,
  input  logic [31:0]  diag_load,
  output logic [1:0]   band_ce,
  output logic [7:0]   band_addr,
  input  logic [127:0] band_rdata0,
  input  logic [127:0] band_rdata1,
  output logic [1:0]   ref_ce,
  output logic [7:0]   ref_addr,
  input  logic [127:0] ref_rdata0,
  input  logic [127:0] ref_rdata1,
  output logic [1:0]   solve_ce,
  output logic         solve_we,
  output logic [7:0]   solve_addr,
  output logic [63:0]  solve_wdata
);

  localparam int ENTRIES = 230;
  localparam int PASSES = (ENTRIES + LANES - 1) / LANES;
  localparam int FIRST_SUM = 7;
  localparam int LAST_SAMPLE = 1016;
  localparam int SELECT_SHIFT = 3;
  localparam int LANE_LATENCY = 4;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  typedef struct packed {
    logic       active;
    logic [4:0] row;     // p
    logic [4:0] column;  // q, 20 for c(p)
  } entry_t;

  // Entry order j = p(p+1)/2 + q, then c(p) at j = 210 + p
  function automatic entry_t next_entry(input entry_t entry);
    entry_t next;
    next = entry;
    if (entry.column == 5'd20) begin
      if (entry.row == 5'd19) begin
        next.active = 1'b0;
      end else begin
        next.row = entry.row + 5'd1;
      end
    end else if (entry.column == entry.row) begin
      next.row = entry.row == 5'd19 ? 5'd0 : entry.row + 5'd1;
      next.column = entry.row == 5'd19 ? 5'd20 : 5'd0;
    end else begin
      next.column = entry.column + 5'd1;
    end
    return next;
  endfunction

  // q(x) = (x + 8) >>> 4, clamped to -2047 to 2047
  function automatic logic [11:0] round_component(input logic [15:3] x);
    logic [11:0] high;
    high = x[15:4];
    if (high == 12'h7FF) begin
      return 12'h7FF;
    end
    if (high == 12'h800) begin
      return 12'h801;
    end
    return high + {11'd0, x[3]};
  endfunction

  // Brent-Kung adder
  function automatic logic [40:0] prefix_add(input logic [40:0] x, input logic [40:0] y);
    logic [40:0] generate_bits;
    logic [40:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    for (int distance = 1; distance < 41; distance = distance * 2) begin
      for (int bit_index = 41 - 1; bit_index >= distance; bit_index--) begin
        if ((bit_index + 1) % (2 * distance) == 0) begin
          generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - distance]);
          propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - distance];
        end
      end
    end
    for (int distance = 32; distance >= 1; distance = distance / 2) begin
      for (int bit_index = 41 - 1; bit_index >= 2 * distance; bit_index--) begin
        if ((bit_index + 1) % (2 * distance) == distance) begin
          generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - distance]);
        end
      end
    end
    return x ^ y ^ {generate_bits[39:0], 1'b0};
  endfunction

  logic [1:0] own_mask;
  logic       other_enabled;

  assign own_mask = band ? 2'b10 : 2'b01;
  assign other_enabled = band ? band_enable[0] : band_enable[1];

  // STREAM
  // Every pass streams band samples n = 0 to 1016, one per cycle, and the
  // next pass follows at once.
  logic       streaming;
  logic [9:0] sample_count;
  logic [6:0] pass_count;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      streaming <= 1'b0;
      sample_count <= '0;
      pass_count <= '0;
    end else if (start) begin
      streaming <= 1'b1;
      sample_count <= '0;
      pass_count <= '0;
    end else if (streaming) begin
      if (sample_count == 10'(LAST_SAMPLE)) begin
        sample_count <= '0;
        pass_count <= pass_count + 7'd1;
        streaming <= pass_count != 7'(PASSES - 1);
      end else begin
        sample_count <= sample_count + 10'd1;
      end
    end
  end

  // READ REQUESTS
  logic read_word;

  assign read_word = streaming && sample_count[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (reset || abort || !read_word) begin
      band_ce <= '0;
      band_addr <= '0;
      ref_ce <= '0;
      ref_addr <= '0;
    end else begin
      band_ce <= other_enabled ? 2'b11 : own_mask;
      band_addr <= sample_count[9:2];
      ref_ce <= own_mask;
      ref_addr <= sample_count[9:2];
    end
  end

  // SAMPLE FLAGS
  // Stages: request, read data, word registers, window, then the lane pipeline.
  logic [1:0]      read_stage;
  logic [2:0][1:0] lane_stage;
  logic [3:0]      valid_stage;
  logic [3:0]      first_stage;
  logic [7:0]      last_stage;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      read_stage <= '0;
      lane_stage <= '0;
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read_word};
      lane_stage <= {lane_stage[1:0], sample_count[1:0]};
      valid_stage <= {valid_stage[2:0], streaming && sample_count >= 10'(FIRST_SUM)};
      first_stage <= {first_stage[2:0], streaming && sample_count == 10'(FIRST_SUM)};
      last_stage <= {last_stage[6:0], streaming && sample_count == 10'(LAST_SAMPLE)};
    end
  end

  logic sum_valid;
  logic sum_first;
  logic hold_load;

  assign sum_valid = valid_stage[3];
  assign sum_first = first_stage[3];
  assign hold_load = last_stage[3 + LANE_LATENCY];

  // WORD REGISTERS
  logic [127:0] band_word0;
  logic [127:0] band_word1;
  logic [127:0] ref_word;

  always_ff @(posedge clk) begin
    if (read_stage[1]) begin
      band_word0 <= band_rdata0;
      band_word1 <= band_rdata1;
      ref_word <= band ? ref_rdata1 : ref_rdata0;
    end
  end

  // WINDOW
  logic [15:3]      own_sample_real;
  logic [15:3]      own_sample_imag;
  logic [15:3]      other_sample_real;
  logic [15:3]      other_sample_imag;
  logic [15:3]      ref_sample_real;
  logic [15:3]      ref_sample_imag;
  logic [127:0]     own_word;
  logic [127:0]     other_word;
  logic [7:0][11:0] own_real;
  logic [7:0][11:0] own_imag;
  logic [3:0][11:0] other_real;
  logic [3:0][11:0] other_imag;
  logic [11:0]      reference_real;
  logic [11:0]      reference_imag;

  // Bits 2:0 of a component cannot change q(x), so they are not selected.
  assign own_word = band ? band_word1 : band_word0;
  assign other_word = band ? band_word0 : band_word1;
  assign own_sample_real = own_word[32*lane_stage[2] + 3 +: 13];
  assign own_sample_imag = own_word[32*lane_stage[2] + 19 +: 13];
  assign other_sample_real = other_word[32*lane_stage[2] + 3 +: 13];
  assign other_sample_imag = other_word[32*lane_stage[2] + 19 +: 13];
  assign ref_sample_real = ref_word[32*lane_stage[2] + 3 +: 13];
  assign ref_sample_imag = ref_word[32*lane_stage[2] + 19 +: 13];

  always_ff @(posedge clk) begin
    own_real <= {own_real[6:0], round_component(own_sample_real)};
    own_imag <= {own_imag[6:0], round_component(own_sample_imag)};
    other_real <= {other_real[2:0], round_component(other_sample_real)};
    other_imag <= {other_imag[2:0], round_component(other_sample_imag)};
    reference_real <= round_component(ref_sample_real);
    reference_imag <= round_component(ref_sample_imag);
  end

  logic [12:0][11:0] window_real;
  logic [12:0][11:0] window_imag;

  assign window_real = {reference_real, other_real, own_real};
  assign window_imag = {reference_imag, other_imag, own_imag};

  // LANE ENTRIES
  // The chain shifts in the next pass's entries while window samples 0 to
  // LANES-1 pass, after the last product of the previous pass has left the
  // lane decode and before the first product of the new pass enters it.
  entry_t                  select_entry;
  entry_t [LANES-1:0]      lane_entry;
  logic                    select_shift;

  assign select_shift = streaming && sample_count >= 10'(SELECT_SHIFT) && sample_count < 10'(SELECT_SHIFT + LANES);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      select_entry <= '{active: 1'b1, row: 5'd0, column: 5'd0};
    end else if (select_shift) begin
      select_entry <= next_entry(select_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (select_shift) begin
      lane_entry <= {select_entry, lane_entry[LANES-1:1]};
    end
  end

  // LANES
  logic [LANES-1:0][39:0] lane_sum_real;
  logic [LANES-1:0][39:0] lane_sum_imag;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    gram_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .clear            (sum_first),
      .accumulate       (sum_valid && lane_entry[lane].active),
      .operand_a_select (lane_entry[lane].row),
      .operand_b_select (lane_entry[lane].column),
      .window_real      (window_real),
      .window_imag      (window_imag),
      .sum_real         (lane_sum_real[lane]),
      .sum_imag         (lane_sum_imag[lane])
    );
  end

  // HOLDING REGISTERS
  logic [LANES-1:0][39:0] hold_real;
  logic [LANES-1:0][39:0] hold_imag;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_real <= lane_sum_real;
      hold_imag <= lane_sum_imag;
    end
  end

  // CONVERSION AND WRITE
  // One word at a time: real part, imaginary part, then the write once both
  // results are back.
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_REAL,
    WRITE_IMAG,
    WRITE_WAIT
  } write_state_t;

  write_state_t write_state;
  logic [2:0]   write_lane;
  entry_t       write_entry;
  logic [7:0]   write_address;
  logic         real_ready;
  logic [31:0]  real_result;
  logic         convert_valid;
  logic [40:0]  convert_value;
  logic         result_valid;
  logic [31:0]  result;
  logic         write_now;
  logic         write_last;
  logic         done_pending;
  entry_t       write_next;
  logic         diagonal;
  logic         row_inactive;
  logic         diag_active;
  logic [40:0]  diag_term;

  assign write_next = next_entry(write_entry);
  assign diagonal = write_entry.row == write_entry.column;
  assign row_inactive = !other_enabled && write_entry.row >= 5'd16;
  assign diag_term = diag_active ? {9'd0, diag_load} : 41'd0;
  assign write_now = write_state == WRITE_WAIT && result_valid && real_ready;
  assign write_last = write_now && !write_next.active;

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      write_state <= WRITE_IDLE;
      write_lane <= '0;
      write_entry <= '{active: 1'b1, row: 5'd0, column: 5'd0};
      write_address <= '0;
      real_ready <= 1'b0;
      convert_valid <= 1'b0;
      diag_active <= 1'b1;
    end else begin
      convert_valid <= write_state == WRITE_REAL || write_state == WRITE_IMAG;
      case (write_state)
        WRITE_IDLE: begin
          if (hold_load) begin
            write_state <= WRITE_REAL;
            write_lane <= '0;
          end
        end
        WRITE_REAL: begin
          write_state <= WRITE_IMAG;
        end
        WRITE_IMAG: begin
          write_state <= WRITE_WAIT;
        end
        default: begin
          if (result_valid) begin
            real_ready <= !real_ready;
          end
          if (write_now) begin
            write_entry <= write_next;
            diag_active <= write_next.row == write_next.column && (other_enabled || write_next.row < 5'd16);
            write_address <= write_address + 8'd1;
            write_lane <= write_lane + 3'd1;
            write_state <= write_lane == 3'(LANES - 1) || !write_next.active ? WRITE_IDLE : WRITE_REAL;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_state == WRITE_REAL) begin
      convert_value <= prefix_add({hold_real[write_lane][39], hold_real[write_lane]}, diag_term);
    end else begin
      convert_value <= {hold_imag[write_lane][39], hold_imag[write_lane]};
    end
    if (result_valid && !real_ready) begin
      real_result <= result;
    end
  end

  fp_convert #(
    .WIDTH (41)
  ) u_convert (
    .clk       (clk),
    .reset     (reset),
    .valid_in  (convert_valid),
    .value     (convert_value),
    .valid_out (result_valid),
    .result    (result)
  );

  // SOLVE RAM WRITE
  always_ff @(posedge clk) begin
    if (reset || abort || !write_now) begin
      solve_ce <= '0;
      solve_we <= 1'b0;
      solve_addr <= '0;
      solve_wdata <= '0;
    end else begin
      solve_ce <= own_mask;
      solve_we <= 1'b1;
      solve_addr <= write_address;
      if (row_inactive) begin
        solve_wdata <= {32'd0, diagonal ? FP_ONE : 32'd0};
      end else begin
        solve_wdata <= {result, real_result};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort || start) begin
      done_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      done_pending <= write_last;
      done <= done_pending;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!hold_load || write_state == WRITE_IDLE);
      assert (!write_now || write_address < 8'(ENTRIES));
    end
  end

endmodule
