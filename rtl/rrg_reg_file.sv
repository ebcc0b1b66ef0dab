// Register file on clk: global registers, per-channel registers, read mux.
module rrg_reg_file
  import rrg_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     access_valid,
  input  logic                                     access_write,
  input  logic [11:0]                              access_addr,
  input  logic [31:0]                              access_wdata,
  output logic                                     access_done,
  output logic [31:0]                              access_rdata,
  output logic [CHANNELS-1:0]                      run,
  output logic [CHANNELS-1:0]                      park,
  output logic [3:0]                               iter_max,
  output logic                                     early_term,
  output logic                                     force_iterations,
  output logic [1:0]                               min_sum_offset,
  output logic [CHANNELS-1:0][2:0]                 reads,
  output logic [CHANNELS-1:0][1:0]                 table_select,
  output logic [CHANNELS-1:0]                      refresh,
  output logic [CHANNELS-1:0][7:0]                 base,
  output logic [CHANNELS-1:0][7:0]                 step,
  output logic [CHANNELS-1:0][39:0]                selected_table,
  input  logic [CHANNELS-1:0]                      parked,
  input  logic [CHANNELS-1:0]                      page_ready,
  input  logic [CHANNELS-1:0][3:0]                 turnaround,
  input  logic [CHANNELS-1:0][10:0]                iteration_cycles,
  input  logic                                     sent_valid,
  input  logic [2:0]                               sent_channel,
  input  logic [5:0]                               sent_status,
  input  logic                                     fit_valid,
  input  logic [2:0]                               fit_channel,
  input  logic [11:0]                              fit_threshold,
  input  logic [11:0]                              fit_margin,
  input  logic                                     fit_edge,
  input  logic [CHANNELS-1:0]                      command_valid,
  input  logic [CHANNELS-1:0][2:0]                 command_read,
  input  logic [CHANNELS-1:0][7:0]                 command_offset,
  input  logic [CHANNELS-1:0]                      sw_valid,
  input  logic [CHANNELS-1:0][2:0]                 sw_read,
  input  logic [CHANNELS-1:0][10:0]                sw_weight,
  input  logic [CHANNELS-1:0]                      bin_valid,
  input  logic [CHANNELS-1:0][2:0]                 bin_index,
  input  logic [CHANNELS-1:0][9:0]                 bin_total,
  input  logic [CHANNELS-1:0][9:0]                 bin_errors,
  input  logic [CHANNELS-1:0]                      update_valid,
  input  logic [CHANNELS-1:0][1:0]                 update_table,
  input  logic [CHANNELS-1:0][7:0]                 update_mask,
  input  logic [CHANNELS-1:0][7:0][3:0]            update_magnitude,
  input  logic [CHANNELS-1:0][7:0]                 update_invert,
  input  logic [CHANNELS-1:0]                      fit_select,
  input  logic [READS_MAX-1:0]                     fit_index_select,
  output logic [10:0]                              fit_weight
);

  localparam int ADDRESS_INFO = 0;
  localparam int ADDRESS_CTRL = 1;
  localparam int ADDRESS_STATUS = 2;
  localparam int ADDRESS_DEC = 3;

  // DECODE
  // The access fields stay in the port's registers for the whole access, so
  // the decoded selects are simply registered every cycle. The channel and
  // offset selects are registered in the channel blocks from the address.
  logic                read_strobe;
  logic                collect_strobe;   // channel words registered
  logic                write_strobe;
  logic [3:0]          global_select;
  logic                global_hit;
  logic                channel_hit;

  assign global_hit = (access_addr[11:2] == 10'd0);
  assign channel_hit = (access_addr[11:8] == 4'h1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_strobe <= 1'b0;
      collect_strobe <= 1'b0;
      write_strobe <= 1'b0;
      access_done <= 1'b0;
    end else begin
      read_strobe <= access_valid && !access_write;
      collect_strobe <= read_strobe;
      write_strobe <= access_valid && access_write;
      access_done <= collect_strobe || write_strobe;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      global_select[index] <= global_hit && (access_addr[1:0] == 2'(index));
    end
  end

  // CTRL AND DEC
  logic [15:0] ctrl_value;
  logic [7:0]  dec_value;
  logic        ctrl_clk;
  logic        dec_clk;

  rrg_clock_gate u_ctrl_gate (
    .clk     (clk),
    .enable  (!rst_n || (write_strobe && global_select[ADDRESS_CTRL])),
    .test_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      ctrl_value <= 16'd0;
    end else begin
      ctrl_value <= access_wdata[15:0];
    end
  end

  rrg_clock_gate u_dec_gate (
    .clk     (clk),
    .enable  (!rst_n || (write_strobe && global_select[ADDRESS_DEC])),
    .test_en (scan_en),
    .gclk    (dec_clk)
  );

  // iter_max 10, early_term 1, force 0, offset 1
  always_ff @(posedge dec_clk) begin
    if (!rst_n) begin
      dec_value <= 8'h5a;
    end else begin
      dec_value <= access_wdata[7:0];
    end
  end

  assign run = ctrl_value[7:0];
  assign park = ctrl_value[15:8];
  assign iter_max = dec_value[3:0];
  assign early_term = dec_value[4];
  assign force_iterations = dec_value[5];
  assign min_sum_offset = dec_value[7:6];

  // CHAIN ORDER
  // Follows the floorplan's columns, from each end of the spine to the middle.
  // Three bits a position, west chain (0, 4, 1, 5) in the low half and
  // east chain (3, 7, 2, 6) in the high half, each from its end of the
  // spine. A flat vector, since Icarus takes no array parameter.
  localparam int CHAIN_LENGTH = CHANNELS / 2;
  localparam logic [3*CHANNELS-1:0] CHAIN_ORDER = 24'hcbba60;

  function automatic int chain_channel(int side, int position);
    chain_channel = int'(CHAIN_ORDER[3 * (side * CHAIN_LENGTH + position) +: 3]);
  endfunction

  function automatic int chain_end(int side);
    chain_end = chain_channel(side, CHAIN_LENGTH - 1);
  endfunction

  function automatic int chain_previous(int channel);
    chain_previous = CHANNELS;
    for (int side = 0; side < 2; side++) begin
      for (int position = 1; position < CHAIN_LENGTH; position++) begin
        if (chain_channel(side, position) == channel) begin
          chain_previous = chain_channel(side, position - 1);
        end
      end
    end
  endfunction

  localparam int WEST_END = chain_end(0);
  localparam int EAST_END = chain_end(1);

  // CHANNEL REGISTERS
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int PREVIOUS = chain_previous(channel);

    logic [31:0] rdata_in;
    logic [31:0] rdata_out;
    logic [10:0] fit_weight_in;
    logic [10:0] fit_weight_out;

    if (PREVIOUS == CHANNELS) begin : g_end
      assign rdata_in = '0;
      assign fit_weight_in = '0;
    end else begin : g_next
      assign rdata_in = g_channel[PREVIOUS].rdata_out;
      assign fit_weight_in = g_channel[PREVIOUS].fit_weight_out;
    end

    rrg_sp_channel_regs #(
      .CHANNEL (channel)
    ) u_regs (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write_strobe     (write_strobe),
      .channel_hit      (channel_hit),
      .access_addr      (access_addr[7:0]),
      .wdata            (access_wdata),
      .read_strobe      (read_strobe),
      .rdata_in         (rdata_in),
      .rdata_out        (rdata_out),
      .reads            (reads[channel]),
      .table_select     (table_select[channel]),
      .refresh          (refresh[channel]),
      .base             (base[channel]),
      .step             (step[channel]),
      .selected_table   (selected_table[channel]),
      .fit_valid        (fit_valid && (fit_channel == 3'(channel))),
      .fit_threshold    (fit_threshold),
      .fit_margin       (fit_margin),
      .fit_edge         (fit_edge),
      .sent_valid       (sent_valid && (sent_channel == 3'(channel))),
      .sent_status      (sent_status),
      .turnaround       (turnaround[channel]),
      .iteration_cycles (iteration_cycles[channel]),
      .command_valid    (command_valid[channel]),
      .command_read     (command_read[channel]),
      .command_offset   (command_offset[channel]),
      .sw_valid         (sw_valid[channel]),
      .sw_read          (sw_read[channel]),
      .sw_weight        (sw_weight[channel]),
      .bin_valid        (bin_valid[channel]),
      .bin_index        (bin_index[channel]),
      .bin_total        (bin_total[channel]),
      .bin_errors       (bin_errors[channel]),
      .update_valid     (update_valid[channel]),
      .update_table     (update_table[channel]),
      .update_mask      (update_mask[channel]),
      .update_magnitude (update_magnitude[channel]),
      .update_invert    (update_invert[channel]),
      .fit_select       (fit_select[channel]),
      .fit_index_select (fit_index_select),
      .fit_weight_in    (fit_weight_in),
      .fit_weight_out   (fit_weight_out)
    );
  end

  // FIT WEIGHT
  assign fit_weight = g_channel[WEST_END].fit_weight_out | g_channel[EAST_END].fit_weight_out;

  // READ
  // The channel blocks sit beside their partitions along the spine, so each
  // registers its own gated word at the edge after read_strobe and ORs it
  // into its chain. The global word is registered at the same edge, and
  // access_rdata takes the OR of it and the two chain ends one cycle later.
  logic [3:0][15:0] global_word;
  logic [15:0]      global_value;
  logic [15:0]      global_rdata;
  logic             global_clk;
  logic [31:0]      read_value;
  logic             rdata_clk;

  assign global_word[ADDRESS_INFO] = {8'(CHANNELS), 8'(LANES)};
  assign global_word[ADDRESS_CTRL] = ctrl_value;
  assign global_word[ADDRESS_STATUS] = {page_ready, parked};
  assign global_word[ADDRESS_DEC] = {8'd0, dec_value};

  always_comb begin
    global_value = '0;
    for (int index = 0; index < 4; index++) begin
      global_value = global_value | (global_word[index] & {16{global_select[index]}});
    end
  end

  rrg_clock_gate u_global_gate (
    .clk     (clk),
    .enable  (read_strobe),
    .test_en (scan_en),
    .gclk    (global_clk)
  );

  always_ff @(posedge global_clk) begin
    global_rdata <= global_value;
  end

  assign read_value = {16'd0, global_rdata} | g_channel[WEST_END].rdata_out | g_channel[EAST_END].rdata_out;

  // The read data register has no reset. It is loaded only by a read and
  // holds until the next one, so the cfg_clk side can sample it after a
  // core reset has cleared the handshake.
  rrg_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (collect_strobe),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= read_value;
  end

endmodule
