// Streams the 40 coefficient beats of both bands from the solve RAMs.
module coef_stream (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        abort,
  output logic        done,
  input  logic [1:0]  band_enable,
  output logic [1:0]  solve_ce,
  output logic [7:0]  solve_addr,
  input  logic [63:0] solve_rdata0,
  input  logic [63:0] solve_rdata1,
  output logic [63:0] coef_data,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic        coef_first,
  output logic        coef_last,
  output logic        coef_enable
);

  localparam logic [7:0] X_BASE = 8'd230;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        enable;
    logic [63:0] data;
  } beat_t;

  // ===================================================================
  // FETCH
  // ===================================================================

  logic       running;
  logic       fetch_band;
  logic [4:0] fetch_index;             // coefficient p of the next fetch
  logic       fetch_over;              // all 40 beats fetched
  logic       fetch;
  logic       fetch_enabled;

  // Beats held: the output register, the queue and a read in flight. Three
  // keep the stream at one beat per cycle; the count ignores this cycle's
  // transfer so coef_ready stays off the fetch path.
  logic [1:0] queue_count;
  logic       arrival_valid;
  logic [1:0] held;

  assign held = queue_count + {1'b0, arrival_valid} + {1'b0, coef_valid};
  assign fetch = running & ~fetch_over & (held != 2'd3);
  assign fetch_enabled = band_enable[fetch_band];

  assign solve_ce = {fetch & fetch_enabled & fetch_band, fetch & fetch_enabled & ~fetch_band};
  assign solve_addr = (fetch & fetch_enabled) ? X_BASE + 8'(fetch_index) : 8'd0;

  // Read data arrives in the cycle after the read
  logic  arrival_first, arrival_last, arrival_enable, arrival_band;
  beat_t arrival;

  always_ff @(posedge clk) begin
    arrival_first <= ~fetch_band & (fetch_index == 5'd0);
    arrival_last <= fetch_band & (fetch_index == 5'd19);
    arrival_enable <= fetch_enabled;
    arrival_band <= fetch_band;
  end

  always_comb begin
    arrival.first = arrival_first;
    arrival.last = arrival_last;
    arrival.enable = arrival_enable;
    if (!arrival_enable)
      arrival.data = 64'd0;
    else
      arrival.data = arrival_band ? solve_rdata1 : solve_rdata0;
  end

  // ===================================================================
  // QUEUE
  // ===================================================================

  beat_t queue [2];
  beat_t head;
  logic  head_valid;

  // Next beat for the output register, chosen from registered state only
  assign head_valid = (queue_count != 2'd0) | arrival_valid;
  assign head = (queue_count != 2'd0) ? queue[0] : arrival;

  logic transfer, load_output;
  assign transfer = coef_valid & coef_ready;
  assign load_output = transfer | ~coef_valid;

  always_ff @(posedge clk) begin
    if (reset | abort) begin
      running <= 1'b0;
      fetch_over <= 1'b0;
      arrival_valid <= 1'b0;
      queue_count <= '0;
    end else begin
      arrival_valid <= fetch;

      if (start) begin
        running <= 1'b1;
        fetch_over <= 1'b0;
        fetch_band <= 1'b0;
        fetch_index <= '0;
      end else if (fetch) begin
        if (fetch_index == 5'd19) begin
          fetch_index <= '0;
          fetch_band <= 1'b1;
          fetch_over <= fetch_band;
        end else begin
          fetch_index <= fetch_index + 5'd1;
        end
      end

      if (transfer & coef_last)
        running <= 1'b0;

      // The head leaves when the output register loads; the arrival joins
      // the queue unless it went straight to the output.
      if (load_output & (queue_count != 2'd0)) begin
        if (arrival_valid) begin
          queue[0] <= (queue_count == 2'd2) ? queue[1] : arrival;
          queue[1] <= arrival;
        end else begin
          queue[0] <= queue[1];
          queue_count <= queue_count - 2'd1;
        end
      end else if (~load_output & arrival_valid) begin
        if (queue_count == 2'd0)
          queue[0] <= arrival;
        else
          queue[1] <= arrival;
        queue_count <= queue_count + 2'd1;
      end
    end
  end

  // ===================================================================
  // OUTPUT REGISTERS
  // ===================================================================

  // These flops drive the ports directly. coef_ready reaches them through
  // the load enable only, because it arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (reset | abort) begin
      coef_valid <= 1'b0;
      coef_first <= 1'b0;
      coef_last <= 1'b0;
      coef_enable <= 1'b0;
    end else begin
      // The flags are qualified with head_valid, because an empty queue's entry
      // has never been written and would show as unknown after reset.
      if (load_output) begin
        coef_valid <= head_valid;
        coef_first <= head_valid & head.first;
        coef_last <= head_valid & head.last;
        coef_enable <= head_valid & head.enable;
      end
    end
    if (load_output)
      coef_data <= head.data;
  end

  // A beat taken in the cycle of an abort has still left, so done reports a set whose last
  // beat went out as the abort came.
  always_ff @(posedge clk) begin
    done <= ~reset & transfer & coef_last;
  end

endmodule
