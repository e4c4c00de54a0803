// Register map, interrupt and memory-window requests of the AHB side.
module register_file (
  input  logic        clk,
  input  logic        reset,

  // Access port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_write_data,   // data phase, one cycle after access_valid
  output logic        access_ready,
  output logic        access_error,
  output logic [31:0] access_read_data,

  // Live configuration
  output logic [1:0]  band_enable,
  output logic [11:0] delay_coarse,
  output logic [31:0] band0_frequency,
  output logic [31:0] band1_frequency,
  output logic [31:0] band0_offset,
  output logic [31:0] band1_offset,
  output logic [7:0]  band0_delay,
  output logic [7:0]  band1_delay,
  output logic [31:0] diag_load,
  output logic [31:0] pivot_threshold,

  // Sequencer control and status
  output logic        start,
  output logic        abort,
  input  logic        status_busy,         // value after the coming edge
  input  logic [2:0]  status_step,
  input  logic        status_done,
  input  logic [1:0]  status_fail,
  input  logic        status_overflow,
  input  logic        status_aborted,
  input  logic [31:0] capture_index,
  input  logic        update_done,
  input  logic        update_error,
  input  logic [1:0]  solve_owned,
  input  logic        core_reset_seen,     // registered copy of core_reset_in_h from the sequencer

  // Memory window channel
  output logic        window_req,
  output logic        window_band,
  output logic [7:0]  window_address,
  input  logic        window_ack,
  input  logic [63:0] window_data,
  output logic [1:0]  window_busy,

  output logic        irq
);

  localparam logic [4:0] ID              = 5'd0;
  localparam logic [4:0] CONTROL         = 5'd1;
  localparam logic [4:0] STATUS          = 5'd2;
  localparam logic [4:0] IRQ_STATUS      = 5'd3;
  localparam logic [4:0] IRQ_ENABLE      = 5'd4;
  localparam logic [4:0] BAND_ENABLE     = 5'd5;
  localparam logic [4:0] DELAY_COARSE    = 5'd6;
  localparam logic [4:0] BAND0_FREQ      = 5'd7;
  localparam logic [4:0] BAND1_FREQ      = 5'd8;
  localparam logic [4:0] BAND0_OFFSET    = 5'd9;
  localparam logic [4:0] BAND1_OFFSET    = 5'd10;
  localparam logic [4:0] BAND0_DELAY     = 5'd11;
  localparam logic [4:0] BAND1_DELAY     = 5'd12;
  localparam logic [4:0] DIAG_LOAD       = 5'd13;
  localparam logic [4:0] PIVOT_THRESHOLD = 5'd14;
  localparam logic [4:0] UPDATE_COUNT    = 5'd15;
  localparam logic [4:0] CAPTURE_INDEX   = 5'd16;
  localparam logic [4:0] WINDOW_BAND     = 5'd17;

  localparam logic [31:0] BLOCK_ID = 32'h4F45_5131;

  logic        window_region;
  logic        register_mapped;
  logic [4:0]  index;
  logic        writable;

  logic        write_pending;
  logic [4:0]  write_index;
  logic [31:0] write_data;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [31:0] update_count;
  logic        window_select;

  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [1:0]  band_enable_next;
  logic [11:0] delay_coarse_next;
  logic [31:0] band0_frequency_next;
  logic [31:0] band1_frequency_next;
  logic [31:0] band0_offset_next;
  logic [31:0] band1_offset_next;
  logic [7:0]  band0_delay_next;
  logic [7:0]  band1_delay_next;
  logic [31:0] diag_load_next;
  logic [31:0] pivot_threshold_next;
  logic [31:0] update_count_next;
  logic        window_select_next;

  logic [31:0] register_data;

  logic        window_pending;
  logic        window_half;
  logic        window_ack_sync;
  logic        window_denied;
  logic        window_start;
  logic        window_complete;
  logic        window_fault;

  // DECODE
  assign window_region   = access_address[11];
  assign index           = access_address[6:2];
  assign register_mapped = ~window_region & (access_address[10:7] == 4'd0) & (index <= WINDOW_BAND);
  assign writable        = (index != ID) & (index != STATUS) & (index != UPDATE_COUNT) & (index != CAPTURE_INDEX);

  // WRITE PIPELINE
  // The address phase is registered here and the write lands with hwdata one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_index   <= '0;
    end else begin
      write_pending <= access_valid & access_write & register_mapped & writable;
      write_index   <= index;
    end
  end

  assign write_data = access_write_data;

  // NEXT VALUES
  // Reads take the value after this cycle's write, so a read right behind a write sees it.
  always_comb begin
    irq_enable_next      = irq_enable;
    band_enable_next     = band_enable;
    delay_coarse_next    = delay_coarse;
    band0_frequency_next = band0_frequency;
    band1_frequency_next = band1_frequency;
    band0_offset_next    = band0_offset;
    band1_offset_next    = band1_offset;
    band0_delay_next     = band0_delay;
    band1_delay_next     = band1_delay;
    diag_load_next       = diag_load;
    pivot_threshold_next = pivot_threshold;
    window_select_next   = window_select;
    irq_status_next      = irq_status | {update_error, update_done};

    if (write_pending) begin
      case (write_index)
        IRQ_STATUS:      irq_status_next      = (irq_status & ~write_data[1:0]) | {update_error, update_done};
        IRQ_ENABLE:      irq_enable_next      = write_data[1:0];
        BAND_ENABLE:     band_enable_next     = write_data[1:0];
        DELAY_COARSE:    delay_coarse_next    = write_data[11:0];
        BAND0_FREQ:      band0_frequency_next = write_data;
        BAND1_FREQ:      band1_frequency_next = write_data;
        BAND0_OFFSET:    band0_offset_next    = write_data;
        BAND1_OFFSET:    band1_offset_next    = write_data;
        BAND0_DELAY:     band0_delay_next     = write_data[7:0];
        BAND1_DELAY:     band1_delay_next     = write_data[7:0];
        DIAG_LOAD:       diag_load_next       = write_data;
        PIVOT_THRESHOLD: pivot_threshold_next = write_data;
        WINDOW_BAND:     window_select_next   = write_data[0];
        default:         ;
      endcase
    end
  end

  assign update_count_next = update_count + {31'd0, update_done};

  assign start = write_pending & (write_index == CONTROL) & write_data[0];
  assign abort = write_pending & (write_index == CONTROL) & write_data[1];

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status      <= '0;
      irq_enable      <= '0;
      band_enable     <= 2'b11;
      delay_coarse    <= '0;
      band0_frequency <= '0;
      band1_frequency <= '0;
      band0_offset    <= '0;
      band1_offset    <= '0;
      band0_delay     <= '0;
      band1_delay     <= '0;
      diag_load       <= '0;
      pivot_threshold <= 32'h3580_0000;
      update_count    <= '0;
      window_select   <= 1'b0;
      irq             <= 1'b0;
    end else begin
      irq_status      <= irq_status_next;
      irq_enable      <= irq_enable_next;
      band_enable     <= band_enable_next;
      delay_coarse    <= delay_coarse_next;
      band0_frequency <= band0_frequency_next;
      band1_frequency <= band1_frequency_next;
      band0_offset    <= band0_offset_next;
      band1_offset    <= band1_offset_next;
      band0_delay     <= band0_delay_next;
      band1_delay     <= band1_delay_next;
      diag_load       <= diag_load_next;
      pivot_threshold <= pivot_threshold_next;
      update_count    <= update_count_next;
      window_select   <= window_select_next;
      irq             <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ MUX
  always_comb begin
    register_data = '0;
    case (index)
      ID:              register_data = BLOCK_ID;
      STATUS:          register_data = {23'd0, status_aborted, status_overflow, status_fail, status_done, status_step, status_busy};
      IRQ_STATUS:      register_data = {30'd0, irq_status_next};
      IRQ_ENABLE:      register_data = {30'd0, irq_enable_next};
      BAND_ENABLE:     register_data = {30'd0, band_enable_next};
      DELAY_COARSE:    register_data = {20'd0, delay_coarse_next};
      BAND0_FREQ:      register_data = band0_frequency_next;
      BAND1_FREQ:      register_data = band1_frequency_next;
      BAND0_OFFSET:    register_data = band0_offset_next;
      BAND1_OFFSET:    register_data = band1_offset_next;
      BAND0_DELAY:     register_data = {24'd0, band0_delay_next};
      BAND1_DELAY:     register_data = {24'd0, band1_delay_next};
      DIAG_LOAD:       register_data = diag_load_next;
      PIVOT_THRESHOLD: register_data = pivot_threshold_next;
      UPDATE_COUNT:    register_data = update_count_next;
      CAPTURE_INDEX:   register_data = capture_index;
      WINDOW_BAND:     register_data = {31'd0, window_select_next};
      default:         register_data = '0;
    endcase
    if (~register_mapped)
      register_data = '0;
  end

  // MEMORY WINDOW
  synchronizer u_window_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (window_ack),
    .data_out (window_ack_sync)
  );

  // Ownership and the core reset are judged in the address phase, with the band just written.
  // The core reset is read only through the sequencer's flop, so the window and the bus
  // response take its assertion at the same edge.
  assign window_denied   = access_write | core_reset_seen | (window_select_next ? solve_owned[1] : solve_owned[0]);
  assign window_start    = access_valid & window_region & ~window_denied;
  assign window_fault    = window_pending & core_reset_seen;
  assign window_complete = window_pending & (window_fault | (window_req & window_ack_sync));

  always_ff @(posedge clk) begin
    if (reset) begin
      window_pending <= 1'b0;
      window_req     <= 1'b0;
      window_band    <= 1'b0;
      window_address <= '0;
      window_half    <= 1'b0;
    end else if (window_start) begin
      window_pending <= 1'b1;
      window_band    <= window_select_next;
      window_address <= access_address[10:3];
      window_half    <= access_address[2];
    end else if (window_complete) begin
      window_pending <= 1'b0;
      window_req     <= 1'b0;
    end else if (window_pending & ~window_ack_sync) begin
      window_req <= 1'b1;
    end
  end

  assign window_busy = {window_pending & window_band, window_pending & ~window_band};

  // ACCESS RESPONSE
  assign access_ready     = window_pending ? window_complete : ~window_start;
  assign access_error     = window_pending ? window_fault : access_valid & window_region & window_denied;
  assign access_read_data = window_pending ? (window_fault ? 32'd0 : (window_half ? window_data[63:32] : window_data[31:0])) : register_data;

endmodule
