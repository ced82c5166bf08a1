First synthesis of the RTL
==========================

Both levels of the RTL at commit fc812ba were synthesized with the settings
of that commit (medium effort, balanced goal, registers kept as written).
The flat netlists came out as follows::

   [FLOW-040] 41643 cells, 3371 of them registers, area 998031.4; the clock of 6.45 ns is missed by 0.14 ns
   [FLOW-040] 41784 cells, 6155 of them registers, area 5269754.6; the clock of 6.45 ns is met with 0.06 ns to spare

The flat netlist names its registers by instance but not its gates, so cells
were counted by unit in a second synthesis that keeps every module apart and
still optimizes logic across their borders (``make unit-counts``). It comes
within 0.5% of the flat cell count, and its flip-flops are exactly those of
the flat netlist. Cells below leave the SRAMs out.

.. list-table:: Partition (``iex_channel``)
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flip-flops
     - cells planned
   * - pixel input
     - ``u_pixel_in``
     - 341
     - 227
     - 500
   * - line buffer
     - ``u_line_buffer``
     - 1,719
     - 491
     - 3,000
   * - position queue
     - ``u_position_queue``
     - 1,443
     - 603
     - 1,000
   * - lane 0
     - ``gen_lane[0].u_lane``
     - 11,404
     - 313
     - 8,000
   * - lane 1
     - ``gen_lane[1].u_lane``
     - 11,449
     - 313
     - 8,000
   * - centroid
     - ``u_fiducial_centroid``
     - 10,253
     - 762
     - 6,000
   * - ring node
     - ``u_ring_node``
     - 496
     - 168
     - 1,500
   * - channel glue
     - ``iex_channel``
     - 4,717
     - 494
     -
   * - total
     -
     - 41,822
     - 3,371
     - 27,000 cells, 2,600 flip-flops

.. list-table:: Top (``filbert_iex``)
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flip-flops
     - cells planned
   * - transform
     - ``u_transform``
     - 10,162
     - 573
     - 7,000
   * - Kalman filter
     - ``u_kalman``
     - 10,417
     - 1,287
     - 9,000
   * - fiducial scheduler
     - ``u_fiducial_scheduler``
     - 15,260
     - 1,778
     - 3,000
   * - merger
     - ``u_merger``
     - 1,658
     - 669
     - 2,000
   * - map FIFO
     - ``u_cmap_fifo``
     - 932
     - 380
     - 1,500
   * - ring node
     - ``u_ring_node``
     - 2,098
     - 857
     - 1,500
   * - glue (skids, reset synchronizers)
     - ``filbert_iex``
     - 1,657
     - 611
     -
   * - total
     -
     - 42,188
     - 6,155
     - 24,000 cells, 2,800 flip-flops

The whole design, four partitions and the top, has 209,476 cells and
19,639 flip-flops, against about 132,000 cells and 13,200 flip-flops
planned. The partition is 30% over its flip-flop budget and the top 120%
over. Cell area as synthesized is 532,294 um2 a partition (405,000 planned)
and 640,075 um2 at the top (360,000 planned), so the die comes to 8.23 mm2
at 62% instead of 7.0 mm2 (design review row R9).

Where the flip-flops go, by register name:

* channel glue: the result reorder registers (``gen_half[*]``, 18 x 16 bits,
  288 flip-flops) and 204 more;
* centroid: eight window slots of M0, Mx and My with their origins (762);
* position queue: ``gen_entry[*].stored`` (342);
* Kalman filter: ``g_register[*].value`` (736), the state (128) and the
  multiplier's pipeline (180);
* fiducial scheduler: the slots' moment sums (528), ``entry`` (316) and the
  slots' origins and indexes (336);
* top ring node: ``g_word[*].value`` (416) and the Kalman noise registers
  (160).

The lanes hold most of the partition's logic: each has eight 22-bit sums of
three products for the vertical filter and one 26-bit sum for the
horizontal filter, built for speed at about 14,500 um2 each.

Synthesis settings take off about 1% (see the synthesis settings record),
so the area has to come out of the RTL, or the plan has to change. The
counts with the settings now in use are within 2% of those above (40,877
cells and 3,371 flip-flops a partition, 41,380 and 6,155 at the top).
