// Filbert-IEX top-level testbench, checked against the reference model's cases
`timescale 1ns/1ps

module filbert_iex_tb;
  import filbert_iex_tb_pkg::*;

  localparam int CFG_SIZE = 8192;
  localparam int MAP_SIZE = 32768;
  localparam int EXP_SIZE = 65536;
  localparam int SEGMENTS = 16;
  localparam int STATES   = 64;

  // Procedural drivers change their outputs this long after a clock edge,
  // so the design samples them cleanly at the next one
  localparam real DRIVE_NS = 0.5;

  // Run options
  string test_name;
  int unsigned run_seed;
  real period_ns;
  longint watchdog_cycles;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint release_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.45;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #13.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Device under test
  logic [47:0]  pix_tdata  [4];
  logic         pix_tvalid [4];
  logic         pix_tlast  [4];
  logic         pix_tready [4];
  logic [127:0] cmap_tdata = '0;
  logic         cmap_tvalid = 1'b0;
  logic         cmap_tlast = 1'b0;
  logic         cmap_tready;
  logic [191:0] inten_tdata;
  logic         inten_tvalid;
  logic         inten_tlast;
  logic         inten_tready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [11:0]  scan_out;

  filbert_iex dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .pix0_tdata     (pix_tdata[0]),
    .pix0_tvalid    (pix_tvalid[0]),
    .pix0_tlast     (pix_tlast[0]),
    .pix0_tready    (pix_tready[0]),
    .pix1_tdata     (pix_tdata[1]),
    .pix1_tvalid    (pix_tvalid[1]),
    .pix1_tlast     (pix_tlast[1]),
    .pix1_tready    (pix_tready[1]),
    .pix2_tdata     (pix_tdata[2]),
    .pix2_tvalid    (pix_tvalid[2]),
    .pix2_tlast     (pix_tlast[2]),
    .pix2_tready    (pix_tready[2]),
    .pix3_tdata     (pix_tdata[3]),
    .pix3_tvalid    (pix_tvalid[3]),
    .pix3_tlast     (pix_tlast[3]),
    .pix3_tready    (pix_tready[3]),
    .cmap_tdata     (cmap_tdata),
    .cmap_tvalid    (cmap_tvalid),
    .cmap_tlast     (cmap_tlast),
    .cmap_tready    (cmap_tready),
    .inten_tdata    (inten_tdata),
    .inten_tvalid   (inten_tvalid),
    .inten_tlast    (inten_tlast),
    .inten_tready   (inten_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Failure reporting
  int errors = 0;
  int error_limit = 20;

  task automatic fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= error_limit) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // Random numbers, the same sequence in every simulator
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 0 ? 0 : int'(random_word() % limit);
  endfunction

  // Case files
  logic [127:0] cfg_mem [CFG_SIZE];
  logic [159:0] map_mem [MAP_SIZE];
  logic [191:0] exp_mem [EXP_SIZE];

  int segment_count;
  int map_first   [SEGMENTS + 1];
  int beat_base   [SEGMENTS + 1];
  int beat_map    [MAP_SIZE];
  int exp_first   [MAP_SIZE + 1];
  int param       [SEGMENTS][8];
  logic [31:0] state_word [SEGMENTS][STATES][5];
  int state_count [SEGMENTS];
  int close_key   [SEGMENTS][STATES];
  int close_count [SEGMENTS];
  int aim_phase   [SEGMENTS][STATES];
  int aim_count   [SEGMENTS];

  task automatic load_case();
    string path;
    int map_count, exp_count, beats, segment;
    path = {"tests/cases/", test_name};
    $readmemh({path, ".cfg.hex"}, cfg_mem);
    $readmemh({path, ".map.hex"}, map_mem);
    $readmemh({path, ".exp.hex"}, exp_mem);
    if (cfg_mem[0] === 'x || map_mem[0] === 'x || exp_mem[0] === 'x) begin
      fail({"cannot read the case files ", path, ".*.hex"});
      finish_run();
    end

    // Segments and beats of the map
    segment_count = 0;
    beats = 0;
    map_count = 0;
    while (map_mem[map_count][159:152] != 8'hFF) begin
      segment = int'(map_mem[map_count][159:152]);
      while (segment_count <= segment) begin
        map_first[segment_count] = map_count;
        beat_base[segment_count] = beats;
        segment_count++;
      end
      if (map_mem[map_count][151:148] == 4'(MAP_BEAT)) begin
        beat_map[beats] = map_count;
        beats++;
      end
      map_count++;
    end
    map_first[segment_count] = map_count;
    beat_base[segment_count] = beats;

    // Candidate records of each beat
    exp_count = 0;
    for (int beat = 0; beat <= beats; beat++) exp_first[beat] = -1;
    while (exp_mem[exp_count][191:184] != 8'hFF) begin
      beats = beat_base[exp_mem[exp_count][191:184]] + int'(exp_mem[exp_count][175:160]);
      if (exp_first[beats] < 0) exp_first[beats] = exp_count;
      exp_count++;
    end
    exp_first[beat_base[segment_count]] = exp_count;
    for (int beat = beat_base[segment_count] - 1; beat >= 0; beat--) begin
      if (exp_first[beat] < 0) fail($sformatf("no expected record for map beat %0d", beat));
    end

    // Parameters, filter states and window closes
    for (int s = 0; s < SEGMENTS; s++) begin
      state_count[s] = 0;
      close_count[s] = 0;
      aim_count[s] = 0;
    end
    for (int i = 0; cfg_mem[i][127:120] != 8'hFF; i++) begin
      segment = int'(cfg_mem[i][127:120]);
      case (int'(cfg_mem[i][111:104]))
        KIND_PARAM: param[segment][cfg_mem[i][95:88]] = int'(cfg_mem[i][31:0]);
        KIND_STATE: begin
          state_word[segment][cfg_mem[i][87:64]][cfg_mem[i][95:88]] = cfg_mem[i][31:0];
          if (int'(cfg_mem[i][87:64]) >= state_count[segment]) state_count[segment] = int'(cfg_mem[i][87:64]) + 1;
        end
        KIND_CLOSE: begin
          close_key[segment][cfg_mem[i][87:64]] = int'(cfg_mem[i][31:0]);
          close_count[segment]++;
        end
        KIND_AIM: begin
          aim_phase[segment][cfg_mem[i][87:64]] = int'(cfg_mem[i][31:0]);
          aim_count[segment]++;
        end
        default: ;
      endcase
    end
    $display("case %s: %0d segments, %0d map beats, %0d expected entries",
             test_name, segment_count, beat_base[segment_count], exp_count);
  endtask

  // Configuration ring
  logic [7:0] ring_rx [7];
  int ring_rx_count = 0;
  logic [55:0] ring_frames [$];
  bit ring_busy = 0;

  bit ring_trace = 0;

  // A netlist from a random start state holds whatever its reset registers
  // start with until their first clock edge, since a simulator sees an
  // asynchronous reset only on its edge. The check on ring_out_valid in
  // reset therefore starts at the third ring_clk edge.
  int ring_edges = 0;

  always @(posedge ring_clk) begin
    if (ring_edges < 3) ring_edges++;
    if (ring_trace && (ring_in_valid || ring_out_valid)) begin
      $display("[%0t] ring in %b %02x out %b %02x", $time, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
    if (!ring_rst_n && ring_out_valid && ring_edges >= 3) fail("ring_out_valid high during the ring reset");
    if (ring_out_valid) begin
      if (ring_rx_count < 7) ring_rx[ring_rx_count] = ring_out_data;
      ring_rx_count++;
    end else begin
      if (ring_rx_count == 7) begin
        ring_frames.push_back({ring_rx[6], ring_rx[5], ring_rx[4], ring_rx[3], ring_rx[2], ring_rx[1], ring_rx[0]});
      end
      ring_rx_count = 0;
    end
  end

  // Sends one frame and waits for it to come round. returned is 0 when the
  // ring dropped it, as it must during a ring reset.
  task automatic ring_frame(input int node, input int op, input int addr, input logic [31:0] data,
                            output logic [7:0] status, output logic [31:0] read_data,
                            output bit returned);
    logic [7:0] bytes [7];
    logic [55:0] frame;
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
    bytes[0] = 8'(node << 5 | op << 3);
    bytes[1] = 8'(addr);
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    bytes[6] = 8'h00;
    ring_frames.delete();
    @(posedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      #(DRIVE_NS);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(posedge ring_clk);
    end
    #(DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    returned = 0;
    for (int wait_cycles = 0; wait_cycles < 16 && !returned; wait_cycles++) begin
      @(posedge ring_clk);
      if (ring_frames.size() != 0) returned = 1;
    end
    status = 8'h00;
    read_data = data;
    if (returned) begin
      frame = ring_frames.pop_front();
      if (frame[7:0] != bytes[0] || frame[15:8] != bytes[1]) begin
        fail($sformatf("ring frame came back with header %02x address %02x, sent %02x %02x",
                       frame[7:0], frame[15:8], bytes[0], bytes[1]));
      end
      if (frame[55:50] != 0) fail($sformatf("ring status %02x has reserved bits set", frame[55:48]));
      status = frame[55:48];
      read_data = frame[47:16];
      if (op != OP_COLLECT || !status[1]) begin
        if (read_data != data) fail($sformatf("ring node %0d changed the data of a frame it did not answer", node));
      end
    end
    ring_busy = 0;
  endtask

  task automatic ring_write(int node, int addr, logic [31:0] data);
    logic [7:0] status;
    logic [31:0] read_data;
    bit returned;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_frame(node, OP_WRITE, addr, data, status, read_data, returned);
      if (returned && status[0]) return;
      repeat (2) @(posedge ring_clk);
    end
    fail($sformatf("ring write of node %0d address %02x never taken", node, addr));
  endtask

  task automatic ring_read(int node, int addr, output logic [31:0] value);
    logic [7:0] status;
    logic [31:0] read_data;
    bit returned;
    value = 'x;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_frame(node, OP_READ, addr, 32'h0, status, read_data, returned);
      if (returned && status[0]) break;
      if (attempt == 399) begin
        fail($sformatf("ring read request of node %0d address %02x never taken", node, addr));
        return;
      end
    end
    ring_collect(node, addr, value);
  endtask

  task automatic ring_collect(int node, int addr, output logic [31:0] value);
    logic [7:0] status;
    logic [31:0] read_data;
    bit returned;
    value = 'x;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_frame(node, OP_COLLECT, addr, 32'hA5A5_5A5A, status, read_data, returned);
      if (returned && !status[0]) fail("read collect not taken");
      if (returned && status[1]) begin
        value = read_data;
        return;
      end
    end
    fail($sformatf("ring read of node %0d address %02x never completed", node, addr));
  endtask

  // Sends frames with gap idle cycles between them, without waiting for each
  // to come round, and returns their status bytes in order
  task automatic ring_burst(input logic [55:0] frames [], input int gap, output logic [7:0] status []);
    logic [55:0] frame;
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
    ring_frames.delete();
    @(posedge ring_clk);
    foreach (frames[f]) begin
      for (int i = 0; i < 7; i++) begin
        #(DRIVE_NS);
        ring_in_valid = 1'b1;
        ring_in_data = frames[f][8 * i +: 8];
        @(posedge ring_clk);
      end
      for (int i = 0; i < gap; i++) begin
        #(DRIVE_NS);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        @(posedge ring_clk);
      end
    end
    #(DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int wait_cycles = 0; wait_cycles < 16 && ring_frames.size() < frames.size(); wait_cycles++) begin
      @(posedge ring_clk);
    end
    status = new[frames.size()];
    foreach (frames[f]) begin
      status[f] = 8'h00;
      if (ring_frames.size() == 0) begin
        fail($sformatf("frame %0d of a burst did not come back", f));
      end else begin
        frame = ring_frames.pop_front();
        if (frame[15:0] != frames[f][15:0]) fail($sformatf("frame %0d of a burst came back as %h", f, frame));
        status[f] = frame[55:48];
      end
    end
    ring_busy = 0;
  endtask

  function automatic logic [55:0] ring_word(int node, int op, int addr, logic [31:0] data);
    return {8'h00, data, 8'(addr), 8'(node << 5 | op << 3)};
  endfunction

  // Pixel sources
  int pixel_seed;
  int pixel_shift;
  int start_line;
  int line_limit;
  bit sources_on = 0;
  int channel_skew = 0;
  int bead [int];
  longint watch_time [int];

  int source_line       [4];
  int source_beat       [4];
  int source_lines_done [4];
  bit source_restart    [4];
  bit source_discard    [4];
  longint source_hold   [4];
  int gap_percent       [4];
  int blank_max         [4];
  int first_pause = 0;
  longint stall_from    [4];
  longint stall_to      [4];

  // All sources wait at beat 0 of pause_line until cycle pause_until
  int pause_line = -1;
  longint pause_until = 0;

  longint last_pixel_time  [4096];
  int     last_pixel_count [4096];

  // A line cut short by tlast on beat cut_beat is a framing error, and the
  // source then sends the same line again from beat 0
  int cut_line [4] = '{-1, -1, -1, -1};
  int cut_beat [4];

  function automatic logic [11:0] pixel(int channel, int line, int x);
    int key;
    key = channel << 22 | line << 10 | x;
    if (bead.exists(key)) return 12'(bead[key]);
    return 12'(pixel_hash(channel, line, x, pixel_seed) >> (20 + pixel_shift));
  endfunction

  function automatic logic [47:0] pixel_word(int channel, int line, int beat);
    logic [47:0] word;
    for (int k = 0; k < 4; k++) word[12 * k +: 12] = pixel(channel, line, 4 * beat + k);
    return word;
  endfunction

  initial begin
    for (int c = 0; c < 4; c++) begin
      pix_tdata[c] = '0;
      pix_tvalid[c] = 1'b0;
      pix_tlast[c] = 1'b0;
      source_line[c] = 0;
      source_beat[c] = 0;
      source_lines_done[c] = 0;
      source_restart[c] = 0;
      source_discard[c] = 0;
      source_hold[c] = 0;
      gap_percent[c] = 0;
      blank_max[c] = 0;
      stall_from[c] = 0;
      stall_to[c] = 0;
    end
  end

  // A restarted source finishes the line it is in, or sends a single beat
  // with tlast when it is between lines, and then starts at start_line.
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      int key;
      if (pix_tvalid[c] && pix_tready[c]) begin
        if (!rst_n) fail($sformatf("pixel channel %0d took a beat during the core reset", c));
        key = c << 22 | source_line[c] << 10 | source_beat[c];
        if (watch_time.exists(key)) watch_time[key] = cycle;
        if (source_discard[c]) begin
          source_discard[c] = 0;
          source_beat[c] = 0;
        end else if (source_line[c] == cut_line[c] && source_beat[c] == cut_beat[c]) begin
          cut_line[c] = -1;
          source_beat[c] = 0;
        end else if (source_beat[c] == 255) begin
          if (!source_restart[c]) begin
            if (last_pixel_count[source_line[c]] == 0 || cycle > last_pixel_time[source_line[c]]) begin
              last_pixel_time[source_line[c]] = cycle;
            end
            last_pixel_count[source_line[c]]++;
            source_lines_done[c]++;
          end
          source_line[c] = (source_line[c] + 1) % 4096;
          source_beat[c] = 0;
          source_hold[c] = cycle + random_below(blank_max[c] + 1);
        end else begin
          if (source_beat[c] == 0 && first_pause != 0 && random_below(3) == 0) begin
            source_hold[c] = cycle + first_pause;
          end
          source_beat[c]++;
        end
        if (source_beat[c] == 0 && source_restart[c]) begin
          source_restart[c] = 0;
          source_line[c] = start_line;
          source_lines_done[c] = 0;
        end
        pix_tvalid[c] <= 1'b0;
      end

      if (sources_on && !(pix_tvalid[c] && !pix_tready[c])) begin
        if (source_restart[c] && source_beat[c] == 0 && !source_discard[c]) begin
          source_discard[c] = 1;
        end
        if (source_discard[c]) begin
          pix_tdata[c] <= 48'hDEAD_0000_BEEF;
          pix_tlast[c] <= 1'b1;
          pix_tvalid[c] <= 1'b1;
        end else if ((source_restart[c] || source_lines_done[c] < line_limit)
                     && cycle >= source_hold[c]
                     && !(source_line[c] == pause_line && source_beat[c] == 0 && cycle < pause_until)
                     && !(cycle >= stall_from[c] && cycle < stall_to[c])
                     && random_below(100) >= gap_percent[c]) begin
          pix_tdata[c] <= pixel_word(c, source_line[c], source_beat[c]);
          pix_tlast[c] <= source_beat[c] == 255 || (source_line[c] == cut_line[c] && source_beat[c] == cut_beat[c]);
          pix_tvalid[c] <= 1'b1;
        end
      end
    end
  end

  // After a core reset the line buffer is empty and no sweep can hold a
  // write back, so a pixel port that has become ready takes the first 64
  // beats of its source without lowering tready. A port that opened before
  // its channel was ready would fill the top's input registers and close.
  int  first_beats [4] = '{-1, -1, -1, -1};
  bit  port_opened [4];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        first_beats[c] = 0;
        port_opened[c] = 0;
      end else if (first_beats[c] >= 0) begin
        if (pix_tready[c]) begin
          port_opened[c] = 1;
          if (pix_tvalid[c]) first_beats[c]++;
          if (first_beats[c] >= 64) first_beats[c] = -1;
        end else if (port_opened[c]) begin
          fail($sformatf("pix%0d_tready fell after %0d beats in the first line after a core reset", c, first_beats[c]));
          first_beats[c] = -1;
        end
      end
    end
  end

  function automatic int lines_received();
    int lowest;
    lowest = source_lines_done[0];
    for (int c = 1; c < 4; c++) if (source_lines_done[c] < lowest) lowest = source_lines_done[c];
    return lowest;
  endfunction

  int current_segment = 0;
  int out_beats = 0;

  // Cluster map source
  int map_generation = 0;
  int map_gap_percent = 0;
  int map_sent = 0;

  task automatic map_run(int segment);
    int generation, entry, lead, gate, group;
    logic [159:0] word;
    generation = map_generation;
    lead = param[segment][PARAM_LEAD];
    entry = map_first[segment];
    while (entry < map_first[segment + 1] && generation == map_generation) begin
      word = map_mem[entry];

      if (word[151:148] == 4'(MAP_ACTION)) begin
        group = int'(word[7:0]);
        if (word[8]) begin
          #(DRIVE_NS);
          cmap_tvalid = 1'b0;
          while (out_beats < map_sent && generation == map_generation) @(posedge clk);
          write_group(segment, group);
        end else begin
          fork
            write_group(segment, group);
          join_none
        end
        repeat (int'(word[31:16])) @(posedge clk);
        entry++;
        continue;
      end

      // Held back until the pixels are close to the sweep that serves the line
      gate = int'(word[143:128]);
      if (gate != 'hFFFF) begin
        while (line_diff(start_line + lines_received(), gate - lead) < 0 && generation == map_generation) begin
          #(DRIVE_NS);
          cmap_tvalid = 1'b0;
          @(posedge clk);
        end
      end
      while (random_below(100) < map_gap_percent && generation == map_generation) begin
        #(DRIVE_NS);
        cmap_tvalid = 1'b0;
        @(posedge clk);
      end
      if (generation != map_generation) break;

      #(DRIVE_NS);
      cmap_tdata = word[127:0];
      cmap_tlast = word[144];
      cmap_tvalid = 1'b1;
      @(posedge clk);
      while (!(cmap_tready && rst_n) && generation == map_generation) @(posedge clk);
      if (generation != map_generation) break;
      map_sent++;
      entry++;
      #(DRIVE_NS);
      cmap_tvalid = 1'b0;
    end
    if (generation == map_generation) cmap_tvalid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (cmap_tvalid && cmap_tready && !rst_n) fail("cluster map beat taken during the core reset");
  end

  // Output checker
  int state_index = 0;
  bit checking = 0;
  int ready_percent = 100;
  longint output_hold_until = 0;
  longint state_first_time [STATES];
  int state_first_beat [STATES];
  int map_line_number = 0;
  longint line_first_time [4096];
  int line_first_beat [4096];
  longint latency_max = 0;
  bit measure_latency = 0;
  logic [191:0] held_data;
  logic held_last;
  bit held = 0;

  function automatic bit record_match(int candidate, int global_beat);
    logic [191:0] want;
    logic [127:0] map_data;
    want = exp_mem[candidate];
    map_data = map_mem[beat_map[global_beat]][127:0];
    for (int s = 0; s < 2; s++) begin
      if (inten_tdata[96 * s +: 32] != map_data[64 * s +: 32]) return 0;
      if (inten_tdata[96 * s + 32 +: 64] != want[64 * s +: 64]) return 0;
    end
    return inten_tlast == want[156];
  endfunction

  // The workload's clusters paired again behind two off-strip clusters
  bit relaid = 0;

  // Map lines of two empty slots, checked without the model
  bit empty_lines = 0;
  int empty_first = 0;

  function automatic logic [31:0] empty_id(int line, int slot);
    return 32'hE000_0000 | 32'(line) << 1 | 32'(slot);
  endfunction

  task automatic check_beat();
    int global_beat, found;
    logic [191:0] want;
    if (relaid) begin
      check_relaid();
      return;
    end
    if (empty_lines) begin
      for (int s = 0; s < 2; s++) begin
        if (inten_tdata[96 * s +: 96] != {64'hFFFE_FFFE_FFFE_FFFE, empty_id(empty_first + out_beats, s)} || !inten_tlast) begin
          fail($sformatf("empty map line %0d: record %0d is %h tlast %b", empty_first + out_beats, s,
                         inten_tdata[96 * s +: 96], inten_tlast));
        end
      end
      out_beats++;
      return;
    end
    if (!checking || out_beats >= param[current_segment][PARAM_BEATS]) begin
      fail($sformatf("unexpected output beat %h", inten_tdata));
      return;
    end
    global_beat = beat_base[current_segment] + out_beats;
    found = -1;
    for (int j = exp_first[global_beat]; j < exp_first[global_beat + 1]; j++) begin
      if (int'(exp_mem[j][183:176]) >= state_index && record_match(j, global_beat)) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("segment %0d beat %0d: records %h tlast %b, filter state %0d or later",
                     current_segment, out_beats, inten_tdata, inten_tlast, state_index));
      for (int j = exp_first[global_beat]; j < exp_first[global_beat + 1]; j++) begin
        $display("    state %0d: intensities %h tlast %b ids %h %h", exp_mem[j][183:176], exp_mem[j][127:0],
                 exp_mem[j][156], map_mem[beat_map[global_beat]][95:64], map_mem[beat_map[global_beat]][31:0]);
      end
      for (int s = 0; s < 2; s++) begin
        for (int other = global_beat - 6; other <= global_beat + 6; other++) begin
          if (other < beat_base[current_segment] || other >= beat_base[current_segment + 1]) continue;
          for (int j = exp_first[other]; j < exp_first[other + 1]; j++) begin
            for (int t = 0; t < 2; t++) begin
              if (inten_tdata[96 * s + 32 +: 64] == exp_mem[j][64 * t +: 64]) begin
                $display("    record %0d has the intensities of beat %0d record %0d", s,
                         other - beat_base[current_segment], t);
              end
            end
          end
        end
      end
      want = exp_mem[exp_first[global_beat]];
    end else begin
      want = exp_mem[found];
      while (state_index < int'(want[183:176])) begin
        state_index++;
        state_first_time[state_index] = cycle;
        state_first_beat[state_index] = out_beats;
      end
    end

    // Line timing
    if (out_beats == 0 || exp_mem[exp_first[global_beat - 1]][156]) begin
      line_first_time[map_line_number] = cycle;
      line_first_beat[map_line_number] = out_beats;
      map_line_number++;
    end
    if (want[156] && measure_latency) begin
      int sweep;
      sweep = int'(want[155:144]);
      if (last_pixel_count[sweep] < 4) begin
        fail($sformatf("records of sweep %0d came out before all four channels sent its line", sweep));
      end else if (cycle - last_pixel_time[sweep] > latency_max) begin
        latency_max = cycle - last_pixel_time[sweep];
      end
    end
    out_beats++;
  endtask

  // From a random start state the simulator applies the first core reset at
  // the first clk edge that finds rst_n low, not at the pin's edge. The port
  // levels in a core reset are therefore checked from the next edge on.
  bit core_reset_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_seen) begin
        if (inten_tvalid) fail("inten_tvalid high during the core reset");
        for (int c = 0; c < 4; c++) if (pix_tready[c]) fail($sformatf("pix%0d_tready high during the core reset", c));
        if (cmap_tready) fail("cmap_tready high during the core reset");
      end
      core_reset_seen = 1;
      held = 0;
    end else begin
      if (held && !(inten_tvalid && inten_tdata == held_data && inten_tlast == held_last)) begin
        fail("intensity beat changed while it waited for tready");
      end
      held = inten_tvalid && !inten_tready;
      held_data = inten_tdata;
      held_last = inten_tlast;
      if (inten_tvalid && inten_tready) check_beat();
    end
    inten_tready <= random_below(100) < ready_percent && cycle >= output_hold_until;
  end

  // Segments
  task automatic write_group(int segment, int group);
    for (int i = 0; cfg_mem[i][127:120] != 8'hFF; i++) begin
      if (int'(cfg_mem[i][127:120]) == segment && int'(cfg_mem[i][119:112]) == group
          && int'(cfg_mem[i][111:104]) == KIND_WRITE) begin
        ring_write(int'(cfg_mem[i][103:96]), int'(cfg_mem[i][95:88]), cfg_mem[i][31:0]);
      end
    end
  endtask

  function automatic bit group_empty(int segment, int group);
    for (int i = 0; cfg_mem[i][127:120] != 8'hFF; i++) begin
      if (int'(cfg_mem[i][127:120]) == segment && int'(cfg_mem[i][119:112]) == group
          && int'(cfg_mem[i][111:104]) == KIND_WRITE) return 0;
    end
    return 1;
  endfunction

  task automatic check_registers(int segment);
    logic [31:0] value, mask, want;
    for (int i = 0; cfg_mem[i][127:120] != 8'hFF; i++) begin
      if (int'(cfg_mem[i][127:120]) == segment && int'(cfg_mem[i][111:104]) == KIND_CHECK) begin
        ring_read(int'(cfg_mem[i][103:96]), int'(cfg_mem[i][95:88]), value);
        mask = cfg_mem[i][63:32];
        want = cfg_mem[i][31:0];
        if (cfg_mem[i][64] && (value & mask) == 0) begin
          fail($sformatf("segment %0d: node %0d register %02x is zero under mask %h", segment,
                         cfg_mem[i][103:96], cfg_mem[i][95:88], mask));
        end else if (!cfg_mem[i][64] && (value & mask) != want) begin
          fail($sformatf("segment %0d: node %0d register %02x is %h, expected %h (mask %h)", segment,
                         cfg_mem[i][103:96], cfg_mem[i][95:88], value, want, mask));
        end
      end
    end
  endtask

  // Traffic of a segment. Called while the core is in reset, so the sources
  // and the map hold tvalid high into the first cycle that the block is ready.
  task automatic launch_segment(int segment, bit traffic);
    map_generation++;
    current_segment = segment;
    out_beats = 0;
    state_index = 0;
    map_sent = 0;
    map_line_number = 0;
    checking = 1;
    pixel_seed = param[segment][PARAM_SEED];
    pixel_shift = param[segment][PARAM_SHIFT];
    start_line = param[segment][PARAM_START];
    line_limit = param[segment][PARAM_LINES];
    output_hold_until = cycle + param[segment][PARAM_HOLD];
    channel_skew = param[segment][PARAM_SKEW];
    pause_line = -1;
    sources_on = traffic;
    for (int line = 0; line < 4096; line++) last_pixel_count[line] = 0;
    bead.delete();
    watch_time.delete();
    for (int i = 0; cfg_mem[i][127:120] != 8'hFF; i++) begin
      if (int'(cfg_mem[i][127:120]) == segment && int'(cfg_mem[i][111:104]) == KIND_BEAD) begin
        bead[int'(cfg_mem[i][103:96]) << 22 | int'(cfg_mem[i][85:64])] = int'(cfg_mem[i][31:0]);
      end
    end
    for (int k = 1; k <= close_count[segment]; k++) begin
      for (int c = 0; c < 4; c++) watch_time[c << 22 | (close_key[segment][k] & 'hFFF) << 10 | close_key[segment][k] >> 14] = -1;
    end
    if (traffic) start_traffic(segment);
  endtask

  task automatic start_traffic(int segment);
    for (int c = 0; c < 4; c++) begin
      source_restart[c] = 1;
      if (channel_skew != 0) source_hold[c] = cycle + channel_skew * c;
    end
    sources_on = 1;
    fork
      if (relaid) relaid_map_run(segment);
      else map_run(segment);
    join_none
  endtask

  task automatic stop_map();
    map_generation++;
    cmap_tvalid = 1'b0;
  endtask

  task automatic pulse_core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_read(NODE_TOP, TOP_STATUS, status);
      if (status[0]) return;
    end
    fail("STATUS.ready never set");
  endtask

  task automatic wait_segment(int segment, int quiet_limit);
    int last, quiet;
    last = -1;
    quiet = 0;
    while (out_beats < param[segment][PARAM_BEATS]) begin
      @(posedge clk);
      quiet = out_beats == last ? quiet + 1 : 0;
      last = out_beats;
      if (quiet > quiet_limit) begin
        fail($sformatf("segment %0d stopped after %0d of %0d output beats (map beats sent %0d, lines %0d %0d %0d %0d)",
                       segment, out_beats, param[segment][PARAM_BEATS], map_sent, source_lines_done[0],
                       source_lines_done[1], source_lines_done[2], source_lines_done[3]));
        finish_run();
      end
    end

    // Every line of the sources must be taken, those after the last sweep too
    last = lines_received();
    quiet = 0;
    while (lines_received() < line_limit) begin
      @(posedge clk);
      quiet = lines_received() == last ? quiet + 1 : 0;
      last = lines_received();
      if (quiet > quiet_limit) begin
        fail($sformatf("segment %0d: the pixel input stopped after %0d of %0d lines (lines %0d %0d %0d %0d)",
                       segment, lines_received(), line_limit, source_lines_done[0], source_lines_done[1],
                       source_lines_done[2], source_lines_done[3]));
        break;
      end
    end
  endtask

  // The synchronized resets start low in a two-state simulation, and the
  // clock-gated registers reset only on their falling edge. The pins are
  // therefore pulsed once and released until both synchronizers have let go,
  // and the caller then asserts them again. The release counts edges of both
  // clocks, since with a 60 ns core clock four ring_clk cycles held only two
  // or three core clock edges, and the partitions' counters kept their start.
  task automatic release_then_assert();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #160;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge clk);
    #(DRIVE_NS);
  endtask

  // First segment after power-up: both resets at their minimum length, the
  // registers written while the core is still held, then the core released
  task automatic power_up(int segment);
    release_then_assert();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #160;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    write_group(segment, GROUP_RESET);
    enter_segment(segment);
  endtask

  // The segment's registers are in the ring domain; a core reset takes them
  task automatic enter_segment(int segment);
    bit later;
    later = !group_empty(segment, GROUP_START);
    stop_map();
    rst_n = 1'b0;
    launch_segment(segment, !later);
    #160;
    rst_n = 1'b1;
    release_cycle = cycle;
    if (later) begin
      wait_ready();
      write_group(segment, GROUP_START);
      start_traffic(segment);
    end
  endtask

  task automatic run_segments(int quiet_limit);
    for (int s = 0; s < segment_count; s++) begin
      if (s == 0) begin
        power_up(0);
      end else begin
        write_group(s, GROUP_RESET);
        enter_segment(s);
      end
      wait_segment(s, quiet_limit);
      check_registers(s);
    end
  endtask

  // Tests
  `include "tb/filbert_iex_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    ring_trace = $test$plusargs("ring_trace");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    random_state = 32'h9E37_79B9 ^ run_seed;
    if (random_state == 0) random_state = 1;
    watchdog_cycles = 400000;
    $display("test %s seed %0d clk period %0.3f ns", test_name, run_seed, period_ns);
    load_case();
    run_test();
    finish_run();
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
