// Clock gate cell for the flush proofs

// Open the latch while the clock is low, as the kit's latch_posedge_precontrol
// cell does, so that gated registers load on the edges that the RTL enables.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
