// Four-state reset check of the channel partition alone
`timescale 1ns/1ps

module iex_channel_xcheck;

  localparam real CLK_NS   = 6.45;
  localparam real RING_NS  = 40.0;
  localparam real RESET_NS = 160.0;

  int unsigned run_cycles;
  int unsigned checked_cycles = 0;
  int unsigned checked_ring_cycles = 0;
  int unsigned failures = 0;
  int unsigned ring_bytes_out = 0;
  bit released = 1'b0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #13.3;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Idle inputs
  // Data and tlast stay unknown while valid is low, as a source may leave them.
  logic [47:0] pix_tdata = 'x;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast = 1'bx;
  logic        pix_tready;
  logic [63:0] pos_data = 'x;
  logic [11:0] pos_sweep = 'x;
  logic        pos_last = 1'bx;
  logic        pos_update = 1'bx;
  logic        pos_valid = 1'b0;
  logic        pos_ready;
  logic        pos_ready_update;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        fid_cmd_valid = 1'b0;
  logic        fid_cmd_open = 1'bx;
  logic [2:0]  fid_cmd_slot = 'x;
  logic [9:0]  fid_cmd_x = 'x;
  logic [11:0] fid_cmd_y = 'x;
  logic        fid_res_valid;
  logic [2:0]  fid_res_slot;
  logic [17:0] fid_res_m0;
  logic [20:0] fid_res_mx;
  logic [20:0] fid_res_my;
  logic [7:0]  fid_res_age;
  logic [11:0] line_count;
  logic        ready;
  logic [7:0]  ring_in_data = 'x;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  iex_channel dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .channel_id       (2'd0),
    .scan_in          ('0),
    .scan_out         (),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tlast        (pix_tlast),
    .pix_tready       (pix_tready),
    .pos_data         (pos_data),
    .pos_sweep        (pos_sweep),
    .pos_last         (pos_last),
    .pos_update       (pos_update),
    .pos_valid        (pos_valid),
    .pos_ready        (pos_ready),
    .pos_ready_update (pos_ready_update),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .fid_cmd_valid    (fid_cmd_valid),
    .fid_cmd_open     (fid_cmd_open),
    .fid_cmd_slot     (fid_cmd_slot),
    .fid_cmd_x        (fid_cmd_x),
    .fid_cmd_y        (fid_cmd_y),
    .fid_res_valid    (fid_res_valid),
    .fid_res_slot     (fid_res_slot),
    .fid_res_m0       (fid_res_m0),
    .fid_res_mx       (fid_res_mx),
    .fid_res_my       (fid_res_my),
    .fid_res_age      (fid_res_age),
    .line_count       (line_count),
    .ready            (ready),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid)
  );

  task automatic expect_known(string name, logic [191:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("XCHECK %s unknown at %.2f ns", name, $realtime);
      end
    end
  endtask

  // Core domain outputs, sampled on the falling edge
  // The top reads line_count in every cycle without a qualifier.
  always @(negedge clk) begin
    if (released) begin
      checked_cycles++;
      expect_known("pix_tready", pix_tready);
      expect_known("pos_ready", pos_ready);
      expect_known("pos_ready_update", pos_ready_update);
      expect_known("res_valid", res_valid);
      expect_known("fid_res_valid", fid_res_valid);
      expect_known("ready", ready);
      expect_known("line_count", line_count);
      if (res_valid === 1'b1) begin
        expect_known("res_data", res_data);
      end
      if (fid_res_valid === 1'b1) begin
        expect_known("fid_res", {fid_res_slot, fid_res_m0, fid_res_mx, fid_res_my, fid_res_age});
      end
    end
  end

  // Ring outputs
  always @(negedge ring_clk) begin
    if (released) begin
      checked_ring_cycles++;
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid !== 1'b0) begin
        ring_bytes_out++;
        expect_known("ring_out_data", ring_out_data);
      end
    end
  end

  // Node 7, operation 3
  localparam logic [7:0] noop_frame [7] = '{8'hF8, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

  // Both resets at their minimum length, then idle
  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 600;

    // Assert at time 0 so that the step from unknown is a falling edge
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;

    repeat (run_cycles) @(posedge clk);

    // One no-operation frame for every node
    // Its bytes give ring_out_data something to be checked on, since the ring
    // is otherwise idle and ring_out_data counts only while valid.
    foreach (noop_frame[index]) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = noop_frame[index];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (16) @(posedge ring_clk);
    @(negedge clk);

    // A run that sampled nothing must not pass
    if (checked_cycles < run_cycles || ring_bytes_out != $size(noop_frame)) begin
      $error("XCHECK FAIL: %0d core cycles and %0d ring bytes out checked", checked_cycles, ring_bytes_out);
    end else if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown samples of control outputs in %0d cycles after reset", failures, checked_cycles);
    end else begin
      $display("XCHECK PASS: iex_channel, %0d core and %0d ring cycles after reset, %0d ring bytes out",
               checked_cycles, checked_ring_cycles, ring_bytes_out);
    end
    $finish;
  end

endmodule
