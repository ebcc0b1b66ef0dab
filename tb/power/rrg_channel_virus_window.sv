// Activity window of the partition bench's virus run, for the power checks.
module rrg_channel_virus_window;

  rrg_channel_tb bench ();

  // WINDOW
  // From the first page fully in to the second codeword's last word: two decodes at the limit,
  // each with the next page streaming in, and the loads and output between them.
  string saif;
  int    lasts_in;
  int    codewords_sent;
  logic  counting;

  initial begin
    lasts_in = 0;
    codewords_sent = 0;
    counting = 1'b0;
    if (!$value$plusargs("saif=%s", saif)) begin
      $display("POWER FAIL no +saif= file");
      $finish;
    end
    $dumpfile(saif);
  end

  always @(posedge bench.clk) begin
    if (bench.rst_n && bench.ch_in_valid && bench.ch_in_ready && bench.ch_in_last) begin
      lasts_in++;
    end
    if (bench.rst_n && bench.sp_dec_valid && bench.sp_dec_ready && bench.sp_dec_last) begin
      codewords_sent++;
    end
  end

  initial begin
    wait (lasts_in > 0 && lasts_in == int'(bench.sp_cfg_reads));
    @(negedge bench.clk);
    counting = 1'b1;
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW start %0d ps", longint'($realtime * 1000.0));
    wait (codewords_sent == 2);
    @(negedge bench.clk);
    $display("POWER WINDOW end %0d ps", longint'($realtime * 1000.0));
    if (rrg_tb_pkg::failures != 0) begin
      $display("POWER FAIL the bench failed within the window");
    end else begin
      $display("POWER PASS %0d codewords checked", bench.codewords_out);
    end
    $finish;
  end

  final begin
    if (!counting) begin
      $display("POWER FAIL the run ended before the window opened");
    end
  end

endmodule
