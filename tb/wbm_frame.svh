// Data frame on a MAC receive port

class wbm_frame;

  int port;
  int serial;

  // words as sent, with the end flags
  bit [31:0] words[$];
  bit err;
  bit credited;
  bit cut;
  bit must_close;
  int gap;

  // header fields
  bit [23:0] sid;
  bit [15:0] oxid;
  bit [15:0] rxid;
  bit [31:0] ro;
  int len;
  byte unsigned payload[$];

  // outcome decided by the model
  int outcome;
  bit optional;
  wbm_exchange x;
  wbm_burst burst;

  // landing progress
  int nbeats;
  int beat;
  bit presented;
  bit flushing;
  longint eof_edge;
  longint arrive_edge;
  longint start_edge;
  realtime eof_time;
  realtime sof_time;

  function new();
    port = 0;
    serial = 0;
    err = 0;
    credited = 1;
    cut = 0;
    must_close = 0;
    gap = 0;
    sid = 0;
    oxid = 0;
    rxid = 0;
    ro = 0;
    len = 0;
    outcome = OUT_LAND;
    optional = 0;
    x = null;
    burst = null;
    nbeats = 0;
    beat = 0;
    presented = 0;
    flushing = 0;
    eof_edge = -1;
    arrive_edge = -1;
    start_edge = -1;
    eof_time = 0;
    sof_time = 0;
  endfunction

  // Build the six header words and the payload words
  function void build(int port_number, bit [23:0] s_id, bit [15:0] ox_id, bit [15:0] rx_id,
                      bit [31:0] offset, int length);
    int payload_words;
    int fill;
    bit [31:0] word;
    port = port_number;
    sid = s_id;
    oxid = ox_id;
    rxid = rx_id;
    ro = offset;
    len = length;
    payload.delete();
    for (int k = 0; k < length; k++) begin
      word = rand32();
      payload.push_back(word[7:0]);
    end
    payload_words = (length + 3) / 4;
    fill = payload_words * 4 - length;

    // header: R_CTL, D_ID, CS_CTL, TYPE, SEQ and F_CTL fields other than the fill are not checked
    words.delete();
    words.push_back({8'h01, rand32() % 32'h0100_0000});
    word = rand32();
    words.push_back({word[7:0], s_id});
    word = rand32();
    words.push_back({8'h08, word[23:2], 2'(fill)});
    words.push_back(rand32());
    words.push_back({ox_id, rx_id});
    words.push_back(offset);

    // payload, first byte in bits 31:24, fill bytes random
    for (int w = 0; w < payload_words; w++) begin
      word = rand32();
      for (int b = 0; b < 4; b++)
        if (w * 4 + b < length)
          word[31 - 8 * b -: 8] = payload[w * 4 + b];
      words.push_back(word);
    end
    nbeats = (length == 0) ? 0 : int'(((offset + length - 1) >> 3) - (offset >> 3)) + 1;
  endfunction

  function int payload_word_count();
    return (words.size() > 6) ? words.size() - 6 : 0;
  endfunction

  // Expected beat i: page slot relative to the burst, word in page, enables and data
  function void expected_beat(int i, output int rel_page, output bit [8:0] word,
                              output bit [7:0] be, output bit [63:0] data);
    longint abs_word;
    longint address;
    int index;
    abs_word = longint'(ro >> 3) + i;
    be = 0;
    data = 0;
    for (int lane = 0; lane < 8; lane++) begin
      address = abs_word * 8 + lane;
      if (address >= longint'(ro) && address < longint'(ro) + len) begin
        be[lane] = 1;
        index = int'(address - longint'(ro));
        data[8 * lane +: 8] = payload[index];
      end
    end
    word = 9'(abs_word);
    rel_page = (burst == null) ? 0 : int'((abs_word * 8 - longint'(burst.start)) / 4096);
  endfunction

  function string describe();
    return $sformatf("frame %0d port %0d rxid %0h oxid %0h ro %0d len %0d", serial, port, rxid,
                     oxid, ro, len);
  endfunction

endclass
