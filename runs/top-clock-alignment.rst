Top level: partition clocks, repair effort and boundary diodes
==============================================================

The top's first whole sign-off run missed setup by 2.2 ns, with 18 antenna
nets at the partitions' input pins and 3.05% of its cell area in hold
buffers. These runs found three causes and mended most of what followed
from them.

Partition clock pins
--------------------

Clock arrivals at the top's registers on the routed database (slow corner,
nominal wires, no derate) were 2.45 to 2.75 ns, while the partitions' clock
pins saw ``clk`` at 1.54 to 2.25 ns and their port registers another
1.96 ns later, so the partitions ran up to 1.6 ns behind the top. Two
faults in the tap script made it worse than it had to be:

- Each trial of a tap spread the chain from the trial's own tap, and the
  chain was spread again only when the best tap differed from the last
  one tried. ``u_channel0`` ended on the root net with all seven buffers
  bunched beside its pin, behind 1.6 mm of bare root wire (0.73 ns to the
  first buffer).
- After the tree was built, ``detailed_placement`` legalized the whole core
  again because of the off-grid tap buffers: in the partition it moved
  11,600 cells by up to 490 um, clock buffers and gates among them.

Each chain is now spread from the tap it ends on, tap buffers are
legalized with every other cell held, and a partition's pin gets a
``buf_8`` for every 400 um from the port, laid up the channel between the
lower partitions and along the spine. The partitions' pins then see
``clk`` at 1.26 to 1.35 ns. Given to the FIFO banks as well, such chains
clocked bank 0 2.4 ns ahead of its registers and missed its ``B_MEN``
setup by 0.386 ns at sign-off, so only partitions get them.

The tree builder's latency to the top's own registers was not stable from
run to run: 1.71 to 1.81 ns in one run and 2.47 to 2.60 ns in the next,
with the same scripts and a rebuilt partition. A step after the first taps
(``top_clock_align.tcl``) therefore puts ``buf_8`` stages ahead of the
tree until the top's registers meet the partitions' port registers (the
latest partition pin plus the partition's insertion delay).

Repair effort
-------------

At its default weighing of area against period, the repair after the tree
stopped with "further steps gained less than they cost" while setup still
missed. The top's core is fixed by its outline and 66% full, so area counts
for little there, and both levels now repair at high effort with a
weighing of 20 (``tools/``). The route ECO then kept 14 rounds and reached
-0.138 ns, against -0.731 ns at default effort on the same layout inputs.

Boundary diodes
---------------

Before global routing a diode goes beside each partition input (2,093) and
each top gate that a partition drives (about 1,150). The top's sign-off
antenna check fell from 18 nets to one; in the run below it passed. The
one net left in between had its diode joined on Metal5, above the Metal4
that broke the ratio, so a diode placed by the pin does not assure
protection.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - partition
     - change
     - top setup after route ECO (ns)
     - TNS (ns)
     - hold (ns)
   * - first run of the session
     - RTL a951a4d
     - diodes
     - -0.730
     - -54.96
     - 0.051
   * - chains and effort
     - a trial partition
     - chains from the port, taps alone, high effort
     - -0.138
     - -1.17
     - 0.054

   * - align
     - signed off (commit 4b0b453)
     - chains, effort, and buf_8 stages ahead of the tree
     - +0.039 (route with 2,854 violations)
     - 0.00
     - -0.222
   * - last
     - signed off (commit 4b0b453)
     - chains and effort, no stages ahead of the tree
     - +0.175 in the ECO's reading (route with 1,818 violations)
     - 0.00
     - -0.611

The second run's sign-off checks (``--only antenna,slack,electrical,clocks``)
passed antenna, electrical and clocks; slack failed at the FIFO bank's
``B_MEN`` (-0.386 ns, the chains given to banks), at ``scan_out[5]``
(-0.149 ns) and on the trial partition's own minimum period. Its hold
buffers were 2.17% of cell area against 2%.

With the signed-off partition the tree builder's latency to the top's
registers came out at 1.71 to 1.81 ns, the partitions' pins at 1.06 to
1.28 ns, and the partitions' port registers therefore about 1.2 ns behind
the top's. The step ahead of the tree (15 ``buf_8`` stages, the top's
registers from 2.12 to 3.53 ns against an aim of 3.50 ns) lined them up
and the route ECO read +0.039 ns of setup, but detailed routing ended with
2,854 violations, most of them Metal spacing and shorts on Metal5 and
TopMetal1 along the spine (1,176 and 1,069 of them), and hold could not be
repaired (-0.222 ns). Without the step the route ended with 1,818
violations of the same kind, and the final report stopped, since the
extraction keeps no parasitics on a layout with shorts. The step was not
kept. The route's convergence, not the timing, is what stands between the
top and a sign-off run; its global route left 54 to 100 gcell edges over
capacity at the FIFO channel, against 28 in the run that routed clean.

The final stage then stopped, since extraction keeps no parasitics on a
layout with shorts. It now times such a layout on its global routes: the
last route's stage report read 62,537 cells, setup -2.114 ns and hold
-0.001 ns there, with 1,717 router violations after the route ECO, and
listed both misses as pending.
