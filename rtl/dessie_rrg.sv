// Dessie-RRG top: eight channel partitions around the shared spine.
module dessie_rrg
  import rrg_pkg::*;
(
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,            // clears the synchronizers, and feeds the cfg_clk one as data
  /* verilator lint_on SYNCASYNCNET */
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         ch0_in_valid,
  input  logic [15:0]  ch0_in_data,
  input  logic         ch0_in_last,
  output logic         ch0_in_ready,
  output logic         ch0_ofs_valid,
  output logic [2:0]   ch0_ofs_read,
  output logic [7:0]   ch0_ofs_offset,
  input  logic         ch1_in_valid,
  input  logic [15:0]  ch1_in_data,
  input  logic         ch1_in_last,
  output logic         ch1_in_ready,
  output logic         ch1_ofs_valid,
  output logic [2:0]   ch1_ofs_read,
  output logic [7:0]   ch1_ofs_offset,
  input  logic         ch2_in_valid,
  input  logic [15:0]  ch2_in_data,
  input  logic         ch2_in_last,
  output logic         ch2_in_ready,
  output logic         ch2_ofs_valid,
  output logic [2:0]   ch2_ofs_read,
  output logic [7:0]   ch2_ofs_offset,
  input  logic         ch3_in_valid,
  input  logic [15:0]  ch3_in_data,
  input  logic         ch3_in_last,
  output logic         ch3_in_ready,
  output logic         ch3_ofs_valid,
  output logic [2:0]   ch3_ofs_read,
  output logic [7:0]   ch3_ofs_offset,
  input  logic         ch4_in_valid,
  input  logic [15:0]  ch4_in_data,
  input  logic         ch4_in_last,
  output logic         ch4_in_ready,
  output logic         ch4_ofs_valid,
  output logic [2:0]   ch4_ofs_read,
  output logic [7:0]   ch4_ofs_offset,
  input  logic         ch5_in_valid,
  input  logic [15:0]  ch5_in_data,
  input  logic         ch5_in_last,
  output logic         ch5_in_ready,
  output logic         ch5_ofs_valid,
  output logic [2:0]   ch5_ofs_read,
  output logic [7:0]   ch5_ofs_offset,
  input  logic         ch6_in_valid,
  input  logic [15:0]  ch6_in_data,
  input  logic         ch6_in_last,
  output logic         ch6_in_ready,
  output logic         ch6_ofs_valid,
  output logic [2:0]   ch6_ofs_read,
  output logic [7:0]   ch6_ofs_offset,
  input  logic         ch7_in_valid,
  input  logic [15:0]  ch7_in_data,
  input  logic         ch7_in_last,
  output logic         ch7_in_ready,
  output logic         ch7_ofs_valid,
  output logic [2:0]   ch7_ofs_read,
  output logic [7:0]   ch7_ofs_offset,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tid,
  output logic [7:0]   m_axis_tuser,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  scan_in,          // bits 33:32 start the spine chains stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0]  scan_out,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int WORD_WIDTH = 6 + 1 + 64;  // status, last, decoded word
  localparam int WORD_BEATS = 4;          // spine beats per decoded word
  localparam int BEAT_WIDTH = (WORD_WIDTH + WORD_BEATS - 1) / WORD_BEATS;

  // Table entries reset to +7, +5, +3, +1, -1, -3, -5, -7
  localparam logic [39:0] TABLE_RESET = {5'h17, 5'h15, 5'h13, 5'h11, 5'h01, 5'h03, 5'h05, 5'h07};

  // PARTITION SIDE
  logic [CHANNELS-1:0]        port_reset_n;
  logic [CHANNELS-1:0]        channel_reset_n;
  logic [CHANNELS-1:0]        partition_in_ready;
  logic [CHANNELS-1:0][2:0]   partition_reads;
  logic [CHANNELS-1:0][3:0]   partition_iter_max;
  logic [CHANNELS-1:0]        partition_early_term;
  logic [CHANNELS-1:0]        partition_force;
  logic [CHANNELS-1:0][1:0]   partition_min_sum_offset;
  logic [CHANNELS-1:0][39:0]  partition_table;
  logic [CHANNELS-1:0]        partition_table_valid;
  logic [CHANNELS-1:0]        partition_table_last;
  logic [CHANNELS-1:0][4:0]   partition_table_entry;
  logic [CHANNELS-1:0]        partition_park;
  logic [CHANNELS-1:0]        partition_ofs_valid;
  logic [CHANNELS-1:0][2:0]   partition_ofs_read;
  logic [CHANNELS-1:0][7:0]   partition_ofs_offset;
  logic [CHANNELS-1:0]        partition_dec_valid;
  logic [CHANNELS-1:0][63:0]  partition_dec_data;
  logic [CHANNELS-1:0]        partition_dec_last;
  logic [CHANNELS-1:0]        partition_dec_ready;
  logic [CHANNELS-1:0][3:0]   partition_iterations;
  logic [CHANNELS-1:0]        partition_ok;
  logic [CHANNELS-1:0]        partition_limit;
  logic [CHANNELS-1:0][3:0]   partition_turnaround;
  logic [CHANNELS-1:0][10:0]  partition_iteration_cycles;
  logic [CHANNELS-1:0]        partition_page_ready;
  logic [CHANNELS-1:0]        partition_parked;
  logic [CHANNELS-1:0]        partition_sw_valid;
  logic [CHANNELS-1:0][2:0]   partition_sw_read;
  logic [CHANNELS-1:0][10:0]  partition_sw_weight;
  logic [CHANNELS-1:0]        partition_bin_valid;
  logic [CHANNELS-1:0][2:0]   partition_bin_index;
  logic [CHANNELS-1:0][9:0]   partition_bin_total;
  logic [CHANNELS-1:0][9:0]   partition_bin_errors;
  logic [CHANNELS-1:0]        partition_bin_ok;
  logic [4*CHANNELS-1:0]      partition_scan_out;
  logic [CHANNELS-1:0]        partition_mbist_done;
  logic [CHANNELS-1:0]        partition_mbist_fail;

  // HUB SIDE
  // The reset synchronizer outputs clear the synchronizer wrappers
  // asynchronously and reset the rest of their domain synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic                                     hub_port_reset_n;
  logic                                     cfg_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                                     hub_reset_n;
  logic [CHANNELS-1:0][2:0]                 hub_reads;
  logic [CHANNELS-1:0][39:0]                hub_table;
  logic [CHANNELS-1:0]                      hub_table_valid;
  logic [CHANNELS-1:0]                      hub_table_last;
  logic [CHANNELS-1:0][4:0]                 hub_table_entry;
  logic [CHANNELS-1:0]                      hub_ofs_valid;
  logic [CHANNELS-1:0][2:0]                 hub_ofs_read;
  logic [CHANNELS-1:0][7:0]                 hub_ofs_offset;
  logic [CHANNELS-1:0]                      hub_word_valid;
  logic [CHANNELS-1:0]                      hub_word_ready;
  logic [CHANNELS-1:0][63:0]                hub_word_data;
  logic [CHANNELS-1:0]                      hub_word_last;
  logic [CHANNELS-1:0][5:0]                 hub_word_status;
  logic [CHANNELS-1:0][3:0]                 hub_turnaround;
  logic [CHANNELS-1:0][10:0]                hub_iteration_cycles;
  logic [CHANNELS-1:0]                      hub_page_ready;
  logic [CHANNELS-1:0]                      hub_parked;
  logic [CHANNELS-1:0]                      hub_sw_valid;
  logic [CHANNELS-1:0][2:0]                 hub_sw_read;
  logic [CHANNELS-1:0][10:0]                hub_sw_weight;
  logic [CHANNELS-1:0]                      hub_bin_valid;
  logic [CHANNELS-1:0][2:0]                 hub_bin_index;
  logic [CHANNELS-1:0][9:0]                 hub_bin_total;
  logic [CHANNELS-1:0][9:0]                 hub_bin_errors;
  logic [CHANNELS-1:0]                      hub_bin_ok;
  logic [CHANNELS-1:0]                      west_mbist_done;
  logic [CHANNELS-1:0]                      west_mbist_fail;

  // REGISTERS
  logic                                     access_valid;
  logic                                     access_write;
  logic [11:0]                              access_addr;
  logic [31:0]                              access_wdata;
  logic                                     access_done;
  logic [31:0]                              access_rdata;
  logic [CHANNELS-1:0]                      run;
  logic [CHANNELS-1:0]                      park;
  logic [3:0]                               iter_max;
  logic                                     early_term;
  logic                                     force_iterations;
  logic [1:0]                               min_sum_offset;
  logic [CHANNELS-1:0][2:0]                 reads;
  logic [CHANNELS-1:0][1:0]                 table_select;
  logic [CHANNELS-1:0]                      refresh;
  logic [CHANNELS-1:0][7:0]                 base;
  logic [CHANNELS-1:0][7:0]                 step;
  logic                                     sent_valid;
  logic [2:0]                               sent_channel;
  logic [5:0]                               sent_status;

  // FIT AND REFRESH
  logic [CHANNELS-1:0]                      fit_request;
  logic [CHANNELS-1:0][2:0]                 fit_reads;
  logic [CHANNELS-1:0][7:0]                 fit_base;
  logic [CHANNELS-1:0][7:0]                 fit_step;
  logic [CHANNELS-1:0]                      fit_done;
  logic                                     fit_valid;
  logic [2:0]                               fit_channel;
  logic [11:0]                              fit_threshold;
  logic [11:0]                              fit_margin;
  logic                                     fit_edge;
  logic [CHANNELS-1:0]                      fit_channel_select;
  logic [READS_MAX-1:0]                     fit_index_select;
  logic [10:0]                              fit_weight;
  logic [CHANNELS-1:0]                      update_valid;
  logic [CHANNELS-1:0][1:0]                 update_table;
  logic [CHANNELS-1:0][7:0]                 update_mask;
  logic [CHANNELS-1:0][7:0][3:0]            update_magnitude;
  logic [CHANNELS-1:0][7:0]                 update_invert;

  // HUB AND REGISTER PORT RESETS
  // In test mode the synchronizers are bypassed so that scan controls the
  // resets directly.
  logic hub_synced_n;
  logic cfg_synced_n;

  rrg_reset_sync u_hub_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (hub_synced_n)
  );

  assign hub_port_reset_n = test_mode ? rst_n : hub_synced_n;

  always_ff @(posedge clk) begin
    hub_reset_n <= hub_port_reset_n;
  end

  rrg_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_synced_n)
  );

  assign cfg_reset_n = test_mode ? cfg_rst_n : cfg_synced_n;

  // SPINE PIPELINE
  // Every bus between a partition and the east end gets one register stage
  // per partition pitch, so column 0 (west) has four and column 3 has one.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_spine
    localparam int EAST_STAGES = 4 - channel % 4;
    localparam int WEST_STAGES = 1 + channel % 4;

    // Reset beside the partition
    logic synced_n;

    rrg_reset_sync u_reset_sync (
      .clk       (clk),
      .rst_in_n  (rst_n),
      .rst_out_n (synced_n)
    );

    assign port_reset_n[channel] = test_mode ? rst_n : synced_n;

    always_ff @(posedge clk) begin
      channel_reset_n[channel] <= port_reset_n[channel];
    end

    // Configuration and offset commands
    // The selected table crosses the spine one entry a cycle and is rebuilt
    // beside the partition, which copies it only at the start of a load.
    rrg_sp_table_tx #(
      .RESET_VALUE (TABLE_RESET)
    ) u_table_tx (
      .clk       (clk),
      .rst_n     (hub_reset_n),
      .scan_en   (scan_en),
      .table_in  (hub_table[channel]),
      .out_valid (hub_table_valid[channel]),
      .out_last  (hub_table_last[channel]),
      .out_entry (hub_table_entry[channel])
    );

    rrg_sp_delay #(
      .WIDTH  (31),
      .STAGES (EAST_STAGES)
    ) u_config_delay (
      .clk (clk),
      .d   ({park[channel], hub_table_valid[channel], hub_table_last[channel], hub_table_entry[channel], min_sum_offset,
             force_iterations, early_term, iter_max, hub_reads[channel],
             hub_ofs_valid[channel], hub_ofs_read[channel], hub_ofs_offset[channel]}),
      .q   ({partition_park[channel], partition_table_valid[channel], partition_table_last[channel],
             partition_table_entry[channel], partition_min_sum_offset[channel], partition_force[channel],
             partition_early_term[channel], partition_iter_max[channel], partition_reads[channel],
             partition_ofs_valid[channel], partition_ofs_read[channel], partition_ofs_offset[channel]})
    );

    rrg_sp_table_rx #(
      .RESET_VALUE (TABLE_RESET)
    ) u_table_rx (
      .clk       (clk),
      .rst_n     (channel_reset_n[channel]),
      .scan_en   (scan_en),
      .in_valid  (partition_table_valid[channel]),
      .in_last   (partition_table_last[channel]),
      .in_entry  (partition_table_entry[channel]),
      .table_out (partition_table[channel])
    );

    // Status, syndrome weights and bin statistics
    rrg_sp_delay #(
      .WIDTH  (57),
      .STAGES (EAST_STAGES)
    ) u_report_delay (
      .clk (clk),
      .d   ({partition_turnaround[channel], partition_iteration_cycles[channel], partition_page_ready[channel],
             partition_parked[channel], partition_sw_valid[channel], partition_sw_read[channel], partition_sw_weight[channel],
             partition_bin_valid[channel], partition_bin_index[channel], partition_bin_total[channel],
             partition_bin_errors[channel], partition_bin_ok[channel]}),
      .q   ({hub_turnaround[channel], hub_iteration_cycles[channel], hub_page_ready[channel],
             hub_parked[channel], hub_sw_valid[channel], hub_sw_read[channel], hub_sw_weight[channel],
             hub_bin_valid[channel], hub_bin_index[channel], hub_bin_total[channel],
             hub_bin_errors[channel], hub_bin_ok[channel]})
    );

    // Decoded words, in four beats with valid and ready at every stage
    logic [EAST_STAGES:0]                 stage_valid;
    logic [EAST_STAGES:0]                 stage_ready;
    logic [EAST_STAGES:0][BEAT_WIDTH-1:0] stage_data;

    rrg_sp_narrow #(
      .WIDTH (WORD_WIDTH),
      .BEATS (WORD_BEATS)
    ) u_narrow (
      .clk       (clk),
      .rst_n     (channel_reset_n[channel]),
      .scan_en   (scan_en),
      .in_valid  (partition_dec_valid[channel]),
      .in_ready  (partition_dec_ready[channel]),
      .in_data   ({partition_limit[channel], partition_ok[channel], partition_iterations[channel],
                   partition_dec_last[channel], partition_dec_data[channel]}),
      .out_valid (stage_valid[0]),
      .out_ready (stage_ready[0]),
      .out_data  (stage_data[0])
    );

    for (genvar stage = 0; stage < EAST_STAGES; stage++) begin : g_stage
      rrg_pipe_stage #(
        .WIDTH (BEAT_WIDTH)
      ) u_stage (
        .clk       (clk),
        .rst_n     (channel_reset_n[channel]),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[stage]),
        .in_ready  (stage_ready[stage]),
        .in_data   (stage_data[stage]),
        .out_valid (stage_valid[stage+1]),
        .out_ready (stage_ready[stage+1]),
        .out_data  (stage_data[stage+1])
      );
    end

    rrg_sp_widen #(
      .WIDTH (WORD_WIDTH),
      .BEATS (WORD_BEATS)
    ) u_widen (
      .clk       (clk),
      .rst_n     (channel_reset_n[channel]),
      .scan_en   (scan_en),
      .in_valid  (stage_valid[EAST_STAGES]),
      .in_ready  (stage_ready[EAST_STAGES]),
      .in_data   (stage_data[EAST_STAGES]),
      .out_valid (hub_word_valid[channel]),
      .out_ready (hub_word_ready[channel]),
      .out_data  ({hub_word_status[channel], hub_word_last[channel], hub_word_data[channel]})
    );

    // BIST status toward the test pins at the west end
    rrg_sp_delay #(
      .WIDTH  (2),
      .STAGES (WEST_STAGES)
    ) u_bist_delay (
      .clk (clk),
      .d   ({partition_mbist_fail[channel], partition_mbist_done[channel]}),
      .q   ({west_mbist_fail[channel], west_mbist_done[channel]})
    );
  end

  // PARTITIONS
  rrg_channel u_ch0 (
    .clk                 (clk),
    .rst_n               (channel_reset_n[0]),
    .ch_in_valid         (ch0_in_valid),
    .ch_in_data          (ch0_in_data),
    .ch_in_last          (ch0_in_last),
    .ch_in_ready         (partition_in_ready[0]),
    .ch_ofs_valid        (ch0_ofs_valid),
    .ch_ofs_read         (ch0_ofs_read),
    .ch_ofs_offset       (ch0_ofs_offset),
    .sp_cfg_reads        (partition_reads[0]),
    .sp_cfg_iter_max     (partition_iter_max[0]),
    .sp_cfg_early_term   (partition_early_term[0]),
    .sp_cfg_force        (partition_force[0]),
    .sp_cfg_offset       (partition_min_sum_offset[0]),
    .sp_cfg_table        (partition_table[0]),
    .sp_cfg_park         (partition_park[0]),
    .sp_ofs_valid        (partition_ofs_valid[0]),
    .sp_ofs_read         (partition_ofs_read[0]),
    .sp_ofs_offset       (partition_ofs_offset[0]),
    .sp_dec_valid        (partition_dec_valid[0]),
    .sp_dec_data         (partition_dec_data[0]),
    .sp_dec_last         (partition_dec_last[0]),
    .sp_dec_ready        (partition_dec_ready[0]),
    .sp_stat_iterations  (partition_iterations[0]),
    .sp_stat_ok          (partition_ok[0]),
    .sp_stat_limit       (partition_limit[0]),
    .sp_stat_turnaround  (partition_turnaround[0]),
    .sp_stat_iter_cycles (partition_iteration_cycles[0]),
    .sp_stat_page_ready  (partition_page_ready[0]),
    .sp_stat_parked      (partition_parked[0]),
    .sp_sw_valid         (partition_sw_valid[0]),
    .sp_sw_read          (partition_sw_read[0]),
    .sp_sw_weight        (partition_sw_weight[0]),
    .sp_bin_valid        (partition_bin_valid[0]),
    .sp_bin_index        (partition_bin_index[0]),
    .sp_bin_total        (partition_bin_total[0]),
    .sp_bin_errors       (partition_bin_errors[0]),
    .sp_bin_ok           (partition_bin_ok[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (partition_scan_out[3:0]),
    .mbist_en            (mbist_en),
    .mbist_done          (partition_mbist_done[0]),
    .mbist_fail          (partition_mbist_fail[0])
  );

  rrg_channel u_ch1 (
    .clk                 (clk),
    .rst_n               (channel_reset_n[1]),
    .ch_in_valid         (ch1_in_valid),
    .ch_in_data          (ch1_in_data),
    .ch_in_last          (ch1_in_last),
    .ch_in_ready         (partition_in_ready[1]),
    .ch_ofs_valid        (ch1_ofs_valid),
    .ch_ofs_read         (ch1_ofs_read),
    .ch_ofs_offset       (ch1_ofs_offset),
    .sp_cfg_reads        (partition_reads[1]),
    .sp_cfg_iter_max     (partition_iter_max[1]),
    .sp_cfg_early_term   (partition_early_term[1]),
    .sp_cfg_force        (partition_force[1]),
    .sp_cfg_offset       (partition_min_sum_offset[1]),
    .sp_cfg_table        (partition_table[1]),
    .sp_cfg_park         (partition_park[1]),
    .sp_ofs_valid        (partition_ofs_valid[1]),
    .sp_ofs_read         (partition_ofs_read[1]),
    .sp_ofs_offset       (partition_ofs_offset[1]),
    .sp_dec_valid        (partition_dec_valid[1]),
    .sp_dec_data         (partition_dec_data[1]),
    .sp_dec_last         (partition_dec_last[1]),
    .sp_dec_ready        (partition_dec_ready[1]),
    .sp_stat_iterations  (partition_iterations[1]),
    .sp_stat_ok          (partition_ok[1]),
    .sp_stat_limit       (partition_limit[1]),
    .sp_stat_turnaround  (partition_turnaround[1]),
    .sp_stat_iter_cycles (partition_iteration_cycles[1]),
    .sp_stat_page_ready  (partition_page_ready[1]),
    .sp_stat_parked      (partition_parked[1]),
    .sp_sw_valid         (partition_sw_valid[1]),
    .sp_sw_read          (partition_sw_read[1]),
    .sp_sw_weight        (partition_sw_weight[1]),
    .sp_bin_valid        (partition_bin_valid[1]),
    .sp_bin_index        (partition_bin_index[1]),
    .sp_bin_total        (partition_bin_total[1]),
    .sp_bin_errors       (partition_bin_errors[1]),
    .sp_bin_ok           (partition_bin_ok[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (partition_scan_out[7:4]),
    .mbist_en            (mbist_en),
    .mbist_done          (partition_mbist_done[1]),
    .mbist_fail          (partition_mbist_fail[1])
  );

  rrg_channel u_ch2 (
    .clk                 (clk),
    .rst_n               (channel_reset_n[2]),
    .ch_in_valid         (ch2_in_valid),
    .ch_in_data          (ch2_in_data),
    .ch_in_last          (ch2_in_last),
    .ch_in_ready         (partition_in_ready[2]),
    .ch_ofs_valid        (ch2_ofs_valid),
    .ch_ofs_read         (ch2_ofs_read),
    .ch_ofs_offset       (ch2_ofs_offset),
    .sp_cfg_reads        (partition_reads[2]),
    .sp_cfg_iter_max     (partition_iter_max[2]),
    .sp_cfg_early_term   (partition_early_term[2]),
    .sp_cfg_force        (partition_force[2]),
    .sp_cfg_offset       (partition_min_sum_offset[2]),
    .sp_cfg_table        (partition_table[2]),
    .sp_cfg_park         (partition_park[2]),
    .sp_ofs_valid        (partition_ofs_valid[2]),
    .sp_ofs_read         (partition_ofs_read[2]),
    .sp_ofs_offset       (partition_ofs_offset[2]),
    .sp_dec_valid        (partition_dec_valid[2]),
    .sp_dec_data         (partition_dec_data[2]),
    .sp_dec_last         (partition_dec_last[2]),
    .sp_dec_ready        (partition_dec_ready[2]),
    .sp_stat_iterations  (partition_iterations[2]),
    .sp_stat_ok          (partition_ok[2]),
    .sp_stat_limit       (partition_limit[2]),
    .sp_stat_turnaround  (partition_turnaround[2]),
    .sp_stat_iter_cycles (partition_iteration_cycles[2]),
    .sp_stat_page_ready  (partition_page_ready[2]),
    .sp_stat_parked      (partition_parked[2]),
    .sp_sw_valid         (partition_sw_valid[2]),
    .sp_sw_read          (partition_sw_read[2]),
    .sp_sw_weight        (partition_sw_weight[2]),
    .sp_bin_valid        (partition_bin_valid[2]),
    .sp_bin_index        (partition_bin_index[2]),
    .sp_bin_total        (partition_bin_total[2]),
    .sp_bin_errors       (partition_bin_errors[2]),
    .sp_bin_ok           (partition_bin_ok[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (partition_scan_out[11:8]),
    .mbist_en            (mbist_en),
    .mbist_done          (partition_mbist_done[2]),
    .mbist_fail          (partition_mbist_fail[2])
  );

  rrg_channel u_ch3 (
    .clk                 (clk),
    .rst_n               (channel_reset_n[3]),
    .ch_in_valid         (ch3_in_valid),
    .ch_in_data          (ch3_in_data),
    .ch_in_last          (ch3_in_last),
    .ch_in_ready         (partition_in_ready[3]),
    .ch_ofs_valid        (ch3_ofs_valid),
    .ch_ofs_read         (ch3_ofs_read),
    .ch_ofs_offset       (ch3_ofs_offset),
    .sp_cfg_reads        (partition_reads[3]),
    .sp_cfg_iter_max     (partition_iter_max[3]),
    .sp_cfg_early_term   (partition_early_term[3]),
    .sp_cfg_force        (partition_force[3]),
    .sp_cfg_offset       (partition_min_sum_offset[3]),
    .sp_cfg_table        (partition_table[3]),
    .sp_cfg_park         (partition_park[3]),
    .sp_ofs_valid        (partition_ofs_valid[3]),
    .sp_ofs_read         (partition_ofs_read[3]),
    .sp_ofs_offset       (partition_ofs_offset[3]),
    .sp_dec_valid        (partition_dec_valid[3]),
    .sp_dec_data         (partition_dec_data[3]),
    .sp_dec_last         (partition_dec_last[3]),
    .sp_dec_ready        (partition_dec_ready[3]),
    .sp_stat_iterations  (partition_iterations[3]),
    .sp_stat_ok          (partition_ok[3]),
    .sp_stat_limit       (partition_limit[3]),
    .sp_stat_turnaround  (partition_turnaround[3]),
    .sp_stat_iter_cycles (partition_iteration_cycles[3]),
    .sp_stat_page_ready  (partition_page_ready[3]),
    .sp_stat_parked      (partition_parked[3]),
    .sp_sw_valid         (partition_sw_valid[3]),
    .sp_sw_read          (partition_sw_read[3]),
    .sp_sw_weight        (partition_sw_weight[3]),
    .sp_bin_valid        (partition_bin_valid[3]),
    .sp_bin_index        (partition_bin_index[3]),
    .sp_bin_total        (partition_bin_total[3]),
    .sp_bin_errors       (partition_bin_errors[3]),
    .sp_bin_ok           (partition_bin_ok[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (partition_scan_out[15:12]),
    .mbist_en            (mbist_en),
    .mbist_done          (partition_mbist_done[3]),
    .mbist_fail          (partition_mbist_fail[3])
  );

  rrg_channel u_ch4 (
    .clk                 (clk),
    .rst_n               (channel_reset_n[4]),
    .ch_in_valid         (ch4_in_valid),
    .ch_in_data          (ch4_in_data),
    .ch_in_last          (ch4_in_last),
    .ch_in_ready         (partition_in_ready[4]),
    .ch_ofs_valid        (ch4_ofs_valid),
    .ch_ofs_read         (ch4_ofs_read),
    .ch_ofs_offset       (ch4_ofs_offset),
    .sp_cfg_reads        (partition_reads[4]),
    .sp_cfg_iter_max     (partition_iter_max[4]),
    .sp_cfg_early_term   (partition_early_term[4]),
    .sp_cfg_force        (partition_force[4]),
    .sp_cfg_offset       (partition_min_sum_offset[4]),
    .sp_cfg_table        (partition_table[4]),
    .sp_cfg_park         (partition_park[4]),
    .sp_ofs_valid        (partition_ofs_valid[4]),
    .sp_ofs_read         (partition_ofs_read[4]),
    .sp_ofs_offset       (partition_ofs_offset[4]),
    .sp_dec_valid        (partition_dec_valid[4]),
    .sp_dec_data         (partition_dec_data[4]),
    .sp_dec_last         (partition_dec_last[4]),
    .sp_dec_ready        (partition_dec_ready[4]),
    .sp_stat_iterations  (partition_iterations[4]),
    .sp_stat_ok          (partition_ok[4]),
    .sp_stat_limit       (partition_limit[4]),
    .sp_stat_turnaround  (partition_turnaround[4]),
    .sp_stat_iter_cycles (partition_iteration_cycles[4]),
    .sp_stat_page_ready  (partition_page_ready[4]),
    .sp_stat_parked      (partition_parked[4]),
    .sp_sw_valid         (partition_sw_valid[4]),
    .sp_sw_read          (partition_sw_read[4]),
    .sp_sw_weight        (partition_sw_weight[4]),
    .sp_bin_valid        (partition_bin_valid[4]),
    .sp_bin_index        (partition_bin_index[4]),
    .sp_bin_total        (partition_bin_total[4]),
    .sp_bin_errors       (partition_bin_errors[4]),
    .sp_bin_ok           (partition_bin_ok[4]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (partition_scan_out[19:16]),
    .mbist_en            (mbist_en),
    .mbist_done          (partition_mbist_done[4]),
    .mbist_fail          (partition_mbist_fail[4])
  );

  rrg_channel u_ch5 (
    .clk                 (clk),
    .rst_n               (channel_reset_n[5]),
    .ch_in_valid         (ch5_in_valid),
    .ch_in_data          (ch5_in_data),
    .ch_in_last          (ch5_in_last),
    .ch_in_ready         (partition_in_ready[5]),
    .ch_ofs_valid        (ch5_ofs_valid),
    .ch_ofs_read         (ch5_ofs_read),
    .ch_ofs_offset       (ch5_ofs_offset),
    .sp_cfg_reads        (partition_reads[5]),
    .sp_cfg_iter_max     (partition_iter_max[5]),
    .sp_cfg_early_term   (partition_early_term[5]),
    .sp_cfg_force        (partition_force[5]),
    .sp_cfg_offset       (partition_min_sum_offset[5]),
    .sp_cfg_table        (partition_table[5]),
    .sp_cfg_park         (partition_park[5]),
    .sp_ofs_valid        (partition_ofs_valid[5]),
    .sp_ofs_read         (partition_ofs_read[5]),
    .sp_ofs_offset       (partition_ofs_offset[5]),
    .sp_dec_valid        (partition_dec_valid[5]),
    .sp_dec_data         (partition_dec_data[5]),
    .sp_dec_last         (partition_dec_last[5]),
    .sp_dec_ready        (partition_dec_ready[5]),
    .sp_stat_iterations  (partition_iterations[5]),
    .sp_stat_ok          (partition_ok[5]),
    .sp_stat_limit       (partition_limit[5]),
    .sp_stat_turnaround  (partition_turnaround[5]),
    .sp_stat_iter_cycles (partition_iteration_cycles[5]),
    .sp_stat_page_ready  (partition_page_ready[5]),
    .sp_stat_parked      (partition_parked[5]),
    .sp_sw_valid         (partition_sw_valid[5]),
    .sp_sw_read          (partition_sw_read[5]),
    .sp_sw_weight        (partition_sw_weight[5]),
    .sp_bin_valid        (partition_bin_valid[5]),
    .sp_bin_index        (partition_bin_index[5]),
    .sp_bin_total        (partition_bin_total[5]),
    .sp_bin_errors       (partition_bin_errors[5]),
    .sp_bin_ok           (partition_bin_ok[5]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (partition_scan_out[23:20]),
    .mbist_en            (mbist_en),
    .mbist_done          (partition_mbist_done[5]),
    .mbist_fail          (partition_mbist_fail[5])
  );

  rrg_channel u_ch6 (
    .clk                 (clk),
    .rst_n               (channel_reset_n[6]),
    .ch_in_valid         (ch6_in_valid),
    .ch_in_data          (ch6_in_data),
    .ch_in_last          (ch6_in_last),
    .ch_in_ready         (partition_in_ready[6]),
    .ch_ofs_valid        (ch6_ofs_valid),
    .ch_ofs_read         (ch6_ofs_read),
    .ch_ofs_offset       (ch6_ofs_offset),
    .sp_cfg_reads        (partition_reads[6]),
    .sp_cfg_iter_max     (partition_iter_max[6]),
    .sp_cfg_early_term   (partition_early_term[6]),
    .sp_cfg_force        (partition_force[6]),
    .sp_cfg_offset       (partition_min_sum_offset[6]),
    .sp_cfg_table        (partition_table[6]),
    .sp_cfg_park         (partition_park[6]),
    .sp_ofs_valid        (partition_ofs_valid[6]),
    .sp_ofs_read         (partition_ofs_read[6]),
    .sp_ofs_offset       (partition_ofs_offset[6]),
    .sp_dec_valid        (partition_dec_valid[6]),
    .sp_dec_data         (partition_dec_data[6]),
    .sp_dec_last         (partition_dec_last[6]),
    .sp_dec_ready        (partition_dec_ready[6]),
    .sp_stat_iterations  (partition_iterations[6]),
    .sp_stat_ok          (partition_ok[6]),
    .sp_stat_limit       (partition_limit[6]),
    .sp_stat_turnaround  (partition_turnaround[6]),
    .sp_stat_iter_cycles (partition_iteration_cycles[6]),
    .sp_stat_page_ready  (partition_page_ready[6]),
    .sp_stat_parked      (partition_parked[6]),
    .sp_sw_valid         (partition_sw_valid[6]),
    .sp_sw_read          (partition_sw_read[6]),
    .sp_sw_weight        (partition_sw_weight[6]),
    .sp_bin_valid        (partition_bin_valid[6]),
    .sp_bin_index        (partition_bin_index[6]),
    .sp_bin_total        (partition_bin_total[6]),
    .sp_bin_errors       (partition_bin_errors[6]),
    .sp_bin_ok           (partition_bin_ok[6]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (partition_scan_out[27:24]),
    .mbist_en            (mbist_en),
    .mbist_done          (partition_mbist_done[6]),
    .mbist_fail          (partition_mbist_fail[6])
  );

  rrg_channel u_ch7 (
    .clk                 (clk),
    .rst_n               (channel_reset_n[7]),
    .ch_in_valid         (ch7_in_valid),
    .ch_in_data          (ch7_in_data),
    .ch_in_last          (ch7_in_last),
    .ch_in_ready         (partition_in_ready[7]),
    .ch_ofs_valid        (ch7_ofs_valid),
    .ch_ofs_read         (ch7_ofs_read),
    .ch_ofs_offset       (ch7_ofs_offset),
    .sp_cfg_reads        (partition_reads[7]),
    .sp_cfg_iter_max     (partition_iter_max[7]),
    .sp_cfg_early_term   (partition_early_term[7]),
    .sp_cfg_force        (partition_force[7]),
    .sp_cfg_offset       (partition_min_sum_offset[7]),
    .sp_cfg_table        (partition_table[7]),
    .sp_cfg_park         (partition_park[7]),
    .sp_ofs_valid        (partition_ofs_valid[7]),
    .sp_ofs_read         (partition_ofs_read[7]),
    .sp_ofs_offset       (partition_ofs_offset[7]),
    .sp_dec_valid        (partition_dec_valid[7]),
    .sp_dec_data         (partition_dec_data[7]),
    .sp_dec_last         (partition_dec_last[7]),
    .sp_dec_ready        (partition_dec_ready[7]),
    .sp_stat_iterations  (partition_iterations[7]),
    .sp_stat_ok          (partition_ok[7]),
    .sp_stat_limit       (partition_limit[7]),
    .sp_stat_turnaround  (partition_turnaround[7]),
    .sp_stat_iter_cycles (partition_iteration_cycles[7]),
    .sp_stat_page_ready  (partition_page_ready[7]),
    .sp_stat_parked      (partition_parked[7]),
    .sp_sw_valid         (partition_sw_valid[7]),
    .sp_sw_read          (partition_sw_read[7]),
    .sp_sw_weight        (partition_sw_weight[7]),
    .sp_bin_valid        (partition_bin_valid[7]),
    .sp_bin_index        (partition_bin_index[7]),
    .sp_bin_total        (partition_bin_total[7]),
    .sp_bin_errors       (partition_bin_errors[7]),
    .sp_bin_ok           (partition_bin_ok[7]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (partition_scan_out[31:28]),
    .mbist_en            (mbist_en),
    .mbist_done          (partition_mbist_done[7]),
    .mbist_fail          (partition_mbist_fail[7])
  );


  // CHANNEL READY
  // Ready is cut as soon as the reset pin falls, not when the partition
  // samples its own reset a few cycles later.
  assign ch0_in_ready = partition_in_ready[0] && port_reset_n[0];
  assign ch1_in_ready = partition_in_ready[1] && port_reset_n[1];
  assign ch2_in_ready = partition_in_ready[2] && port_reset_n[2];
  assign ch3_in_ready = partition_in_ready[3] && port_reset_n[3];
  assign ch4_in_ready = partition_in_ready[4] && port_reset_n[4];
  assign ch5_in_ready = partition_in_ready[5] && port_reset_n[5];
  assign ch6_in_ready = partition_in_ready[6] && port_reset_n[6];
  assign ch7_in_ready = partition_in_ready[7] && port_reset_n[7];

  // REGISTER PORT
  rrg_reg_port u_reg_port (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_reset_n),
    .clk              (clk),
    .rst_n            (hub_reset_n),
    .core_reset_pin_n (rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  // REGISTER FILE
  rrg_reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (hub_reset_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .run              (run),
    .park             (park),
    .iter_max         (iter_max),
    .early_term       (early_term),
    .force_iterations (force_iterations),
    .min_sum_offset   (min_sum_offset),
    .reads            (reads),
    .table_select     (table_select),
    .refresh          (refresh),
    .base             (base),
    .step             (step),
    .selected_table   (hub_table),
    .parked           (hub_parked),
    .page_ready       (hub_page_ready),
    .turnaround       (hub_turnaround),
    .iteration_cycles (hub_iteration_cycles),
    .sent_valid       (sent_valid),
    .sent_channel     (sent_channel),
    .sent_status      (sent_status),
    .fit_valid        (fit_valid),
    .fit_channel      (fit_channel),
    .fit_threshold    (fit_threshold),
    .fit_margin       (fit_margin),
    .fit_edge         (fit_edge),
    .command_valid    (hub_ofs_valid),
    .command_read     (hub_ofs_read),
    .command_offset   (hub_ofs_offset),
    .sw_valid         (hub_sw_valid),
    .sw_read          (hub_sw_read),
    .sw_weight        (hub_sw_weight),
    .bin_valid        (hub_bin_valid),
    .bin_index        (hub_bin_index),
    .bin_total        (hub_bin_total),
    .bin_errors       (hub_bin_errors),
    .update_valid     (update_valid),
    .update_table     (update_table),
    .update_mask      (update_mask),
    .update_magnitude (update_magnitude),
    .update_invert    (update_invert),
    .fit_select       (fit_channel_select),
    .fit_index_select (fit_index_select),
    .fit_weight       (fit_weight)
  );

  // PAGE SEQUENCING AND TABLE REFRESH
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    rrg_page_seq u_page_seq (
      .clk         (clk),
      .rst_n       (hub_reset_n),
      .run         (run[channel]),
      .park        (park[channel]),
      .reads       (reads[channel]),
      .base        (base[channel]),
      .step        (step[channel]),
      .page_ready  (hub_page_ready[channel]),
      .sw_valid    (hub_sw_valid[channel]),
      .sw_read     (hub_sw_read[channel]),
      .fit_done    (fit_done[channel]),
      .ofs_valid   (hub_ofs_valid[channel]),
      .ofs_read    (hub_ofs_read[channel]),
      .ofs_offset  (hub_ofs_offset[channel]),
      .page_reads  (hub_reads[channel]),
      .fit_request (fit_request[channel]),
      .fit_reads   (fit_reads[channel]),
      .fit_base    (fit_base[channel]),
      .fit_step    (fit_step[channel])
    );

    rrg_table_refresh u_table_refresh (
      .clk              (clk),
      .rst_n            (hub_reset_n),
      .scan_en          (scan_en),
      .enable           (refresh[channel]),
      .table_select     (table_select[channel]),
      .bin_valid        (hub_bin_valid[channel]),
      .bin_index        (hub_bin_index[channel]),
      .bin_total        (hub_bin_total[channel]),
      .bin_errors       (hub_bin_errors[channel]),
      .bin_ok           (hub_bin_ok[channel]),
      .update_valid     (update_valid[channel]),
      .update_table     (update_table[channel]),
      .update_mask      (update_mask[channel]),
      .update_magnitude (update_magnitude[channel]),
      .update_invert    (update_invert[channel])
    );
  end

  // THRESHOLD FIT
  rrg_thresh_fit u_thresh_fit (
    .clk              (clk),
    .rst_n            (hub_reset_n),
    .request          (fit_request),
    .reads            (fit_reads),
    .base             (fit_base),
    .step             (fit_step),
    .channel_select   (fit_channel_select),
    .index_select     (fit_index_select),
    .selected_weight  (fit_weight),
    .done             (fit_done),
    .result_valid     (fit_valid),
    .result_channel   (fit_channel),
    .result_threshold (fit_threshold),
    .result_margin    (fit_margin),
    .result_edge      (fit_edge)
  );

  // AXI4-STREAM OUTPUT
  rrg_out_arbiter u_out_arbiter (
    .clk           (clk),
    .rst_n         (hub_reset_n),
    .scan_en       (scan_en),
    .port_enable   (hub_port_reset_n),
    .word_valid    (hub_word_valid),
    .word_ready    (hub_word_ready),
    .word_data     (hub_word_data),
    .word_last     (hub_word_last),
    .word_status   (hub_word_status),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .sent_valid    (sent_valid),
    .sent_channel  (sent_channel),
    .sent_status   (sent_status)
  );

  // TEST
  rrg_test_ctrl u_test_ctrl (
    .clk                  (clk),
    .scan_en              (scan_en),
    .mbist_en             (mbist_en),
    .partition_scan_out   (partition_scan_out),
    .partition_mbist_done (west_mbist_done),
    .partition_mbist_fail (west_mbist_fail),
    .scan_out             (scan_out),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail)
  );

endmodule
