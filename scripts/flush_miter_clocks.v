// Clock relation for the flush proofs

module flush_miter_clocks #(
  parameter RATIO = 1
) (
  input wire core_clk,
  input wire rx_clk
);

  reg core_clk_past = 1'b0;
  reg rx_clk_past = 1'b0;
  reg core_since_rx = 1'b0;
  reg [1:0] rx_since_core = 2'd0;

  wire core_rise = core_clk && !core_clk_past;
  wire rx_rise = rx_clk && !rx_clk_past;

  // count edges in formal steps
  always @($global_clock) begin
    core_clk_past <= core_clk;
    rx_clk_past <= rx_clk;
    if (core_rise) begin
      core_since_rx <= 1'b1;
    end else if (rx_rise) begin
      core_since_rx <= 1'b0;
    end
    if (core_rise) begin
      rx_since_core <= 2'd0;
    end else if (rx_rise) begin
      rx_since_core <= rx_since_core + 2'd1;
    end
  end

  // With core_clk at 105 MHz and rx_clk at 106.25 MHz, every core_clk period
  // (one edge excluded, the next included) holds one or two rx_clk edges.
  always @* begin
    if (RATIO) begin
      assume (!(core_rise && !rx_rise && core_since_rx));
      assume (!(rx_rise && rx_since_core == 2'd2));
    end
  end

endmodule
