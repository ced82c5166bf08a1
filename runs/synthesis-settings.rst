Synthesis settings for area
===========================

The synthesis reports show where the area goes. Flip-flops are about a third
of the cell area and are kept as the RTL writes them, since sign-off pairs
them with the RTL. Most of the rest of the partition is the lanes' sums of
products, which synthesis built for speed because its estimate put the
clock 0.14 ns short::

   14528.5     2.148     7.055  22 bits, sum of product 13 x 9 in digits of radix 4, product 13 x 10 ..., for speed

Synthesis picks an operator's form from the clock and the library alone, so
the settings left to try were the effort and the goal. Buffer removal was
already on (``REMOVE_ABC_BUFFERS``). Each setting was run through placement
of both levels, with the placement repair in place.

.. list-table::
   :header-rows: 1

   * - effort, goal
     - partition cells / area (um2)
     - top cells / area (um2)
     - placed partition area (um2), WNS (ns)
     - placed top area (um2), WNS (ns)
     - flow time
   * - medium, balanced
     - 41,643 / 532,294
     - 41,905 / 642,084
     - 557,356, -0.008
     - 685,515, +0.111
     - 1.1 min
   * - medium, area
     - 40,825 / 526,591
     - 41,751 / 640,679
     - 557,409, +0.017
     - 682,742, +0.199
     - 1.3 min
   * - high, balanced
     - 41,153 / 532,314
     - 41,199 / 637,751
     - 555,513, -0.026
     - 686,048, +0.272
     - 3.2 min
   * - high, area
     - 40,702 / 525,570
     - 41,098 / 635,283
     - 552,191, +0.014
     - 682,686, +0.135
     - 3.3 min

Cells count the SRAMs, and areas are the standard cells alone. The top's
synthesis also depends on the partition's timing views, which differ from
run to run. High effort with the
area goal gave the smallest placed area at both levels and met setup at
both, and it is now the default (``SYNTH_EFFORT`` and ``SYNTH_GOAL`` in the
tool include). The gain is about 1% at the partition and 0.4% at the top,
which is of the size that another random start of synthesis moves a result,
and far short of the 30 to 40% by which the RTL exceeds its area budget. The
register policy was not changed, and no other seed was tried.
