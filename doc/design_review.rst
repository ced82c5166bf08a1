Filbert-IEX design review record
================================

The plan was reviewed against the requirements for ordinary operation, limits,
errors and mode changes, and budgets. Each row gives the failing case, its
severity, what the design does about it, and the test or run that covers it.
Bench runs are named as in the test plan (tb/README.rst). A row whose test or
run is not in place yet says so in its last column.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With dy = 0.45, map line 1000 holds A (100.0, 1000.70) then B
       (200.0, 1000.20). A lands on line 1001 and B on 1000, so an in-order
       queue that picks rows per cluster loses B and about half of every
       line.
     - high
     - Each map line is served whole by the sweep chosen from its reference
       point, and each cluster takes its own vertical phase over the three
       intervals of the sweep's rows (48 phases). Records stay in map order.
     - bench ``+test=edges``: the failing case and a yaw drift across a line
       boundary, no reserved code
   * - R2
     - After a core reset the top's ports open while the partitions are still
       in reset, and the first beat is transformed with reset values.
     - high
     - Ports stay closed until every partition is ready and all five nodes
       hold a fresh register copy; the Kalman start state loads from it.
     - bench ``+test=resets``: an access on every port in its first ready
       cycle after each reset; in every run a pixel port takes its first
       64 beats after a core reset without a stall, which fails when a port
       opens before its partition is ready; bench ``+test=start_state``:
       every record after a reset comes from the start state, with the
       first map line on nominal line 0 or 1
   * - R3
     - A table write during a core reset looks taken but is lost; a read
       cannot return within one ``ring_clk`` cycle.
     - medium
     - Taken bit set only on acceptance (now in a status byte after the
       data, see S6), posted reads, staged table writes.
     - bench ``+test=ring``: table writes and reads during and after each
       reset, taken bit checked
   * - R4
     - A core reset in mid-line loses line alignment between the map and the
       pixels.
     - medium
     - Each pixel input drops beats through the first ``tlast`` and starts
       at ``START_LINE``. A ring node accepts a header only after an idle
       cycle.
     - bench ``+test=resets``: mid-line core reset with different offsets,
       and a ring reset in mid-frame
   * - R5
     - Scan shift through the synchronizers and partition reset registers
       resets the domain being shifted.
     - medium
     - In ``test_mode`` they pass the reset pin through; no chain ends on a
       synchronizer's first stage.
     - scan shift simulation through every chain of the stitched netlists
       with ``test_mode`` passing the resets through (``make scan-shift``):
       all seven partition chains on the routed netlist and all twelve top
       chains pass; it fails with ``test_mode`` low and on a broken link
   * - R6
     - The 4,096-line wrap of y steps yaw and scale.
     - high
     - Yaw and scale act on the signed distance from the filter's reference
       line, modulo 4,096, in the transform, the window placement and the
       measurement alike.
     - bench ``+test=edges``: a run across the wrap with yaw and scale set
   * - R7
     - At full rate the first beat after an update waits for queue space
       (166 against 160 cycles).
     - medium
     - Each position queue keeps one entry for a ``pos_update`` beat.
     - bench ``+test=fiducial``: full queues and a map that ends at x = 860,
       ``FIGURE fiducial_loop_cycles`` 122 against 160, and ``LOOP_LAST``
       checked against the pins
   * - R8
     - ``cmap_tlast`` has no place in the FIFO entry.
     - medium
     - Kept in bit 15 of the first x and carried to the merger by a side
       queue.
     - bench checks ``inten_tlast`` on every map line
   * - R9
     - The die exceeds 7.0 mm2 once boundary registers are counted.
     - high
     - Boundaries registered once, on the partition side; narrow channels;
       flop budgets of about 2,600 a partition and 2,800 at the top.
     - first synthesis counts by unit (runs/first-synthesis.rst): 3,371 flops
       a partition and 6,155 at the top. The die at RTL freeze, from 62%
       starting utilization with every flop at its scan twin's area, is
       3154.56 x 2744.28 um (8.657 mm2). Open, listed in signoff/pending
   * - R10
     - The spine's west end is overfull with the FIFO centred.
     - medium
     - The Kalman filter sits at the east end.
     - placement density map of the top (``runs/filbert_iex_density.png``,
       ``make pictures``). Open: the placer puts the filter's registers at
       the west end and the scheduler's at the east end. Regions holding them
       where the floorplan wants them cost 1.8 ns of placed setup and were
       dropped (runs/top-route.rst)
   * - R11
     - An SRAM clock advance of 0.6 ns misses the macros' input hold.
     - medium
     - Advance of 0.85 to 1.2 ns at slow and at least 0.37 ns at fast,
       measured by a project script that fails outside the window.
     - clock-advance script at both corners (``make check-sram-advance``,
       in continuous integration with its failing case) and the hold-buffer
       share (``make check-targets``). The timing repair after the tree
       placed the design again and spread the registers that talk to one
       bank by up to 0.47 ns against a window of 0.35 ns. The flow now
       holds the tree and its registers in place through that repair, aims
       the taps for routing and trims them on the routed partition
       (runs/sram-clock-advance.rst). On the partition signed off at commit
       bc285e5 all five banks were inside the window. On the partition of
       the flow of commit 6e4aa76, whose tap step sizes up a capture
       group's clock subtree and moves the earliest registers, banks 0, 1,
       3 and 4 are inside at both corners and bank 2 at the fast one; open:
       bank 2 reads 0.887 to 1.201 ns at the slow corner, 0.001 ns late
       (``sram_advance`` in ``signoff/pending``,
       runs/publish-relayout.rst). Hold buffers are 0.24% of the
       partition's cell area and 1.04% of the top's, against 2%, since the
       top's flow takes out those that its routed clocks do not need
       (runs/top-hold-trim.rst)
   * - R12
     - A two-cycle sweep start costs a bubble every two lines.
     - medium
     - The sweep starts in the cycle after the line's last write.
     - bench ``+test=workload``: ``FIGURE clusters_per_kcycle`` 2,000, goal
       2,000, and lines led by two off-strip clusters at the pixel rate
   * - R13
     - The locked limits were looser than the requirements.
     - medium
     - Throughput goal 2,000; ``cells`` stays at twice the estimate, and
       the project's own count reports the planned size.
     - sign-off goals; cell count in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A falling dy makes two map lines select the same sweep, so the second
       has none.
     - high
     - A map line whose sweep has passed is served by the current sweep,
       with the outer-interval phases; clusters outside its rows get
       ``0xFFFF``.
     - bench ``+test=registration``: a load that lowers dy so that two map
       lines select one sweep
   * - S2
     - A coefficient change inside a map line puts the next cluster behind
       the sweep.
     - high
     - The sweep moves its address back, refills the history and serves the
       cluster; banks are freed after the map line's last cluster.
     - bench ``+test=registration``: a load in the middle of a map line
       that moves x 8 pixels left
   * - S3
     - Advancing the reference line without moving the offsets changes the
       registration.
     - high
     - The filter folds its state and covariance whenever its reference
       moves; the transform derives per-line offsets from the published
       state without accumulating.
     - bench ``+test=registration``: 24 lines about 1,900 lines from
       ``REF0`` with yaw and scale set; ``+test=edges`` across the wrap;
       model checks of the fold
   * - S4
     - After a core reset, sources stopped at different points leave the
       channels one line apart under the same index.
     - high
     - Every source ends a discarded line with ``tlast`` before
       ``START_LINE`` (interface document, "Reset and readiness").
     - bench ``+test=resets``: skewed sources
   * - S5
     - An asynchronous core reset can corrupt the fiducial table, which is
       then used without a reload.
     - medium
     - A core reset clears ``table_valid``; the scheduler waits for the
       host to reload the table and set it again.
     - bench ``+test=resets``: ``STATUS.table_valid`` low after a core
       reset and no window command until it is set
   * - S6
     - The taken bit leaves the node before the node knows whether the
       frame is accepted.
     - medium
     - The taken bit is in a status byte after the data; an accepted table
       write stays staged until the core takes it.
     - bench ``+test=ring``: table write with a core reset during its data
       bytes
   * - S7
     - Every Kalman publish stopped the map input, and through the sweep
       every pixel input, for 11 cycles while the transform worked out the
       new line offsets, which took the sustained workload with updates to
       1,995.6 records per 1,000 cycles.
     - high
     - Beats go on with the old state until the switch, which takes back
       only the beats not yet sent and costs the stream one cycle.
     - bench ``+test=workload``: five measurements applied one at a time
       during the sustained workload, at most one cycle of input wait at
       each
