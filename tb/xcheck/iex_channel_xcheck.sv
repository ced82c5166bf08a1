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

  localparam string DESIGN = "iex_channel";

  `include "xcheck_run.svh"

endmodule
