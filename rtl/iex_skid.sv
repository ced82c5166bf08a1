// Register slice with one skid entry, so that in_ready comes from a flop
module iex_skid #(
  parameter int WIDTH = 49
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             accept;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             main_gclk;
  logic             skid_gclk;

  assign out_free = !out_valid || out_ready;
  assign accept = in_valid && in_ready;
  assign main_load = out_free && (skid_valid || accept);
  assign skid_load = accept && !out_free;
  assign skid_valid_next = skid_valid ? !out_free : skid_load;

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= enable && !skid_valid_next;
    end
  end

  // Output register
  iex_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_gclk)
  );

  always_ff @(posedge main_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid entry
  iex_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_gclk)
  );

  always_ff @(posedge skid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
