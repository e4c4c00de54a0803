// Two-state models of the kit's sequential cells, which Verilator cannot take from the kit's own files.

// The kit's models drive their state from the delayed copies of the inputs that only a timing check
// creates, and from UDP tables. These give the Liberty functions of the RVT masters instead.

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// SETN wins when both are low, as the Liberty's clear_preset_var gives.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
  end
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule
