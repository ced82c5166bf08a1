// Ring output check, reset sequence and verdict shared by both levels

  // Ring outputs
  always @(negedge ring_clk) begin
    if (released) begin
      checked_ring_cycles++;
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid !== 1'b0) begin
        ring_bytes_out++;
        expect_known("ring_out_data", ring_out_data);
      end
    end
  end

  // Node 7, operation 3
  localparam logic [7:0] noop_frame [7] = '{8'hF8, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

  // Both resets at their minimum length, then idle
  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 600;

    // Assert at time 0 so that the step from unknown is a falling edge
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;

    repeat (run_cycles) @(posedge clk);

    // One no-operation frame for every node
    // Its bytes give ring_out_data something to be checked on, since the ring
    // is otherwise idle and ring_out_data counts only while valid.
    foreach (noop_frame[index]) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = noop_frame[index];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (16) @(posedge ring_clk);
    @(negedge clk);

    // A run that sampled nothing must not pass
    if (checked_cycles < run_cycles || ring_bytes_out != $size(noop_frame)) begin
      $error("XCHECK FAIL: %0d core cycles and %0d ring bytes out checked", checked_cycles, ring_bytes_out);
    end else if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown samples of control outputs in %0d cycles after reset", failures, checked_cycles);
    end else begin
      $display("XCHECK PASS: %s, %0d core and %0d ring cycles after reset, %0d ring bytes out",
               DESIGN, checked_cycles, checked_ring_cycles, ring_bytes_out);
    end
    $finish;
  end
