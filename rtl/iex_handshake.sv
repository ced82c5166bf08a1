// Four-phase request and acknowledge between two clock domains. The source
// holds its data stable while request is high, and the target samples it
// while target_request is high and answers once it is done. Either side's
// reset drops its bit at once, but the other side still sees it for two of
// its own cycles, so held data must not be reset asynchronously with it.
module iex_handshake (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_start,
  input  logic source_abort,
  output logic source_request,
  output logic source_idle,
  output logic source_done,

  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_request,
  input  logic target_answer
);

  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;

  // Source side
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_request <= 1'b0;
    end else if (source_abort || source_done) begin
      source_request <= 1'b0;
    end else if (source_start) begin
      source_request <= 1'b1;
    end
  end

  iex_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign source_idle = !source_request && !acknowledge_synced;
  assign source_done = source_request && acknowledge_synced;

  // Target side
  iex_sync u_request_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (source_request),
    .q     (request_synced)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end else if (target_answer) begin
      acknowledge <= 1'b1;
    end
  end

  assign target_request = request_synced && !acknowledge;

endmodule
