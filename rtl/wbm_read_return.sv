// Read-return bus stages

module wbm_read_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] rr_in_data,
  input  logic [15:0]  rr_in_ctl,
  output logic [127:0] rr_out_data,
  output logic [15:0]  rr_out_ctl
);

  logic [127:0] middle_data;
  logic [15:0]  middle_ctl;

  // two stages, placed apart along the spine
  wbm_read_return_stage u_stage_south (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(rr_in_data),
    .in_ctl(rr_in_ctl),
    .out_data(middle_data),
    .out_ctl(middle_ctl)
  );

  wbm_read_return_stage u_stage_north (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(middle_data),
    .in_ctl(middle_ctl),
    .out_data(rr_out_data),
    .out_ctl(rr_out_ctl)
  );

endmodule
