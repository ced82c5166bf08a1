Area reduction in the centroid unit and the fiducial scheduler
==============================================================

The first synthesis left the design about 60% over its planned cell count.
This run takes area out of two units without changing anything seen at the
ports: ``iex_fiducial_centroid`` in the partition and
``iex_fiducial_scheduler`` at the top. Both levels were synthesized before
and after with the project's settings (``make synth-channel synth-top
unit-counts``), with the partition's timing view from the placed partition.

Centroid unit
-------------

Each of the eight slots summed My as row x pixel sum on every beat, which
made a 20-bit sum of four rows per slot, the largest operator of the unit.
The unit now keeps, in place of My, the sum of the slot's M0 taken at every line
change inside the window (rows 1 to 7). A pixel of row r is then counted
7 - r times, so My = 7 M0 minus that sum, which is formed once on the way
out. Each slot keeps a plain 20-bit adder that works only on a line change.

This holds because the pixel input moves the line index only after beat 255
has passed, and always by one. A line cut by a framing error restarts with
the same index, so its repeated rows still see the right number of line
changes. M0 is kept in 20 bits inside the slot (its low 18 bits go out as
before), so that 7 M0 wraps modulo 2^20 exactly as the per-beat My did when
repeated lines overflow it. That adds 17 flip-flops to the unit.

Fiducial scheduler
------------------

The four receive lanes each read their slot's sums through an 8:1 mux and
added to them, and every slot then picked one of the four results. The lanes
always name different slots, so each slot now picks its lane's moments and
adds them with its own adders. The 4 x 66-bit read muxes go away for four
more adders. Flip-flops are unchanged.

Results
-------

.. list-table:: Synthesis of each level, before and after
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - cell area (um2)
     - estimate against 6.45 ns
   * - partition, before
     - 40,076
     - 3,373
     - 515,679
     - missed by 0.12 ns
   * - partition, after
     - 39,407
     - 3,390
     - 510,541
     - missed by 0.13 ns
   * - top, before
     - 41,231
     - 6,169
     - 638,328
     - met, 0.007 ns
   * - top, after
     - 40,998
     - 6,169
     - 632,959
     - met, 0.02 ns

.. list-table:: Counts by unit, before and after
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - cell area alone (um2)
   * - ``u_fiducial_centroid``, before
     - 9,705
     - 762
     - 137,294
   * - ``u_fiducial_centroid``, after
     - 8,627
     - 779
     - 133,367
   * - ``u_fiducial_scheduler``, before
     - 14,845
     - 1,778
     - 209,802
   * - ``u_fiducial_scheduler``, after
     - 14,533
     - 1,778
     - 205,184

Cell area alone comes from a synthesis of the unit by itself, without scan
flops, and leaves the table SRAM out. Over the whole design (four partitions
and the top) the cells go from 201,535 to 198,626 and the cell area drops by
about 26,000 um2, or about 0.04 mm2 of die at 62%. That is far short of the
1.2 mm2 the die is over.

Both estimates name the same worst paths as before. The partition's miss is
the position queue's ``pos_ready_update`` output, which neither change
touches::

   [FLOW-040] 39407 cells, 3390 of them registers, area 976444.0; the clock of 6.45 ns is missed by 0.13 ns
   [FLOW-040] 40998 cells, 6169 of them registers, area 5220289.7; the clock of 6.45 ns is met with 0.02 ns to spare

In the report by ideal clocks (before repair) the new 20-bit line-change
adder came out as a ripple adder at -1.18 ns, against -1.21 ns for the
worst lane path before the change. Placement has not been run on the new
netlists.

Checks
------

The whole testbench passes every run on the changed RTL, the workload with
``clusters_per_kcycle`` 2000 and the fiducial run with a loop of 122 cycles.
The centroid was also run against the previous version of the unit, beat
for beat, with random windows, cut and repeated lines and saturated pixels
(eight seeds of a million cycles, about 1,100 results each, no difference),
and that comparison fails on a unit that leaves out the line change into
row 7. The scheduler's own directed test passes and prints the same figures
as before. No equivalence proof was run between the old and new RTL, and the
position queue and the result reorder registers in the partition are
unchanged.
