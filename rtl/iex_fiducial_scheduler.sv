// The fiducial scheduler walks the fiducial table, places each bead's window
// with the published state and opens it in all four channels once the most
// advanced channel is one or two lines short of it. The four channels' moments
// of a slot are summed as they arrive, and a completed slot is divided into a
// centroid and handed to the filter in completion order. It also times the
// fiducial loop from the earliest last pixel to the first update delivered.
module iex_fiducial_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         table_write_valid,
  output logic         table_write_ready,
  input  logic [7:0]   table_write_address,
  input  logic [31:0]  table_write_data,
  input  logic         table_valid_set,
  input  logic         table_valid_clear,
  output logic         table_valid,
  input  logic [8:0]   fid_count,
  input  logic [17:0]  min_m0,
  input  logic [127:0] state,
  input  logic [11:0]  state_ref,
  input  logic         publish,
  input  logic [47:0]  line_counts,
  output logic         fid_cmd_valid,
  output logic         fid_cmd_open,
  output logic [2:0]   fid_cmd_slot,
  output logic [9:0]   fid_cmd_x,
  output logic [11:0]  fid_cmd_y,
  input  logic [3:0]   fid_res_valid,
  input  logic [11:0]  fid_res_slot,
  input  logic [71:0]  fid_res_m0,
  input  logic [83:0]  fid_res_mx,
  input  logic [83:0]  fid_res_my,
  input  logic [31:0]  fid_res_age,
  output logic         meas_valid,
  input  logic         meas_ready,
  output logic         meas_reject,
  output logic [31:0]  meas_cx,
  output logic [31:0]  meas_cy,
  output logic [9:0]   meas_xf,
  output logic [11:0]  meas_yf,
  input  logic         applied,
  input  logic         update_delivered,
  output logic [31:0]  loop_last,
  output logic [31:0]  loop_max,
  output logic [15:0]  skipped
);

  localparam int SLOTS = 8;

  // Cycle time for the loop monitor
  logic [11:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 12'd1;
    end
  end

  // Table valid
  // A clear in the same cycle as a set wins, so the table is never taken as
  // valid while the host may still be writing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (table_valid_clear) begin
      table_valid <= 1'b0;
    end else if (table_valid_set) begin
      table_valid <= 1'b1;
    end
  end

  logic active;

  assign active = table_valid && fid_count != 9'd0;

  // Table port
  // Writes come first, then the entry of a measurement, then the head entry.
  // A write is not started again in the cycle in which it completes, because
  // the staging register still shows the same request then.
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_read_data;
  logic        read_for_head;
  logic        read_for_measure;
  logic        capture_head;
  logic        capture_measure;
  logic        want_write;
  logic        want_measure_read;
  logic        want_head_read;
  logic [7:0]  head_index;
  logic [7:0]  measure_index;

  assign table_write_ready = sram_write;
  assign want_write = table_write_valid && !sram_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      read_for_head <= 1'b0;
      read_for_measure <= 1'b0;
      capture_head <= 1'b0;
      capture_measure <= 1'b0;
    end else begin
      sram_enable <= want_write || want_measure_read || want_head_read;
      sram_write <= want_write;
      read_for_measure <= !want_write && want_measure_read;
      read_for_head <= !want_write && !want_measure_read && want_head_read;
      if (want_write) begin
        sram_address <= table_write_address;
      end else if (want_measure_read) begin
        sram_address <= measure_index;
      end else begin
        sram_address <= head_index;
      end
      capture_head <= read_for_head;
      capture_measure <= read_for_measure;
    end
  end

  iex_sram_sp256x32 u_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (table_write_data),
    .read_data  (sram_read_data)
  );

  // Head entry
  localparam logic [1:0] HEAD_EMPTY = 2'd0;
  localparam logic [1:0] HEAD_READING = 2'd1;
  localparam logic [1:0] HEAD_LOADED = 2'd2;

  logic [1:0]  head_state;
  logic [9:0]  head_xf;
  logic [11:0] head_yf;
  logic        head_clock;
  logic        advance;
  logic [8:0]  head_following;

  assign want_head_read = active && head_state == HEAD_EMPTY;
  assign head_following = {1'b0, head_index} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_EMPTY;
      head_index <= '0;
    end else if (!active) begin
      head_state <= HEAD_EMPTY;
      head_index <= '0;
    end else if (advance) begin
      head_state <= HEAD_EMPTY;
      head_index <= head_following >= fid_count ? 8'd0 : head_following[7:0];
    end else if (want_head_read && !want_write && !want_measure_read) begin
      head_state <= HEAD_READING;
    end else if (capture_head && head_state == HEAD_READING) begin
      head_state <= HEAD_LOADED;
    end
  end

  iex_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (capture_head),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_xf <= '0;
      head_yf <= '0;
    end else begin
      head_xf <= sram_read_data[9:0];
      head_yf <= sram_read_data[21:10];
    end
  end

  // Window placement
  // The three smul products are formed one bit of the distance per cycle,
  // least significant first, keeping only the part above the bits already
  // final. Starting at 2^14 gives the rounding of smul for free.
  localparam logic [1:0] PLACE_X = 2'd0;
  localparam logic [1:0] PLACE_Y_YAW = 2'd1;
  localparam logic [1:0] PLACE_Y_SCALE = 2'd2;

  logic        place_busy;
  logic        place_valid;
  logic        place_start;
  logic [1:0]  place_phase;
  logic [3:0]  place_step;
  logic [33:0] partial;
  logic [31:0] place_sum;
  logic [9:0]  window_x;
  logic [11:0] window_y;
  logic        off_strip;
  logic [15:0] distance16;
  logic [15:0] column16;
  logic [15:0] multiplier_k;
  logic [31:0] multiplicand;
  logic [33:0] addend;
  logic [33:0] partial_next;
  logic [31:0] product;
  logic [11:0] x_line;
  logic [31:0] y_first;
  logic [11:0] y_line;
  logic [12:0] window_x_wide;
  logic        place_clock;

  assign distance16 = {head_yf - state_ref, 4'd0};
  assign column16 = {{3{!head_xf[9]}}, head_xf[8:0], 4'd0};
  assign place_start = (capture_head && head_state == HEAD_READING)
                    || (publish && head_state == HEAD_LOADED);

  always_comb begin
    multiplier_k = place_phase == PLACE_Y_YAW ? column16 : distance16;
    multiplicand = place_phase == PLACE_Y_SCALE ? state[127:96] : state[95:64];
    addend = multiplier_k[place_step] ? {{2{multiplicand[31]}}, multiplicand} : 34'd0;

    // the sign bit of the distance has weight -2^15
    if (place_step == 4'd15) begin
      partial_next = partial - addend;
    end else begin
      partial_next = 34'(($signed(partial) + $signed(addend)) >>> 1);
    end

    product = partial[31:0];
    x_line = 12'(({2'd0, head_xf, 20'd0} + state[31:0] - product) >> 20);
    y_first = {head_yf, 20'd0} + state[63:32] + product;
    y_line = 12'((place_sum + product) >> 20);
    window_x_wide = 13'($signed(x_line)) - 13'd3;
  end

  // place_step counts 0..15 through the bits, and one more cycle adds the
  // product into the position.
  logic place_accumulate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_busy <= 1'b0;
      place_valid <= 1'b0;
      place_phase <= PLACE_X;
      place_step <= '0;
      place_accumulate <= 1'b0;
    end else if (!active || advance) begin
      place_busy <= 1'b0;
      place_valid <= 1'b0;
    end else if (place_start) begin
      place_busy <= 1'b1;
      place_valid <= 1'b0;
      place_phase <= PLACE_X;
      place_step <= '0;
      place_accumulate <= 1'b0;
    end else if (place_busy) begin
      if (place_accumulate) begin
        place_accumulate <= 1'b0;
        place_step <= '0;
        if (place_phase == PLACE_Y_SCALE) begin
          place_busy <= 1'b0;
          place_valid <= 1'b1;
        end else begin
          place_phase <= place_phase + 2'd1;
        end
      end else if (place_step == 4'd15) begin
        place_accumulate <= 1'b1;
      end else begin
        place_step <= place_step + 4'd1;
      end
    end
  end

  iex_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (place_start || place_busy),
    .test_enable (scan_en),
    .gated_clk   (place_clock)
  );

  always_ff @(posedge place_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      place_sum <= '0;
      window_x <= '0;
      window_y <= '0;
      off_strip <= 1'b0;
    end else if (place_start || place_accumulate) begin
      partial <= 34'h4000;
      if (place_accumulate) begin
        case (place_phase)
          PLACE_X: begin
            window_x <= window_x_wide[9:0];
            off_strip <= window_x_wide[12] || window_x_wide > 13'd1016;
          end
          PLACE_Y_YAW: place_sum <= y_first;
          default: window_y <= y_line - 12'd3;
        endcase
      end
    end else begin
      partial <= partial_next;
    end
  end

  // Most advanced line
  // Two register stages keep the compare away from the partition pins. The
  // line counts move once a line, so the delay costs nothing.
  function automatic logic ahead(logic [11:0] first, logic [11:0] second);
    logic [11:0] difference;
    difference = first - second;
    return !difference[11] && difference != 12'd0;
  endfunction

  logic [11:0] line_pair [2];
  logic [11:0] line_lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pair[0] <= '0;
      line_pair[1] <= '0;
      line_lead <= '0;
    end else begin
      line_pair[0] <= ahead(line_counts[23:12], line_counts[11:0]) ? line_counts[23:12]
                                                                   : line_counts[11:0];
      line_pair[1] <= ahead(line_counts[47:36], line_counts[35:24]) ? line_counts[47:36]
                                                                    : line_counts[35:24];
      line_lead <= ahead(line_pair[1], line_pair[0]) ? line_pair[1] : line_pair[0];
    end
  end

  // Slot state
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_complete;
  logic [SLOTS-1:0] slot_discard;
  logic [3:0]       slot_mask [SLOTS];
  logic [2:0]       slot_order [SLOTS];
  logic [19:0]      slot_m0 [SLOTS];
  logic [22:0]      slot_mx [SLOTS];
  logic [22:0]      slot_my [SLOTS];
  logic [11:0]      slot_start [SLOTS];
  logic [9:0]       slot_x [SLOTS];
  logic [11:0]      slot_y [SLOTS];
  logic [7:0]       slot_index [SLOTS];

  // Issue
  logic [11:0] lead_distance;
  logic        late;
  logic        near;
  logic        deciding;
  logic        skip;
  logic        issue;
  logic        slot_free;
  logic [2:0]  free_slot;
  logic [1:0]  pass_state;
  logic        pass_hold;

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_free = 1'b1;
        free_slot = 3'(s);
      end
    end
  end

  assign lead_distance = window_y - line_lead;
  assign late = lead_distance == 12'd0 || lead_distance[11];
  assign near = lead_distance == 12'd1 || lead_distance == 12'd2;
  assign deciding = active && head_state == HEAD_LOADED && place_valid;
  assign skip = deciding && !pass_hold && (late || (off_strip && near));
  assign issue = deciding && !pass_hold && !off_strip && !late && near && slot_free;
  assign advance = skip || issue;

  // Next pass
  // The entry that the wrap reaches belongs to the next pass of the scan, so
  // it is neither issued nor counted until the scan has come round to it. One
  // still one or two lines ahead waits for the scan to pass its window first.
  // An off-strip window is skipped only when the scan reaches it, so that a
  // table whose wrap comes back within a pass counts it once.
  localparam logic [1:0] PASS_OPEN = 2'd0;
  localparam logic [1:0] PASS_AHEAD = 2'd1;
  localparam logic [1:0] PASS_BEHIND = 2'd2;

  assign pass_hold = (pass_state == PASS_AHEAD) || (pass_state == PASS_BEHIND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_OPEN;
    end else if (!active) begin
      pass_state <= PASS_OPEN;
    end else if (advance) begin
      pass_state <= head_following >= fid_count ? PASS_AHEAD : PASS_OPEN;
    end else if (deciding) begin
      case (pass_state)
        PASS_AHEAD: begin
          if (near) begin
            pass_state <= PASS_BEHIND;
          end else if (!late) begin
            pass_state <= PASS_OPEN;
          end
        end
        PASS_BEHIND: begin
          if (late) begin
            pass_state <= PASS_AHEAD;
          end
        end
        default: ;
      endcase
    end
  end

  logic command_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fid_cmd_valid <= 1'b0;
    end else begin
      fid_cmd_valid <= issue;
    end
  end

  iex_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      fid_cmd_slot <= '0;
      fid_cmd_x <= '0;
      fid_cmd_y <= '0;
    end else begin
      fid_cmd_slot <= free_slot;
      fid_cmd_x <= window_x;
      fid_cmd_y <= window_y;
    end
  end

  assign fid_cmd_open = fid_cmd_valid;

  // Skipped entries
  logic skipped_clock;

  iex_clock_gate u_skipped_gate (
    .clk         (clk),
    .enable      (skip && skipped != 16'hFFFF),
    .test_enable (scan_en),
    .gated_clk   (skipped_clock)
  );

  always_ff @(posedge skipped_clock or negedge rst_n) begin
    if (!rst_n) begin
      skipped <= '0;
    end else begin
      skipped <= skipped + 16'd1;
    end
  end

  // Receive
  // Each pair of channels is merged when both carry the same slot, so every
  // slot sees at most one entry from each pair in the next cycle. The match
  // flags between the pairs are taken here as well, from the raw slots.
  typedef struct packed {
    logic        valid;
    logic [2:0]  slot;
    logic [3:0]  channels;
    logic [7:0]  age;
    logic [18:0] m0;
    logic [21:0] mx;
    logic [21:0] my;
  } entry_t;

  entry_t entry_next [4];
  entry_t entry [4];
  logic   match_next [2][2];
  logic   match [2][2];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      automatic int c0 = 2 * pair;
      automatic int c1 = 2 * pair + 1;
      automatic logic v0 = fid_res_valid[c0];
      automatic logic v1 = fid_res_valid[c1];
      automatic logic [2:0] s0 = fid_res_slot[3*c0 +: 3];
      automatic logic [2:0] s1 = fid_res_slot[3*c1 +: 3];
      automatic logic [7:0] a0 = fid_res_age[8*c0 +: 8];
      automatic logic [7:0] a1 = fid_res_age[8*c1 +: 8];
      automatic logic merge = v0 && v1 && s0 == s1;

      entry_next[2*pair] = '0;
      entry_next[2*pair].valid = v0 || v1;
      entry_next[2*pair].slot = v0 ? s0 : s1;
      entry_next[2*pair].channels[c0] = v0;
      entry_next[2*pair].channels[c1] = v1 && (merge || !v0);
      entry_next[2*pair].age = merge ? (a0 > a1 ? a0 : a1) : (v0 ? a0 : a1);
      if (merge) begin
        entry_next[2*pair].m0 = 19'(fid_res_m0[18*c0 +: 18]) + 19'(fid_res_m0[18*c1 +: 18]);
        entry_next[2*pair].mx = 22'(fid_res_mx[21*c0 +: 21]) + 22'(fid_res_mx[21*c1 +: 21]);
        entry_next[2*pair].my = 22'(fid_res_my[21*c0 +: 21]) + 22'(fid_res_my[21*c1 +: 21]);
      end else if (v0) begin
        entry_next[2*pair].m0 = 19'(fid_res_m0[18*c0 +: 18]);
        entry_next[2*pair].mx = 22'(fid_res_mx[21*c0 +: 21]);
        entry_next[2*pair].my = 22'(fid_res_my[21*c0 +: 21]);
      end else begin
        entry_next[2*pair].m0 = 19'(fid_res_m0[18*c1 +: 18]);
        entry_next[2*pair].mx = 22'(fid_res_mx[21*c1 +: 21]);
        entry_next[2*pair].my = 22'(fid_res_my[21*c1 +: 21]);
      end

      entry_next[2*pair+1] = '0;
      entry_next[2*pair+1].valid = v0 && v1 && !merge;
      entry_next[2*pair+1].slot = s1;
      entry_next[2*pair+1].channels[c1] = 1'b1;
      entry_next[2*pair+1].age = a1;
      entry_next[2*pair+1].m0 = 19'(fid_res_m0[18*c1 +: 18]);
      entry_next[2*pair+1].mx = 22'(fid_res_mx[21*c1 +: 21]);
      entry_next[2*pair+1].my = 22'(fid_res_my[21*c1 +: 21]);
    end

    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        match_next[i][j] = entry_next[i].valid && entry_next[2+j].valid
                        && entry_next[i].slot == entry_next[2+j].slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          match[i][j] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= entry_next[i];
      end
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          match[i][j] <= match_next[i][j];
        end
      end
    end
  end

  // Lanes
  // Lanes 0 and 1 carry the two entries of channels 0 and 1 and take in a
  // matching entry of channels 2 and 3. Lanes 2 and 3 carry what is left of
  // channels 2 and 3, so the four lanes always name different slots.
  logic        lane_valid [4];
  logic [2:0]  lane_slot [4];
  logic [3:0]  lane_channels [4];
  logic [7:0]  lane_age [4];
  logic [19:0] lane_m0 [4];
  logic [22:0] lane_mx [4];
  logic [22:0] lane_my [4];
  logic [11:0] lane_time [4];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      automatic logic take0 = match[i][0];
      automatic logic taken = match[i][0] || match[i][1];
      automatic logic [3:0] other_channels = take0 ? entry[2].channels : entry[3].channels;
      automatic logic [7:0] other_age = take0 ? entry[2].age : entry[3].age;
      automatic logic [18:0] other_m0 = take0 ? entry[2].m0 : entry[3].m0;
      automatic logic [21:0] other_mx = take0 ? entry[2].mx : entry[3].mx;
      automatic logic [21:0] other_my = take0 ? entry[2].my : entry[3].my;

      lane_valid[i] = entry[i].valid;
      lane_slot[i] = entry[i].slot;
      lane_channels[i] = entry[i].channels | (taken ? other_channels : 4'd0);
      lane_age[i] = taken && other_age > entry[i].age ? other_age : entry[i].age;
      lane_m0[i] = 20'(entry[i].m0) + (taken ? 20'(other_m0) : 20'd0);
      lane_mx[i] = 23'(entry[i].mx) + (taken ? 23'(other_mx) : 23'd0);
      lane_my[i] = 23'(entry[i].my) + (taken ? 23'(other_my) : 23'd0);
    end

    for (int j = 0; j < 2; j++) begin
      lane_valid[2+j] = entry[2+j].valid && !match[0][j] && !match[1][j];
      lane_slot[2+j] = entry[2+j].slot;
      lane_channels[2+j] = entry[2+j].channels;
      lane_age[2+j] = entry[2+j].age;
      lane_m0[2+j] = 20'(entry[2+j].m0);
      lane_mx[2+j] = 23'(entry[2+j].mx);
      lane_my[2+j] = 23'(entry[2+j].my);
    end

    for (int k = 0; k < 4; k++) begin
      lane_time[k] = now - 12'd1 - 12'(lane_age[k]);
    end
  end

  // Slot hits and completion
  // The lanes always name different slots, so each slot picks up at most one
  // lane and adds it with its own adders.
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] completing;
  logic [3:0]       new_mask [SLOTS];
  logic [19:0]      hit_m0 [SLOTS];
  logic [22:0]      hit_mx [SLOTS];
  logic [22:0]      hit_my [SLOTS];
  logic [11:0]      hit_time [SLOTS];
  logic [2:0]       completion_rank [SLOTS];
  logic [2:0]       completion_count;
  logic [2:0]       next_order;

  always_comb begin
    completion_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = 1'b0;
      new_mask[s] = slot_mask[s];
      hit_m0[s] = '0;
      hit_mx[s] = '0;
      hit_my[s] = '0;
      hit_time[s] = '0;
      for (int k = 0; k < 4; k++) begin
        if (lane_valid[k] && lane_slot[k] == 3'(s) && slot_busy[s] && !slot_complete[s]) begin
          slot_hit[s] = 1'b1;
          new_mask[s] = new_mask[s] | lane_channels[k];
          hit_m0[s] = hit_m0[s] | lane_m0[k];
          hit_mx[s] = hit_mx[s] | lane_mx[k];
          hit_my[s] = hit_my[s] | lane_my[k];
          hit_time[s] = hit_time[s] | lane_time[k];
        end
      end
      completing[s] = slot_hit[s] && new_mask[s] == 4'hF;
      completion_rank[s] = completion_count;
      completion_count = completion_count + 3'(completing[s]);
    end
  end

  // Serving
  localparam logic [1:0] SERVE_IDLE = 2'd0;
  localparam logic [1:0] SERVE_START = 2'd1;
  localparam logic [1:0] SERVE_X = 2'd2;
  localparam logic [1:0] SERVE_Y = 2'd3;

  logic [1:0]  serve_state;
  logic [2:0]  serve_slot;
  logic [2:0]  serve_order;
  logic        serve_ready;
  logic [2:0]  ready_slot;
  logic        serve_free;
  logic        entry_read;
  logic        divide_start;
  logic [42:0] dividend;
  logic        divider_busy;
  logic [23:0] quotient;
  logic [11:0] measure_start;
  logic        measure_clock;

  always_comb begin
    serve_ready = 1'b0;
    ready_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_complete[s] && slot_order[s] == serve_order) begin
        serve_ready = 1'b1;
        ready_slot = 3'(s);
      end
    end
  end

  assign divide_start = (serve_state == SERVE_START && !slot_discard[serve_slot])
                     || (serve_state == SERVE_X && !divider_busy);
  assign dividend = serve_state == SERVE_START ? {slot_mx[serve_slot], 20'd0}
                                               : {slot_my[serve_slot], 20'd0};
  assign serve_free = (serve_state == SERVE_START && slot_discard[serve_slot])
                   || (serve_state == SERVE_Y && !divider_busy && entry_read);
  assign want_measure_read = (serve_state == SERVE_X || serve_state == SERVE_Y) && !entry_read
                          && !read_for_measure && !capture_measure;
  assign measure_index = slot_index[serve_slot];

  // The quotient needs Mx < 16 M0, which every channel keeps since a
  // window is eight pixels wide.
  iex_divider #(
    .DIVIDEND_WIDTH (43),
    .DIVISOR_WIDTH  (20),
    .QUOTIENT_WIDTH (24)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (slot_m0[serve_slot]),
    .busy     (divider_busy),
    .last     (),
    .quotient (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state <= SERVE_IDLE;
      serve_slot <= '0;
      serve_order <= '0;
      entry_read <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (serve_ready && !meas_valid) begin
            serve_state <= SERVE_START;
            serve_slot <= ready_slot;
            entry_read <= 1'b0;
          end
        end
        SERVE_START: serve_state <= slot_discard[serve_slot] ? SERVE_IDLE : SERVE_X;
        SERVE_X: begin
          if (!divider_busy) begin
            serve_state <= SERVE_Y;
          end
        end
        default: begin
          if (serve_free) begin
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
      if (serve_free) begin
        serve_order <= serve_order + 3'd1;
      end
      if (capture_measure) begin
        entry_read <= 1'b1;
      end
    end
  end

  // Measurement
  logic [31:0] centroid;
  logic        centroid_clock;

  assign centroid = serve_state == SERVE_X ? {2'd0, slot_x[serve_slot], 20'd0} + 32'(quotient)
                                           : {slot_y[serve_slot], 20'd0} + 32'(quotient);

  iex_clock_gate u_centroid_gate (
    .clk         (clk),
    .enable      ((serve_state == SERVE_X || serve_state == SERVE_Y) && !divider_busy),
    .test_enable (scan_en),
    .gated_clk   (centroid_clock)
  );

  always_ff @(posedge centroid_clock or negedge rst_n) begin
    if (!rst_n) begin
      meas_cx <= '0;
      meas_cy <= '0;
    end else if (serve_state == SERVE_X) begin
      meas_cx <= centroid;
    end else begin
      meas_cy <= centroid;
    end
  end

  iex_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (capture_measure),
    .test_enable (scan_en),
    .gated_clk   (measure_clock)
  );

  always_ff @(posedge measure_clock or negedge rst_n) begin
    if (!rst_n) begin
      meas_xf <= '0;
      meas_yf <= '0;
    end else begin
      meas_xf <= sram_read_data[9:0];
      meas_yf <= sram_read_data[21:10];
    end
  end

  logic meas_first;
  logic measure_done;
  logic result_clock;

  assign measure_done = serve_free && serve_state == SERVE_Y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      meas_first <= 1'b0;
    end else begin
      meas_first <= measure_done;
      if (measure_done) begin
        meas_valid <= 1'b1;
      end else if (meas_ready) begin
        meas_valid <= 1'b0;
      end
    end
  end

  iex_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (measure_done),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      meas_reject <= 1'b0;
      measure_start <= '0;
    end else begin
      meas_reject <= slot_m0[serve_slot] < 20'(min_m0) || slot_m0[serve_slot] == 20'd0;
      measure_start <= slot_start[serve_slot];
    end
  end

  // Slot registers
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        issue_here;
    logic        free_here;
    logic        busy;
    logic        complete;
    logic        discard;
    logic [3:0]  mask;
    logic [2:0]  order;
    logic [19:0] m0;
    logic [22:0] mx;
    logic [22:0] my;
    logic [11:0] start;
    logic [9:0]  origin_x;
    logic [11:0] origin_y;
    logic [7:0]  index;
    logic        first;
    logic        earlier;
    logic        sum_clock;
    logic        start_clock;
    logic        origin_clock;

    assign issue_here = issue && free_slot == 3'(s);
    assign free_here = serve_free && serve_slot == 3'(s);
    assign slot_busy[s] = busy;
    assign slot_complete[s] = complete;
    assign slot_discard[s] = discard;
    assign slot_mask[s] = mask;
    assign slot_order[s] = order;
    assign slot_m0[s] = m0;
    assign slot_mx[s] = mx;
    assign slot_my[s] = my;
    assign slot_start[s] = start;
    assign slot_x[s] = origin_x;
    assign slot_y[s] = origin_y;
    assign slot_index[s] = index;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
        complete <= 1'b0;
        discard <= 1'b0;
        mask <= '0;
        order <= '0;
      end else if (issue_here) begin
        busy <= 1'b1;
        complete <= 1'b0;
        discard <= 1'b0;
        mask <= '0;
      end else if (free_here) begin
        busy <= 1'b0;
        complete <= 1'b0;
      end else begin
        if (slot_hit[s]) begin
          mask <= new_mask[s];
        end
        if (completing[s]) begin
          complete <= 1'b1;
          order <= next_order + completion_rank[s];
        end
        if (!table_valid && busy) begin
          discard <= 1'b1;
        end
      end
    end

    // a first result starts the sums and the start time afresh
    assign first = mask == 4'd0;
    assign earlier = first || 12'(hit_time[s] - start) >= 12'd2048;

    iex_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (slot_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock or negedge rst_n) begin
      if (!rst_n) begin
        m0 <= '0;
        mx <= '0;
        my <= '0;
      end else begin
        m0 <= (first ? 20'd0 : m0) + hit_m0[s];
        mx <= (first ? 23'd0 : mx) + hit_mx[s];
        my <= (first ? 23'd0 : my) + hit_my[s];
      end
    end

    iex_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (slot_hit[s] && earlier),
      .test_enable (scan_en),
      .gated_clk   (start_clock)
    );

    always_ff @(posedge start_clock or negedge rst_n) begin
      if (!rst_n) begin
        start <= '0;
      end else begin
        start <= hit_time[s];
      end
    end

    iex_clock_gate u_origin_gate (
      .clk         (clk),
      .enable      (issue_here),
      .test_enable (scan_en),
      .gated_clk   (origin_clock)
    );

    always_ff @(posedge origin_clock or negedge rst_n) begin
      if (!rst_n) begin
        origin_x <= '0;
        origin_y <= '0;
        index <= '0;
      end else begin
        origin_x <= window_x;
        origin_y <= window_y;
        index <= head_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_order <= '0;
    end else begin
      next_order <= next_order + completion_count;
    end
  end

  // Loop monitor
  // Only a measurement taken in its first cycle found the filter idle. Any
  // later handshake replaces the one being timed, because the filter takes
  // one measurement at a time.
  localparam logic [1:0] LOOP_IDLE = 2'd0;
  localparam logic [1:0] LOOP_APPLY = 2'd1;
  localparam logic [1:0] LOOP_DELIVER = 2'd2;

  logic [1:0]  loop_state;
  logic [31:0] loop_count;
  logic        handshake;
  logic        loop_clock;
  logic        record;
  logic        record_clock;

  assign handshake = meas_valid && meas_ready;
  assign record = loop_state == LOOP_DELIVER && update_delivered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_state <= LOOP_IDLE;
    end else if (handshake) begin
      loop_state <= meas_first && !meas_reject ? LOOP_APPLY : LOOP_IDLE;
    end else if (loop_state == LOOP_APPLY && applied) begin
      loop_state <= LOOP_DELIVER;
    end else if (record) begin
      loop_state <= LOOP_IDLE;
    end
  end

  iex_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (handshake || loop_state != LOOP_IDLE),
    .test_enable (scan_en),
    .gated_clk   (loop_clock)
  );

  always_ff @(posedge loop_clock or negedge rst_n) begin
    if (!rst_n) begin
      loop_count <= '0;
    end else if (handshake) begin
      loop_count <= {20'd0, 12'(now - measure_start)} + 32'd1;
    end else begin
      loop_count <= loop_count + 32'd1;
    end
  end

  iex_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      loop_last <= '0;
      loop_max <= '0;
    end else begin
      loop_last <= loop_count;
      if (loop_count > loop_max) begin
        loop_max <= loop_count;
      end
    end
  end

endmodule
