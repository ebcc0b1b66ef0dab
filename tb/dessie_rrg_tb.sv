// Self-checking testbench of dessie_rrg, playing the eight PHYs, the register master and the stream sink.
`define RRG_TB_CHANNEL(N) \
    .ch``N``_in_valid   (ch_in_valid[N]), \
    .ch``N``_in_data    (ch_in_data[N]), \
    .ch``N``_in_last    (ch_in_last[N]), \
    .ch``N``_in_ready   (ch_in_ready[N]), \
    .ch``N``_ofs_valid  (ch_ofs_valid[N]), \
    .ch``N``_ofs_read   (ch_ofs_read[N]), \
    .ch``N``_ofs_offset (ch_ofs_offset[N]),

module dessie_rrg_tb;
  import rrg_tb_pkg::*;

  // CLOCKS
  localparam real CFG_HALF_NS = 5.01;   // 10.02 ns, so that the two clocks drift through every phase
  localparam real CFG_START_NS = 3.3;

  real  period_ns;
  logic clk;
  logic cfg_clk;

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

  initial begin
    cfg_clk = 1'b0;
    #(CFG_START_NS);
    forever begin
      #(CFG_HALF_NS);
      cfg_clk = ~cfg_clk;
    end
  end

  // DESIGN
  logic         rst_n;
  logic         cfg_rst_n;
  logic         ch_in_valid [CHANNELS];
  logic [15:0]  ch_in_data [CHANNELS];
  logic         ch_in_last [CHANNELS];
  logic         ch_in_ready [CHANNELS];
  logic         ch_ofs_valid [CHANNELS];
  logic [2:0]   ch_ofs_read [CHANNELS];
  logic [7:0]   ch_ofs_offset [CHANNELS];
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tid;
  logic [7:0]   m_axis_tuser;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_en;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  dessie_rrg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    `RRG_TB_CHANNEL(0)
    `RRG_TB_CHANNEL(1)
    `RRG_TB_CHANNEL(2)
    `RRG_TB_CHANNEL(3)
    `RRG_TB_CHANNEL(4)
    `RRG_TB_CHANNEL(5)
    `RRG_TB_CHANNEL(6)
    `RRG_TB_CHANNEL(7)
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // PHYS
  int    gap_percent;
  page_t phy_page [CHANNELS];
  int    phy_read [CHANNELS];
  int    phy_beat [CHANNELS];
  logic  phy_busy [CHANNELS];

  for (genvar n = 0; n < CHANNELS; n++) begin : g_phy
    rrg_tb_phy #(.CHANNEL(n)) u_phy (
      .clk         (clk),
      .alive       (rst_n),
      .flush       (1'b0),
      .arm         (1'b0),
      .gap_percent (gap_percent),
      .in_valid    (ch_in_valid[n]),
      .in_data     (ch_in_data[n]),
      .in_last     (ch_in_last[n]),
      .in_ready    (ch_in_ready[n]),
      .ofs_valid   (ch_ofs_valid[n]),
      .ofs_read    (ch_ofs_read[n]),
      .ofs_offset  (ch_ofs_offset[n]),
      .page        (phy_page[n]),
      .read        (phy_read[n]),
      .beat        (phy_beat[n]),
      .page_busy   (phy_busy[n])
    );
  end

  // REGISTER MAP
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] DEC = 12'h003;

  function automatic logic [11:0] ch_cfg(int n);
    return 12'h100 + 12'(32 * n);
  endfunction

  function automatic logic [11:0] ch_ofs(int n);
    return 12'h101 + 12'(32 * n);
  endfunction

  function automatic logic [11:0] ch_fit(int n);
    return 12'h102 + 12'(32 * n);
  endfunction

  function automatic logic [11:0] ch_stat(int n);
    return 12'h103 + 12'(32 * n);
  endfunction

  function automatic logic [11:0] ch_tbl(int n, int t, int half);
    return 12'h108 + 12'(32 * n + 2 * t + half);
  endfunction

  function automatic logic [11:0] ch_sw(int n, int i);
    return 12'h110 + 12'(32 * n + i);
  endfunction

  function automatic logic [11:0] ch_bin(int n, int k);
    return 12'h118 + 12'(32 * n + k);
  endfunction

  function automatic logic [31:0] dec_value(int record);
    return {24'd0, offset_of(record), force_of(record), early_term_of(record), iter_max_of(record)};
  endfunction

  // A channel may hold a record's table in another slot, so that refreshes reach slots other than 0
  function automatic logic [1:0] slot_of(int n, int record);
    return 2'(int'(select_of(record)) + n * table_turn);
  endfunction

  // A read count of 0 counts as 1, and the 1-read pages of some runs are set up that way
  logic zero_reads;

  function automatic logic [31:0] cfg_value(int n, int record, logic [2:0] reads);
    return {26'd0, refresh_of(record), slot_of(n, record), (zero_reads && reads == 3'd1) ? 3'd0 : reads};
  endfunction

  function automatic logic [31:0] ofs_value(int record);
    return {16'd0, step_of(record), base_of(record)};
  endfunction

  localparam logic [31:0] DEC_RESET = 32'h0000_005a;
  localparam logic [31:0] CFG_RESET = 32'h0000_0007;
  localparam logic [31:0] OFS_RESET = 32'h0000_0800;
  localparam logic [39:0] TABLE_RESET = {5'h17, 5'h15, 5'h13, 5'h11, 5'h01, 5'h03, 5'h05, 5'h07};

  // RUN STATE
  typedef struct packed {
    int   record;
    int   serial;
    int   final_beat;
    logic known;      // the model holds the decode of this page
  } codeword_t;

  string      test;
  int         watchdog;
  int         epoch;
  codeword_t  axi_expect [CHANNELS][$];
  page_t      planned [CHANNELS][$];
  int         pages_started [CHANNELS];
  int         commands_done [CHANNELS];
  int         finals_done [CHANNELS];
  int         final_edge [CHANNELS];
  int         cw_sent [CHANNELS];
  int         last_tlast [CHANNELS];
  int         page_serial [CHANNELS];
  logic [39:0] tables [CHANNELS][4];
  int         table_turn;
  int         short_page [CHANNELS];
  logic [2:0] short_reads [CHANNELS];
  int         refresh_open [CHANNELS];
  logic [CHANNELS-1:0] checked;
  logic [31:0] ctrl_shadow;
  int         last_grant;
  int         axi_channel;
  int         axi_beat;
  int         offer_edge;
  logic       axi_stall;
  logic [142:0] axi_held;
  int         codewords_out;
  logic       reset_acted;
  int         rst_low_edges;
  int         latency;
  int         latency_record;
  int         iteration_bound;

  // Cycles in which a codeword must have finished decoding, generous on purpose
  function automatic int ready_by(int n, codeword_t head);
    int start;
    int iterations;
    start = head.final_beat + 16;
    if (last_tlast[n] > start) begin
      start = last_tlast[n];
    end
    iterations = head.known ? int'(iterations_of(head.record)) : 15;
    return start + 128 + (iterations + 1) * iteration_bound * 5 / 4 + 256;
  endfunction

  // DESIGN ASSERTIONS
  // The power-up state is arbitrary, so the design's assertions stay off until rst_n has been
  // sampled low on four edges. By then it has passed the synchronizer, the channel reset
  // register and the partition's functional reset register, and reset the units behind them.
  localparam int ASSERT_RESET_EDGES = 4;

  int core_reset_edges;

  initial begin
    $assertoff;
    core_reset_edges = 0;
  end

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges == ASSERT_RESET_EDGES) begin
      $asserton;
    end
  end

  // MONITOR
  always @(negedge clk) begin
    cycle++;
    if (watchdog > 0 && cycle > longint'(watchdog)) begin
      fail($sformatf("watchdog at %0d cycles in run %s", watchdog, test));
      finish_run();
      $finish;
    end
  end

  always @(posedge clk) begin
    logic [63:0] low_word;
    logic [63:0] high_word;
    logic [7:0] user;
    codeword_t head;
    int skipped;

    if (!rst_n) begin
      reset_acted = 1'b1;
      rst_low_edges++;
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high in reset");
      end
      for (int n = 0; n < CHANNELS; n++) begin
        if (ch_in_ready[n]) begin
          fail($sformatf("ch%0d_in_ready high in reset", n));
        end
        if (ch_ofs_valid[n] && rst_low_edges > 4) begin
          fail($sformatf("ch%0d_ofs_valid high in reset", n));
        end
      end
    end else if (reset_acted) begin
      rst_low_edges = 0;

      // CHANNEL STREAMS
      for (int n = 0; n < CHANNELS; n++) begin
        if (ch_ofs_valid[n]) begin
          if (ch_ofs_read[n] == 3'd0) begin
            pages_started[n]++;
          end
          if (pages_started[n] > 0 && pages_started[n] <= planned[n].size()
              && int'(ch_ofs_read[n]) == int'(planned[n][pages_started[n] - 1].reads) - 1) begin
            commands_done[n] = pages_started[n];
          end
        end
        if (ch_in_valid[n] && ch_in_ready[n] && phy_beat[n] == BEATS - 1
            && phy_read[n] == int'(phy_page[n].reads) - 1) begin
          axi_expect[n].push_back('{record: int'(phy_page[n].record),
                                    serial: int'(phy_page[n].serial), final_beat: int'(cycle),
                                    known: phy_page[n].reads == reads_of(int'(phy_page[n].record))});
          finals_done[n]++;
          final_edge[n] = int'(cycle);
        end
      end

      // STREAM OUTPUT
      if (axi_stall) begin
        if (!m_axis_tvalid
            || {m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tuser} != axi_held) begin
          fail("stream beat dropped or changed while m_axis_tready was low");
        end
      end
      if (m_axis_tvalid && axi_channel < 0 && offer_edge < 0) begin
        offer_edge = int'(cycle);
      end
      axi_stall = m_axis_tvalid && !m_axis_tready;
      axi_held = {m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tuser};
      if (m_axis_tvalid && m_axis_tready) begin
        if (axi_channel < 0) begin
          axi_channel = int'(m_axis_tid);
          axi_beat = 0;
          if (axi_expect[axi_channel].size() == 0) begin
            fail($sformatf("codeword from channel %0d with none expected", axi_channel));
          end else if (latency < 0) begin
            latency = offer_edge - axi_expect[axi_channel][0].final_beat;
            latency_record = axi_expect[axi_channel][0].record;
          end

          // Round robin: no channel between the last grant and this one may have waited
          skipped = (last_grant + 1) % CHANNELS;
          while (skipped != axi_channel) begin
            if (axi_expect[skipped].size() > 0
                && ready_by(skipped, axi_expect[skipped][0]) < offer_edge) begin
              fail($sformatf("channel %0d granted after %0d, passing channel %0d that was ready",
                             axi_channel, last_grant, skipped));
            end
            skipped = (skipped + 1) % CHANNELS;
          end
          last_grant = axi_channel;
          offer_edge = -1;
        end
        if (int'(m_axis_tid) != axi_channel) begin
          fail($sformatf("beat of channel %0d inside a codeword of channel %0d", m_axis_tid, axi_channel));
        end else if (axi_expect[axi_channel].size() > 0) begin
          head = axi_expect[axi_channel][0];
          low_word = decoded_of(head.record, 2 * axi_beat);
          high_word = decoded_of(head.record, 2 * axi_beat + 1);
          user = {2'(cw_sent[axi_channel]), limit_of(head.record), ok_of(head.record),
                  iterations_of(head.record)};
          if (!head.known) begin
            user[5:0] = m_axis_tuser[5:0];
          end
          if (head.known && m_axis_tdata != {high_word, low_word}) begin
            fail($sformatf("ch%0d page %0d beat %0d: data %032h, expected %032h", axi_channel,
                           head.serial, axi_beat, m_axis_tdata, {high_word, low_word}));
          end
          if (m_axis_tuser != user) begin
            fail($sformatf("ch%0d page %0d beat %0d: tuser %02h, expected %02h", axi_channel,
                           head.serial, axi_beat, m_axis_tuser, user));
          end
          if (m_axis_tlast != (axi_beat == 63)) begin
            fail($sformatf("ch%0d tlast %b on beat %0d", axi_channel, m_axis_tlast, axi_beat));
          end
        end
        axi_beat++;
        if (m_axis_tlast || axi_beat == 64) begin
          if (axi_expect[axi_channel].size() > 0) begin
            void'(axi_expect[axi_channel].pop_front());
          end
          cw_sent[axi_channel]++;
          codewords_out++;
          last_tlast[axi_channel] = int'(cycle);
          axi_channel = -1;
        end
      end

      // TEST PORTS
      if (scan_out != '0) begin
        fail("scan_out not 0 with scan_en low");
      end
      if (!mbist_en && (mbist_done || mbist_fail)) begin
        fail("mbist_done or mbist_fail high while mbist_en is low");
      end
      if (mbist_fail) begin
        fail("mbist_fail high");
      end
    end
  end

  // FIRST READY AFTER AN UNPARK
  int   wake_edge [CHANNELS];
  logic wake_watch;

  always @(posedge clk) begin
    if (wake_watch) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (ch_in_ready[n] && wake_edge[n] < 0) begin
          wake_edge[n] = int'(cycle);
        end
      end
    end
  end

  // Ready and valid must fall with the reset pins, not at the next edge
  always @(negedge rst_n) begin
    #0.01;
    if (m_axis_tvalid) begin
      fail("m_axis_tvalid did not fall with rst_n");
    end
    for (int n = 0; n < CHANNELS; n++) begin
      if (ch_in_ready[n]) begin
        fail($sformatf("ch%0d_in_ready did not fall with rst_n", n));
      end
    end
  end

  always @(negedge cfg_rst_n) begin
    #0.01;
    if (reg_ack) begin
      fail("reg_ack did not fall with cfg_rst_n");
    end
  end

  // STREAM READY
  typedef enum logic [1:0] {
    TREADY_ALWAYS,
    TREADY_RANDOM,
    TREADY_FAR_LONG,
    TREADY_HOLD_TAIL
  } tready_mode_t;

  // A codeword of a channel in tail_mask stops after TAIL_HOLD_BEATS beats, with the rest of its
  // words still in the partition, until the cycle in tail_release
  localparam int TAIL_HOLD_BEATS = 56;

  tready_mode_t tready_mode;
  logic tready_hold;
  int   tready_low_left;
  int   long_lows;
  logic [CHANNELS-1:0] tail_mask;
  int   tail_beats;
  int   tail_release;
  int   tail_held;      // cycle in which the last hold began
  int   tail_taken;     // cycle that took the first beat after the last hold
  int   tail_done;      // cycle that took the last beat of a held codeword

  always @(posedge clk) begin
    logic want;
    want = 1'b1;
    if (tready_hold) begin
      want = 1'b0;
    end else if (tready_mode == TREADY_HOLD_TAIL) begin
      if (m_axis_tvalid && m_axis_tready && tail_mask[m_axis_tid]) begin
        if (tail_beats == TAIL_HOLD_BEATS) begin
          tail_taken = int'(cycle);
        end
        if (m_axis_tlast) begin
          tail_release = -1;
          tail_done = int'(cycle);
        end
        tail_beats = m_axis_tlast ? 0 : tail_beats + 1;
        if (tail_beats == TAIL_HOLD_BEATS) begin
          tail_held = int'(cycle);
        end
      end
      want = tail_beats < TAIL_HOLD_BEATS || (tail_release >= 0 && cycle >= longint'(tail_release));
    end else if (tready_mode == TREADY_RANDOM) begin
      want = $urandom_range(3) != 0;
    end else if (tready_mode == TREADY_FAR_LONG) begin
      if (tready_low_left > 0) begin
        tready_low_left--;
        want = 1'b0;
      end else if (m_axis_tvalid && m_axis_tid == 3'd0 && $urandom_range(15) == 0) begin
        tready_low_left = int'($urandom_range(800, 100));
        long_lows++;
        want = 1'b0;
      end
    end
    m_axis_tready <= want;
  end

  // REGISTER PORT
  int   reads_checked;
  int   reg_ticket;
  int   reg_serving;
  logic reg_busy;
  logic reg_first;     // an access that goes ahead of the queue waits or runs
  int   ack_hold;
  logic rst_at_cfg_edge;
  int   cfg_edges_since_core_reset;
  realtime cfg_edge_time;
  realtime request_time;     // cfg_clk edge that raised the last request
  realtime ack_rise_time;
  realtime core_fall_time;
  realtime core_rise_time;
  logic ack_prev;
  logic req_prev;
  logic write_prev;
  logic [31:0] rdata_held;

  always @(posedge cfg_clk) begin
    realtime previous_edge;
    previous_edge = cfg_edge_time;
    cfg_edge_time = $realtime;
    if (!rst_n) begin
      cfg_edges_since_core_reset = 0;
    end else begin
      cfg_edges_since_core_reset++;
    end
    if (!cfg_rst_n && reg_ack) begin
      fail("reg_ack high while cfg_rst_n is low");
    end
    if (cfg_rst_n) begin
      if (reg_ack && !ack_prev) begin
        if (!req_prev) begin
          fail("reg_ack rose with no request");
        end
        // The core reset reaches reg_ack through a synchronizer, so an access may still complete
        // on the first three cfg_clk edges of a core reset
        ack_rise_time = previous_edge;
        if (!rst_at_cfg_edge && previous_edge - core_fall_time > 6.0 * CFG_HALF_NS + 0.5) begin
          fail("reg_ack rose more than three cfg_clk cycles into a core reset");
        end
        rdata_held = reg_rdata;
      end
      if (reg_ack && ack_prev && reg_rdata != rdata_held) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_ack && write_prev && reg_rdata != '0) begin
        fail("reg_rdata not 0 on a write acknowledge");
      end
      if (!reg_ack && ack_prev && req_prev) begin
        fail("reg_ack fell before reg_req");
      end
    end
    ack_prev = reg_ack;
    rst_at_cfg_edge = rst_n;
    req_prev = reg_req;
    write_prev = reg_write;
  end

  // reg_ack moves on a cfg_clk edge, or falls with cfg_rst_n
  always @(reg_ack) begin
    if (reset_acted && cfg_rst_n && $realtime != cfg_edge_time) begin
      fail("reg_ack changed between cfg_clk edges");
    end
  end

  // Cycles counted toward the 10-cycle access limit, leaving out a core reset and its synchronizer
  function automatic logic access_counts();
    return rst_n && cfg_edges_since_core_reset > 4;
  endfunction

  // Tickets, so that a process polling the port cannot starve the others
  task automatic reg_lock();
    int ticket;
    ticket = reg_ticket;
    reg_ticket++;
    while (ticket != reg_serving || reg_first) begin
      @(posedge cfg_clk);
    end
    reg_busy = 1'b1;
  endtask

  task automatic reg_unlock();
    reg_busy = 1'b0;
    reg_serving++;
  endtask

  // Ahead of every queued access, once the one in progress ends
  task automatic reg_lock_first();
    reg_first = 1'b1;
    while (reg_busy) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic reg_unlock_first();
    reg_first = 1'b0;
  endtask

  // One four-phase access; the caller holds the port
  task automatic reg_cycle(input logic write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] rdata, output logic aborted);
    int waited;
    aborted = 1'b0;
    rdata = '0;
    @(posedge cfg_clk);
    request_time = $realtime;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : '0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        aborted = 1'b1;
        reg_req <= 1'b0;
        return;
      end
      if (access_counts()) begin
        waited++;
      end
      if (waited > 10) begin
        fail($sformatf("register %03h not acknowledged within 10 cfg_clk cycles", address));
        finish_run();
        $finish;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    repeat (ack_hold) @(posedge cfg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        return;
      end
      if (waited > 5) begin
        fail("reg_ack not dropped within four cfg_clk cycles of reg_req");
        break;
      end
    end while (reg_ack);
  endtask

  // An access cut by a register-port reset is made again
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    logic aborted;
    reg_lock();
    do begin
      reg_cycle(write, address, data, rdata, aborted);
      while (!cfg_rst_n) begin
        @(posedge cfg_clk);
      end
    end while (aborted);
    reg_unlock();
  endtask

  task automatic reg_write_to(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_from(logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  function automatic string register_name(logic [11:0] address);
    int n;
    int offset;
    if (address < 12'h100) begin
      case (address)
        INFO: return "INFO";
        CTRL: return "CTRL";
        STATUS: return "STATUS";
        DEC: return "DEC";
        default: return "unused";
      endcase
    end
    n = int'(address - 12'h100) / 32;
    offset = int'(address - 12'h100) % 32;
    case (offset)
      0: return $sformatf("ch%0d CH_CFG", n);
      1: return $sformatf("ch%0d CH_OFS", n);
      2: return $sformatf("ch%0d CH_FIT", n);
      3: return $sformatf("ch%0d CH_STAT", n);
      default: begin
        if (offset >= 8 && offset < 16) begin
          return $sformatf("ch%0d CH_TBL %0d %s", n, (offset - 8) / 2, offset % 2 == 1 ? "high" : "low");
        end else if (offset >= 16 && offset < 23) begin
          return $sformatf("ch%0d CH_SW %0d", n, offset - 16);
        end else if (offset >= 24) begin
          return $sformatf("ch%0d CH_BIN %0d", n, offset - 24);
        end
        return "unused";
      end
    endcase
  endfunction

  // Strings are not passed into tasks that wait, because Verilator shares them between callers
  task automatic reg_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    reg_read_from(address, value);
    reads_checked++;
    if (value != expected) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", register_name(address), address,
                     value, expected));
    end
  endtask

  // The shadow is read once the port is held, so that no stale copy overwrites a newer one
  task automatic write_ctrl();
    logic [31:0] unused;
    logic aborted;
    reg_lock();
    do begin
      reg_cycle(1'b1, CTRL, ctrl_shadow, unused, aborted);
      while (!cfg_rst_n) begin
        @(posedge cfg_clk);
      end
    end while (aborted);
    reg_unlock();
  endtask

  task automatic write_table(int n, int slot, logic [39:0] table_bits);
    reg_write_to(ch_tbl(n, slot, 0), table_half(table_bits, 0));
    reg_write_to(ch_tbl(n, slot, 1), table_half(table_bits, 1));
    tables[n][slot] = table_bits;
  endtask

  // WAITS
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until_cycle(int edge_number);
    while (int'(cycle) < edge_number) begin
      @(posedge clk);
    end
  endtask

  // PAGE CHECKS
  function automatic logic [24:0] fit_from_weights(int record, int reads, logic [7:0] base,
                                                   logic [7:0] step);
    int m;
    int center;
    int earlier;
    int least;
    int later;
    int curvature;
    int q;
    m = 0;
    for (int i = 1; i < reads; i++) begin
      if (weight_of(record, i) < weight_of(record, m)) begin
        m = i;
      end
    end
    center = 4 * int'($signed(read_offset(base, step, m)));
    if (reads < 3 || m == 0 || m == reads - 1) begin
      return {1'b1, 12'd0, 12'(center)};
    end

    earlier = int'(weight_of(record, m - 1));
    least = int'(weight_of(record, m));
    later = int'(weight_of(record, m + 1));
    curvature = earlier - 2 * least + later;
    q = 0;
    if (curvature != 0) begin
      q = 2 * int'($signed(step)) * (earlier - later) / curvature;
    end
    return {1'b0, 12'(curvature), 12'(center + q)};
  endfunction

  // The fit formula above must agree with the model on every loaded record
  function automatic void check_fit_formula();
    logic [24:0] fit;
    for (int r = 0; r < records; r++) begin
      fit = fit_from_weights(r, int'(reads_of(r)), base_of(r), step_of(r));
      if (fit != fit_of(r)) begin
        fail($sformatf("record %0d: fit %07h from its weights, model %07h", r, fit, fit_of(r)));
      end
    end
  endfunction

  task automatic check_page(int n, int record, int reads, int final_beat);
    logic [31:0] value;
    wait_until_cycle(final_beat + 16 + 200);
    for (int i = 0; i < reads; i++) begin
      reg_read_from(ch_sw(n, i), value);
      reads_checked++;
      if (value[10:0] != weight_of(record, i)
          || value[23:16] != read_offset(base_of(record), step_of(record), i)) begin
        fail($sformatf("ch%0d CH_SW %0d reads %08h, expected weight %0d offset %02h", n, i, value,
                       weight_of(record, i), read_offset(base_of(record), step_of(record), i)));
      end
    end
    reg_expect(ch_fit(n), {1'b1, 6'd0, fit_from_weights(record, reads, base_of(record), step_of(record))});
  endtask

  task automatic check_codeword(int n, codeword_t done, int count);
    logic [31:0] value;
    logic matched;
    logic [39:0] expected_table;
    int select;

    // Status of this codeword, or of the next one if it has already left the partition
    reg_read_from(ch_stat(n), value);
    reads_checked++;
    matched = value[5:0] == {limit_of(done.record), ok_of(done.record), iterations_of(done.record)}
              && int'(value[31:24]) == (count + 1) % 256;
    if (!matched && axi_expect[n].size() > 0) begin
      matched = (!axi_expect[n][0].known
                 || value[5:0] == {limit_of(axi_expect[n][0].record), ok_of(axi_expect[n][0].record),
                                   iterations_of(axi_expect[n][0].record)})
                && int'(value[31:24]) == (count + 2) % 256;
    end
    if (!matched) begin
      fail($sformatf("ch%0d CH_STAT %08h after codeword %0d", n, value, count));
    end
    if (value[9:6] > 4'd8) begin
      fail($sformatf("ch%0d turnaround %0d cycles, more than 8", n, value[9:6]));
    end

    // Bin report; a failed codeword may leave the previous report in place
    matched = 1'b0;
    for (int attempt = 0; attempt < (ok_of(done.record) ? 6 : 1) && !matched; attempt++) begin
      matched = 1'b1;
      for (int k = 0; k < 8; k++) begin
        reg_read_from(ch_bin(n, k), value);
        reads_checked++;
        if (value != {6'd0, bin_errors_of(done.record, k), 6'd0, bin_total_of(done.record, k)}) begin
          matched = 1'b0;
          break;
        end
      end
      if (!matched) begin
        wait_clk(200);
      end
    end
    if (!matched && ok_of(done.record)) begin
      fail($sformatf("ch%0d CH_BIN does not hold the report of codeword %0d", n, count));
    end

    // Table after the refresh of this report
    if (refresh_of(done.record)) begin
      select = int'(slot_of(n, done.record));
      expected_table = refreshed_of(done.record);
      reg_expect(ch_tbl(n, select, 0), table_half(expected_table, 0));
      reg_expect(ch_tbl(n, select, 1), table_half(expected_table, 1));
      tables[n][select] = expected_table;
    end
  endtask

  // CHANNEL MANAGER
  typedef enum logic [1:0] {
    DISTURB_NONE,
    DISTURB_TABLE
  } disturb_t;

  disturb_t disturb;
  int       disturbances;

  task automatic manage_channel(int n, int list [$], int my_epoch);
    int record;
    int count;
    int sent;
    logic [39:0] scrambled;

    count = list.size();
    sent = cw_sent[n];
    for (int k = 0; k < count; k++) begin
      record = list[k];

      // Page k has started, so its settings were taken; set up page k + 1
      while (pages_started[n] <= k) begin
        @(posedge clk);
        if (epoch != my_epoch) return;
      end
      reg_write_to(ch_cfg(n), cfg_value(n, record, planned[n][k + 1 < count ? k + 1 : k].reads));
      if (k + 1 < count) begin
        reg_write_to(ch_ofs(n), ofs_value(list[k + 1]));
      end else begin
        while (commands_done[n] <= k) begin
          @(posedge clk);
          if (epoch != my_epoch) return;
        end
        ctrl_shadow[n] = 1'b0;
        write_ctrl();
      end

      // The table must be in place, and every earlier refresh landed, before the load
      while (refresh_open[n] > 0) begin
        @(posedge clk);
        if (epoch != my_epoch) return;
      end
      if (tables[n][slot_of(n, record)] != table_of(record)) begin
        write_table(n, int'(slot_of(n, record)), table_of(record));
      end
      final_gate[n] = int'(planned[n][k].serial);
      if (refresh_of(record)) begin
        refresh_open[n]++;
      end

      // Scramble the table in mid-load: when this page is in before the previous codeword
      // has left the decoder, the load starts with that output and stalls with it
      if (disturb == DISTURB_TABLE && k > 0) begin
        while (finals_done[n] <= k) begin
          @(posedge clk);
          if (epoch != my_epoch) return;
        end
        if (cw_sent[n] < sent + k && axi_channel != n && !(m_axis_tvalid && int'(m_axis_tid) == n)) begin
          tready_hold = 1'b1;
          while (!(m_axis_tvalid && int'(m_axis_tid) == n)) begin
            @(posedge clk);
            if (epoch != my_epoch) return;
          end
          wait_clk(100);
          scrambled = ~table_of(record);
          write_table(n, int'(slot_of(n, record)), scrambled);
          write_table(n, 3, scrambled);
          reg_write_to(ch_cfg(n), {26'd0, 1'b0, 2'd3, reads_of(record)});
          disturbances++;
          tready_hold = 1'b0;
        end
      end

      // Weights and fit of the page, before the next page may stream
      if (checked[n]) begin
        while (finals_done[n] <= k) begin
          @(posedge clk);
          if (epoch != my_epoch) return;
        end
        check_page(n, record, int'(planned[n][k].reads), final_edge[n]);
        if (k + 1 < count) begin
          start_gate[n] = int'(planned[n][k + 1].serial);
        end
      end
    end
  endtask

  task automatic check_channel(int n, int list [$], int my_epoch);
    int sent;
    codeword_t done;
    sent = cw_sent[n];
    for (int k = 0; k < list.size(); k++) begin
      while (cw_sent[n] <= sent + k) begin
        @(posedge clk);
        if (epoch != my_epoch) return;
      end
      done = '{record: list[k], serial: 0, final_beat: 0, known: k != short_page[n]};
      if (done.known && (checked[n] || refresh_of(list[k]))) begin
        wait_clk(64);
        check_codeword(n, done, sent + k);
      end
      if (refresh_of(list[k])) begin
        refresh_open[n]--;
      end
    end
  endtask

  // Pages of every listed channel, run to the end
  int lists [CHANNELS][$];
  int forks;
  int forks_done;
  logic side_done;
  logic script_done;

  task automatic plan_pages(int n);
    page_t page;
    foreach (lists[n][k]) begin
      page_serial[n]++;
      page = '{record: 16'(lists[n][k]), serial: 16'(page_serial[n]),
               reads: k == short_page[n] ? short_reads[n] : reads_of(lists[n][k]),
               base: base_of(lists[n][k]), step: step_of(lists[n][k])};
      plan[n].push_back(page);
      planned[n].push_back(page);
    end
  endtask

  task automatic run_session(int limit);
    int my_epoch;
    int waited;
    my_epoch = epoch;

    // First page of each listed channel; the others are left to whatever runs beside the session
    for (int n = 0; n < CHANNELS; n++) begin
      if (lists[n].size() > 0) begin
        pages_started[n] = 0;
        commands_done[n] = 0;
        finals_done[n] = 0;
        planned[n].delete();
        plan_pages(n);
        reg_write_to(ch_cfg(n), cfg_value(n, lists[n][0], planned[n][0].reads));
        reg_write_to(ch_ofs(n), ofs_value(lists[n][0]));
        if (tables[n][slot_of(n, lists[n][0])] != table_of(lists[n][0])) begin
          write_table(n, int'(slot_of(n, lists[n][0])), table_of(lists[n][0]));
        end
        start_gate[n] = checked[n] ? int'(planned[n][0].serial) : (1 << 30);
        final_gate[n] = 0;
        ctrl_shadow[n] = 1'b1;
      end
    end
    write_ctrl();

    forks_done = 0;
    forks = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (lists[n].size() > 0) begin
        automatic int channel = n;
        forks += 2;
        fork
          begin
            manage_channel(channel, lists[channel], my_epoch);
            forks_done++;
          end
          begin
            check_channel(channel, lists[channel], my_epoch);
            forks_done++;
          end
        join_none
      end
    end
    while (forks_done < forks) begin
      @(posedge clk);
    end

    waited = 0;
    while (!session_drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pages not decoded and sent within %0d cycles", limit));
        break;
      end
    end
    for (int n = 0; n < CHANNELS; n++) begin
      lists[n].delete();
      short_page[n] = -1;
    end
  endtask

  function automatic logic session_drained();
    for (int n = 0; n < CHANNELS; n++) begin
      if (axi_expect[n].size() > 0 || phy_busy[n] || refresh_open[n] > 0) begin
        return 1'b0;
      end
    end
    return axi_channel < 0;
  endfunction

  // Records spread over the channels, each channel starting one record further on
  task automatic spread(int first, int count, int pages, logic [CHANNELS-1:0] mask);
    for (int n = 0; n < CHANNELS; n++) begin
      if (mask[n]) begin
        for (int k = 0; k < pages; k++) begin
          lists[n].push_back(first + (n + k) % count);
        end
      end
    end
  endtask

  // Polls STATUS until the channels in the mask are parked; each must have sent all it took
  task automatic wait_parked(logic [CHANNELS-1:0] mask, int polls);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      wait_clk(100);
      reg_read_from(STATUS, status);
      waited++;
    end while ((status[7:0] & mask) != mask && waited < polls);
    if ((status[7:0] & mask) != mask) begin
      fail($sformatf("channels %02h not parked, STATUS %08h", mask, status));
    end
    wait_clk(200);
    for (int n = 0; n < CHANNELS; n++) begin
      if (mask[n] && (phy_busy[n] || axi_expect[n].size() > 0)) begin
        fail($sformatf("channel %0d parked with a page not taken, decoded or sent", n));
      end
    end
  endtask

  // Every table register of the channels in the mask against the tables written and refreshed
  task automatic check_tables(logic [CHANNELS-1:0] mask);
    for (int n = 0; n < CHANNELS; n++) begin
      for (int t = 0; t < 4 && mask[n]; t++) begin
        reg_expect(ch_tbl(n, t, 0), table_half(tables[n][t], 0));
        reg_expect(ch_tbl(n, t, 1), table_half(tables[n][t], 1));
      end
    end
  endtask

  // RESETS
  task automatic core_reset_clear();
    epoch++;
    for (int n = 0; n < CHANNELS; n++) begin
      axi_expect[n].delete();
      plan[n].delete();
      planned[n].delete();
      cw_sent[n] = 0;
      refresh_open[n] = 0;
      pages_started[n] = 0;
      commands_done[n] = 0;
      finals_done[n] = 0;
      tables[n] = '{TABLE_RESET, TABLE_RESET, TABLE_RESET, TABLE_RESET};
      start_gate[n] = 1 << 30;
      final_gate[n] = 1 << 30;
      last_tlast[n] = 0;
    end
    axi_channel = -1;
    offer_edge = -1;
    axi_stall = 1'b0;
    last_grant = CHANNELS - 1;
    ctrl_shadow = '0;
    @(posedge clk);
  endtask

  // Core reset, rst_n falling and rising between edges
  task automatic core_reset(int cycles);
    #0.3;
    rst_n = 1'b0;
    core_fall_time = $realtime;
    core_reset_clear();
    wait_clk(cycles - 1);
    #0.4;
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic reset_checks();
    reg_expect(INFO, {16'd0, 8'(CHANNELS), 8'(rrg_pkg::LANES)});
    reg_expect(CTRL, '0);
    reg_expect(DEC, DEC_RESET);
    reg_expect(STATUS, 32'h0000_ff00);
    reg_expect(ch_cfg(3), CFG_RESET);
    reg_expect(ch_stat(3), '0);
    reg_expect(ch_fit(3), '0);
    reg_expect(ch_sw(3, 0), '0);
    reg_expect(ch_bin(3, 0), '0);
    reg_expect(ch_tbl(3, 0, 0), table_half(TABLE_RESET, 0));
    reg_expect(ch_tbl(3, 0, 1), table_half(TABLE_RESET, 1));
  endtask

  // Channels streaming pages with channel 3 parked, pages planned beyond what the reset will let run
  task automatic busy_with_channel3_parked();
    page_t page;
    for (int n = 0; n < CHANNELS; n++) begin
      reg_write_to(ch_ofs(n), ofs_value(0));
      if (n != 3) begin
        for (int k = 0; k < 3; k++) begin
          page_serial[n]++;
          page = '{record: 16'((n + k) % records), serial: 16'(page_serial[n]),
                   reads: reads_of((n + k) % records), base: base_of(0), step: step_of(0)};
          plan[n].push_back(page);
          planned[n].push_back(page);
        end
        ctrl_shadow[n] = 1'b1;
      end
    end
    ctrl_shadow[8 + 3] = 1'b1;
    write_ctrl();
    wait_parked(8'h08, 20);
  endtask

  // One core reset during a register access, a number of cfg_clk cycles after the request or,
  // for a negative number, once the access is acknowledged
  task automatic reset_during_access(logic write, int offset);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] first;
    logic aborted;
    logic acked_before;
    written = 32'h0000_10e0 + 32'(offset & 15);
    reg_lock();
    ack_hold = offset < 0 ? 3 : 0;
    side_done = 1'b0;
    fork
      begin
        @(posedge cfg_clk);
        if (offset < 0) begin
          while (!reg_ack) @(posedge cfg_clk);
        end else begin
          repeat (offset) @(posedge cfg_clk);
        end
        #2.1;
        core_reset(60);
        side_done = 1'b1;
      end
    join_none
    reg_cycle(write, ch_ofs(3), written, value, aborted);
    wait (side_done);
    ack_hold = 0;
    acked_before = ack_rise_time < core_rise_time;

    // Access in the first cfg_clk cycle after the reset, when the port is free by then
    reg_cycle(1'b0, CTRL, '0, first, aborted);
    reg_unlock();
    if (first != '0) begin
      fail($sformatf("CTRL reads %08h in the first access after the core reset", first));
    end
    if (write) begin
      reg_expect(ch_ofs(3), acked_before ? OFS_RESET : written);
    end else if (value != (acked_before ? ofs_value(0) : OFS_RESET)) begin
      fail($sformatf("read across the core reset returned %08h", value));
    end
    reset_checks();
  endtask

  // A core reset of one clk edge in the bin report of a codeword on channel 6. The 16-cycle
  // minimum of rst_n is set by the cfg_clk side, and the register port is idle here. The east end
  // leaves its reset while the last spine stages of the report drain, so a bin that leaves the
  // partition after its reset has been sampled lands in CH_BIN. The pulse falls one edge after the
  // last stream beat, half-way through the report.
  task automatic short_reset_in_report();
    page_t page;
    int sent;
    reg_write_to(ch_cfg(6), {26'd0, 1'b1, slot_of(6, 0), reads_of(0)});
    reg_write_to(ch_ofs(6), ofs_value(0));
    if (tables[6][slot_of(6, 0)] != table_of(0)) begin
      write_table(6, int'(slot_of(6, 0)), table_of(0));
    end
    page_serial[6]++;
    page = '{record: 16'd0, serial: 16'(page_serial[6]), reads: reads_of(0), base: base_of(0),
             step: step_of(0)};
    plan[6].push_back(page);
    planned[6].push_back(page);
    sent = cw_sent[6];
    ctrl_shadow[6] = 1'b1;
    write_ctrl();
    while (commands_done[6] == 0) @(posedge clk);
    ctrl_shadow[6] = 1'b0;
    write_ctrl();

    while (cw_sent[6] == sent) @(posedge clk);
    wait_clk(1);
    core_reset(1);

    // Nothing of the lost codeword may reach the registers
    wait_clk(64);
    for (int k = 0; k < 8; k++) begin
      reg_expect(ch_bin(6, k), '0);
    end
    check_tables(8'h40);
  endtask

  // Edges from the release of rst_n to every chN_in_ready high
  task automatic release_to_ready(output int edges);
    logic all_ready;
    core_reset(20);
    edges = 0;
    do begin
      @(posedge clk);
      #0.1;
      edges++;
      all_ready = 1'b1;
      for (int n = 0; n < CHANNELS; n++) begin
        all_ready &= ch_in_ready[n];
      end
    end while (!all_ready && edges < 20);
  endtask

  // cfg_clk edges from the release of cfg_rst_n to the acknowledge of a read raised at the next
  // edge. Every release comes 1.3 ns after a cfg_clk edge whose number is a multiple of 125,
  // because 125 cfg_clk cycles are exactly 1,002 clk cycles, so the clk side of the access takes
  // the same time on each.
  task automatic release_to_ack(output int edges);
    longint number;
    reg_lock();
    do begin
      @(posedge cfg_clk);
      number = longint'(($realtime - CFG_START_NS - CFG_HALF_NS) / (2.0 * CFG_HALF_NS) + 0.5);
    end while (number % 125 != 0);
    #1.3;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b1;

    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= DEC;
    reg_wdata <= '0;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (!reg_ack && edges < 20);
    reads_checked++;
    if (reg_rdata != DEC_RESET) begin
      fail($sformatf("DEC reads %08h in the first access after a register-port reset", reg_rdata));
    end
    reg_req <= 1'b0;
    while (reg_ack) begin
      @(posedge cfg_clk);
    end
    reg_unlock();
  endtask

  // Test mode takes both synchronizers out of the reset paths, which saves their two edges
  task automatic check_reset_bypass();
    int ready_edges [2];
    int ack_edges [2];
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode == 1;
      release_to_ready(ready_edges[mode]);
      release_to_ack(ack_edges[mode]);
    end
    test_mode = 1'b0;
    $display("rst_n release to every chN_in_ready: %0d clk edges, %0d in test mode",
             ready_edges[0], ready_edges[1]);
    $display("cfg_rst_n release to the first reg_ack: %0d cfg_clk edges, %0d in test mode",
             ack_edges[0], ack_edges[1]);
    if (ready_edges[1] != ready_edges[0] - 2) begin
      fail("test mode does not take the core reset synchronizer out of the channel resets");
    end
    if (ack_edges[1] != ack_edges[0] - 2) begin
      fail("test mode does not take the register-port reset synchronizer out");
    end
  endtask

  task automatic run_reset_core();
    load_vectors("basic");
    gap_percent = 5;
    tready_mode = TREADY_RANDOM;
    check_reset_bypass();

    // Mid-stream, a read in flight
    busy_with_channel3_parked();
    while (phy_read[0] < 2) @(posedge clk);
    $display("core reset mid-stream, one cfg_clk cycle into a read");
    reset_during_access(1'b0, 1);

    // Mid-decode, a write in flight
    busy_with_channel3_parked();
    while (finals_done[0] == 0) @(posedge clk);
    wait_clk(400);
    $display("core reset mid-decode, three cfg_clk cycles into a write");
    reset_during_access(1'b1, 3);

    // A completed read, and a write at its request
    busy_with_channel3_parked();
    wait_clk(700);
    $display("core reset after the acknowledge of a read");
    reset_during_access(1'b0, -1);
    busy_with_channel3_parked();
    wait_clk(300);
    $display("core reset at a write request");
    reset_during_access(1'b1, 0);

    // Single-edge reset in a bin report, with the stream never stalled
    tready_mode = TREADY_ALWAYS;
    $display("core reset of one edge in a bin report");
    short_reset_in_report();
    tready_mode = TREADY_RANDOM;

    // Every channel works again, channel 3 included
    spread(0, records, 1, 8'hff);
    checked = 8'h08;
    run_session(20000);
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic aborted;
    load_vectors("basic");
    tready_mode = TREADY_RANDOM;
    spread(0, records, 2, 8'hff);
    script_done = 1'b0;
    fork
      begin
        wait_clk(600);
        for (int k = 0; k < 6; k++) begin
          old_value = 32'(k);
          new_value = 32'h0000_1500 + 32'(k);
          reg_write_to(ch_tbl(k, 2, 0), old_value);
          reg_lock();
          side_done = 1'b0;
          fork
            begin
              repeat (k + 1) @(posedge cfg_clk);
              #3.7;
              cfg_rst_n = 1'b0;
              repeat (3) @(posedge cfg_clk);
              #1.3;
              cfg_rst_n = 1'b1;
              side_done = 1'b1;
            end
          join_none
          reg_cycle(k % 2 == 1, ch_tbl(k, 2, 0), new_value, value, aborted);
          while (!side_done) begin
            @(posedge cfg_clk);
          end

          // First request after the reset, then the settings that decoding runs on
          reg_cycle(1'b0, DEC, '0, value, aborted);
          reg_unlock();
          if (value != DEC_RESET) begin
            fail($sformatf("DEC reads %08h in the first access after a register-port reset", value));
          end
          reg_expect(ch_ofs(k), ofs_value(0));
          reg_read_from(ch_tbl(k, 2, 0), value);
          if (value != old_value && value != new_value) begin
            fail($sformatf("table write cut by a register-port reset left %08h", value));
          end
          wait_clk(500);
        end
        script_done = 1'b1;
      end
    join_none
    run_session(40000);
    while (!script_done) begin
      @(posedge clk);
    end
  endtask

  task automatic run_park();
    logic [31:0] status;
    load_vectors("basic");
    gap_percent = 5;
    tready_mode = TREADY_RANDOM;
    spread(0, records, 2, 8'hff);
    script_done = 1'b0;
    fork
      begin
        // Channel 2 parks in mid-stream, channel 5 in mid-output
        while (!(phy_read[2] == 3)) @(posedge clk);
        ctrl_shadow[8 + 2] = 1'b1;
        write_ctrl();
        while (!(axi_channel == 5)) @(posedge clk);
        ctrl_shadow[8 + 5] = 1'b1;
        write_ctrl();
        wait_parked(8'h24, 150);
        wait_clk(1000);
        ctrl_shadow[8 + 2] = 1'b0;
        ctrl_shadow[8 + 5] = 1'b0;
        write_ctrl();
        reg_read_from(STATUS, status);
        if (status[2] || status[5]) begin
          fail($sformatf("channels still parked after the request fell, STATUS %08h", status));
        end
        script_done = 1'b1;
      end
    join_none
    run_session(40000);
    while (!script_done) begin
      @(posedge clk);
    end

    // Every channel parks from idle and wakes again
    ctrl_shadow[15:8] = 8'hff;
    write_ctrl();
    wait_parked(8'hff, 20);
    for (int n = 0; n < CHANNELS; n++) begin
      if (ch_in_ready[n]) begin
        fail($sformatf("ch%0d_in_ready high while parked", n));
      end
      wake_edge[n] = -1;
    end
    wake_watch = 1'b1;
    ctrl_shadow[15:8] = 8'h00;
    write_ctrl();
    wait_clk(32);
    wake_watch = 1'b0;

    // u_chN and u_chN+4 share a column, so the park request reaches both through the same
    // number of spine stages and both must take beats again from the same cycle
    for (int n = 0; n < CHANNELS / 2; n++) begin
      if (wake_edge[n] < 0 || wake_edge[n + CHANNELS / 2] < 0) begin
        fail($sformatf("ch%0d or ch%0d_in_ready still low after the park requests fell", n,
                       n + CHANNELS / 2));
      end else if (wake_edge[n] != wake_edge[n + CHANNELS / 2]) begin
        fail($sformatf("ch%0d_in_ready rose in cycle %0d and ch%0d_in_ready in cycle %0d after one unpark",
                       n, wake_edge[n], n + CHANNELS / 2, wake_edge[n + CHANNELS / 2]));
      end
    end
    reg_read_from(STATUS, status);
    if (status[7:0] != 8'h00) begin
      fail($sformatf("channels still parked after the requests fell, STATUS %08h", status));
    end
  endtask

  task automatic run_virus();
    logic [31:0] value;
    int iteration_cycles;
    int turnaround;
    int tail;
    int expected;
    load_vectors("virus");
    reg_write_to(DEC, dec_value(0));
    spread(0, records, 2, 8'hff);
    for (int n = 0; n < CHANNELS; n++) begin
      lists[n].delete();
      lists[n].push_back(n % records);
      lists[n].push_back((n + CHANNELS) % records);
    end
    run_session(30000);

    reg_read_from(INFO, value);
    $display("FIGURE lanes %0d", value[7:0]);
    iteration_cycles = 0;
    turnaround = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      reg_read_from(ch_stat(n), value);
      if (int'(value[20:10]) > iteration_cycles) begin
        iteration_cycles = int'(value[20:10]);
      end
      if (int'(value[9:6]) > turnaround) begin
        turnaround = int'(value[9:6]);
      end
      if (value[31:24] != 8'd2 || value[5:0] != {limit_of(n + 8), ok_of(n + 8), iterations_of(n + 8)}) begin
        fail($sformatf("ch%0d CH_STAT %08h after two forced codewords", n, value));
      end

      // Steps 3 to 4 and 7 to 0 share only pair 1, so every iteration turns around in 8 once
      if (value[9:6] != 4'd8) begin
        fail($sformatf("ch%0d worst turnaround %0d cycles, expected 8", n, value[9:6]));
      end
    end
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE turnaround_cycles %0d", turnaround);

    // Load, iterations and the last layer's write-back (127 cycles at 32 lanes); 0 to 64 cycles
    // more for ingest, spine stages and packing
    tail = rrg_pkg::LAYER_PERIOD - 9;
    expected = int'(iterations_of(latency_record)) * iteration_cycles + WORDS + tail;
    $display("first codeword latency %0d cycles, expected %0d to %0d", latency, expected, expected + 64);
    if (iteration_cycles == 0 || latency < expected || latency > expected + 64) begin
      fail($sformatf("decode latency %0d not consistent with %0d iteration cycles", latency,
                     iteration_cycles));
    end
    if (turnaround > 8) begin
      fail($sformatf("turnaround %0d cycles, more than 8", turnaround));
    end
    if (iteration_cycles != iteration_bound) begin
      fail($sformatf("iteration cycles %0d, expected %0d", iteration_cycles, iteration_bound));
    end
  endtask

  task automatic run_early();
    logic [31:0] setting;
    int phase [$];
    int early_records;
    int start;
    logic [CHANNELS-1:0] mask;
    logic [RECORDS_MAX-1:0] done;
    load_vectors("early");
    early_records = records;
    append_vectors("corners");
    tready_mode = TREADY_RANDOM;
    done = '0;

    // One session for each decoder setting, since DEC is shared by the channels
    for (int r = 0; r < records; r++) begin
      if (!done[r]) begin
        setting = dec_value(r);
        for (int s = r; s < records; s++) begin
          if (dec_value(s) == setting) begin
            phase.push_back(s);
            done[s] = 1'b1;
          end
        end
        reg_write_to(DEC, setting);

        // A setting of the corner records alone runs on two channels with the stream checks
        // only, to keep the run short
        mask = phase[0] < early_records ? 8'hff : 8'h21;
        checked = phase[0] < early_records ? 8'h21 : 8'h00;
        for (int n = 0; n < CHANNELS; n++) begin
          if (mask[n]) begin
            lists[n].push_back(phase[n % phase.size()]);

            // Every fit of a falling offset sweep is read back
            if (step_of(lists[n][0])[7]) begin
              checked[n] = 1'b1;
            end
          end
        end
        start = int'(cycle);
        run_session(20000);
        $display("DEC %08h: %0d cycles", setting, int'(cycle) - start);
        phase.delete();
      end
    end
  endtask

  // The register file takes a write about 13 clk cycles after reg_req rises, so the cuts run
  // from the first entry on the spine to past the partition's copy
  localparam int TABLE_CUT_START = 13;

  // Table changes cut by a core reset 1 to 16 cycles in, two on each channel, then a codeword on
  // every channel
  task automatic run_reset_table();
    logic [31:0] unused;
    logic aborted;
    int n;
    codeword_t done;
    load_vectors("basic");
    for (int cut = 0; cut < 2 * CHANNELS; cut++) begin
      automatic int cycles = TABLE_CUT_START + cut;
      n = cut % CHANNELS;

      // New table in slot 1, then the one write that selects it. Whether the reset clears that
      // write or it is served again after the reset, the selected slot holds a reset table.
      write_table(n, 1, ~TABLE_RESET);
      reg_lock();
      side_done = 1'b0;
      fork
        begin
          @(posedge cfg_clk);
          wait_clk(cycles);
          core_reset(16);
          side_done = 1'b1;
        end
      join_none
      reg_cycle(1'b1, ch_cfg(n), {26'd0, 1'b0, 2'd1, 3'd7}, unused, aborted);
      wait (side_done);
      reg_unlock();

      // Register file back to the reset table
      reg_expect(ch_tbl(n, 1, 0), table_half(TABLE_RESET, 0));
      reg_expect(ch_tbl(n, 1, 1), table_half(TABLE_RESET, 1));
    end

    // Decoded words, status and bins of the reset table
    for (int k = 0; k < CHANNELS; k++) begin
      lists[k].push_back(k % records);
    end
    run_session(20000);
    for (int k = 0; k < CHANNELS; k++) begin
      done = '{record: k % records, serial: 0, final_beat: 0, known: 1'b1};
      check_codeword(k, done, 0);
    end
  endtask

  task automatic run_mbist();
    int waited;
    load_vectors("basic");
    wait_clk(4);
    mbist_en = 1'b1;
    waited = 0;
    while (!mbist_done) begin
      @(posedge clk);
      waited++;
      if (waited > 3100) begin
        fail("mbist_done not high within 3,000 cycles");
        break;
      end
    end
    $display("memory BIST done after %0d cycles", waited);

    // Ten accesses to each of 256 words, one a cycle
    if (waited < 10 * 256) begin
      fail($sformatf("mbist_done after %0d cycles, fewer than March C- needs", waited));
    end
    wait_clk(100);
    if (!mbist_done) begin
      fail("mbist_done fell while mbist_en was high");
    end
    mbist_en = 1'b0;
    wait_clk(4);
    core_reset(20);
    spread(0, records, 1, 8'hff);
    checked = 8'h81;
    run_session(20000);
  endtask

  // REFRESH RACE
  // A trial's offset counts clk edges from the edge that takes the last beat of the held codeword
  // to the first clk edge after the cfg_clk edge that samples reg_req high for the write. The bin
  // report follows that beat, and the write its request, each by a fixed number of cycles that
  // the bench does not know, so each sweep is wider than the race and must show both outcomes in
  // order. The release of m_axis_tready is placed from the tail measured on the last trial.
  localparam int RACE_SWITCH = 0;        // CH_CFG.table from 0 to 1
  localparam int RACE_CLEAR = 1;         // CH_CFG.refresh from 1 to 0
  localparam int RACE_LOW = 2;           // CH_TBL 0 low half
  localparam int RACE_HIGH = 3;          // CH_TBL 0 high half
  localparam int RACE_KINDS = 4;
  localparam int RACE_FIRST = -18;
  localparam int RACE_SPAN = 44;         // offsets RACE_FIRST to RACE_FIRST + RACE_SPAN - 1
  localparam int RACE_SWEEP = 32;        // offsets of each kind's pair, the two at alternate ones
  localparam int RACE_TBL_FIRST = -6;    // CH_TBL pair from here, CH_CFG pair from RACE_FIRST
  localparam int RACE_HOLD = 48;         // shortest hold; the tail after a shorter one varies
  localparam int RACE_SETTLE = 48;       // last beat to read-back: 16 to CH_BIN, then 20 to the refresh
  localparam int RACE_SPARE = 1;         // pages planned beyond the targets left
  localparam real CFG_PERIOD_NS = 2.0 * CFG_HALF_NS;

  // Trial outcomes: 0 the write acted before the report, 1 after it, 2 neither
  int              race_outcome [RACE_KINDS][RACE_SPAN];
  logic            race_target [RACE_KINDS][RACE_SPAN];
  logic [CHANNELS-1:0] race_channels;
  int              race_trials [CHANNELS];
  int              race_record;
  int              race_tail;            // release to last beat, as last measured
  int              race_missed;
  int              race_open;            // trials not yet read back
  logic            race_done;
  logic [31:0]     race_cfg;
  logic [7:0][9:0] race_totals;
  logic [7:0][9:0] race_errors;
  logic [39:0]     race_old_table;       // table 0 at every load
  logic [39:0]     race_new_table;       // table 1 before a switch
  logic [39:0]     race_written;         // table halves written into a report

  // First clk edge after the cfg_clk edge that samples the last request, the edge after the one
  // that raised it. A process of this bench may already see reg_req high on the raising edge.
  realtime request_seen;
  int      request_cycle;

  always @(posedge clk) begin
    if (cfg_edge_time > request_time && request_time > request_seen) begin
      request_cycle = int'(cycle);
      request_seen = request_time;
    end
  end

  function automatic string race_name(int kind);
    case (kind)
      RACE_SWITCH: return "CH_CFG.table switch";
      RACE_CLEAR: return "CH_CFG.refresh clear";
      RACE_LOW: return "CH_TBL low half write";
      default: return "CH_TBL high half write";
    endcase
  endfunction

  function automatic logic [39:0] halves_to_table(logic [31:0] low, logic [31:0] high);
    logic [39:0] table_bits;
    for (int k = 0; k < 4; k++) begin
      table_bits[5 * k +: 5] = low[8 * k +: 5];
      table_bits[5 * (k + 4) +: 5] = high[8 * k +: 5];
    end
    return table_bits;
  endfunction

  function automatic logic [31:0] race_refreshed_half(logic [31:0] value, int half);
    return refresh_half(value, half, race_totals, race_errors);
  endfunction

  function automatic logic [39:0] race_refreshed(logic [39:0] table_bits);
    return halves_to_table(race_refreshed_half(table_half(table_bits, 0), 0),
                           race_refreshed_half(table_half(table_bits, 1), 1));
  endfunction

  // The refresh formula must give the model's table for every refreshed record
  function automatic void check_refresh_formula();
    logic [7:0][9:0] totals;
    logic [7:0][9:0] errors;
    for (int r = 0; r < records; r++) begin
      for (int k = 0; k < 8; k++) begin
        totals[k] = bin_total_of(r, k);
        errors[k] = bin_errors_of(r, k);
      end
      if (refresh_of(r) && ok_of(r)
          && halves_to_table(refresh_half(table_half(table_of(r), 0), 0, totals, errors),
                             refresh_half(table_half(table_of(r), 1), 1, totals, errors))
             != refreshed_of(r)) begin
        fail($sformatf("record %0d: refresh formula disagrees with the model's %010h", r,
                       refreshed_of(r)));
      end
    end
  endfunction

  function automatic logic race_swept(int kind, int offset);
    int first;
    first = kind <= RACE_CLEAR ? RACE_FIRST : RACE_TBL_FIRST;
    return offset >= first && offset < first + RACE_SWEEP && (offset - first) % 2 == kind % 2;
  endfunction

  // First clk edge after the cfg_clk edge that follows the one at request_edge, from a clk edge
  // at reference_time in cycle reference_cycle
  function automatic int race_request_cycle(realtime request_edge, realtime reference_time,
                                            int reference_cycle);
    return reference_cycle + int'($floor((request_edge + CFG_PERIOD_NS - reference_time) / period_ns)) + 1;
  endfunction

  function automatic void race_record_outcome(int kind, int offset, int outcome, int n);
    int slot;
    slot = offset - RACE_FIRST;
    if (slot < 0 || slot >= RACE_SPAN) begin
      return;
    end
    if (race_outcome[kind][slot] >= 0 && race_outcome[kind][slot] != outcome && outcome != 2
        && race_outcome[kind][slot] != 2) begin
      fail($sformatf("ch%0d %s at offset %0d: outcome differs from an earlier trial at that offset",
                     n, race_name(kind), offset));
    end
    if (race_outcome[kind][slot] < 0 || outcome == 2) begin
      race_outcome[kind][slot] = outcome;
    end
  endfunction

  // The first target left, in order of offset, or a repeat once all are taken
  task automatic race_pick(int trial, output int kind, output int offset);
    for (int slot = 0; slot < RACE_SPAN; slot++) begin
      for (int k = 0; k < RACE_KINDS; k++) begin
        if (race_target[k][slot]) begin
          race_target[k][slot] = 1'b0;
          kind = k;
          offset = slot + RACE_FIRST;
          return;
        end
      end
    end
    kind = trial % 2 == 0 ? RACE_SWITCH : RACE_CLEAR;
    offset = RACE_FIRST + 2 * (trial % (RACE_SWEEP / 2)) + kind;
  endtask

  // Write of one trial, on a cfg_clk edge late enough to place the release before it
  task automatic race_place(int n, int kind, int target, output int offset, output int last_beat);
    realtime reference_time;
    realtime request_edge;
    realtime last_edge;
    int reference_cycle;
    int earliest;                        // first cycle the release may take a beat in
    int request_at;
    int done_before;
    int waited;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] unused;
    logic aborted;

    case (kind)
      RACE_SWITCH: begin
        address = ch_cfg(n);
        data = race_cfg | 32'h0000_0008;
      end
      RACE_CLEAR: begin
        address = ch_cfg(n);
        data = race_cfg & ~32'h0000_0020;
      end
      default: begin
        address = ch_tbl(n, 0, kind - RACE_LOW);
        data = table_half(race_written, kind - RACE_LOW);
      end
    endcase

    done_before = tail_done;
    reg_lock_first();
    @(posedge clk);
    reference_time = $realtime;
    reference_cycle = int'(cycle);
    request_edge = cfg_edge_time + CFG_PERIOD_NS;
    earliest = reference_cycle + 4;
    if (earliest < tail_held + RACE_HOLD) begin
      earliest = tail_held + RACE_HOLD;
    end
    while (race_request_cycle(request_edge, reference_time, reference_cycle) - target - race_tail
           < earliest) begin
      request_edge += CFG_PERIOD_NS;
    end
    tail_release = race_request_cycle(request_edge, reference_time, reference_cycle) - target
                   - race_tail - 1;
    last_edge = cfg_edge_time;
    while (last_edge + CFG_PERIOD_NS < request_edge - 0.5) begin
      @(posedge cfg_clk);
      last_edge = $realtime;
    end
    reg_cycle(1'b1, address, data, unused, aborted);
    request_at = request_cycle;
    reg_unlock_first();

    waited = 0;
    while (tail_done == done_before) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ch%0d: codeword not sent within 2,000 cycles of its release", n));
        break;
      end
    end
    last_beat = tail_done;
    offset = request_at - last_beat;
    race_tail = last_beat - tail_taken;
    if (offset != target) begin
      race_missed++;
      if (race_swept(kind, offset)) begin
        race_target[kind][offset - RACE_FIRST] = 1'b0;
      end
      if (race_missed <= RACE_KINDS) begin
        race_target[kind][target - RACE_FIRST] = 1'b1;
      end
    end
  endtask

  // Tables after the report of one trial. What the next load takes goes back first, and the
  // load waits for it to reach the partition; table 1 of a switch is read and set after.
  task automatic race_check(int n, int kind, int offset, int last_beat, int next_serial);
    int outcome;
    int half;
    logic [31:0] value [4];
    logic [39:0] old_after;
    logic [39:0] new_after;
    logic [39:0] old_refreshed;
    logic [39:0] new_refreshed;
    logic [31:0] written;
    logic [31:0] other;

    wait_until_cycle(last_beat + RACE_SETTLE);
    reg_read_from(ch_tbl(n, 0, 0), value[0]);
    reg_read_from(ch_tbl(n, 0, 1), value[1]);
    reads_checked += 2;
    if (kind == RACE_SWITCH || kind == RACE_CLEAR) begin
      reg_write_to(ch_cfg(n), race_cfg);
    end
    for (int h = 0; h < 2; h++) begin
      if (value[h] != table_half(race_old_table, h)) begin
        reg_write_to(ch_tbl(n, 0, h), table_half(race_old_table, h));
      end
    end
    if (next_serial > 0) begin
      automatic int channel = n;
      automatic int serial = next_serial;
      fork
        begin
          wait_clk(30);
          final_gate[channel] = serial;
        end
      join_none
    end

    old_refreshed = race_refreshed(race_old_table);
    new_refreshed = race_refreshed(race_new_table);
    old_after = halves_to_table(value[0], value[1]);
    outcome = 2;
    half = kind - RACE_LOW;
    case (kind)
      RACE_SWITCH: begin
        reg_read_from(ch_tbl(n, 1, 0), value[2]);
        reg_read_from(ch_tbl(n, 1, 1), value[3]);
        reads_checked += 2;
        new_after = halves_to_table(value[2], value[3]);
        for (int h = 0; h < 2; h++) begin
          if (value[2 + h] != table_half(race_new_table, h)) begin
            reg_write_to(ch_tbl(n, 1, h), table_half(race_new_table, h));
          end
        end
        if (old_after == race_old_table && new_after == new_refreshed) begin
          outcome = 0;
        end else if (old_after == old_refreshed && new_after == race_new_table) begin
          outcome = 1;
        end else begin
          fail({$sformatf("ch%0d %s at offset %0d: table 0 %08h/%08h, table 1 %08h/%08h; ", n,
                          race_name(kind), offset, value[0], value[1], value[2], value[3]),
                $sformatf("expected %08h/%08h and %08h/%08h (refresh in table 1) ",
                          table_half(race_old_table, 0), table_half(race_old_table, 1),
                          table_half(new_refreshed, 0), table_half(new_refreshed, 1)),
                $sformatf("or %08h/%08h and %08h/%08h (refresh in table 0)",
                          table_half(old_refreshed, 0), table_half(old_refreshed, 1),
                          table_half(race_new_table, 0), table_half(race_new_table, 1))});
        end
      end
      RACE_CLEAR: begin
        if (old_after == race_old_table) begin
          outcome = 0;
        end else if (old_after == old_refreshed) begin
          outcome = 1;
        end else begin
          fail({$sformatf("ch%0d %s at offset %0d: table 0 %08h/%08h; ", n, race_name(kind),
                          offset, value[0], value[1]),
                $sformatf("expected %08h/%08h (no refresh) or %08h/%08h (all of it)",
                          table_half(race_old_table, 0), table_half(race_old_table, 1),
                          table_half(old_refreshed, 0), table_half(old_refreshed, 1))});
        end
      end
      default: begin
        written = table_half(race_written, half);
        other = race_refreshed_half(table_half(race_old_table, 1 - half), 1 - half);
        if (value[half] == race_refreshed_half(written, half)) begin
          outcome = 0;
        end else if (value[half] == written) begin
          outcome = 1;
        end else begin
          fail($sformatf("ch%0d %s at offset %0d: %08h; expected %08h (write) or %08h (refresh over it)",
                         n, race_name(kind), offset, value[half], written,
                         race_refreshed_half(written, half)));
        end
        if (value[1 - half] != other) begin
          fail($sformatf("ch%0d %s at offset %0d: other half %08h, expected %08h refreshed whole", n,
                         race_name(kind), offset, value[1 - half], other));
          outcome = 2;
        end
      end
    endcase
    race_record_outcome(kind, offset, outcome, n);
    race_open--;
  endtask

  task automatic race_add_page(int n);
    page_t page;
    page_serial[n]++;
    page = '{record: 16'(race_record), serial: 16'(page_serial[n]), reads: reads_of(race_record),
             base: base_of(race_record), step: step_of(race_record)};
    plan[n].push_back(page);
    planned[n].push_back(page);
  endtask

  // Pages planned and not yet tried
  function automatic int race_pages_left(int trials [CHANNELS]);
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (race_channels[c]) begin
        count += planned[c].size() - trials[c];
      end
    end
    return count;
  endfunction

  function automatic int race_targets_left();
    int count;
    count = 0;
    for (int k = 0; k < RACE_KINDS; k++) begin
      for (int slot = 0; slot < RACE_SPAN; slot++) begin
        count += int'(race_target[k][slot]);
      end
    end
    return count;
  endfunction

  function automatic logic race_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      if (race_channels[c] && (axi_expect[c].size() > 0 || phy_busy[c])) begin
        return 1'b0;
      end
    end
    return race_open == 0;
  endfunction

  // Outcomes by offset; one before the report may not follow one after it, and each sweep must
  // hold both
  function automatic void race_summary();
    string line;
    int late;
    logic early;
    for (int k = 0; k < RACE_KINDS; k++) begin
      line = "";
      late = -1;
      early = 1'b0;
      for (int slot = 0; slot < RACE_SPAN; slot++) begin
        if (race_swept(k, slot + RACE_FIRST) && race_outcome[k][slot] < 0) begin
          fail($sformatf("%s: offset %0d not reached", race_name(k), slot + RACE_FIRST));
        end
        case (race_outcome[k][slot])
          0: line = {line, k == RACE_SWITCH ? "N" : k == RACE_CLEAR ? "-" : "R"};
          1: line = {line, k == RACE_SWITCH ? "O" : k == RACE_CLEAR ? "A" : "W"};
          2: line = {line, "x"};
          default: line = {line, "."};
        endcase
        if (race_outcome[k][slot] == 0) begin
          early = 1'b1;
          if (late >= 0) begin
            fail($sformatf("%s: offset %0d acts before the report, offset %0d after it", race_name(k),
                           slot + RACE_FIRST, late + RACE_FIRST));
          end
        end
        if (race_outcome[k][slot] == 1 && late < 0) begin
          late = slot;
        end
      end
      $display("%-22s offsets %0d to %0d: %s", race_name(k), RACE_FIRST, RACE_FIRST + RACE_SPAN - 1,
               line);
      if (!early || late < 0) begin
        fail($sformatf("%s: the sweep does not hold both outcomes", race_name(k)));
      end
    end
    $display("N/O: refresh in the new/old table; -/A: none/all of the refresh");
    $display("R/W: refresh over the write/write last; x: split");
    $display("%0d trials off their offset; %0d cycles from the release to the last beat", race_missed,
             race_tail);
  endfunction

  // Pages of the race start on the channels in the mask, each load taking table 0
  task automatic race_start(logic [CHANNELS-1:0] mask);
    race_channels = mask;
    race_record = records - 1;
    check_refresh_formula();
    for (int k = 0; k < 8; k++) begin
      race_totals[k] = bin_total_of(race_record, k);
      race_errors[k] = bin_errors_of(race_record, k);
    end
    race_cfg = {26'd0, 1'b1, 2'd0, reads_of(race_record)};
    race_old_table = table_of(race_record);
    race_new_table = halves_to_table(32'h0103_1507, 32'h0715_1301);
    race_written = ~refreshed_of(race_record);
    race_tail = 63 - TAIL_HOLD_BEATS;
    race_missed = 0;
    race_open = 0;
    for (int k = 0; k < RACE_KINDS; k++) begin
      for (int slot = 0; slot < RACE_SPAN; slot++) begin
        race_outcome[k][slot] = -1;
        race_target[k][slot] = race_swept(k, slot + RACE_FIRST);
      end
    end
    tail_mask = mask;
    tready_mode = TREADY_HOLD_TAIL;
    for (int c = 0; c < CHANNELS; c++) begin
      race_trials[c] = 0;
      if (mask[c]) begin
        reg_write_to(ch_cfg(c), race_cfg);
        reg_write_to(ch_ofs(c), ofs_value(race_record));
        planned[c].delete();
        pages_started[c] = 0;
        commands_done[c] = 0;
        finals_done[c] = 0;
        start_gate[c] = 1 << 30;
        race_add_page(c);
        race_add_page(c);
        if (tables[c][0] != race_old_table) begin
          write_table(c, 0, race_old_table);
        end
        final_gate[c] = int'(planned[c][0].serial);
        ctrl_shadow[c] = 1'b1;
      end
    end
    write_ctrl();
  endtask

  // CH_CFG and CH_TBL writes across the refresh of a report, one on each page of the race
  task automatic race_run();
    int n;
    int kind;
    int target;
    int offset;
    int last_beat;
    int next_serial;
    int waited;

    // Table 1 only after the reset check of every table, and before any trial
    for (int c = 0; c < CHANNELS; c++) begin
      if (race_channels[c]) begin
        write_table(c, 1, race_new_table);
      end
    end

    // One trial on each codeword, in the order the stream port offers them
    for (int trial = 0; race_pages_left(race_trials) > 0; trial++) begin
      waited = 0;
      while (!(m_axis_tvalid && !m_axis_tready && tail_beats == TAIL_HOLD_BEATS && tail_release < 0)) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) begin
          fail("no codeword held at the stream port within 20,000 cycles");
          return;
        end
      end
      n = int'(m_axis_tid);
      race_pick(trial, kind, target);
      race_place(n, kind, target, offset, last_beat);
      race_trials[n]++;

      // One more page follows while targets are left
      next_serial = 0;
      if (race_trials[n] < planned[n].size()) begin
        if (race_pages_left(race_trials) < race_targets_left() + RACE_SPARE) begin
          race_add_page(n);
        end else begin
          ctrl_shadow[n] = 1'b0;
          write_ctrl();
        end
        next_serial = int'(planned[n][race_trials[n]].serial);
      end
      race_open++;
      begin
        automatic int channel = n;
        automatic int trial_kind = kind;
        automatic int trial_offset = offset;
        automatic int trial_last = last_beat;
        automatic int serial = next_serial;
        fork
          race_check(channel, trial_kind, trial_offset, trial_last, serial);
        join_none
      end
    end

    waited = 0;
    while (!race_drained()) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("codewords not sent or tables not read back within 20,000 cycles of the last trial");
        break;
      end
    end
    race_summary();
  endtask

  // RUNS
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    gap_percent = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reads_checked = 0;
    reg_ticket = 0;
    reg_serving = 0;
    reg_busy = 1'b0;
    reg_first = 1'b0;
    ack_hold = 0;
    rst_at_cfg_edge = 1'b0;
    ack_rise_time = 0.0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    cfg_edge_time = 0.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    m_axis_tready = 1'b0;
    tready_mode = TREADY_ALWAYS;
    tready_hold = 1'b0;
    wake_watch = 1'b0;
    tready_low_left = 0;
    long_lows = 0;
    tail_mask = '1;
    tail_beats = 0;
    tail_release = -1;
    tail_held = 0;
    tail_taken = -1;
    tail_done = -1;
    request_time = 0.0;
    request_seen = 0.0;
    request_cycle = -1;
    disturb = DISTURB_NONE;
    disturbances = 0;
    checked = '0;
    epoch = 0;
    reset_acted = 1'b0;
    rst_low_edges = 0;
    latency = -1;
    latency_record = 0;
    codewords_out = 0;
    failures = 0;
    cycle = 0;
    cfg_edges_since_core_reset = 0;
    ack_prev = 1'b0;
    req_prev = 1'b0;
    write_prev = 1'b0;
    iteration_bound = 8 * rrg_pkg::LAYER_PERIOD;
    table_turn = 0;
    zero_reads = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      page_serial[n] = 0;
      plan[n].delete();
      short_page[n] = -1;
      short_reads[n] = '0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    watchdog = 80000;

    core_reset_clear();
    wait_clk(20);
    #0.2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_clk(8);

    case (test)
      "virus": run_virus();
      "basic": begin
        load_vectors("basic");
        gap_percent = 5;
        tready_mode = TREADY_RANDOM;
        checked = 8'h21;
        spread(0, records, 2, 8'hff);
        run_session(30000);
      end
      "early": run_early();
      "fewreads": begin
        load_vectors("fewreads");
        gap_percent = 25;
        tready_mode = TREADY_RANDOM;
        checked = 8'h52;
        spread(0, records, 3, 8'hff);
        // Record 3 cut to its first three reads, whose least weight is the last. Every record
        // here stops early within three iterations, so a limit of four changes none of them and
        // keeps the decode of the cut page short
        short_page[1] = 2;
        short_reads[1] = 3'd3;
        zero_reads = 1'b1;
        reg_write_to(DEC, {dec_value(0)[31:4], 4'd4});
        run_session(30000);
      end
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "park": run_park();
      "tready": begin
        load_vectors("basic");
        tready_mode = TREADY_FAR_LONG;
        tready_hold = 1'b1;
        spread(0, records, 2, 8'hff);
        // Every channel's first codeword waits at the port, then round robin from channel 0
        fork
          begin
            for (int n = 0; n < CHANNELS; n++) begin
              while (finals_done[n] == 0) @(posedge clk);
            end
            wait_clk(WORDS + (int'(iterations_of(0)) + 1) * iteration_bound + 256);
            tready_hold = 1'b0;
          end
        join_none
        run_session(40000);
        $display("%0d long m_axis_tready lows on channel 0", long_lows);
        if (long_lows < 4) begin
          fail("fewer than four long m_axis_tready lows on channel 0");
        end
      end
      "tblwrite": begin
        // Tables changed between codewords, then forced decodes whose next page is in early
        load_vectors("tblwrite");
        append_vectors("virus");
        checked = 8'h01;
        lists[0] = '{0, 1};
        run_session(30000);
        reg_write_to(DEC, dec_value(2));
        disturb = DISTURB_TABLE;
        lists[0] = '{2, 3, 4};
        run_session(40000);
        $display("table scrambled during %0d loads", disturbances);
        if (disturbances < 2) begin
          fail("fewer than two loads saw a scrambled table");
        end
      end
      "refresh": begin
        load_vectors("refresh");
        append_vectors("refresh_race");
        race_start(8'hde);
        check_tables(8'hff);
        checked = 8'h21;
        table_turn = 1;
        // The chain up to the page after the uncorrectable one, in slot 0 on channel 0 and
        // slot 1 on channel 5
        for (int k = 0; k < 5; k++) begin
          lists[0].push_back(k);
          lists[5].push_back(k);
        end

        // The race runs beside the chain, on the channels that it leaves idle
        watchdog = 120000;
        race_done = 1'b0;
        fork
          begin
            race_run();
            race_done = 1'b1;
          end
        join_none
        run_session(60000);
        check_tables(8'h21);
        while (!race_done) begin
          @(posedge clk);
        end
      end
      "mbist": run_mbist();
      "reset_table": run_reset_table();
      default: fail({"unknown test ", test});
    endcase

    check_fit_formula();
    wait_clk(20);
    $display("%0d codewords and %0d register reads checked", codewords_out, reads_checked);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
    $finish;
  end

endmodule

`undef RRG_TB_CHANNEL
