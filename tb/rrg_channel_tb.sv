// Self-checking testbench of one rrg_channel partition, playing its spine and its PHY.
module rrg_channel_tb;
  import rrg_tb_pkg::*;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DESIGN
  logic        rst_n;
  logic        ch_in_valid;
  logic [15:0] ch_in_data;
  logic        ch_in_last;
  logic        ch_in_ready;
  logic        ch_ofs_valid;
  logic [2:0]  ch_ofs_read;
  logic [7:0]  ch_ofs_offset;
  logic [2:0]  sp_cfg_reads;
  logic [3:0]  sp_cfg_iter_max;
  logic        sp_cfg_early_term;
  logic        sp_cfg_force;
  logic [1:0]  sp_cfg_offset;
  logic [39:0] sp_cfg_table;
  logic        sp_cfg_park;
  logic        sp_ofs_valid;
  logic [2:0]  sp_ofs_read;
  logic [7:0]  sp_ofs_offset;
  logic        sp_dec_valid;
  logic [63:0] sp_dec_data;
  logic        sp_dec_last;
  logic        sp_dec_ready;
  logic [3:0]  sp_stat_iterations;
  logic        sp_stat_ok;
  logic        sp_stat_limit;
  logic [3:0]  sp_stat_turnaround;
  logic [10:0] sp_stat_iter_cycles;
  logic        sp_stat_page_ready;
  logic        sp_stat_parked;
  logic        sp_sw_valid;
  logic [2:0]  sp_sw_read;
  logic [10:0] sp_sw_weight;
  logic        sp_bin_valid;
  logic [2:0]  sp_bin_index;
  logic [9:0]  sp_bin_total;
  logic [9:0]  sp_bin_errors;
  logic        sp_bin_ok;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  rrg_channel dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ch_in_valid         (ch_in_valid),
    .ch_in_data          (ch_in_data),
    .ch_in_last          (ch_in_last),
    .ch_in_ready         (ch_in_ready),
    .ch_ofs_valid        (ch_ofs_valid),
    .ch_ofs_read         (ch_ofs_read),
    .ch_ofs_offset       (ch_ofs_offset),
    .sp_cfg_reads        (sp_cfg_reads),
    .sp_cfg_iter_max     (sp_cfg_iter_max),
    .sp_cfg_early_term   (sp_cfg_early_term),
    .sp_cfg_force        (sp_cfg_force),
    .sp_cfg_offset       (sp_cfg_offset),
    .sp_cfg_table        (sp_cfg_table),
    .sp_cfg_park         (sp_cfg_park),
    .sp_ofs_valid        (sp_ofs_valid),
    .sp_ofs_read         (sp_ofs_read),
    .sp_ofs_offset       (sp_ofs_offset),
    .sp_dec_valid        (sp_dec_valid),
    .sp_dec_data         (sp_dec_data),
    .sp_dec_last         (sp_dec_last),
    .sp_dec_ready        (sp_dec_ready),
    .sp_stat_iterations  (sp_stat_iterations),
    .sp_stat_ok          (sp_stat_ok),
    .sp_stat_limit       (sp_stat_limit),
    .sp_stat_turnaround  (sp_stat_turnaround),
    .sp_stat_iter_cycles (sp_stat_iter_cycles),
    .sp_stat_page_ready  (sp_stat_page_ready),
    .sp_stat_parked      (sp_stat_parked),
    .sp_sw_valid         (sp_sw_valid),
    .sp_sw_read          (sp_sw_read),
    .sp_sw_weight        (sp_sw_weight),
    .sp_bin_valid        (sp_bin_valid),
    .sp_bin_index        (sp_bin_index),
    .sp_bin_total        (sp_bin_total),
    .sp_bin_errors       (sp_bin_errors),
    .sp_bin_ok           (sp_bin_ok),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .mbist_en            (mbist_en),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  // PHY
  logic  phy_flush;
  logic  phy_arm;
  int    gap_percent;
  page_t phy_page;
  int    phy_read;
  int    phy_beat;
  logic  phy_busy;

  rrg_tb_phy #(.CHANNEL(0)) u_phy (
    .clk         (clk),
    .alive       (rst_n),
    .flush       (phy_flush),
    .arm         (phy_arm),
    .gap_percent (gap_percent),
    .in_valid    (ch_in_valid),
    .in_data     (ch_in_data),
    .in_last     (ch_in_last),
    .in_ready    (ch_in_ready),
    .ofs_valid   (ch_ofs_valid),
    .ofs_read    (ch_ofs_read),
    .ofs_offset  (ch_ofs_offset),
    .page        (phy_page),
    .read        (phy_read),
    .beat        (phy_beat),
    .page_busy   (phy_busy)
  );

  // EXPECTATIONS
  typedef struct packed {
    int record;
    int read;
    int due;
  } sw_expect_t;

  typedef struct packed {
    int record;
    int serial;
    int final_beat;
    int last_word;
  } codeword_t;

  // SEQUENCER STATE
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_WAIT_WEIGHT
  } seq_state_t;

  seq_state_t seq_state;
  page_t      seq_page;
  int         seq_serial;
  int         seq_next_read;
  logic       seq_enable;
  logic       zero_reads;
  logic       disturb_reads;
  logic       reads_disturbed;
  int         disturb_request;
  int         disturb_left;
  int         disturb_at;
  logic       table_trigger;
  int         disturbances;
  logic       arm_pushed;
  logic       arm_request;

  sw_expect_t sw_expect [$];
  codeword_t  dec_expect [$];
  codeword_t  bin_expect [$];

  // RUN STATE
  string test;
  int    watchdog;
  int    pages_todo [$];
  int    dec_word;
  int    bin_next;
  int    final_serial;
  int    first_word_edge [$];
  int    codewords_out;
  int    weights_checked;
  int    bins_checked;
  int    iter_cycles_seen;
  int    turnaround_seen;
  int    beat_due;
  int    arm_record;
  int    park_edge;
  int    unpark_edge;
  logic  park_from_reset;
  int    park_from_reset_offers;
  int    page_closed_edge;
  logic  page_open;
  logic  arm_seen;
  logic  word0_seen;
  logic  stat_reported;
  logic  reset_acted;
  logic  rst_prev;
  int    mbist_low_edges;
  logic  ofs_stage1_valid;
  logic  ofs_stage2_valid;
  logic [10:0] ofs_stage1;
  logic [10:0] ofs_stage2;
  logic  dec_stall;
  logic [63:0] dec_held;
  logic [5:0] stat_prev;
  logic  stat_hold_check;
  logic [5:0] stat_hold;
  logic  measuring;
  int    latency;
  int    codeword_period;

  localparam int ITERATION = 8 * rrg_pkg::LAYER_PERIOD;

  function automatic logic [5:0] stat_of(int record);
    return {limit_of(record), ok_of(record), iterations_of(record)};
  endfunction

  function automatic logic drained();
    return pages_todo.size() == 0 && arm_record < 0 && seq_state == SEQ_IDLE && !page_open && !phy_busy
           && sw_expect.size() == 0 && dec_expect.size() == 0 && bin_expect.size() == 0;
  endfunction

  // Edges are numbered at the falling edge, so that every process reads one number
  always @(negedge clk) begin
    cycle++;
    if (watchdog > 0 && cycle > longint'(watchdog)) begin
      fail($sformatf("watchdog at %0d cycles in run %s", watchdog, test));
      finish_run();
      $finish;
    end
  end

  // DESIGN ASSERTIONS
  // The power-up state is arbitrary, so the design's assertions stay off until rst_n has been
  // sampled low on two edges. By then the pin has passed the functional reset register and
  // reset the units behind it.
  localparam int ASSERT_RESET_EDGES = 2;

  int reset_low_edges;

  initial begin
    $assertoff;
    reset_low_edges = 0;
  end

  always @(posedge clk) begin
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (reset_low_edges == ASSERT_RESET_EDGES) begin
      $asserton;
    end
  end

  // MONITOR
  always @(posedge clk) begin
    logic alive;
    logic taken;
    logic [5:0] stat_now;
    codeword_t head;
    sw_expect_t report;

    alive = rst_n;
    stat_now = {sp_stat_limit, sp_stat_ok, sp_stat_iterations};
    // RESET
    if (reset_acted && !rst_prev) begin
      if (ch_in_ready || sp_dec_valid || sp_sw_valid || sp_bin_valid || ch_ofs_valid
          || sp_stat_parked || mbist_done) begin
        fail($sformatf("output high in reset: ready %b dec %b sw %b bin %b ofs %b parked %b done %b",
                       ch_in_ready, sp_dec_valid, sp_sw_valid, sp_bin_valid, ch_ofs_valid,
                       sp_stat_parked, mbist_done));
      end
    end
    if (alive && !rst_prev && reset_acted) begin
      park_from_reset = sp_cfg_park;
      if (arm_seen && !sp_cfg_park) begin
        beat_due = int'(cycle) + 1;
      end
    end
    if (beat_due == int'(cycle)) begin
      beat_due = -1;
      if (!(ch_in_valid && ch_in_ready)) begin
        fail("first beat after reset not accepted in the first cycle after reset");
      end
    end
    if (!alive) begin
      reset_acted = 1'b1;
      arm_seen = arm_record >= 0;
      sw_expect.delete();
      dec_expect.delete();
      bin_expect.delete();
      dec_word = 0;
      word0_seen = 1'b0;
      stat_reported = 1'b0;
      bin_next = 0;
      dec_stall = 1'b0;
      stat_hold_check = 1'b0;
      page_open = 1'b0;
      ofs_stage1_valid = 1'b0;
      ofs_stage2_valid = 1'b0;
    end

    if (reset_acted && alive) begin
      taken = ch_in_valid && ch_in_ready;

      // MEMORY BIST
      if (mbist_en) begin
        mbist_low_edges = 0;
        if (sp_dec_valid || sp_sw_valid || sp_bin_valid) begin
          fail("decoded, weight or bin output while mbist_en is high");
        end
        taken = 1'b0;
      end else begin
        mbist_low_edges++;
        if (mbist_low_edges > 3 && (mbist_done || mbist_fail)) begin
          fail("mbist_done or mbist_fail high while mbist_en is low");
        end
      end
      if (mbist_fail) begin
        fail("mbist_fail high");
      end
      if (scan_out != '0) begin
        fail("scan_out not 0 with scan_en low");
      end

      // BEATS
      if (taken) begin
        if (sp_stat_parked) begin
          fail("beat accepted while parked");
        end
        if (phy_read == 0 && phy_beat == 0) begin
          if (park_edge >= 0 && int'(cycle) >= park_edge + 2) begin
            fail("first beat of a page accepted after a park request");
          end
          page_open = 1'b1;
        end
        if (phy_beat == BEATS - 1) begin
          sw_expect.push_back('{record: int'(phy_page.record), read: phy_read,
                                due: int'(cycle) + 16});
          if (phy_read == int'(phy_page.reads) - 1) begin
            dec_expect.push_back('{record: int'(phy_page.record), serial: int'(phy_page.serial),
                                   final_beat: int'(cycle), last_word: 0});
            final_serial = int'(phy_page.serial);

            // Settings scrambled in mid-load: a load on an idle decoder starts at once, a load
            // behind a decode starts with the output of that codeword and stalls with it
            if (ready_mode == READY_TABLE) begin
              if (dec_expect.size() == 1 && bin_expect.size() == 0 && !sp_dec_valid) begin
                disturb_at = int'(cycle) + 48;
              end else if (dec_expect.size() == 2 && !word0_seen) begin
                table_trigger = 1'b1;
              end
            end
            page_open = 1'b0;
            page_closed_edge = int'(cycle);
          end
        end
      end

      // PARKING
      // A park request held through reset allows no cycles of ready after it
      if (!sp_cfg_park) begin
        park_from_reset = 1'b0;
      end
      if (park_from_reset) begin
        if (ch_in_valid) begin
          park_from_reset_offers++;
        end
        if (ch_in_ready) begin
          fail(ch_in_valid ? "beat accepted after a reset with sp_cfg_park held"
                           : "ch_in_ready high after a reset with sp_cfg_park held");
          park_from_reset = 1'b0;
        end
      end
      if (park_edge >= 0 && ch_in_ready && !page_open
          && int'(cycle) >= park_edge + 2 && int'(cycle) >= page_closed_edge + 2) begin
        fail("ch_in_ready high between pages with park requested");
      end
      if (sp_stat_parked) begin
        if (park_edge < 0 && int'(cycle) > unpark_edge + 4) begin
          fail("sp_stat_parked still high 4 cycles after the park request fell");
        end
        if (page_open || sw_expect.size() > 0 || dec_expect.size() > 0 || bin_expect.size() > 0) begin
          fail("parked before every accepted page was decoded and sent");
        end
        if (sp_dec_valid || sp_sw_valid || sp_bin_valid) begin
          fail("output sent while parked");
        end
        if (ch_in_ready) begin
          fail("ch_in_ready high while parked");
        end
      end

      // OFFSET COMMANDS
      if (ch_ofs_valid != ofs_stage2_valid
          || (ofs_stage2_valid && {ch_ofs_read, ch_ofs_offset} != ofs_stage2)) begin
        fail($sformatf("ch_ofs %b %0d %0d, expected sp_ofs two cycles earlier: %b %0d %0d",
                       ch_ofs_valid, ch_ofs_read, ch_ofs_offset, ofs_stage2_valid,
                       ofs_stage2[10:8], ofs_stage2[7:0]));
      end
      ofs_stage2_valid = ofs_stage1_valid;
      ofs_stage2 = ofs_stage1;
      ofs_stage1_valid = sp_ofs_valid;
      ofs_stage1 = {sp_ofs_read, sp_ofs_offset};

      // SYNDROME WEIGHTS
      if (sp_sw_valid) begin
        if (sw_expect.size() == 0) begin
          fail($sformatf("unexpected weight report for read %0d", sp_sw_read));
        end else begin
          report = sw_expect.pop_front();
          weights_checked++;
          if (int'(sp_sw_read) != report.read || sp_sw_weight != weight_of(report.record, report.read)) begin
            fail($sformatf("weight report read %0d weight %0d, expected read %0d weight %0d",
                           sp_sw_read, sp_sw_weight, report.read,
                           weight_of(report.record, report.read)));
          end
        end
      end
      if (sw_expect.size() > 0 && sw_expect[0].due < int'(cycle)) begin
        fail($sformatf("no weight report for read %0d within 16 cycles", sw_expect[0].read));
        void'(sw_expect.pop_front());
      end

      // DECODED WORDS
      if (stat_hold_check) begin
        stat_hold_check = 1'b0;
        if (stat_now != stat_hold) begin
          fail("codeword status changed in the cycle after its last word");
        end
      end
      if (dec_stall && !(sp_dec_valid && sp_dec_data == dec_held)) begin
        fail("decoded word dropped or changed while sp_dec_ready was low");
      end
      dec_stall = 1'b0;
      if (sp_dec_valid) begin
        if (dec_expect.size() == 0) begin
          fail("decoded word with no codeword expected");
        end else begin
          head = dec_expect[0];
          if (!word0_seen) begin
            word0_seen = 1'b1;
            first_word_edge.push_back(int'(cycle));
            if (stat_prev != stat_now) begin
              fail("codeword status not stable in the cycle before its first word");
            end
            if (bin_expect.size() > 1 || (bin_expect.size() == 1 && bin_next == 0)) begin
              fail("bin report of the previous codeword missing at the next codeword");
            end
            if (measuring && codewords_out == 0) begin
              latency = int'(cycle) - head.final_beat;
            end
            if (measuring && codewords_out == 2) begin
              codeword_period = int'(cycle) - first_word_edge[1];
            end
          end
          if (sp_dec_data != decoded_of(head.record, dec_word)) begin
            fail($sformatf("page %0d word %0d: %016h, expected %016h", head.serial, dec_word,
                           sp_dec_data, decoded_of(head.record, dec_word)));
          end
          if (sp_dec_last != (dec_word == WORDS - 1)) begin
            fail($sformatf("sp_dec_last %b on word %0d", sp_dec_last, dec_word));
          end
          if (stat_now != stat_of(head.record) && !stat_reported) begin
            stat_reported = 1'b1;
            fail($sformatf("page %0d status iterations %0d ok %b limit %b, expected %0d %b %b",
                           head.serial, sp_stat_iterations, sp_stat_ok, sp_stat_limit,
                           iterations_of(head.record), ok_of(head.record), limit_of(head.record)));
          end
          if (sp_dec_ready) begin
            dec_word++;
            if (dec_word == WORDS) begin
              dec_word = 0;
              word0_seen = 1'b0;
              stat_reported = 1'b0;
              codewords_out++;
              stat_hold_check = 1'b1;
              stat_hold = stat_now;
              head.last_word = int'(cycle);
              bin_expect.push_back(head);
              void'(dec_expect.pop_front());
              iter_cycles_seen = int'(sp_stat_iter_cycles);
            end
          end else begin
            dec_stall = 1'b1;
            dec_held = sp_dec_data;
          end
        end
      end
      stat_prev = stat_now;

      // BIN STATISTICS
      if (sp_bin_valid) begin
        if (bin_expect.size() == 0) begin
          fail("bin report with no codeword sent");
        end else begin
          head = bin_expect[0];
          if (bin_next == 0 && int'(cycle) < head.last_word + 8) begin
            fail("bin report less than 8 cycles after the last decoded word");
          end
          if (int'(sp_bin_index) != bin_next
              || sp_bin_total != bin_total_of(head.record, bin_next)
              || sp_bin_errors != bin_errors_of(head.record, bin_next)
              || sp_bin_ok != ok_of(head.record)) begin
            fail($sformatf("page %0d bin %0d: total %0d errors %0d ok %b, expected bin %0d %0d %0d %b",
                           head.serial, sp_bin_index, sp_bin_total, sp_bin_errors, sp_bin_ok,
                           bin_next, bin_total_of(head.record, bin_next),
                           bin_errors_of(head.record, bin_next), ok_of(head.record)));
          end
          bin_next++;
          if (bin_next == 8) begin
            bin_next = 0;
            bins_checked++;
            void'(bin_expect.pop_front());
          end
        end
      end else if (bin_next != 0) begin
        fail("bin report not in eight consecutive cycles");
        bin_next = 0;
        void'(bin_expect.pop_front());
      end

      // STATUS
      if (sp_stat_turnaround > 4'd8) begin
        fail($sformatf("layer turnaround %0d cycles, more than 8", sp_stat_turnaround));
      end
      if (int'(sp_stat_turnaround) > turnaround_seen) begin
        turnaround_seen = int'(sp_stat_turnaround);
      end
    end
    rst_prev = alive;
  end

  // PAGE SEQUENCER

  // A read count of 0 counts as 1, and the 1-read pages of some runs are set up that way
  task automatic apply_settings(int record);
    sp_cfg_reads <= (zero_reads && reads_of(record) == 3'd1) ? 3'd0 : reads_of(record);
    sp_cfg_iter_max <= iter_max_of(record);
    sp_cfg_early_term <= early_term_of(record);
    sp_cfg_force <= force_of(record);
    sp_cfg_offset <= offset_of(record);
    sp_cfg_table <= table_of(record);
  endtask

  function automatic page_t page_of(int record);
    seq_serial++;
    return '{record: 16'(record), serial: 16'(seq_serial), reads: reads_of(record),
             base: base_of(record), step: step_of(record)};
  endfunction

  task automatic send_offset(int read);
    sp_ofs_valid <= 1'b1;
    sp_ofs_read <= 3'(read);
    sp_ofs_offset <= read_offset(seq_page.base, seq_page.step, read);
    seq_next_read = read + 1;
    seq_state = SEQ_WAIT_WEIGHT;
  endtask

  always @(posedge clk) begin
    sp_ofs_valid <= 1'b0;
    phy_arm <= 1'b0;
    if (disturb_at == int'(cycle)) begin
      disturb_request = 64;
    end
    if (!rst_n) begin
      seq_state = SEQ_IDLE;
      if (arm_record >= 0 && !arm_pushed) begin
        arm_pushed = 1'b1;
        seq_page = page_of(arm_record);
        apply_settings(arm_record);
        plan[0].push_back(seq_page);
        phy_arm <= 1'b1;
      end
    end else if (arm_request) begin
      arm_request = 1'b0;
      phy_arm <= 1'b1;
    end else if (arm_record >= 0 && !sp_cfg_park && !sp_stat_parked) begin
      // The spine starts no page on a parked channel, so an armed page's command waits until
      // the unpark has taken effect while its first beat is already offered
      arm_record = -1;
      arm_pushed = 1'b0;
      reads_disturbed = 1'b0;
      send_offset(0);
    end else begin
      if (disturb_request > 0) begin
        // Scrambled settings while a load runs; the copy taken at load start must not see them
        disturb_left = disturb_request;
        disturb_request = 0;
        disturbances++;
        sp_cfg_table <= ~sp_cfg_table;
        sp_cfg_iter_max <= 4'd1;
        sp_cfg_force <= 1'b1;
        sp_cfg_early_term <= 1'b0;
        sp_cfg_offset <= ~sp_cfg_offset;
      end else if (disturb_left > 0) begin
        disturb_left--;
        if (disturb_left == 0) begin
          apply_settings(int'(seq_page.record));
        end
      end

      case (seq_state)
        SEQ_IDLE: begin
          if (seq_enable && pages_todo.size() > 0 && !sp_cfg_park && sp_stat_page_ready) begin
            seq_page = page_of(pages_todo.pop_front());
            apply_settings(int'(seq_page.record));
            plan[0].push_back(seq_page);
            reads_disturbed = 1'b0;
            send_offset(0);
          end
        end
        SEQ_WAIT_WEIGHT: begin
          if (disturb_reads && !reads_disturbed && phy_busy) begin
            reads_disturbed = 1'b1;
            sp_cfg_reads <= (seq_page.reads == 3'd7) ? 3'd1 : 3'd7;
          end
          if (sp_sw_valid && int'(sp_sw_read) == seq_next_read - 1) begin
            if (seq_next_read == int'(seq_page.reads)) begin
              seq_state = SEQ_IDLE;
            end else begin
              send_offset(seq_next_read);
            end
          end
        end
        default: seq_state = SEQ_IDLE;
      endcase
    end
  end

  // DECODED WORD READY
  typedef enum logic [2:0] {
    READY_ALWAYS,
    READY_RANDOM,
    READY_LONG,
    READY_TABLE
  } ready_mode_t;

  localparam int LONG_LOW = 300;         // cycles of one long sp_dec_ready low
  localparam int LONG_SPACING = 20;      // words accepted between long lows

  ready_mode_t ready_mode;
  logic hold_for_next;
  int   ready_low_left;
  int   words_since_low;
  int   table_step;

  function automatic logic next_page_missing();
    if (dec_expect.size() == 0) begin
      return 1'b0;
    end
    return final_serial == dec_expect[0].serial && (pages_todo.size() > 0 || seq_serial > final_serial);
  endfunction

  always @(posedge clk) begin
    logic want;
    want = 1'b1;
    if (sp_dec_valid && sp_dec_ready) begin
      words_since_low++;
    end
    if (hold_for_next && next_page_missing()) begin
      want = 1'b0;
      table_step = 0;
    end else begin
      case (ready_mode)
        READY_RANDOM: begin
          want = $urandom_range(3) != 0;
        end
        READY_LONG: begin
          if (ready_low_left > 0) begin
            ready_low_left--;
            want = 1'b0;
          end else if (words_since_low >= LONG_SPACING) begin
            words_since_low = 0;
            ready_low_left = LONG_LOW;
            want = 1'b0;
          end
        end
        READY_TABLE: begin
          // Let the load start, run 16 words of it, then scramble the settings in mid-load
          if (sp_dec_valid && table_step == 0 && table_trigger) begin
            table_trigger = 1'b0;
            table_step = 1;
            ready_low_left = 40;
            words_since_low = 0;
          end
          if (table_step == 1) begin
            want = 1'b0;
            if (ready_low_left > 0) begin
              ready_low_left--;
            end else begin
              table_step = 2;
            end
          end else if (table_step == 2) begin
            if (words_since_low >= 16) begin
              table_step = 3;
              ready_low_left = 220;
              disturb_request = 200;
              want = 1'b0;
            end
          end else if (table_step == 3) begin
            want = 1'b0;
            if (ready_low_left > 0) begin
              ready_low_left--;
            end else begin
              table_step = 4;
            end
          end else if (table_step == 4 && !sp_dec_valid) begin
            table_step = 0;
          end
        end
        default: want = 1'b1;
      endcase
    end
    sp_dec_ready <= want;
  end

  // STIMULUS
  // rst_n moves just after an edge. Verilator makes a nonblocking assignment in this task
  // blocking, and at the edge itself the change would race the flops that take the pin, the
  // output's port registers on their gated clock among them.
  task automatic reset_for(int cycles, int record);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    phy_flush = 1'b1;
    arm_record = record;
    plan[0].delete();
    pages_todo.delete();
    @(posedge clk);
    phy_flush <= 1'b0;
    repeat (cycles - 1) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // A park request held through the reset has closed ready by the first cycle after it
    park_edge = sp_cfg_park ? int'(cycle) : -1;
  endtask

  task automatic run_pages(int first, int count);
    for (int k = 0; k < count; k++) begin
      pages_todo.push_back((first + k) % records);
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pages not decoded and sent within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Cycles for a run of pages, as if ingest, load and decode never overlapped
  function automatic int pages_bound(int pages, int iterations);
    return pages * (rrg_pkg::READS_MAX * BEATS + WORDS + (iterations + 1) * ITERATION);
  endfunction

  task automatic wait_until_beat(int read, int beat);
    while (!(ch_in_valid && ch_in_ready && phy_read == read && phy_beat == beat)) begin
      @(posedge clk);
    end
  endtask

  task automatic set_park(logic value);
    @(posedge clk);
    sp_cfg_park <= value;
    if (value) begin
      park_edge = int'(cycle) + 1;
    end else begin
      park_edge = -1;
      unpark_edge = int'(cycle) + 1;
    end
  endtask

  task automatic wait_parked(logic value, int limit);
    int waited;
    waited = 0;
    while (sp_stat_parked != value) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("sp_stat_parked not %b within %0d cycles", value, limit));
        return;
      end
    end
  endtask

  task automatic wait_first_word(int words);
    while (!(sp_dec_valid && sp_dec_ready && dec_word == words)) begin
      @(posedge clk);
    end
  endtask

  // RUNS
  task automatic run_virus();
    int tail;
    int expected;
    load_vectors("virus");
    measuring = 1'b1;
    run_pages(0, 3);
    wait_drained(pages_bound(3, 10));
    $display("FIGURE lanes %0d", rrg_pkg::LANES);
    $display("FIGURE iteration_cycles %0d", iter_cycles_seen);
    $display("FIGURE turnaround_cycles %0d", turnaround_seen);
    $display("FIGURE codeword_cycles %0d", codeword_period);

    // Load, iterations and the last layer's write-back (127 cycles at 32 lanes); 0 to 32 cycles
    // more for ingest and output
    tail = rrg_pkg::LAYER_PERIOD - 9;
    expected = int'(iterations_of(0)) * iter_cycles_seen + WORDS + tail;
    $display("first codeword latency %0d cycles, expected %0d to %0d", latency, expected, expected + 32);
    if (!force_of(0) || iterations_of(0) != 4'd10) begin
      fail("virus record 0 is not a forced ten-iteration codeword");
    end
    if (iter_cycles_seen != ITERATION) begin
      fail($sformatf("iteration cycles %0d, expected %0d", iter_cycles_seen, ITERATION));
    end
    if (iter_cycles_seen == 0 || latency < expected || latency > expected + 32) begin
      fail($sformatf("decode latency %0d not consistent with %0d iteration cycles", latency,
                     iter_cycles_seen));
    end
    if (codeword_period < expected - 16 || codeword_period > expected + 32) begin
      fail($sformatf("codeword period %0d cycles, expected %0d", codeword_period, expected));
    end
  endtask

  task automatic run_reset();
    load_vectors("basic");
    ready_mode = READY_RANDOM;

    // Reset of one cycle mid-stream, with a beat waiting
    run_pages(0, 1);
    wait_until_beat(2, 100);
    reset_for(1, 1);

    // Reset mid-decode of the armed page
    while (dec_expect.size() == 0) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    if (dec_expect.size() == 0 || sp_dec_valid) begin
      fail("reset run did not reach the middle of a decode");
    end
    reset_for(3, 2);
    wait_drained(pages_bound(1, 10));

    // Reset of one cycle in the middle of the output
    run_pages(0, 1);
    wait_first_word(40);
    reset_for(1, 1);
    wait_drained(pages_bound(1, 10));

    // Reset with the channel parked and a page armed, whose first beat waits for the unpark
    set_park(1'b1);
    wait_parked(1'b1, 200);
    repeat (50) @(posedge clk);
    park_from_reset_offers = 0;
    reset_for(2, 2);
    repeat (2) @(posedge clk);
    for (int k = 0; k < 20; k++) begin
      @(posedge clk);
      if (sp_stat_turnaround != '0 || sp_stat_iter_cycles != '0) begin
        fail("status registers not reset while parked");
        break;
      end
    end
    wait_parked(1'b1, 200);
    if (park_from_reset_offers == 0) begin
      fail("no beat offered while parked through reset");
    end
    set_park(1'b0);
    wait_parked(1'b0, 10);
    run_pages(3, 1);
    wait_drained(pages_bound(2, 10));
  endtask

  task automatic run_park();
    load_vectors("basic");
    gap_percent = 10;
    ready_mode = READY_RANDOM;

    // Park in the middle of a page: the page finishes, decodes and leaves
    run_pages(0, 2);
    wait_until_beat(3, 50);
    set_park(1'b1);
    wait_parked(1'b1, pages_bound(2, 10));
    repeat (300) @(posedge clk);
    if (seq_serial != 1) begin
      fail("a page started while parked");
    end
    set_park(1'b0);
    wait_parked(1'b0, 10);

    // Park and unpark within a page
    wait_until_beat(1, 10);
    set_park(1'b1);
    repeat (100) @(posedge clk);
    set_park(1'b0);

    // Park in the middle of the output
    wait_first_word(40);
    set_park(1'b1);
    wait_parked(1'b1, 3000);
    set_park(1'b0);
    wait_parked(1'b0, 10);
    wait_drained(pages_bound(1, 10));

    // Park between pages
    set_park(1'b1);
    wait_parked(1'b1, 200);
    set_park(1'b0);
    wait_parked(1'b0, 10);
    run_pages(2, 2);
    wait_drained(pages_bound(2, 10));
  endtask

  task automatic run_mbist();
    int waited;
    load_vectors("basic");

    // BIST runs only with test_mode low
    @(posedge clk);
    test_mode <= 1'b1;
    mbist_en <= 1'b1;
    repeat (3000) begin
      @(posedge clk);
      if (mbist_done) begin
        fail("mbist_done high with test_mode high");
        break;
      end
    end
    mbist_en <= 1'b0;
    test_mode <= 1'b0;
    repeat (4) @(posedge clk);
    reset_for(4, -1);

    @(posedge clk);
    mbist_en <= 1'b1;

    // Traffic on the channel is ignored during the test
    plan[0].push_back(page_of(0));
    arm_request = 1'b1;
    waited = 0;
    while (!mbist_done) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail("mbist_done not high within 3,000 cycles");
        break;
      end
    end
    $display("memory BIST done after %0d cycles", waited);

    // Ten accesses to each of 256 words, one a cycle
    if (waited < 10 * 256) begin
      fail($sformatf("mbist_done after %0d cycles, fewer than March C- needs", waited));
    end
    repeat (100) begin
      @(posedge clk);
      if (!mbist_done) begin
        fail("mbist_done fell while mbist_en was high");
        break;
      end
    end
    mbist_en <= 1'b0;
    phy_flush <= 1'b1;
    plan[0].delete();
    @(posedge clk);
    phy_flush <= 1'b0;
    repeat (10) @(posedge clk);
    reset_for(4, -1);
    run_pages(0, 1);
    wait_drained(pages_bound(1, 10));
  endtask

  initial begin
    rst_n = 1'b0;
    phy_flush = 1'b1;
    phy_arm = 1'b0;
    gap_percent = 0;
    sp_cfg_reads = 3'd7;
    sp_cfg_iter_max = 4'd10;
    sp_cfg_early_term = 1'b1;
    sp_cfg_force = 1'b0;
    sp_cfg_offset = 2'd1;
    sp_cfg_table = '0;
    sp_cfg_park = 1'b0;
    sp_ofs_valid = 1'b0;
    sp_ofs_read = '0;
    sp_ofs_offset = '0;
    sp_dec_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    reset_acted = 1'b0;
    rst_prev = 1'b1;
    seq_state = SEQ_IDLE;
    seq_serial = 0;
    seq_enable = 1'b1;
    zero_reads = 1'b0;
    disturb_reads = 1'b0;
    disturb_request = 0;
    disturb_left = 0;
    disturb_at = -1;
    table_trigger = 1'b0;
    disturbances = 0;
    ready_mode = READY_ALWAYS;
    hold_for_next = 1'b0;
    ready_low_left = 0;
    words_since_low = 0;
    table_step = 0;
    arm_record = -1;
    arm_pushed = 1'b0;
    arm_request = 1'b0;
    arm_seen = 1'b0;
    word0_seen = 1'b0;
    stat_reported = 1'b0;
    beat_due = -1;
    park_edge = -1;
    unpark_edge = -100;
    park_from_reset = 1'b0;
    park_from_reset_offers = 0;
    page_closed_edge = -100;
    final_serial = 0;
    codewords_out = 0;
    weights_checked = 0;
    bins_checked = 0;
    turnaround_seen = 0;
    iter_cycles_seen = 0;
    measuring = 1'b0;
    mbist_low_edges = 0;
    failures = 0;
    cycle = 0;
    start_gate[0] = 1 << 30;
    final_gate[0] = 1 << 30;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    watchdog = pages_bound(6, 10);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    phy_flush <= 1'b0;

    case (test)
      "virus": run_virus();
      "basic": begin
        load_vectors("basic");
        gap_percent = 5;
        hold_for_next = 1'b1;
        ready_mode = READY_RANDOM;
        run_pages(0, 4);
        wait_drained(pages_bound(4, 10));
      end
      "early": begin
        // Then an iteration limit of 0 and a falling offset sweep
        load_vectors("early");
        append_vectors("corners");
        ready_mode = READY_RANDOM;
        run_pages(0, records);
        wait_drained(pages_bound(records, 10));
      end
      "shifts": begin
        load_vectors("shifts");
        ready_mode = READY_RANDOM;
        run_pages(0, 2);
        wait_drained(pages_bound(2, 10));
      end
      "fewreads": begin
        load_vectors("fewreads");
        gap_percent = 25;
        disturb_reads = 1'b1;
        zero_reads = 1'b1;
        ready_mode = READY_RANDOM;
        run_pages(0, 4);
        wait_drained(pages_bound(4, 10));
      end
      "reset": run_reset();
      "park": run_park();
      "backpressure": begin
        load_vectors("virus");
        ready_mode = READY_LONG;
        run_pages(0, 3);
        wait_drained(pages_bound(3, 10) + 3 * (WORDS / LONG_SPACING + 1) * LONG_LOW);
      end
      "tblwrite": begin
        // Table changes between codewords, then forced decodes whose next page is in before the output
        load_vectors("tblwrite");
        append_vectors("virus");
        ready_mode = READY_TABLE;
        pages_todo = '{0, 1, 0, 2, 3, 4};
        wait_drained(pages_bound(6, 10));
        $display("settings scrambled during %0d loads", disturbances);
        if (disturbances < 4) begin
          fail("fewer than four loads saw scrambled settings");
        end
      end
      "mbist": run_mbist();
      default: fail({"unknown test ", test});
    endcase

    repeat (20) @(posedge clk);
    // Steps 3 to 4 and 7 to 0 share only pair 1, so every iteration turns around in 8 once
    if (reset_acted && codewords_out > 0 && turnaround_seen != 8) begin
      fail($sformatf("worst sp_stat_turnaround %0d cycles after a decode, expected 8", turnaround_seen));
    end
    $display("%0d codewords, %0d weight reports and %0d bin reports checked", codewords_out,
             weights_checked, bins_checked);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
    $finish;
  end

endmodule
