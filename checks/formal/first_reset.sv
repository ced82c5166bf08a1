// High from the first reset on
module first_reset (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  logic seen_register = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_register <= 1'b1;
    end else begin
      seen_register <= seen_register;
    end
  end

  assign seen = seen_register;

endmodule
