// Four-state reset check of filbert_iex
`timescale 1ns/1ps

module filbert_iex_xcheck;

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
  logic [47:0]  pix_tdata [4];
  logic         pix_tvalid [4];
  logic         pix_tlast [4];
  logic         pix_tready [4];
  logic [127:0] cmap_tdata = 'x;
  logic         cmap_tvalid = 1'b0;
  logic         cmap_tlast = 1'bx;
  logic         cmap_tready;
  logic [191:0] inten_tdata;
  logic         inten_tvalid;
  logic         inten_tlast;
  logic         inten_tready = 1'b1;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [11:0]  scan_out;

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      pix_tdata[channel] = 'x;
      pix_tvalid[channel] = 1'b0;
      pix_tlast[channel] = 1'bx;
    end
  end

  filbert_iex dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .pix0_tdata     (pix_tdata[0]),
    .pix0_tvalid    (pix_tvalid[0]),
    .pix0_tlast     (pix_tlast[0]),
    .pix0_tready    (pix_tready[0]),
    .pix1_tdata     (pix_tdata[1]),
    .pix1_tvalid    (pix_tvalid[1]),
    .pix1_tlast     (pix_tlast[1]),
    .pix1_tready    (pix_tready[1]),
    .pix2_tdata     (pix_tdata[2]),
    .pix2_tvalid    (pix_tvalid[2]),
    .pix2_tlast     (pix_tlast[2]),
    .pix2_tready    (pix_tready[2]),
    .pix3_tdata     (pix_tdata[3]),
    .pix3_tvalid    (pix_tvalid[3]),
    .pix3_tlast     (pix_tlast[3]),
    .pix3_tready    (pix_tready[3]),
    .cmap_tdata     (cmap_tdata),
    .cmap_tvalid    (cmap_tvalid),
    .cmap_tlast     (cmap_tlast),
    .cmap_tready    (cmap_tready),
    .inten_tdata    (inten_tdata),
    .inten_tvalid   (inten_tvalid),
    .inten_tlast    (inten_tlast),
    .inten_tready   (inten_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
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
  always @(negedge clk) begin
    if (released) begin
      checked_cycles++;
      for (int channel = 0; channel < 4; channel++) begin
        expect_known($sformatf("pix%0d_tready", channel), pix_tready[channel]);
      end
      expect_known("cmap_tready", cmap_tready);
      expect_known("inten_tvalid", inten_tvalid);
      expect_known("inten_tlast", inten_tlast);
      if (inten_tvalid === 1'b1) begin
        expect_known("inten_tdata", inten_tdata);
      end
    end
  end

  localparam string DESIGN = "filbert_iex";

  `include "xcheck_run.svh"

endmodule
