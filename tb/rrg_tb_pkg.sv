// Test vectors, page plans and the failure count shared by the benches.
package rrg_tb_pkg;

  // RECORD LAYOUT
  localparam int RECORD_WORDS = 1040;
  localparam int RECORDS_MAX = 24;
  localparam int READ_BASE = 16;
  localparam int DECODED_BASE = 912;
  localparam int WORDS = 128;
  localparam int BEATS = 512;
  localparam int CHANNELS = 8;
  localparam logic [31:0] RECORD_MARK = 32'h52524750;

  // One page as the PHY serves it
  typedef struct packed {
    logic [15:0] record;
    logic [15:0] serial;
    logic [2:0]  reads;
    logic [7:0]  base;
    logic [7:0]  step;
  } page_t;

  logic [63:0] vectors [RECORDS_MAX * RECORD_WORDS];
  int records;
  int failures;
  longint cycle;

  // PHY plans and gates, one per channel
  page_t plan [CHANNELS][$];
  int start_gate [CHANNELS];
  int final_gate [CHANNELS];

  // FAILURES

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
  endfunction

  // VECTOR FILE

  function automatic void load_vectors(string name);
    foreach (vectors[i]) begin
      vectors[i] = '0;
    end
    records = 0;
    append_vectors(name);
  endfunction

  // Records of another file, after those already loaded
  function automatic void append_vectors(string name);
    string path;
    int first;
    path = {"tests/cases/", name, ".hex"};
    first = records;
    $readmemh(path, vectors, first * RECORD_WORDS);
    while (records < RECORDS_MAX && vectors[records * RECORD_WORDS][63:32] == RECORD_MARK) begin
      records++;
    end
    if (records == first) begin
      fail({"no records in ", path});
    end
    $display("%s: %0d records", path, records - first);
  endfunction

  function automatic logic [63:0] field(int record, int index);
    return vectors[record * RECORD_WORDS + index];
  endfunction

  // SETTINGS
  function automatic logic [2:0] reads_of(int record);
    return field(record, 1)[2:0];
  endfunction

  function automatic logic early_term_of(int record);
    return field(record, 1)[8];
  endfunction

  function automatic logic force_of(int record);
    return field(record, 1)[9];
  endfunction

  function automatic logic [3:0] iter_max_of(int record);
    return field(record, 1)[15:12];
  endfunction

  function automatic logic [1:0] offset_of(int record);
    return field(record, 1)[17:16];
  endfunction

  function automatic logic refresh_of(int record);
    return field(record, 1)[20];
  endfunction

  function automatic logic [1:0] select_of(int record);
    return field(record, 1)[25:24];
  endfunction

  function automatic logic [39:0] table_of(int record);
    return field(record, 2)[39:0];
  endfunction

  function automatic logic [7:0] base_of(int record);
    return field(record, 3)[7:0];
  endfunction

  function automatic logic [7:0] step_of(int record);
    return field(record, 3)[15:8];
  endfunction

  function automatic logic [7:0] read_offset(logic [7:0] base, logic [7:0] step, int read);
    return base + 8'(read) * step;
  endfunction

  // RESULTS
  function automatic logic [10:0] weight_of(int record, int read);
    return 11'(field(record, 4 + read / 4) >> (16 * (read % 4)));
  endfunction

  function automatic logic [3:0] iterations_of(int record);
    return field(record, 6)[3:0];
  endfunction

  function automatic logic ok_of(int record);
    return field(record, 6)[4];
  endfunction

  function automatic logic limit_of(int record);
    return field(record, 6)[5];
  endfunction

  function automatic logic [9:0] bin_total_of(int record, int bin);
    return 10'(field(record, 7 + bin / 4) >> (16 * (bin % 4)));
  endfunction

  function automatic logic [9:0] bin_errors_of(int record, int bin);
    return 10'(field(record, 9 + bin / 4) >> (16 * (bin % 4)));
  endfunction

  function automatic logic [24:0] fit_of(int record);
    return field(record, 11)[24:0];
  endfunction

  function automatic logic [39:0] refreshed_of(int record);
    return field(record, 12)[39:0];
  endfunction

  // DATA
  function automatic logic [63:0] read_word(int record, int read, int word);
    return field(record, READ_BASE + WORDS * read + word);
  endfunction

  function automatic logic [15:0] beat_of(int record, int read, int beat);
    return 16'(read_word(record, read, beat / 4) >> (16 * (beat % 4)));
  endfunction

  function automatic logic [63:0] decoded_of(int record, int word);
    return field(record, DECODED_BASE + word);
  endfunction

  // Table in register layout: entries at bits 8k+4..8k of each half
  function automatic logic [31:0] table_half(logic [39:0] table_bits, int half);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) begin
      value[8 * k +: 5] = table_bits[5 * (4 * half + k) +: 5];
    end
    return value;
  endfunction

  // TABLE REFRESH
  localparam logic [23:0] LOG_FRACTION = {3'd7, 3'd6, 3'd6, 3'd5, 3'd4, 3'd3, 3'd1, 3'd0};

  function automatic int log_code(int value);
    int position;
    int fraction;
    position = 0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        position = b;
      end
    end
    fraction = ((value << 3) >> position) & 7;
    return 8 * position + int'(LOG_FRACTION[3 * fraction +: 3]);
  endfunction

  function automatic logic [4:0] refresh_entry(logic [4:0] entry, logic [9:0] total, logic [9:0] errors);
    int d;
    int magnitude;
    if (total < 10'd16) begin
      return entry;
    end
    d = log_code(int'(total) - int'(errors) + 1) - log_code(int'(errors) + 1);
    magnitude = ((d < 0 ? -d : d) * 11 + 32) >> 6;
    if (magnitude > 15) begin
      magnitude = 15;
    end
    return {entry[4] ^ (d < 0), 4'(magnitude)};
  endfunction

  // A table half in register layout after the refresh of one bin report
  function automatic logic [31:0] refresh_half(logic [31:0] value, int half, logic [7:0][9:0] totals,
                                               logic [7:0][9:0] errors);
    logic [31:0] result;
    result = '0;
    for (int k = 0; k < 4; k++) begin
      result[8 * k +: 5] = refresh_entry(value[8 * k +: 5], totals[4 * half + k], errors[4 * half + k]);
    end
    return result;
  endfunction

endpackage
