// Sends each word of a valid and ready stream as a fixed number of narrower beats, low bits first.
module rrg_sp_narrow #(
  parameter  int WIDTH = 1,
  parameter  int BEATS = 1,
  localparam int BEAT_WIDTH = (WIDTH + BEATS - 1) / BEATS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BEAT_WIDTH-1:0] out_data
);

  localparam int HELD_WIDTH = BEATS * BEAT_WIDTH;
  localparam int COUNT_WIDTH = $clog2(BEATS + 1);

  logic [HELD_WIDTH-1:0]      held;
  logic [COUNT_WIDTH-1:0]     remaining;  // beats of the held word not yet accepted
  logic                       beat_done;
  logic                       word_done;
  logic                       load;
  logic                       held_clk;

  // HANDSHAKE
  assign out_valid = remaining != '0;
  assign beat_done = out_valid && out_ready;
  assign word_done = beat_done && remaining == COUNT_WIDTH'(1);
  assign in_ready = !out_valid || word_done;
  assign load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (load) begin
      remaining <= COUNT_WIDTH'(BEATS);
    end else if (beat_done) begin
      remaining <= remaining - 1'b1;
    end
  end

  // PAYLOAD
  rrg_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (load || beat_done),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (load) begin
      held <= HELD_WIDTH'(in_data);
    end else begin
      held <= held >> BEAT_WIDTH;
    end
  end

  assign out_data = held[BEAT_WIDTH-1:0];

endmodule
