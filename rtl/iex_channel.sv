// One color channel: pixel input, line buffer, gather lanes, fiducial
// windows and the channel's ring node. Hardened once, placed four times.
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
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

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

endmodule
