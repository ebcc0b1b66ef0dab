// Rebuilds a table sent one entry a cycle and updates it whole once its last entry arrives.
module rrg_sp_table_rx #(
  parameter int                               ENTRIES = 8,
  parameter int                               ENTRY_WIDTH = 5,
  parameter logic [ENTRIES*ENTRY_WIDTH-1:0]   RESET_VALUE = '0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic                           in_last,
  input  logic [ENTRY_WIDTH-1:0]         in_entry,
  output logic [ENTRIES*ENTRY_WIDTH-1:0] table_out
);

  localparam int SHADOW_WIDTH = (ENTRIES - 1) * ENTRY_WIDTH;

  logic [SHADOW_WIDTH-1:0] shadow;  // entries 0 to ENTRIES - 2 of the round in progress
  logic                    shift;
  logic                    commit;
  logic                    shadow_clk;
  logic                    table_clk;

  assign shift = in_valid && !in_last;
  assign commit = in_valid && in_last;

  // ROUND IN PROGRESS
  rrg_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (shift),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= (shadow >> ENTRY_WIDTH) | (SHADOW_WIDTH'(in_entry) << (SHADOW_WIDTH - ENTRY_WIDTH));
  end

  // TABLE
  rrg_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (!rst_n || commit),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      table_out <= RESET_VALUE;
    end else begin
      table_out <= {in_entry, shadow};
    end
  end

endmodule
