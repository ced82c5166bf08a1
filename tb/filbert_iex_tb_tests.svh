// Test sequences of filbert_iex_tb, one task per +test= name

task automatic expect_register(int node, int addr, logic [31:0] mask, logic [31:0] want, string what);
  logic [31:0] value;
  ring_read(node, addr, value);
  if ((value & mask) != (want & mask)) begin
    fail($sformatf("%s: node %0d register %02x is %h, expected %h", what, node, addr, value & mask, want & mask));
  end
endtask

// Sustained workload
task automatic test_workload();
  int first, last;
  longint records, cycles, lattice_latency;
  measure_latency = 1;
  power_up(0);
  wait_segment(0, 5000);
  check_registers(0);
  first = 1;
  last = map_line_number - 1;
  records = 2 * (line_first_beat[last] - line_first_beat[first]);
  cycles = line_first_time[last] - line_first_time[first];
  $display("records %0d in %0d cycles between map lines %0d and %0d", records, cycles, first, last);
  $display("FIGURE clusters_per_kcycle %0d", records * 1000 / cycles);

  // Neither the map nor the output stalls here, and no word completes more
  // than two clusters, so every line must meet the end-to-end bound
  if (latency_max > 320) fail($sformatf("line latency of %0d cycles, above 320", latency_max));
  lattice_latency = latency_max;

  relaid_workload();
  updates_workload(1);
  if (lattice_latency > latency_max) latency_max = lattice_latency;
  $display("FIGURE line_latency_cycles %0d", latency_max);
endtask

// Workload lines led by two off-strip clusters
// Each map line starts with a beat of two clusters at x = 0 that need no
// pixels, and the lattice follows with its pairs shifted by one cluster, so
// that the first cluster with pixels completes on word 1 and is the third of
// the line. The off-strip pair must issue beside the sweep's first read, and
// the line still has 256 beats, so once the first two lines have filled the
// pipeline the lines must come out at the pixel rate. The intensities are
// the workload's own, cluster by cluster. The last cluster of every line
// (off the strip) is left out.
logic [192:0] relaid_expect [$];
longint relaid_line_time [$];

function automatic logic [95:0] workload_record(int global_beat, int slot);
  logic [127:0] map_data;
  map_data = map_mem[beat_map[global_beat]][127:0];
  return {exp_mem[exp_first[global_beat]][64 * slot +: 64], map_data[64 * slot +: 32]};
endfunction

task automatic relaid_map_run(int segment);
  int generation, lines, beat;
  logic [127:0] data;
  logic [15:0] y16;
  logic [95:0] record [2];
  generation = map_generation;
  lines = param[segment][PARAM_BEATS] / 256;
  for (int line = 0; line < lines && generation == map_generation; line++) begin
    for (int k = 0; k < 256 && generation == map_generation; k++) begin
      beat = beat_base[segment] + 256 * line + k;
      if (k == 0) begin
        y16 = map_mem[beat_map[beat]][63:48];
        for (int s = 0; s < 2; s++) begin
          data[64 * s +: 64] = {y16, 2'b00, 14'(s), 32'hB000_0000 | 32'(line) << 1 | 32'(s)};
          record[s] = {64'hFFFF_FFFF_FFFF_FFFF, data[64 * s +: 32]};
        end
      end else begin
        data = {map_mem[beat_map[beat]][63:0], map_mem[beat_map[beat - 1]][127:64]};
        record[0] = workload_record(beat - 1, 1);
        record[1] = workload_record(beat, 0);
      end
      relaid_expect.push_back({k == 255, record[1], record[0]});

      #(DRIVE_NS);
      cmap_tdata = data;
      cmap_tlast = k == 255;
      cmap_tvalid = 1'b1;
      @(posedge clk);
      while (!(cmap_tready && rst_n) && generation == map_generation) @(posedge clk);
      map_sent++;
      #(DRIVE_NS);
      cmap_tvalid = 1'b0;
    end
  end
endtask

task automatic check_relaid();
  logic [192:0] want;
  if (relaid_expect.size() == 0) begin
    fail($sformatf("unexpected output beat %h", inten_tdata));
    return;
  end
  want = relaid_expect.pop_front();
  if (inten_tdata != want[191:0] || inten_tlast != want[192]) begin
    fail($sformatf("led workload beat %0d: records %h tlast %b, expected %h tlast %b",
                   out_beats, inten_tdata, inten_tlast, want[191:0], want[192]));
  end
  if (out_beats % 256 == 0) relaid_line_time.push_back(cycle);
  out_beats++;
endtask

task automatic relaid_workload();
  int last;
  longint cycles;
  relaid_expect.delete();
  relaid_line_time.delete();
  measure_latency = 0;
  relaid = 1;
  write_group(0, GROUP_RESET);
  enter_segment(0);
  wait_segment(0, 5000);
  last = relaid_line_time.size() - 1;
  cycles = relaid_line_time[last] - relaid_line_time[2];
  $display("led lines: %0d cycles from map line 2 to map line %0d", cycles, last);
  if (cycles > 256 * (last - 2)) begin
    fail($sformatf("lines led by two off-strip clusters took %0d cycles from map line 2 to %0d, above %0d",
                   cycles, last, 256 * (last - 2)));
  end
  for (int c = 0; c < 4; c++) begin
    expect_register(c + 1, CH_RESERVED_COUNT, 32'hFFFF, 32'(2 * (last + 1)), "two off-strip clusters a line");
  end
  relaid = 0;
endtask

// Filter state seen over the ring while the fiducial stream runs
bit filter_watched = 0;

task automatic watch_filter(int segment);
  logic [31:0] count_first, count_second, dy;
  int low, high, matched;
  while (!checking || out_beats == 0) @(posedge clk);
  while (out_beats < param[segment][PARAM_BEATS] - 200) begin
    repeat (1500) @(posedge clk);
    ring_read(NODE_TOP, TOP_UPDATES, count_first);
    ring_read(NODE_TOP, TOP_STATE_DY, dy);
    ring_read(NODE_TOP, TOP_UPDATES, count_second);
    low = int'(count_first[15:0]);
    high = int'(count_second[15:0]);
    matched = 0;
    for (int k = low; k <= high && k < state_count[segment]; k++) if (state_word[segment][k][1] == dy) matched = 1;
    if (!matched) fail($sformatf("STATE_DY %h matches no filter state from update %0d to %0d", dy, low, high));
  end
  filter_watched = 1;
endtask

// A channel register written without an apply must not reach the core
task automatic background_unapplied();
  while (!checking) @(posedge clk);
  wait_ready();
  ring_write(2, CH_BACKGROUND, 32'hFFF);
endtask

// LOOP_LAST after each applied update while the windows of a segment close.
// It is read once per update, because updates that wait for the same skew
// read the same loop time.
logic [31:0] loop_seen [$];

task automatic watch_loop(int segment);
  logic [31:0] count, value;
  int applied;
  loop_seen.delete();
  applied = 0;
  while (current_segment == segment && out_beats < param[segment][PARAM_BEATS]) begin
    ring_read(NODE_TOP, TOP_UPDATES, count);
    if (int'(count[15:0]) > applied) begin
      applied = int'(count[15:0]);
      repeat (400) @(posedge clk);
      ring_read(NODE_TOP, TOP_LOOP_LAST, value);
      if (value != 0) loop_seen.push_back(value);
    end
    repeat (100) @(posedge clk);
  end
endtask

// Last pixel of window k of a segment in the earliest and the latest
// channel, and -1 for both while a channel has not sent it
function automatic void window_close(int segment, int k, output longint earliest, output longint latest);
  int key;
  key = (close_key[segment][k] & 'hFFF) << 10 | close_key[segment][k] >> 14;
  earliest = watch_time[key];
  latest = watch_time[key];
  for (int c = 1; c < 4; c++) begin
    if (watch_time[c << 22 | key] > latest) latest = watch_time[c << 22 | key];
    if (watch_time[c << 22 | key] < earliest) earliest = watch_time[c << 22 | key];
  end
  if (earliest < 0) latest = -1;
endfunction

// Largest LOOP_MAX of the segments that meet the loop bound's conditions:
// sources in step, one update in flight and the map FIFO not empty
logic [31:0] loop_largest = 0;

task automatic bounded_loop(int segment);
  logic [31:0] loop_max;
  ring_read(NODE_TOP, TOP_LOOP_MAX, loop_max);
  $display("segment %0d: LOOP_MAX %0d", segment, loop_max);
  if (loop_max == 0) fail($sformatf("segment %0d: the fiducial loop monitor never counted", segment));
  if (loop_max > 160) fail($sformatf("segment %0d: LOOP_MAX %0d above the bound of 160 cycles", segment, loop_max));
  if (loop_max > loop_largest) loop_largest = loop_max;
endtask

// Windows aimed at the wrap of the loop monitor's time stamps
// The sources wait at the start of each window's last line, so that its last
// pixel reaches the pins a chosen number of cycles (modulo 4,096) after the
// core reset release. The update must still read its true loop time.
bit aim_done = 0;

task automatic aim_windows(int segment);
  int line, word, phase;
  longint target, earliest, latest;
  logic [31:0] loop_last, loop_max, loop_largest_read;
  aim_done = 0;
  loop_largest_read = 0;
  for (int k = 1; k <= aim_count[segment]; k++) begin
    line = close_key[segment][k] & 'hFFF;
    word = close_key[segment][k] >> 14;
    while (source_restart[0] || source_restart[1] || source_restart[2] || source_restart[3]
           || line_diff(start_line + lines_received(), line - 2) < 0) @(posedge clk);
    target = release_cycle + aim_phase[segment][k];
    while (target < cycle + 600 + word) target += 4096;
    pause_until = target - word - 1;
    pause_line = line;
    do begin
      @(posedge clk);
      window_close(segment, k, earliest, latest);
    end while (earliest < 0);

    phase = int'((earliest - release_cycle) % 4096);
    if (phase != aim_phase[segment][k]) begin
      fail($sformatf("window %0d: last pixel %0d cycles (mod 4,096) after the core reset release, aimed at %0d",
                     k, phase, aim_phase[segment][k]));
    end
    wait_applied(k);
    while (cycle < earliest + 1000) @(posedge clk);
    ring_read(NODE_TOP, TOP_LOOP_LAST, loop_last);
    $display("window %0d: last pixel %0d cycles (mod 4,096) after the core reset release, LOOP_LAST %0d",
             k, phase, loop_last);
    if (loop_last == 0 || loop_last > 160) begin
      fail($sformatf("LOOP_LAST %0d for a window whose last pixel came %0d cycles (mod 4,096) after the core reset release",
                     loop_last, phase));
    end
    if (loop_last > loop_largest_read) loop_largest_read = loop_last;
  end
  ring_read(NODE_TOP, TOP_LOOP_MAX, loop_max);
  if (loop_max != loop_largest_read) begin
    fail($sformatf("LOOP_MAX %0d, while the largest LOOP_LAST read was %0d", loop_max, loop_largest_read));
  end
  pause_line = -1;
  aim_done = 1;
endtask

// Input waits while a stretch is watched, by port: pixels 0 to 3, map 4
bit watch_waits = 0;
int wait_port [$];
longint wait_cycle [$];

always @(posedge clk) begin
  if (watch_waits && rst_n) begin
    for (int c = 0; c < 4; c++) begin
      if (pix_tvalid[c] && !pix_tready[c]) begin
        wait_port.push_back(c);
        wait_cycle.push_back(cycle);
      end
    end
    if (cmap_tvalid && !cmap_tready) begin
      wait_port.push_back(4);
      wait_cycle.push_back(cycle);
    end
  end
end

// Workload with filter updates
// A publish can't be seen at the pins directly. Each one follows the last
// pixel of its window (the earliest channel) by LOOP_LAST cycles, at most
// 160, and a sweep that it holds up stalls the pixel inputs at the next
// line start. Waits are therefore charged to the update whose window ended
// up to four lines before them.
localparam int PUBLISH_SPAN = 1024;

task automatic updates_workload(int segment);
  int first, last, updates, outside, worst, beat;
  bit charged;
  int waits [5];
  longint records, cycles, earliest, latest;
  longint window_end [$];
  real rate;
  string over;

  wait_port.delete();
  wait_cycle.delete();
  latency_max = 0;
  measure_latency = 1;
  write_group(segment, GROUP_RESET);
  enter_segment(segment);
  fork
    watch_loop(segment);
  join_none

  // Pipeline full from the first record of map line 1 on
  while (map_line_number < 2) @(posedge clk);
  watch_waits = 1;
  wait_segment(segment, 5000);
  watch_waits = 0;
  check_registers(segment);

  // Throughput over whole lines
  first = 1;
  last = map_line_number - 1;
  records = 2 * (line_first_beat[last] - line_first_beat[first]);
  cycles = line_first_time[last] - line_first_time[first];
  rate = 1000.0 * real'(records) / real'(cycles);
  $display("filter updates: records %0d in %0d cycles between map lines %0d and %0d", records, cycles, first, last);
  $display("FIGURE updates_clusters_per_kcycle %0.1f", rate);
  if (rate < 1999.5) begin
    fail($sformatf("%0.1f records per 1,000 cycles through %0d filter updates, below 2,000", rate, close_count[segment]));
  end

  // Waits charged to each update
  worst = 0;
  outside = 0;
  updates = close_count[segment];
  for (int k = 1; k <= updates; k++) begin
    window_close(segment, k, earliest, latest);
    window_end.push_back(earliest);
    if (earliest < 0) fail($sformatf("last pixel of window %0d not seen", k));
  end
  for (int i = 0; i < wait_port.size(); i++) begin
    charged = 0;
    for (int k = 1; k <= updates; k++) begin
      if (window_end[k - 1] >= 0 && wait_cycle[i] >= window_end[k - 1]
          && wait_cycle[i] < window_end[k - 1] + PUBLISH_SPAN) charged = 1;
    end
    if (!charged) outside++;
  end
  for (int k = 1; k <= updates; k++) begin
    for (int p = 0; p < 5; p++) waits[p] = 0;
    for (int i = 0; i < wait_port.size(); i++) begin
      if (wait_cycle[i] >= window_end[k - 1] && wait_cycle[i] < window_end[k - 1] + PUBLISH_SPAN) waits[wait_port[i]]++;
    end
    beat = k <= state_index ? state_first_beat[k] : -1;
    $display("update %0d: window's last pixel at cycle %0d, LOOP_LAST %0d, first record with it map line %0d beat %0d, waits map %0d pixels %0d %0d %0d %0d",
             k, window_end[k - 1], k <= loop_seen.size() ? loop_seen[k - 1] : 0, beat / 256, beat % 256,
             waits[4], waits[0], waits[1], waits[2], waits[3]);
    over = "";
    for (int p = 0; p < 5; p++) begin
      if (waits[p] > worst) worst = waits[p];
      if (waits[p] > 1) over = {over, p == 4 ? " map" : $sformatf(" pix%0d", p)};
    end
    if (over != "") fail($sformatf("update %0d: inputs waited more than one cycle:%s", k, over));
  end
  $display("%0d waits outside the updates", outside);
  if (outside != 0) fail($sformatf("%0d input waits away from any update", outside));
  $display("FIGURE publish_wait_cycles %0d", worst);

  // Loop and line latency
  if (loop_seen.size() != updates) fail($sformatf("%0d LOOP_LAST values seen for %0d updates", loop_seen.size(), updates));
  foreach (loop_seen[i]) begin
    if (loop_seen[i] > 160) fail($sformatf("LOOP_LAST %0d above the bound of 160 cycles", loop_seen[i]));
  end
  bounded_loop(segment);
  $display("FIGURE fiducial_loop_cycles %0d", loop_largest);
  $display("line latency with filter updates %0d cycles", latency_max);
  if (latency_max > 280) fail($sformatf("line latency of %0d cycles with filter updates, above 280", latency_max));
endtask

task automatic test_fiducial();
  logic [31:0] loop_last, loop_max;
  longint bound, earliest, latest, skew;

  // Full queues and all eight slots
  fork
    watch_filter(0);
    background_unapplied();
  join_none
  power_up(0);
  wait_segment(0, 5000);
  check_registers(0);

  // Bench's own bound: window close to the first record made with its update
  bound = 0;
  for (int k = 1; k <= close_count[0]; k++) begin
    window_close(0, k, earliest, latest);
    if (k <= state_index && state_first_time[k] - latest > bound) bound = state_first_time[k] - latest;
  end
  ring_read(NODE_TOP, TOP_LOOP_LAST, loop_last);
  ring_read(NODE_TOP, TOP_LOOP_MAX, loop_max);
  $display("LOOP_LAST %0d LOOP_MAX %0d, bench bound %0d cycles", loop_last, loop_max, bound);
  if (state_index != close_count[0]) fail($sformatf("records used %0d of %0d filter updates", state_index, close_count[0]));
  if (loop_max == 0 || loop_last == 0) fail("fiducial loop monitor never counted");
  if (loop_last > loop_max) fail("LOOP_LAST above LOOP_MAX");
  if (loop_max > bound) fail($sformatf("LOOP_MAX %0d above the bench's own bound %0d", loop_max, bound));
  bounded_loop(0);

  // Skewed sources. The loop starts at the earliest channel and needs the
  // latest one's moments, so no update can be timed shorter than the skew.
  wait (filter_watched);
  write_group(1, GROUP_RESET);
  enter_segment(1);
  fork
    watch_loop(1);
  join_none
  wait_segment(1, 5000);
  check_registers(1);
  skew = -1;
  for (int k = 1; k <= close_count[1]; k++) begin
    window_close(1, k, earliest, latest);
    if (earliest < 0) fail($sformatf("last pixel of window %0d not seen", k));
    else if (skew < 0 || latest - earliest < skew) skew = latest - earliest;
  end
  ring_read(NODE_TOP, TOP_LOOP_MAX, loop_max);
  $display("skewed windows: %0d LOOP_LAST values seen, LOOP_MAX %0d, skew %0d cycles", loop_seen.size(), loop_max, skew);
  if (loop_seen.size() < 2) fail($sformatf("only %0d loop times seen with skewed sources", loop_seen.size()));
  foreach (loop_seen[i]) begin
    if (loop_seen[i] <= skew) fail($sformatf("LOOP_LAST %0d not above the sources' skew of %0d cycles", loop_seen[i], skew));
    if (loop_seen[i] > loop_max) fail($sformatf("LOOP_LAST %0d above LOOP_MAX %0d", loop_seen[i], loop_max));
  end

  // Sources in step, two windows closing on one beat and a third on the
  // next: the filter state shows the order in which they were measured
  write_group(2, GROUP_RESET);
  enter_segment(2);
  wait_segment(2, 5000);
  check_registers(2);

  // Dark field: short map lines, tables that wrap, windows aimed at the
  // wrap of the loop monitor's time stamps, and off-strip entries
  for (int s = 3; s < segment_count; s++) begin
    write_group(s, GROUP_RESET);
    enter_segment(s);
    if (aim_count[s] != 0) begin
      fork
        aim_windows(s);
      join_none
    end
    wait_segment(s, 5000);
    check_registers(s);
    if (aim_count[s] != 0) wait (aim_done);
    if (close_count[s] != 0) bounded_loop(s);
  end

  window_slots();
  loop_start();
  $display("FIGURE fiducial_loop_cycles %0d", loop_largest);
endtask

// Map lines of two empty slots each, from line first on, at most two
// lines ahead of the pixels and never beyond line map_allow
int map_allow = 1 << 30;
longint map_line_taken [64];

task automatic empty_map_run(int first, int lines);
  int generation;
  generation = map_generation;
  for (int k = 0; k < lines && generation == map_generation; k++) begin
    while ((lines_received() < k - 2 || k >= map_allow) && generation == map_generation) @(posedge clk);
    #(DRIVE_NS);
    for (int s = 0; s < 2; s++) cmap_tdata[64 * s +: 64] = {16'((first + k) << 4), 2'b01, 14'd0, empty_id(first + k, s)};
    cmap_tlast = 1'b1;
    cmap_tvalid = 1'b1;
    @(posedge clk);
    while (!(cmap_tready && rst_n) && generation == map_generation) @(posedge clk);
    map_sent++;
    if (k < 64) map_line_taken[k] = cycle;
    #(DRIVE_NS);
    cmap_tvalid = 1'b0;
  end
endtask

// Window slots checked without the model
// Only a bead patch in channel 0 is above the background, so every window
// but the first has M0 = 0, and UPDATES counts every measurement as
// rejected (bits 31:16) as long as the first stays below MIN_M0.
//
// Cut line: the first window (slot 0) covers 64 patch pixels of 64, and
// channel 0 runs 300 cycles ahead of the others. Its source cuts the
// window's last line just after the window and sends the line again. The
// channel counts no line for the cut one, so the repeat carries the
// window's last line index, and the closed slot must not take it. A slot
// that did would send a second result while the other channels are still
// open and lift M0 above MIN_M0.
//
// Result order: slots 1 and 2 hold one table entry given twice and close on
// the same beat, and slot 6 closes on the next beat, while slot 2 still
// waits. The channels send slot 2 before slot 6, so each gets its own
// result and all seven measurements are made.
task automatic window_slots();
  int first, centre_x, centre_y, row, level, lines;
  logic [31:0] entries [$];
  first = 100;
  centre_x = 40;
  centre_y = first + 6;
  row = first + 8;
  level = 64;
  lines = 16;
  entries = '{centre_y << 10 | centre_x, row << 10 | 100, row << 10 | 100, row << 10 | 300,
              row << 10 | 400, row << 10 | 500, row << 10 | 104, (row + 1000) % 4096 << 10 | 512};

  for (int addr = TOP_X0_DX; addr < TOP_X0_DX + 4; addr++) ring_write(NODE_TOP, addr, 32'h0);
  ring_write(NODE_TOP, TOP_REF0, 32'(first));
  ring_write(NODE_TOP, TOP_KALMAN_EN, 32'h1);
  ring_write(NODE_TOP, TOP_MIN_M0, 32'(100 * level));
  ring_write(NODE_TOP, TOP_FID_COUNT, 32'(entries.size()));
  for (int c = 0; c < 4; c++) begin
    ring_write(c + 1, CH_START_LINE, 32'(first));
    ring_write(c + 1, CH_BACKGROUND, c == 0 ? 32'h800 : 32'hFFF);
  end

  // Core reset with the sources held; background pixels stay below 0x800
  stop_map();
  sources_on = 0;
  rst_n = 1'b0;
  checking = 1;
  empty_lines = 1;
  empty_first = first;
  out_beats = 0;
  map_sent = 0;
  pixel_seed = 32'h5EED_0F0E;
  pixel_shift = 1;
  start_line = first;
  line_limit = lines;
  output_hold_until = 0;
  bead.delete();
  watch_time.delete();
  for (int line = centre_y - 6; line <= centre_y + 6; line++) begin
    for (int x = centre_x - 8; x <= centre_x + 8; x++) bead[line << 10 | x] = 'h800 + level;
  end
  cut_line[0] = centre_y + 4;
  cut_beat[0] = (centre_x + 4) / 4 + 3;
  #160;
  rst_n = 1'b1;

  // Table, then the sources
  wait_ready();
  ring_write(NODE_TOP, TOP_TABLE_ADDR, 32'h0);
  foreach (entries[i]) ring_write(NODE_TOP, TOP_TABLE_DATA, entries[i]);
  ring_write(NODE_TOP, TOP_CTRL, 32'h4);
  for (int c = 0; c < 4; c++) begin
    source_restart[c] = 1;
    source_hold[c] = cycle + (c == 0 ? 0 : 300);
  end
  sources_on = 1;
  fork
    empty_map_run(first, lines + 2);
  join_none
  wait_beats_of(lines + 2, 20000);
  while (lines_received() < lines) @(posedge clk);
  repeat (500) @(posedge clk);

  if (cut_line[0] >= 0) fail("channel 0 never sent its cut line");
  expect_register(NODE_TOP, TOP_UPDATES, '1, 32'(entries.size() - 1) << 16,
                  "measurements of seven windows, all rejected");
  expect_register(NODE_TOP, TOP_FID_SKIPPED, '1, 32'h0, "windows skipped");
  expect_register(1, CH_FRAME_ERRORS, 32'hFFFF, 32'h1, "cut line in channel 0");
  for (int c = 1; c < 4; c++) expect_register(c + 1, CH_FRAME_ERRORS, 32'hFFFF, 32'h0, "no cut line");
  empty_lines = 0;
endtask

// Back-pressure on every port, line blanking and one stalled channel
task automatic test_stalls();
  int stalled;
  for (int c = 0; c < 4; c++) begin
    gap_percent[c] = 10 + random_below(25);
    blank_max[c] = 80;
  end
  // Pauses after a line's first beat leave that beat alone in the pixel
  // input's skid when the line buffer holds it back
  first_pause = 150;
  map_gap_percent = 30;
  ready_percent = 65;
  stalled = int'(run_seed % 4);
  stall_from[stalled] = 4000 + random_below(500);
  stall_to[stalled] = stall_from[stalled] + 1500;
  $display("channel %0d stalled from cycle %0d to %0d", stalled, stall_from[stalled], stall_to[stalled]);
  run_segments(20000);
endtask

// Configuration ring

// Sends raw bytes, and pulses one reset for its minimum length starting
// reset_at ring cycles after the first byte (negative: no reset)
task automatic send_bytes(logic [7:0] bytes [], int reset_at, bit core, output logic [7:0] status,
                          output bit returned);
  logic [55:0] frame;
  real phase;
  phase = 1.0 + random_below(30000) / 1000.0;
  while (ring_busy) @(posedge ring_clk);
  ring_busy = 1;
  ring_frames.delete();
  @(posedge ring_clk);
  if (reset_at >= 0) begin
    fork
      begin
        repeat (reset_at) @(posedge ring_clk);
        #(phase);
        if (core) rst_n = 1'b0;
        else ring_rst_n = 1'b0;
        #160;
        if (core) rst_n = 1'b1;
        else ring_rst_n = 1'b1;
      end
    join_none
  end
  for (int i = 0; i < bytes.size(); i++) begin
    #(DRIVE_NS);
    ring_in_valid = 1'b1;
    ring_in_data = bytes[i];
    @(posedge ring_clk);
  end
  #(DRIVE_NS);
  ring_in_valid = 1'b0;
  ring_in_data = 8'h00;
  returned = 0;
  status = 8'h00;
  for (int wait_cycles = 0; wait_cycles < 16 && !returned; wait_cycles++) begin
    @(posedge ring_clk);
    if (ring_frames.size() != 0) returned = 1;
  end
  if (returned) begin
    frame = ring_frames.pop_front();
    status = frame[55:48];
  end
  ring_busy = 0;
  repeat (8) @(posedge ring_clk);
endtask

task automatic frame_with_reset(int node, int op, int addr, logic [31:0] data, int reset_at, bit core,
                                output logic [7:0] status, output bit returned);
  logic [7:0] bytes [];
  bytes = new[7];
  for (int i = 0; i < 7; i++) bytes[i] = frame_byte(node, op, addr, data, i);
  send_bytes(bytes, reset_at, core, status, returned);
endtask

function automatic logic [7:0] frame_byte(int node, int op, int addr, logic [31:0] data, int index);
  case (index)
    0: return 8'(node << 5 | op << 3);
    1: return 8'(addr);
    6: return 8'h00;
    default: return data[8 * (index - 2) +: 8];
  endcase
endfunction

task automatic test_ring();
  logic [55:0] frames [];
  logic [7:0] statuses [];
  logic [7:0] status;
  logic [31:0] value, table_addr, read_data;
  logic [7:0] bytes [];
  bit returned;
  int taken;

  // Core held in reset: ring-domain registers only
  release_then_assert();
  rst_n = 1'b0;
  ring_rst_n = 1'b0;
  #160;
  ring_rst_n = 1'b1;
  repeat (3) @(posedge ring_clk);

  expect_register(NODE_TOP, TOP_KALMAN_EN, 32'h1, 0, "reset value");
  for (int addr = 'h04; addr <= 'h07; addr++) expect_register(NODE_TOP, addr, '1, 0, "reset value");
  for (int addr = 'h08; addr <= 'h0B; addr++) expect_register(NODE_TOP, addr, '1, 32'h0010_0000, "reset value");
  for (int addr = 'h0C; addr <= 'h0F; addr++) expect_register(NODE_TOP, addr, '1, 0, "reset value");
  expect_register(NODE_TOP, TOP_R, '1, 32'h0000_4000, "reset value");
  expect_register(NODE_TOP, TOP_REF0, 32'hFFF, 0, "reset value");
  expect_register(NODE_TOP, TOP_FID_COUNT, 32'h1FF, 0, "reset value");
  expect_register(NODE_TOP, TOP_MIN_M0, '1, 32'h40, "reset value");
  expect_register(NODE_TOP, TOP_TABLE_ADDR, 32'hFF, 0, "reset value");
  for (int c = 0; c < 4; c++) begin
    expect_register(c + 1, CH_START_LINE, 32'hFFF, 0, "reset value");
    expect_register(c + 1, CH_BACKGROUND, 32'hFFF, 0, "reset value");
  end

  // Writable registers keep what was written
  for (int addr = 'h04; addr <= 'h10; addr++) begin
    ring_write(NODE_TOP, addr, 32'h8000_0001 ^ (addr * 32'h0101_0303));
    expect_register(NODE_TOP, addr, '1, 32'h8000_0001 ^ (addr * 32'h0101_0303), "written value");
  end
  ring_write(NODE_TOP, TOP_REF0, 32'hABC);
  expect_register(NODE_TOP, TOP_REF0, 32'hFFF, 32'hABC, "written value");
  ring_write(NODE_TOP, TOP_FID_COUNT, 32'h100);
  expect_register(NODE_TOP, TOP_FID_COUNT, 32'h1FF, 32'h100, "written value");
  for (int c = 0; c < 4; c++) begin
    ring_write(c + 1, CH_START_LINE, 32'h123 + c);
    ring_write(c + 1, CH_BACKGROUND, 32'h456 + c);
  end
  for (int c = 0; c < 4; c++) begin
    expect_register(c + 1, CH_START_LINE, 32'hFFF, 32'h123 + c, "written value");
    expect_register(c + 1, CH_BACKGROUND, 32'hFFF, 32'h456 + c, "written value");
  end

  // A broadcast write that stops before its status byte is never decided:
  // KALMAN_EN at the top and START_LINE in the channels keep their values
  bytes = new[6];
  for (int i = 0; i < 6; i++) bytes[i] = frame_byte(NODE_ALL, OP_WRITE, 'h03, 32'h0000_0FF1, i);
  send_bytes(bytes, -1, 0, status, returned);
  if (returned) fail("a frame without its status byte came back whole");
  expect_register(NODE_TOP, TOP_KALMAN_EN, 32'h1, 0, "KALMAN_EN after a frame without its status byte");
  for (int c = 0; c < 4; c++) begin
    expect_register(c + 1, CH_START_LINE, 32'hFFF, 32'h123 + c, "START_LINE after a frame without its status byte");
  end

  // Broadcast write: X0_DX at the top and BACKGROUND in every channel
  ring_frame(NODE_ALL, OP_WRITE, 'h04, 32'h0000_0ABC, status, read_data, returned);
  if (!returned || !status[0]) fail("broadcast write not taken");
  expect_register(NODE_TOP, TOP_X0_DX, '1, 32'hABC, "broadcast");
  for (int c = 0; c < 4; c++) expect_register(c + 1, CH_BACKGROUND, 32'hFFF, 32'hABC, "broadcast");

  // Not taken: read-only and missing registers, nodes that do not exist,
  // and anything that must cross into a core that is in reset
  ring_frame(NODE_TOP, OP_WRITE, TOP_INFO, 32'h1, status, read_data, returned);
  if (!returned || status[0]) fail("write to INFO was taken or lost");
  ring_frame(NODE_TOP, OP_WRITE, TOP_STATE_DX, 32'h1, status, read_data, returned);
  if (!returned || status[0]) fail("write to STATE_DX was taken or lost");
  ring_frame(2, OP_WRITE, CH_LINE_COUNT, 32'h1, status, read_data, returned);
  if (!returned || status[0]) fail("write to LINE_COUNT was taken or lost");
  ring_frame(NODE_TOP, OP_WRITE, 'h3F, 32'h1, status, read_data, returned);
  if (!returned || status[0]) fail("write to a missing address was taken or lost");
  ring_frame(5, OP_WRITE, 'h03, 32'h1, status, read_data, returned);
  if (!returned || status[0]) fail("write to node 5 was taken or lost");
  ring_frame(NODE_TOP, OP_NOP, 'h03, 32'h1234_5678, status, read_data, returned);
  if (!returned || !status[0]) fail("no-operation frame lost or not taken");
  expect_register(NODE_TOP, TOP_CTRL, '1, 0, "read of the write-only CTRL");
  expect_register(3, 'h3F, '1, 0, "read of a missing address");
  ring_frame(NODE_TOP, OP_WRITE, TOP_TABLE_DATA, 32'h0001_2345, status, read_data, returned);
  if (!returned || status[0]) fail("table write taken while the core is in reset");
  ring_frame(NODE_TOP, OP_WRITE, TOP_CTRL, 32'h1, status, read_data, returned);
  if (!returned || status[0]) fail("apply taken while the core is in reset");
  expect_register(NODE_TOP, TOP_TABLE_ADDR, 32'hFF, 0, "table address after a refused write");
  ring_write(NODE_TOP, TOP_KALMAN_EN, 32'h1);

  // Core out of reset
  rst_n = 1'b1;
  wait_ready();
  expect_register(NODE_TOP, TOP_INFO, '1, 32'h0004_0002, "INFO");
  ring_read(NODE_TOP, TOP_INFO, value);
  for (int c = 0; c < 4; c++) expect_register(c + 1, CH_INFO, 32'h00FF_000F, {8'h00, value[7:0], 12'h000, 4'(c)}, "channel INFO");
  expect_register(NODE_TOP, TOP_STATUS, 32'h3, 32'h1, "STATUS after reset");
  for (int c = 0; c < 4; c++) expect_register(c + 1, CH_STATUS, 32'h1, 32'h1, "channel STATUS");

  // Posted read: a collect after a completed one finds nothing
  ring_read(NODE_TOP, TOP_STATUS, value);
  ring_frame(NODE_TOP, OP_COLLECT, TOP_STATUS, 32'h1357_9BDF, status, read_data, returned);
  if (!returned || !status[0] || status[1]) fail("second collect of one read returned data or was not taken");

  // Table writes: TABLE_ADDR advances by exactly the writes taken
  ring_write(NODE_TOP, TOP_TABLE_ADDR, 32'h10);
  taken = 0;
  for (int i = 0; i < 6; i++) begin
    ring_frame(NODE_TOP, OP_WRITE, TOP_TABLE_DATA, 32'(i) << 10 | 32'(100 + i), status, read_data, returned);
    if (returned && status[0]) taken++;
  end
  expect_register(NODE_TOP, TOP_TABLE_ADDR, 32'hFF, 32'h10 + taken, "table address after back-to-back writes");
  ring_write(NODE_TOP, TOP_CTRL, 32'h4);
  expect_register(NODE_TOP, TOP_STATUS, 32'h2, 32'h2, "table_valid set");
  ring_write(NODE_TOP, TOP_CTRL, 32'h8);
  expect_register(NODE_TOP, TOP_STATUS, 32'h2, 32'h0, "table_valid cleared");

  // A STATUS read sent right behind a clear of table_valid reaches the core
  // after the clear
  for (int gap = 1; gap <= 4; gap++) begin
    ring_write(NODE_TOP, TOP_CTRL, 32'h4);
    expect_register(NODE_TOP, TOP_STATUS, 32'h2, 32'h2, "table_valid set");
    frames = new[2];
    frames[0] = ring_word(NODE_TOP, OP_WRITE, TOP_CTRL, 32'h8);
    frames[1] = ring_word(NODE_TOP, OP_READ, TOP_STATUS, 32'h0);
    ring_burst(frames, gap, statuses);
    if (!statuses[0][0] || !statuses[1][0]) begin
      fail($sformatf("clear and STATUS read %0d cycles apart: taken %b %b", gap, statuses[0][0], statuses[1][0]));
    end else begin
      ring_collect(NODE_TOP, TOP_STATUS, value);
      if ((value & 32'hFFFF_FFFB) != 32'h1) begin
        fail($sformatf("STATUS read %0d cycles behind a table_valid clear is %h, expected ready and table_valid low", gap, value));
      end
    end
  end

  // A core reset that starts in each byte of a table write (R3)
  for (int offset = 0; offset < 7; offset++) begin
    wait_ready();
    ring_read(NODE_TOP, TOP_TABLE_ADDR, table_addr);
    frame_with_reset(NODE_TOP, OP_WRITE, TOP_TABLE_DATA, 32'h0004_0C00 + offset, offset, 1, status, returned);
    if (!returned) fail("table write lost in a core reset");
    expect_register(NODE_TOP, TOP_TABLE_ADDR, 32'hFF, table_addr + status[0],
                    $sformatf("table address after a core reset in byte %0d (taken %0d)", offset, status[0]));
    expect_register(NODE_TOP, TOP_STATUS, 32'h2, 32'h0, "table_valid after a core reset");
  end

  // Frames that arrive in each ring cycle around the end of a core reset. A
  // STATUS read returns no stale value (the read before the reset leaves
  // STATE_DX in the node, which has bits that STATUS never sets), and a
  // write right behind it that sets table_valid acts once taken.
  for (int offset = 0; offset < 16; offset++) begin
    ring_read(NODE_TOP, TOP_STATE_DX, value);
    if ((value & 32'hFFFF_FFF8) == 0) fail($sformatf("STATE_DX %h cannot mark a stale read", value));
    @(posedge ring_clk);
    #(random_below(30000) / 1000.0);
    fork
      pulse_core_reset(160.0);
    join_none
    repeat (offset) @(posedge ring_clk);
    frames = new[2];
    frames[0] = ring_word(NODE_TOP, OP_READ, TOP_STATUS, 32'h0);
    frames[1] = ring_word(NODE_TOP, OP_WRITE, TOP_CTRL, 32'h4);
    ring_burst(frames, 1, statuses);
    if (statuses[0][0]) begin
      ring_collect(NODE_TOP, TOP_STATUS, value);
      if ((value & 32'hFFFF_FFF8) != 0) begin
        fail($sformatf("STATUS read %0d ring cycles after a core reset started is %h", offset, value));
      end
    end
    if (!statuses[1][0]) ring_write(NODE_TOP, TOP_CTRL, 32'h4);
    wait_ready();
    expect_register(NODE_TOP, TOP_STATUS, 32'h2, 32'h2,
                    $sformatf("table_valid set %0d ring cycles after a core reset started (taken %0d)", offset, statuses[1][0]));
  end

  // During a ring reset nothing comes back; afterwards the registers are at
  // their defaults, and a frame in the first cycle is taken or refused whole
  ring_write(NODE_TOP, TOP_X0_DY, 32'h1234);
  ring_rst_n = 1'b0;
  ring_frame(NODE_TOP, OP_WRITE, TOP_X0_DX, 32'h55, status, read_data, returned);
  if (returned) fail("a frame came back during the ring reset");
  ring_rst_n = 1'b1;
  ring_frame(NODE_TOP, OP_WRITE, TOP_X0_DX, 32'h777, status, read_data, returned);
  expect_register(NODE_TOP, TOP_X0_DX, '1, returned && status[0] ? 32'h777 : 32'h0, "first frame after a ring reset");
  expect_register(NODE_TOP, TOP_X0_DY, '1, 0, "ring reset value");
  expect_register(NODE_TOP, TOP_KALMAN_EN, 32'h1, 0, "ring reset value");

  // Ring reset in each byte of a frame, the bytes going on through the release
  for (int offset = 0; offset < 7; offset++) begin
    bytes = new[21];
    for (int i = 0; i < 21; i++) bytes[i] = frame_byte(NODE_TOP, OP_WRITE, TOP_KALMAN_EN, 32'h1, i % 7);
    send_bytes(bytes, offset, 0, status, returned);
    expect_register(NODE_TOP, TOP_KALMAN_EN, 32'h1, 0, $sformatf("frame cut by a ring reset in byte %0d", offset));
  end

  // Traffic after all of this, from a fresh core reset
  write_group(0, GROUP_RESET);
  enter_segment(0);
  wait_segment(0, 5000);
  check_registers(0);
  expect_register(NODE_TOP, TOP_STATUS, 32'h3, 32'h1, "STATUS after traffic");
endtask

// Resets
task automatic wait_beats(int segment, int percent);
  int target, last, quiet;
  target = param[segment][PARAM_BEATS] * percent / 100;
  last = out_beats;
  quiet = 0;
  while (out_beats < target) begin
    @(posedge clk);
    quiet = out_beats == last ? quiet + 1 : 0;
    last = out_beats;
    if (quiet > 20000) begin
      fail($sformatf("segment %0d stopped after %0d output beats, waiting for %0d", segment, out_beats, target));
      finish_run();
    end
  end
  repeat (random_below(60)) @(posedge clk);
  #(random_below(6000) / 1000.0);
endtask

task automatic wait_beats_of(int beats, int quiet_limit);
  int last, quiet;
  last = -1;
  quiet = 0;
  while (out_beats < beats) begin
    @(posedge clk);
    quiet = out_beats == last ? quiet + 1 : 0;
    last = out_beats;
    if (quiet > quiet_limit) begin
      fail($sformatf("stopped after %0d of %0d output beats (map beats sent %0d)", out_beats, beats, map_sent));
      finish_run();
    end
  end
endtask

task automatic skew_sources();
  for (int c = 0; c < 4; c++) source_hold[c] = cycle + 29 * c + random_below(20);
endtask

task automatic test_resets();
  logic [31:0] value, previous;
  logic [7:0] status;
  logic [31:0] read_data;
  bit returned;

  for (int c = 0; c < 4; c++) gap_percent[c] = 5 + 5 * c;
  map_gap_percent = 10;
  ready_percent = 90;

  // Core reset alone in mid-traffic; the next segment's registers are
  // written while the first runs, and the sources end their lines skewed
  power_up(0);
  write_group(1, GROUP_RESET);
  wait_beats(0, 30 + random_below(40));
  skew_sources();
  enter_segment(1);

  // Ring reset alone: the core keeps its copy and the records stay right
  wait_beats(1, 25);
  ring_rst_n = 1'b0;
  #160;
  ring_rst_n = 1'b1;
  ring_frame(NODE_TOP, OP_WRITE, TOP_X0_DX, 32'h5A5A, status, read_data, returned);
  expect_register(NODE_TOP, TOP_X0_DX, '1, returned && status[0] ? 32'h5A5A : 32'h0, "first frame after a ring reset");
  expect_register(NODE_TOP, TOP_X0_DY, '1, 0, "X0_DY after a ring reset");

  // Both resets together: the core takes the default registers
  wait_beats(1, 70);
  stop_map();
  skew_sources();
  rst_n = 1'b0;
  ring_rst_n = 1'b0;
  launch_segment(2, 1);
  #160;
  rst_n = 1'b1;
  ring_rst_n = 1'b1;
  wait_segment(2, 5000);
  check_registers(2);

  // A core reset in each cycle of an apply crossing: the start state is
  // loaded from the copy taken at the release
  for (int k = 0; k < 10; k++) begin
    value = 32'h0001_0100 * (k + 1) + run_seed;
    ring_write(NODE_TOP, TOP_X0_DX, value);
    frame_with_reset(NODE_TOP, OP_WRITE, TOP_CTRL, 32'h3, 6 + k, 1, status, returned);
    wait_ready();
    expect_register(NODE_TOP, TOP_STATE_DX, '1, value,
                    $sformatf("start state after a core reset %0d cycles after an apply's status byte", k));
  end

  // A ring reset in each cycle of an apply crossing: the apply lands whole or not at all
  for (int k = 0; k < 10; k++) begin
    ring_read(NODE_TOP, TOP_STATE_DX, previous);
    value = 32'h0200_0000 + 32'(k) + run_seed;
    ring_write(NODE_TOP, TOP_X0_DX, value);
    frame_with_reset(NODE_TOP, OP_WRITE, TOP_CTRL, 32'h3, 6 + k, 0, status, returned);
    ring_read(NODE_TOP, TOP_STATE_DX, read_data);
    if (read_data != value && read_data != previous) begin
      fail($sformatf("STATE_DX %h after a ring reset %0d cycles after an apply, expected %h or %h",
                     read_data, k, value, previous));
    end
    expect_register(NODE_TOP, TOP_X0_DX, '1, 0, "X0_DX after a ring reset");
  end

  // Either reset in each cycle of a posted read crossing; the node must
  // answer the next read
  for (int k = 0; k < 16; k++) begin
    frame_with_reset(NODE_TOP, OP_READ, TOP_STATUS, 32'h0, 6 + k / 2, k % 2 == 0, status, returned);
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_frame(NODE_TOP, OP_COLLECT, TOP_STATUS, 32'h0, status, read_data, returned);
      if (returned && status[1]) break;
    end
    wait_ready();
  end

  // The table is lost with a core reset and stays off until written again
  write_group(3, GROUP_RESET);
  enter_segment(3);
  wait_segment(3, 5000);
  check_registers(3);
  write_group(4, GROUP_RESET);
  enter_segment(4);
  expect_register(NODE_TOP, TOP_STATUS, 32'h2, 32'h0, "table_valid after a core reset");
  wait_segment(4, 5000);
  check_registers(4);
endtask

// Crossings with the core clock slower than ring_clk
// Each read request arrives while an apply's copy crosses, or just after it.
// The core then answers only a few ring cycles later, so a read that did
// not wait for the copy's acknowledge to fall would return the value of the
// node's read before it. The two registers alternate, so that value differs.
task automatic test_crossing();
  logic [55:0] frames [];
  logic [7:0] statuses [];
  logic [31:0] value;
  int control_address, status_address, zero_address, first, second;
  power_up(0);
  wait_segment(0, 5000);
  check_registers(0);

  // STATUS reads 1 (ready) in every node, and FRAME_ERRORS in a channel
  // and UPDATES at the top read 0, since the stream had no beads
  for (int node = 0; node <= 4; node++) begin
    control_address = node == NODE_TOP ? TOP_CTRL : CH_CTRL;
    status_address = node == NODE_TOP ? TOP_STATUS : CH_STATUS;
    zero_address = node == NODE_TOP ? TOP_UPDATES : CH_FRAME_ERRORS;
    for (int gap = 1; gap <= 8; gap++) begin
      first = gap % 2 ? zero_address : status_address;
      second = gap % 2 ? status_address : zero_address;
      ring_read(node, first, value);
      frames = new[2];
      frames[0] = ring_word(node, OP_WRITE, control_address, 32'h1);
      frames[1] = ring_word(node, OP_READ, second, 32'h0);
      ring_burst(frames, gap, statuses);
      if (!statuses[0][0] || !statuses[1][0]) begin
        fail($sformatf("node %0d: apply and read %0d cycles apart taken %b %b", node, gap, statuses[0][0], statuses[1][0]));
        continue;
      end
      ring_collect(node, second, value);
      if (value != (second == status_address ? 32'h1 : 32'h0)) begin
        fail($sformatf("node %0d: register %02x read %0d cycles behind an apply is %h", node, second, gap, value));
      end
    end
  end
endtask

task automatic run_test();
  case (test_name)
    "workload":     test_workload();
    "fiducial":     test_fiducial();
    "stalls":       test_stalls();
    "edges":        run_segments(5000);
    "registration": run_segments(5000);
    "phases":       run_segments(5000);
    "ring":         test_ring();
    "resets":       test_resets();
    "crossing":     test_crossing();
    "start_state":  run_segments(5000);
    default:        run_segments(5000);
  endcase
endtask

// Loop monitor start, checked without the model
// With a zero covariance every update leaves the state where it was, so
// every window sits where its table entry puts it. Only channel 0 has
// pixels above BACKGROUND. Five copies of one entry close their empty
// windows on one beat, and a window four pixels to the right closes on the
// next beat around a bead of its own, so its result leaves each channel
// behind the five. A later window closes alone. The map is held back until
// each update has been applied, so the first beat transformed with it is a
// map line sent after that. Both loops then run from a window's last pixel
// at the west pins to the same path from the map pins, and must differ by
// exactly what the pins show.
task automatic wait_applied(int count);
  logic [31:0] value;
  for (int attempt = 0; attempt < 100; attempt++) begin
    ring_read(NODE_TOP, TOP_UPDATES, value);
    if (int'(value[15:0]) >= count) return;
    repeat (100) @(posedge clk);
  end
  fail($sformatf("UPDATES never counted %0d applied measurements (%h, lines received %0d, map lines %0d)",
                 count, value, lines_received(), map_sent));
endtask

function automatic longint first_pixel_time(int line, int beat);
  longint earliest;
  earliest = -1;
  for (int c = 0; c < 4; c++) begin
    if (watch_time[c << 22 | line << 10 | beat] >= 0
        && (earliest < 0 || watch_time[c << 22 | line << 10 | beat] < earliest)) begin
      earliest = watch_time[c << 22 | line << 10 | beat];
    end
  end
  return earliest;
endfunction

task automatic loop_start();
  int first, lines, row, later, level, held_line, released;
  int behind_x, alone_x;
  logic [31:0] entries [$];
  logic [31:0] loop_behind, loop_alone;
  longint start_behind, start_alone, span_behind, span_alone;
  first = 200;
  lines = 40;
  row = first + 8;
  later = first + 24;
  behind_x = 207;
  alone_x = 603;
  level = 64;
  held_line = 15;
  released = 31;
  entries = '{row << 10 | behind_x - 4, row << 10 | behind_x - 4, row << 10 | behind_x - 4,
              row << 10 | behind_x - 4, row << 10 | behind_x - 4, row << 10 | behind_x,
              later << 10 | alone_x, (later + 1000) % 4096 << 10 | 512};

  for (int addr = TOP_X0_DX; addr < TOP_X0_DX + 4; addr++) ring_write(NODE_TOP, addr, 32'h0);
  for (int addr = TOP_P0_DX; addr < TOP_P0_DX + 4; addr++) ring_write(NODE_TOP, addr, 32'h0);
  ring_write(NODE_TOP, TOP_REF0, 32'(first));
  ring_write(NODE_TOP, TOP_KALMAN_EN, 32'h1);
  ring_write(NODE_TOP, TOP_MIN_M0, 32'h40);
  ring_write(NODE_TOP, TOP_FID_COUNT, 32'(entries.size()));
  for (int c = 0; c < 4; c++) begin
    ring_write(c + 1, CH_START_LINE, 32'(first));
    ring_write(c + 1, CH_BACKGROUND, c == 0 ? 32'h800 : 32'hFFF);
  end

  // Core reset with the sources held
  stop_map();
  sources_on = 0;
  rst_n = 1'b0;
  checking = 1;
  empty_lines = 1;
  empty_first = first;
  out_beats = 0;
  map_sent = 0;
  map_allow = held_line;
  for (int k = 0; k < 64; k++) map_line_taken[k] = -1;
  pixel_seed = 32'h5EED_0F0F;
  pixel_shift = 1;
  start_line = first;
  line_limit = lines;
  output_hold_until = 0;
  bead.delete();
  watch_time.delete();
  for (int line = row - 3; line <= row + 4; line++) begin
    for (int x = behind_x + 1; x <= behind_x + 4; x++) bead[line << 10 | x] = 'h800 + level;
  end
  for (int line = later; line <= later + 1; line++) begin
    for (int x = alone_x; x <= alone_x + 1; x++) bead[line << 10 | x] = 'h800 + level;
  end
  for (int c = 0; c < 4; c++) begin
    watch_time[c << 22 | (row + 4) << 10 | (behind_x + 4) >> 2] = -1;
    watch_time[c << 22 | (later + 4) << 10 | (alone_x + 4) >> 2] = -1;
  end
  #160;
  rst_n = 1'b1;

  // Table, then the sources in step
  wait_ready();
  ring_write(NODE_TOP, TOP_TABLE_ADDR, 32'h0);
  foreach (entries[i]) ring_write(NODE_TOP, TOP_TABLE_DATA, entries[i]);
  ring_write(NODE_TOP, TOP_CTRL, 32'h4);
  for (int c = 0; c < 4; c++) begin
    source_restart[c] = 1;
    source_hold[c] = cycle;
  end
  sources_on = 1;
  fork
    empty_map_run(first, lines + 2);
  join_none

  // The window behind the five
  wait_applied(1);
  repeat (50) @(posedge clk);
  map_allow = held_line + 1;
  while (map_line_taken[held_line] < 0) @(posedge clk);
  repeat (100) @(posedge clk);
  ring_read(NODE_TOP, TOP_LOOP_LAST, loop_behind);

  // The window alone
  map_allow = released;
  wait_applied(2);
  repeat (50) @(posedge clk);
  map_allow = 1 << 30;
  while (map_line_taken[released] < 0) @(posedge clk);
  repeat (100) @(posedge clk);
  ring_read(NODE_TOP, TOP_LOOP_LAST, loop_alone);

  start_behind = first_pixel_time(row + 4, (behind_x + 4) >> 2);
  start_alone = first_pixel_time(later + 4, (alone_x + 4) >> 2);
  span_behind = map_line_taken[held_line] - start_behind;
  span_alone = map_line_taken[released] - start_alone;
  $display("loop start: LOOP_LAST %0d behind five windows and %0d alone, pin spans %0d and %0d cycles",
           loop_behind, loop_alone, span_behind, span_alone);
  if (start_behind < 0 || start_alone < 0) begin
    fail("last pixel of a timed window not seen");
  end else if (longint'(loop_behind) - longint'(loop_alone) != span_behind - span_alone) begin
    fail($sformatf("LOOP_LAST %0d behind five windows and %0d alone differ by %0d, the pins by %0d",
                   loop_behind, loop_alone, longint'(loop_behind) - longint'(loop_alone), span_behind - span_alone));
  end

  wait_beats_of(lines + 2, 20000);
  expect_register(NODE_TOP, TOP_UPDATES, '1, 32'h0005_0002, "five empty windows rejected, two applied");
  expect_register(NODE_TOP, TOP_FID_SKIPPED, '1, 32'h0, "windows skipped");
  empty_lines = 0;
endtask
