// Gray-coded counter into the core domain

module wbm_count_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] gray,
  input  logic        hold,
  output logic [15:0] count
);

  logic [15:0] gray_sync;
  logic [15:0] binary;

  wbm_sync #(.WIDTH(16)) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(gray),
    .q(gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      binary[bit_index] = ^(gray_sync >> bit_index);
    end
  end

  // Read 0 while the receive side's flush is seen, because its count is
  // reloaded then and may jump by more than one step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (hold) begin
      count <= 16'd0;
    end else begin
      count <= binary;
    end
  end

endmodule
