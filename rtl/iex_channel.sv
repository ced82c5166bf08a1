// One color channel: pixel input, line buffer, gather lanes, fiducial
// windows and the channel's ring node. Hardened once, placed four times.
// Every input is registered at its pin and every output comes from a
// register. Across the boundary a beat moves in a cycle where valid is high
// and the sender's registered copy of ready (ready one cycle earlier) was
// high. Results leave in map order, one map beat per res_data word, through
// a credit-checked FIFO that can hold every result still inside the lanes.
module iex_channel #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  channel_id,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out,

  input  logic [47:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  output logic        pix_tready,

  input  logic [63:0] pos_data,
  input  logic [11:0] pos_sweep,
  input  logic        pos_last,
  input  logic        pos_update,
  input  logic        pos_valid,
  output logic        pos_ready,
  output logic        pos_ready_update,

  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        fid_cmd_valid,
  input  logic        fid_cmd_open,
  input  logic [2:0]  fid_cmd_slot,
  input  logic [9:0]  fid_cmd_x,
  input  logic [11:0] fid_cmd_y,

  output logic        fid_res_valid,
  output logic [2:0]  fid_res_slot,
  output logic [17:0] fid_res_m0,
  output logic [20:0] fid_res_mx,
  output logic [20:0] fid_res_my,
  output logic [7:0]  fid_res_age,

  output logic [11:0] line_count,
  output logic        ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  // Must match the LATENCY default of iex_gather_lane, which is never
  // overridden. The lane_latency assertion below fails on a mismatch.
  localparam int LANE_LATENCY = 3;

  // A result holds its credit from the issue decision until its pair leaves
  // res_data, LANE_LATENCY + 7 cycles at full rate, two results a cycle.
  localparam int CREDITS = 2 * (LANE_LATENCY + 7) + 2;
  localparam int SLOTS = LANES + 1;
  localparam int HALVES = CREDITS - 2;
  localparam int PAIRS = HALVES / 2;
  localparam int HALF_BITS = $clog2(HALVES + 1);

  assign scan_out = '0;

  // partition resets
  logic core_rst_n;
  logic ring_reset_n;

  iex_reset_sync #(.STAGES(1)) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  iex_reset_sync #(.STAGES(1)) u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ring node and register copy
  logic [11:0] start_line;
  logic [11:0] background;
  logic        copy_fresh;
  logic [15:0] frame_errors;
  logic [15:0] reserved_count;
  logic        resyncing;

  iex_channel_ring_node #(.LANES(LANES)) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .channel_id     (channel_id),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .start_line     (start_line),
    .background     (background),
    .copy_fresh     (copy_fresh),
    .line_count     (line_count),
    .frame_errors   (frame_errors),
    .reserved_count (reserved_count),
    .resyncing      (resyncing)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= copy_fresh;
    end
  end

  // pixel input
  logic        write_valid;
  logic [47:0] write_pixels;
  logic        write_first;
  logic        write_ready;
  logic        beat_valid;
  logic [47:0] beat_pixels;
  logic [7:0]  beat_index;
  logic [11:0] beat_line;
  logic        frame_error;

  iex_pixel_in u_pixel_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .channel_ready (ready),
    .start_line    (start_line),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tlast     (pix_tlast),
    .pix_tready    (pix_tready),
    .write_valid   (write_valid),
    .write_pixels  (write_pixels),
    .write_first   (write_first),
    .write_ready   (write_ready),
    .beat_valid    (beat_valid),
    .beat_pixels   (beat_pixels),
    .beat_index    (beat_index),
    .beat_line     (beat_line),
    .line_count    (line_count),
    .frame_error   (frame_error),
    .resyncing     (resyncing)
  );

  // line buffer
  logic         sweep_ready;
  logic         sweep_done;
  logic         read_valid;
  logic [7:0]   read_address;
  logic [383:0] window;

  iex_line_buffer u_line_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_pixels (write_pixels),
    .write_first  (write_first),
    .write_ready  (write_ready),
    .sweep_ready  (sweep_ready),
    .sweep_done   (sweep_done),
    .read_valid   (read_valid),
    .read_address (read_address),
    .window       (window)
  );

  // position queue and sweep control
  logic                  pair_taken;
  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0][1:0] issue_kind;
  logic [LANES-1:0][1:0] issue_offset;
  logic [LANES-1:0][3:0] issue_fx;
  logic [LANES-1:0][5:0] issue_u;
  logic                  constant_valid;
  logic                  constant_reserved;
  logic [2:0]            reserved_issued;

  iex_position_queue #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_position_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .channel_ready     (ready),
    .start_line        (start_line),
    .pos_data          (pos_data),
    .pos_sweep         (pos_sweep),
    .pos_last          (pos_last),
    .pos_update        (pos_update),
    .pos_valid         (pos_valid),
    .pos_ready         (pos_ready),
    .pos_ready_update  (pos_ready_update),
    .sweep_ready       (sweep_ready),
    .sweep_done        (sweep_done),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .pair_taken        (pair_taken),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_offset      (issue_offset),
    .issue_fx          (issue_fx),
    .issue_u           (issue_u),
    .constant_valid    (constant_valid),
    .constant_reserved (constant_reserved),
    .reserved_issued   (reserved_issued)
  );

  // gather lanes
  logic [SLOTS-1:0]       result_present;
  logic [SLOTS-1:0][15:0] result_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    iex_gather_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .issue_valid  (issue_valid[lane]),
      .issue_kind   (issue_kind[lane]),
      .issue_offset (issue_offset[lane]),
      .issue_fx     (issue_fx[lane]),
      .issue_u      (issue_u[lane]),
      .window       (window),
      .result_valid (result_present[lane]),
      .result       (result_value[lane])
    );
  end

  // The slot after the lanes carries only clusters that need no pixels. It
  // is delayed like a lane so its code lands behind the lane results.
  logic [LANE_LATENCY-1:0] constant_delay_valid;
  logic [LANE_LATENCY-1:0] constant_delay_reserved;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      constant_delay_valid <= '0;
      constant_delay_reserved <= '0;
    end else begin
      constant_delay_valid <= {constant_delay_valid[LANE_LATENCY-2:0], constant_valid};
      constant_delay_reserved <= {constant_delay_reserved[LANE_LATENCY-2:0], constant_reserved};
    end
  end

  assign result_present[LANES] = constant_delay_valid[LANE_LATENCY-1];
  assign result_value[LANES] = constant_delay_reserved[LANE_LATENCY-1] ? 16'hFFFF : 16'hFFFE;

  // Checks start at the first reset
  // From a random start the registers hold anything until a reset has
  // reached them, which at the top takes a clock edge or two behind the
  // top's own synchronizer, so the assertions below wait for one.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  lane_latency: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    result_present[LANES] |-> &result_present[LANES-1:0]);

  // res_ready pin register
  logic res_ready_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_ready_seen <= 1'b0;
    end else begin
      res_ready_seen <= res_ready;
    end
  end

  // result FIFO
  logic [2:0] result_count;

  always_comb begin
    result_count = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      result_count = result_count + 3'(result_present[slot]);
    end
  end

  results_in_order: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    (result_present & (result_present + 1'b1)) == '0);

  logic [HALVES-1:0]       write_point;
  logic [PAIRS-1:0]        read_point;
  logic [HALF_BITS-1:0]    stored;
  logic [HALVES-1:0][15:0] halves;
  logic                    load_output;

  for (genvar half = 0; half < HALVES; half++) begin : gen_half
    logic        hit;
    logic [15:0] value;
    logic        half_clock;

    always_comb begin
      hit = 1'b0;
      value = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (result_present[slot] && write_point[(half - slot + HALVES) % HALVES]) begin
          hit = 1'b1;
          value = value | result_value[slot];
        end
      end
    end

    iex_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (half_clock)
    );

    logic [15:0] result;

    always_ff @(posedge half_clock) begin
      result <= value;
    end

    assign halves[half] = result;
  end

  function automatic logic [HALVES-1:0] advance(input logic [HALVES-1:0] point, input logic [2:0] steps);
    logic [HALVES-1:0] result;
    result = point;
    for (int step = 0; step < SLOTS; step++) begin
      if (3'(step) < steps) begin
        result = {result[HALVES-2:0], result[HALVES-1]};
      end
    end
    return result;
  endfunction

  logic [31:0] next_pair;

  always_comb begin
    next_pair = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (read_point[pair]) begin
        next_pair = next_pair | {halves[2*pair+1], halves[2*pair]};
      end
    end
  end

  assign pair_taken = res_valid & res_ready_seen;
  assign load_output = (stored >= HALF_BITS'(2)) & (~res_valid | pair_taken);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_point <= HALVES'(1);
      read_point <= PAIRS'(1);
      stored <= '0;
      res_valid <= 1'b0;
    end else begin
      write_point <= advance(write_point, result_count);
      if (load_output) begin
        read_point <= {read_point[PAIRS-2:0], read_point[PAIRS-1]};
      end
      stored <= stored + HALF_BITS'(result_count) - (load_output ? HALF_BITS'(2) : '0);
      if (load_output) begin
        res_valid <= 1'b1;
      end else if (pair_taken) begin
        res_valid <= 1'b0;
      end
    end
  end

  fifo_bound: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    stored <= HALF_BITS'(HALVES));

  // output register
  logic output_clock;

  iex_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    res_data <= next_pair;
  end

  // window commands, registered at the pins
  logic        cmd_valid;
  logic        cmd_open;
  logic [2:0]  cmd_slot;
  logic [9:0]  cmd_x;
  logic [11:0] cmd_y;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= fid_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_open <= fid_cmd_open;
    cmd_slot <= fid_cmd_slot;
    cmd_x <= fid_cmd_x;
    cmd_y <= fid_cmd_y;
  end

  // fiducial windows
  logic        moment_valid;
  logic [2:0]  moment_slot;
  logic [17:0] moment_m0;
  logic [20:0] moment_mx;
  logic [20:0] moment_my;
  logic [7:0]  moment_age;

  iex_fiducial_centroid #(.INPUT_DELAY(0)) u_fiducial_centroid (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_pixels (beat_pixels),
    .beat_index  (beat_index),
    .beat_line   (beat_line),
    .background  (background),
    .cmd_valid   (cmd_valid),
    .cmd_open    (cmd_open),
    .cmd_slot    (cmd_slot),
    .cmd_x       (cmd_x),
    .cmd_y       (cmd_y),
    .res_valid   (moment_valid),
    .res_slot    (moment_slot),
    .res_m0      (moment_m0),
    .res_mx      (moment_mx),
    .res_my      (moment_my),
    .res_age     (moment_age)
  );

  // moments out
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fid_res_valid <= 1'b0;
    end else begin
      fid_res_valid <= moment_valid;
    end
  end

  always_ff @(posedge clk) begin
    fid_res_slot <= moment_slot;
    fid_res_m0 <= moment_m0;
    fid_res_mx <= moment_mx;
    fid_res_my <= moment_my;
    fid_res_age <= (moment_age == 8'hFF) ? 8'hFF : moment_age + 8'd1;
  end

  // status counters, held at their largest value
  logic frame_clock;
  logic reserved_clock;
  logic [16:0] reserved_sum;

  iex_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_error & (frame_errors != 16'hFFFF)),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_errors <= 16'd0;
    end else begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  assign reserved_sum = {1'b0, reserved_count} + {14'd0, reserved_issued};

  iex_clock_gate u_reserved_gate (
    .clk         (clk),
    .enable      (reserved_issued != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (reserved_clock)
  );

  always_ff @(posedge reserved_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reserved_count <= 16'd0;
    end else begin
      reserved_count <= reserved_sum[16] ? 16'hFFFF : reserved_sum[15:0];
    end
  end

endmodule
