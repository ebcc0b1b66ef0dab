// Collects a fixed number of beats, low bits first, into each word of a valid and ready stream.
module rrg_sp_widen #(
  parameter  int WIDTH = 1,
  parameter  int BEATS = 1,
  localparam int BEAT_WIDTH = (WIDTH + BEATS - 1) / BEATS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_WIDTH-1:0] in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data
);

  localparam int HELD_WIDTH = BEATS * BEAT_WIDTH;
  localparam int COUNT_WIDTH = $clog2(BEATS + 1);

  logic [HELD_WIDTH-1:0]      held;
  logic [COUNT_WIDTH-1:0]     collected;  // beats of the word taken so far
  logic                       take;
  logic                       held_clk;

  // HANDSHAKE
  assign out_valid = collected == COUNT_WIDTH'(BEATS);
  assign in_ready = !out_valid || out_ready;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected <= '0;
    end else if (take) begin
      collected <= out_valid ? COUNT_WIDTH'(1) : collected + 1'b1;
    end else if (out_valid && out_ready) begin
      collected <= '0;
    end
  end

  // PAYLOAD
  rrg_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= (held >> BEAT_WIDTH) | (HELD_WIDTH'(in_data) << (HELD_WIDTH - BEAT_WIDTH));
  end

  assign out_data = held[WIDTH-1:0];

endmodule
