// Top ring node (node 0) and the ring's exit register. The registers live on
// ring_clk. The core keeps its own copy of what it uses all the time (Q, R,
// KALMAN_EN, FID_COUNT, MIN_M0), taken under a handshake after every core
// reset and at every apply, and the filter loads X0, P0 and REF0 straight
// from the registers. Table writes and CTRL actions wait in a staging
// register and cross under the same handshake, and read-only status is
// sampled in the core when a read request arrives.
module iex_ring_node #(
  parameter int LANES = 2,
  parameter int CHANNELS = 4
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic [7:0]   ring_return_data,
  input  logic         ring_return_valid,
  output logic [7:0]   ring_exit_data,
  output logic         ring_exit_valid,

  output logic         copy_fresh,
  output logic         kalman_load,
  output logic [127:0] kalman_x0,
  output logic [127:0] kalman_p0,
  output logic [127:0] kalman_q,
  output logic [31:0]  kalman_r,
  output logic [11:0]  kalman_ref0,
  output logic         kalman_enable,
  output logic [8:0]   fid_count,
  output logic [17:0]  min_m0,
  output logic         table_write_valid,
  input  logic         table_write_ready,
  output logic [7:0]   table_write_address,
  output logic [31:0]  table_write_data,
  output logic         table_valid_set,
  output logic         table_valid_clear,

  input  logic         block_ready,
  input  logic         table_valid,
  input  logic         kalman_busy,
  input  logic [127:0] state,
  input  logic [11:0]  state_ref,
  input  logic [15:0]  count_applied,
  input  logic [15:0]  count_rejected,
  input  logic [31:0]  loop_last,
  input  logic [31:0]  loop_max,
  input  logic [15:0]  fid_skipped
);

  localparam logic [1:0] OPERATION_WRITE = 2'd0;
  localparam logic [1:0] OPERATION_REQUEST = 2'd1;

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_KALMAN_EN = 8'h03;
  localparam logic [7:0] ADDRESS_FIRST_WORD = 8'h04;
  localparam logic [7:0] ADDRESS_LAST_WORD = 8'h10;
  localparam logic [7:0] ADDRESS_REF0 = 8'h11;
  localparam logic [7:0] ADDRESS_FID_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_MIN_M0 = 8'h13;
  localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h14;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h15;
  localparam logic [7:0] ADDRESS_STATE_DX = 8'h20;
  localparam logic [7:0] ADDRESS_FID_SKIPPED = 8'h28;

  // X0, P0, Q and R are 13 consecutive words from address 0x04
  localparam int WORDS = 13;
  localparam int WORD_P0 = 4;
  localparam int WORD_R = 12;

  // Ring side
  logic [1:0]  frame_operation;
  logic [7:0]  frame_address;
  logic [31:0] frame_data;
  logic        frame_decide;
  logic        frame_delivered;
  logic        frame_taken;

  logic [31:0] word_register [WORDS];
  logic        kalman_enable_register;
  logic [11:0] ref0_register;
  logic [8:0]  fid_count_register;
  logic [17:0] min_m0_register;
  logic [7:0]  table_address;

  logic        pending_command;
  logic        command_apply;
  logic        command_load;
  logic        command_set;
  logic        command_clear;
  logic        command_table;
  logic [7:0]  stage_address;
  logic [31:0] stage_data;
  logic        pending_read;
  logic [3:0]  read_select;
  logic        read_done;
  logic [31:0] read_result;
  logic        transfer_copy;
  logic        transfer_command;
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
  logic        read_lost;

  logic        is_word;
  logic [3:0]  word_index;
  logic        is_copied;
  logic        is_core_read;
  logic [3:0]  core_select;
  logic [31:0] ring_value;
  logic        write_frame;
  logic        write_copied;
  logic        write_table_address;
  logic        write_crossing;
  logic        take_request;
  logic        request_in_core;
  logic        stage_gclk;
  logic        result_load;
  logic [31:0] result_next;
  logic        result_gclk;

  // Core side
  logic        core_up;
  logic        target_request;
  logic        target_answer;
  logic        execute;
  logic        copy_load;
  logic        hold_load;
  logic [31:0] core_hold;
  logic [31:0] status_value;
  logic        copy_gclk;
  logic        hold_gclk;

  iex_ring_frame u_frame (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .node            (3'd0),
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
    .read_result     (read_result)
  );

  // Ring exit
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_exit_data <= 8'd0;
      ring_exit_valid <= 1'b0;
    end else begin
      ring_exit_data <= ring_return_data;
      ring_exit_valid <= ring_return_valid;
    end
  end

  // Address decode
  assign is_word = (frame_address >= ADDRESS_FIRST_WORD) && (frame_address <= ADDRESS_LAST_WORD);
  assign word_index = 4'(frame_address - ADDRESS_FIRST_WORD);
  assign is_copied = is_word || (frame_address == ADDRESS_KALMAN_EN) || (frame_address == ADDRESS_REF0)
                     || (frame_address == ADDRESS_FID_COUNT) || (frame_address == ADDRESS_MIN_M0);

  always_comb begin
    is_core_read = 1'b0;
    core_select = 4'd0;
    if (frame_address == ADDRESS_STATUS) begin
      is_core_read = 1'b1;
    end else if ((frame_address >= ADDRESS_STATE_DX) && (frame_address <= ADDRESS_FID_SKIPPED)) begin
      is_core_read = 1'b1;
      core_select = 4'(frame_address - ADDRESS_STATE_DX) + 4'd1;
    end
  end

  always_comb begin
    ring_value = 32'd0;
    if (is_word) begin
      for (int word = 0; word < WORDS; word++) begin
        if (word_index == 4'(word)) begin
          ring_value = word_register[word];
        end
      end
    end else begin
      case (frame_address)
        ADDRESS_INFO: ring_value = {8'd0, 8'(CHANNELS), 16'(LANES)};
        ADDRESS_KALMAN_EN: ring_value = {31'd0, kalman_enable_register};
        ADDRESS_REF0: ring_value = {20'd0, ref0_register};
        ADDRESS_FID_COUNT: ring_value = {23'd0, fid_count_register};
        ADDRESS_MIN_M0: ring_value = {14'd0, min_m0_register};
        ADDRESS_TABLE_ADDR: ring_value = {24'd0, table_address};
        default: ring_value = 32'd0;
      endcase
    end
  end

  // Frame decision
  // A copy samples the registers while source_request is high, so writes to
  // them are not taken then. The host sees taken = 0 and repeats the frame.
  assign start_copy = (pending_command && command_apply) || want_copy_synced;
  assign source_start = source_idle && core_up_synced && (pending_command || pending_read || want_copy_synced);
  assign copy_block = (source_request && transfer_copy) || (source_start && start_copy);
  assign stage_busy = pending_command || (source_request && transfer_command);
  assign read_busy = pending_read || (source_request && transfer_read);
  assign read_lost = !core_up_synced && (pending_read || (source_request && transfer_read));

  assign write_frame = frame_decide && (frame_operation == OPERATION_WRITE);
  assign write_copied = write_frame && is_copied && !copy_block;
  assign write_table_address = write_frame && (frame_address == ADDRESS_TABLE_ADDR);
  assign write_crossing = write_frame && ((frame_address == ADDRESS_CTRL) || (frame_address == ADDRESS_TABLE_DATA))
                          && core_up_synced && !stage_busy;
  assign take_request = frame_decide && (frame_operation == OPERATION_REQUEST) && !read_busy;
  assign request_in_core = take_request && is_core_read && core_up_synced;

  always_comb begin
    if (frame_operation == OPERATION_WRITE) begin
      frame_taken = write_copied || write_table_address || write_crossing;
    end else if (frame_operation == OPERATION_REQUEST) begin
      frame_taken = !read_busy;
    end else begin
      frame_taken = 1'b1;
    end
  end

  // Start state, covariance and noise words
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam logic [31:0] RESET_VALUE = (word == WORD_R) ? 32'h0000_4000
                                        : ((word >= WORD_P0) && (word < WORD_P0 + 4)) ? 32'h0010_0000
                                        : 32'd0;
    logic word_load;
    logic word_gclk;

    assign word_load = write_copied && is_word && (word_index == 4'(word));

    iex_clock_gate u_word_gate (
      .clk         (ring_clk),
      .enable      (word_load || restore_defaults),
      .test_enable (scan_en),
      .gated_clk   (word_gclk)
    );

    logic [31:0] value;

    always_ff @(posedge word_gclk) begin
      if (restore_defaults) begin
        value <= RESET_VALUE;
      end else begin
        value <= frame_data;
      end
    end

    assign word_register[word] = value;
  end

  // Narrow registers
  always_ff @(posedge ring_clk) begin
    if (restore_defaults) begin
      kalman_enable_register <= 1'b0;
      ref0_register <= 12'd0;
      fid_count_register <= 9'd0;
      min_m0_register <= 18'h40;
    end else begin
      if (write_copied && (frame_address == ADDRESS_KALMAN_EN)) begin
        kalman_enable_register <= frame_data[0];
      end
      if (write_copied && (frame_address == ADDRESS_REF0)) begin
        ref0_register <= frame_data[11:0];
      end
      if (write_copied && (frame_address == ADDRESS_FID_COUNT)) begin
        fid_count_register <= frame_data[8:0];
      end
      if (write_copied && (frame_address == ADDRESS_MIN_M0)) begin
        min_m0_register <= frame_data[17:0];
      end
    end
  end

  // Table address
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_address <= 8'd0;
    end else begin
      if (write_table_address) begin
        table_address <= frame_data[7:0];
      end else if (write_crossing && (frame_address == ADDRESS_TABLE_DATA)) begin
        table_address <= table_address + 8'd1;
      end
    end
  end

  // Staged command
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending_command <= 1'b0;
    end else begin
      if (source_start || !core_up_synced) begin
        pending_command <= 1'b0;
      end
      if (write_crossing && (frame_address == ADDRESS_CTRL)) begin
        pending_command <= |frame_data[3:0];
      end
      if (write_crossing && (frame_address == ADDRESS_TABLE_DATA)) begin
        pending_command <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_crossing && (frame_address == ADDRESS_CTRL)) begin
      command_apply <= frame_data[0];
      command_load <= frame_data[1];
      command_set <= frame_data[2];
      command_clear <= frame_data[3];
      command_table <= 1'b0;
    end else if (write_crossing && (frame_address == ADDRESS_TABLE_DATA)) begin
      command_apply <= 1'b0;
      command_load <= 1'b0;
      command_set <= 1'b0;
      command_clear <= 1'b0;
      command_table <= 1'b1;
    end
  end

  // The staged table entry is left out of the ring reset, so that a write
  // that the core is making cannot change under it.
  iex_clock_gate u_stage_gate (
    .clk         (ring_clk),
    .enable      (write_crossing && (frame_address == ADDRESS_TABLE_DATA)),
    .test_enable (scan_en),
    .gated_clk   (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_address <= table_address;
    stage_data <= frame_data;
  end

  // Reads
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending_read <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (source_start || !core_up_synced) begin
        pending_read <= 1'b0;
      end
      if (request_in_core) begin
        pending_read <= 1'b1;
      end
      if (take_request) begin
        read_done <= !request_in_core;
      end else if (frame_decide && frame_delivered) begin
        read_done <= 1'b0;
      end else if ((source_done && transfer_read) || read_lost) begin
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
    result_next = 32'd0;
    if (take_request && !request_in_core) begin
      result_load = 1'b1;
      result_next = ring_value;
    end else if (source_done && transfer_read) begin
      result_load = 1'b1;
      result_next = core_hold;
    end else if (read_lost) begin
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
      read_result <= 32'd0;
    end else begin
      read_result <= result_next;
    end
  end

  // Transfer contents
  always_ff @(posedge ring_clk) begin
    if (source_start) begin
      transfer_copy <= start_copy;
      transfer_command <= pending_command;
      transfer_read <= pending_read;
    end
  end

  // Register defaults after a ring reset
  // Nothing that the core reads from this domain has an asynchronous ring
  // reset, because the core can still act on a dropped request for three clk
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
    .target_answer  (target_answer)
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
  // Everything read here from the ring domain is held while target_request
  // is high. Table writes keep the request open until the scheduler takes
  // them, and everything else answers in the cycle it is done.
  assign execute = target_request && !table_write_valid;
  assign copy_load = execute && transfer_copy;
  assign hold_load = execute && transfer_read;
  assign target_answer = execute ? !(transfer_command && command_table) : (table_write_valid && table_write_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      copy_fresh <= 1'b0;
      kalman_load <= 1'b0;
      table_valid_set <= 1'b0;
      table_valid_clear <= 1'b0;
      table_write_valid <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (copy_load) begin
        copy_fresh <= 1'b1;
      end
      kalman_load <= copy_load && (!copy_fresh || (transfer_command && command_load));
      table_valid_set <= execute && transfer_command && command_set && !command_clear;
      table_valid_clear <= execute && transfer_command && command_clear;
      if (!target_request || table_write_ready) begin
        table_write_valid <= 1'b0;
      end else if (execute && transfer_command && command_table) begin
        table_write_valid <= 1'b1;
      end
    end
  end

  assign table_write_address = stage_address;
  assign table_write_data = stage_data;

  // The start state goes to the filter straight from the ring registers. The
  // ring side blocks writes to them until it has seen the acknowledge, and a
  // ring reset leaves them alone, so they are stable when the filter loads.
  for (genvar index = 0; index < 4; index++) begin : g_start
    assign kalman_x0[32*index +: 32] = word_register[index];
    assign kalman_p0[32*index +: 32] = word_register[WORD_P0 + index];
  end
  assign kalman_ref0 = ref0_register;

  // Core copy
  iex_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_gclk)
  );

  always_ff @(posedge copy_gclk or negedge rst_n) begin
    if (!rst_n) begin
      kalman_q <= 128'd0;
      kalman_r <= 32'd0;
      kalman_enable <= 1'b0;
      fid_count <= 9'd0;
      min_m0 <= 18'd0;
    end else begin
      kalman_q <= {word_register[11], word_register[10], word_register[9], word_register[8]};
      kalman_r <= word_register[WORD_R];
      kalman_enable <= kalman_enable_register;
      fid_count <= fid_count_register;
      min_m0 <= min_m0_register;
    end
  end

  // Status sample
  always_comb begin
    case (read_select)
      4'd1: status_value = state[31:0];
      4'd2: status_value = state[63:32];
      4'd3: status_value = state[95:64];
      4'd4: status_value = state[127:96];
      4'd5: status_value = {20'd0, state_ref};
      4'd6: status_value = {count_rejected, count_applied};
      4'd7: status_value = loop_last;
      4'd8: status_value = loop_max;
      4'd9: status_value = {16'd0, fid_skipped};
      default: status_value = {29'd0, kalman_busy, table_valid, block_ready};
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
