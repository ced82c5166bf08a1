// Ring node of one channel (node channel_id + 1). The registers live on
// ring_clk and the core works on a copy of START_LINE and BACKGROUND that
// crosses under a handshake after every core reset and at every apply.
// Read-only status is sampled in the core over the same handshake when a
// read request arrives, and is collected by a later frame.
module iex_channel_ring_node #(
  parameter int LANES = 2
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [1:0]  channel_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [11:0] start_line,
  output logic [11:0] background,
  output logic        copy_fresh,
  input  logic [11:0] line_count,
  input  logic [15:0] frame_errors,
  input  logic [15:0] reserved_count,
  input  logic        resyncing
);

  localparam logic [1:0] OPERATION_WRITE = 2'd0;
  localparam logic [1:0] OPERATION_REQUEST = 2'd1;

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_START_LINE = 8'h03;
  localparam logic [7:0] ADDRESS_BACKGROUND = 8'h04;
  localparam logic [7:0] ADDRESS_LINE_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h11;
  localparam logic [7:0] ADDRESS_RESERVED_COUNT = 8'h12;

  // Ring side
  logic [1:0]  frame_operation;
  logic [7:0]  frame_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] frame_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        frame_decide;
  logic        frame_delivered;
  logic        frame_taken;
  logic [2:0]  node;

  logic [11:0] start_line_register;
  logic [11:0] background_register;
  logic        read_done;
  logic [23:0] read_result;
  logic [1:0]  read_select;
  logic        pending_apply;
  logic        pending_read;
  logic        transfer_copy;
  logic        transfer_read;

  logic        reset_released;
  logic        restore_defaults;
  logic        core_up_synced;
  logic        want_copy_synced;
  logic        source_request;
  logic        source_idle;
  logic        source_done;
  logic        source_start;
  logic        start_copy;
  logic        copy_block;
  logic        stage_busy;
  logic        read_busy;

  logic        is_core_read;
  logic [1:0]  core_select;
  logic [23:0] ring_value;
  logic        write_ctrl;
  logic        write_start_line;
  logic        write_background;
  logic        take_request;
  logic        request_in_core;
  logic        result_load;
  logic [23:0] result_next;
  logic        result_gclk;

  // Core side
  logic        core_up;
  logic        target_request;
  logic [15:0] core_hold;
  logic        copy_load;
  logic        hold_load;
  logic        copy_gclk;
  logic        hold_gclk;
  logic [15:0] status_value;

  assign node = {1'b0, channel_id} + 3'd1;

  iex_ring_frame u_frame (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .node            (node),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .frame_operation (frame_operation),
    .frame_address   (frame_address),
    .frame_data      (frame_data),
    .frame_decide    (frame_decide),
    .frame_delivered (frame_delivered),
    .frame_taken     (frame_taken),
    .read_done       (read_done),
    .read_result     ({8'd0, read_result})
  );

  // Address decode
  always_comb begin
    is_core_read = 1'b1;
    core_select = 2'd0;
    case (frame_address)
      ADDRESS_LINE_COUNT: core_select = 2'd1;
      ADDRESS_FRAME_ERRORS: core_select = 2'd2;
      ADDRESS_RESERVED_COUNT: core_select = 2'd3;
      ADDRESS_STATUS: core_select = 2'd0;
      default: is_core_read = 1'b0;
    endcase
  end

  always_comb begin
    case (frame_address)
      ADDRESS_INFO: ring_value = {8'(LANES), 12'd0, 2'd0, channel_id};
      ADDRESS_START_LINE: ring_value = {12'd0, start_line_register};
      ADDRESS_BACKGROUND: ring_value = {12'd0, background_register};
      default: ring_value = 24'd0;
    endcase
  end

  // Frame decision
  // A copy samples the registers while source_request is high, so writes to
  // them are not taken then. The host sees taken = 0 and repeats the frame.
  assign start_copy = pending_apply || want_copy_synced;
  assign source_start = source_idle && core_up_synced && (start_copy || pending_read);
  assign copy_block = (source_request && transfer_copy) || (source_start && start_copy);
  assign stage_busy = pending_apply || (source_request && transfer_copy);
  assign read_busy = pending_read || (source_request && transfer_read);

  assign write_ctrl = frame_decide && (frame_operation == OPERATION_WRITE)
                      && (frame_address == ADDRESS_CTRL) && core_up_synced && !stage_busy;
  assign write_start_line = frame_decide && (frame_operation == OPERATION_WRITE)
                            && (frame_address == ADDRESS_START_LINE) && !copy_block;
  assign write_background = frame_decide && (frame_operation == OPERATION_WRITE)
                            && (frame_address == ADDRESS_BACKGROUND) && !copy_block;
  assign take_request = frame_decide && (frame_operation == OPERATION_REQUEST) && !read_busy;
  assign request_in_core = take_request && is_core_read && core_up_synced;

  always_comb begin
    if (frame_operation == OPERATION_WRITE) begin
      frame_taken = write_ctrl || write_start_line || write_background;
    end else if (frame_operation == OPERATION_REQUEST) begin
      frame_taken = !read_busy;
    end else begin
      frame_taken = 1'b1;
    end
  end

  // Channel registers
  always_ff @(posedge ring_clk) begin
    if (restore_defaults) begin
      start_line_register <= 12'd0;
    end else if (write_start_line) begin
      start_line_register <= frame_data[11:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (restore_defaults) begin
      background_register <= 12'd0;
    end else if (write_background) begin
      background_register <= frame_data[11:0];
    end
  end

  // Pending work and reads
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending_apply <= 1'b0;
      pending_read <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (source_start) begin
        pending_apply <= 1'b0;
        pending_read <= 1'b0;
      end
      if (!core_up_synced) begin
        pending_apply <= 1'b0;
        pending_read <= 1'b0;
      end
      if (write_ctrl) begin
        pending_apply <= frame_data[0];
      end
      if (request_in_core) begin
        pending_read <= 1'b1;
      end
      if (take_request) begin
        read_done <= !request_in_core;
      end else if (frame_decide && frame_delivered) begin
        read_done <= 1'b0;
      end else if (source_done && transfer_read) begin
        read_done <= 1'b1;
      end else if (!core_up_synced && (pending_read || (source_request && transfer_read))) begin
        read_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_in_core) begin
      read_select <= core_select;
    end
  end

  // A read of the core while it is in reset completes at once with zero,
  // which is also what its status and counters hold in reset.
  always_comb begin
    result_load = 1'b0;
    result_next = 24'd0;
    if (take_request && !request_in_core) begin
      result_load = 1'b1;
      result_next = ring_value;
    end else if (source_done && transfer_read) begin
      result_load = 1'b1;
      result_next = {8'd0, core_hold};
    end else if (!core_up_synced && (pending_read || (source_request && transfer_read))) begin
      result_load = 1'b1;
    end
  end

  iex_clock_gate u_result_gate (
    .clk         (ring_clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_gclk)
  );

  always_ff @(posedge result_gclk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_result <= 24'd0;
    end else begin
      read_result <= result_next;
    end
  end

  // Transfer contents
  always_ff @(posedge ring_clk) begin
    if (source_start) begin
      transfer_copy <= start_copy;
      transfer_read <= pending_read;
    end
  end

  // Register defaults after a ring reset
  // Nothing that the core reads from this domain has an asynchronous ring
  // reset, because the core can still act on a dropped request for two clk
  // cycles. Those registers hold through the reset and take their defaults
  // two ring_clk edges after the release, when the core side has closed.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_released <= 1'b0;
      restore_defaults <= 1'b0;
    end else begin
      reset_released <= 1'b1;
      restore_defaults <= !reset_released;
    end
  end

  // Crossing
  iex_handshake u_handshake (
    .source_clk     (ring_clk),
    .source_rst_n   (ring_rst_n),
    .source_start   (source_start),
    .source_abort   (!core_up_synced),
    .source_request (source_request),
    .source_idle    (source_idle),
    .source_done    (source_done),
    .target_clk     (clk),
    .target_rst_n   (rst_n),
    .target_request (target_request),
    .target_answer  (target_request)
  );

  iex_sync u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_up),
    .q     (core_up_synced)
  );

  iex_sync u_want_copy_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_up && !copy_fresh),
    .q     (want_copy_synced)
  );

  // Core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      copy_fresh <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (copy_load) begin
        copy_fresh <= 1'b1;
      end
    end
  end

  // The copy and the status sample take their select bits and registers
  // from the ring domain, which holds them while target_request is high.
  assign copy_load = target_request && transfer_copy;
  assign hold_load = target_request && transfer_read;

  iex_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_gclk)
  );

  always_ff @(posedge copy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_line <= 12'd0;
      background <= 12'd0;
    end else begin
      start_line <= start_line_register;
      background <= background_register;
    end
  end

  always_comb begin
    case (read_select)
      2'd1: status_value = {4'd0, line_count};
      2'd2: status_value = frame_errors;
      2'd3: status_value = reserved_count;
      default: status_value = {14'd0, resyncing, copy_fresh};
    endcase
  end

  iex_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_gclk)
  );

  // No reset here, because the ring side can take this value up to two
  // ring_clk cycles after a core reset has dropped the acknowledge.
  always_ff @(posedge hold_gclk) begin
    core_hold <= status_value;
  end

endmodule
