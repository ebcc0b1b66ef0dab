// Parked partition with its clock running, for the idle power check.
module rrg_channel_idle_tb;

  localparam int IDLE_CYCLES = 4000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #0.625;
      clk = ~clk;
    end
  end

  // DESIGN
  logic        ch_in_valid;
  logic [15:0] ch_in_data;
  logic        ch_in_last;
  logic [2:0]  sp_cfg_reads;
  logic [3:0]  sp_cfg_iter_max;
  logic        sp_cfg_early_term;
  logic        sp_cfg_force;
  logic [1:0]  sp_cfg_offset;
  logic [39:0] sp_cfg_table;
  logic        sp_ofs_valid;
  logic [2:0]  sp_ofs_read;
  logic [7:0]  sp_ofs_offset;
  logic        sp_dec_ready;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic        mbist_en;
  logic        ch_in_ready;
  logic        ch_ofs_valid;
  logic [2:0]  ch_ofs_read;
  logic [7:0]  ch_ofs_offset;
  logic        sp_cfg_park;
  logic        sp_dec_valid;
  logic [63:0] sp_dec_data;
  logic        sp_dec_last;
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
  logic [3:0]  scan_out;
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

  // RUN
  // The park request is raised between pages, straight after reset, and the window opens once
  // the partition reports itself parked. The quiet inputs are variables rather than constants,
  // because Verilator's constant propagation through the flat netlist takes hours.
  string saif;
  int    cycles;
  int    problems;

  initial begin
    problems = 0;
    ch_in_valid = 1'b0;
    ch_in_data = 16'h0000;
    ch_in_last = 1'b0;
    sp_cfg_reads = 3'd7;
    sp_cfg_iter_max = 4'd10;
    sp_cfg_early_term = 1'b1;
    sp_cfg_force = 1'b0;
    sp_cfg_offset = 2'd1;
    sp_cfg_table = 40'h0;
    sp_ofs_valid = 1'b0;
    sp_ofs_read = 3'd0;
    sp_ofs_offset = 8'h00;
    sp_dec_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    mbist_en = 1'b0;
    if (!$value$plusargs("saif=%s", saif)) begin
      $display("POWER FAIL no +saif= file");
      $finish;
    end
    $dumpfile(saif);
    rst_n = 1'b0;
    sp_cfg_park = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    sp_cfg_park <= 1'b1;
    cycles = 0;
    while (!sp_stat_parked) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200) begin
        $display("POWER FAIL not parked within 200 cycles");
        $finish;
      end
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    $dumpvars(0, dut);
    $display("POWER WINDOW start %0d ps", longint'($realtime * 1000.0));
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (!sp_stat_parked || ch_in_ready || sp_dec_valid || sp_sw_valid || sp_bin_valid
          || ch_ofs_valid) begin
        problems++;
      end
    end
    @(negedge clk);
    $display("POWER WINDOW end %0d ps", longint'($realtime * 1000.0));
    if (problems != 0) begin
      $display("POWER FAIL %0d cycles not parked or not quiet", problems);
    end else begin
      $display("POWER PASS parked for %0d cycles", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
