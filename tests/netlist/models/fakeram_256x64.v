// Four-state behavioural model of the fakeram_256x64 single-port SRAM macro.
module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output reg  [63:0]  rd_out
);

  reg [63:0] mem [0:255];
  wire address_known = ^addr_in !== 1'bx;
  integer index;

  // The read returns the old word on a write. The output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && address_known) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && address_known) begin
      rd_out       <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;

      // UNKNOWN CONTROL
      // A write that may happen at an unknown address corrupts every word.
      if (we_in !== 1'b0 && address_known)
        mem[addr_in] <= 'x;
      else if (we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= 'x;
    end
  end

endmodule
