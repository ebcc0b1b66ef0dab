// Always-on reset, BIST and park control around the partition's root clock gate.
module rrg_clock_ctrl (
  input  logic clk,
  input  logic rst_n,            // pin, synchronous
  input  logic scan_en,
  input  logic test_mode,
  input  logic mbist_en,
  input  logic park_request,     // sp_cfg_park
  input  logic channel_idle,
  output logic clk_root,
  output logic func_rst_n,
  output logic gate_force,
  output logic bist_hold,
  output logic bist_run,
  output logic park_pending,
  output logic parked
);

  logic test_mode_q;
  logic channel_idle_q;
  logic gate_closed;
  logic root_enable;

  // TEST INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
      test_mode_q <= 1'b0;
      bist_run <= 1'b0;
    end else begin
      bist_hold <= mbist_en;
      test_mode_q <= test_mode;
      bist_run <= bist_hold && !test_mode_q;
    end
  end

  // FUNCTIONAL RESET
  // BIST holds the functional logic in reset, so the same register opens
  // every gate for both.
  always_ff @(posedge clk) begin
    func_rst_n <= rst_n && !bist_hold;
  end

  assign gate_force = !func_rst_n;

  // PARK STATE
  // The park request register has no reset, so that a request held through
  // reset already closes ready in the first cycle after it.
  always_ff @(posedge clk) begin
    park_pending <= park_request;
  end

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      channel_idle_q <= 1'b0;
      gate_closed <= 1'b0;
    end else begin
      channel_idle_q <= channel_idle;
      if (!park_pending) begin
        gate_closed <= 1'b0;
      end else if (channel_idle_q) begin
        gate_closed <= 1'b1;
      end
    end
  end

  // Raise parked only once the gate has stopped the clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= 1'b0;
    end else begin
      parked <= gate_closed && func_rst_n;
    end
  end

  // ROOT GATE
  // The reset pin opens the gate directly: gate_force follows it one edge
  // late, and a gate that powers up closed would otherwise miss the first
  // reset edge of the registers behind it. The gate has its own copy of
  // gate_force, because synthesis otherwise shares the pin's term with the
  // functional resets, and that shared gate is placed among the units.
  logic root_force;

  always_ff @(posedge clk) begin
    root_force <= !rst_n || bist_hold;
  end

  assign root_enable = !gate_closed || root_force || !rst_n;

  rrg_clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .test_en (scan_en),
    .gclk    (clk_root)
  );

endmodule
