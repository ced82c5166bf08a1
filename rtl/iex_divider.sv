// Unsigned radix-4 restoring divider, two quotient bits per cycle
module iex_divider #(
  parameter int DIVIDEND_WIDTH = 41,
  parameter int DIVISOR_WIDTH = 32,
  parameter int QUOTIENT_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic                      last,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int STEPS = QUOTIENT_WIDTH / 2;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);
  localparam int HIGH_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;
  localparam int TRIAL_WIDTH = DIVISOR_WIDTH + 3;

  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [COUNT_WIDTH-1:0]    count;
  logic                      step_clock;
  logic                      divisor_clock;

  assign busy = count != '0;
  assign last = count == COUNT_WIDTH'(1);

  // Trial subtractions
  // The dividend's upper part must be below the divisor, so the quotient
  // fits QUOTIENT_WIDTH bits and the remainder always fits the divisor width.
  logic [TRIAL_WIDTH-1:0] partial;
  logic [TRIAL_WIDTH-1:0] trial1;
  logic [TRIAL_WIDTH-1:0] trial2;
  logic [TRIAL_WIDTH-1:0] trial3;
  logic [1:0]             digit;
  logic [DIVISOR_WIDTH-1:0] next_remainder;

  always_comb begin
    partial = TRIAL_WIDTH'({remainder, quotient[QUOTIENT_WIDTH-1 -: 2]});
    trial1 = partial - TRIAL_WIDTH'(divisor_held);
    trial2 = partial - TRIAL_WIDTH'({divisor_held, 1'b0});
    trial3 = partial - TRIAL_WIDTH'({divisor_held, 1'b0}) - TRIAL_WIDTH'(divisor_held);

    if (!trial3[TRIAL_WIDTH-1]) begin
      digit = 2'd3;
      next_remainder = trial3[DIVISOR_WIDTH-1:0];
    end else if (!trial2[TRIAL_WIDTH-1]) begin
      digit = 2'd2;
      next_remainder = trial2[DIVISOR_WIDTH-1:0];
    end else if (!trial1[TRIAL_WIDTH-1]) begin
      digit = 2'd1;
      next_remainder = trial1[DIVISOR_WIDTH-1:0];
    end else begin
      digit = 2'd0;
      next_remainder = partial[DIVISOR_WIDTH-1:0];
    end
  end

  // Remainder and quotient
  iex_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (start) begin
      remainder <= DIVISOR_WIDTH'(dividend[DIVIDEND_WIDTH-1 -: HIGH_WIDTH]);
      quotient <= dividend[QUOTIENT_WIDTH-1:0];
    end else begin
      remainder <= next_remainder;
      quotient <= {quotient[QUOTIENT_WIDTH-3:0], digit};
    end
  end

  // Divisor
  iex_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clock)
  );

  always_ff @(posedge divisor_clock or negedge rst_n) begin
    if (!rst_n) begin
      divisor_held <= '0;
    end else begin
      divisor_held <= divisor;
    end
  end

  // Step count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_WIDTH'(STEPS);
    end else if (busy) begin
      count <= count - COUNT_WIDTH'(1);
    end
  end

endmodule
