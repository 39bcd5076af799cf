// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chains, clocks and flop counts of the level, written by the scan script
  `include "scan_level.svh"

  localparam real HALF_PERIOD = 25.0;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;
  localparam int TAIL_BITS = 32;

  logic [DOMAINS-1:0] clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  // Level under test, resets released and other inputs at 0
  `include "scan_dut.svh"

  logic [CHAINS-1:0] seen [$];
  int chain_lengths [CHAINS];
  int passed = 0;
  int failed = 0;

  // Bit t of the stream: the marker, then 0011 repeated
  function automatic logic stream_bit(int t);
    if (t < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - t];
    end
    return ((t - MARKER_BITS) % 4) >= 2;
  endfunction

  // Find the shortest delay at which every later output bit is the stream's
  function automatic int chain_length(int chain, int cycles);
    for (int length = 1; length + MARKER_BITS + TAIL_BITS <= cycles; length++) begin
      bit match = 1'b1;
      for (int t = length; t < cycles && match; t++) begin
        if (seen[t][chain] !== stream_bit(t - length)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return length;
      end
    end
    return -1;
  endfunction

  function automatic string last_bits(int chain, int cycles);
    string text = "";
    for (int t = cycles - 24; t < cycles; t++) begin
      text = {text, $sformatf("%b", seen[t][chain])};
    end
    return text;
  endfunction

  // Shift the stream through the chains of one clock, the other clocks stopped
  task automatic shift_domain(int domain);
    int cycles = DOMAIN_FLOPS[domain] + MARKER_BITS + TAIL_BITS;
    logic [CHAINS-1:0] held = scan_out;
    logic [CHAINS-1:0] moved = '0;
    int total = 0;
    string chains = "";

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_DOMAINS[chain] == domain) begin
        chains = {chains, $sformatf(" %0d", chain)};
      end
    end
    if (chains == "") begin
      return;
    end
    $display("scan-shift: %s shifts chains%s for %0d cycles", DOMAIN_NAMES[domain], chains, cycles);

    seen.delete();
    for (int t = 0; t < cycles; t++) begin
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_DOMAINS[chain] == domain) begin
          scan_in[chain] = stream_bit(t);
        end else if (scan_out[chain] !== held[chain]) begin
          moved[chain] = 1'b1;
        end
      end
      #HALF_PERIOD clock[domain] = 1'b1;
      #HALF_PERIOD clock[domain] = 1'b0;
      if (t % 1000 == 999) begin
        $display("scan-shift: %s cycle %0d", DOMAIN_NAMES[domain], t + 1);
      end
    end

    // Check each chain of this clock
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_DOMAINS[chain] != domain) begin
        continue;
      end
      chain_lengths[chain] = chain_length(chain, cycles);
      if (chain_lengths[chain] > 0) begin
        $display("PASS chain %0d: %0d flops on %s, %0d bits out as shifted in", chain,
                 chain_lengths[chain], DOMAIN_NAMES[domain], cycles - chain_lengths[chain]);
        total += chain_lengths[chain];
        passed++;
      end else begin
        $display("FAIL chain %0d: the stream never came out within %0d cycles, last bits %s",
                 chain, cycles, last_bits(chain, cycles));
        failed++;
      end
    end

    // Check that the chains of the stopped clocks held still
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (moved[chain]) begin
        $display("FAIL chain %0d: scan_out moved while only %s ran", chain, DOMAIN_NAMES[domain]);
        failed++;
      end
    end

    // Check the chains against the flops of this clock
    if (total == DOMAIN_FLOPS[domain]) begin
      $display("PASS %s: the chains hold %0d flops, as many as the netlist", DOMAIN_NAMES[domain], total);
      passed++;
    end else begin
      $display("FAIL %s: the chains hold %0d flops, the netlist has %0d", DOMAIN_NAMES[domain], total,
               DOMAIN_FLOPS[domain]);
      failed++;
    end
  endtask

  initial begin
    $display("scan-shift: %0d chains, %0d clocks", CHAINS, DOMAINS);
    #(4 * HALF_PERIOD);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      shift_domain(domain);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
