// Eight fiducial window slots that sum background-subtracted moments over the
// pixel beats. A beat can overlap an 8-column window in eight ways, so the sums
// for all eight are formed once per beat and every open slot adds the one that
// matches its alignment. My is not weighted per beat: a slot adds its M0 at
// every line change inside the window, and My is 7 M0 less that sum on the way
// out. Closed slots leave one per cycle, oldest first and then in slot order.
module iex_fiducial_centroid #(
  parameter int INPUT_DELAY = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [47:0] beat_pixels,
  input  logic [7:0]  beat_index,
  input  logic [11:0] beat_line,
  input  logic [11:0] background,
  input  logic        cmd_valid,
  input  logic        cmd_open,
  input  logic [2:0]  cmd_slot,
  input  logic [9:0]  cmd_x,
  input  logic [11:0] cmd_y,
  output logic        res_valid,
  output logic [2:0]  res_slot,
  output logic [17:0] res_m0,
  output logic [20:0] res_mx,
  output logic [20:0] res_my,
  output logic [7:0]  res_age
);

  localparam int SLOTS = 8;

  // Background subtraction
  logic [11:0] value [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (beat_pixels[12 * k +: 12] > background) begin
        value[k] = beat_pixels[12 * k +: 12] - background;
      end else begin
        value[k] = '0;
      end
    end
  end

  // Beat register
  // We hold running sums of the four values rather than the values, so that
  // every overlap sum below is at most one subtraction away.
  logic        held_valid;
  logic        held_gclk;
  logic [7:0]  held_index;
  logic [11:0] held_line;
  logic [11:0] sum_to_0;
  logic [12:0] sum_to_1;
  logic [13:0] sum_to_2;
  logic [13:0] sum_to_3;
  logic        line_ended;
  logic        line_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= beat_valid;
    end
  end

  // The line index moves only after beat 255 has passed, and always by one,
  // so the beat after it is the first of the next line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ended <= 1'b0;
    end else if (held_valid) begin
      line_ended <= held_index == 8'd255;
    end
  end

  assign line_change = held_valid && line_ended;

  iex_clock_gate u_beat_cg (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (held_gclk)
  );

  always_ff @(posedge held_gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_index <= '0;
      held_line <= '0;
      sum_to_0 <= '0;
      sum_to_1 <= '0;
      sum_to_2 <= '0;
      sum_to_3 <= '0;
    end else begin
      held_index <= beat_index;
      held_line <= beat_line;
      sum_to_0 <= value[0];
      sum_to_1 <= 13'(value[0]) + 13'(value[1]);
      sum_to_2 <= 14'(value[0]) + 14'(value[1]) + 14'(value[2]);
      sum_to_3 <= 14'(value[0]) + 14'(value[1]) + 14'(value[2]) + 14'(value[3]);
    end
  end

  // Sums by overlap
  // Overlap 0 to 3 is the window's first word starting at pixel 0 to 3,
  // overlap 4 a second word, and overlap 5 to 7 a third word ending at pixel
  // 0 to 2. The moment weights a pixel by its column from the first word's
  // pixel 0 (4 per word plus the pixel).
  logic [13:0] overlap_sum [8];
  logic [16:0] overlap_moment [8];

  always_comb begin
    overlap_sum[0] = sum_to_3;
    overlap_sum[1] = sum_to_3 - 14'(sum_to_0);
    overlap_sum[2] = sum_to_3 - 14'(sum_to_1);
    overlap_sum[3] = sum_to_3 - sum_to_2;
    overlap_sum[4] = sum_to_3;
    overlap_sum[5] = 14'(sum_to_0);
    overlap_sum[6] = 14'(sum_to_1);
    overlap_sum[7] = sum_to_2;

    overlap_moment[0] = 17'(overlap_sum[1]) + 17'(overlap_sum[2]) + 17'(overlap_sum[3]);
    overlap_moment[1] = overlap_moment[0];
    overlap_moment[2] = 17'(2 * overlap_sum[2]) + 17'(overlap_sum[3]);
    overlap_moment[3] = 17'(3 * overlap_sum[3]);
    overlap_moment[4] = 17'(4 * sum_to_3) + overlap_moment[0];
    overlap_moment[5] = 17'(8 * sum_to_0);
    overlap_moment[6] = 17'(9 * sum_to_1) - 17'(sum_to_0);
    overlap_moment[7] = 17'(10 * sum_to_2) - 17'(sum_to_1) - 17'(sum_to_0);
  end

  // Window slots
  logic        slot_pending [SLOTS];
  logic [2:0]  slot_wait [SLOTS];
  logic [1:0]  slot_start [SLOTS];
  logic [19:0] slot_m0 [SLOTS];
  logic [20:0] slot_mx [SLOTS];
  logic [19:0] slot_rows [SLOTS];
  logic        send [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot

    logic        command;
    logic        open;
    logic        pending;
    logic [2:0]  waited;
    logic [9:0]  x;
    logic [11:0] y;
    logic [19:0] m0;
    logic [20:0] mx;
    logic [19:0] rows;

    assign command = cmd_valid && cmd_slot == 3'(s);

    // Where the beat falls in the window
    logic [11:0] line_offset;
    logic [8:0]  word_offset;
    logic [1:0]  start_pixel;
    logic [2:0]  row;
    logic        in_lines;
    logic        in_columns;
    logic [2:0]  overlap;
    logic        hit;
    logic        last;

    assign line_offset = held_line - y;
    assign word_offset = {1'b0, held_index} - {1'b0, x[9:2]};
    assign start_pixel = x[1:0];
    assign row = line_offset[2:0];
    assign in_lines = line_offset[11:3] == '0;

    always_comb begin
      in_columns = 1'b0;
      overlap = {1'b0, start_pixel};
      if (word_offset == 9'd0) begin
        in_columns = 1'b1;
      end else if (word_offset == 9'd1) begin
        in_columns = 1'b1;
        overlap = 3'd4;
      end else if (word_offset == 9'd2 && start_pixel != 2'd0) begin
        in_columns = 1'b1;
        overlap = {1'b1, start_pixel};
      end
    end

    assign hit = held_valid && open && in_lines && in_columns;
    assign last = hit && row == 3'd7 && (overlap == 3'd4 ? start_pixel == 2'd0 : overlap[2]);

    // Increments
    // M0 is kept in 20 bits, as wide as My, so that 7 M0 - rows wraps
    // exactly like a per-beat My would if repeated lines overflow it.
    logic [13:0] sum;
    logic [16:0] moment;
    logic        next_row;

    assign sum = overlap_sum[overlap];
    assign moment = overlap_moment[overlap];
    assign next_row = line_change && open && in_lines && row != 3'd0;

    // Window origin
    logic origin_gclk;

    iex_clock_gate u_origin_cg (
      .clk         (clk),
      .enable      (command),
      .test_enable (scan_en),
      .gated_clk   (origin_gclk)
    );

    always_ff @(posedge origin_gclk or negedge rst_n) begin
      if (!rst_n) begin
        x <= '0;
        y <= '0;
      end else begin
        x <= cmd_x;
        y <= cmd_y;
      end
    end

    // Moments
    logic moment_gclk;

    iex_clock_gate u_moment_cg (
      .clk         (clk),
      .enable      (command || hit || next_row),
      .test_enable (scan_en),
      .gated_clk   (moment_gclk)
    );

    always_ff @(posedge moment_gclk or negedge rst_n) begin
      if (!rst_n) begin
        m0 <= '0;
        mx <= '0;
        rows <= '0;
      end else if (command) begin
        m0 <= '0;
        mx <= '0;
        rows <= '0;
      end else begin
        if (hit) begin
          m0 <= m0 + 20'(sum);
          mx <= mx + 21'(moment);
        end
        if (next_row) begin
          rows <= rows + m0;
        end
      end
    end

    // Open, then closed until sent
    // A command restarts the slot even while its result waits, and that
    // result is dropped.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open <= 1'b0;
        pending <= 1'b0;
        waited <= '0;
      end else if (command) begin
        open <= cmd_open;
        pending <= 1'b0;
        waited <= '0;
      end else if (last) begin
        open <= 1'b0;
        pending <= 1'b1;
        waited <= '0;
      end else if (pending) begin
        pending <= !send[s];
        waited <= waited + 3'd1;
      end
    end

    assign slot_pending[s] = pending;
    assign slot_wait[s] = waited;
    assign slot_start[s] = start_pixel;
    assign slot_m0[s] = m0;
    assign slot_mx[s] = mx;
    assign slot_rows[s] = rows;

  end

  // Oldest closed slot, lowest number first
  // At most eight results wait and one leaves every cycle, so none waits
  // more than seven cycles and the 3-bit count cannot wrap.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      send[s] = slot_pending[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && slot_pending[t]) begin
          if (slot_wait[t] > slot_wait[s] || (slot_wait[t] == slot_wait[s] && t < s)) begin
            send[s] = 1'b0;
          end
        end
      end
    end
  end

  // Result
  // Mx is kept against the window's first 4-pixel word and corrected here.
  logic [19:0] send_m0;
  logic [20:0] send_mx;
  logic [19:0] send_rows;
  logic [1:0]  send_start;
  logic [2:0]  send_wait;

  always_comb begin
    res_valid = 1'b0;
    res_slot = '0;
    send_m0 = '0;
    send_mx = '0;
    send_rows = '0;
    send_start = '0;
    send_wait = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (send[s]) begin
        res_valid = 1'b1;
        res_slot = res_slot | 3'(s);
        send_m0 = send_m0 | slot_m0[s];
        send_mx = send_mx | slot_mx[s];
        send_rows = send_rows | slot_rows[s];
        send_start = send_start | slot_start[s];
        send_wait = send_wait | slot_wait[s];
      end
    end
  end

  assign res_m0 = send_m0[17:0];
  assign res_mx = send_mx
                - (send_start[0] ? 21'(send_m0[17:0]) : 21'd0)
                - (send_start[1] ? 21'(send_m0[17:0]) << 1 : 21'd0);
  assign res_my = {1'b0, {send_m0[16:0], 3'd0} - send_m0 - send_rows};
  assign res_age = 8'(INPUT_DELAY + 2) + 8'(send_wait);

endmodule
