// Ring framing for one node. Every byte passes through one register. A
// header is taken only after a cycle with ring_in_valid low, and the frame's
// address and data are kept so that the node can decide on the status byte.
// A read collect that finds a completed read replaces the data bytes on the
// way through.
module iex_ring_frame (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  node,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [1:0]  frame_operation,
  output logic [7:0]  frame_address,
  output logic [31:0] frame_data,
  output logic        frame_decide,
  output logic        frame_delivered,
  input  logic        frame_taken,

  input  logic        read_done,
  input  logic [31:0] read_result
);

  localparam logic [1:0] OPERATION_COLLECT = 2'd2;
  localparam logic [2:0] NODE_ALL = 3'd7;

  logic       previous_valid;
  logic [2:0] settle_count;
  logic       settled;
  logic       in_frame;
  logic       for_this_node;
  logic       deliver;
  logic [2:0] byte_index;
  logic       header;
  logic       header_match;
  logic       frame_byte;
  logic       data_byte;
  logic       status_byte;
  logic       data_gclk;
  logic [7:0] result_byte;
  logic [7:0] out_byte;

  assign header = ring_in_valid && !previous_valid;
  assign header_match = (ring_in_data[7:5] == node) || (ring_in_data[7:5] == NODE_ALL);
  assign frame_byte = in_frame && ring_in_valid;
  assign data_byte = frame_byte && (byte_index >= 3'd2) && (byte_index <= 3'd5);
  assign status_byte = frame_byte && (byte_index == 3'd6);

  // Byte position within the frame
  // previous_valid resets high, so a node that leaves reset in mid-frame
  // waits for an idle cycle before it takes a header. The first seven cycles
  // after reset never count as idle either. The nodes upstream leave reset
  // at the same edge, and the empty stages behind them reach this node as
  // idle cycles ahead of the rest of a cut frame, one more for each node.
  assign settled = (settle_count == 3'd7);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle_count <= 3'd0;
      previous_valid <= 1'b1;
      in_frame <= 1'b0;
      byte_index <= 3'd0;
      for_this_node <= 1'b0;
      deliver <= 1'b0;
      frame_operation <= 2'd0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      previous_valid <= ring_in_valid || !settled;
      if (header) begin
        in_frame <= 1'b1;
        byte_index <= 3'd1;
        for_this_node <= header_match;
        frame_operation <= ring_in_data[4:3];
        deliver <= header_match && (ring_in_data[4:3] == OPERATION_COLLECT) && read_done;
      end else if (frame_byte) begin
        byte_index <= byte_index + 3'd1;
        if (byte_index == 3'd6) begin
          in_frame <= 1'b0;
        end
      end else begin
        in_frame <= 1'b0;
      end
    end
  end

  // Address and data bytes
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_address <= 8'd0;
    end else if (frame_byte && (byte_index == 3'd1)) begin
      frame_address <= ring_in_data;
    end
  end

  iex_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (data_byte),
    .test_enable (scan_en),
    .gated_clk   (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_data <= 32'd0;
    end else begin
      frame_data <= {ring_in_data, frame_data[31:8]};
    end
  end

  assign frame_decide = status_byte && for_this_node;
  assign frame_delivered = deliver;

  // Outgoing byte
  always_comb begin
    case (byte_index)
      3'd2: result_byte = read_result[7:0];
      3'd3: result_byte = read_result[15:8];
      3'd4: result_byte = read_result[23:16];
      default: result_byte = read_result[31:24];
    endcase
  end

  always_comb begin
    out_byte = ring_in_data;
    if (data_byte && for_this_node && deliver) begin
      out_byte = result_byte;
    end else if (frame_decide) begin
      out_byte = ring_in_data | {6'd0, deliver, frame_taken};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_valid <= ring_in_valid;
    end
  end

endmodule
