// Registered output with skid buffer

module wbm_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;

  // out_ready only opens the two holding registers, so no pin-to-pin path
  assign out_load = !out_valid || out_ready;
  assign in_ready = !skid_valid;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (out_load) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_data <= skid_data;
      end else begin
        out_valid <= in_valid;
        out_data <= in_data;
      end
    end
  end

  // skid register, filled when the output holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
      skid_data <= in_data;
    end
  end

endmodule
