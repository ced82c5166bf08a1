// One gather lane: a 4x4 separable interpolation in three stages (taps,
// vertical filter, horizontal filter with clamp). Because every kernel row
// sums to 256, each filter is taken about its second tap,
// 256 p1 + K0 (p0 - p1) + K2 (p2 - p1) + K3 (p3 - p1), which is exact and
// saves one multiplier in four. The tap differences are registered rather
// than the weights, since the table lookup and the multiply do not fit in one
// cycle after the window select.
// verilator lint_off UNUSEDPARAM
module iex_gather_lane #(
  parameter int LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [1:0]   issue_kind,
  input  logic [1:0]   issue_offset,
  input  logic [3:0]   issue_fx,
  input  logic [5:0]   issue_u,
  input  logic [383:0] window,
  output logic         result_valid,
  output logic [15:0]  result
);
  // verilator lint_on UNUSEDPARAM

  // Window select and tap differences
  logic [11:0]        tap [4][4];
  logic [11:0]        tap_base [4];
  logic signed [12:0] tap_difference [4][3];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        tap[r][c] = window[96 * r + 12 * (int'(issue_offset) + 1 + c) +: 12];
      end
    end
    for (int c = 0; c < 4; c++) begin
      tap_base[c] = tap[1][c];
      tap_difference[c][0] = $signed({1'b0, tap[0][c]}) - $signed({1'b0, tap[1][c]});
      tap_difference[c][1] = $signed({1'b0, tap[2][c]}) - $signed({1'b0, tap[1][c]});
      tap_difference[c][2] = $signed({1'b0, tap[3][c]}) - $signed({1'b0, tap[1][c]});
    end
  end

  // Stage 1 registers
  logic               taps_valid;
  logic               taps_gclk;
  logic [1:0]         taps_kind;
  logic [3:0]         taps_fx;
  logic [5:0]         taps_u;
  logic [11:0]        taps_base [4];
  logic signed [12:0] taps_difference [4][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= issue_valid;
    end
  end

  iex_clock_gate u_taps_cg (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (taps_gclk)
  );

  always_ff @(posedge taps_gclk or negedge rst_n) begin
    if (!rst_n) begin
      taps_kind <= '0;
      taps_fx <= '0;
      taps_u <= '0;
      for (int c = 0; c < 4; c++) begin
        taps_base[c] <= '0;
        for (int d = 0; d < 3; d++) begin
          taps_difference[c][d] <= '0;
        end
      end
    end else begin
      taps_kind <= issue_kind;
      taps_fx <= issue_fx;
      taps_u <= issue_u;
      taps_base <= tap_base;
      taps_difference <= tap_difference;
    end
  end

  // Vertical filter
  // Row 1 carries no multiplier. Over the table K0 lies in -19..256, K2 in
  // -81..270 and K3 in -19..227, so K3 is narrowed to 9 bits.
  logic signed [9:0]  row_weight [4];
  logic signed [9:0]  row_weight_0;
  logic signed [9:0]  row_weight_2;
  logic signed [8:0]  row_weight_3;
  logic signed [21:0] column_sum [4];

  iex_kernel_table u_row_kernel (
    .phase  (taps_u),
    .weight (row_weight)
  );

  assign row_weight_0 = row_weight[0];
  assign row_weight_2 = row_weight[2];
  assign row_weight_3 = row_weight[3][8:0];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_sum[c] = 22'sd8
                    + $signed({2'b00, taps_base[c], 8'd0})
                    + taps_difference[c][0] * row_weight_0
                    + taps_difference[c][1] * row_weight_2
                    + taps_difference[c][2] * row_weight_3;
    end
  end

  // Stage 2 registers
  logic               vertical_valid;
  logic               vertical_gclk;
  logic [1:0]         vertical_kind;
  logic [3:0]         vertical_fx;
  logic signed [17:0] vertical [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= taps_valid;
    end
  end

  iex_clock_gate u_vertical_cg (
    .clk         (clk),
    .enable      (taps_valid),
    .test_enable (scan_en),
    .gated_clk   (vertical_gclk)
  );

  always_ff @(posedge vertical_gclk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_kind <= '0;
      vertical_fx <= '0;
      for (int c = 0; c < 4; c++) begin
        vertical[c] <= '0;
      end
    end else begin
      vertical_kind <= taps_kind;
      vertical_fx <= taps_fx;
      for (int c = 0; c < 4; c++) begin
        vertical[c] <= 18'(column_sum[c] >>> 4);
      end
    end
  end

  // Horizontal filter
  // The Catmull-Rom rows have K0 and K3 in -19..0 and K2 in 0..253, so the
  // outer taps are subtracted as 5-bit magnitudes and K2 is unsigned.
  logic signed [9:0]  column_weight [4];
  logic [4:0]         column_magnitude_0;
  logic [7:0]         column_weight_2;
  logic [4:0]         column_magnitude_3;
  logic signed [18:0] vertical_difference [3];
  logic signed [25:0] row_sum;
  logic signed [17:0] scaled;
  logic [15:0]        clamped;

  iex_kernel_table u_column_kernel (
    .phase  ({2'b01, vertical_fx}),
    .weight (column_weight)
  );

  assign column_magnitude_0 = 5'(-column_weight[0]);
  assign column_weight_2 = column_weight[2][7:0];
  assign column_magnitude_3 = 5'(-column_weight[3]);

  always_comb begin
    vertical_difference[0] = 19'(vertical[0]) - 19'(vertical[1]);
    vertical_difference[1] = 19'(vertical[2]) - 19'(vertical[1]);
    vertical_difference[2] = 19'(vertical[3]) - 19'(vertical[1]);

    row_sum = 26'sd128
            + (26'(vertical[1]) <<< 8)
            - vertical_difference[0] * $signed({1'b0, column_magnitude_0})
            + vertical_difference[1] * $signed({1'b0, column_weight_2})
            - vertical_difference[2] * $signed({1'b0, column_magnitude_3});
    scaled = 18'(row_sum >>> 8);

    if (scaled < 0) begin
      clamped = 16'h0000;
    end else if (scaled > 18'sh0FFFD) begin
      clamped = 16'hFFFD;
    end else begin
      clamped = scaled[15:0];
    end
  end

  // Stage 3 registers
  logic result_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= vertical_valid;
    end
  end

  iex_clock_gate u_result_cg (
    .clk         (clk),
    .enable      (vertical_valid),
    .test_enable (scan_en),
    .gated_clk   (result_gclk)
  );

  // Kind 1 (off the strip or outside the rows) gives 0xFFFF, kind 2 (empty
  // slot) 0xFFFE. Kind 3 is not issued and also gives 0xFFFE.
  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (vertical_kind == 2'd0) begin
      result <= clamped;
    end else begin
      result <= {15'h7FFF, ~vertical_kind[1]};
    end
  end

endmodule
