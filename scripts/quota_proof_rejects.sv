// REJECTS register of the port partition

module quota_proof_rejects (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reject,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // start in reset, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || !rst_n);
    assume (!scan_en);
  end

  // rejects given, modulo 2^16
  logic [15:0] rejects_given;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejects_given <= '0;
    end else if (reject) begin
      rejects_given <= rejects_given + 16'd1;
    end
  end

  // A read of REJECTS is answered two cycles after reg_valid, with the
  // count as it stood in the cycle after reg_valid.
  logic        read_1;
  logic        read_2;
  logic [15:0] read_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_expected <= '0;
    end else begin
      read_1 <= reg_valid && !reg_write && reg_addr == 8'h18;
      read_2 <= read_1;
      read_expected <= rejects_given;
    end
  end

  always @(posedge clk) begin
    if (rst_n && read_2) begin
      assert (reg_ack);
      assert (reg_rdata == {16'd0, read_expected});
    end
  end

  // reach a read of two rejects
  always @(posedge clk) begin
    if (rst_n && read_2) begin
      cover (reg_rdata == 32'd2);
    end
  end

endmodule

bind wbm_port_registers quota_proof_rejects u_quota_proof_rejects (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .reject(reject),
  .reg_valid(reg_valid),
  .reg_write(reg_write),
  .reg_addr(reg_addr),
  .reg_ack(reg_ack),
  .reg_rdata(reg_rdata)
);
