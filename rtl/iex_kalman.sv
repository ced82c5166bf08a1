// The Kalman filter keeps the state, the covariance and the reference line in
// a register file and updates them with one shared multiply-accumulate pipeline
// and a radix-4 reciprocal divider. A short microcode program runs the fold,
// the process noise, the x update and the y update for each measurement, and
// branches past an update whose S is not positive. Every operation is
// dest = c +/- mul(a, b), so adds and copies multiply by 1.0 and smul is a mul
// by the distance shifted up five bits.
module iex_kalman (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] x0,
  input  logic [127:0] p0,
  input  logic [127:0] q,
  input  logic [31:0]  r,
  input  logic [11:0]  ref0,
  input  logic         enable,
  input  logic         meas_valid,
  output logic         meas_ready,
  input  logic         meas_reject,
  input  logic [31:0]  meas_cx,
  input  logic [31:0]  meas_cy,
  input  logic [9:0]   meas_xf,
  input  logic [11:0]  meas_yf,
  output logic [127:0] state,
  output logic [11:0]  state_ref,
  output logic         publish,
  output logic         applied,
  output logic         busy,
  output logic [15:0]  count_applied,
  output logic [15:0]  count_rejected
);

  // Register file
  localparam logic [4:0] REG_P00 = 5'd0;
  localparam logic [4:0] REG_P01 = 5'd1;
  localparam logic [4:0] REG_P02 = 5'd2;
  localparam logic [4:0] REG_P03 = 5'd3;
  localparam logic [4:0] REG_P11 = 5'd4;
  localparam logic [4:0] REG_P12 = 5'd5;
  localparam logic [4:0] REG_P13 = 5'd6;
  localparam logic [4:0] REG_P22 = 5'd7;
  localparam logic [4:0] REG_P23 = 5'd8;
  localparam logic [4:0] REG_P33 = 5'd9;
  localparam logic [4:0] REG_DX = 5'd10;
  localparam logic [4:0] REG_DY = 5'd11;
  localparam logic [4:0] REG_A = 5'd12;
  localparam logic [4:0] REG_B = 5'd13;
  localparam logic [4:0] REG_U0 = 5'd14;
  localparam logic [4:0] REG_U1 = 5'd15;
  localparam logic [4:0] REG_U2 = 5'd16;
  localparam logic [4:0] REG_U3 = 5'd17;
  localparam logic [4:0] REG_K0 = 5'd18;
  localparam logic [4:0] REG_K1 = 5'd19;
  localparam logic [4:0] REG_K2 = 5'd20;
  localparam logic [4:0] REG_K3 = 5'd21;
  localparam logic [4:0] REG_NUY = 5'd22;
  localparam int REGISTERS = 23;

  // The x innovation lives in U3, which the y step overwrites only after
  // the x update has read it for the last time.
  localparam logic [4:0] REG_NUX = REG_U3;

  // Extra sources of a, c and the destination
  localparam logic [4:0] SRC_Q0 = 5'd24;
  localparam logic [4:0] SRC_Q1 = 5'd25;
  localparam logic [4:0] SRC_Q2 = 5'd26;
  localparam logic [4:0] SRC_Q3 = 5'd27;
  localparam logic [4:0] SRC_R = 5'd28;
  localparam logic [4:0] SRC_ZERO = 5'd31;
  localparam logic [4:0] DEST_DIVISOR = 5'd24;

  // Sources of b
  localparam logic [3:0] B_ONE = 4'd0;
  localparam logic [3:0] B_D = 4'd1;
  localparam logic [3:0] B_H = 4'd2;
  localparam logic [3:0] B_INV = 4'd3;
  localparam logic [3:0] B_P00 = 4'd4;
  localparam logic [3:0] B_P01 = 4'd5;
  localparam logic [3:0] B_P02 = 4'd6;
  localparam logic [3:0] B_P03 = 4'd7;
  localparam logic [3:0] B_U0 = 4'd8;
  localparam logic [3:0] B_U1 = 4'd9;
  localparam logic [3:0] B_U2 = 4'd10;
  localparam logic [3:0] B_U3 = 4'd11;
  localparam logic [3:0] B_NUY = 4'd12;
  localparam logic [3:0] B_NUX = B_U3;

  // Microcode
  localparam logic [1:0] KIND_OP = 2'd0;
  localparam logic [1:0] KIND_WAIT = 2'd1;
  localparam logic [1:0] KIND_JUMP = 2'd2;
  localparam logic [1:0] KIND_DONE = 2'd3;
  localparam logic ADD = 1'b0;
  localparam logic SUB = 1'b1;

  localparam logic [6:0] PC_Y_APPLY = 7'd46;
  localparam logic [6:0] PC_END = 7'd64;
  localparam logic [6:0] PC_X_SKIP = 7'd65;

  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] dest;
    logic [4:0] a;
    logic [3:0] b;
    logic [4:0] c;
    logic       negate;
    logic       publish;
    logic [6:0] target;
  } uop_t;

  function automatic uop_t op(logic [4:0] dest, logic [4:0] a, logic [3:0] b, logic [4:0] c,
                              logic negate);
    return '{kind: KIND_OP, dest: dest, a: a, b: b, c: c, negate: negate, publish: 1'b0,
             target: 7'd0};
  endfunction

  function automatic uop_t op_publish(logic [4:0] dest, logic [4:0] a, logic [3:0] b,
                                      logic [4:0] c, logic negate);
    return '{kind: KIND_OP, dest: dest, a: a, b: b, c: c, negate: negate, publish: 1'b1,
             target: 7'd0};
  endfunction

  function automatic uop_t branch(logic [1:0] kind, logic [6:0] target);
    return '{kind: kind, dest: 5'd0, a: 5'd0, b: 4'd0, c: 5'd0, negate: 1'b0, publish: 1'b0,
             target: target};
  endfunction

  logic [6:0] pc;
  uop_t       uop;

  // A source is read at issue and written back at the end of the fourth cycle,
  // while c is read two cycles after issue. Each line below respects both
  // distances, and the row-0 updates of the x step come last because their
  // old values are still read as u.
  always_comb begin
    case (pc)
      // fold, with the S of the x step started early
      7'd0:  uop = op(REG_P02, REG_P22, B_D, REG_P02, SUB);
      7'd1:  uop = op(REG_P00, REG_P02, B_D, REG_P00, SUB);
      7'd2:  uop = op(REG_P11, REG_P13, B_D, REG_P11, ADD);
      7'd3:  uop = op(REG_P01, REG_P12, B_D, REG_P01, SUB);
      7'd4:  uop = op(REG_P00, REG_P02, B_D, REG_P00, SUB);
      7'd5:  uop = op(REG_P03, REG_P23, B_D, REG_P03, SUB);
      7'd6:  uop = op(REG_P00, SRC_Q0, B_ONE, REG_P00, ADD);
      7'd7:  uop = op(REG_P12, REG_P23, B_D, REG_P12, ADD);
      7'd8:  uop = op(DEST_DIVISOR, SRC_R, B_ONE, REG_P00, ADD);
      7'd9:  uop = op(REG_P13, REG_P33, B_D, REG_P13, ADD);
      7'd10: uop = op(REG_DX, REG_A, B_D, REG_DX, SUB);
      7'd11: uop = op(REG_DY, REG_B, B_D, REG_DY, ADD);
      7'd12: uop = op(REG_P01, REG_P03, B_D, REG_P01, ADD);
      7'd13: uop = op(REG_P11, REG_P13, B_D, REG_P11, ADD);
      7'd14: uop = op(REG_NUX, REG_DX, B_ONE, REG_NUX, SUB);
      7'd15: uop = op(REG_P11, SRC_Q1, B_ONE, REG_P11, ADD);
      7'd16: uop = op(REG_P22, SRC_Q2, B_ONE, REG_P22, ADD);
      7'd17: uop = op(REG_P33, SRC_Q3, B_ONE, REG_P33, ADD);
      7'd18: uop = branch(KIND_WAIT, PC_X_SKIP);

      // x update, then the y S and innovation
      7'd19: uop = op(REG_K2, REG_P02, B_INV, SRC_ZERO, ADD);
      7'd20: uop = op(REG_K1, REG_P01, B_INV, SRC_ZERO, ADD);
      7'd21: uop = op(REG_K0, REG_P00, B_INV, SRC_ZERO, ADD);
      7'd22: uop = op(REG_K3, REG_P03, B_INV, SRC_ZERO, ADD);
      7'd23: uop = op(REG_P22, REG_K2, B_P02, REG_P22, SUB);
      7'd24: uop = op(REG_P12, REG_K1, B_P02, REG_P12, SUB);
      7'd25: uop = op(REG_P11, REG_K1, B_P01, REG_P11, SUB);
      7'd26: uop = op(REG_P23, REG_K2, B_P03, REG_P23, SUB);
      7'd27: uop = op(REG_U2, REG_P22, B_H, REG_P12, ADD);
      7'd28: uop = op(REG_U1, REG_P12, B_H, REG_P11, ADD);
      7'd29: uop = op(REG_P13, REG_K1, B_P03, REG_P13, SUB);
      7'd30: uop = op(REG_U0, SRC_R, B_ONE, REG_U1, ADD);
      7'd31: uop = op(REG_P33, REG_K3, B_P03, REG_P33, SUB);
      7'd32: uop = op(DEST_DIVISOR, REG_U2, B_H, REG_U0, ADD);
      7'd33: uop = op(REG_DX, REG_K0, B_NUX, REG_DX, ADD);
      7'd34: uop = op(REG_DY, REG_K1, B_NUX, REG_DY, ADD);
      7'd35: uop = op(REG_A, REG_K2, B_NUX, REG_A, ADD);
      7'd36: uop = op(REG_B, REG_K3, B_NUX, REG_B, ADD);
      7'd37: uop = op(REG_P00, REG_K0, B_P00, REG_P00, SUB);
      7'd38: uop = op(REG_P01, REG_K0, B_P01, REG_P01, SUB);
      7'd39: uop = op(REG_P02, REG_K0, B_P02, REG_P02, SUB);
      7'd40: uop = op(REG_P03, REG_K0, B_P03, REG_P03, SUB);
      7'd41: uop = op(REG_NUY, REG_DY, B_ONE, REG_NUY, SUB);
      7'd42: uop = op(REG_U3, REG_P23, B_H, REG_P13, ADD);
      7'd43: uop = op(REG_NUY, REG_A, B_H, REG_NUY, SUB);
      7'd44: uop = op(REG_U0, REG_P02, B_H, REG_P01, ADD);
      7'd45: uop = branch(KIND_WAIT, PC_END);

      // y update, state first so that it can be published early
      7'd46: uop = op(REG_K2, REG_U2, B_INV, SRC_ZERO, ADD);
      7'd47: uop = op(REG_K1, REG_U1, B_INV, SRC_ZERO, ADD);
      7'd48: uop = op(REG_K0, REG_U0, B_INV, SRC_ZERO, ADD);
      7'd49: uop = op(REG_K3, REG_U3, B_INV, SRC_ZERO, ADD);
      7'd50: uop = op(REG_A, REG_K2, B_NUY, REG_A, ADD);
      7'd51: uop = op(REG_DY, REG_K1, B_NUY, REG_DY, ADD);
      7'd52: uop = op(REG_DX, REG_K0, B_NUY, REG_DX, ADD);
      7'd53: uop = op(REG_B, REG_K3, B_NUY, REG_B, ADD);
      7'd54: uop = op(REG_P22, REG_K2, B_U2, REG_P22, SUB);
      7'd55: uop = op(REG_P23, REG_K2, B_U3, REG_P23, SUB);
      7'd56: uop = op(REG_P11, REG_K1, B_U1, REG_P11, SUB);
      7'd57: uop = op_publish(REG_P12, REG_K1, B_U2, REG_P12, SUB);
      7'd58: uop = op(REG_P13, REG_K1, B_U3, REG_P13, SUB);
      7'd59: uop = op(REG_P00, REG_K0, B_U0, REG_P00, SUB);
      7'd60: uop = op(REG_P01, REG_K0, B_U1, REG_P01, SUB);
      7'd61: uop = op(REG_P02, REG_K0, B_U2, REG_P02, SUB);
      7'd62: uop = op(REG_P03, REG_K0, B_U3, REG_P03, SUB);
      7'd63: uop = op(REG_P33, REG_K3, B_U3, REG_P33, SUB);
      7'd64: uop = branch(KIND_DONE, 7'd0);

      // y S and innovation when the x update was skipped
      7'd65: uop = op(REG_U2, REG_P22, B_H, REG_P12, ADD);
      7'd66: uop = op(REG_U1, REG_P12, B_H, REG_P11, ADD);
      7'd67: uop = op(REG_U3, REG_P23, B_H, REG_P13, ADD);
      7'd68: uop = op(REG_U0, SRC_R, B_ONE, REG_U1, ADD);
      7'd69: uop = op(REG_NUY, REG_DY, B_ONE, REG_NUY, SUB);
      7'd70: uop = op(DEST_DIVISOR, REG_U2, B_H, REG_U0, ADD);
      7'd71: uop = op(REG_NUY, REG_A, B_H, REG_NUY, SUB);
      7'd72: uop = op(REG_U0, REG_P02, B_H, REG_P01, ADD);
      7'd73: uop = branch(KIND_WAIT, PC_END);
      7'd74: uop = branch(KIND_JUMP, PC_Y_APPLY);
      default: uop = branch(KIND_DONE, 7'd0);
    endcase
  end

  logic [31:0] register_file [REGISTERS];

  // Measurement accept
  logic        running;
  logic        accept;
  logic        start;
  logic        reject_now;
  logic [11:0] reference;
  logic [11:0] distance;
  logic [9:0]  xf_held;

  assign meas_ready = !running;
  assign busy = running;
  assign accept = meas_valid && !running;
  assign reject_now = accept && (meas_reject || !enable);
  assign start = accept && !meas_reject && enable;

  // Sequencer
  logic        issue;
  logic        wait_ready;
  logic        pipeline_empty;
  logic        publish_now;
  logic        finish;
  logic        published;
  logic        divisor_pending;
  logic        divisor_nonpositive;
  logic        divisor_small;
  logic        divider_busy;
  logic        divider_last;
  logic [6:0]  next_pc;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;

  assign issue = running && !load && uop.kind == KIND_OP;
  assign wait_ready = !divisor_pending && (!divider_busy || divider_last);
  assign pipeline_empty = !stage1_valid && !stage2_valid && !stage3_valid;
  assign finish = running && !load && uop.kind == KIND_DONE && pipeline_empty;
  assign publish_now = (issue && uop.publish) || (finish && !published);

  always_comb begin
    next_pc = pc + 7'd1;
    case (uop.kind)
      KIND_WAIT: begin
        if (!wait_ready) begin
          next_pc = pc;
        end else if (divisor_nonpositive) begin
          next_pc = uop.target;
        end
      end
      KIND_JUMP: next_pc = uop.target;
      KIND_DONE: next_pc = pc;
      default: next_pc = pc + 7'd1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= '0;
      published <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      pc <= '0;
      published <= 1'b0;
    end else if (load || finish) begin
      running <= 1'b0;
    end else if (running) begin
      pc <= next_pc;
      if (publish_now) begin
        published <= 1'b1;
      end
    end
  end

  // Operand select
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] one;
  logic [31:0] distance_shifted;
  logic [31:0] xf_shifted;
  logic [31:0] inverse;
  logic [31:0] reciprocal;

  assign one = 32'h0010_0000;
  assign distance_shifted = {{11{distance[11]}}, distance, 9'd0};
  assign xf_shifted = {{14{!xf_held[9]}}, xf_held[8:0], 9'd0};
  assign inverse = divisor_small ? 32'h7FFF_FFFF : reciprocal;

  always_comb begin
    case (uop.a)
      SRC_Q0: operand_a = q[31:0];
      SRC_Q1: operand_a = q[63:32];
      SRC_Q2: operand_a = q[95:64];
      SRC_Q3: operand_a = q[127:96];
      SRC_R: operand_a = r;
      default: operand_a = uop.a < 5'(REGISTERS) ? register_file[uop.a] : '0;
    endcase
  end

  always_comb begin
    case (uop.b)
      B_ONE: operand_b = one;
      B_D: operand_b = distance_shifted;
      B_H: operand_b = xf_shifted;
      B_INV: operand_b = inverse;
      B_P00: operand_b = register_file[REG_P00];
      B_P01: operand_b = register_file[REG_P01];
      B_P02: operand_b = register_file[REG_P02];
      B_P03: operand_b = register_file[REG_P03];
      B_U0: operand_b = register_file[REG_U0];
      B_U1: operand_b = register_file[REG_U1];
      B_U2: operand_b = register_file[REG_U2];
      B_U3: operand_b = register_file[REG_U3];
      B_NUY: operand_b = register_file[REG_NUY];
      default: operand_b = '0;
    endcase
  end

  // Multiply
  logic [31:0] product;
  logic        product_valid;

  iex_multiplier u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .a         (operand_a),
    .b         (operand_b),
    .out_valid (product_valid),
    .product   (product)
  );

  // Destination pipeline
  // A load drops the operations in flight, so the valids are cleared here
  // rather than taken from the multiplier.
  logic [4:0]  stage1_dest;
  logic [4:0]  stage1_c;
  logic        stage1_negate;
  logic [4:0]  stage2_dest;
  logic [4:0]  stage2_c;
  logic        stage2_negate;
  logic [4:0]  stage3_dest;
  logic        stage3_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (load) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_dest <= '0;
      stage1_c <= '0;
      stage1_negate <= 1'b0;
      stage2_dest <= '0;
      stage2_c <= '0;
      stage2_negate <= 1'b0;
      stage3_dest <= '0;
      stage3_negate <= 1'b0;
    end else begin
      stage1_dest <= uop.dest;
      stage1_c <= uop.c;
      stage1_negate <= uop.negate;
      stage2_dest <= stage1_dest;
      stage2_c <= stage1_c;
      stage2_negate <= stage1_negate;
      stage3_dest <= stage2_dest;
      stage3_negate <= stage2_negate;
    end
  end

  // Accumulate operand
  logic [31:0] accumulate;
  logic        accumulate_clock;

  iex_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= '0;
    end else begin
      accumulate <= stage2_c < 5'(REGISTERS) ? register_file[stage2_c] : '0;
    end
  end

  // Result
  logic [31:0] result;
  logic        result_valid;
  logic        divisor_write;

  assign result = stage3_negate ? accumulate - product : accumulate + product;
  assign result_valid = stage3_valid && product_valid;
  assign divisor_write = result_valid && stage3_dest == DEST_DIVISOR;

  // Register file write
  logic [REGISTERS-1:0] write_enable;
  logic [31:0]          write_data [REGISTERS];
  logic                 capture;

  assign capture = start;

  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      write_enable[i] = result_valid && stage3_dest == 5'(i);
      write_data[i] = result;
    end

    // covariance and state from the start values
    if (load) begin
      for (int i = 0; i <= int'(REG_B); i++) begin
        write_enable[i] = 1'b1;
        write_data[i] = '0;
      end
      write_data[REG_P00] = p0[31:0];
      write_data[REG_P11] = p0[63:32];
      write_data[REG_P22] = p0[95:64];
      write_data[REG_P33] = p0[127:96];
      write_data[REG_DX] = x0[31:0];
      write_data[REG_DY] = x0[63:32];
      write_data[REG_A] = x0[95:64];
      write_data[REG_B] = x0[127:96];
    end

    // innovations start from the centroid less the bead centre
    if (capture) begin
      write_enable[REG_NUX] = 1'b1;
      write_enable[REG_NUY] = 1'b1;
      write_data[REG_NUX] = {meas_cx[31:20] - {2'b00, meas_xf}, meas_cx[19:0]};
      write_data[REG_NUY] = {meas_cy[31:20] - meas_yf, meas_cy[19:0]};
    end
  end

  for (genvar i = 0; i < REGISTERS; i++) begin : g_register
    logic        register_clock;
    logic [31:0] value;

    assign register_file[i] = value;

    iex_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (register_clock)
    );

    always_ff @(posedge register_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data[i];
      end
    end
  end

  // Fold distance and bead column
  logic measure_clock;

  iex_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (measure_clock)
  );

  always_ff @(posedge measure_clock or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      xf_held <= '0;
    end else begin
      distance <= meas_yf - (load ? ref0 : reference);
      xf_held <= meas_xf;
    end
  end

  // Reference line
  // A measurement taken in the cycle of a load folds from the loaded line.
  logic reference_clock;

  iex_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (capture || load),
    .test_enable (scan_en),
    .gated_clk   (reference_clock)
  );

  always_ff @(posedge reference_clock or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else begin
      reference <= capture ? meas_yf : ref0;
    end
  end

  // Reciprocal
  iex_divider #(
    .DIVIDEND_WIDTH (41),
    .DIVISOR_WIDTH  (32),
    .QUOTIENT_WIDTH (32)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divisor_write),
    .dividend (41'h100_0000_0000),
    .divisor  (result),
    .busy     (divider_busy),
    .last     (divider_last),
    .quotient (reciprocal)
  );

  // The quotient of 2^40 overflows 31 bits for S up to 512, so those
  // divisors take the saturated value instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_nonpositive <= 1'b0;
      divisor_small <= 1'b0;
    end else if (divisor_write) begin
      divisor_nonpositive <= result[31] || result == '0;
      divisor_small <= result <= 32'd512;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_pending <= 1'b0;
    end else if (load) begin
      divisor_pending <= 1'b0;
    end else if (issue && uop.dest == DEST_DIVISOR) begin
      divisor_pending <= 1'b1;
    end else if (divisor_write) begin
      divisor_pending <= 1'b0;
    end
  end

  // Published state
  logic publish_clock;

  iex_clock_gate u_publish_gate (
    .clk         (clk),
    .enable      (load || publish_now),
    .test_enable (scan_en),
    .gated_clk   (publish_clock)
  );

  always_ff @(posedge publish_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      state_ref <= '0;
    end else if (load) begin
      state <= x0;
      state_ref <= ref0;
    end else begin
      state <= {register_file[REG_B], register_file[REG_A], register_file[REG_DY],
                register_file[REG_DX]};
      state_ref <= reference;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish <= 1'b0;
      applied <= 1'b0;
    end else begin
      publish <= load || publish_now;
      applied <= publish_now;
    end
  end

  // Counters
  logic applied_clock;
  logic rejected_clock;

  iex_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (publish_now && count_applied != 16'hFFFF),
    .test_enable (scan_en),
    .gated_clk   (applied_clock)
  );

  always_ff @(posedge applied_clock or negedge rst_n) begin
    if (!rst_n) begin
      count_applied <= '0;
    end else begin
      count_applied <= count_applied + 16'd1;
    end
  end

  iex_clock_gate u_rejected_gate (
    .clk         (clk),
    .enable      (reject_now && count_rejected != 16'hFFFF),
    .test_enable (scan_en),
    .gated_clk   (rejected_clock)
  );

  always_ff @(posedge rejected_clock or negedge rst_n) begin
    if (!rst_n) begin
      count_rejected <= '0;
    end else begin
      count_rejected <= count_rejected + 16'd1;
    end
  end

endmodule
