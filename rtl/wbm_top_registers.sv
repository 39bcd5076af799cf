// Top block registers

module wbm_top_registers
  import wbm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // register bus
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // allocator state
  output logic [PORTS-1:0][PAGE_W:0]  page_limit,
  input  logic [PORTS-1:0][PAGE_W:0]  held,
  input  logic [PAGE_W:0]             free_count,

  // release events
  input  logic                        rel_dropped,
  input  logic                        rel_parked
);

  localparam logic [7:0] ADDR_PAGE_LIMIT = 8'h00;
  localparam logic [7:0] ADDR_HELD = 8'h04;
  localparam logic [7:0] ADDR_FREE = 8'h08;
  localparam logic [7:0] ADDR_REL_DROPPED = 8'h09;
  localparam logic [7:0] ADDR_REL_PARKED = 8'h0A;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0B;
  localparam logic [PAGE_W:0] LIMIT_RESET = 13'd1024;

  logic [15:0] dropped_count;
  logic [15:0] parked_count;
  logic [31:0] scratch;
  logic        scratch_write;
  logic        scratch_clk;
  logic [31:0] read_value;

  // page limits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_limit <= {PORTS{LIMIT_RESET}};
    end else if (reg_valid && reg_write) begin
      for (int p = 0; p < PORTS; p++) begin
        if (reg_addr == ADDR_PAGE_LIMIT + 8'(p)) begin
          page_limit[p] <= reg_wdata[PAGE_W:0];
        end
      end
    end
  end

  // count releases dropped and parked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      parked_count <= '0;
    end else begin
      if (rel_dropped) begin
        dropped_count <= dropped_count + 1'b1;
      end
      if (rel_parked) begin
        parked_count <= parked_count + 1'b1;
      end
    end
  end

  // scratch register
  assign scratch_write = reg_valid && reg_write && (reg_addr == ADDR_SCRATCH);

  wbm_clock_gate u_scratch_gate (
    .clk(clk),
    .enable(scratch_write),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= reg_wdata;
    end
  end

  // answer one cycle after the access
  always_comb begin
    read_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (reg_addr == ADDR_PAGE_LIMIT + 8'(p)) begin
        read_value = 32'(page_limit[p]);
      end
      if (reg_addr == ADDR_HELD + 8'(p)) begin
        read_value = 32'(held[p]);
      end
    end
    case (reg_addr)
      ADDR_FREE: read_value = 32'(free_count);
      ADDR_REL_DROPPED: read_value = 32'(dropped_count);
      ADDR_REL_PARKED: read_value = 32'(parked_count);
      ADDR_SCRATCH: read_value = scratch;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
