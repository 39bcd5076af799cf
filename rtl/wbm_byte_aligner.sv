// Byte aligner for buffer write beats

module wbm_byte_aligner (
  input  logic [63:0] current,
  input  logic [63:0] previous,
  input  logic [2:0]  offset,
  input  logic        first,
  input  logic        last,
  input  logic [2:0]  end_lane,
  output logic [63:0] data,
  output logic [7:0]  byte_enable
);

  // slot words hold payload bytes from bit 63 down, lanes count from bit 0
  logic [15:0][7:0] bytes;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bytes[index] = previous[63 - 8 * index -: 8];
      bytes[index + 8] = current[63 - 8 * index -: 8];
    end
  end

  // lane i takes payload byte i - offset of the current word, or of the previous one below offset
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      data[8 * lane +: 8] = bytes[4'(lane + 8) - {1'b0, offset}];
    end
  end

  // enables on the first and last beats
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      byte_enable[lane] = (!first || (3'(lane) >= offset))
                          && (!last || (end_lane == 3'd0) || (3'(lane) < end_lane));
    end
  end

endmodule
