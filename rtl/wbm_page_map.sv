// Page map and its port arbiter

module wbm_page_map (
  input  logic        clk,

  // translation read, first priority, data straight from the macro
  input  logic        pm_rd_en,
  input  logic [8:0]  pm_rd_addr,
  output logic [15:0] pm_rd_data,

  // grant writes
  input  logic        write_request,
  input  logic [8:0]  write_addr,
  input  logic [15:0] write_data,
  output logic        write_accept,

  // report reads, data on rdata the cycle after the accept
  input  logic        read_request,
  input  logic [8:0]  read_addr,
  output logic        read_accept,
  output logic [11:0] rdata
);

  logic        enable;
  logic        write;
  logic [8:0]  addr;
  logic [15:0] macro_rdata;

  // arbitrate the single port
  assign write_accept = write_request && !pm_rd_en;
  assign read_accept = read_request && !pm_rd_en && !write_request;
  assign enable = pm_rd_en || write_request || read_request;
  assign write = write_accept;

  always_comb begin
    if (pm_rd_en) begin
      addr = pm_rd_addr;
    end else if (write_request) begin
      addr = write_addr;
    end else begin
      addr = read_addr;
    end
  end

  wbm_sram_1p_512x16 u_memory (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(write_data),
    .rdata(macro_rdata)
  );

  assign pm_rd_data = macro_rdata;
  assign rdata = macro_rdata[11:0];

endmodule
