// Output merger. One result pair from each channel and the ID pair of the
// same map beat make one 192-bit beat, with tlast from the map line. A
// channel sees res_ready one cycle late, through its pin register, so each
// channel has a two-entry queue and res_ready promises room for every beat
// that can still arrive.
module iex_merger #(
  parameter int CHANNELS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  open,

  input  logic [CHANNELS-1:0]   res_valid,
  input  logic [32*CHANNELS-1:0] res_data,
  output logic [CHANNELS-1:0]   res_ready,

  input  logic                  id_valid,
  output logic                  id_ready,
  input  logic [63:0]           id_data,
  input  logic                  id_last,

  output logic [191:0]          inten_tdata,
  output logic                  inten_tvalid,
  output logic                  inten_tlast,
  input  logic                  inten_tready
);

  logic [CHANNELS-1:0]    head_valid;
  logic [32*CHANNELS-1:0] head_data;
  logic                   join_valid;
  logic                   join_ready;
  logic                   join_fire;
  logic [192:0]           beat;

  // Channel queues
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [31:0] entry [2];
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic        ready_seen;
    logic        push;
    logic        store;
    logic        consume;
    logic [31:0] incoming;

    assign incoming = res_data[32*channel +: 32];
    assign push = res_valid[channel] && ready_seen;
    assign head_valid[channel] = (count != 2'd0) || push;
    assign head_data[32*channel +: 32] = (count != 2'd0) ? entry[read_slot] : incoming;
    assign consume = join_fire && (count != 2'd0);
    assign store = push && !(join_fire && (count == 2'd0));
    assign count_next = count + {1'b0, store} - {1'b0, consume};

    // ready_seen is the channel's own view of res_ready
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 2'd0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        res_ready[channel] <= 1'b0;
        ready_seen <= 1'b0;
      end else begin
        count <= count_next;
        if (store) begin
          write_slot <= !write_slot;
        end
        if (consume) begin
          read_slot <= !read_slot;
        end
        res_ready[channel] <= ({1'b0, count_next} + {2'd0, res_ready[channel]}) <= 3'd1;
        ready_seen <= res_ready[channel];
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_entry
      logic entry_gclk;

      iex_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (store && (write_slot == 1'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_gclk)
      );

      logic [31:0] value;

      always_ff @(posedge entry_gclk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else begin
          value <= incoming;
        end
      end

      assign entry[slot] = value;
    end
  end

  // Join
  assign join_valid = open && (&head_valid) && id_valid;
  assign join_fire = join_valid && join_ready;
  assign id_ready = join_fire;

  always_comb begin
    beat[192] = id_last;
    for (int slot = 0; slot < 2; slot++) begin
      beat[96*slot +: 32] = id_data[32*slot +: 32];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        beat[96*slot + 32 + 16*channel +: 16] = head_data[32*channel + 16*slot +: 16];
      end
    end
  end

  // Output register and skid
  iex_skid #(
    .WIDTH (193)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (join_valid),
    .in_ready  (join_ready),
    .in_data   (beat),
    .out_valid (inten_tvalid),
    .out_ready (inten_tready),
    .out_data  ({inten_tlast, inten_tdata})
  );

endmodule
