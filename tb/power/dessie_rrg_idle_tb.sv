// Top with every channel parked and both clocks running, for the idle power check.
module dessie_rrg_idle_tb;

  localparam int IDLE_CYCLES = 4000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;

  // CLOCKS
  logic clk;
  logic cfg_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #0.625;
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // DESIGN
  logic         rst_n;
  logic         cfg_rst_n;
  logic [7:0]   in_valid;
  logic [15:0]  in_data;
  logic [7:0]   in_last;
  logic         m_axis_tready;
  logic         test_mode;
  logic         scan_en;
  logic         mbist_en;
  logic [33:0]  scan_in;
  logic [7:0]   in_ready;
  logic [7:0]   ofs_valid;
  logic         m_axis_tvalid;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [33:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  dessie_rrg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .ch0_in_valid   (in_valid[0]),
    .ch0_in_data    (in_data),
    .ch0_in_last    (in_last[0]),
    .ch0_in_ready   (in_ready[0]),
    .ch0_ofs_valid  (ofs_valid[0]),
    .ch0_ofs_read   (),
    .ch0_ofs_offset (),
    .ch1_in_valid   (in_valid[1]),
    .ch1_in_data    (in_data),
    .ch1_in_last    (in_last[1]),
    .ch1_in_ready   (in_ready[1]),
    .ch1_ofs_valid  (ofs_valid[1]),
    .ch1_ofs_read   (),
    .ch1_ofs_offset (),
    .ch2_in_valid   (in_valid[2]),
    .ch2_in_data    (in_data),
    .ch2_in_last    (in_last[2]),
    .ch2_in_ready   (in_ready[2]),
    .ch2_ofs_valid  (ofs_valid[2]),
    .ch2_ofs_read   (),
    .ch2_ofs_offset (),
    .ch3_in_valid   (in_valid[3]),
    .ch3_in_data    (in_data),
    .ch3_in_last    (in_last[3]),
    .ch3_in_ready   (in_ready[3]),
    .ch3_ofs_valid  (ofs_valid[3]),
    .ch3_ofs_read   (),
    .ch3_ofs_offset (),
    .ch4_in_valid   (in_valid[4]),
    .ch4_in_data    (in_data),
    .ch4_in_last    (in_last[4]),
    .ch4_in_ready   (in_ready[4]),
    .ch4_ofs_valid  (ofs_valid[4]),
    .ch4_ofs_read   (),
    .ch4_ofs_offset (),
    .ch5_in_valid   (in_valid[5]),
    .ch5_in_data    (in_data),
    .ch5_in_last    (in_last[5]),
    .ch5_in_ready   (in_ready[5]),
    .ch5_ofs_valid  (ofs_valid[5]),
    .ch5_ofs_read   (),
    .ch5_ofs_offset (),
    .ch6_in_valid   (in_valid[6]),
    .ch6_in_data    (in_data),
    .ch6_in_last    (in_last[6]),
    .ch6_in_ready   (in_ready[6]),
    .ch6_ofs_valid  (ofs_valid[6]),
    .ch6_ofs_read   (),
    .ch6_ofs_offset (),
    .ch7_in_valid   (in_valid[7]),
    .ch7_in_data    (in_data),
    .ch7_in_last    (in_last[7]),
    .ch7_in_ready   (in_ready[7]),
    .ch7_ofs_valid  (ofs_valid[7]),
    .ch7_ofs_read   (),
    .ch7_ofs_offset (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tid    (),
    .m_axis_tuser  (),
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

  // REGISTER PORT
  // The port is driven on the falling edge of cfg_clk, so that no request races the edge that
  // samples it.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 20) begin
        $display("POWER FAIL register %03h not acknowledged", address);
        $finish;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge cfg_clk);
    end while (reg_ack);
  endtask

  // RUN
  // Every channel is parked from reset through CTRL, and the window opens once STATUS shows
  // all eight parked. The register port is then left alone. The quiet inputs are variables
  // rather than constants, because Verilator's constant propagation through the flat netlist
  // takes hours.
  string saif;
  logic [31:0] status;
  int    polls;
  int    problems;

  initial begin
    problems = 0;
    in_valid = '0;
    in_data = '0;
    in_last = '0;
    m_axis_tready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    if (!$value$plusargs("saif=%s", saif)) begin
      $display("POWER FAIL no +saif= file");
      $finish;
    end
    $dumpfile(saif);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    access(1'b1, CTRL, 32'h0000_ff00, status);
    polls = 0;
    do begin
      access(1'b0, STATUS, '0, status);
      polls++;
      if (polls > 20) begin
        $display("POWER FAIL channels not parked, STATUS %08h", status);
        $finish;
      end
    end while (status[7:0] != 8'hff);
    repeat (8) @(posedge clk);
    @(negedge clk);
    $dumpvars(0, dut);
    $display("POWER WINDOW start %0d ps", longint'($realtime * 1000.0));
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (in_ready != '0 || ofs_valid != '0 || m_axis_tvalid) begin
        problems++;
      end
    end
    @(negedge clk);
    $display("POWER WINDOW end %0d ps", longint'($realtime * 1000.0));
    if (problems != 0) begin
      $display("POWER FAIL %0d cycles with a channel or the stream active", problems);
    end else begin
      $display("POWER PASS parked for %0d cycles", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
