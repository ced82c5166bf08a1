// Pixel input of one channel. The pins go straight into registers, and a beat
// counts as sent when tvalid was high and the top's registered copy of
// pix_tready (ours, two cycles old) was high. Framing is checked on every beat:
// after a core reset and after a framing error we drop beats up to and
// including the next tlast. Accepted beats feed the fiducial windows at once
// and reach the line buffer through a three-entry skid, which covers the two
// beats in flight when the line buffer stalls at a line start.
module iex_pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        channel_ready,
  input  logic [11:0] start_line,

  input  logic [47:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  output logic        pix_tready,

  output logic        write_valid,
  output logic [47:0] write_pixels,
  output logic        write_first,
  input  logic        write_ready,

  output logic        beat_valid,
  output logic [47:0] beat_pixels,
  output logic [7:0]  beat_index,
  output logic [11:0] beat_line,

  output logic [11:0] line_count,
  output logic        frame_error,
  output logic        resyncing
);

  localparam int SKID = 3;

  // pin registers
  logic [47:0] pin_pixels;
  logic        pin_valid;
  logic        pin_last;

  always_ff @(posedge clk) begin
    pin_pixels <= pix_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      pin_valid <= pix_tvalid;
      pin_last <= pix_tlast;
    end
  end

  // ready history seen by the sender
  logic ready_d1;
  logic ready_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
    end else begin
      ready_d1 <= pix_tready;
      ready_d2 <= ready_d1;
    end
  end

  // framing
  logic       arrived;
  logic       at_line_end;
  logic       framing_ok;
  logic       pass;
  logic [7:0] beat_count;
  logic       dropping;

  assign arrived = pin_valid & ready_d2;
  assign at_line_end = (beat_count == 8'd255);
  assign framing_ok = (pin_last == at_line_end);
  assign pass = arrived & ~dropping & framing_ok;
  assign frame_error = arrived & ~dropping & ~framing_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
      dropping <= 1'b1;
    end else if (arrived) begin
      if (dropping || !framing_ok) begin
        if (pin_last) begin
          beat_count <= 8'd0;
          dropping <= 1'b0;
        end else begin
          dropping <= 1'b1;
        end
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  assign resyncing = dropping;

  // line index
  logic        line_load;
  logic        line_clock;
  logic [11:0] line_index;

  assign line_load = ~channel_ready | (pass & pin_last);

  iex_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_index <= 12'd0;
    end else if (!channel_ready) begin
      line_index <= start_line;
    end else begin
      line_index <= line_index + 12'd1;
    end
  end

  assign line_count = line_index;

  // fiducial feed
  assign beat_valid = pass;
  assign beat_pixels = pin_pixels;
  assign beat_index = beat_count;
  assign beat_line = line_index;

  // skid
  logic [47:0] skid_pixels [SKID];
  logic        skid_first [SKID];
  logic [1:0]  skid_count;
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic        skid_busy;
  logic        taken;
  logic        push;
  logic        pop;
  logic [1:0]  skid_count_next;

  logic [47:0] head_pixels;
  logic        head_first;

  always_comb begin
    head_pixels = pin_pixels;
    head_first = (beat_count == 8'd0);
    for (int entry = 0; entry < SKID; entry++) begin
      if (skid_busy && skid_read == 2'(entry)) begin
        head_pixels = skid_pixels[entry];
        head_first = skid_first[entry];
      end
    end
  end

  assign skid_busy = (skid_count != 2'd0);
  assign write_valid = skid_busy | pass;
  assign write_pixels = head_pixels;
  assign write_first = head_first;
  assign taken = write_valid & write_ready;
  assign push = pass & (skid_busy | ~write_ready);
  assign pop = taken & skid_busy;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  for (genvar entry = 0; entry < SKID; entry++) begin : gen_skid
    logic load;
    logic entry_clock;

    assign load = push & (skid_write == 2'(entry));

    iex_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [47:0] pixels;
    logic        first;

    always_ff @(posedge entry_clock) begin
      pixels <= pin_pixels;
      first <= (beat_count == 8'd0);
    end

    assign skid_pixels[entry] = pixels;
    assign skid_first[entry] = first;
  end

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(SKID - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 2'd0;
      skid_write <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write <= next_entry(skid_write);
      end
      if (pop) begin
        skid_read <= next_entry(skid_read);
      end
    end
  end

  // Ready is raised only if the skid can also take the two beats that may
  // already be on their way, since the sender sees ready one cycle late.
  logic [2:0] committed;

  assign committed = {1'b0, skid_count_next} + {2'b0, ready_d1} + {2'b0, pix_tready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= channel_ready & (committed <= 3'(SKID - 1));
    end
  end

  // Checks start at the first reset, as in iex_channel
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  skid_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && !pop && skid_count == 2'(SKID)));

endmodule
