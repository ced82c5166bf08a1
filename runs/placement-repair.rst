Setup repair at placement
=========================

The first placement of the RTL at fc812ba missed setup at both levels, by
placement estimates with ideal clocks at the slow corner, 5% derate and
0.2 ns uncertainty::

   figures: stage 3_place cells 46584 cell_area_um2 561664 setup_wns_ns -1.172 setup_tns_ns -29.13 hold_wns_ns -0.674
   figures: stage 3_place cells 47995 cell_area_um2 689055 setup_wns_ns -0.479 setup_tns_ns -13.60 hold_wns_ns -0.775

The stock flow sizes cells for timing only after the clock tree, so the
placed database still held the drive strengths that synthesis had guessed.
The partition's worst path, from ``u_pixel_in.skid_count[1]`` to
``u_pixel_in.pix_tready``, is 16 cells deep, but four of them are single
drive cells that take about 1 ns each on their loads::

   1.010    1.306 ^ _41158_/Y (sg13g2_nor2_1)
   0.797    2.102 ^ _41160_/Y (sg13g2_nand2b_1)
   1.107    4.021 v _41178_/Y (sg13g2_nand3_1)
   1.062    5.860 ^ _75524_/Y (sg13g2_nor2_1)

The clock tree step's repair had already closed the same partition at
+0.136 ns with 4,122 cells resized and 0.1% more area. So the flow now repairs
setup right after the placer's own resizing (``POST_RESIZE_TCL``, in
``flow/scripts/place_repair.tcl``), and leave hold to the tree step.

.. list-table::
   :header-rows: 1

   * - level
     - WNS / TNS before (ns)
     - WNS / TNS after (ns)
     - cell area before / after (um2)
   * - partition
     - -1.172 / -29.13
     - -0.008 / -0.01
     - 561,664 / 557,356
   * - top
     - -0.479 / -13.60
     - +0.111 / 0.00
     - 689,055 / 685,515

Both levels are now inside the -0.32 ns that placement may leave, and with
the synthesis settings now in use both meet setup (+0.014 ns and +0.135 ns).
What stays close is RTL depth:

.. list-table::
   :header-rows: 1

   * - level
     - start
     - end
     - cells
     - slack (ns)
     - what the RTL does
   * - partition
     - ``gen_lane[*].u_lane.taps_u``
     - ``gen_lane[*].u_lane.vertical``
     - 39 to 43
     - -0.008 to +0.01
     - the vertical phase selects a KY row, and four 13 x 10 products are
       summed into one 22-bit column value in the same cycle
   * - partition
     - ``u_line_buffer.gen_capture[0].word``
     - ``gen_lane[*].u_lane.taps_difference``
     - 24 to 33
     - -0.70 before repair
     - the window select picks four taps out of two words by the first-tap
       offset and takes differences in the same cycle
   * - top
     - ``u_cmap_fifo.position_data``
     - ``u_transform.stage_low``
     - 27 to 33
     - -0.48 before repair
     - the FIFO word is read and the low half of the transform's products
       starts in the same cycle
   * - partition
     - ``u_line_buffer.u_bank4.u_macro/A_DOUT``
     - ``u_line_buffer.gen_capture[4].word``
     - 4
     - -0.43 before repair
     - SRAM clock to output of 5.15 to 5.4 ns, which the planned SRAM clock
       advance gives back; no RTL change

Hold is not repaired at placement, and the paths above were not followed
through the clock tree or routing at the top.
