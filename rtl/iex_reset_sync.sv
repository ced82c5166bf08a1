// Reset synchronizer: asynchronous assertion, synchronous release.
// In test mode the output follows the reset pin, so a scan shift through
// these flops never resets the domain behind them.
module iex_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= '0;
    end else begin
      stages <= STAGES'({stages, 1'b1});
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stages[STAGES-1];

endmodule
