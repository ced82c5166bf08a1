// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS  = 40.0;
  localparam int  MAX_CHAINS = 32;
  localparam int  MAX_CYCLES = 8192;

  // Chains of the level
  int unsigned chain_count = 0;
  int unsigned chain_name [MAX_CHAINS];
  int unsigned chain_port [MAX_CHAINS];
  int unsigned chain_length [MAX_CHAINS];
  int unsigned longest = 0;
  int unsigned failed = 0;

  // Shift clock
  // Both clocks shift at the same rate, since every chain stays in one domain.
  logic shift_clk = 1'b0;

  initial forever #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Test mode, shift, resets released
  // +functional_resets keeps test_mode low, so that the reset synchronizers
  // in the chains reset their domains as they shift. Every chain must then
  // fail.
  logic test_mode;
  logic [`SCAN_WIDTH-1:0] scan_in = '0;
  logic [`SCAN_WIDTH-1:0] scan_out;

  initial test_mode = !$test$plusargs("functional_resets");

  `SCAN_TOP dut (
    .clk        (shift_clk),
    .ring_clk   (shift_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .test_mode  (test_mode),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Pattern bits in order of shifting, one sequence a port
  bit sent [`SCAN_WIDTH][MAX_CYCLES];

  initial begin
    string chain_file;
    int file;
    int fields;
    int unsigned name;
    int unsigned port;
    int unsigned length;
    int unsigned seed;
    int unsigned pattern_bits;
    int unsigned cycles;
    int unsigned mismatches [MAX_CHAINS];
    int unsigned unknown [MAX_CHAINS];
    int first_error [MAX_CHAINS];
    logic [31:0] lfsr [`SCAN_WIDTH];


    // Chain table: name, scan port, length
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "SCAN FAIL: no +chains= table");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pattern=%d", pattern_bits)) pattern_bits = 256;
    file = $fopen(chain_file, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: cannot read %s", chain_file);
    while (chain_count < MAX_CHAINS) begin
      fields = $fscanf(file, "%d %d %d\n", name, port, length);
      if (fields != 3) break;
      if (port >= `SCAN_WIDTH) $fatal(1, "SCAN FAIL: chain %0d on scan port %0d of %0d", name, port, `SCAN_WIDTH);
      chain_name[chain_count] = name;
      chain_port[chain_count] = port;
      chain_length[chain_count] = length;
      if (length > longest) longest = length;
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) $fatal(1, "SCAN FAIL: no chains in %s", chain_file);
    cycles = longest + pattern_bits;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL: %0d shift cycles, more than %0d", cycles, MAX_CYCLES);

    for (int bit_index = 0; bit_index < `SCAN_WIDTH; bit_index++) begin
      lfsr[bit_index] = 32'h9E37_79B9 * (seed + 1) ^ (32'h85EB_CA6B * (bit_index + 1));
      if (lfsr[bit_index] == 0) lfsr[bit_index] = 1;
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // Shift
    // Each falling edge first reads the bit that the last rising edge moved
    // to scan_out, then drives the next bit in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        if (cycle >= chain_length[chain] && cycle < chain_length[chain] + pattern_bits) begin
          logic seen;
          seen = scan_out[chain_port[chain]];
          if ($isunknown(seen)) unknown[chain]++;
          if (seen !== sent[chain_port[chain]][cycle - chain_length[chain]]) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      for (int bit_index = 0; bit_index < `SCAN_WIDTH; bit_index++) begin
        lfsr[bit_index] = {lfsr[bit_index][30:0], 1'b0} ^ (lfsr[bit_index][31] ? 32'h0400_0007 : 32'h0);
        sent[bit_index][cycle] = lfsr[bit_index][0];
        scan_in[bit_index] = lfsr[bit_index][0];
      end
    end

    // One line a chain
    for (int chain = 0; chain < chain_count; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d  scan port %0d  length %0d  PASS", chain_name[chain], chain_port[chain],
                 chain_length[chain]);
      end else begin
        failed++;
        $display("chain %0d  scan port %0d  length %0d  FAIL  %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 chain_name[chain], chain_port[chain], chain_length[chain], mismatches[chain], pattern_bits,
                 unknown[chain], first_error[chain]);
      end
    end
    if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, chain_count);
    $display("SCAN PASS: %0d chains, %0d shift cycles", chain_count, cycles);
    $finish;
  end

endmodule
