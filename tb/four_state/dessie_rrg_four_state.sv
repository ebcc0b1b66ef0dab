// Four-state reset check of dessie_rrg: no control output is X or Z after the shortest legal resets.
`timescale 1ns/1ps

`define FOUR_STATE_CHANNEL(N) \
    .ch``N``_in_valid   (ch_in_valid[N]), \
    .ch``N``_in_data    (ch_in_data[N]), \
    .ch``N``_in_last    (ch_in_last[N]), \
    .ch``N``_in_ready   (ch_in_ready[N]), \
    .ch``N``_ofs_valid  (ch_ofs_valid[N]), \
    .ch``N``_ofs_read   (ch_ofs_read[N]), \
    .ch``N``_ofs_offset (ch_ofs_offset[N]),

module dessie_rrg_four_state;

  localparam real HALF_NS = 0.625;
  localparam real CFG_HALF_NS = 5.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam int  RESET_CYCLES = 16;      // rst_n, clk cycles
  localparam int  CFG_RESET_CYCLES = 4;   // cfg_rst_n, cfg_clk cycles
  localparam int  SETTLE_CYCLES = 4;
  localparam int  RUN_CYCLES = 400;

  // CLOCKS
  logic clk;
  logic cfg_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_NS);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_HALF_NS);
      cfg_clk = ~cfg_clk;
    end
  end

  // DESIGN
  logic                rst_n;
  logic                cfg_rst_n;
  logic [7:0]          ch_in_valid;
  logic [7:0][15:0]    ch_in_data;
  logic [7:0]          ch_in_last;
  logic [7:0]          ch_in_ready;
  logic [7:0]          ch_ofs_valid;
  logic [7:0][2:0]     ch_ofs_read;
  logic [7:0][7:0]     ch_ofs_offset;
  logic                m_axis_tvalid;
  logic                m_axis_tready;
  logic [127:0]        m_axis_tdata;
  logic                m_axis_tlast;
  logic [2:0]          m_axis_tid;
  logic [7:0]          m_axis_tuser;
  logic                reg_req;
  logic                reg_write;
  logic [11:0]         reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                test_mode;
  logic                scan_en;
  logic                mbist_en;
  logic [33:0]         scan_in;
  logic [33:0]         scan_out;
  logic                mbist_done;
  logic                mbist_fail;

  dessie_rrg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    `FOUR_STATE_CHANNEL(0)
    `FOUR_STATE_CHANNEL(1)
    `FOUR_STATE_CHANNEL(2)
    `FOUR_STATE_CHANNEL(3)
    `FOUR_STATE_CHANNEL(4)
    `FOUR_STATE_CHANNEL(5)
    `FOUR_STATE_CHANNEL(6)
    `FOUR_STATE_CHANNEL(7)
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

  // WATCHED OUTPUTS
  // Payloads qualified by a valid are left out: chN_ofs_read and
  // chN_ofs_offset (chN_ofs_valid), m_axis_tdata, m_axis_tid and
  // m_axis_tuser (m_axis_tvalid), reg_rdata (reg_ack).
  localparam int WATCHED = 8;

  string               names [WATCHED];
  string               values [WATCHED];
  int                  misses [WATCHED];
  int                  settle_misses [WATCHED];
  real                 first_miss [WATCHED];
  logic [WATCHED-1:0]  unknown;
  logic                settling;
  logic                checking;

`define WATCH(index, sig) \
  assign unknown[index] = (^(sig)) === 1'bx; \
  initial names[index] = `"sig`"; \
  always @(negedge clk) values[index] = $sformatf("%b", sig);

  `WATCH(0, ch_in_ready)
  `WATCH(1, ch_ofs_valid)
  `WATCH(2, m_axis_tvalid)
  `WATCH(3, m_axis_tlast)
  `WATCH(4, reg_ack)
  `WATCH(5, scan_out)
  `WATCH(6, mbist_done)
  `WATCH(7, mbist_fail)

  // The clk falling edges never meet a cfg_clk edge, so reg_ack is sampled
  // there too.
  always @(negedge clk) begin
    for (int i = 0; i < WATCHED; i++) begin
      if (settling && unknown[i]) begin
        settle_misses[i]++;
      end
    end
    if (checking) begin
      for (int i = 0; i < WATCHED; i++) begin
        if (unknown[i]) begin
          if (misses[i] == 0) begin
            first_miss[i] = $realtime;
          end
          misses[i]++;
        end
      end
    end
  end

  // RUN
  initial begin
    int failed;
    logic skip_reset;

    skip_reset = $test$plusargs("skip_reset");
    settling = 1'b0;
    checking = 1'b0;
    for (int i = 0; i < WATCHED; i++) begin
      misses[i] = 0;
      settle_misses[i] = 0;
    end

    rst_n = skip_reset;
    cfg_rst_n = skip_reset;
    ch_in_valid = '0;
    ch_in_data = '0;
    ch_in_last = '0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;

    // Both resets low from the start, each released after its minimum
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #0.2;
        cfg_rst_n = 1'b1;
      end
    join

    settling = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    settling = 1'b0;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // REPORT
    failed = 0;
    if (skip_reset) begin
      $display("dessie_rrg four-state check: resets skipped");
    end else begin
      $display("dessie_rrg four-state check: rst_n low for %0d clk cycles, cfg_rst_n low for %0d cfg_clk cycles",
               RESET_CYCLES, CFG_RESET_CYCLES);
    end
    $display("checked at every falling clk edge from %0d to %0d cycles after the later release",
             SETTLE_CYCLES, SETTLE_CYCLES + RUN_CYCLES);
    for (int i = 0; i < WATCHED; i++) begin
      if (settle_misses[i] > 0) begin
        $display("  note %-16s unknown in %0d of the %0d cycles before the check",
                 names[i], settle_misses[i], SETTLE_CYCLES);
      end
    end
    for (int i = 0; i < WATCHED; i++) begin
      if (misses[i] > 0) begin
        failed++;
        $display("  X/Z  %-16s %-36s unknown in %0d cycles, first at %0.3f ns",
                 names[i], values[i], misses[i], first_miss[i]);
      end else begin
        $display("  ok   %-16s %s", names[i], values[i]);
      end
    end
    if (failed > 0) begin
      $display("FAIL: %0d of %0d control outputs unknown after reset", failed, WATCHED);
      $fatal(1, "four-state check failed");
    end
    $display("PASS: %0d of %0d control outputs known after reset", WATCHED, WATCHED);
    $finish;
  end

endmodule
