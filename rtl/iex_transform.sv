// Transform of two map positions per cycle into image positions. A small
// engine works out the line offsets dxT and dyT and the line's pos_sweep
// once per map line into a staged set, while the beats use the active set.
// The first beat of the next line takes the staged set as it passes. After a
// publish the beats go on with the old state while the engine works out the
// new one for the current line and then for the next, the next line taking
// the old staged set kept at the publish. The state switch takes back the
// (at most two) beats not yet sent and transforms them again with the new
// state. The first new beat is marked pos_update and never waits behind old
// ones for queue room, and the next line finds its new set ready. After a
// core reset no beat enters before the first switch to the loaded state.
module iex_transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] state,
  input  logic [11:0]  state_ref,
  input  logic         publish,
  output logic         loaded,

  input  logic         in_valid,
  output logic         in_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  in_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  pos_data,
  output logic [11:0]  pos_sweep,
  output logic         pos_last,
  output logic         pos_update
);

  localparam logic [3:0] STEP_A_HIGH = 4'd0;
  localparam logic [3:0] STEP_A_LOW = 4'd2;
  localparam logic [3:0] STEP_B_HIGH = 4'd3;
  localparam logic [3:0] STEP_B_LOW = 4'd5;
  localparam logic [3:0] STEP_DY = 4'd6;
  localparam logic [3:0] STEP_SWEEP = 4'd7;
  localparam logic [3:0] STEP_READY = 4'd8;
  localparam logic [3:0] STEP_NEXT_SUM = 4'd9;
  localparam logic [3:0] STEP_NEXT_ROUND = 4'd10;

  // Published state, read straight from the filter between publishes
  logic [31:0] state_dx;
  logic [31:0] state_dy;
  logic [31:0] state_a;
  logic [31:0] state_b;

  // Active set
  logic [31:0] active_a;
  logic [31:0] active_b;
  logic [31:0] active_dx;
  logic [31:0] active_dy;
  logic [11:0] active_sweep;
  logic [11:0] active_line;
  logic        active_valid;
  logic        active_gclk;
  logic        state_gclk;

  // New state's set for the line of the switch
  logic [31:0] switch_dx;
  logic [31:0] switch_dy;
  logic [11:0] switch_sweep;
  logic [11:0] switch_line;
  logic        switch_valid;
  logic        switch_fits;
  logic        switch_keep;
  logic        switch_gclk;

  // Next line's offsets under the old state, kept at a publish
  logic [31:0] held_dx;
  logic [31:0] held_dy;
  logic [11:0] held_sweep;
  logic        held_valid;
  logic        held_keep;
  logic        held_switch;
  logic        held_gclk;

  // Engine and staged set
  logic [11:0] engine_line;
  logic [11:0] engine_delta;
  logic [3:0]  engine_step;
  logic [43:0] product;
  logic [43:0] product_a;
  logic        engine_next;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [43:0] product_a_rounded;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] staged_dx;
  logic [31:0] staged_dy;
  logic [11:0] staged_sweep;
  logic [11:0] engine_goal;
  logic        engine_restart;
  logic        staged_ready;
  logic        digit_first;
  logic [4:0]  digit;
  logic [31:0] multiplicand;
  logic signed [36:0] digit_product;
  logic signed [43:0] digit_product_wide;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [43:0] product_rounded;
  logic signed [32:0] b_eighth;
  logic [31:0] reference_y;
  // verilator lint_on UNUSEDSIGNAL
  logic        engine_gclk;

  // Beat entry
  logic        line_first;
  logic        beat_first;
  logic [11:0] beat_line;
  logic        active_fits;
  logic        line_switch;
  logic        stage_free;
  logic        stage_load;
  logic [31:0] use_dx;
  logic [31:0] use_dy;
  logic [11:0] use_sweep;
  logic        update_pending;

  // State switch and replay of the beats taken back at it
  logic [63:0] history_data [2];
  logic        history_first [2];
  logic [11:0] history_line [2];
  logic [1:0]  unsent;
  logic [1:0]  replay_count;
  logic [1:0]  replay_next;
  logic [1:0]  replay_select;
  logic [1:0]  held_after_send;
  logic        replaying;
  logic        sending;
  logic        taken;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        oldest;
  logic        pending;
  logic [11:0] pending_goal;
  logic        switch_armed;
  logic        state_switch;
  logic        next_exists;
  logic        next_first;
  logic [11:0] next_line;
  logic        next_enters;
  logic        next_by_staged;
  logic        next_from_map;

  // Stage 1
  logic [13:0]        x16 [2];
  logic [15:0]        y16 [2];
  logic [3:0]         d16 [2];
  logic               empty [2];
  logic signed [15:0] h16 [2];
  logic [31:0]        use_a;
  logic signed [15:0] a_high;
  logic signed [16:0] a_low;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] a_h [2];
  logic signed [31:0] a_low_h [2];
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]        x_sum_next [2];
  logic [31:0]        y_sum_next [2];

  logic        stage_valid;
  logic        stage_gclk;
  logic        stage_first;
  logic        stage_last;
  logic        stage_update;
  logic [11:0] stage_sweep;
  logic [31:0] stage_x_sum [2];
  logic [31:0] stage_y_sum [2];
  logic [17:0] stage_low [2];
  logic [3:0]  stage_d16 [2];
  logic [1:0]  stage_empty;

  // Stage 2
  logic        output_load;
  logic        output_gclk;
  logic        sweep_gclk;
  logic signed [36:0] a_d [2];
  logic signed [36:0] b_d [2];
  // verilator lint_off UNUSEDSIGNAL
  logic signed [36:0] a_d_round [2];
  logic signed [36:0] b_d_round [2];
  logic [31:0] x_q [2];
  logic [31:0] y_q [2];
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] x_code [2];
  logic [63:0] pos_data_next;

  assign state_dx = state[31:0];
  assign state_dy = state[63:32];
  assign state_a = state[95:64];
  assign state_b = state[127:96];

  // Replay
  // The pipeline holds at most the last two beats taken from the map, and
  // history keeps both. The switch takes back those not sent by then and
  // replays them, oldest first, ahead of the map FIFO.
  assign sending = out_valid && out_ready;
  assign replay_next = unsent - 2'(sending);
  assign oldest = replay_next == 2'd2;
  assign held_after_send = unsent - 2'(out_valid);
  assign replay_select = switch_armed ? held_after_send : replay_count;
  assign replaying = replay_select != 2'd0;
  assign beat_valid = replaying || in_valid;
  assign beat_data = replay_select == 2'd2 ? history_data[1]
                   : replay_select == 2'd1 ? history_data[0] : in_data;
  assign beat_first = switch_armed && held_after_send != 2'd0 ? history_first[held_after_send == 2'd2]
                    : line_first;
  assign taken = stage_load && !replaying;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent <= 2'd0;
      replay_count <= 2'd0;
    end else begin
      unsent <= unsent + 2'(taken) - 2'(sending);
      if (state_switch) begin
        replay_count <= replay_next - 2'(next_enters && !next_from_map);
      end else if (stage_load && replaying) begin
        replay_count <= replay_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      history_data[0] <= in_data;
      history_data[1] <= history_data[0];
      history_first[0] <= beat_first;
      history_first[1] <= history_first[0];
      history_line[0] <= beat_line;
      history_line[1] <= history_line[0];
    end
  end

  // Engine goal
  // After a publish the engine works out the new state for the line of the
  // oldest beat not yet sent, or of the next beat. Otherwise a first beat
  // that the active set does not fit asks for its own line, or the engine
  // gets the next line ready.
  assign beat_line = beat_first ? beat_data[31:20] : active_line;
  assign active_fits = active_line == beat_line;

  always_comb begin
    if (unsent == 2'd2) begin
      pending_goal = history_line[1];
    end else if (unsent == 2'd1) begin
      pending_goal = history_line[0];
    end else if (line_first && in_valid) begin
      pending_goal = in_data[31:20];
    end else begin
      pending_goal = active_line;
    end
  end

  // Once the new set for the oldest line is kept, the engine goes on to
  // the line after it
  assign switch_fits = switch_valid && (switch_line == pending_goal);

  always_comb begin
    if (publish) begin
      engine_goal = pending_goal;
    end else if (pending) begin
      engine_goal = switch_fits ? pending_goal + 12'd1 : pending_goal;
    end else if (beat_valid && beat_first && !active_fits) begin
      engine_goal = beat_line;
    end else begin
      engine_goal = active_line + 12'd1;
    end
  end

  assign engine_restart = publish || (engine_goal != engine_line);
  // A line switch in the cycle of a publish still takes the old set, since
  // the engine starts again only at the next edge.
  assign staged_ready = engine_step == STEP_READY;

  // Engine
  // One radix-16 unit builds a * (Y - ref) and then b * (Y - ref), four bits
  // of the distance per step with the top digit signed, and rounds each into
  // the staged offsets. Both products are kept, so the line after a finished
  // one adds a and b to them in four steps instead of nine. A distance of
  // 2,047 lines wraps at the next line and takes the full steps.
  always_comb begin
    case (engine_step)
      STEP_A_HIGH, STEP_B_HIGH: digit = {engine_delta[11], engine_delta[11:8]};
      STEP_A_LOW, STEP_B_LOW: digit = {1'b0, engine_delta[3:0]};
      default: digit = {1'b0, engine_delta[7:4]};
    endcase
  end

  assign digit_first = (engine_step == STEP_A_HIGH) || (engine_step == STEP_B_HIGH);
  assign multiplicand = (engine_step < STEP_B_HIGH) ? state_a : state_b;
  assign digit_product = $signed(multiplicand) * $signed(digit);
  assign digit_product_wide = {{7{digit_product[36]}}, digit_product};
  assign product_rounded = ($signed(product) + 44'sd1024) >>> 11;
  assign product_a_rounded = ($signed(product_a) + 44'sd1024) >>> 11;
  assign engine_next = !publish && (engine_step == STEP_READY) && (engine_goal == engine_line + 12'd1)
                       && (engine_delta != 12'h7ff);

  // smul(b, 8) is floor((b + 2^11) / 2^12)
  assign b_eighth = ($signed({state_b[31], state_b}) + 33'sd2048) >>> 12;
  assign reference_y = {engine_line, 4'd8, 16'd0} + staged_dy + b_eighth[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_line <= 12'd0;
      engine_delta <= 12'd0;
      engine_step <= STEP_A_HIGH;
    end else if (engine_restart) begin
      engine_line <= engine_goal;
      engine_delta <= engine_goal - state_ref;
      engine_step <= engine_next ? STEP_NEXT_SUM : STEP_A_HIGH;
    end else if (engine_step == STEP_NEXT_ROUND) begin
      engine_step <= STEP_SWEEP;
    end else if (engine_step != STEP_READY) begin
      engine_step <= engine_step + 4'd1;
    end
  end

  iex_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (!engine_restart && (engine_step != STEP_READY)),
    .test_enable (scan_en),
    .gated_clk   (engine_gclk)
  );

  always_ff @(posedge engine_gclk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 44'd0;
      product_a <= 44'd0;
      staged_dx <= 32'd0;
      staged_dy <= 32'd0;
      staged_sweep <= 12'd0;
    end else begin
      if (engine_step < STEP_DY) begin
        product <= (digit_first ? 44'd0 : {product[39:0], 4'd0}) + digit_product_wide;
      end
      if (engine_step == STEP_B_HIGH) begin
        product_a <= product;
        staged_dx <= state_dx - product_rounded[31:0];
      end
      if (engine_step == STEP_DY) begin
        staged_dy <= state_dy + product_rounded[31:0];
      end
      if (engine_step == STEP_NEXT_SUM) begin
        product_a <= product_a + {{12{state_a[31]}}, state_a};
        product <= product + {{12{state_b[31]}}, state_b};
      end
      if (engine_step == STEP_NEXT_ROUND) begin
        staged_dx <= state_dx - product_a_rounded[31:0];
        staged_dy <= state_dy + product_rounded[31:0];
      end
      if (engine_step == STEP_SWEEP) begin
        staged_sweep <= reference_y[31:20] + 12'd2;
      end
    end
  end

  // Switch set
  // The new set for the oldest line is kept here while the engine works out
  // the next line's, so that a switch late in a map line does not leave the
  // next line waiting for the engine.
  assign switch_keep = pending && !publish && !switch_fits && staged_ready && (engine_line == pending_goal);

  iex_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (switch_keep),
    .test_enable (scan_en),
    .gated_clk   (switch_gclk)
  );

  always_ff @(posedge switch_gclk or negedge rst_n) begin
    if (!rst_n) begin
      switch_dx <= 32'd0;
      switch_dy <= 32'd0;
      switch_sweep <= 12'd0;
      switch_line <= 12'd0;
    end else begin
      switch_dx <= staged_dx;
      switch_dy <= staged_dy;
      switch_sweep <= staged_sweep;
      switch_line <= engine_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_valid <= 1'b0;
    end else if (publish || state_switch) begin
      switch_valid <= 1'b0;
    end else if (switch_keep) begin
      switch_valid <= 1'b1;
    end
  end

  // State switch
  // The switch is armed a cycle ahead, once both sets are ready, so that the
  // multiplier inputs are chosen by a register. In the switch cycle the
  // beats not sent are taken back, and the oldest of them, or the next map
  // beat, enters with the switch set when its line is that set's. The switch
  // waits while that beat is inside another line, which it could not fit.
  assign next_exists = replay_next != 2'd0 || in_valid;
  assign next_first = replay_next != 2'd0 ? history_first[oldest] : line_first;
  assign next_line = replay_next != 2'd0 ? history_line[oldest]
                   : line_first ? in_data[31:20] : active_line;
  // A beat of the line after the switch set's, where the line has begun
  // just before the switch, enters with the engine's set for that line.
  assign next_by_staged = (next_line == switch_line + 12'd1) && staged_ready && (engine_line == next_line);
  assign state_switch = switch_armed && !publish
                        && (!next_exists || next_first || next_line == switch_line || next_by_staged);
  assign next_enters = state_switch && output_load && next_exists && (next_line == switch_line || next_by_staged);
  assign next_from_map = replay_next == 2'd0;

  // The filter's reset state is no state: the first switch after a core
  // reset waits for the filter's load of the start state, which is a publish
  // like any other. Until that switch no beat enters, and no set worked out
  // before the load is kept past it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_armed <= 1'b0;
    end else begin
      switch_armed <= loaded && pending && !publish && !switch_armed && switch_fits && staged_ready
                      && engine_line == switch_line + 12'd1;
    end
  end

  // Old state's next line
  // The engine starts on the new state at the publish, so the next line's
  // offsets under the old state, if ready, are kept. A map line that ends
  // before the switch is then followed by the next one at full rate.
  assign held_keep = publish && !pending && (engine_step == STEP_READY)
                     && (engine_line == active_line + 12'd1) && !(line_switch && stage_load);
  assign held_switch = beat_valid && beat_first && !active_fits && pending && held_valid && !switch_armed
                       && (beat_line == active_line + 12'd1);

  iex_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_keep),
    .test_enable (scan_en),
    .gated_clk   (held_gclk)
  );

  always_ff @(posedge held_gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_dx <= 32'd0;
      held_dy <= 32'd0;
      held_sweep <= 12'd0;
    end else begin
      held_dx <= staged_dx;
      held_dy <= staged_dy;
      held_sweep <= staged_sweep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (publish && !pending) begin
      held_valid <= held_keep;
    end else if (state_switch || (held_switch && stage_load)) begin
      held_valid <= 1'b0;
    end
  end

  // Beat entry
  // A line switch keeps the state, so only the offsets and the sweep pass
  // the staged set to the beat. An armed switch cycle takes only its own beat.
  assign line_switch = beat_valid && beat_first && !active_fits && staged_ready && !pending
                       && (engine_line == beat_line);
  assign output_load = !out_valid || out_ready;
  assign stage_free = !stage_valid || output_load;
  assign beat_ready = switch_armed ? next_enters
                    : stage_free && active_valid && (!beat_first || active_fits || line_switch || held_switch);
  assign stage_load = beat_valid && beat_ready;
  assign in_ready = beat_ready && !replaying;

  assign use_dx = switch_armed && !next_by_staged ? switch_dx : line_switch || switch_armed ? staged_dx
                : held_switch ? held_dx : active_dx;
  assign use_dy = switch_armed && !next_by_staged ? switch_dy : line_switch || switch_armed ? staged_dy
                : held_switch ? held_dy : active_dy;
  assign use_sweep = switch_armed && !next_by_staged ? switch_sweep : line_switch || switch_armed ? staged_sweep
                   : held_switch ? held_sweep : active_sweep;

  iex_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (state_switch || ((line_switch || held_switch) && stage_load)),
    .test_enable (scan_en),
    .gated_clk   (active_gclk)
  );

  always_ff @(posedge active_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_dx <= 32'd0;
      active_dy <= 32'd0;
      active_sweep <= 12'd0;
      active_line <= 12'd0;
    end else if (state_switch && !next_by_staged) begin
      active_dx <= switch_dx;
      active_dy <= switch_dy;
      active_sweep <= switch_sweep;
      active_line <= switch_line;
    end else if (held_switch) begin
      active_dx <= held_dx;
      active_dy <= held_dy;
      active_sweep <= held_sweep;
      active_line <= active_line + 12'd1;
    end else begin
      active_dx <= staged_dx;
      active_dy <= staged_dy;
      active_sweep <= staged_sweep;
      active_line <= engine_line;
    end
  end

  // a and b change only with the state
  iex_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_switch),
    .test_enable (scan_en),
    .gated_clk   (state_gclk)
  );

  always_ff @(posedge state_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_a <= 32'd0;
      active_b <= 32'd0;
    end else begin
      active_a <= state_a;
      active_b <= state_b;
    end
  end

  // A publish makes the active set old, but beats go on with it until the
  // switch. The first beat that enters from the switch on is the first one
  // transformed with the new state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
      active_valid <= 1'b0;
      update_pending <= 1'b0;
      loaded <= 1'b0;
      line_first <= 1'b1;
    end else begin
      if (publish) begin
        pending <= 1'b1;
        loaded <= 1'b1;
      end else if (state_switch) begin
        pending <= 1'b0;
      end
      if (state_switch) begin
        active_valid <= 1'b1;
      end
      if (state_switch && !next_enters) begin
        update_pending <= 1'b1;
      end else if (stage_load) begin
        update_pending <= 1'b0;
      end
      if (stage_load) begin
        line_first <= beat_data[15];
      end else if (state_switch && replay_next != 2'd0) begin
        line_first <= history_first[oldest];
      end
    end
  end

  // Stage 1: line offsets and the high half of smul(a, h16)
  // smul(a, h16) is split at bit 16 of a. The high half is exact and is
  // summed here, the low half is rounded on its own in stage 2. d16 is the
  // fraction of y, since every cluster of a map line has the line's integer y.
  assign use_a = switch_armed ? state_a : active_a;
  assign a_high = use_a[31:16];
  assign a_low = {1'b0, use_a[15:0]};

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign x16[slot] = beat_data[32*slot +: 14];
    assign empty[slot] = beat_data[32*slot + 14];
    assign y16[slot] = beat_data[32*slot + 16 +: 16];
    assign d16[slot] = y16[slot][3:0];
    assign h16[slot] = {2'd0, x16[slot]} - 16'd8192;

    assign a_h[slot] = a_high * h16[slot];
    assign a_low_h[slot] = a_low * h16[slot];

    assign x_sum_next[slot] = use_dx + {2'd0, x16[slot], 16'd0};
    assign y_sum_next[slot] = use_dy + {y16[slot], 16'd0} + {a_h[slot][30:0], 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (state_switch || stage_free) begin
      stage_valid <= stage_load;
    end
  end

  iex_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_gclk)
  );

  always_ff @(posedge stage_gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_update <= 1'b0;
      stage_sweep <= 12'd0;
      stage_x_sum <= '{default: '0};
      stage_y_sum <= '{default: '0};
      stage_low <= '{default: '0};
      stage_d16 <= '{default: '0};
      stage_empty <= 2'd0;
    end else begin
      stage_first <= beat_first;
      stage_last <= beat_data[15];
      stage_update <= update_pending || switch_armed;
      stage_sweep <= use_sweep;
      stage_x_sum <= x_sum_next;
      stage_y_sum <= y_sum_next;
      stage_low <= '{a_low_h[0][31:14], a_low_h[1][31:14]};
      stage_d16 <= d16;
      stage_empty <= {empty[1], empty[0]};
    end
  end

  // Stage 2: smul(a, d16), smul(b, d16) and the low half of smul(a, h16)
  // a and b change only at a state switch, which empties stage 1 or fills it
  // with a beat of the new state, so stage 2 sees the state of its own beat.
  for (genvar slot = 0; slot < 2; slot++) begin : g_output
    assign a_d[slot] = $signed(active_a) * $signed({1'b0, stage_d16[slot]});
    assign b_d[slot] = $signed(active_b) * $signed({1'b0, stage_d16[slot]});
    assign a_d_round[slot] = (a_d[slot] + 37'sd16384) >>> 15;
    assign b_d_round[slot] = (b_d[slot] + 37'sd16384) >>> 15;

    assign x_q[slot] = stage_x_sum[slot] - a_d_round[slot][31:0];
    assign y_q[slot] = stage_y_sum[slot] + {{15{stage_low[slot][17]}}, stage_low[slot][17:1]}
                       + {31'd0, stage_low[slot][0]} + b_d_round[slot][31:0];
    // 0x8000 marks an empty slot, so a cluster landing on -2,048.0 goes out one
    // step right, which is off the strip as well.
    assign x_code[slot] = x_q[slot][31:16] == 16'h8000 ? 16'h8001 : x_q[slot][31:16];
    assign pos_data_next[32*slot +: 16] = stage_empty[slot] ? 16'h8000 : x_code[slot];
    assign pos_data_next[32*slot + 16 +: 16] = y_q[slot][31:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      pos_last <= 1'b0;
      pos_update <= 1'b0;
    end else if (state_switch) begin
      out_valid <= 1'b0;
      pos_last <= 1'b0;
      pos_update <= 1'b0;
    end else if (output_load) begin
      out_valid <= stage_valid;
      pos_last <= stage_valid && stage_last;
      pos_update <= stage_valid && stage_update;
    end
  end

  iex_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && stage_valid && !state_switch),
    .test_enable (scan_en),
    .gated_clk   (output_gclk)
  );

  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pos_data <= 64'd0;
    end else begin
      pos_data <= pos_data_next;
    end
  end

  // pos_sweep is set by the first beat of a map line and held to its end
  iex_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (output_load && stage_valid && stage_first && !state_switch),
    .test_enable (scan_en),
    .gated_clk   (sweep_gclk)
  );

  always_ff @(posedge sweep_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pos_sweep <= 12'd0;
    end else begin
      pos_sweep <= stage_sweep;
    end
  end

endmodule
