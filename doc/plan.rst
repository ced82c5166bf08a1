Filbert-IEX specification
=========================

Filbert-IEX takes four camera pixel streams and a cluster map and puts out one
record per cluster with four 16-bit intensities, one per color channel. The
map gives each cluster's nominal position. A shared Kalman filter tracks how
the scan is registered (x and y offset, yaw, scale) from fiducial beads seen in
the pixels, and a transform turns every nominal position into an image
position at 1/16 pixel. Each channel interpolates its own pixels there with a
4x4 separable kernel.

The block is built in IHP SG13G2 on the approved cell list at 155 MHz. One
channel partition, ``iex_channel``, is hardened once and placed four times
under the top level ``filbert_iex``, which holds the shared logic. Ports,
formats and registers are in the Filbert-IEX interface document; this
document covers the function, the arithmetic, the clocks and the physical
plan.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - channel
     - ``iex_pixel_in``
     - input register and skid, beat and line counters, resynchronization
   * - channel
     - ``iex_line_buffer``
     - five banks, write rotation, sweep, write interlock, read capture and
       the two-word history shared by the lanes
   * - channel
     - ``iex_fiducial_centroid``
     - eight window slots of moments
   * - channel
     - ``iex_gather_lane`` (x ``LANES``)
     - window select, 16 + 4 multiplies, kernel tables
   * - channel
     - ``iex_position_queue``
     - position queue with one entry kept for the first beat after an
       update, sweep control
   * - channel
     - ``iex_channel_ring_node``
     - ring node, channel registers, crossings
   * - top
     - ``iex_cmap_fifo``
     - four two-port banks, write, position and ID read pointers, ``tlast``
       side queue
   * - top
     - ``iex_transform``
     - two positions per cycle, per-line coefficients
   * - top
     - ``iex_kalman``
     - filter state and covariance, fold and measurement update
   * - top
     - ``iex_fiducial_scheduler``
     - fiducial table, window commands, four-channel moment sum, centroid
       divide
   * - top
     - ``iex_merger``
     - four-channel join, ID read, output skid register
   * - top
     - ``iex_ring_node``
     - ring entry and exit, top registers, table staging

``LANES`` (default 2, range 1 to 3) is a parameter of ``iex_channel`` and is
never overridden from the top. SRAMs, clock gates and synchronizers sit behind
wrappers: ``iex_sram_sp256x64``, ``iex_sram_dp256x32``, ``iex_sram_sp256x32``,
``iex_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``),
``iex_sync`` and ``iex_reset_sync``.

Data flow
---------

Line buffer and sweep
~~~~~~~~~~~~~~~~~~~~~

Lines are written into the five banks in rotation, one 48-bit word per beat
(a counter picks the bank, since 4,096 lines are not a multiple of five). Sweep *n*
starts in the cycle after line *n*'s last write and reads rows *n*-3 to *n*
(rows 0 to 3 of the sweep) one word per cycle, all four banks at the same
address. Line *n* + 1 writes the fifth bank, which no sweep reads at that time, and
line *n* + 2 writes the bank of sweep *n*'s row 0, so a write into a
bank waits (``pix_tready`` low) until the sweep that reads it is done. At full
rate sweep *n* ends while line *n* + 1 is written, so the input never waits.

Read data goes from each macro straight into a capture register under its
pins. In the next cycle the capture registers are put in row order into a
row register beside the lanes, and the row register's previous word moves
into a one-word history register, so a lane sees words *k* and *k*-1 of all
four rows four cycles after the read. The row register takes the wires from
the bank column, up to 1.4 mm long, in a cycle of their own: with the row
select and the lanes' window select in one cycle, the routed partition
missed setup by 0.90 ns on those paths. The first sweep after a core reset
is the one after the fourth line.

A sweep serves one map line. The transform gives each map line a sweep number
(``pos_sweep``) from the transformed reference point of the line, (x = 512,
y = Y + 0.5) for nominal line Y: ``pos_sweep`` = floor(y'ref) + 2, so the
reference lies in the sweep's centre interval, between rows 1 and 2. Sweep
*n* compares ``pos_sweep`` of the head map line with *n* (a signed difference
modulo 4,096). A later line lets the sweep end at once without reading. An
equal or earlier line is served by sweep *n*. A sweep whose map line has not
arrived waits for it.

The sweep walks words in order. For the head cluster it computes the last-tap
word *w* (below). When *w* equals the current word, the cluster goes to a
lane; up to ``LANES`` clusters go in one cycle, in map order, plus one more
that needs no pixels, so a full-rate lattice loses no cycle at the end of a
line. When *w* is
ahead, the sweep moves on. When *w* is behind (coefficients changed inside the
map line), the sweep moves its address back to *w* - 1, refills the capture
and history registers and then issues. Clusters that need no pixels (empty
slots, off the strip or outside the rows) are issued as soon as they are at
the head, whether or not their sweep has started. The sweep is done, and frees
its banks, when the map line's last beat (``pos_last``) has been issued. A
sweep at or before the last map line issued whole in this way has nothing
left to serve and ends at once without reading.

Interpolation
~~~~~~~~~~~~~

For a cluster at image position (x', y') in signed 12.4, with sweep *n*:

* ix = x' >> 4 (floor), fx = x' & 15; the taps are columns ix - 1 to ix + 2;
  off the strip if ix - 1 < 0 or ix + 2 > 1023;
* the last-tap word is w = (ix + 2) >> 2, and the first tap sits at offset
  ix - 1 - 4(w - 1) (1 to 4) in the eight pixels of words w - 1 and w;
* u = y' - 16(*n* - 3), taken as a signed 16-bit difference; outside the rows
  unless 0 <= u < 48.

With p[r][c] the pixel of row r and tap column c:

.. code-block:: none

   v[c]  = KY[u][0] p[0][c] + KY[u][1] p[1][c] + KY[u][2] p[2][c] + KY[u][3] p[3][c]
   vr[c] = (v[c] + 8) >>> 4
   h     = KX[fx][0] vr[0] + KX[fx][1] vr[1] + KX[fx][2] vr[2] + KX[fx][3] vr[3]
   out   = clamp((h + 128) >>> 8, 0, 0xFFFD)

All sums are exact; ``>>>`` is an arithmetic shift. KX is the Catmull-Rom
kernel at fx/16. KY uses 4-point Lagrange interpolation through rows 0 to 3 at
t = u/16 for u in 0 to 15 and 32 to 47, and the Catmull-Rom kernel at
(u - 16)/16, between rows 1 and 2, for u in 16 to 31. Each weight is rounded
to 1/256 (half away from zero), and any rounding remainder goes to the tap
with the largest weight, so every row sums to 256.

.. list-table:: Kernel weights (x 256)
   :header-rows: 1

   * - phase
     - KX = KY[16 + phase]
     - KY[phase]
     - KY[32 + phase]
   * - 0
     - 0, 256, 0, 0
     - 256, 0, 0, 0
     - 0, 0, 256, 0
   * - 1
     - -7, 253, 10, 0
     - 227, 46, -22, 5
     - 3, -15, 262, 6
   * - 2
     - -12, 247, 23, -2
     - 201, 86, -40, 9
     - 5, -30, 268, 13
   * - 3
     - -16, 237, 39, -4
     - 177, 122, -55, 12
     - 8, -43, 270, 21
   * - 4
     - -18, 222, 58, -6
     - 154, 154, -66, 14
     - 10, -54, 270, 30
   * - 5
     - -19, 206, 78, -9
     - 133, 182, -74, 15
     - 12, -64, 268, 40
   * - 6
     - -19, 186, 100, -11
     - 114, 205, -79, 16
     - 14, -71, 261, 52
   * - 7
     - -18, 166, 122, -14
     - 96, 225, -81, 16
     - 15, -77, 253, 65
   * - 8
     - -16, 144, 144, -16
     - 80, 240, -80, 16
     - 16, -80, 240, 80
   * - 9
     - -14, 122, 166, -18
     - 65, 253, -77, 15
     - 16, -81, 225, 96
   * - 10
     - -11, 100, 186, -19
     - 52, 261, -71, 14
     - 16, -79, 205, 114
   * - 11
     - -9, 78, 206, -19
     - 40, 268, -64, 12
     - 15, -74, 182, 133
   * - 12
     - -6, 58, 222, -18
     - 30, 270, -54, 10
     - 14, -66, 154, 154
   * - 13
     - -4, 39, 237, -16
     - 21, 270, -43, 8
     - 12, -55, 122, 177
   * - 14
     - -2, 23, 247, -12
     - 13, 268, -30, 5
     - 9, -40, 86, 201
   * - 15
     - 0, 10, 253, -7
     - 6, 262, -15, 3
     - 5, -22, 46, 227

``model/kernels.py`` generates this table.

Arithmetic
----------

The filter, the transform and the centroid work on 32-bit two's-complement
values. Additions and subtractions wrap modulo 2^32, so a Q11.20 value
(1 sign, 11 integer and 20 fraction bits) wraps modulo 4,096 pixels or lines,
which is exactly the wrap of the line index. Three products are used:

.. code-block:: none

   mul(a, b)   = (a * b + 2^19) >> 20       a, b 32-bit Q11.20; 64-bit product
   smul(v, k)  = (v * k + 2^14) >> 15       v 32-bit, k signed 16-bit
   recip(S)    = min(floor(2^40 / S), 2^31 - 1)   for S > 0

Each keeps the low 32 bits of its result. smul(v, k) is v x (k/16) / 2048, so
it scales a state by a distance k given in 1/16 of a line or pixel.

State
~~~~~

The filter state is s = (dx, dy, a, b), all Q11.20 pixels, with a = 2048 x yaw
and b = 2048 x scale error, the symmetric covariance P (ten values kept,
Q11.20), and the filter's reference line ``ref`` (12 bits). The state is
exact for lines near ``ref``; yaw and scale act on the distance from it.

Transform
~~~~~~~~~

For a map line with nominal line Y (the integer part of its y), the transform
first moves the offsets to Y:

.. code-block:: none

   D16 = sext16(16 (Y - ref))
   dxT = dx - smul(a, D16)
   dyT = dy + smul(b, D16)

and then takes every position (x16, y16) of the line, in 1/16 units:

.. code-block:: none

   d16 = sext16(y16 - 16 Y)          0 to 15 for a cluster of this line
   h16 = x16 - 8192
   xq  = x16 * 2^16 + dxT - smul(a, d16)
   yq  = y16 * 2^16 + dyT + smul(a, h16) + smul(b, d16)
   x'  = xq >> 16,  y' = yq >> 16    (low 16 bits, signed 12.4)

The reference point of the line is (x16, y16) = (8192, 16 Y + 8), and
``pos_sweep`` = ((its y' >> 4) + 2) mod 4,096. An empty slot gives
x' = ``0x8000``, and a cluster whose x' comes out as ``0x8000`` (-2,048.0) is
sent as ``0x8001``, off the strip as well. When the filter publishes a new
state, the transform works out dxT and dyT for it while the beats go on
with the old state, even inside a map line: first for the line of the
oldest beat not yet sent (nine cycles), then for the line after it (four,
from the products of the first). The next line's offsets under the old
state, ready at the publish, are kept, so a map line that ends before the
switch is followed by the next one at full rate. At the switch to the new
state, about 15 cycles after the publish, the transform takes back the
beats that it holds and has not yet sent (at most two) and transforms them
again with the new state. The first new beat is therefore the oldest beat
not yet sent, is marked ``pos_update`` and needs only the entry that each
position queue keeps for it, and the next line's new offsets are ready when
that line starts. The switch costs the stream one cycle. The filter's
load of the start state after a core reset is a publish like any other, but
the transform has no old state then: it takes no beat before its first
switch, which comes after the load, so every record comes from the start
state until the next publish. Map lines of fewer
than about 20 beats can end twice before the switch, and the second end
waits for it. The map line's end travels to the merger in a queue of sixteen line-end entries,
so the transform waits when sixteen map lines lie between it and the merger.

Fold
~~~~

Moving the filter's reference by D lines (D16 = sext16(16 D)) keeps every
transformed position, up to rounding, and carries the covariance along
(P' = F P F^T with F[0][2] = -D/2048 and F[1][3] = +D/2048). With
g(v) = smul(v, D16) and P read symmetrically:

.. code-block:: none

   dx = dx - g(a)
   dy = dy + g(b)
   T[0][j] = P[0][j] - g(P[2][j])     j = 0..3
   T[1][j] = P[1][j] + g(P[3][j])
   T[2][j] = P[2][j],  T[3][j] = P[3][j]
   P'[i][0] = T[i][0] - g(T[i][2])    i = 0
   P'[i][1] = T[i][1] + g(T[i][3])    i = 0, 1
   P'[i][j] = T[i][j]                 j = 2, 3, i <= j
   ref = ref + D

Measurement update
~~~~~~~~~~~~~~~~~~

A measurement comes from one window: the summed moments M0, Mx, My of the
four channels, the window origin (wx, wy) and the nominal bead centre (xf, yf)
of its table entry. If M0 < ``MIN_M0``, or ``KALMAN_EN`` is 0, it is rejected
and nothing changes. Otherwise:

.. code-block:: none

   cx = wx * 2^20 + floor(Mx * 2^20 / M0)
   cy = wy * 2^20 + floor(My * 2^20 / M0)
   fold by D = sext12(yf - ref)                  then ref = yf
   P[i][i] = P[i][i] + Q[i]                      i = 0..3

   x update (H = [1, 0, 0, 0]):
     nu   = cx - (xf * 2^20 + dx)
     u[i] = P[i][0]
     S    = u[0] + R
   y update (H = [0, 1, h16/32768, 0], h16 = 16 xf - 8192):
     nu   = cy - (yf * 2^20 + dy + smul(a, h16))
     u[i] = P[i][1] + smul(P[i][2], h16)
     S    = u[1] + smul(u[2], h16) + R

   each update, if S > 0:
     inv  = recip(S)
     K[i] = mul(u[i], inv)
     s[i] = s[i] + mul(K[i], nu)
     P[i][j] = P[i][j] - mul(K[i], u[j])         i <= j

The y update starts from the state and covariance that the x update left. A
scalar update with S <= 0 is skipped; a measurement whose two updates are
both skipped still counts as applied and is published. A measurement with
M0 = 0 is always rejected. A load during an update ends the update, which is
then neither counted nor published unless it has already published its
state. The filter publishes as soon as the state is final, and finishes the
covariance in the next few cycles. It publishes (s, ``ref``) to the
transform and the scheduler as one set. An applied measurement counts
in ``UPDATES`` bits 15:0, a rejected one in bits 31:16. The update, with its
fold, must take at most 100 cycles.

Fiducial tracking
-----------------

The scheduler works only while ``table_valid`` is set and ``FID_COUNT`` is
not 0. It takes the table entries in order, wrapping after the last. Setting
``table_valid`` starts the scheduler at entry 0. For the head entry (xf, yf)
it places the 8x8 window around the transformed centre:

.. code-block:: none

   D16 = sext16(16 (yf - ref)),  h16 = 16 xf - 8192
   xq = xf * 2^20 + dx - smul(a, D16)
   yq = yf * 2^20 + dy + smul(a, h16) + smul(b, D16)
   wx = (xq >>> 20) - 3,  wy = ((yq >>> 20) - 3) mod 4096

It uses the state published last, and recomputes the window whenever a new
state is published while the entry waits. With L the line count of the most
advanced channel and e = (wy - L) mod 4,096, the entry waits while e > 2 and
e < 2,048, and is issued on a free slot once e is 1 or 2. It is skipped and
counted in ``FID_SKIPPED`` if e is 0 or at least 2,048 (late), if wx < 0 or
wx + 7 > 1023 once e is 1 or 2, or if it is still waiting for a slot when e
reaches 0. So every entry is judged once, as the scan reaches it.

The entry that the wrap reaches belongs to the next pass of the scan, about
4,096 lines later, and is neither issued nor counted until that pass comes.
If its e is 1 or 2 when it is first placed after the wrap, it waits until e
has been 0 or at least 2,048 (the scan has passed its window) and then until
e is below 2,048 again. If its e is 0 or at least 2,048 then, it waits only
for the second. From then on it is judged as above.

Each channel's window slot then sums, over the pixels of columns wx to wx + 7
and lines wy to wy + 7 that it receives after the command:

.. code-block:: none

   v  = max(p - BACKGROUND, 0)
   M0 = sum of v,  Mx = sum of v (x - wx),  My = sum of v ((line - wy) mod 4096)

It closes the slot on the window's last pixel and sends the moments. The top
adds the four channels' moments of a slot and, once all four are in, divides
for the centroid and passes the measurement to the filter. The slot is freed
when its measurement is taken into the measurement register. Clearing
``table_valid`` sends no cancel command: windows still open are summed and
dropped, and counted nowhere. Window placement is serial and takes about 50
cycles an entry. Measurements reach the filter in the
order in which their windows complete; a measurement that arrives while the
filter is busy waits for it.

A bead that lies wholly inside the window on a background at or below
``BACKGROUND`` gives the same centroid wherever the window sits, since
wx + Mx/M0 does not depend on wx. The tests rely on this, so that a window
placed with a slightly older state measures the same.

Fiducial loop monitor
~~~~~~~~~~~~~~~~~~~~~

``LOOP_LAST`` and ``LOOP_MAX`` count the cycles from the window's last pixel at
the west pins to the cycle in which the first beat transformed with the state
that its measurement produced (``pos_update``) has been taken by all four
channels. The start is the earliest of the four channels: each ``fid_res``
beat carries its age, and the top adds the register stages between the west
pins and that channel's pixel input, and the count is taken modulo 4,096
from the two 12-bit time stamps. Only measurements that found the filter
idle, and were applied, are counted.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - drives
   * - ``clk``
     - 6.45 ns (155 MHz)
     - 40 ns
     - all datapaths and SRAMs, the core side of every ring node
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - ring nodes and their register files

The clocks are asynchronous. Level signals cross in ``iex_sync``; multi-bit
values cross as held data under a request and acknowledge handshake whose
request and acknowledge go through ``iex_sync``, so only the handshake bits
are synchronized.

Each reset asserts asynchronously and releases through ``iex_reset_sync`` (two
stages) at the top, and through one more registered stage at each
partition's pins. In ``test_mode`` all of these pass the pin straight through.

Minimum reset length. A reset must reach every flop asynchronously, which
takes no clock, and its release must let the other domain finish any
handshake that was open. The slowest case is a core reset that cuts a
request from the ring side: the ring side sees the core's acknowledge drop
through two ``ring_clk`` stages (80 ns) and must then see it stay low for one
more handshake turn of two ``ring_clk`` cycles (80 ns) before the reset
releases. So each reset is held for at least 160 ns, four ``ring_clk``
periods, alone or together.

A core reset alone empties every pipeline, queue and FIFO, clears
``table_valid``, and after release reloads the Kalman state from the top's
register copy. The ring domain keeps its registers. A ring reset alone returns
the registers to their defaults and drops any frame in flight; the core keeps
its copy until the next apply.

Design-review cases settled here
--------------------------------

These are listed with their tests in the Filbert-IEX design review record.

* The filter keeps its state referenced to the last measured line and folds
  it, covariance included, whenever the reference moves. The transform moves
  only the offsets, per map line, from the published state, so moving the
  reference never changes a transformed position beyond rounding and never
  accumulates.
* After a core reset every source ends a discarded line with ``tlast``
  before it sends ``START_LINE``, so all four channels agree on the line
  index.
* A core reset invalidates the fiducial table.
* The ring's taken bit is in the status byte after the data, set when the
  whole frame has been accepted; an accepted table write stays staged until
  the core has taken it.
* Two map lines on one sweep, and a cluster behind the sweep, are handled as
  in "Line buffer and sweep".

Latency budgets
---------------

.. list-table:: Fiducial loop
   :header-rows: 1

   * - step
     - cycles
   * - west pin to the partition's pixel input register (east channels one
       relay more)
     - 2
   * - pixel input to the window accumulators and close
     - 4
   * - moments to the partition's output register and to the top
     - 3
   * - four-channel sum and centroid divide
     - 26
   * - fold and measurement update
     - 100
   * - new coefficients in the transform, for the oldest line and the
       next, and the switch
     - 15
   * - next beat through the transform to all four partitions
     - 8
   * - total, against 160
     - 158

.. list-table:: End to end
   :header-rows: 1

   * - step
     - cycles
   * - west pin to the bank write
     - 4
   * - line complete to the sweep start
     - 1
   * - sweep to the last word
     - 256
   * - read capture, row order, history, window select, filters
     - 13
   * - partition output to the east pin
     - 7
   * - total, against 320
     - 281

The end-to-end bound holds while the map and the output do not stall and no
word has more than ``LANES`` clusters completing. The loop bound holds with no
other update pending and the map FIFO not empty.

Floorplan
---------

The die is a rectangle of about 1.2:1 that holds the four channel copies
around a horizontal spine, which is the top's own region. The outline of each
level follows from a starting utilization of 62%: the cells and macros as
synthesized, over the core area that the level may fill. Until RTL freeze the
floorplan step works the outline out from every new netlist. At freeze the
numbers go into ``DIE_AREA`` and ``CORE_AREA`` of each level's
``config.mk``, and the outline stays put from then on.

Outline
~~~~~~~

The partition's core is its area at 62% with a height to width ratio of
0.685, snapped to the 0.48 um site and the 3.78 um row. The core stands one
row and two sites inside the die, so that no cell rail ends on the die edge.
The ratio 0.685 is the one at which the top comes out 1.2:1, as the
derivation below shows.

The top is two partitions wide plus the channel between them, which we round
up to 15.36 um (32 sites). The spine then takes the height that the top's own
cells and macros need at 62%. The two channels hold rows of the top too, so
their area counts as free. The spine may never be lower than the FIFO's two
rows and their shared pin channel (2 x 136.97 + 150 = 423.94 um). If it ever
is, the floorplan step raises it and prints a warning, and the utilization
check fails.

With the estimates of the architecture (27,000 cells a partition and 24,000
at the top, 15 um2 each, and the kit's macro sizes) this gives:

.. list-table::
   :header-rows: 1

   * - level
     - cells (um2)
     - macros (um2)
     - area at 62% (um2)
     - core (um)
     - die (um)
   * - partition
     - 405,000
     - 465,903
     - 1,404,682
     - 1431.84 x 982.80
     - 1433.76 x 990.36
   * - top
     - 360,000
     - 434,555
     - 1,281,540
     - spine 434.70 high
     - 2882.88 x 2415.42

The die is then 6.96 mm2 at 1.194:1. Note that the 7.0 mm2 cap leaves only
0.04 mm2. An earlier outline with 7.6 um margins round each partition came
to 7.05 mm2, which is why the margins are now one row and two sites.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit caa0cf1 (the design of d6e5549 with the scan
ports widened). The scan flops are swapped in after the floorplan, so the
outline counts every flop at its scan twin's area (``sg13g2_sdfrbpq_1`` is
63.5 um2 against 49.0 um2 for ``sg13g2_dfrbpq_1``). With the netlists of that
commit:

.. list-table::
   :header-rows: 1

   * - level
     - cells, scan flops counted (um2)
     - macros (um2)
     - core (um)
     - die (um)
     - die area (um2)
   * - partition
     - 577,812
     - 465,903
     - 1567.68 x 1073.52
     - 1569.60 x 1081.08
     - 1,696,863
   * - top
     - 726,284
     - 434,555
     - spine 582.12 high
     - 3154.56 x 2744.28
     - 8,656,996

The die is 8.66 mm2 at 1.150:1, against the 7.0 mm2 of the specification.
The partitions carry about 48,300 cells after layout and the top 65,500, against
the 27,000 and 24,000 planned; the lanes, the centroid unit and the fiducial
scheduler are the largest (runs/first-synthesis.rst). These figures are the
die-area goals of sign-off (``die_area_um2`` in ``signoff/*.toml``) and stand
in ``DIE_AREA`` and ``CORE_AREA`` of each ``config.mk``. The 7.0 mm2 cap is
missed and listed in ``signoff/pending``.

Partition
~~~~~~~~~

The five line buffer banks stand in one column against the east edge, all
R0, with their pins on the bottom edge. The core height is shared evenly, so
each bank sits over a pin channel of about 78 um that opens west toward the
lanes. The macro placer soft-blocks these channels. We open them to cells at
30% density, enough for the capture registers and the address and write
drivers that belong under the pins, while the lane logic stays out. With the
channels fully open the lanes crowded in and global routing overflowed at
the channel mouths.

Every signal pin (314 of them) sits on the south edge in the west half, on
Metal2. In the top that edge faces the spine.

Top
~~~

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - pin group
   * - ``u_channel0``
     - upper west
     - R0
     - south edge, west half
   * - ``u_channel1``
     - lower west
     - MX
     - north edge, west half
   * - ``u_channel2``
     - upper east
     - MY
     - south edge, east half
   * - ``u_channel3``
     - lower east
     - R180
     - north edge, east half

So the west copies bring their pins to the spine's west end and the east
copies to its east end. The FIFO banks form two facing rows along the
spine's edges, each flush with the partitions beside it (one halo away), the
upper row R0 and the lower row MX, with their pins toward the channel
between them, which holds the transform. The banks of a row stand 60 um
apart, in line with the channel between the lower partitions, up which the
south ports' nets and the partitions' clock chains run. The ID banks (0 and
2) take the east side, nearer the merger, and the position banks (1 and 3)
the west side. The fiducial table is placed R0 in the middle of the west
end, clear of the FIFO channel's mouth and of the input registers by the
west pins.

The rows first stood in the middle of the spine around a 150 um channel.
The top's cells then also filled the strips between the rows and the
partitions, and each net between a strip and the channel crossed a bank,
over which only Metal5 and TopMetal1 are free: detailed routing ended with
1,818 violations over the banks. With the rows at the edges it routes clean
(runs/top-floorplan.rst). The spine's least height (two rows and a 150 um
channel) stands as before.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - where
   * - west
     - ``pix*``, ``cmap_*``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - the spine's height, Metal3 and Metal5
   * - east
     - ``inten_*``
     - the spine's height, Metal3 and Metal5
   * - south
     - ``clk``, ``rst_n``, ``ring_*``
     - the channel between the lower partitions, Metal2 and Metal4

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - grid
     - supply pins
   * - partition
     - Metal2 to Metal5 (Metal1 for pin access)
     - Metal1 rails, TopMetal1 straps 2.2 um at 37.8 um, Metal5 straps
       2.0 um at 20 um over each bank's Metal4 supply pins
     - TopMetal1
   * - top
     - Metal2 to TopMetal1
     - Metal1 rails, TopMetal1 strap pairs 2.2 um at 75.6 um, TopMetal2
       straps 5.0 um at 40 um, SRAM straps as in the partition
     - TopMetal2

One TopMetal1 pair runs up the middle of the channel between the partitions.
It feeds the channel's rows and joins the TopMetal2 straps over the upper and
lower partitions to those of the spine. TopMetal2 drops onto the partitions'
TopMetal1 pins. Static IR drop has not been analysed yet.

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan`` holds each placed level and its ``config.mk`` to the
targets below, and ``make check-floorplan-cases`` shows that it fails on a
copy of the partition's settings at 70%. A known miss is listed in
``signoff/pending`` as ``floorplan_ITEM`` with its figure and reason, for
example ``floorplan_die_area``. The check then prints it as listed and still
passes, while any miss that is not listed fails it.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - starting utilization
     - 62% within one point, netlist as synthesized over the free core
   * - die aspect (top)
     - 1.2:1 within 0.06
   * - die area (top)
     - at most 7.0 mm2
   * - channels between partitions
     - at most 30 um
   * - pin edges
     - as in the tables above
   * - routing layers
     - ``MAX_ROUTING_LAYER`` and signal pins as in the table above, supply
       pins on TopMetal1 (partition) and TopMetal2 (top)
   * - orientations
     - banks R0, partitions as above, FIFO rows R0 and MX, table R0

Constraints
-----------

Each level has one SDC, ``constraints/iex_channel.sdc`` and
``constraints/filbert_iex.sdc``, and the variable ``IEX_MODE`` picks the
mode. The flow uses a third mode, ``flow``, with the func clocks and
``scan_en`` left free, so that placement and the clock tree step also repair
hold on the shift paths.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 6.45 ns
     - 40 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
   * - ``flow``
     - 6.45 ns
     - 40 ns
     - free
     - 0

A sign-off configuration names a mode as, for example::

   [[mode]]
   name = "shift"
   sdc = ["constraints/iex_channel.sdc"]
   vars = { IEX_MODE = "shift" }

Both levels use 0.2 ns setup and 0.05 ns hold uncertainty, 5% early and late
derates on cells and nets, an ``sg13g2_buf_4`` driver on every input and
20 fF on every output. Port delays count from the mean clock arrival at the
registers (``at_mean_arrival``). ``IEX_DRIVERS=0`` leaves the drivers out
when we write the partition's timing views, since their cell would count
into every arc. The top's port budgets are the specification's limits and
stand in the SDC as given.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition input goes straight into a register at its pin, and every
output leaves one. The other end is a pipeline register of the top, or for
the ring the next partition's node. So each boundary path is a full cycle
that the two levels share.

For the core interfaces we give the partition 1.25 ns of the cycle: a port
buffer, a few microns of wire and the setup of a scan flop (0.25 ns) on the
way in, or clock to output (0.45 ns) and a port buffer on the way out, all
with the 5% derate. That leaves the top 6.45 - 0.2 - 1.25 = 5.0 ns, which is
the partition's input and output delay. The top spends it on its own clock
to output or setup and on the wire through the spine. An east channel's
pixel and position paths cross most of the die's width, about 2 mm, so they
take the relay register that the architecture allows. The top's fastest
register has a clock to output of about 0.1 ns at the fast corner, so inputs
have a 0.1 ns minimum, and outputs a 0.0 ns one.

The ring runs from node to node with no top register between, at 40 ns. Each
node keeps the top's 16 ns ring budget for itself, which leaves 8 ns for the
wire between two partitions, so the ring ports have 40 - 16 = 24 ns outside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ns)
     - output max / min (ns)
   * - ``pix_*``, ``pos_*``, ``res_*``, ``fid_*``, ``line_count``,
       ``ready``, ``rst_n``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk``
     - 5.0 / 0.1
     - 5.0 / 0.0
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``scan_in[6]``,
       ``scan_out[6]``
     - ``ring_clk``
     - 24.0 / 0.1
     - 24.0 / 0.0
   * - ``scan_en`` (flow mode only)
     - ``clk``
     - 0.0 / 0.0
     -

``rst_n`` and ``ring_rst_n`` come from the top's synchronizers, so they are
timed like any other input into the partition's reset registers.

At the top, scan chains 0 to 9 shift on ``clk`` and chains 10 and 11 on
``ring_clk``, with the west edge's 3.2 ns and the ring's 16 ns, as "Test"
below explains.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - level
     - reason
   * - ``set_max_delay -ignore_clock_latency`` 6.45 ns between ``clk`` and
       ``ring_clk``, both ways, with ``set_false_path -hold``
     - both
     - only synchronized handshake bits cross, and the data they qualify is
       held; one core period keeps that data settled before the request is
       seen
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` and
       ``ring_rst_n``, 6.45 ns (20 ns in shift), with ``set_false_path
       -hold``
     - top
     - asynchronous assertion into the synchronizers; in shift the bypass
       reaches every flop while the tester holds the resets high
   * - ``set_max_delay -ignore_clock_latency`` 6.45 ns from ``channel_id``,
       with ``set_false_path -hold``
     - partition
     - the top ties it to a constant for each copy, and it feeds both clock
       domains without a register
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both
     - the tester holds them for a whole mode

Test
----

Every flip-flop is a scan flop with the same reset (``sg13g2_sdfrbpq_1`` or
``_2`` in place of ``sg13g2_dfrbpq_1`` or ``_2``), and the clock gates take
``scan_en`` as their test enable. The approved list has no latch, so a chain
never changes clock. Each chain stays in one domain and one level, and no
segment of a level is longer than 600 flops.

We swap the flops in the layout flow, after the floorplan and before the
power grid, and tie their scan data low. After the first global placement,
the one without pins, each domain's flops are ordered in a serpentine across
the level's shorter side and cut into chains of equal length. Stitching
there lets the pin placer put each chain's ports near its ends and lets the
full placement pull each chain together. The same step removes the RTL's tie
on ``scan_out``. A segment never ends on the first stage of an ``iex_sync``
or ``iex_reset_sync``, because that stage would then drive a port or a
partition pin, and the crossing check fails on it. The stitch writes
``scan_chains.txt`` into the level's build folder, and the scan shift
simulation reads the chains from there.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops
     - length
   * - partition
     - ``scan_in[5:0]`` to ``scan_out[5:0]``
     - ``clk``
     - 3,551
     - 591 to 592
   * - partition
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``ring_clk``
     - 126
     - 126
   * - top
     - ``scan_in[9:0]`` to ``scan_out[9:0]``
     - ``clk``
     - 5,762 own, 14,204 in partitions
     - 1,993 to 1,997
   * - top
     - ``scan_in[11:10]`` to ``scan_out[11:10]``
     - ``ring_clk``
     - 632 own, 504 in partitions
     - 568

At the top the partitions' chains are segments. Each top chain fills with
partition segments up to an even share of its domain, and the top's own
flops make up the rest in segments of up to 600. Chains 0 to 7 each hold
three segments of one partition and about 220 top flops near it, chains 8
and 9 hold top flops alone, chain 10 takes the four partitions' ring chains
and chain 11 the top's ring registers.

The core domain holds 19,966 flops and the ring domain 1,136, so ten core
chains and two ring chains come to 1,997 and 568 flops at most. Eleven core
chains and one ring chain would shorten the longest chain to 1,816 flops, a
shift about 9% shorter. We keep ten and two, which the constraints already use,
until test time is budgeted.

``scan_en`` fans out to every scan flop and clock gate and gets its buffer
tree from the placement's repair. The flow mode times it as an input at the
start of the ``clk`` cycle, so that the tree meets the cycle and hold repair
also sees the shift paths.
