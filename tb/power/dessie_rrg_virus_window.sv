// Activity window of the top bench's virus run, for the power checks.
module dessie_rrg_virus_window;
  import rrg_tb_pkg::CHANNELS;

  dessie_rrg_tb bench ();

  // WINDOW
  // From the moment every channel holds its first full page to the last of the eight first
  // codewords on the stream: eight decodes at the limit, each with its next page streaming in.
  string saif;
  int    lasts_in [CHANNELS];
  int    codewords_sent;
  logic  counting;

  function automatic logic all_pages_in();
    foreach (lasts_in[n]) begin
      if (lasts_in[n] < rrg_pkg::READS_MAX) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    foreach (lasts_in[n]) begin
      lasts_in[n] = 0;
    end
    codewords_sent = 0;
    counting = 1'b0;
    if (!$value$plusargs("saif=%s", saif)) begin
      $display("POWER FAIL no +saif= file");
      $finish;
    end
    $dumpfile(saif);
  end

  always @(posedge bench.clk) begin
    for (int n = 0; n < CHANNELS; n++) begin
      if (bench.rst_n && bench.ch_in_valid[n] && bench.ch_in_ready[n] && bench.ch_in_last[n]) begin
        lasts_in[n]++;
      end
    end
    if (bench.rst_n && bench.m_axis_tvalid && bench.m_axis_tready && bench.m_axis_tlast) begin
      codewords_sent++;
    end
  end

  initial begin
    wait (all_pages_in());
    @(negedge bench.clk);
    counting = 1'b1;
    $dumpvars(0, bench.dut);
    $display("POWER WINDOW start %0d ps", longint'($realtime * 1000.0));
    wait (codewords_sent == CHANNELS);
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
