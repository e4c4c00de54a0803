// Behavioural single-port RAM for the gram_engine testbench, with unknown read data after an idle cycle.
module gram_ram_model #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] memory [256];
  int               writes [256];

  // The macro's read data is undefined unless ce was high in the previous
  // cycle, so a fixed pattern stands in for it here.
  always_ff @(posedge clk) begin
    if (ce) begin
      rdata <= memory[addr];
      if (we) begin
        memory[addr] <= wdata;
        writes[addr] <= writes[addr] + 1;
      end
    end else begin
      rdata <= {(WIDTH / 32){32'h5A5A_A5A5}};
    end
  end

endmodule
