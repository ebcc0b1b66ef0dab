`timescale 1ps / 1ps

// Narrow into widen for one word size, directly or through a random slice
module rrg_spine_bus_lane #(
  parameter int WIDTH = 71,
  parameter int BEATS = 4,
  parameter int PERIOD = 1250,
  parameter int CYCLES = 4000
) (
  input  logic        clk,
  input  logic [63:0] seed,
  input  logic        start,
  input  logic        scan_idle,
  output logic        done,
  output int          failures,
  output int          checks
);

  localparam int BEAT_WIDTH = (WIDTH + BEATS - 1) / BEATS;
  localparam int HELD_WIDTH = BEATS * BEAT_WIDTH;
  localparam int PAD = HELD_WIDTH - WIDTH;
  localparam logic [BEAT_WIDTH-1:0] PAD_MASK = ~({BEAT_WIDTH{1'b1}} >> PAD);
  localparam int SLICE_DEPTH = 4;

  string name;

  // DESIGN
  logic                  rst_n;
  logic                  scan_en;
  logic                  in_valid;
  logic                  in_ready;
  logic [WIDTH-1:0]      in_data;
  logic                  beat_valid;
  logic                  beat_ready;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic                  direct;          // narrow drives widen without the slice
  logic                  slice_in_ready;
  logic                  slice_out_valid;
  logic [BEAT_WIDTH-1:0] slice_out_data;
  logic                  wide_in_valid;
  logic                  wide_in_ready;
  logic [BEAT_WIDTH-1:0] wide_in_data;
  logic                  out_valid;
  logic                  out_ready;
  logic [WIDTH-1:0]      out_data;

  rrg_sp_narrow #(
    .WIDTH (WIDTH),
    .BEATS (BEATS)
  ) u_narrow (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  assign beat_ready = direct ? wide_in_ready : slice_in_ready;
  assign wide_in_valid = direct ? beat_valid : slice_out_valid;
  assign wide_in_data = direct ? beat_data : slice_out_data;

  rrg_sp_widen #(
    .WIDTH (WIDTH),
    .BEATS (BEATS)
  ) u_widen (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wide_in_valid),
    .in_ready  (wide_in_ready),
    .in_data   (wide_in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // RANDOM
  logic [63:0] state;

  function automatic logic [63:0] draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(draw() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % 64'(high - low + 1));
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [191:0] bits;
    bits = {draw(), draw(), draw()};
    case (pick(0, 9))
      0: return '0;
      1: return '1;
      default: return bits[WIDTH-1:0];
    endcase
  endfunction

  // REFERENCE
  logic [WIDTH-1:0]      sent_words [$];    // accepted by narrow, not yet delivered
  logic [BEAT_WIDTH-1:0] narrow_beats [$];  // beats narrow still owes
  logic [WIDTH-1:0]      wide_words [$];    // complete words widen holds
  logic [HELD_WIDTH-1:0] gather;
  int                    gathered;
  logic [BEAT_WIDTH-1:0] slice_data [$];
  int                    slice_due [$];
  int                    slice_count;

  bit               pending;
  logic [WIDTH-1:0] pending_word;
  bit               source_on;
  int               valid_percent;
  int               ready_percent;
  int               slice_ready_percent;
  int               slice_delay;
  int               reset_rate;             // per thousand cycles
  bit               pad_noise;
  int               reset_left;
  int               cycle;
  int               delivered;
  int               window_sent;
  int               window_words;
  bit               started;

  logic                  last_rst_n;
  logic                  last_beat_valid;
  logic                  last_beat_ready;
  logic [BEAT_WIDTH-1:0] last_beat_data;
  logic                  last_out_valid;
  logic                  last_out_ready;
  logic [WIDTH-1:0]      last_out_data;

  task automatic check(input bit good, input string what);
    checks++;
    if (!good) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s cycle %0d: %s", name, cycle, what);
      end
    end
  endtask

  // CYCLE
  // Inputs change at the falling edge and are sampled a quarter period
  // later, so each sample holds what the next rising edge will see.
  task automatic step();
    @(negedge clk);
    cycle++;

    if (reset_left == 0 && int'(draw() % 1000) < reset_rate) begin
      reset_left = pick(1, 3);
    end
    rst_n = reset_left == 0;
    if (reset_left > 0) begin
      reset_left--;
    end

    if (!pending && source_on && chance(valid_percent)) begin
      pending = 1'b1;
      pending_word = random_word();
    end
    in_valid = pending && rst_n;
    in_data = pending ? pending_word : random_word();

    slice_in_ready = slice_data.size() < SLICE_DEPTH && chance(slice_ready_percent);
    slice_out_valid = slice_data.size() > 0 && cycle >= slice_due[0];
    slice_out_data = slice_out_valid ? slice_data[0] : BEAT_WIDTH'(draw());
    out_ready = chance(ready_percent);

    #(PERIOD / 4);
    if (!started) begin
      started = !rst_n;
    end else begin
      sample();
    end

    last_rst_n = rst_n;
    last_beat_valid = beat_valid;
    last_beat_ready = beat_ready;
    last_beat_data = beat_data;
    last_out_valid = out_valid;
    last_out_ready = out_ready;
    last_out_data = out_data;
  endtask

  task automatic sample();
    int                    waiting;
    int                    holding;
    logic [HELD_WIDTH-1:0] padded;
    logic [WIDTH-1:0]      word;

    check(!$isunknown({in_ready, beat_valid, wide_in_ready, out_valid}), "handshake output unknown");

    // Reset response
    if (!last_rst_n) begin
      check(!beat_valid, "narrow out_valid high in the cycle after reset");
      check(!out_valid, "widen out_valid high in the cycle after reset");
    end

    // Valid and ready hold
    if (last_rst_n && last_beat_valid && !last_beat_ready) begin
      check(beat_valid === 1'b1 && beat_data === last_beat_data,
            $sformatf("narrow beat %h withdrawn or changed before it was accepted (valid %b data %h)",
                      last_beat_data, beat_valid, beat_data));
    end
    if (last_rst_n && last_out_valid && !last_out_ready) begin
      check(out_valid === 1'b1 && out_data === last_out_data,
            $sformatf("widen word %h withdrawn or changed before it was accepted (valid %b data %h)",
                      last_out_data, out_valid, out_data));
    end

    if (!rst_n) begin
      sent_words.delete();
      narrow_beats.delete();
      wide_words.delete();
      gathered = 0;
      slice_data.delete();
      slice_due.delete();
      slice_count = 0;
      return;
    end

    // Narrow
    waiting = narrow_beats.size();
    if (waiting == 0 || (waiting == 1 && beat_valid && beat_ready)) begin
      check(in_ready === 1'b1, $sformatf("narrow in_ready low with %0d beats owed (out_valid %b out_ready %b)",
                                         waiting, beat_valid, beat_ready));
    end
    if (beat_valid && waiting == 0) begin
      check(1'b0, $sformatf("narrow beat %h with no word accepted", beat_data));
    end else if (beat_valid && beat_ready) begin
      check(beat_data === narrow_beats[0], $sformatf("narrow beat %h, expected %h", beat_data, narrow_beats[0]));
      void'(narrow_beats.pop_front());
    end
    if (in_valid && in_ready) begin
      sent_words.push_back(in_data);
      padded = HELD_WIDTH'(in_data);
      for (int beat = 0; beat < BEATS; beat++) begin
        narrow_beats.push_back(padded[beat*BEAT_WIDTH +: BEAT_WIDTH]);
      end
      pending = 1'b0;
      window_sent++;
    end

    // Slice
    // Pad bits of a word's last beat are filled with noise on the way, so
    // widen must drop them.
    if (!direct) begin
      if (slice_out_valid && wide_in_ready) begin
        void'(slice_data.pop_front());
        void'(slice_due.pop_front());
      end
      if (beat_valid && slice_in_ready) begin
        slice_data.push_back(pad_noise && slice_count == BEATS - 1 ? beat_data | (PAD_MASK & BEAT_WIDTH'(draw()))
                                                                  : beat_data);
        slice_due.push_back(cycle + 1 + pick(0, slice_delay));
        slice_count = (slice_count + 1) % BEATS;
      end
    end

    // Widen
    holding = wide_words.size();
    if (holding == 0 || (holding == 1 && out_valid && out_ready)) begin
      check(wide_in_ready === 1'b1, $sformatf("widen in_ready low with %0d words held (out_valid %b out_ready %b)",
                                              holding, out_valid, out_ready));
    end
    if (out_valid && holding == 0) begin
      check(1'b0, $sformatf("widen word %h with no complete word sent", out_data));
    end else if (out_valid && out_ready) begin
      check(out_data === wide_words[0], $sformatf("widen word %h, expected %h", out_data, wide_words[0]));
      void'(wide_words.pop_front());
    end
    if (wide_in_valid && wide_in_ready) begin
      gather[gathered*BEAT_WIDTH +: BEAT_WIDTH] = wide_in_data;
      gathered++;
      if (gathered == BEATS) begin
        wide_words.push_back(gather[WIDTH-1:0]);
        gathered = 0;
      end
    end

    // End to end
    if (out_valid && out_ready && holding > 0) begin
      if (sent_words.size() == 0) begin
        check(1'b0, $sformatf("word %h delivered that was never sent", out_data));
      end else begin
        word = sent_words.pop_front();
        check(out_data === word, $sformatf("word %h delivered, sent %h", out_data, word));
        delivered++;
        window_words++;
      end
    end
  endtask

  // PHASES
  task automatic quiet();
    source_on = 1'b0;
    ready_percent = 100;
    slice_ready_percent = 100;
    slice_delay = 0;
    reset_rate = 0;
  endtask

  task automatic drain();
    quiet();
    for (int count = 0; count < 16 * BEATS + 64 && (pending || sent_words.size() > 0); count++) begin
      step();
    end
    check(!pending && sent_words.size() == 0 && narrow_beats.size() == 0 && wide_words.size() == 0 && gathered == 0,
          $sformatf("drain left %0d words and %0d beats behind", sent_words.size() + int'(pending),
                    narrow_beats.size() + gathered));
  endtask

  task automatic reset_units();
    quiet();
    reset_left = 2;
    repeat (3) step();
  endtask

  task automatic throughput();
    int first;
    reset_units();
    direct = 1'b1;
    source_on = 1'b1;
    valid_percent = 100;
    for (first = 0; first < 8 && !beat_valid; first++) begin
      step();
    end
    check(beat_valid, "first beat did not leave within 8 cycles");
    window_sent = 0;
    window_words = 0;
    for (int count = 0; count < 12 * BEATS; count++) begin
      step();
      check(beat_valid === 1'b1, "gap between beats with out_ready held high");
    end
    check(window_sent == 12 && window_words == 12,
          $sformatf("%0d words in and %0d out in %0d cycles at full rate, expected 12", window_sent, window_words,
                    12 * BEATS));
    drain();
  endtask

  // Beat and word data are not compared, because they mean nothing while
  // their valid is low.
  task automatic scan_test();
    logic [3:0] idle_outputs;
    reset_units();
    repeat (2) step();
    idle_outputs = {in_ready, beat_valid, wide_in_ready, out_valid};
    scan_en = 1'b1;
    repeat (4) begin
      step();
      check({in_ready, beat_valid, wide_in_ready, out_valid} === idle_outputs,
            $sformatf("handshake outputs %b changed to %b with scan_en in idle", idle_outputs,
                      {in_ready, beat_valid, wide_in_ready, out_valid}));
    end
    scan_en = 1'b0;
    step();
    check({in_ready, beat_valid, wide_in_ready, out_valid} === idle_outputs,
          "handshake outputs changed after scan_en in idle");
    drain();
  endtask

  task automatic traffic(input bit through_slice);
    reset_units();
    direct = !through_slice;
    pad_noise = through_slice;
    source_on = 1'b1;
    for (int count = 0; count < CYCLES; count++) begin
      if (count % 200 == 0) begin
        valid_percent = pick(0, 3) == 0 ? 100 : pick(5, 95);
        ready_percent = pick(0, 3) == 0 ? 100 : pick(5, 95);
        slice_ready_percent = pick(0, 2) == 0 ? 100 : pick(20, 90);
        slice_delay = pick(0, 3);
        reset_rate = pick(0, 1) == 0 ? 0 : 4;
      end
      step();
    end
    drain();
    direct = 1'b1;
    pad_noise = 1'b0;
  endtask

  initial begin
    name = $sformatf("narrow/widen %0d/%0d", WIDTH, BEATS);
    done = 1'b0;
    failures = 0;
    checks = 0;
    cycle = 0;
    delivered = 0;
    started = 1'b0;
    pending = 1'b0;
    gathered = 0;
    slice_count = 0;
    reset_left = 0;
    direct = 1'b1;
    pad_noise = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    slice_in_ready = 1'b0;
    slice_out_valid = 1'b0;
    slice_out_data = '0;
    quiet();
    wait (start);
    state = seed ^ (64'(WIDTH) << 32) ^ 64'(BEATS) ^ 64'h9e3779b97f4a7c15;

    throughput();
    traffic(1'b0);
    traffic(1'b1);
    if (scan_idle) begin
      scan_test();
    end
    check(delivered >= CYCLES / (4 * BEATS), $sformatf("only %0d words delivered", delivered));
    $display("%s: %0d words delivered in %0d cycles", name, delivered, cycle);
    done = 1'b1;
  end

endmodule

module rrg_spine_bus_tb;

  localparam int PERIOD = 1250;
  localparam int ENTRIES = 8;
  localparam int ENTRY_WIDTH = 5;
  localparam int TABLE_BITS = ENTRIES * ENTRY_WIDTH;
  localparam logic [TABLE_BITS-1:0] TABLE_RESET = {5'h17, 5'h15, 5'h13, 5'h11, 5'h01, 5'h03, 5'h05, 5'h07};
  localparam int DELAYS = 4;
  localparam int TABLE_CYCLES = 30000;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic [63:0] seed;
  logic        start;
  logic        scan_idle;
  int          failures;
  int          checks;
  int          cycle;

  // NARROW AND WIDEN
  logic     lane_done [3];
  int       lane_failures [3];
  int       lane_checks [3];

  rrg_spine_bus_lane #(.WIDTH (71), .BEATS (4), .PERIOD (PERIOD)) u_lane_design (
    .clk       (clk),
    .seed      (seed),
    .start     (start),
    .scan_idle (scan_idle),
    .done      (lane_done[0]),
    .failures  (lane_failures[0]),
    .checks    (lane_checks[0])
  );

  rrg_spine_bus_lane #(.WIDTH (9), .BEATS (1), .PERIOD (PERIOD)) u_lane_single (
    .clk       (clk),
    .seed      (seed),
    .start     (start),
    .scan_idle (scan_idle),
    .done      (lane_done[1]),
    .failures  (lane_failures[1]),
    .checks    (lane_checks[1])
  );

  rrg_spine_bus_lane #(.WIDTH (10), .BEATS (3), .PERIOD (PERIOD)) u_lane_padded (
    .clk       (clk),
    .seed      (seed),
    .start     (start),
    .scan_idle (scan_idle),
    .done      (lane_done[2]),
    .failures  (lane_failures[2]),
    .checks    (lane_checks[2])
  );

  // TABLE TRANSMIT AND RECEIVE
  logic                              table_rst_n;
  logic                              table_scan_en;
  logic [TABLE_BITS-1:0]             table_in;
  logic                              tx_valid;
  logic                              tx_last;
  logic [ENTRY_WIDTH-1:0]            tx_entry;
  logic [DELAYS:1]                   stage_rst_n;
  logic [DELAYS:1]                   stage_valid;
  logic [DELAYS:1]                   stage_last;
  logic [DELAYS:1][ENTRY_WIDTH-1:0]  stage_entry;
  logic [DELAYS:0][TABLE_BITS-1:0]   table_out;
  logic                              solo_rst_n;
  logic                              solo_valid;
  logic                              solo_last;
  logic [ENTRY_WIDTH-1:0]            solo_entry;
  logic [TABLE_BITS-1:0]             solo_table;

  rrg_sp_table_tx #(
    .ENTRIES     (ENTRIES),
    .ENTRY_WIDTH (ENTRY_WIDTH),
    .RESET_VALUE (TABLE_RESET)
  ) u_tx (
    .clk       (clk),
    .rst_n     (table_rst_n),
    .scan_en   (table_scan_en),
    .table_in  (table_in),
    .out_valid (tx_valid),
    .out_last  (tx_last),
    .out_entry (tx_entry)
  );

  // Receiver d sits d register stages after the transmitter, and its reset
  // travels with the bus, so a round cut by reset never reaches it.
  for (genvar delay = 0; delay <= DELAYS; delay++) begin : g_rx
    if (delay == 0) begin : g_direct
      rrg_sp_table_rx #(
        .ENTRIES     (ENTRIES),
        .ENTRY_WIDTH (ENTRY_WIDTH),
        .RESET_VALUE (TABLE_RESET)
      ) u_rx (
        .clk       (clk),
        .rst_n     (table_rst_n),
        .scan_en   (table_scan_en),
        .in_valid  (tx_valid),
        .in_last   (tx_last),
        .in_entry  (tx_entry),
        .table_out (table_out[delay])
      );
    end else begin : g_delayed
      rrg_sp_table_rx #(
        .ENTRIES     (ENTRIES),
        .ENTRY_WIDTH (ENTRY_WIDTH),
        .RESET_VALUE (TABLE_RESET)
      ) u_rx (
        .clk       (clk),
        .rst_n     (stage_rst_n[delay]),
        .scan_en   (table_scan_en),
        .in_valid  (stage_valid[delay]),
        .in_last   (stage_last[delay]),
        .in_entry  (stage_entry[delay]),
        .table_out (table_out[delay])
      );
    end
  end

  rrg_sp_table_rx #(
    .ENTRIES     (ENTRIES),
    .ENTRY_WIDTH (ENTRY_WIDTH),
    .RESET_VALUE (TABLE_RESET)
  ) u_rx_solo (
    .clk       (clk),
    .rst_n     (solo_rst_n),
    .scan_en   (1'b0),
    .in_valid  (solo_valid),
    .in_last   (solo_last),
    .in_entry  (solo_entry),
    .table_out (solo_table)
  );

  // RANDOM
  logic [63:0] state;

  function automatic logic [63:0] draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(draw() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % 64'(high - low + 1));
  endfunction

  task automatic check(input bit good, input string what);
    checks++;
    if (!good) begin
      failures++;
      if (failures <= 30) begin
        $display("FAIL table cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // REFERENCE
  logic [TABLE_BITS-1:0]  tx_copy;
  bit                     tx_busy;
  int                     tx_index;
  logic [TABLE_BITS-1:0]  rx_expected [DELAYS+2];      // last entry is the solo receiver
  logic [TABLE_BITS-ENTRY_WIDTH-1:0] rx_recent [DELAYS+2];  // newest entry at the top
  int                     rx_count [DELAYS+2];
  bit                     rx_short [DELAYS+2];
  bit                     held_values [longint];
  int                     stable_since;
  bit                     late_reported [DELAYS+1];
  logic [TABLE_BITS-1:0]  last_table_in;
  logic [TABLE_BITS-1:0]  last_table_out [DELAYS+1];
  int                     rounds;
  int                     converged;

  logic [DELAYS:1]                  next_rst_n;
  logic [DELAYS:1]                  next_valid;
  logic [DELAYS:1]                  next_last;
  logic [DELAYS:1][ENTRY_WIDTH-1:0] next_entry;

  // STIMULUS
  int                     segment_left;
  int                     segment_kind;
  int                     segment_length;
  int                     table_reset_left;
  logic [TABLE_BITS-1:0]  earlier_table;
  int                     solo_index;             // -1 between rounds
  logic [TABLE_BITS-1:0]  solo_round;
  int                     solo_reset_left;
  bit                     table_started;

  function automatic logic [TABLE_BITS-1:0] next_table(input logic [TABLE_BITS-1:0] current);
    logic [TABLE_BITS-1:0] value;
    int                    entry;
    case (pick(0, 9))
      0, 1: begin
        entry = pick(0, ENTRIES - 1);
        value = current;
        value[entry*ENTRY_WIDTH +: ENTRY_WIDTH] = ENTRY_WIDTH'(draw());
        return value;
      end
      2: return TABLE_RESET;
      3: return earlier_table;
      default: return TABLE_BITS'(draw());
    endcase
  endfunction

  task automatic drive_table();
    if (table_reset_left == 0 && int'(draw() % 1000) < 3) begin
      table_reset_left = pick(1, 3);
    end
    table_rst_n = table_reset_left == 0;
    if (table_reset_left > 0) begin
      table_reset_left--;
    end

    // Hold, change every cycle, or change now and then
    if (segment_left == 0) begin
      segment_kind = pick(0, 2);
      segment_length = segment_kind == 0 ? pick(1, 80) : pick(1, 30);
      segment_left = segment_length;
    end
    segment_left--;
    if (segment_kind == 1 || (segment_kind == 2 && chance(25))) begin
      earlier_table = table_in;
      table_in = next_table(table_in);
    end

    // Scan enable only late in a long hold, when every receiver is settled
    table_scan_en = scan_idle && segment_kind == 0 && segment_length > 60 && segment_left < 4 && !tx_busy;

    stage_rst_n = next_rst_n;
    stage_valid = next_valid;
    stage_last = next_last;
    stage_entry = next_entry;
  endtask

  task automatic drive_solo();
    if (solo_reset_left == 0 && int'(draw() % 1000) < 5) begin
      solo_reset_left = pick(1, 3);
    end
    solo_rst_n = solo_reset_left == 0;
    if (solo_reset_left > 0) begin
      solo_reset_left--;
    end

    if (!solo_rst_n) begin
      solo_index = -1;
    end else if (solo_index < 0 && chance(40)) begin
      solo_index = 0;
      solo_round = TABLE_BITS'(draw());
    end
    solo_valid = solo_index >= 0;
    solo_last = solo_valid ? solo_index == ENTRIES - 1 : 1'(draw());
    solo_entry = solo_valid ? solo_round[solo_index*ENTRY_WIDTH +: ENTRY_WIDTH] : ENTRY_WIDTH'(draw());
    if (solo_valid) begin
      solo_index = solo_index == ENTRIES - 1 ? -1 : solo_index + 1;
    end
  endtask

  // Exact receiver model, one per receiver
  task automatic receive(input int which, input logic reset_n, input logic valid, input logic last,
                         input logic [ENTRY_WIDTH-1:0] entry, input logic [TABLE_BITS-1:0] actual);
    if (!rx_short[which]) begin
      check(actual === rx_expected[which], $sformatf("receiver %0d table %h, expected %h", which, actual,
                                                     rx_expected[which]));
    end
    if (!reset_n) begin
      rx_expected[which] = TABLE_RESET;
      rx_count[which] = 0;
      rx_short[which] = 1'b0;
    end else if (valid && last) begin
      rx_short[which] = rx_count[which] < ENTRIES - 1;
      check(!rx_short[which], $sformatf("receiver %0d round of %0d entries", which, rx_count[which] + 1));
      rx_expected[which] = {entry, rx_recent[which]};
      rx_count[which] = 0;
    end else if (valid) begin
      rx_recent[which] = {entry, rx_recent[which][TABLE_BITS-ENTRY_WIDTH-1:ENTRY_WIDTH]};
      rx_count[which]++;
    end
  endtask

  task automatic sample_table();
    int                     bound;
    logic [ENTRY_WIDTH-1:0] expected_entry;

    // Transmitter
    check(!$isunknown({tx_valid, tx_last}), "transmit handshake unknown");
    check(tx_valid === tx_busy, $sformatf("out_valid %b, expected %b", tx_valid, tx_busy));
    check(tx_last === (tx_busy && tx_index == ENTRIES - 1),
          $sformatf("out_last %b at entry %0d of a round (busy %b)", tx_last, tx_index, tx_busy));
    if (tx_busy) begin
      expected_entry = tx_copy[tx_index*ENTRY_WIDTH +: ENTRY_WIDTH];
      check(tx_entry === expected_entry,
            $sformatf("entry %0d sent as %h, expected %h", tx_index, tx_entry, expected_entry));
    end
    if (!table_rst_n) begin
      tx_copy = TABLE_RESET;
      tx_busy = 1'b0;
    end else if (tx_busy) begin
      tx_busy = tx_index != ENTRIES - 1;
      tx_index++;
    end else if (table_in != tx_copy) begin
      tx_copy = table_in;
      tx_busy = 1'b1;
      tx_index = 0;
      rounds++;
    end

    // Receivers
    receive(0, table_rst_n, tx_valid, tx_last, tx_entry, table_out[0]);
    for (int delay = 1; delay <= DELAYS; delay++) begin
      receive(delay, stage_rst_n[delay], stage_valid[delay], stage_last[delay], stage_entry[delay], table_out[delay]);
    end
    receive(DELAYS + 1, solo_rst_n, solo_valid, solo_last, solo_entry, solo_table);

    // Whole tables only, and settled within the bound
    if (table_in !== last_table_in) begin
      stable_since = cycle;
      late_reported = '{default: 1'b0};
    end
    if (!table_rst_n) begin
      stable_since = cycle + 1;
      late_reported = '{default: 1'b0};
    end
    held_values[longint'(table_in)] = 1'b1;
    for (int delay = 0; delay <= DELAYS; delay++) begin
      if (table_out[delay] !== last_table_out[delay]) begin
        check(table_out[delay] === TABLE_RESET || held_values.exists(longint'(table_out[delay])),
              $sformatf("receiver %0d took %h, never a value of table_in", delay, table_out[delay]));
      end
      bound = 2 * ENTRIES + 2 + delay;
      if (table_rst_n && cycle - stable_since == bound) begin
        converged++;
      end
      if (table_rst_n && cycle - stable_since >= bound && !late_reported[delay]) begin
        check(table_out[delay] === table_in,
              $sformatf("receiver %0d holds %h, %0d cycles after table_in settled at %h", delay, table_out[delay],
                        cycle - stable_since, table_in));
        late_reported[delay] = table_out[delay] !== table_in;
      end
      last_table_out[delay] = table_out[delay];
    end
    last_table_in = table_in;

    // Register stages
    next_rst_n = {stage_rst_n[DELAYS-1:1], table_rst_n};
    next_valid = {stage_valid[DELAYS-1:1], tx_valid};
    next_last = {stage_last[DELAYS-1:1], tx_last};
    next_entry = {stage_entry[DELAYS-1:1], tx_entry};
  endtask

  task automatic run_tables();
    table_reset_left = 2;
    solo_reset_left = 2;
    segment_left = 0;
    solo_index = -1;
    table_in = TABLE_RESET;
    earlier_table = TABLE_RESET;
    table_started = 1'b0;
    for (int count = 0; count < TABLE_CYCLES; count++) begin
      @(negedge clk);
      cycle++;
      drive_table();
      drive_solo();
      #(PERIOD / 4);
      if (!table_started) begin
        table_started = !table_rst_n && !solo_rst_n;
      end else begin
        sample_table();
      end
    end
  endtask

  // MAIN
  initial begin
    logic [63:0] seed_arg;
    failures = 0;
    checks = 0;
    cycle = 0;
    rounds = 0;
    converged = 0;
    start = 1'b0;
    table_rst_n = 1'b0;
    table_scan_en = 1'b0;
    table_in = TABLE_RESET;
    solo_rst_n = 1'b0;
    solo_valid = 1'b0;
    solo_last = 1'b0;
    solo_entry = '0;
    tx_busy = 1'b0;
    tx_index = 0;
    tx_copy = TABLE_RESET;
    stable_since = 0;
    last_table_in = TABLE_RESET;
    late_reported = '{default: 1'b0};
    rx_short = '{default: 1'b0};
    for (int which = 0; which < DELAYS + 2; which++) begin
      rx_expected[which] = TABLE_RESET;
      rx_recent[which] = '0;
      rx_count[which] = 0;
    end
    for (int delay = 0; delay <= DELAYS; delay++) begin
      last_table_out[delay] = 'x;
    end
    next_rst_n = '0;
    next_valid = '0;
    next_last = '0;
    next_entry = '0;
    stage_rst_n = '0;
    stage_valid = '0;
    stage_last = '0;
    stage_entry = '0;

    seed = 64'd20240611;
    if ($value$plusargs("seed=%d", seed_arg)) begin
      seed = seed_arg;
    end
    scan_idle = $test$plusargs("scan_idle");
    $display("seed %0d", seed);
    if (scan_idle) begin
      $display("scan_en raised in idle cycles");
    end
    state = seed ^ 64'h5851f42d4c957f2d;
    start = 1'b1;

    run_tables();
    $display("tables: %0d rounds, %0d settled periods in %0d cycles", rounds, converged, cycle);
    check(rounds > 500 && converged > 100, "too little table traffic");

    wait (lane_done[0] && lane_done[1] && lane_done[2]);
    for (int lane = 0; lane < 3; lane++) begin
      failures += lane_failures[lane];
      checks += lane_checks[lane];
    end
    if (failures == 0) begin
      $display("PASS %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL %0d of %0d checks", failures, checks);
      $fatal(1, "rrg_spine_bus_tb failed");
    end
  end

  initial begin
    #(64'(PERIOD) * 200000);
    $display("FAIL timeout");
    $fatal(1, "rrg_spine_bus_tb timed out");
  end

endmodule
