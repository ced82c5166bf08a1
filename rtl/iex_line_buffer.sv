// Line buffer of one channel: five single-port banks, one line each. Line m is
// written into the bank after line m-1's, and may start only once the sweep
// two lines back (the last one that reads that bank) has made its last read.
// A sweep reads the same word of its four row banks in one cycle. Read data
// goes straight from DOUT into a capture register per bank. The banks' rows
// are then put in order into a row register beside the lanes, and the
// previous word of each row is kept in a history register, so the window
// holds words w-1 and w of rows 0 to 3 four cycles after the read was
// requested.
module iex_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [47:0]  write_pixels,
  input  logic         write_first,
  output logic         write_ready,

  output logic         sweep_ready,
  input  logic         sweep_done,
  input  logic         read_valid,
  input  logic [7:0]   read_address,

  output logic [383:0] window
);

  localparam int BANKS = 5;
  localparam int ROWS = 4;

  // write stage
  logic             write_taken;
  logic [7:0]       write_next;
  logic [7:0]       write_address;
  logic [BANKS-1:0] write_enable;
  logic [BANKS-1:0] line_bank;
  logic [47:0]      write_data;
  logic             line_complete;
  logic [2:0]       lines_ahead;
  logic             data_clock;

  // Lines complete and not yet released by a sweep. A new line may start at
  // four, and the next sweep may start at four or five.
  assign write_ready = (!write_first && write_next != 8'd0) || (lines_ahead <= 3'd4);
  assign write_taken = write_valid & write_ready;
  assign write_next = write_address + 8'd1;
  assign line_complete = write_taken & !write_first & (write_next == 8'd255);
  assign sweep_ready = (lines_ahead >= 3'd4);

  iex_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_taken),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= write_pixels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd255;
      write_enable <= '0;
      line_bank <= BANKS'(1);
      lines_ahead <= 3'd0;
    end else begin
      write_enable <= write_taken ? line_bank : '0;
      if (write_taken) begin
        write_address <= write_first ? 8'd0 : write_next;
      end
      if (line_complete) begin
        line_bank <= {line_bank[BANKS-2:0], line_bank[BANKS-1]};
      end
      lines_ahead <= lines_ahead + {2'b0, line_complete} - {2'b0, sweep_done};
    end
  end

  // sweep rows
  logic [BANKS-1:0] sweep_bank;
  logic [BANKS-1:0] sweep_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_bank <= BANKS'(1);
    end else if (sweep_done) begin
      sweep_bank <= {sweep_bank[BANKS-2:0], sweep_bank[BANKS-1]};
    end
  end

  // The bank that precedes row 0 holds the line being written.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_sweep_banks
    assign sweep_banks[bank] = ~sweep_bank[(bank + 1) % BANKS];
  end

  // read request
  logic [7:0]       request_address;
  logic [BANKS-1:0] request_enable;
  logic [BANKS-1:0] request_rows;
  logic [BANKS-1:0] capture_load;
  logic [BANKS-1:0] capture_rows;
  logic             capture_new;

  always_ff @(posedge clk) begin
    request_address <= read_address;
    request_rows <= sweep_bank;
    capture_rows <= request_rows;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= '0;
      capture_load <= '0;
    end else begin
      request_enable <= read_valid ? sweep_banks : '0;
      capture_load <= request_enable;
    end
  end

  assign capture_new = |capture_load;

  // banks
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [BANKS-1:0][63:0] bank_data;
  logic [63:0]            bank_write_data;

  assign bank_write_data = {16'd0, write_data};

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_pins
    assign bank_enable[bank] = write_enable[bank] | request_enable[bank];
    assign bank_address[bank] = write_enable[bank] ? write_address : request_address;
  end

  iex_sram_sp256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (write_enable[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_data[0])
  );

  iex_sram_sp256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (write_enable[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_data[1])
  );

  iex_sram_sp256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (write_enable[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_data[2])
  );

  iex_sram_sp256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (write_enable[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_data[3])
  );

  iex_sram_sp256x64 u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (write_enable[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data),
    .read_data  (bank_data[4])
  );

  // read capture, straight from DOUT
  logic [BANKS-1:0][47:0] capture;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_capture
    logic capture_clock;

    iex_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    logic [47:0] word;

    always_ff @(posedge capture_clock) begin
      word <= bank_data[bank][47:0];
    end

    assign capture[bank] = word;
  end

  // Row r of a sweep sits in the bank r places after row 0, so a one-hot
  // row-0 select turns into every row's select by wiring alone.
  function automatic logic [47:0] row_word(input logic [BANKS-1:0] row0, input int row,
                                           input logic [BANKS-1:0][47:0] words);
    logic [47:0] word;
    word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      word = word | ({48{row0[(bank - row + BANKS) % BANKS]}} & words[bank]);
    end
    return word;
  endfunction

  // Row order
  // The capture registers stand under the bank pins, up to 1.4 mm from the
  // lanes, so the row select gets a register of its own at the far end of
  // those wires rather than sharing a cycle with the lanes' window select.
  // Each row keeps its own copy of the bank select, since one copy driving
  // all 192 select gates missed setup at sign-off.
  logic                       row_load;
  logic                       row_clock;
  logic [ROWS-1:0][BANKS-1:0] row_banks;
  logic [ROWS-1:0][47:0]      row_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_load <= 1'b0;
      row_banks <= {ROWS{BANKS'(1)}};
    end else begin
      row_load <= capture_new;
      if (capture_new) begin
        row_banks <= {ROWS{capture_rows}};
      end
    end
  end

  iex_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  // The first tap is pixel 1 at the earliest, so the history keeps only
  // pixels 1 to 3 of word w-1 and pixel 0 of the window reads as zero.
  logic [ROWS-1:0][35:0] history;

  always_ff @(posedge row_clock) begin
    for (int row = 0; row < ROWS; row++) begin
      row_current[row] <= row_word(row_banks[row], row, capture);
      history[row] <= row_current[row][47:12];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : gen_window
    assign window[96*row +: 12] = 12'd0;
    assign window[96*row + 12 +: 36] = history[row];
    assign window[96*row + 48 +: 48] = row_current[row];
  end

  // Checks start at the first reset, as in iex_channel
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  single_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (write_enable & request_enable) == '0);

endmodule
