// Shared definitions of the Filbert-IEX testbench
`timescale 1ns/1ps
package filbert_iex_tb_pkg;

  // Entry kinds of the case files written by model/cases.py
  localparam int KIND_WRITE = 1;
  localparam int KIND_PARAM = 2;
  localparam int KIND_CHECK = 3;
  localparam int KIND_BEAD  = 4;
  localparam int KIND_STATE = 5;
  localparam int KIND_CLOSE = 6;
  localparam int KIND_AIM   = 7;

  localparam int PARAM_SEED  = 0;
  localparam int PARAM_SHIFT = 1;
  localparam int PARAM_START = 2;
  localparam int PARAM_LINES = 3;
  localparam int PARAM_LEAD  = 4;
  localparam int PARAM_BEATS = 5;
  localparam int PARAM_HOLD  = 6;
  localparam int PARAM_SKEW  = 7;

  localparam int GROUP_RESET = 0;
  localparam int GROUP_START = 1;
  localparam int GROUP_END   = 255;

  localparam int MAP_BEAT   = 0;
  localparam int MAP_ACTION = 1;

  // Ring operations and addresses
  localparam int OP_WRITE   = 0;
  localparam int OP_READ    = 1;
  localparam int OP_COLLECT = 2;
  localparam int OP_NOP     = 3;

  localparam int NODE_TOP = 0;
  localparam int NODE_ALL = 7;

  localparam int TOP_INFO        = 'h00;
  localparam int TOP_CTRL        = 'h01;
  localparam int TOP_STATUS      = 'h02;
  localparam int TOP_KALMAN_EN   = 'h03;
  localparam int TOP_X0_DX       = 'h04;
  localparam int TOP_X0_DY       = 'h05;
  localparam int TOP_P0_DX       = 'h08;
  localparam int TOP_R           = 'h10;
  localparam int TOP_REF0        = 'h11;
  localparam int TOP_FID_COUNT   = 'h12;
  localparam int TOP_MIN_M0      = 'h13;
  localparam int TOP_TABLE_ADDR  = 'h14;
  localparam int TOP_TABLE_DATA  = 'h15;
  localparam int TOP_STATE_DX    = 'h20;
  localparam int TOP_STATE_DY    = 'h21;
  localparam int TOP_UPDATES     = 'h25;
  localparam int TOP_LOOP_LAST   = 'h26;
  localparam int TOP_LOOP_MAX    = 'h27;
  localparam int TOP_FID_SKIPPED = 'h28;

  localparam int CH_INFO           = 'h00;
  localparam int CH_CTRL           = 'h01;
  localparam int CH_STATUS         = 'h02;
  localparam int CH_START_LINE     = 'h03;
  localparam int CH_BACKGROUND     = 'h04;
  localparam int CH_LINE_COUNT     = 'h10;
  localparam int CH_FRAME_ERRORS   = 'h11;
  localparam int CH_RESERVED_COUNT = 'h12;

  // Background pixels, computed the same way by the model
  function automatic logic [31:0] pixel_hash(int channel, int line, int x, logic [31:0] seed);
    logic [31:0] h;
    h = seed ^ (32'(x) * 32'h9E3779B1) ^ (32'(line) * 32'h85EBCA77) ^ (32'(channel) * 32'hC2B2AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int line_diff(int a, int b);
    logic [11:0] d;
    d = 12'(a - b);
    return int'($signed(d));
  endfunction

endpackage
