// Layer schedule, memory traffic and stopping rule of the decoder.
module rrg_dec_sequencer
  import rrg_pkg::*;
  import rrg_code_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0]       iter_max,
  input  logic             early_term,
  input  logic             force_iter,
  input  logic [1:0]       offset,
  input  logic [LANES-1:0] lane_failed,

  // STATUS
  output logic             busy,
  output logic             done,
  output logic [3:0]       iterations,
  output logic             ok,
  output logic             limit,
  output logic [3:0]       turnaround_worst,
  output logic [10:0]      iter_cycles,
  output logic [1:0]       offset_setting,

  // READ STAGE
  output logic             read_valid,
  output logic [6:0]       read_addr,
  output logic [6:0]       read_shift,
  output logic             read_half,
  output logic             read_sub,
  output logic             sign_read_even,
  output logic             sign_read_odd,
  output logic [7:0]       sign_read_addr,
  output logic             advance,

  // OLD MESSAGE STAGE
  output logic [5:0]       old_shift,
  output logic             old_zero,
  output logic             old_odd,
  output logic             old_sub,
  output logic [4:0]       old_position,

  // MINIMUM UPDATE STAGE
  output logic             update_valid,
  output logic [4:0]       update_position,
  output logic             update_start,
  output logic             update_follow,
  output logic             update_tie,
  output logic             update_finish,

  // ROW-STATE MEMORY
  output logic             state_ce,
  output logic             state_we,
  output logic [7:0]       state_addr,
  output logic [23:0]      store_select,
  output logic             load_valid,

  // WRITE-BACK STAGES
  output logic [6:0]       back_shift,
  output logic             back_half,
  output logic             back_sub,
  output logic [4:0]       back_position,
  output logic             check_valid,
  output logic             check_first_read,
  output logic [5:0]       check_shift,
  output logic             write_valid,
  output logic [6:0]       write_addr,
  output logic             sign_write_even,
  output logic             sign_write_odd,
  output logic [7:0]       sign_write_addr
);

  // Every posterior word is read once and serves SUBS cycles, 32 lanes a cycle
  localparam int SUBS = 64 / LANES;
  localparam int STEPS = 64 * SUBS;
  localparam logic [7:0] LAST_PHASE = 8'(STEPS + 7);
  localparam logic [6:0] LAST_STEP = 7'(STEPS - 1);

  // Word order within a layer: pairs 0 and 1 interleave their halves, so that a
  // step sharing only pair 1 still turns around within 8 cycles
  function automatic logic [4:0] slot_position(input logic [5:0] slot);
    return (slot < 6'd4) ? {4'd0, slot[0]} : slot[5:1];
  endfunction

  function automatic logic slot_half(input logic [5:0] slot);
    return (slot < 6'd4) ? slot[1] : slot[0];
  endfunction

  function automatic logic [5:0] step_slot(input logic [6:0] step);
    return (SUBS == 2) ? step[6:1] : step[5:0];
  endfunction

  function automatic logic step_sub(input logic low_bit);
    return (SUBS == 2) && low_bit;
  endfunction

  logic stop;

  // SETTINGS
  logic [3:0] limit_setting;
  logic       early_setting;
  logic       accept;

  assign accept = start && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_setting <= 4'd1;
      early_setting <= 1'b0;
      offset_setting <= 2'd0;
    end else if (accept) begin
      limit_setting <= (iter_max == 4'd0) ? 4'd1 : iter_max;
      early_setting <= early_term && !force_iter;
      offset_setting <= offset;
    end
  end

  // LAYER PERIOD COUNTERS
  // A layer period is the read steps and 8 cycles for the loop to drain
  logic [7:0] phase;
  logic [2:0] layer;
  logic [3:0] iteration;
  logic       live;
  logic       previous_live;
  logic       next_live;
  logic       period_end;

  assign period_end = phase == LAST_PHASE;
  assign next_live = live && !(layer == 3'd7 && iteration == limit_setting);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      busy <= 1'b0;
      phase <= 8'd0;
      layer <= 3'd0;
      iteration <= 4'd1;
      live <= 1'b0;
      previous_live <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      phase <= 8'd0;
      layer <= 3'd0;
      iteration <= 4'd1;
      live <= 1'b1;
      previous_live <= 1'b0;
    end else if (busy) begin
      if (period_end) begin
        phase <= 8'd0;
        layer <= layer + 3'd1;
        live <= next_live;
        previous_live <= live;
        if (layer == 3'd7 && next_live) begin
          iteration <= iteration + 4'd1;
        end
      end else begin
        phase <= phase + 8'd1;
      end
    end
  end

  // READ STAGE
  logic [6:0] step;
  logic [5:0] slot;
  logic [4:0] position;
  logic [5:0] column;
  logic [5:0] previous_column;
  logic       reading;
  logic       word_start;
  logic       first_iteration;
  logic       read_active;
  logic [4:0] read_position;
  logic [6:0] read_step;
  logic [2:0] read_layer;
  logic [3:0] read_iteration;
  logic       read_shared;

  assign step = phase[6:0];
  assign slot = step_slot(step);
  assign position = slot_position(slot);
  assign column = code_col(layer, position);
  assign previous_column = code_col(layer - 3'd1, position);
  assign reading = busy && live && phase < 8'(STEPS);
  assign word_start = reading && !step_sub(step[0]);
  assign first_iteration = iteration == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      read_valid <= 1'b0;
      read_active <= 1'b0;
      sign_read_even <= 1'b0;
      sign_read_odd <= 1'b0;
      advance <= 1'b0;
    end else begin
      read_valid <= word_start;
      read_active <= reading;
      sign_read_even <= word_start && !first_iteration && !layer[0];
      sign_read_odd <= word_start && !first_iteration && layer[0];
      advance <= reading && phase == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_addr <= 7'd0;
      read_shift <= 7'd0;
      read_half <= 1'b0;
      read_sub <= 1'b0;
      sign_read_addr <= 8'd0;
      read_position <= 5'd0;
      read_step <= 7'd0;
      read_layer <= 3'd0;
      read_iteration <= 4'd0;
      read_shared <= 1'b0;
    end else begin
      read_addr <= {column, slot_half(slot)};
      read_shift <= code_shift(layer, position);
      read_half <= slot_half(slot);
      read_sub <= step_sub(step[0]);
      sign_read_addr <= {layer[2:1], slot};
      read_position <= position;
      read_step <= step;
      read_layer <= layer;
      read_iteration <= iteration;
      read_shared <= previous_column == column;
    end
  end

  // OLD MESSAGE, Q AND MINIMUM UPDATE STAGES
  logic       old_valid;
  logic [6:0] old_step;
  logic [2:0] old_layer;
  logic [3:0] old_iteration;
  logic       q_valid;
  logic [4:0] q_position;
  logic [6:0] q_step;
  logic [5:0] q_slot;

  assign q_slot = step_slot(q_step);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      old_valid <= 1'b0;
      q_valid <= 1'b0;
      update_valid <= 1'b0;
      update_finish <= 1'b0;
    end else begin
      old_valid <= read_active;
      q_valid <= old_valid;
      update_valid <= q_valid;
      update_finish <= q_valid && q_step == LAST_STEP;
    end
  end

  // The second half-word takes the rotation 32 further on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_shift <= 6'd0;
      old_zero <= 1'b1;
      old_odd <= 1'b0;
      old_sub <= 1'b0;
      old_position <= 5'd0;
      old_step <= 7'd0;
      old_layer <= 3'd0;
      old_iteration <= 4'd0;
      q_position <= 5'd0;
      q_step <= 7'd0;
      update_position <= 5'd0;
      update_start <= 1'b0;
      update_follow <= 1'b0;
      update_tie <= 1'b0;
    end else begin
      old_shift <= {read_shift[5] ^ read_sub, read_shift[4:0]};
      old_zero <= read_iteration == 4'd1;
      old_odd <= read_layer[0];
      old_sub <= read_sub;
      old_position <= read_position;
      old_step <= read_step;
      old_layer <= read_layer;
      old_iteration <= read_iteration;
      q_position <= old_position;
      q_step <= old_step;
      update_position <= q_position;
      update_start <= q_slot == 6'd0;
      update_follow <= q_slot == 6'd1 || q_slot == 6'd2;
      update_tie <= q_slot == 6'd2;
    end
  end

  // WRITE-BACK COUNTER
  // Started by the last step's old-message stage, so that the write-back of step 0
  // reaches the sum stage in the cycle after the layer's last minimum update
  logic       back_run;
  logic [6:0] back_step;
  logic [5:0] back_slot;
  logic [4:0] back_slot_position;
  logic [2:0] back_layer;
  logic [3:0] back_iteration;

  assign back_slot = step_slot(back_step);
  assign back_slot_position = slot_position(back_slot);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      back_run <= 1'b0;
      back_step <= 7'd0;
      back_layer <= 3'd0;
      back_iteration <= 4'd0;
    end else if (old_valid && old_step == LAST_STEP) begin
      back_run <= 1'b1;
      back_step <= 7'd0;
      back_layer <= old_layer;
      back_iteration <= old_iteration;
    end else if (back_run) begin
      back_step <= back_step + 7'd1;
      if (back_step == LAST_STEP) begin
        back_run <= 1'b0;
      end
    end
  end

  // WRITE-BACK STAGES
  logic       select_valid;
  logic [4:0] select_position;
  logic [6:0] select_step;
  logic       select_sub;
  logic [2:0] select_layer;
  logic [3:0] select_iteration;
  logic [6:0] select_addr;
  logic       sum_valid;
  logic       sum_sub;
  logic [6:0] sum_step;
  logic [2:0] sum_layer;
  logic [3:0] sum_iteration;
  logic [6:0] sum_addr;
  logic [5:0] sum_shift;
  logic [6:0] check_step;
  logic       check_sub;
  logic [2:0] check_layer;
  logic [3:0] check_iteration;
  logic [6:0] check_addr;
  logic       word_done;
  logic       write_last;
  logic [2:0] write_layer;
  logic [3:0] write_iteration;

  // A word is written once its last half has passed the check stage
  assign word_done = check_valid && (SUBS == 1 || check_sub);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      select_valid <= 1'b0;
      sum_valid <= 1'b0;
      check_valid <= 1'b0;
      check_first_read <= 1'b0;
      write_valid <= 1'b0;
      sign_write_even <= 1'b0;
      sign_write_odd <= 1'b0;
      write_last <= 1'b0;
    end else begin
      select_valid <= back_run;
      sum_valid <= select_valid;
      check_valid <= sum_valid;
      check_first_read <= sum_valid && sum_step == 7'd0;
      write_valid <= word_done;
      sign_write_even <= word_done && !check_layer[0];
      sign_write_odd <= word_done && check_layer[0];
      write_last <= check_valid && check_step == LAST_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_shift <= 7'd0;
      back_half <= 1'b0;
      back_sub <= 1'b0;
      select_position <= 5'd0;
      select_step <= 7'd0;
      select_sub <= 1'b0;
      select_layer <= 3'd0;
      select_iteration <= 4'd0;
      select_addr <= 7'd0;
      back_position <= 5'd0;
      sum_sub <= 1'b0;
      sum_step <= 7'd0;
      sum_layer <= 3'd0;
      sum_iteration <= 4'd0;
      sum_addr <= 7'd0;
      sum_shift <= 6'd0;
      check_sub <= 1'b0;
      check_shift <= 6'd0;
      check_step <= 7'd0;
      check_layer <= 3'd0;
      check_iteration <= 4'd0;
      check_addr <= 7'd0;
      write_addr <= 7'd0;
      sign_write_addr <= 8'd0;
      write_layer <= 3'd0;
      write_iteration <= 4'd0;
    end else begin
      back_shift <= code_shift(back_layer, back_slot_position);
      back_half <= slot_half(back_slot);
      back_sub <= step_sub(back_step[0]);
      select_position <= back_slot_position;
      select_step <= back_step;
      select_sub <= step_sub(back_step[0]);
      select_layer <= back_layer;
      select_iteration <= back_iteration;
      select_addr <= {code_col(back_layer, back_slot_position), slot_half(back_slot)};
      back_position <= select_position;
      sum_sub <= select_sub;
      sum_step <= select_step;
      sum_layer <= select_layer;
      sum_iteration <= select_iteration;
      sum_addr <= select_addr;
      sum_shift <= back_shift[5:0];
      check_sub <= sum_sub;
      check_shift <= sum_shift;
      check_step <= sum_step;
      check_layer <= sum_layer;
      check_iteration <= sum_iteration;
      check_addr <= sum_addr;
      write_addr <= check_addr;
      sign_write_addr <= {check_layer[2:1], step_slot(check_step)};
      write_layer <= check_layer;
      write_iteration <= check_iteration;
    end
  end

  // ROW-STATE MEMORY
  // A layer's state is 24 words at 28L. Writes of the previous layer's state and
  // reads of the next layer's old state take separate phase windows, so the single
  // port never sees both
  logic       storing;
  logic       fetching;
  logic       store_valid;
  logic [7:0] store_addr;
  logic [7:0] fetch_addr;
  logic [2:0] store_layer;
  logic [2:0] fetch_layer;

  assign store_layer = layer - 3'd1;
  assign fetch_layer = layer + 3'd1;
  assign storing = busy && live && previous_live && phase < 8'd24;
  assign fetching = busy && next_live && (!first_iteration || layer == 3'd7) && phase >= 8'd32 && phase < 8'd56;
  assign fetch_addr = {fetch_layer, 5'd0} - {3'd0, fetch_layer, 2'd0} + {3'd0, phase[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      store_valid <= 1'b0;
      state_ce <= 1'b0;
      state_we <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      store_valid <= storing;
      state_ce <= fetching || store_valid;
      state_we <= store_valid;
      load_valid <= state_ce && !state_we;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_select <= 24'd0;
      store_addr <= 8'd0;
      state_addr <= 8'd0;
    end else begin
      store_select <= 24'd1 << phase[4:0];
      store_addr <= {store_layer, 5'd0} - {3'd0, store_layer, 2'd0} + {3'd0, phase[4:0]};
      state_addr <= store_valid ? store_addr : fetch_addr;
    end
  end

  // STOPPING RULE
  logic       layer_failed;
  logic       failed_sum;
  logic       judged;
  logic [3:0] judged_iteration;
  logic       held;
  logic       at_limit;

  assign layer_failed = |lane_failed;
  assign held = !failed_sum;
  assign at_limit = judged_iteration == limit_setting;
  assign stop = judged && (at_limit || (early_setting && held));

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      judged <= 1'b0;
      failed_sum <= 1'b0;
      judged_iteration <= 4'd0;
    end else begin
      judged <= write_last && write_layer == 3'd7;
      if (write_last) begin
        failed_sum <= (failed_sum && write_layer != 3'd0) || layer_failed;
        judged_iteration <= write_iteration;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      iterations <= 4'd0;
      ok <= 1'b0;
      limit <= 1'b0;
    end else begin
      done <= stop;
      if (stop) begin
        iterations <= judged_iteration;
        ok <= held;
        limit <= at_limit;
      end
    end
  end

  // TURNAROUND
  // Counted from a layer's last minimum update to the next layer's first read of a
  // column that both layers hold
  logic       turn_run;
  logic [3:0] turn_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_run <= 1'b0;
      turn_count <= 4'd0;
      turnaround_worst <= 4'd0;
    end else if (accept) begin
      turn_run <= 1'b0;
    end else if (update_finish) begin
      turn_run <= 1'b1;
      turn_count <= 4'd1;
    end else if (turn_run) begin
      if (read_valid && read_shared) begin
        turn_run <= 1'b0;
        if (turn_count > turnaround_worst) begin
          turnaround_worst <= turn_count;
        end
      end else if (turn_count != 4'd15) begin
        turn_count <= turn_count + 4'd1;
      end
    end
  end

  // ITERATION PERIOD
  logic [10:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 11'd0;
      iter_cycles <= 11'd0;
    end else if (read_valid && read_step == 7'd0 && read_layer == 3'd0) begin
      cycle_count <= 11'd1;
      if (read_iteration != 4'd1) begin
        iter_cycles <= cycle_count;
      end
    end else if (cycle_count != 11'h7ff) begin
      cycle_count <= cycle_count + 11'd1;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetching && store_valid));
      if (turn_run && read_valid && read_shared) begin
        assert (turn_count <= 4'd8);
      end
    end
  end
`endif

endmodule
