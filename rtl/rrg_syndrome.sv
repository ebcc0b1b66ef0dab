// Syndrome weight of each read, accumulated column by column as the read streams in.
module rrg_syndrome
  import rrg_code_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,     // pin, for sp_sw_valid
  input  logic        gate_force,
  input  logic        test_en,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [6:0]  word_addr,
  input  logic [2:0]  word_read,

  output logic        sp_sw_valid,
  output logic [2:0]  sp_sw_read,
  output logic [10:0] sp_sw_weight,

  output logic        idle
);

  // COLUMN VIEW OF THE CODE
  // Column c sits at position c/2 of each layer that holds it. Slot s of
  // column c is the s-th of those layers in ascending order.
  function automatic logic [9:0] slot_entry(int column, int slot);
    int         seen;
    logic [9:0] found;
    seen = 0;
    found = '0;
    for (int layer = 0; layer < 8; layer++) begin
      if (int'(code_col(layer[2:0], 5'(column / 2))) == column) begin
        if (seen == slot) begin
          found = {layer[2:0], code_shift(layer[2:0], 5'(column / 2))};
        end
        seen++;
      end
    end
    return found;
  endfunction

  // The count takes the layers that column 63 misses first, so that it
  // reaches each layer of column 63 only after that layer's last update.
  // Column 63 sits at position 31 of the layers that hold it.
  function automatic logic [23:0] count_order();
    logic [23:0] order;
    int          step;
    order = '0;
    step = 0;
    for (int layer = 0; layer < 8; layer++) begin
      if (code_col(layer[2:0], 5'd31) != 6'd63) begin
        order[3*step +: 3] = layer[2:0];
        step++;
      end
    end
    for (int layer = 0; layer < 8; layer++) begin
      if (code_col(layer[2:0], 5'd31) == 6'd63) begin
        order[3*step +: 3] = layer[2:0];
        step++;
      end
    end
    return order;
  endfunction

  localparam logic [23:0] ORDER = count_order();

  function automatic logic [3:0] ones8(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < 8; index++) begin
      total = total + {3'd0, bits[index]};
    end
    return total;
  endfunction

  logic           clk_syndrome;
  logic           syndrome_enable;
  logic           column_capture;
  logic [63:0]    half_q;
  logic [5:0]     half_column;
  logic           half_loaded;
  logic [127:0]   column_q;
  logic [5:0]     column_index;
  logic           rotate_busy;
  logic [1:0]     slot;
  logic [7:0]     entry_index;
  logic [9:0]     next_entry;
  logic [9:0]     slot_rom [256];
  logic [6:0]     shift_q;
  logic [2:0]     slot_layer_q;
  logic [255:0]   doubled;
  logic [127:0]   rotated;
  logic [127:0]   syndrome_q [8];
  logic [7:0]     layer_fresh;
  logic           count_busy;
  logic [2:0]     count_step;
  logic [2:0]     count_layer;
  logic [2:0]     count_read;
  logic [127:0]   count_slice;
  logic [15:0][3:0] partial_q;
  logic           partial_valid;
  logic           partial_first;
  logic           partial_last;
  logic [7:0]     layer_sum;
  logic [7:0]     layer_weight_q;
  logic           layer_valid;
  logic           layer_first;
  logic           layer_last;
  logic [10:0]    running_weight;
  logic [10:0]    weight_next;

  assign column_capture = word_valid && word_addr[0];

  // CLOCK GATE
  assign syndrome_enable = gate_force || word_valid || !idle;

  rrg_clock_gate u_syndrome_gate (
    .clk     (clk),
    .enable  (syndrome_enable),
    .test_en (test_en),
    .gclk    (clk_syndrome)
  );

  // COLUMN ASSEMBLY
  always_ff @(posedge clk_syndrome) begin
    if (word_valid && !word_addr[0]) begin
      half_q <= word_data;
      half_column <= word_addr[6:1];
    end
    if (column_capture) begin
      column_q <= {word_data, half_q};
      column_index <= half_column;
    end
  end

  // ROTATION, ONE LAYER A CYCLE
  // The first slot of a column is looked up once its first half is in, at
  // least three cycles before the second half completes the column.
  always_ff @(posedge clk_syndrome) begin
    if (!rst_n) begin
      half_loaded <= 1'b0;
    end else begin
      half_loaded <= word_valid && !word_addr[0];
    end
  end

  assign entry_index = half_loaded ? {half_column, 2'd0} : {column_index, slot + 2'd1};

  for (genvar column = 0; column < 64; column++) begin : g_column
    for (genvar rank = 0; rank < 4; rank++) begin : g_rank
      localparam logic [9:0] ENTRY = slot_entry(column, rank);
      assign slot_rom[4*column + rank] = ENTRY;
    end
  end

  assign next_entry = slot_rom[entry_index];

  always_ff @(posedge clk_syndrome) begin
    if (!rst_n) begin
      rotate_busy <= 1'b0;
      slot <= 2'd0;
    end else begin
      if (column_capture) begin
        rotate_busy <= 1'b1;
        slot <= 2'd0;
      end else if (rotate_busy) begin
        slot <= slot + 2'd1;
        if (slot == 2'd3) begin
          rotate_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_syndrome) begin
    if (half_loaded || (rotate_busy && (slot != 2'd3))) begin
      slot_layer_q <= next_entry[9:7];
      shift_q <= next_entry[6:0];
    end
  end

  // Row r of the layer takes bit (r + s) mod 128 of the column
  assign doubled = {column_q, column_q};
  assign rotated = doubled[{1'b0, shift_q} +: 128];

  // SYNDROME REGISTER
  // Each layer has its own gate, so the wide register carries no hold
  // multiplexer. A counted layer is marked fresh instead of cleared, so it
  // needs no reset or clear path either.
  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    logic         layer_clk;
    logic         layer_enable;
    logic [127:0] layer_q;

    assign layer_enable = gate_force || (rotate_busy && (int'(slot_layer_q) == layer));

    rrg_clock_gate u_layer_gate (
      .clk     (clk),
      .enable  (layer_enable),
      .test_en (test_en),
      .gclk    (layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      layer_q <= layer_fresh[layer] ? rotated : (layer_q ^ rotated);
    end

    assign syndrome_q[layer] = layer_q;
  end

  always_ff @(posedge clk_syndrome) begin
    for (int layer = 0; layer < 8; layer++) begin
      if (!rst_n) begin
        layer_fresh[layer] <= 1'b1;
      end else if (count_busy && (int'(count_layer) == layer)) begin
        layer_fresh[layer] <= 1'b1;
      end else if (rotate_busy && (int'(slot_layer_q) == layer)) begin
        layer_fresh[layer] <= 1'b0;
      end
    end
  end

  // WEIGHT COUNT
  // A read ends with column 63. One layer is counted each cycle and then
  // marked fresh for the next read.
  always_ff @(posedge clk_syndrome) begin
    if (!rst_n) begin
      count_busy <= 1'b0;
      count_step <= 3'd0;
    end else if (column_capture && (half_column == 6'd63)) begin
      count_busy <= 1'b1;
      count_step <= 3'd0;
    end else if (count_busy) begin
      count_step <= count_step + 3'd1;
      if (count_step == 3'd7) begin
        count_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_syndrome) begin
    if (column_capture && (half_column == 6'd63)) begin
      count_read <= word_read;
    end
  end

  assign count_layer = ORDER[3*count_step +: 3];
  assign count_slice = syndrome_q[count_layer];

  always_ff @(posedge clk_syndrome) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      layer_valid <= 1'b0;
    end else begin
      partial_valid <= count_busy;
      layer_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk_syndrome) begin
    if (count_busy) begin
      for (int group = 0; group < 16; group++) begin
        partial_q[group] <= ones8(count_slice[8*group +: 8]);
      end
      partial_first <= (count_step == 3'd0);
      partial_last <= (count_step == 3'd7);
    end
  end

  always_comb begin
    layer_sum = '0;
    for (int group = 0; group < 16; group++) begin
      layer_sum = layer_sum + {4'd0, partial_q[group]};
    end
  end

  always_ff @(posedge clk_syndrome) begin
    if (partial_valid) begin
      layer_weight_q <= layer_sum;
      layer_first <= partial_first;
      layer_last <= partial_last;
    end
  end

  assign weight_next = (layer_first ? 11'd0 : running_weight) + {3'd0, layer_weight_q};

  always_ff @(posedge clk_syndrome) begin
    if (layer_valid) begin
      running_weight <= weight_next;
    end
  end

  // REPORT
  always_ff @(posedge clk_syndrome) begin
    if (!port_rst_n || !rst_n) begin
      sp_sw_valid <= 1'b0;
      sp_sw_read <= 3'd0;
      sp_sw_weight <= 11'd0;
    end else begin
      sp_sw_valid <= layer_valid && layer_last;
      if (layer_valid && layer_last) begin
        sp_sw_read <= count_read;
        sp_sw_weight <= weight_next;
      end
    end
  end

  assign idle = !half_loaded && !rotate_busy && !count_busy && !partial_valid && !layer_valid && !sp_sw_valid;

  // CHECKS
  always_ff @(posedge clk_syndrome) begin
    if (rst_n) begin
      assert (!(count_busy && rotate_busy && (count_layer == slot_layer_q)))
        else $error("syndrome layer counted while it is updated");
      assert (!(rotate_busy && count_busy && (column_index != 6'd63)))
        else $error("next read reached the syndrome before its count ended");
      assert (!(half_loaded && rotate_busy))
        else $error("column lookup met the rotation of the previous column");
    end
  end

endmodule
