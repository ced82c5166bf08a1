// Mutant 91: pin_update of iex_position_queue stuck at 1
module queue_pin_update (
  input logic clk,
  input logic rst_n,
  input logic pos_update,
  input logic pos_valid,
  input logic pos_ready,
  input logic pos_ready_update,
  input logic pin_valid,
  input logic pin_update,
  input logic ready_d2,
  input logic ready_update_d2
);

  // Sender as in filbert_iex
  // The top's core reset and test_mode are free, and so are the other three
  // channels' copies of ready. The partition's own synchronizer releases
  // rst_n one cycle after the top.
  (* anyseq *) logic       top_rst_n;
  (* anyseq *) logic       test_mode;
  (* anyseq *) logic       pos_out_valid;
  (* anyseq *) logic [2:0] other_ready_seen;
  (* anyseq *) logic [2:0] other_ready_update_seen;
  logic                    channel_rst_n;
  logic                    pos_ready_seen;
  logic                    pos_ready_update_seen;
  logic                    pos_send;

  iex_reset_sync #(.STAGES(1)) u_channel_reset (
    .clk       (clk),
    .rst_n_in  (top_rst_n),
    .test_mode (test_mode),
    .rst_n_out (channel_rst_n)
  );

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      pos_ready_seen <= 1'b0;
      pos_ready_update_seen <= 1'b0;
    end else begin
      pos_ready_seen <= pos_ready;
      pos_ready_update_seen <= pos_ready_update;
    end
  end

  // The control sends whatever the top holds, whether ready or not
`ifdef CONTROL
  assign pos_send = pos_out_valid;
`else
  assign pos_send = pos_out_valid
                  && (pos_update ? (pos_ready_update_seen && &other_ready_update_seen)
                                 : (pos_ready_seen && &other_ready_seen));
`endif

  always_comb begin
    channel_reset: assume (rst_n == channel_rst_n);
    sender: assume (pos_valid == pos_send);
  end

  // After the first reset
  logic reset_seen;

  first_reset u_first_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  // A beat without update arrives the same under either ready history
  always_comb begin
    plain_beat: cover (reset_seen && pin_valid && !pin_update);
    if (reset_seen && pin_valid && !pin_update) begin
      same_ready: assert (ready_d2 == ready_update_d2);
    end
  end

endmodule

bind iex_position_queue queue_pin_update u_queue_pin_update (
  .clk              (clk),
  .rst_n            (rst_n),
  .pos_update       (pos_update),
  .pos_valid        (pos_valid),
  .pos_ready        (pos_ready),
  .pos_ready_update (pos_ready_update),
  .pin_valid        (pin_valid),
  .pin_update       (pin_update),
  .ready_d2         (ready_d2),
  .ready_update_d2  (ready_update_d2)
);
