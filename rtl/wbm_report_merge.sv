// Report merge from the partitions

module wbm_report_merge
  import wbm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // partition reports
  input  logic [PORTS-1:0]              rsp_valid,
  output logic [PORTS-1:0]              rsp_ready,
  input  logic [PORTS-1:0][2:0]         rsp_kind,
  input  logic [PORTS-1:0][15:0]        rsp_oxid,
  input  logic [PORTS-1:0][XID_W-1:0]   rsp_rxid,
  input  logic [PORTS-1:0][PAGE_W-1:0]  rsp_page,
  input  logic [PORTS-1:0][11:0]        rsp_index,
  input  logic [PORTS-1:0][12:0]        rsp_bytes,

  // merged reports
  output logic                          cmd_rsp_valid,
  input  logic                          cmd_rsp_ready,
  output logic [1:0]                    cmd_rsp_port,
  output logic [2:0]                    cmd_rsp_kind,
  output logic [15:0]                   cmd_rsp_oxid,
  output logic [XID_W-1:0]              cmd_rsp_rxid,
  output logic [PAGE_W-1:0]             cmd_rsp_page,
  output logic [11:0]                   cmd_rsp_index,
  output logic [12:0]                   cmd_rsp_bytes
);

  localparam int REPORT_W = 2 + 3 + 16 + XID_W + PAGE_W + 12 + 13;

  logic [1:0]            last_port;
  logic [PORTS-1:0]      candidate;
  logic                  found;
  logic [1:0]            next_port;
  logic                  room;
  logic                  arriving;
  logic [1:0]            arriving_port;
  logic [REPORT_W-1:0]   arriving_report;

  logic                  out_valid;
  logic [REPORT_W-1:0]   out_report;
  logic                  skid_valid;
  logic [REPORT_W-1:0]   skid_report;
  logic [1:0]            stored;
  logic                  out_load;

  // A port whose ready is raised this cycle is skipped in the next pick,
  // because its valid still shows the report now being taken.
  assign candidate = rsp_valid & ~rsp_ready;

  always_comb begin
    found = 1'b0;
    next_port = last_port;
    for (int offset = 1; offset <= PORTS; offset++) begin
      if (!found && candidate[2'(last_port + 2'(offset))]) begin
        found = 1'b1;
        next_port = 2'(last_port + 2'(offset));
      end
    end
  end

  // Grant only when the output register and the skid buffer will hold the
  // report without counting on cmd_rsp_ready, which drives only the hold
  // enable.
  assign stored = 2'(out_valid) + 2'(skid_valid);
  assign room = (stored + 2'(|rsp_ready)) < 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_ready <= '0;
      last_port <= 2'(PORTS - 1);
    end else begin
      rsp_ready <= '0;
      if (found && room) begin
        rsp_ready[next_port] <= 1'b1;
        last_port <= next_port;
      end
    end
  end

  // take the report from the granted port
  always_comb begin
    arriving = 1'b0;
    arriving_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_ready[p] && rsp_valid[p]) begin
        arriving = 1'b1;
        arriving_port = 2'(p);
      end
    end
    arriving_report = {arriving_port, rsp_kind[arriving_port], rsp_oxid[arriving_port],
                       rsp_rxid[arriving_port], rsp_page[arriving_port],
                       rsp_index[arriving_port], rsp_bytes[arriving_port]};
  end

  // hold the output and the skid buffer
  assign out_load = !out_valid || cmd_rsp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || arriving;
        skid_valid <= skid_valid && arriving;
      end else if (arriving) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The room rule keeps the skid buffer empty whenever a report arrives,
  // so it loads on every cycle that it is empty, and cmd_rsp_ready stays
  // off its enable.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_report <= skid_valid ? skid_report : arriving_report;
    end
    if (!skid_valid) begin
      skid_report <= arriving_report;
    end
  end

  assign cmd_rsp_valid = out_valid;
  assign {cmd_rsp_port, cmd_rsp_kind, cmd_rsp_oxid, cmd_rsp_rxid, cmd_rsp_page,
          cmd_rsp_index, cmd_rsp_bytes} = out_report;

endmodule
