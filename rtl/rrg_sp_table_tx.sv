// Sends a table down a narrow spine bus, one entry a cycle, whenever it differs from the copy last sent.
module rrg_sp_table_tx #(
  parameter int                               ENTRIES = 8,
  parameter int                               ENTRY_WIDTH = 5,
  parameter logic [ENTRIES*ENTRY_WIDTH-1:0]   RESET_VALUE = '0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [ENTRIES*ENTRY_WIDTH-1:0] table_in,
  output logic                           out_valid,
  output logic                           out_last,
  output logic [ENTRY_WIDTH-1:0]         out_entry
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  logic [ENTRIES*ENTRY_WIDTH-1:0] sent;
  logic [INDEX_WIDTH-1:0]         index;
  logic                           busy;
  logic                           start;
  logic                           sent_clk;

  // SEQUENCE
  // A round starts only between rounds, so the receiver always gets the
  // entries of one copy, 0 first.
  assign start = !busy && table_in != sent;
  assign out_valid = busy;
  assign out_last = busy && index == INDEX_WIDTH'(ENTRIES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      index <= '0;
    end else if (start) begin
      busy <= 1'b1;
      index <= '0;
    end else if (busy) begin
      busy <= !out_last;
      index <= out_last ? '0 : index + 1'b1;
    end
  end

  // COPY
  rrg_clock_gate u_sent_gate (
    .clk     (clk),
    .enable  (!rst_n || start),
    .test_en (scan_en),
    .gclk    (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (!rst_n) begin
      sent <= RESET_VALUE;
    end else begin
      sent <= table_in;
    end
  end

  assign out_entry = sent[index*ENTRY_WIDTH +: ENTRY_WIDTH];

endmodule
