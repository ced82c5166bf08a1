// Mutant 106: held_valid of iex_fiducial_centroid without its reset
module centroid_held_valid (
  input logic       clk,
  input logic       rst_n,
  input logic       beat_valid,
  input logic       held_valid,
  input logic       line_ended,
  input logic [7:0] held_index,
  input logic [7:0] slot_open
);

  // The mutant's copy
  // The control lets the copy take any value in every cycle, as if the
  // first edge after the release did not load beat_valid into both.
  logic mutant_held_valid;

`ifdef CONTROL
  (* anyseq *) logic free_held_valid;

  assign mutant_held_valid = free_held_valid;
`else
  always_ff @(posedge clk) begin
    mutant_held_valid <= beat_valid;
  end
`endif

  // After the first reset
  logic reset_seen;

  first_reset u_first_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  // The copies can differ after the release
  always_comb begin
    copies_differ: cover (reset_seen && rst_n && mutant_held_valid != held_valid);
  end

  // Reads of held_valid agree while the copies differ
  // hit needs an open slot, line_change needs line_ended, and line_ended
  // loads held_index == 255 under the copy that is high.
  always_comb begin
    if (reset_seen && mutant_held_valid != held_valid) begin
      slots_closed: assert (slot_open == '0);
      line_not_ended: assert (!line_ended);
      not_last_beat: assert (held_index != 8'd255);
    end
  end

endmodule

bind iex_fiducial_centroid centroid_held_valid u_centroid_held_valid (
  .clk        (clk),
  .rst_n      (rst_n),
  .beat_valid (beat_valid),
  .held_valid (held_valid),
  .line_ended (line_ended),
  .held_index (held_index),
  .slot_open  ({g_slot[7].open, g_slot[6].open, g_slot[5].open, g_slot[4].open,
                g_slot[3].open, g_slot[2].open, g_slot[1].open, g_slot[0].open})
);
