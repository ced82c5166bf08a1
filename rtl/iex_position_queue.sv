// Position queue and sweep control of one channel. On the way in, every map
// line is given the sweep that will serve it and every cluster its last-tap
// word, offset, phases and kind, so the scheduler only compares words. Each
// cycle the scheduler looks at the next LANES + 1 clusters of the head map
// line, picks the word to read, and issues in map order up to LANES clusters
// that complete on that word plus one more that needs no pixels. Issued fields
// reach the lanes three cycles later, together with the window.
module iex_position_queue #(
  parameter int LANES = 2,
  parameter int DEPTH = 6,
  parameter int CREDITS = 26
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  channel_ready,
  input  logic [11:0]           start_line,

  input  logic [63:0]           pos_data,
  input  logic [11:0]           pos_sweep,
  input  logic                  pos_last,
  input  logic                  pos_update,
  input  logic                  pos_valid,
  output logic                  pos_ready,
  output logic                  pos_ready_update,

  input  logic                  sweep_ready,
  output logic                  sweep_done,
  output logic                  read_valid,
  output logic [7:0]            read_address,

  input  logic                  pair_taken,

  output logic [LANES-1:0]      issue_valid,
  output logic [LANES-1:0][1:0] issue_kind,
  output logic [LANES-1:0][1:0] issue_offset,
  output logic [LANES-1:0][3:0] issue_fx,
  output logic [LANES-1:0][5:0] issue_u,
  output logic                  constant_valid,
  output logic                  constant_reserved,
  output logic [2:0]            reserved_issued
);

  localparam int SLOTS = LANES + 1;
  localparam int BEATS = (LANES + 3) / 2;
  localparam int ISSUE_DELAY = 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] u;
    logic [7:0] word;
    logic [1:0] offset;
    logic [3:0] fx;
  } cluster_t;

  typedef struct packed {
    cluster_t [1:0] cluster;
    logic [11:0]    serve;
    logic           last;
  } entry_t;

  localparam logic [1:0] KIND_PIXELS = 2'd0;
  localparam logic [1:0] KIND_RESERVED = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;

  // pin registers
  logic [63:0] pin_data;
  logic [11:0] pin_sweep;
  logic        pin_last;
  logic        pin_update;
  logic        pin_valid;

  always_ff @(posedge clk) begin
    pin_data <= pos_data;
    pin_sweep <= pos_sweep;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b0;
      pin_update <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      pin_last <= pos_last;
      pin_update <= pos_update;
      pin_valid <= pos_valid;
    end
  end

  // ready history seen by the sender
  logic ready_d1;
  logic ready_d2;
  logic ready_update_d1;
  logic ready_update_d2;
  logic arrived;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
      ready_update_d1 <= 1'b0;
      ready_update_d2 <= 1'b0;
    end else begin
      ready_d1 <= pos_ready;
      ready_d2 <= ready_d1;
      ready_update_d1 <= pos_ready_update;
      ready_update_d2 <= ready_update_d1;
    end
  end

  assign arrived = pin_valid & (pin_update ? ready_update_d2 : ready_d2);

  // serving sweep of each map line
  logic        line_start;
  logic [11:0] next_serve;
  logic [11:0] line_serve;
  logic [11:0] serve_base;
  logic [11:0] sweep_gap;
  logic        later;
  logic [11:0] serve;

  assign serve_base = line_start ? next_serve : line_serve;
  assign sweep_gap = pin_sweep - next_serve;
  assign later = line_start & (sweep_gap != 12'd0) & ~sweep_gap[11];
  assign serve = later ? pin_sweep : serve_base;

  logic serve_clock;

  iex_clock_gate u_serve_gate (
    .clk         (clk),
    .enable      (arrived | ~channel_ready),
    .test_enable (scan_en),
    .gated_clk   (serve_clock)
  );

  always_ff @(posedge serve_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b1;
      next_serve <= 12'd0;
      line_serve <= 12'd0;
    end else if (!channel_ready) begin
      line_start <= 1'b1;
      next_serve <= start_line + 12'd3;
    end else begin
      line_start <= pin_last;
      line_serve <= serve;
      if (pin_last) begin
        next_serve <= serve + 12'd1;
      end
    end
  end

  // Rows of sweep n are lines n-3 to n, so u counts from 16 (n - 3). A line
  // that starts beyond the next free sweep is placed on its own pos_sweep.
  function automatic cluster_t place_cluster(input logic [31:0] position, input logic [11:0] sweep);
    cluster_t    cluster;
    logic [15:0] x;
    logic [15:0] row;
    logic [11:0] column;
    logic [9:0]  last_tap;
    logic        empty;
    logic        off_strip;
    logic        in_rows;

    x = position[15:0];
    row = position[31:16] + 16'd48 - {sweep, 4'd0};
    column = x[15:4];
    last_tap = column[9:0] + 10'd2;

    empty = (x == 16'h8000);
    off_strip = ($signed(column) < 12'sd1) | ($signed(column) > 12'sd1021);
    in_rows = (row[15:6] == 10'd0) & (row[5:4] != 2'b11);

    cluster.word = last_tap[9:2];
    cluster.offset = last_tap[1:0];
    cluster.fx = x[3:0];
    cluster.u = row[5:0];

    if (empty) begin
      cluster.kind = KIND_EMPTY;
    end else if (off_strip || !in_rows) begin
      cluster.kind = KIND_RESERVED;
    end else begin
      cluster.kind = KIND_PIXELS;
    end
    return cluster;
  endfunction

  entry_t incoming;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_place
    cluster_t on_sweep;
    cluster_t on_base;

    assign on_sweep = place_cluster(pin_data[32*slot +: 32], pin_sweep);
    assign on_base = place_cluster(pin_data[32*slot +: 32], serve_base);
    assign incoming.cluster[slot] = later ? on_sweep : on_base;
  end
  assign incoming.serve = serve;
  assign incoming.last = pin_last;

  // queue storage
  entry_t                 entries [DEPTH];
  logic [DEPTH-1:0]       write_point;
  logic [DEPTH-1:0]       read_point;
  logic [COUNT_BITS-1:0]  held;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clock;

    iex_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrived & write_point[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    entry_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign entries[entry] = stored;
  end

  // head beats
  entry_t beat [BEATS];

  always_comb begin
    for (int ahead = 0; ahead < BEATS; ahead++) begin
      beat[ahead] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (read_point[(entry - ahead + DEPTH) % DEPTH]) begin
          beat[ahead] = beat[ahead] | entries[entry];
        end
      end
    end
  end

  // candidate clusters
  logic                      half;
  cluster_t [2*BEATS-1:0]    cluster_ahead;
  logic [2*BEATS-1:0]        present_ahead;
  logic [2*BEATS-1:0]        end_ahead;
  cluster_t [SLOTS-1:0]      candidate;
  logic [SLOTS-1:0]          present;
  logic [SLOTS-1:0]          line_end;

  for (genvar place = 0; place < 2 * BEATS; place++) begin : gen_ahead
    assign cluster_ahead[place] = beat[place / 2].cluster[place % 2];
    assign present_ahead[place] = (held > COUNT_BITS'(place / 2));
    assign end_ahead[place] = beat[place / 2].last & (place % 2 == 1);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_candidate
    assign candidate[slot] = half ? cluster_ahead[slot + 1] : cluster_ahead[slot];
    assign present[slot] = half ? present_ahead[slot + 1] : present_ahead[slot];
    assign line_end[slot] = half ? end_ahead[slot + 1] : end_ahead[slot];
  end

  // sweep state
  logic        sweep_active;
  logic [11:0] sweep_number;
  logic [7:0]  cap_word;
  logic [7:0]  cap_next;
  logic        cap_valid;
  logic        pair_ok;
  logic        start_now;
  logic        bound;
  logic        skip_now;
  logic [11:0] finished_serve;
  logic [11:0] finished_gap;
  logic        finished_behind;

  // A map line whose clusters need no pixels is issued whole without its
  // sweep. A sweep at or before the last map line finished has nothing left
  // to serve, so it ends at once without waiting for a map line.
  assign finished_gap = finished_serve - sweep_number;
  assign finished_behind = ~finished_gap[11];
  assign start_now = ~sweep_active & sweep_ready & present[0];
  assign bound = sweep_active | (start_now & (beat[0].serve == sweep_number));
  assign skip_now = ~sweep_active & sweep_ready
                  & (present[0] ? (beat[0].serve != sweep_number) : finished_behind);

  // head line and target word
  logic [SLOTS-1:0] usable;
  logic [SLOTS-1:0] needs_pixels;
  logic             has_target;
  logic [7:0]       target_word;

  always_comb begin
    logic in_line;
    in_line = 1'b1;
    has_target = 1'b0;
    target_word = 8'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      usable[slot] = present[slot] & in_line;
      needs_pixels[slot] = (candidate[slot].kind == KIND_PIXELS);
      if (usable[slot] && needs_pixels[slot] && !has_target) begin
        has_target = 1'b1;
        target_word = candidate[slot].word;
      end
      in_line = in_line & ~line_end[slot];
    end
  end

  // word to read
  logic hold_ok;
  logic step_ok;
  logic zero_ok;
  logic window_ok;

  assign hold_ok = cap_valid & (cap_word == target_word) & ((target_word == 8'd0) | pair_ok);
  assign step_ok = cap_valid & (target_word == cap_next);
  assign zero_ok = (target_word == 8'd0);
  assign read_valid = bound & has_target & ~hold_ok;
  assign window_ok = bound & has_target & (hold_ok | step_ok | zero_ok);

  always_comb begin
    if (step_ok) begin
      read_address = cap_next;
    end else if (zero_ok) begin
      read_address = 8'd0;
    end else begin
      read_address = target_word - 8'd1;
    end
  end

  // issue in map order
  logic [CREDIT_BITS-1:0] outstanding;
  logic [SLOTS-1:0]       issue;
  logic [2:0]             issued;
  logic [2:0]             reserved_now;
  logic                   line_done;

  always_comb begin
    logic open;
    open = 1'b1;
    issued = 3'd0;
    reserved_now = 3'd0;
    line_done = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic allowed;
      if (needs_pixels[slot]) begin
        allowed = window_ok & (candidate[slot].word == target_word) & (slot < LANES);
      end else begin
        allowed = 1'b1;
      end
      open = open & usable[slot] & allowed & (outstanding < CREDIT_BITS'(CREDITS - slot));
      issue[slot] = open;
      if (open) begin
        issued = issued + 3'd1;
        if (candidate[slot].kind == KIND_RESERVED) begin
          reserved_now = reserved_now + 3'd1;
        end
        if (line_end[slot]) begin
          line_done = 1'b1;
        end
      end
    end
  end

  assign sweep_done = skip_now | (bound & line_done);

  // sweep registers
  logic [2:0] consumed;
  logic [1:0] popped;

  assign consumed = {2'b0, half} + issued;
  assign popped = consumed[2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      cap_valid <= 1'b0;
      pair_ok <= 1'b0;
      half <= 1'b0;
    end else begin
      sweep_active <= bound & ~line_done;
      half <= consumed[0];
      if (sweep_done) begin
        cap_valid <= 1'b0;
      end else if (read_valid) begin
        cap_valid <= 1'b1;
        pair_ok <= cap_valid & (read_address == cap_next);
      end
    end
  end

  logic word_clock;

  iex_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      cap_word <= 8'd0;
      cap_next <= 8'd1;
    end else begin
      cap_word <= read_address;
      cap_next <= read_address + 8'd1;
    end
  end

  logic finished_clock;

  iex_clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (line_done | ~channel_ready),
    .test_enable (scan_en),
    .gated_clk   (finished_clock)
  );

  always_ff @(posedge finished_clock or negedge rst_n) begin
    if (!rst_n) begin
      finished_serve <= 12'hFFF;
    end else if (!channel_ready) begin
      finished_serve <= start_line + 12'd2;
    end else begin
      finished_serve <= beat[0].serve;
    end
  end

  logic number_clock;

  iex_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (sweep_done | ~channel_ready),
    .test_enable (scan_en),
    .gated_clk   (number_clock)
  );

  always_ff @(posedge number_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweep_number <= 12'd0;
    end else if (!channel_ready) begin
      sweep_number <= start_line + 12'd3;
    end else begin
      sweep_number <= sweep_number + 12'd1;
    end
  end

  // queue pointers
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] point, input logic [1:0] steps);
    logic [DEPTH-1:0] result;
    result = point;
    for (int step = 0; step < 3; step++) begin
      if (2'(step) < steps) begin
        result = {result[DEPTH-2:0], result[DEPTH-1]};
      end
    end
    return result;
  endfunction

  logic [COUNT_BITS-1:0] held_next;

  assign held_next = held + COUNT_BITS'(arrived) - COUNT_BITS'(popped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_point <= DEPTH'(1);
      read_point <= DEPTH'(1);
      held <= '0;
    end else begin
      write_point <= rotate(write_point, {1'b0, arrived});
      read_point <= rotate(read_point, popped);
      held <= held_next;
    end
  end

  // Ready looks two beats ahead because the sender sees it a cycle late. The
  // last entry is kept for a beat with pos_update, so that beat never waits
  // for the sweep to free space.
  logic [COUNT_BITS:0] committed;

  assign committed = {1'b0, held_next} + (COUNT_BITS + 1)'(ready_update_d1)
                   + (COUNT_BITS + 1)'(pos_ready_update);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_ready <= 1'b0;
      pos_ready_update <= 1'b0;
    end else begin
      pos_ready <= channel_ready & (committed <= (COUNT_BITS + 1)'(DEPTH - 2));
      pos_ready_update <= channel_ready & (committed <= (COUNT_BITS + 1)'(DEPTH - 1));
    end
  end

  // result credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_BITS'(issued) - (pair_taken ? CREDIT_BITS'(2) : '0);
    end
  end

  // issue pipeline toward the lanes
  logic [ISSUE_DELAY-1:0][LANES-1:0]      stage_valid;
  logic [ISSUE_DELAY-1:0][LANES-1:0][1:0] stage_kind;
  logic [ISSUE_DELAY-1:0][LANES-1:0][1:0] stage_offset;
  logic [ISSUE_DELAY-1:0][LANES-1:0][3:0] stage_fx;
  logic [ISSUE_DELAY-1:0][LANES-1:0][5:0] stage_u;
  logic [ISSUE_DELAY-1:0]                 stage_constant;
  logic [ISSUE_DELAY-1:0]                 stage_reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_constant <= '0;
      reserved_issued <= 3'd0;
    end else begin
      stage_valid[0] <= issue[LANES-1:0];
      stage_constant[0] <= issue[LANES];
      for (int stage = 1; stage < ISSUE_DELAY; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_constant[stage] <= stage_constant[stage-1];
      end
      reserved_issued <= reserved_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage_kind[0][lane] <= candidate[lane].kind;
      stage_offset[0][lane] <= candidate[lane].offset;
      stage_fx[0][lane] <= candidate[lane].fx;
      stage_u[0][lane] <= candidate[lane].u;
    end
    stage_reserved[0] <= (candidate[LANES].kind == KIND_RESERVED);
    for (int stage = 1; stage < ISSUE_DELAY; stage++) begin
      stage_kind[stage] <= stage_kind[stage-1];
      stage_offset[stage] <= stage_offset[stage-1];
      stage_fx[stage] <= stage_fx[stage-1];
      stage_u[stage] <= stage_u[stage-1];
      stage_reserved[stage] <= stage_reserved[stage-1];
    end
  end

  assign issue_valid = stage_valid[ISSUE_DELAY-1];
  assign issue_kind = stage_kind[ISSUE_DELAY-1];
  assign issue_offset = stage_offset[ISSUE_DELAY-1];
  assign issue_fx = stage_fx[ISSUE_DELAY-1];
  assign issue_u = stage_u[ISSUE_DELAY-1];
  assign constant_valid = stage_constant[ISSUE_DELAY-1];
  assign constant_reserved = stage_reserved[ISSUE_DELAY-1];

  // Checks start at the first reset, as in iex_channel
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(arrived && held == COUNT_BITS'(DEPTH) && popped == 2'd0));

  credit_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    outstanding <= CREDIT_BITS'(CREDITS));

endmodule
