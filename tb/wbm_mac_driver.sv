// MAC receive port model

module wbm_mac_driver
  import wbm_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        valid,
  output logic        sof,
  output logic        eof,
  output logic        err,
  output logic [31:0] data,
  input  logic        credit
);

  wbm_frame queue[$];
  wbm_frame current;
  wbm_frame arriving;
  int credits;
  int returned;
  int sent;
  int index;
  int gap;
  int hole_percent;
  int core_low;
  bit busy;
  longint word_cycles;
  longint all_cycles;

  function automatic void push(wbm_frame f);
    f.port = PORT;
    queue.push_back(f);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && current == null && arriving == null;
  endfunction

  initial begin
    valid = 0;
    sof = 0;
    eof = 0;
    err = 0;
    data = 0;
    current = null;
    arriving = null;
    credits = 4;
    returned = 0;
    sent = 0;
    index = 0;
    gap = 0;
    hole_percent = 0;
    core_low = 0;
    busy = 0;
    word_cycles = 0;
    all_cycles = 0;
  end

  // Drive the first word of the next frame now, so that the next edge samples it
  task automatic start_now();
    if (current != null || queue.size() == 0)
      return;
    current = queue.pop_front();
    index = 0;
    gap = 0;
    if (current.credited)
      credits--;
    sent++;
    current.sof_time = $realtime;
    valid <= 1;
    sof <= 1;
    eof <= current.words.size() == 1;
    err <= (current.words.size() == 1) ? current.err : 1'b0;
    data <= current.words[0];
    index = 1;
    if (index == current.words.size()) begin
      arriving = current;
      current = null;
    end
  endtask

  always @(posedge clk) begin

    // hold everything while the receive side is in reset, or before the first reset
    if (rst_n !== 1'b1 || !model.reset_applied) begin
      if (credit === 1'b1 && model.reset_applied)
        model.fail($sformatf("port %0d credit while rx%0d_rst_n is asserted", PORT, PORT));
      if (current != null)
        model.note($sformatf("port %0d %s cut by the receive reset", PORT, current.describe()));
      current = null;
      arriving = null;
      credits = 4;
      busy = 0;
      valid <= 0;
      sof <= 0;
      eof <= 0;
      err <= 0;
    end else begin

      // Count returned credits. A credit sampled at the fourth edge of a core reset was driven in
      // its third rx cycle, the last in which one may still come.
      core_low = (core_rst_n === 1'b1) ? 0 : core_low + 1;
      if (credit === 1'b1) begin
        if (core_low > 4)
          model.fail($sformatf("port %0d credit while core_rst_n is asserted", PORT));
        credits++;
        returned++;
        if (credits > 4)
          model.fail($sformatf("port %0d returned a fifth credit", PORT));
      end else if (credit !== 1'b0) begin
        model.fail($sformatf("port %0d credit is unknown", PORT));
      end

      // the end word was sampled at this edge
      if (arriving != null) begin
        model.frame_arrived(arriving);
        arriving = null;
      end

      // take the next frame when a credit is held
      if (current == null && queue.size() > 0 && (credits > 0 || !queue[0].credited)) begin
        current = queue.pop_front();
        index = 0;
        gap = current.gap;
        if (current.credited)
          credits--;
        sent++;
      end
      busy = current != null;

      // line use
      all_cycles++;
      if (valid === 1'b1)
        word_cycles++;

      // drive one word, or an idle cycle
      if (current != null && (gap > 0 || (index > 0 && chance(hole_percent)))) begin
        if (gap > 0)
          gap--;
        valid <= 0;
        sof <= 0;
        eof <= 0;
        err <= chance(10);
        data <= rand32();
      end else if (current != null) begin
        if (index == 0)
          current.sof_time = $realtime;
        valid <= 1;
        sof <= index == 0;
        eof <= index == current.words.size() - 1 && !current.cut;
        err <= (index == current.words.size() - 1) ? current.err : chance(10);
        data <= current.words[index];
        index++;
        if (index == current.words.size()) begin
          arriving = current;
          current = null;
        end
      end else begin
        valid <= 0;
        sof <= 0;
        eof <= 0;
        err <= 0;
        data <= rand32();
      end
    end
  end

endmodule
