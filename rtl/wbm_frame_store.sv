// Frame store of one port

module wbm_frame_store (
  // receive side, one bank per cycle
  input  logic        rx_clk,
  input  logic [1:0]  write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  // core side, both banks together
  input  logic        core_clk,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data
);

  // even payload words in bank 0, odd ones in bank 1
  wbm_sram_2p_1024x32 u_even (
    .wr_clk(rx_clk),
    .wr_enable(write_enable[0]),
    .wr_addr(write_address),
    .wr_data(write_data),
    .rd_clk(core_clk),
    .rd_enable(read_enable),
    .rd_addr(read_address),
    .rd_data(read_data[63:32])
  );

  wbm_sram_2p_1024x32 u_odd (
    .wr_clk(rx_clk),
    .wr_enable(write_enable[1]),
    .wr_addr(write_address),
    .wr_data(write_data),
    .rd_clk(core_clk),
    .rd_enable(read_enable),
    .rd_addr(read_address),
    .rd_data(read_data[31:0])
  );

endmodule
