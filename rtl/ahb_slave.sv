// AHB-Lite slave for word transfers with registered outputs.
module ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_ready,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  logic        transfer_start;
  logic        word_transfer;
  logic        held;             // address phase taken during the reset release
  logic        held_write;
  logic [11:2] held_address;
  logic        held_word;
  logic        waiting;          // window read outstanding
  logic        error_first;

  logic        phase_valid;
  logic        phase_write;
  logic        phase_word;

  // ADDRESS PHASE
  assign transfer_start = hsel & (htrans inside {NONSEQ, SEQ}) & hready;
  assign word_transfer  = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // A transfer taken while the synchronized reset is still releasing is replayed once it has ended.
  assign phase_valid = held ? ~reset : transfer_start & ~reset;
  assign phase_write = held ? held_write : hwrite;
  assign phase_word  = held ? held_word : word_transfer;

  assign access_valid      = phase_valid & phase_word;
  assign access_write      = phase_write;
  assign access_address    = held ? held_address : haddr[11:2];
  assign access_write_data = hwdata;

  // RELEASE WINDOW CAPTURE
  // hresetn is sampled here as a plain input: AHB releases it on an hclk edge, and a transfer
  // in the first cycle after the release must not be lost to the two-flop reset synchronizer.
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= hresetn & (held | transfer_start);
    end else begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset & ~held) begin
      held_write   <= hwrite;
      held_address <= haddr[11:2];
      held_word    <= word_transfer;
    end
  end

  // DATA PHASE RESPONSE
  assign error_first = hresp & ~hreadyout;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting   <= 1'b0;
      hreadyout <= ~(hresetn & (held | transfer_start));
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else if (error_first) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
      hrdata    <= '0;
    end else if (phase_valid & (~phase_word | access_error)) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
      hrdata    <= '0;
    end else if (phase_valid & ~access_ready) begin
      waiting   <= 1'b1;
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else if (phase_valid) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= phase_write ? 32'd0 : access_read_data;
    end else if (waiting & access_ready) begin
      waiting   <= 1'b0;
      hreadyout <= ~access_error;
      hresp     <= access_error;
      hrdata    <= access_error ? 32'd0 : access_read_data;
    end else if (waiting) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end
  end

endmodule
