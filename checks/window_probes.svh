// Register probes for the reset window runs

// Port number from an instance path such as cedar_wbm_tb.dut.u_port2.u_landing
function automatic int window_port_of(string path);
  for (int i = 0; i + 6 < path.len(); i++)
    if (path.substr(i, i + 5) == "u_port")
      return path.substr(i + 6, i + 6).atoi();
  return 0;
endfunction

function automatic bit window_path_has(string path, string name);
  for (int i = 0; i + name.len() <= path.len(); i++)
    if (path.substr(i, i + name.len() - 1) == name)
      return 1;
  return 0;
endfunction

// Receive side: frame end, write pointer pair, drop counters
module wbm_rx_window_probe (
  input logic       rx_clk,
  input logic       complete,
  input logic [2:0] write_gray,
  input logic [2:0] write_bin
);

  int port;

  initial begin
    port = window_port_of($sformatf("%m"));
    cedar_wbm_tb.window_rx_probed[port] = 1;
  end

  always @* begin
    cedar_wbm_tb.window_complete[port] = complete;
    cedar_wbm_tb.window_write_gray[port] = write_gray;
    cedar_wbm_tb.window_write_bin[port] = write_bin;
  end

  // Put write_gray back to its value before the armed edge if it moved there
  always @(posedge rx_clk) begin
    logic [2:0] old_value;
    if (cedar_wbm_tb.window_keep_write[port]) begin
      old_value = write_gray;
      #0.02;
      cedar_wbm_tb.window_keep_write[port] = 0;
      if (write_gray != old_value) begin
        wbm_rx_side.write_gray = old_value;
        cedar_wbm_tb.window_kept[port]++;
        $display("%t: rx%0d write_gray kept %03b at the edge, write_bin %0d", $realtime, port,
                 old_value, write_bin);
      end
    end
  end

  // Load both drop counters and their Gray codes between rx_clk edges
  always @(negedge rx_clk) begin
    bit [15:0] value;
    if (cedar_wbm_tb.window_deposit_due[port]) begin
      value = cedar_wbm_tb.window_deposit[port][0];
      wbm_rx_side.no_credit_count = value;
      wbm_rx_side.no_credit_gray = value ^ (value >> 1);
      value = cedar_wbm_tb.window_deposit[port][1];
      wbm_rx_side.closed_drop_count = value;
      wbm_rx_side.closed_drop_gray = value ^ (value >> 1);
      cedar_wbm_tb.window_deposit_due[port] = 0;
    end
  end

endmodule

// Core side of the slot pointers: free pointer pair
module wbm_slot_window_probe (
  input logic       core_clk,
  input logic [2:0] free_gray,
  input logic [2:0] free_pointer,
  input logic [2:0] read_pointer
);

  int port;

  initial begin
    port = window_port_of($sformatf("%m"));
    cedar_wbm_tb.window_slot_probed[port] = 1;
  end

  always @* begin
    cedar_wbm_tb.window_free_gray[port] = free_gray;
    cedar_wbm_tb.window_free_pointer[port] = free_pointer;
    cedar_wbm_tb.window_read_pointer[port] = read_pointer;
  end

  // Put free_gray back to its value before the armed edge if it moved there
  always @(posedge core_clk) begin
    logic [2:0] old_value;
    if (cedar_wbm_tb.window_keep_free[port]) begin
      old_value = free_gray;
      #0.02;
      cedar_wbm_tb.window_keep_free[port] = 0;
      if (free_gray != old_value) begin
        wbm_slot_crossing.free_gray = old_value;
        cedar_wbm_tb.window_kept[port]++;
        $display("%t: port %0d free_gray kept %03b at the edge, free_pointer %0d", $realtime, port,
                 old_value, free_pointer);
      end
    end
  end

endmodule

// Count crossing: a change of more than one bit is captured as a mix
module wbm_count_window_probe (
  input logic        clk,
  input logic [15:0] gray,
  input logic [15:0] count
);

  import wbm_tb_pkg::*;

  int port;
  int which;
  bit [15:0] last;
  bit [15:0] old_value;
  bit [15:0] new_value;
  bit due;

  initial begin
    string path;
    path = $sformatf("%m");
    port = window_port_of(path);
    which = window_path_has(path, "closed_drop") ? 1 : 0;
    cedar_wbm_tb.window_count_probed[port][which] = 1;
    last = 0;
    due = 0;
  end

  // note every change of the input in more than one bit, whether or not it meets an edge
  always @(gray) begin
    if (cedar_wbm_tb.window_mixing[port] && $countones(gray ^ last) > 1) begin
      old_value = last;
      new_value = gray;
      due = 1;
    end
    last = gray;
  end

  // Overwrite the first stage just after the next edge with bits of both values. With two or
  // more bits changed the mix is neither value, the worst that the stage can settle to.
  always @(posedge clk) begin
    bit [15:0] moved;
    bit [15:0] pick;
    if (due) begin
      due = 0;
      moved = old_value ^ new_value;
      pick = 16'(rand32()) & moved;
      for (int attempt = 0; attempt < 64 && (pick == 0 || pick == moved); attempt++)
        pick = 16'(rand32()) & moved;
      #0.02;
      wbm_count_crossing.u_sync.stage1 = old_value ^ pick;
      cedar_wbm_tb.window_mixed(port, which, old_value, new_value, old_value ^ pick);
    end
  end

  always @(count)
    cedar_wbm_tb.window_count_changed(port, which, count);

endmodule

// Ring node: a request held in the first core-side synchronizer stage only
module wbm_ring_window_probe (
  input logic first,
  input logic second
);

  initial
    cedar_wbm_tb.window_ring_probed = 1;

  always @*
    cedar_wbm_tb.window_ring_first = first && !second;

endmodule

// Bind by module name, so that a netlist without these modules gets no probe and the bench still
// builds. The run that needs them fails on finding none. Each probe reaches the bench by its
// module name.
bind wbm_rx_side wbm_rx_window_probe u_window_probe (
  .rx_clk(rx_clk),
  .complete(complete),
  .write_gray(write_gray),
  .write_bin(write_bin)
);

bind wbm_slot_crossing wbm_slot_window_probe u_window_probe (
  .core_clk(core_clk),
  .free_gray(free_gray),
  .free_pointer(free_pointer),
  .read_pointer(read_pointer)
);

bind wbm_count_crossing wbm_count_window_probe u_window_probe (
  .clk(clk),
  .gray(gray),
  .count(count)
);

bind wbm_ring_node wbm_ring_window_probe u_window_probe (
  .first(u_request_sync.stage1),
  .second(request_sync)
);
