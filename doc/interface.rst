Filbert-IEX interface
=====================

This document gives everything that can be seen at the ports of ``filbert_iex``
and ``iex_channel`` and in the configuration registers. A testbench can be
written from it and from the arithmetic in the specification (Filbert-IEX
specification, sections "Arithmetic" and "Fiducial tracking").

All stream ports follow AXI4-Stream rules: a beat moves in a cycle in which
``tvalid`` and ``tready`` are both high, a source never withdraws ``tvalid`` or
changes ``tdata``/``tlast`` while it waits, and ``tready`` may depend on nothing
that the source drives in the same cycle. Every top-level input is registered
next to its pin and every output comes from a register.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 155 MHz (6.45 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``pix0_tdata`` .. ``pix3_tdata``
     - in
     - 48
     - clk
     - four 12-bit pixels, pixel *k* of the beat in bits ``12k+11:12k``
   * - ``pixN_tvalid``, ``pixN_tlast``
     - in
     - 1
     - clk
     - ``tlast`` marks beat 255, the last of a line
   * - ``pixN_tready``
     - out
     - 1
     - clk
     -
   * - ``cmap_tdata``
     - in
     - 128
     - clk
     - two map slots, see "Cluster map"
   * - ``cmap_tvalid``, ``cmap_tlast``
     - in
     - 1
     - clk
     - ``tlast`` marks the last beat of a map line
   * - ``cmap_tready``
     - out
     - 1
     - clk
     -
   * - ``inten_tdata``
     - out
     - 192
     - clk
     - two records, see "Intensity records"
   * - ``inten_tvalid``, ``inten_tlast``
     - out
     - 1
     - clk
     - ``tlast`` on the beat that holds the last record of a map line
   * - ``inten_tready``
     - in
     - 1
     - clk
     -
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring bytes in
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     -
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring bytes out
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; reset synchronizers pass their pin through
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 12
     - clk or ring_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - clk or ring_clk
     - scan chain outputs, driven low in the RTL and by the chains once
       they are stitched in the layout (chains 0 to 9 on ``clk``, 10 and 11
       on ``ring_clk``)

Pixels
~~~~~~

A line is 1,024 pixels in 256 beats. Pixel *k* of beat *b* has column
``x = 4b + k``. Every beat moves one word into the line buffer. ``tlast`` must
be high on beat 255 and only there. A beat 255 without ``tlast``, or ``tlast``
on another beat, is a framing error: the channel counts it in ``FRAME_ERRORS``
and drops beats up to and including the next ``tlast``, then starts the next
line at beat 0. A beat with an early ``tlast`` ends the drop itself, so the
next beat starts a line at beat 0. The line index advances after every
completed line and wraps at 4,096. Beats of a line that ends in a framing
error, up to the error, still count in open fiducial windows.

Cluster map
~~~~~~~~~~~

Each beat holds two slots. Slot *s* is ``cmap_tdata[64s+63:64s]``:

.. list-table::
   :header-rows: 1

   * - bits of the slot
     - field
     - format
   * - 31:0
     - cluster ID
     - opaque, returned in the record
   * - 45:32
     - x
     - unsigned 10.4 pixels, 0 to 1023.9375
   * - 46
     - empty
     - 1 marks an unused slot
   * - 47
     - reserved
     - must be 0, ignored
   * - 63:48
     - y
     - unsigned 12.4 lines, nominal line index modulo 4,096

A map line holds the clusters of one nominal line, in increasing x, and ends
with ``cmap_tlast``. Every slot of the line, empty ones included, carries the
same integer part of y, and the transform takes the line's y from slot 0 of
its first beat.
Only the second slot of a line's last beat may be empty. A beat with both
slots empty is allowed and gives a beat of two empty records, which lets an
upstream send a map line with no clusters.

Intensity records
~~~~~~~~~~~~~~~~~

Each output beat holds the records of one map beat, in the same order. Record
*s* is ``inten_tdata[96s+95:96s]``:

.. list-table::
   :header-rows: 1

   * - bits of the record
     - field
   * - 31:0
     - cluster ID of slot *s*
   * - 47:32
     - intensity of channel 0
   * - 63:48
     - intensity of channel 1
   * - 79:64
     - intensity of channel 2
   * - 95:80
     - intensity of channel 3

An intensity is unsigned 12.4 pixel units, clamped to 0 to ``0xFFFD``. Two
codes are reserved:

.. list-table::
   :header-rows: 1

   * - code
     - given when
   * - ``0xFFFF``
     - the cluster's taps fall outside the strip (column below 0 or above
       1023), or its transformed y lies outside the four rows of the sweep
       that serves its map line; counted in each channel's ``RESERVED_COUNT``
   * - ``0xFFFE``
     - the slot is empty; the ID field is the one given in the map

Every map beat gives exactly one output beat, so every cluster gets exactly
one record, in map order. ``inten_tlast`` is high on the beat made from a map
beat that had ``cmap_tlast``.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring carries frames of seven bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. A frame starts only on a byte that follows a cycle with
``ring_in_valid`` low, so frames are separated by at least one idle cycle, and
a node that comes out of reset in mid-frame ignores bytes until the next idle
cycle. Because an upstream node that leaves reset sends idle cycles that can
reach a downstream node just ahead of a cut frame's tail, a node counts no
idle cycle in the first seven ``ring_clk`` cycles after its own reset; a frame
sent in that time may be dropped, but is never misframed. The ring passes through the top's node, ``u_channel0`` to
``u_channel3``, and the top's exit register, and each of those six stages adds
one ``ring_clk`` cycle. A frame therefore leaves ``ring_out_*`` six cycles after
it entered.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0, header
     - bits 7:5 node (0 top, 1 to 4 channel 0 to 3, 7 every node), bits 4:3
       operation (0 write, 1 read request, 2 read collect, 3 no operation),
       bits 2:0 zero
   * - 1, address
     - register address
   * - 2 to 5, data
     - 32-bit data, least significant byte first
   * - 6, status
     - bit 0 taken, bit 1 read data valid, bits 7:2 zero; the host sends 0

Only the node that a frame names changes it, and only in bytes 2 to 6. A node
decides when the status byte arrives, with the whole frame in hand, and sets
``taken`` only if it accepted the frame:

* a write is taken if the register exists and is writable and, for a write
  that must cross into the core (``TABLE_DATA``, ``CTRL`` bits that act in the
  core), the core is out of reset and the node's staging register is free;
* a read request is taken if no read is pending in the node; the node then
  starts the read, which may cross into the core and take up to 2 us;
* a read collect is taken always; the node puts the result of the last read
  request into the data bytes and sets ``read data valid`` if that read has
  completed (then clears it), else leaves the data bytes as they came.

A frame for node 7 is handled by every node, and ``taken`` is the OR of the
nodes' answers; a read collect for node 7 returns the last completed read in
ring order. Reads of write-only or missing addresses are taken and return 0,
a read of a core status register while the core is in reset completes at once
with 0, no-operation frames are taken, and a new read request replaces a
result that was not collected. While a register copy crosses into the core
(about three ``ring_clk`` cycles after an apply), writes to the copied
registers are not taken. The copy taken when the core leaves reset blocks
them in the same way, and can end a few ``ring_clk`` cycles after ready. A
frame that no node takes leaves the ring unchanged, so the host sees
``taken`` = 0 and repeats it. A ring reset drops any frame in
flight: bytes of a frame cut by a reset never set ``taken``.

Reset and readiness
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through
two-stage synchronizers. Each must be held low for at least 160 ns (four
``ring_clk`` periods). While ``rst_n`` is low, and after it until the block is
ready, ``pixN_tready``, ``cmap_tready`` and ``inten_tvalid`` are low. While
``ring_rst_n`` is low, ``ring_out_valid`` is low and no frame is taken.

The block is ready after a core reset when every channel is out of reset and
all five nodes hold a fresh copy of their registers (read from the ring
domain over a handshake). If the ring domain is in reset at that time, the
copies are taken once it leaves reset. The Kalman start state is loaded from
the top's copy. Each pixel input then drops beats up to and including the
first ``tlast`` and counts the next line as ``START_LINE``. The pixel sources
must therefore send, after a core reset, one discarded line that ends with
``tlast`` (a single beat with ``tlast`` is enough when a source was between
lines), and then line ``START_LINE``.

A core reset also clears ``table_valid``: the fiducial table is taken as lost,
because the reset can cut an SRAM access inside its hold time. The scheduler
stays off until the host has written the table again and set
``CTRL.table_valid``.

A ring reset alone returns the ring-domain registers to their defaults and
drops any frame in flight. The core goes on with the copy it holds until the
next apply. An apply that was taken just before the ring reset either lands
whole or not at all, so afterwards the core and the filter's start state hold
either the old copy or the complete new one, never reset values.

Registers
---------

Registers live in the ring domain. The core works on a copy that is refreshed
when the core leaves reset and when ``CTRL.apply`` is written. Read-only
status registers are sampled from the core when a read request reaches them.
``INFO`` is a constant of the ring domain and reads the same while the core is
in reset. Bits outside a field read as 0 and are ignored on write. Reset
values are given in hexadecimal.

Top node (node 0)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``INFO``
     - RO
     - 0x00040002
     - bits 15:0 lanes per channel, bits 23:16 channels
   * - 0x01
     - ``CTRL``
     - WO
     - 0
     - bit 0 apply (copy this node's registers into the core; a write to
       node 7 applies every node), bit 1 load the Kalman state from ``X0``
       to ``P0`` with the apply (bit 1 alone does nothing), bit 2 set
       ``table_valid``, bit 3 clear ``table_valid`` (clear wins when both
       are set)
   * - 0x02
     - ``STATUS``
     - RO
     -
     - bit 0 ready, bit 1 ``table_valid``, bit 2 Kalman busy
   * - 0x03
     - ``KALMAN_EN``
     - RW
     - 0
     - bit 0 enables measurement updates
   * - 0x04 to 0x07
     - ``X0_DX``, ``X0_DY``, ``X0_A``, ``X0_B``
     - RW
     - 0
     - start state, Q11.20
   * - 0x08 to 0x0B
     - ``P0_DX`` to ``P0_B``
     - RW
     - 0x00100000
     - start covariance diagonal, Q11.20 (off-diagonal start at 0)
   * - 0x0C to 0x0F
     - ``Q_DX`` to ``Q_B``
     - RW
     - 0
     - process noise added to the diagonal before each measurement
   * - 0x10
     - ``R``
     - RW
     - 0x00004000
     - measurement noise, Q11.20 square pixels
   * - 0x11
     - ``REF0``
     - RW
     - 0
     - bits 11:0 start reference line
   * - 0x12
     - ``FID_COUNT``
     - RW
     - 0
     - bits 8:0 entries in the fiducial table (0 to 256)
   * - 0x13
     - ``MIN_M0``
     - RW
     - 0x40
     - bits 17:0 least summed M0 for a measurement; M0 = 0 is always
       rejected
   * - 0x14
     - ``TABLE_ADDR``
     - RW
     - 0
     - bits 7:0 next table entry to write
   * - 0x15
     - ``TABLE_DATA``
     - WO
     -
     - writes the entry at ``TABLE_ADDR`` and increments it
   * - 0x20 to 0x23
     - ``STATE_DX`` to ``STATE_B``
     - RO
     -
     - current state, Q11.20
   * - 0x24
     - ``STATE_REF``
     - RO
     -
     - bits 11:0 current reference line
   * - 0x25
     - ``UPDATES``
     - RO
     -
     - measurements applied (bits 15:0), rejected (bits 31:16)
   * - 0x26
     - ``LOOP_LAST``
     - RO
     -
     - fiducial loop cycles of the last update
   * - 0x27
     - ``LOOP_MAX``
     - RO
     -
     - largest fiducial loop cycles since reset
   * - 0x28
     - ``FID_SKIPPED``
     - RO
     -
     - table entries skipped (window off the strip, late, no free slot),
       bits 15:0, stops at 0xFFFF

A fiducial table entry holds the nominal centre of one bead: bits 9:0 column
x, bits 21:10 line y, bits 31:22 zero. Entries are in increasing y (taken
modulo 4,096 from the first), and the scheduler goes through entries 0 to
``FID_COUNT`` - 1 and then starts again at 0 for the next pass of the scan.

Channel nodes (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``INFO``
     - RO
     - ``LANES`` << 16 | N (0x0002000N at the default)
     - bits 3:0 channel number N, bits 23:16 lanes (2)
   * - 0x01
     - ``CTRL``
     - WO
     - 0
     - bit 0 apply
   * - 0x02
     - ``STATUS``
     - RO
     -
     - bit 0 ready, bit 1 resynchronizing after reset or framing error
   * - 0x03
     - ``START_LINE``
     - RW
     - 0
     - bits 11:0 line index given to the first line after a core reset
   * - 0x04
     - ``BACKGROUND``
     - RW
     - 0
     - bits 11:0 subtracted from every pixel in fiducial windows
   * - 0x10
     - ``LINE_COUNT``
     - RO
     -
     - bits 11:0 current line index
   * - 0x11
     - ``FRAME_ERRORS``
     - RO
     -
     - framing errors since reset (16 bits)
   * - 0x12
     - ``RESERVED_COUNT``
     - RO
     -
     - clusters given ``0xFFFF`` since reset (16 bits)

A status counter stops at its largest value. Writes to read-only or missing
addresses are not taken.

Partition ports
---------------

Every input of ``iex_channel`` goes into a register at its pin, and every
output comes from a register, except the clocks, resets, ``test_mode``,
``scan_en`` and the static ``channel_id``. The partition's reset register
follows ``rst_n`` in ``test_mode``.

Handshakes across the boundary (``pix``, ``pos``, ``res``) use registered
ready: a beat moves in a cycle in which ``valid`` is high and ``ready`` was
high in the cycle before. A receiver therefore keeps room for every beat that
can arrive in the two cycles after it lowers ``ready``. Only the first beat's
``pos_sweep`` of a map line is used.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - clocks and the synchronized resets from the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
   * - ``channel_id``
     - in
     - 2
     - tied at the top (0 to 3); the channel's ring node is node
       ``channel_id`` + 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7
     - chains 0 to 5 on ``clk``, chain 6 on ``ring_clk``
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tready``
     - in, out
     - 48, 1, 1, 1
     - pixel stream, as at the top
   * - ``pos_data``
     - in
     - 64
     - slot *s* in bits ``32s+31:32s``: x' in bits 15:0 and y' in bits 31:16,
       both signed 12.4; x' = ``0x8000`` marks an empty slot, and a cluster
       at -2,048.0 is sent as ``0x8001``, off the strip as well
   * - ``pos_sweep``
     - in
     - 12
     - the sweep that serves the beat's map line
   * - ``pos_last``
     - in
     - 1
     - last beat of a map line
   * - ``pos_update``
     - in
     - 1
     - first beat transformed with new coefficients
   * - ``pos_valid``
     - in
     - 1
     -
   * - ``pos_ready``
     - out
     - 1
     - room for an ordinary beat
   * - ``pos_ready_update``
     - out
     - 1
     - room for a beat with ``pos_update``, which may use the queue's
       last entry
   * - ``res_data``
     - out
     - 32
     - two intensities of one map beat, slot 0 in bits 15:0
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     -
   * - ``fid_cmd_valid``, ``fid_cmd_open``
     - in
     - 1
     - open (or, with ``open`` = 0, cancel) a window slot
   * - ``fid_cmd_slot``, ``fid_cmd_x``, ``fid_cmd_y``
     - in
     - 3, 10, 12
     - slot, and the window's first column and first line
   * - ``fid_res_valid``, ``fid_res_slot``
     - out
     - 1, 3
     - moments of a closed window
   * - ``fid_res_m0``, ``fid_res_mx``, ``fid_res_my``
     - out
     - 18, 21, 21
     - the window's moments in this channel
   * - ``fid_res_age``
     - out
     - 8
     - cycles from the window's last pixel in the pixel input register to
       this beat in the output register
   * - ``line_count``
     - out
     - 12
     - index of the line being received
   * - ``ready``
     - out
     - 1
     - out of reset and holding a fresh register copy
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
     - in, out
     - 8, 1, 8, 1
     - ring, one ``ring_clk`` cycle through the node

``fid_res`` has no ready: the top takes one beat from each channel in every
cycle. A channel sends at most one ``fid_res`` beat per cycle, oldest first,
and windows that close on the same beat in slot order. A pixel beat counts
for a slot from the cycle of the slot's command on. A command for a slot
whose result is still waiting drops that result. ``line_count`` shows
``START_LINE`` while the input resynchronizes after a reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two map lines select the same sweep
     - the second is served by the next sweep, and its clusters take the
       outer-interval phases; a cluster outside that sweep's rows gets
       ``0xFFFF``
   * - A map line selects a sweep that has passed
     - it is served by the current sweep, as above
   * - A map line selects a later sweep
     - the sweeps before it run empty and free their banks at once
   * - A cluster's last-tap word is behind the sweep (coefficients changed
       within a map line)
     - the sweep moves its read address back to the cluster's words, refills
       the history and serves it; banks are freed only after the map line's
       last cluster
   * - More than ``LANES`` clusters complete on one word
     - the sweep holds the word until all are issued
   * - A pixel write into a bank that a sweep still reads
     - ``pix_tready`` is low until that sweep is done
   * - Two fiducial windows close on the same beat
     - the channel sends them in slot order on consecutive cycles
   * - A window command for a slot that is still open
     - the slot restarts with the new origin; the old window sends nothing
   * - A load (``CTRL`` apply with load) during a Kalman update
     - the update ends, neither counted nor published unless it has already
       published its state
   * - A table write frame while the core is in reset
     - not taken
   * - A table write while the previous one waits in the staging register
     - not taken
   * - Ring write and core apply in the same ``ring_clk`` cycle
     - the apply copies the registers as they were before the write
