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

endmodule
