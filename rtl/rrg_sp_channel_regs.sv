// CH_* registers of one channel, its LLR tables and its last-page record.
module rrg_sp_channel_regs
  import rrg_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          write_strobe,
  input  logic                          channel_hit,      // access addresses a channel block
  input  logic [7:0]                    access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   wdata,            // table halves store 5 bits of each byte
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          read_strobe,
  input  logic [31:0]                   rdata_in,         // previous block in the read chain
  output logic [31:0]                   rdata_out,
  output logic [2:0]                    reads,
  output logic [1:0]                    table_select,
  output logic                          refresh,
  output logic [7:0]                    base,
  output logic [7:0]                    step,
  output logic [39:0]                   selected_table,
  input  logic                          fit_valid,
  input  logic [11:0]                   fit_threshold,
  input  logic [11:0]                   fit_margin,
  input  logic                          fit_edge,
  input  logic                          sent_valid,
  input  logic [5:0]                    sent_status,
  input  logic [3:0]                    turnaround,
  input  logic [10:0]                   iteration_cycles,
  input  logic                          command_valid,
  input  logic [2:0]                    command_read,
  input  logic [7:0]                    command_offset,
  input  logic                          sw_valid,
  input  logic [2:0]                    sw_read,
  input  logic [10:0]                   sw_weight,
  input  logic                          bin_valid,
  input  logic [2:0]                    bin_index,
  input  logic [9:0]                    bin_total,
  input  logic [9:0]                    bin_errors,
  input  logic                          update_valid,
  input  logic [1:0]                    update_table,
  input  logic [7:0]                    update_mask,
  input  logic [7:0][3:0]               update_magnitude,
  input  logic [7:0]                    update_invert,
  input  logic                          fit_select,       // fit has taken this channel
  input  logic [READS_MAX-1:0]          fit_index_select,
  input  logic [10:0]                   fit_weight_in,
  output logic [10:0]                   fit_weight_out
);

  localparam int OFFSET_CFG = 'h00;
  localparam int OFFSET_OFS = 'h01;
  localparam int OFFSET_FIT = 'h02;
  localparam int OFFSET_STAT = 'h03;
  localparam int OFFSET_TABLE = 'h08;
  localparam int OFFSET_SW = 'h10;
  localparam int OFFSET_BIN = 'h18;

  // Table entries reset to +7, +5, +3, +1, -1, -3, -5, -7
  localparam logic [39:0] TABLE_RESET = {5'h17, 5'h15, 5'h13, 5'h11, 5'h01, 5'h03, 5'h05, 5'h07};

  logic [31:0][31:0] word;

  // DECODE
  // The selects are registered every cycle from the access address, as the
  // register file registers its global selects, so only the address crosses
  // the spine.
  logic        channel_select;
  logic [31:0] offset_select;
  logic        write_select;

  always_ff @(posedge clk) begin
    channel_select <= channel_hit && (access_addr[7:5] == 3'(CHANNEL));
    for (int index = 0; index < 32; index++) begin
      offset_select[index] <= (access_addr[4:0] == 5'(index));
    end
  end

  assign write_select = write_strobe && channel_select;

  // CH_CFG AND CH_OFS
  logic [5:0]  cfg_value;
  logic [15:0] ofs_value;
  logic        cfg_clk;
  logic        ofs_clk;

  rrg_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (!rst_n || (write_select && offset_select[OFFSET_CFG])),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_value <= 6'h07;
    end else begin
      cfg_value <= wdata[5:0];
    end
  end

  rrg_clock_gate u_ofs_gate (
    .clk     (clk),
    .enable  (!rst_n || (write_select && offset_select[OFFSET_OFS])),
    .test_en (scan_en),
    .gclk    (ofs_clk)
  );

  always_ff @(posedge ofs_clk) begin
    if (!rst_n) begin
      ofs_value <= 16'h0800;
    end else begin
      ofs_value <= wdata[15:0];
    end
  end

  assign reads = cfg_value[2:0];
  assign table_select = cfg_value[4:3];
  assign refresh = cfg_value[5];
  assign base = ofs_value[7:0];
  assign step = ofs_value[15:8];

  // CH_FIT
  logic [31:0] fit_value;
  logic        fit_clk;

  rrg_clock_gate u_fit_gate (
    .clk     (clk),
    .enable  (!rst_n || fit_valid),
    .test_en (scan_en),
    .gclk    (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    if (!rst_n) begin
      fit_value <= 32'd0;
    end else begin
      fit_value <= {1'b1, 6'd0, fit_edge, fit_margin, fit_threshold};
    end
  end

  // CH_STAT
  logic [5:0] last_status;
  logic [7:0] sent_count;
  logic       stat_clk;

  rrg_clock_gate u_stat_gate (
    .clk     (clk),
    .enable  (!rst_n || sent_valid),
    .test_en (scan_en),
    .gclk    (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    if (!rst_n) begin
      last_status <= 6'd0;
      sent_count <= 8'd0;
    end else begin
      last_status <= sent_status;
      sent_count <= sent_count + 8'd1;
    end
  end

  // CH_TBL
  // A refresh writes every entry of its report in one cycle. A register
  // write to a half in that cycle takes the whole half, and the other half
  // still takes the refresh.
  logic [3:0][7:0][4:0] table_entry;

  for (genvar table_index = 0; table_index < 4; table_index++) begin : g_table
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic       write_hit;
      logic       refresh_hit;
      logic       entry_clk;
      logic [4:0] value;

      assign write_hit = write_select && offset_select[OFFSET_TABLE + 2 * table_index + entry / 4];
      assign refresh_hit = update_valid && (update_table == 2'(table_index)) && update_mask[entry];

      rrg_clock_gate u_gate (
        .clk     (clk),
        .enable  (!rst_n || write_hit || refresh_hit),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          value <= TABLE_RESET[5 * entry +: 5];
        end else if (write_hit) begin
          value <= wdata[8 * (entry % 4) +: 5];
        end else begin
          value <= {value[4] ^ update_invert[entry], update_magnitude[entry]};
        end
      end

      assign table_entry[table_index][entry] = value;
    end
  end

  assign selected_table = table_entry[table_select];

  // CH_SW
  // A read's offset waits beside its command until the read's weight arrives,
  // so each entry keeps the last completed read of that number
  logic [10:0] weight_d;
  logic [7:0]  offset_d;
  logic [7:0]  pending_d;

  assign weight_d = !rst_n ? 11'd0 : sw_weight;
  assign pending_d = !rst_n ? 8'd0 : command_offset;

  logic [READS_MAX-1:0][10:0] weights;
  logic [READS_MAX-1:0][7:0] offsets;
  logic [READS_MAX-1:0][7:0] pending;

  for (genvar read_index = 0; read_index < READS_MAX; read_index++) begin : g_record
    logic        report_clk;
    logic        command_clk;
    logic [10:0] weight_value;
    logic [7:0]  offset_value;
    logic [7:0]  pending_value;

    rrg_clock_gate u_command_gate (
      .clk     (clk),
      .enable  (!rst_n || (command_valid && command_read == 3'(read_index))),
      .test_en (scan_en),
      .gclk    (command_clk)
    );

    always_ff @(posedge command_clk) begin
      pending_value <= pending_d;
    end

    rrg_clock_gate u_report_gate (
      .clk     (clk),
      .enable  (!rst_n || (sw_valid && sw_read == 3'(read_index))),
      .test_en (scan_en),
      .gclk    (report_clk)
    );

    always_ff @(posedge report_clk) begin
      weight_value <= weight_d;
      offset_value <= offset_d;
    end

    assign pending[read_index] = pending_value;
    assign weights[read_index] = weight_value;
    assign offsets[read_index] = offset_value;
  end

  assign offset_d = !rst_n ? 8'd0 : pending[sw_read];

  // FIT WEIGHT
  logic [10:0] fit_weight;

  always_comb begin
    fit_weight = '0;
    for (int read_index = 0; read_index < READS_MAX; read_index++) begin
      fit_weight = fit_weight | (weights[read_index] & {11{fit_select && fit_index_select[read_index]}});
    end
  end

  assign fit_weight_out = fit_weight | fit_weight_in;

  // CH_BIN
  logic [7:0][19:0] bin_value;
  logic [19:0]      bin_d;

  assign bin_d = !rst_n ? 20'd0 : {bin_errors, bin_total};

  for (genvar bin = 0; bin < 8; bin++) begin : g_bin
    logic        bin_clk;
    logic [19:0] value;

    rrg_clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || (bin_valid && bin_index == 3'(bin))),
      .test_en (scan_en),
      .gclk    (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      value <= bin_d;
    end

    assign bin_value[bin] = value;
  end

  // READ
  assign word[OFFSET_CFG] = {26'd0, cfg_value};
  assign word[OFFSET_OFS] = {16'd0, ofs_value};
  assign word[OFFSET_FIT] = fit_value;
  assign word[OFFSET_STAT] = {sent_count, 3'd0, iteration_cycles, turnaround, last_status};
  assign word[OFFSET_STAT+1] = 32'd0;
  assign word[OFFSET_STAT+2] = 32'd0;
  assign word[OFFSET_STAT+3] = 32'd0;
  assign word[OFFSET_STAT+4] = 32'd0;
  assign word[OFFSET_SW+READS_MAX] = 32'd0;

  for (genvar half = 0; half < 8; half++) begin : g_table_word
    assign word[OFFSET_TABLE + half] = {3'd0, table_entry[half/2][4*(half%2)+3], 3'd0, table_entry[half/2][4*(half%2)+2],
                                        3'd0, table_entry[half/2][4*(half%2)+1], 3'd0, table_entry[half/2][4*(half%2)]};
  end

  for (genvar read_index = 0; read_index < READS_MAX; read_index++) begin : g_record_word
    assign word[OFFSET_SW + read_index] = {8'd0, offsets[read_index], 5'd0, weights[read_index]};
  end

  for (genvar bin = 0; bin < 8; bin++) begin : g_bin_word
    assign word[OFFSET_BIN + bin] = {6'd0, bin_value[bin][19:10], 6'd0, bin_value[bin][9:0]};
  end

  logic [31:0] read_word;
  logic [31:0] rdata;
  logic        rdata_clk;

  always_comb begin
    read_word = '0;
    for (int offset = 0; offset < 32; offset++) begin
      read_word = read_word | (word[offset] & {32{offset_select[offset]}});
    end
  end

  // Every block loads on every read, so the blocks not addressed hold 0 for
  // the OR along the chain. No reset is needed because a read loads every
  // block before the register file takes the chain's word.
  rrg_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_strobe),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_word & {32{channel_select}};
  end

  assign rdata_out = rdata | rdata_in;

endmodule
