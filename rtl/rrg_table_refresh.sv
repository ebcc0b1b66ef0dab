// LLR table refresh of one channel from its bin statistics.
module rrg_table_refresh (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,
  input  logic [1:0]      table_select,
  input  logic            bin_valid,
  input  logic [2:0]      bin_index,
  input  logic [9:0]      bin_total,
  input  logic [9:0]      bin_errors,
  input  logic            bin_ok,
  output logic            update_valid,
  output logic [1:0]      update_table,
  output logic [7:0]      update_mask,
  output logic [7:0][3:0] update_magnitude,
  output logic [7:0]      update_invert
);

  // L(x) = 8n + T[f], n the leading one of x and f the three bits below it
  function automatic logic [6:0] log_code(input logic [10:0] value);
    logic [3:0]  position;
    logic [13:0] extended;
    logic [2:0]  fraction;
    logic [2:0]  table_value;
    position = 4'd0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (value[bit_index]) begin
        position = 4'(bit_index);
      end
    end
    extended = {value, 3'b000};
    fraction = extended[position +: 3];
    case (fraction)
      3'd0: table_value = 3'd0;
      3'd1: table_value = 3'd1;
      3'd2: table_value = 3'd3;
      3'd3: table_value = 3'd4;
      3'd4: table_value = 3'd5;
      3'd5: table_value = 3'd6;
      3'd6: table_value = 3'd6;
      default: table_value = 3'd7;
    endcase
    return {position, table_value};
  endfunction

  // REPORT
  // CH_CFG is taken with bin 0 and held until the report's one write. The
  // partition sends its next report only after a whole codeword's output,
  // so the hold never meets the next bin 0.
  logic       first_bin;
  logic       report_enable;
  logic [1:0] report_table;

  assign first_bin = bin_valid && (bin_index == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_enable <= 1'b0;
    end else if (first_bin) begin
      report_enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (first_bin) begin
      report_table <= table_select;
    end
  end

  assign update_table = report_table;

  // COUNTS
  logic        counts_valid;
  logic        counts_last;
  logic        counts_refresh;
  logic [10:0] correct_plus_one;
  logic [10:0] errors_plus_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_valid <= 1'b0;
    end else begin
      counts_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    counts_last <= bin_index == 3'd7;
    counts_refresh <= bin_ok && (bin_total >= 10'd16);
    correct_plus_one <= {1'b0, bin_total - bin_errors} + 11'd1;
    errors_plus_one <= {1'b0, bin_errors} + 11'd1;
  end

  // LOG CODES
  logic       logs_valid;
  logic       logs_last;
  logic       logs_refresh;
  logic [6:0] log_correct;
  logic [6:0] log_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logs_valid <= 1'b0;
    end else begin
      logs_valid <= counts_valid;
    end
  end

  always_ff @(posedge clk) begin
    logs_last <= counts_last;
    logs_refresh <= counts_refresh;
    log_correct <= log_code(correct_plus_one);
    log_errors <= log_code(errors_plus_one);
  end

  // DIFFERENCE OF THE LOG CODES
  logic       difference_valid;
  logic       difference_last;
  logic       difference_refresh;
  logic [6:0] difference_magnitude;
  logic       difference_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= logs_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_last <= logs_last;
    difference_refresh <= logs_refresh;
    difference_negative <= log_correct < log_errors;
    difference_magnitude <= (log_correct < log_errors) ? log_errors - log_correct : log_correct - log_errors;
  end

  // NEW MAGNITUDE
  // L is at most 87, so |d| x 11 + 32 stays below 1,024 and needs no clamp
  logic [9:0] scaled;

  assign scaled = ({3'b000, difference_magnitude} << 3) + ({3'b000, difference_magnitude} << 1) + {3'b000, difference_magnitude} + 10'd32;

  // ENTRIES OF THE REPORT
  // Bins arrive in order on consecutive cycles and shift in from entry 7,
  // so after bin 7 every entry sits at its own index.
  logic entries_clk;

  rrg_clock_gate u_entries_gate (
    .clk     (clk),
    .enable  (difference_valid),
    .test_en (scan_en),
    .gclk    (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    update_mask <= {difference_refresh, update_mask[7:1]};
    update_magnitude <= {4'(scaled >> 6), update_magnitude[7:1]};
    update_invert <= {difference_negative, update_invert[7:1]};
  end

  // ONE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= difference_valid && difference_last && report_enable;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(first_bin && (counts_valid || logs_valid || difference_valid)))
        else $error("bin report started while the last one is still being refreshed");
    end
  end

endmodule
