// Four-state reset check of rrg_channel: no control output is X or Z after the shortest legal reset.
`timescale 1ns/1ps

module rrg_channel_four_state;

  localparam real HALF_NS = 0.625;
  localparam int  RESET_CYCLES = 1;     // the partition's rst_n needs one edge
  localparam int  SETTLE_CYCLES = 4;
  localparam int  RUN_CYCLES = 200;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_NS);
      clk = ~clk;
    end
  end

  // DESIGN
  logic         rst_n;
  logic         ch_in_valid;
  logic [15:0]  ch_in_data;
  logic         ch_in_last;
  logic         ch_in_ready;
  logic         ch_ofs_valid;
  logic [2:0]   ch_ofs_read;
  logic [7:0]   ch_ofs_offset;
  logic [2:0]   sp_cfg_reads;
  logic [3:0]   sp_cfg_iter_max;
  logic         sp_cfg_early_term;
  logic         sp_cfg_force;
  logic [1:0]   sp_cfg_offset;
  logic [39:0]  sp_cfg_table;
  logic         sp_cfg_park;
  logic         sp_ofs_valid;
  logic [2:0]   sp_ofs_read;
  logic [7:0]   sp_ofs_offset;
  logic         sp_dec_valid;
  logic [63:0]  sp_dec_data;
  logic         sp_dec_last;
  logic         sp_dec_ready;
  logic [3:0]   sp_stat_iterations;
  logic         sp_stat_ok;
  logic         sp_stat_limit;
  logic [3:0]   sp_stat_turnaround;
  logic [10:0]  sp_stat_iter_cycles;
  logic         sp_stat_page_ready;
  logic         sp_stat_parked;
  logic         sp_sw_valid;
  logic [2:0]   sp_sw_read;
  logic [10:0]  sp_sw_weight;
  logic         sp_bin_valid;
  logic [2:0]   sp_bin_index;
  logic [9:0]   sp_bin_total;
  logic [9:0]   sp_bin_errors;
  logic         sp_bin_ok;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;

  rrg_channel dut (.*);

  // WATCHED OUTPUTS
  // Payloads qualified by a valid are left out: ch_ofs_read and
  // ch_ofs_offset (ch_ofs_valid), sp_dec_data (sp_dec_valid), sp_sw_read and
  // sp_sw_weight (sp_sw_valid), sp_bin_index, sp_bin_total and sp_bin_errors
  // (sp_bin_valid).
  localparam int WATCHED = 17;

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
  `WATCH(2, sp_dec_valid)
  `WATCH(3, sp_dec_last)
  `WATCH(4, sp_stat_iterations)
  `WATCH(5, sp_stat_ok)
  `WATCH(6, sp_stat_limit)
  `WATCH(7, sp_stat_turnaround)
  `WATCH(8, sp_stat_iter_cycles)
  `WATCH(9, sp_stat_page_ready)
  `WATCH(10, sp_stat_parked)
  `WATCH(11, sp_sw_valid)
  `WATCH(12, sp_bin_valid)
  `WATCH(13, sp_bin_ok)
  `WATCH(14, scan_out)
  `WATCH(15, mbist_done)
  `WATCH(16, mbist_fail)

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
    ch_in_valid = 1'b0;
    ch_in_data = '0;
    ch_in_last = 1'b0;
    sp_cfg_reads = 3'd7;
    sp_cfg_iter_max = 4'd10;
    sp_cfg_early_term = 1'b1;
    sp_cfg_force = 1'b0;
    sp_cfg_offset = 2'd1;
    for (int k = 0; k < 8; k++) begin
      sp_cfg_table[5*k +: 5] = k >= 4 ? {1'b1, 4'(2 * k - 7)} : {1'b0, 4'(7 - 2 * k)};
    end
    sp_cfg_park = 1'b0;
    sp_ofs_valid = 1'b0;
    sp_ofs_read = '0;
    sp_ofs_offset = '0;
    sp_dec_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;

    // Exactly RESET_CYCLES rising edges sample rst_n low
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // The partition's reset register takes one more edge, so the check starts
    // a few cycles after the release. Unknowns before then are only noted.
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
      $display("rrg_channel four-state check: reset skipped");
    end else begin
      $display("rrg_channel four-state check: rst_n low for %0d cycle", RESET_CYCLES);
    end
    $display("checked at every falling clk edge from %0d to %0d cycles after the release",
             SETTLE_CYCLES, SETTLE_CYCLES + RUN_CYCLES);
    for (int i = 0; i < WATCHED; i++) begin
      if (settle_misses[i] > 0) begin
        $display("  note %-22s unknown in %0d of the %0d cycles before the check",
                 names[i], settle_misses[i], SETTLE_CYCLES);
      end
    end
    for (int i = 0; i < WATCHED; i++) begin
      if (misses[i] > 0) begin
        failed++;
        $display("  X/Z  %-22s %-12s unknown in %0d cycles, first at %0.3f ns",
                 names[i], values[i], misses[i], first_miss[i]);
      end else begin
        $display("  ok   %-22s %s", names[i], values[i]);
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
