// Filbert-IEX top level: four channel partitions and the shared logic
module filbert_iex (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic [47:0]  pix0_tdata,
  input  logic         pix0_tvalid,
  input  logic         pix0_tlast,
  output logic         pix0_tready,
  input  logic [47:0]  pix1_tdata,
  input  logic         pix1_tvalid,
  input  logic         pix1_tlast,
  output logic         pix1_tready,
  input  logic [47:0]  pix2_tdata,
  input  logic         pix2_tvalid,
  input  logic         pix2_tlast,
  output logic         pix2_tready,
  input  logic [47:0]  pix3_tdata,
  input  logic         pix3_tvalid,
  input  logic         pix3_tlast,
  output logic         pix3_tready,

  input  logic [127:0] cmap_tdata,
  input  logic         cmap_tvalid,
  input  logic         cmap_tlast,
  output logic         cmap_tready,

  output logic [191:0] inten_tdata,
  output logic         inten_tvalid,
  output logic         inten_tlast,
  input  logic         inten_tready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  localparam int CHANNELS = 4;

  // Resets
  logic core_rst_n;
  logic ring_reset_n;

  // Pixel path
  logic [47:0] pixel_data [CHANNELS];
  logic        pixel_valid [CHANNELS];
  logic        pixel_last [CHANNELS];
  logic        pixel_ready [CHANNELS];
  logic [48:0] edge_data [CHANNELS];
  logic        edge_valid [CHANNELS];
  logic        edge_ready [CHANNELS];
  logic [48:0] channel_pixel_data [CHANNELS];
  logic        channel_pixel_valid [CHANNELS];
  logic        channel_pixel_ready [CHANNELS];
  logic        channel_pixel_ready_seen [CHANNELS];

  // Map, transform and positions
  logic        ports_open;
  logic        position_valid;
  logic        position_ready;
  logic [63:0] position_data;
  logic        id_valid;
  logic        id_ready;
  logic [63:0] id_data;
  logic        id_last;
  logic        transform_loaded;
  logic        pos_out_valid;
  logic        pos_all_ready;
  logic        pos_send;
  logic [63:0] pos_data;
  logic [11:0] pos_sweep;
  logic        pos_last;
  logic        pos_update;
  logic [CHANNELS-1:0] pos_ready;
  logic [CHANNELS-1:0] pos_ready_update;
  logic [CHANNELS-1:0] pos_ready_seen;
  logic [CHANNELS-1:0] pos_ready_update_seen;
  logic        update_delivered;

  // Results
  logic [CHANNELS-1:0]    res_valid;
  logic [32*CHANNELS-1:0] res_data;
  logic [CHANNELS-1:0]    res_ready;

  // Fiducial windows
  logic        fid_cmd_valid;
  logic        fid_cmd_open;
  logic [2:0]  fid_cmd_slot;
  logic [9:0]  fid_cmd_x;
  logic [11:0] fid_cmd_y;
  logic [CHANNELS-1:0]    fid_res_valid;
  logic [3*CHANNELS-1:0]  fid_res_slot;
  logic [18*CHANNELS-1:0] fid_res_m0;
  logic [21*CHANNELS-1:0] fid_res_mx;
  logic [21*CHANNELS-1:0] fid_res_my;
  logic [8*CHANNELS-1:0]  fid_res_age;
  logic [8*CHANNELS-1:0]  fid_res_age_at_pins;
  logic [12*CHANNELS-1:0] line_counts;
  logic [CHANNELS-1:0]    channel_ready;

  // Ring
  logic [7:0]  ring_data [CHANNELS+1];
  logic        ring_valid [CHANNELS+1];

  // Ring node to core
  logic         copy_fresh;
  logic         kalman_load;
  logic [127:0] kalman_x0;
  logic [127:0] kalman_p0;
  logic [127:0] kalman_q;
  logic [31:0]  kalman_r;
  logic [11:0]  kalman_ref0;
  logic         kalman_enable;
  logic [8:0]   fid_count;
  logic [17:0]  min_m0;
  logic         table_write_valid;
  logic         table_write_ready;
  logic [7:0]   table_write_address;
  logic [31:0]  table_write_data;
  logic         table_valid_set;
  logic         table_valid_clear;
  logic         table_valid;

  // Filter and scheduler
  logic         meas_valid;
  logic         meas_ready;
  logic         meas_reject;
  logic [31:0]  meas_cx;
  logic [31:0]  meas_cy;
  logic [9:0]   meas_xf;
  logic [11:0]  meas_yf;
  logic [127:0] state;
  logic [11:0]  state_ref;
  logic         publish;
  logic         applied;
  logic         kalman_busy;
  logic [15:0]  count_applied;
  logic [15:0]  count_rejected;
  logic [31:0]  loop_last;
  logic [31:0]  loop_max;
  logic [15:0]  fid_skipped;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  iex_reset_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  iex_reset_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Readiness
  // The ports open only when every channel is out of reset with a fresh
  // register copy, the top node holds its own copy, and the transform has
  // the start state that the filter loaded from it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= (&channel_ready) && copy_fresh && transform_loaded;
    end
  end

  // Pixel inputs
  assign pixel_data[0] = pix0_tdata;
  assign pixel_valid[0] = pix0_tvalid;
  assign pixel_last[0] = pix0_tlast;
  assign pix0_tready = pixel_ready[0];
  assign pixel_data[1] = pix1_tdata;
  assign pixel_valid[1] = pix1_tvalid;
  assign pixel_last[1] = pix1_tlast;
  assign pix1_tready = pixel_ready[1];
  assign pixel_data[2] = pix2_tdata;
  assign pixel_valid[2] = pix2_tvalid;
  assign pixel_last[2] = pix2_tlast;
  assign pix2_tready = pixel_ready[2];
  assign pixel_data[3] = pix3_tdata;
  assign pixel_valid[3] = pix3_tvalid;
  assign pixel_last[3] = pix3_tlast;
  assign pix3_tready = pixel_ready[3];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_pixel
    iex_skid #(
      .WIDTH (49)
    ) u_input (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .enable    (ports_open),
      .in_valid  (pixel_valid[channel]),
      .in_ready  (pixel_ready[channel]),
      .in_data   ({pixel_last[channel], pixel_data[channel]}),
      .out_valid (edge_valid[channel]),
      .out_ready (edge_ready[channel]),
      .out_data  (edge_data[channel])
    );

    // The east channels sit across the spine and get one relay slice more
    if (channel >= 2) begin : g_relay
      iex_skid #(
        .WIDTH (49)
      ) u_relay (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .enable    (1'b1),
        .in_valid  (edge_valid[channel]),
        .in_ready  (edge_ready[channel]),
        .in_data   (edge_data[channel]),
        .out_valid (channel_pixel_valid[channel]),
        .out_ready (channel_pixel_ready_seen[channel]),
        .out_data  (channel_pixel_data[channel])
      );
    end else begin : g_direct
      assign channel_pixel_valid[channel] = edge_valid[channel];
      assign channel_pixel_data[channel] = edge_data[channel];
      assign edge_ready[channel] = channel_pixel_ready_seen[channel];
    end
  end

  // Cluster map
  iex_cmap_fifo u_cmap_fifo (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .open           (ports_open),
    .cmap_tdata     (cmap_tdata),
    .cmap_tvalid    (cmap_tvalid),
    .cmap_tlast     (cmap_tlast),
    .cmap_tready    (cmap_tready),
    .position_valid (position_valid),
    .position_ready (position_ready),
    .position_data  (position_data),
    .id_valid       (id_valid),
    .id_ready       (id_ready),
    .id_data        (id_data),
    .id_last        (id_last)
  );

  iex_transform u_transform (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .state      (state),
    .state_ref  (state_ref),
    .publish    (publish),
    .loaded     (transform_loaded),
    .in_valid   (position_valid),
    .in_ready   (position_ready),
    .in_data    (position_data),
    .out_valid  (pos_out_valid),
    .out_ready  (pos_all_ready),
    .pos_data   (pos_data),
    .pos_sweep  (pos_sweep),
    .pos_last   (pos_last),
    .pos_update (pos_update)
  );

  // Partition ready, as seen
  // A beat crosses into a partition when valid is high and ready was high in
  // the cycle before, so every sender acts on ready registered once more.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pos_ready_seen <= '0;
      pos_ready_update_seen <= '0;
    end else begin
      pos_ready_seen <= pos_ready;
      pos_ready_update_seen <= pos_ready_update;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_pixel_ready
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        channel_pixel_ready_seen[channel] <= 1'b0;
      end else begin
        channel_pixel_ready_seen[channel] <= channel_pixel_ready[channel];
      end
    end
  end

  // Position broadcast
  // A beat leaves only when all four channels can take it.
  assign pos_all_ready = pos_update ? (&pos_ready_update_seen) : (&pos_ready_seen);
  assign pos_send = pos_out_valid && pos_all_ready;
  assign update_delivered = pos_send && pos_update;

  // Results
  iex_merger #(
    .CHANNELS (CHANNELS)
  ) u_merger (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .open         (ports_open),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .id_valid     (id_valid),
    .id_ready     (id_ready),
    .id_data      (id_data),
    .id_last      (id_last),
    .inten_tdata  (inten_tdata),
    .inten_tvalid (inten_tvalid),
    .inten_tlast  (inten_tlast),
    .inten_tready (inten_tready)
  );

  // Channel partitions
  // verilator lint_off PINCONNECTEMPTY
  iex_channel u_channel0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .channel_id       (2'd0),
    .scan_in          (7'd0),
    .scan_out         (),
    .pix_tdata        (channel_pixel_data[0][47:0]),
    .pix_tvalid       (channel_pixel_valid[0]),
    .pix_tlast        (channel_pixel_data[0][48]),
    .pix_tready       (channel_pixel_ready[0]),
    .pos_data         (pos_data),
    .pos_sweep        (pos_sweep),
    .pos_last         (pos_last),
    .pos_update       (pos_update),
    .pos_valid        (pos_send),
    .pos_ready        (pos_ready[0]),
    .pos_ready_update (pos_ready_update[0]),
    .res_data         (res_data[32*0 +: 32]),
    .res_valid        (res_valid[0]),
    .res_ready        (res_ready[0]),
    .fid_cmd_valid    (fid_cmd_valid),
    .fid_cmd_open     (fid_cmd_open),
    .fid_cmd_slot     (fid_cmd_slot),
    .fid_cmd_x        (fid_cmd_x),
    .fid_cmd_y        (fid_cmd_y),
    .fid_res_valid    (fid_res_valid[0]),
    .fid_res_slot     (fid_res_slot[3*0 +: 3]),
    .fid_res_m0       (fid_res_m0[18*0 +: 18]),
    .fid_res_mx       (fid_res_mx[21*0 +: 21]),
    .fid_res_my       (fid_res_my[21*0 +: 21]),
    .fid_res_age      (fid_res_age[8*0 +: 8]),
    .line_count       (line_counts[12*0 +: 12]),
    .ready            (channel_ready[0]),
    .ring_in_data     (ring_data[0]),
    .ring_in_valid    (ring_valid[0]),
    .ring_out_data    (ring_data[1]),
    .ring_out_valid   (ring_valid[1])
  );

  iex_channel u_channel1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .channel_id       (2'd1),
    .scan_in          (7'd0),
    .scan_out         (),
    .pix_tdata        (channel_pixel_data[1][47:0]),
    .pix_tvalid       (channel_pixel_valid[1]),
    .pix_tlast        (channel_pixel_data[1][48]),
    .pix_tready       (channel_pixel_ready[1]),
    .pos_data         (pos_data),
    .pos_sweep        (pos_sweep),
    .pos_last         (pos_last),
    .pos_update       (pos_update),
    .pos_valid        (pos_send),
    .pos_ready        (pos_ready[1]),
    .pos_ready_update (pos_ready_update[1]),
    .res_data         (res_data[32*1 +: 32]),
    .res_valid        (res_valid[1]),
    .res_ready        (res_ready[1]),
    .fid_cmd_valid    (fid_cmd_valid),
    .fid_cmd_open     (fid_cmd_open),
    .fid_cmd_slot     (fid_cmd_slot),
    .fid_cmd_x        (fid_cmd_x),
    .fid_cmd_y        (fid_cmd_y),
    .fid_res_valid    (fid_res_valid[1]),
    .fid_res_slot     (fid_res_slot[3*1 +: 3]),
    .fid_res_m0       (fid_res_m0[18*1 +: 18]),
    .fid_res_mx       (fid_res_mx[21*1 +: 21]),
    .fid_res_my       (fid_res_my[21*1 +: 21]),
    .fid_res_age      (fid_res_age[8*1 +: 8]),
    .line_count       (line_counts[12*1 +: 12]),
    .ready            (channel_ready[1]),
    .ring_in_data     (ring_data[1]),
    .ring_in_valid    (ring_valid[1]),
    .ring_out_data    (ring_data[2]),
    .ring_out_valid   (ring_valid[2])
  );

  iex_channel u_channel2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .channel_id       (2'd2),
    .scan_in          (7'd0),
    .scan_out         (),
    .pix_tdata        (channel_pixel_data[2][47:0]),
    .pix_tvalid       (channel_pixel_valid[2]),
    .pix_tlast        (channel_pixel_data[2][48]),
    .pix_tready       (channel_pixel_ready[2]),
    .pos_data         (pos_data),
    .pos_sweep        (pos_sweep),
    .pos_last         (pos_last),
    .pos_update       (pos_update),
    .pos_valid        (pos_send),
    .pos_ready        (pos_ready[2]),
    .pos_ready_update (pos_ready_update[2]),
    .res_data         (res_data[32*2 +: 32]),
    .res_valid        (res_valid[2]),
    .res_ready        (res_ready[2]),
    .fid_cmd_valid    (fid_cmd_valid),
    .fid_cmd_open     (fid_cmd_open),
    .fid_cmd_slot     (fid_cmd_slot),
    .fid_cmd_x        (fid_cmd_x),
    .fid_cmd_y        (fid_cmd_y),
    .fid_res_valid    (fid_res_valid[2]),
    .fid_res_slot     (fid_res_slot[3*2 +: 3]),
    .fid_res_m0       (fid_res_m0[18*2 +: 18]),
    .fid_res_mx       (fid_res_mx[21*2 +: 21]),
    .fid_res_my       (fid_res_my[21*2 +: 21]),
    .fid_res_age      (fid_res_age[8*2 +: 8]),
    .line_count       (line_counts[12*2 +: 12]),
    .ready            (channel_ready[2]),
    .ring_in_data     (ring_data[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_out_data    (ring_data[3]),
    .ring_out_valid   (ring_valid[3])
  );

  iex_channel u_channel3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .channel_id       (2'd3),
    .scan_in          (7'd0),
    .scan_out         (),
    .pix_tdata        (channel_pixel_data[3][47:0]),
    .pix_tvalid       (channel_pixel_valid[3]),
    .pix_tlast        (channel_pixel_data[3][48]),
    .pix_tready       (channel_pixel_ready[3]),
    .pos_data         (pos_data),
    .pos_sweep        (pos_sweep),
    .pos_last         (pos_last),
    .pos_update       (pos_update),
    .pos_valid        (pos_send),
    .pos_ready        (pos_ready[3]),
    .pos_ready_update (pos_ready_update[3]),
    .res_data         (res_data[32*3 +: 32]),
    .res_valid        (res_valid[3]),
    .res_ready        (res_ready[3]),
    .fid_cmd_valid    (fid_cmd_valid),
    .fid_cmd_open     (fid_cmd_open),
    .fid_cmd_slot     (fid_cmd_slot),
    .fid_cmd_x        (fid_cmd_x),
    .fid_cmd_y        (fid_cmd_y),
    .fid_res_valid    (fid_res_valid[3]),
    .fid_res_slot     (fid_res_slot[3*3 +: 3]),
    .fid_res_m0       (fid_res_m0[18*3 +: 18]),
    .fid_res_mx       (fid_res_mx[21*3 +: 21]),
    .fid_res_my       (fid_res_my[21*3 +: 21]),
    .fid_res_age      (fid_res_age[8*3 +: 8]),
    .line_count       (line_counts[12*3 +: 12]),
    .ready            (channel_ready[3]),
    .ring_in_data     (ring_data[3]),
    .ring_in_valid    (ring_valid[3]),
    .ring_out_data    (ring_data[4]),
    .ring_out_valid   (ring_valid[4])
  );

  // verilator lint_on PINCONNECTEMPTY

  // Moment age at the west pins
  // The age counts from the channel's pixel input register, so the stages
  // from the west pins to it are added here (one more in the east).
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_age
    localparam logic [8:0] PIN_STAGES = (channel >= 2) ? 9'd3 : 9'd2;
    logic [8:0] age_sum;

    assign age_sum = {1'b0, fid_res_age[8*channel +: 8]} + PIN_STAGES;
    assign fid_res_age_at_pins[8*channel +: 8] = age_sum[8] ? 8'hFF : age_sum[7:0];
  end

  // Top ring node and exit register
  iex_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_data[0]),
    .ring_out_valid      (ring_valid[0]),
    .ring_return_data    (ring_data[CHANNELS]),
    .ring_return_valid   (ring_valid[CHANNELS]),
    .ring_exit_data      (ring_out_data),
    .ring_exit_valid     (ring_out_valid),
    .copy_fresh          (copy_fresh),
    .kalman_load         (kalman_load),
    .kalman_x0           (kalman_x0),
    .kalman_p0           (kalman_p0),
    .kalman_q            (kalman_q),
    .kalman_r            (kalman_r),
    .kalman_ref0         (kalman_ref0),
    .kalman_enable       (kalman_enable),
    .fid_count           (fid_count),
    .min_m0              (min_m0),
    .table_write_valid   (table_write_valid),
    .table_write_ready   (table_write_ready),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_valid_set     (table_valid_set),
    .table_valid_clear   (table_valid_clear),
    .block_ready         (ports_open),
    .table_valid         (table_valid),
    .kalman_busy         (kalman_busy),
    .state               (state),
    .state_ref           (state_ref),
    .count_applied       (count_applied),
    .count_rejected      (count_rejected),
    .loop_last           (loop_last),
    .loop_max            (loop_max),
    .fid_skipped         (fid_skipped)
  );

  // Filter
  iex_kalman u_kalman (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .load           (kalman_load),
    .x0             (kalman_x0),
    .p0             (kalman_p0),
    .q              (kalman_q),
    .r              (kalman_r),
    .ref0           (kalman_ref0),
    .enable         (kalman_enable),
    .meas_valid     (meas_valid),
    .meas_ready     (meas_ready),
    .meas_reject    (meas_reject),
    .meas_cx        (meas_cx),
    .meas_cy        (meas_cy),
    .meas_xf        (meas_xf),
    .meas_yf        (meas_yf),
    .state          (state),
    .state_ref      (state_ref),
    .publish        (publish),
    .applied        (applied),
    .busy           (kalman_busy),
    .count_applied  (count_applied),
    .count_rejected (count_rejected)
  );

  // Fiducial scheduler
  iex_fiducial_scheduler u_fiducial_scheduler (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .table_write_valid   (table_write_valid),
    .table_write_ready   (table_write_ready),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_valid_set     (table_valid_set),
    .table_valid_clear   (table_valid_clear),
    .table_valid         (table_valid),
    .fid_count           (fid_count),
    .min_m0              (min_m0),
    .state               (state),
    .state_ref           (state_ref),
    .publish             (publish),
    .line_counts         (line_counts),
    .fid_cmd_valid       (fid_cmd_valid),
    .fid_cmd_open        (fid_cmd_open),
    .fid_cmd_slot        (fid_cmd_slot),
    .fid_cmd_x           (fid_cmd_x),
    .fid_cmd_y           (fid_cmd_y),
    .fid_res_valid       (fid_res_valid),
    .fid_res_slot        (fid_res_slot),
    .fid_res_m0          (fid_res_m0),
    .fid_res_mx          (fid_res_mx),
    .fid_res_my          (fid_res_my),
    .fid_res_age         (fid_res_age_at_pins),
    .meas_valid          (meas_valid),
    .meas_ready          (meas_ready),
    .meas_reject         (meas_reject),
    .meas_cx             (meas_cx),
    .meas_cy             (meas_cy),
    .meas_xf             (meas_xf),
    .meas_yf             (meas_yf),
    .applied             (applied),
    .update_delivered    (update_delivered),
    .loop_last           (loop_last),
    .loop_max            (loop_max),
    .skipped             (fid_skipped)
  );

endmodule
