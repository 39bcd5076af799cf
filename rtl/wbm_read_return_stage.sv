// Read-return register stage

module wbm_read_return_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_ctl,
  output logic [127:0] out_data,
  output logic [15:0]  out_ctl
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  // control is cleared as soon as the core reset is asserted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ctl <= '0;
    end else begin
      out_ctl <= in_ctl;
    end
  end

endmodule
