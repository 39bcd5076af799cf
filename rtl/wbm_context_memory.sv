// Exchange context memory and its port arbiter

module wbm_context_memory (
  input  logic        clk,

  // landed-byte tally, first priority
  input  logic        tally_enable,
  input  logic        tally_write,
  input  logic [7:0]  tally_addr,
  input  logic [31:0] tally_wdata,

  // exchange control
  input  logic        control_enable,
  input  logic        control_write,
  input  logic [7:0]  control_addr,
  input  logic [31:0] control_wdata,
  output logic        control_grant,

  output logic [31:0] rdata
);

  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;

  assign control_grant = !tally_enable;
  assign enable = tally_enable || control_enable;
  assign write = tally_enable ? tally_write : control_write;
  assign addr = tally_enable ? tally_addr : control_addr;
  assign wdata = tally_enable ? tally_wdata : control_wdata;

  wbm_sram_1p_256x32 u_memory (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

endmodule
