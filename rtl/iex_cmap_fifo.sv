// Cluster-map prefetch FIFO: 256 map beats across four two-port banks.
// Banks 1 and 3 hold the positions of slots 0 and 1 and are read by the
// transform, banks 0 and 2 hold the IDs and are read again by the merger, so
// an entry is freed only when its IDs have been used. The map's tlast is kept
// in bit 15 of the first x, and the entry numbers of line ends found by the
// transform wait in a short queue until the merger reaches them.
module iex_cmap_fifo #(
  parameter int MARKERS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] cmap_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         cmap_tvalid,
  input  logic         cmap_tlast,
  output logic         cmap_tready,

  output logic         position_valid,
  input  logic         position_ready,
  output logic [63:0]  position_data,

  output logic         id_valid,
  input  logic         id_ready,
  output logic [63:0]  id_data,
  output logic         id_last
);

  localparam int MARKER_BITS = $clog2(MARKERS);

  // Input register
  logic         input_valid;
  logic [127:0] input_data;
  logic         input_gclk;
  logic         accept;

  // Pointers, eight bits of entry and one of wrap
  logic [8:0]   write_count;
  logic [8:0]   position_read_count;
  logic [8:0]   position_count;
  logic [8:0]   id_read_count;
  logic [8:0]   id_count;
  logic [8:0]   used;

  // Position read
  logic         position_pending;
  logic         position_capture_valid;
  logic         position_read;
  logic         position_capture;
  logic         position_take;
  logic         position_gclk;
  logic [31:0]  bank1_read_data;
  logic [31:0]  bank3_read_data;

  // ID read
  logic         id_pending;
  logic         id_capture_valid;
  logic         id_read;
  logic         id_capture;
  logic         id_take;
  logic         id_gclk;
  logic [31:0]  bank0_read_data;
  logic [31:0]  bank2_read_data;

  // Line-end queue
  logic [7:0]             marker [MARKERS];
  logic [MARKER_BITS-1:0] marker_write;
  logic [MARKER_BITS-1:0] marker_read;
  logic [MARKER_BITS:0]   marker_count;
  logic                   marker_push;
  logic                   marker_pop;
  logic                   markers_full;

  // Input register and ready
  // The reserved bit 47 of slot 0 carries tlast from here on.
  // cmap_tready counts a beat that may arrive in this cycle and one in the
  // next, so the input register never needs a skid entry: the banks take
  // every beat in the cycle after it arrives.
  assign accept = cmap_tvalid && cmap_tready;
  assign used = write_count - id_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmap_tready <= 1'b0;
      input_valid <= 1'b0;
      write_count <= 9'd0;
    end else begin
      cmap_tready <= open && ((10'(used) + 10'(input_valid) + 10'(cmap_tready)) <= 10'd255);
      input_valid <= accept;
      if (input_valid) begin
        write_count <= write_count + 9'd1;
      end
    end
  end

  iex_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_gclk)
  );

  always_ff @(posedge input_gclk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= 128'd0;
    end else begin
      input_data <= {cmap_tdata[127:48], cmap_tlast, cmap_tdata[46:0]};
    end
  end

  // Banks
  iex_sram_dp256x32 u_bank0 (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_count[7:0]),
    .write_data    (input_data[31:0]),
    .read_enable   (id_read),
    .read_address  (id_read_count[7:0]),
    .read_data     (bank0_read_data)
  );

  iex_sram_dp256x32 u_bank1 (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_count[7:0]),
    .write_data    (input_data[63:32]),
    .read_enable   (position_read),
    .read_address  (position_read_count[7:0]),
    .read_data     (bank1_read_data)
  );

  iex_sram_dp256x32 u_bank2 (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_count[7:0]),
    .write_data    (input_data[95:64]),
    .read_enable   (id_read),
    .read_address  (id_read_count[7:0]),
    .read_data     (bank2_read_data)
  );

  iex_sram_dp256x32 u_bank3 (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_count[7:0]),
    .write_data    (input_data[127:96]),
    .read_enable   (position_read),
    .read_address  (position_read_count[7:0]),
    .read_data     (bank3_read_data)
  );

  // Position read
  // The banks hold DOUT while their read port is idle, so a word read while
  // the capture register is still full waits on DOUT and is captured later.
  // Only entries written at an earlier edge are read, since the macro has no
  // read-during-write handling between its ports.
  assign position_valid = position_capture_valid && !(position_data[15] && markers_full);
  assign position_take = position_valid && position_ready;
  assign position_capture = position_pending && (!position_capture_valid || position_take);
  assign position_read = (position_read_count != write_count) && (!position_pending || position_capture);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_read_count <= 9'd0;
      position_count <= 9'd0;
      position_pending <= 1'b0;
      position_capture_valid <= 1'b0;
    end else begin
      if (position_read) begin
        position_read_count <= position_read_count + 9'd1;
      end
      if (position_take) begin
        position_count <= position_count + 9'd1;
      end
      position_pending <= position_read || (position_pending && !position_capture);
      position_capture_valid <= position_capture || (position_capture_valid && !position_take);
    end
  end

  iex_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_capture),
    .test_enable (scan_en),
    .gated_clk   (position_gclk)
  );

  always_ff @(posedge position_gclk or negedge rst_n) begin
    if (!rst_n) begin
      position_data <= 64'd0;
    end else begin
      position_data <= {bank3_read_data, bank1_read_data};
    end
  end

  // Line ends
  assign markers_full = (marker_count == (MARKER_BITS + 1)'(MARKERS));
  assign marker_push = position_take && position_data[15];
  assign marker_pop = id_take && id_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_write <= '0;
      marker_read <= '0;
      marker_count <= '0;
    end else begin
      if (marker_push) begin
        marker_write <= marker_write + 1'b1;
      end
      if (marker_pop) begin
        marker_read <= marker_read + 1'b1;
      end
      if (marker_push && !marker_pop) begin
        marker_count <= marker_count + 1'b1;
      end else if (marker_pop && !marker_push) begin
        marker_count <= marker_count - 1'b1;
      end
    end
  end

  for (genvar index = 0; index < MARKERS; index++) begin : g_marker
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marker[index] <= 8'd0;
      end else if (marker_push && (marker_write == MARKER_BITS'(index))) begin
        marker[index] <= position_count[7:0];
      end
    end
  end

  // ID read
  // IDs are read only for entries that the transform has passed, so the
  // line end of every ID read is already in the queue.
  assign id_valid = id_capture_valid;
  assign id_take = id_valid && id_ready;
  assign id_last = (marker_count != '0) && (marker[marker_read] == id_count[7:0]);
  assign id_capture = id_pending && (!id_capture_valid || id_take);
  assign id_read = (id_read_count != position_count) && (!id_pending || id_capture);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_read_count <= 9'd0;
      id_count <= 9'd0;
      id_pending <= 1'b0;
      id_capture_valid <= 1'b0;
    end else begin
      if (id_read) begin
        id_read_count <= id_read_count + 9'd1;
      end
      if (id_take) begin
        id_count <= id_count + 9'd1;
      end
      id_pending <= id_read || (id_pending && !id_capture);
      id_capture_valid <= id_capture || (id_capture_valid && !id_take);
    end
  end

  iex_clock_gate u_id_gate (
    .clk         (clk),
    .enable      (id_capture),
    .test_enable (scan_en),
    .gated_clk   (id_gclk)
  );

  always_ff @(posedge id_gclk or negedge rst_n) begin
    if (!rst_n) begin
      id_data <= 64'd0;
    end else begin
      id_data <= {bank2_read_data, bank0_read_data};
    end
  end

endmodule
