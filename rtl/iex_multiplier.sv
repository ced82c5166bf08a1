// Pipelined Q11.20 product (a * b + 2^19) >> 20, three stages
module iex_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] product
);

  logic        operand_valid;
  logic        partial_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_clock;
  logic        partial_clock;
  logic        product_clock;

  // Operand registers
  iex_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= a;
      operand_b <= b;
    end
  end

  // Half products
  // Only bits 51:0 of the full product reach the result, so the upper half
  // product is kept just 36 bits wide.
  logic [47:0] low_product;
  logic [35:0] high_product;
  logic [47:0] partial_low;
  logic [35:0] partial_high;

  always_comb begin
    low_product = $signed(operand_a) * $signed({1'b0, operand_b[15:0]});
    high_product = $signed(operand_a) * $signed(operand_b[31:16]);
  end

  iex_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= low_product;
      partial_high <= high_product;
    end
  end

  // Sum and round
  logic [31:0] rounded;

  always_comb begin
    rounded = 32'((52'({{4{partial_low[47]}}, partial_low})
                 + 52'({partial_high, 16'd0})
                 + 52'h80000) >> 20);
  end

  iex_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= rounded;
    end
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      out_valid <= partial_valid;
    end
  end

endmodule
