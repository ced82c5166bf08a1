Both levels laid out again after five RTL repairs
==================================================

Five RTL repairs (commits 2d607b0 and 1690061) changed the position queue,
the transform, the map FIFO's line-end queue, the fiducial scheduler and
its loop monitor. Both levels were laid out again from synthesis, at eight
threads, with the flow otherwise as signed off before. This record covers
the runs that decided the repairs' shape and the flow's two changes.

First shape of the loop repair
------------------------------

The loop repair first let the (at most two) old beats still in the
transform at a publish go out as ``pos_update`` beats, into three entries
that each position queue kept free, with the queue grown from six to eight
entries. The partition's core domain then held 3,670 flops, more than six
chains of 600 take::

   Error: global_place_skip_io.tcl, 17 scan_stitch: clk needs more than 6 chains of 600 flops

With a seventh core chain the partition routed, but its final stage report
read setup -0.302 ns and hold -0.186 ns: the pixel input's pin registers
came on a branch 11 levels deep, 0.6 ns after the budget's reference
register. The transform now takes the old beats back at a publish and
transforms them again with the new state (commit 2d607b0), so the partition
keeps its six-entry queue, grows by one 12-bit register and keeps six core
chains (3,551 flops, chains of 591 and 592).

Clock tree families
-------------------

On the repaired netlist the tree builder kept to the buffer families
without being asked::

   [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of sg13g2_buf_1. -buf_list names other cells.
   [WARNING CTS-0946] These families add 30 % to the latency of the tree.

The signed-off partition's tree had inverters at its upper levels and came
at 1.33 to 1.43 ns in the tree step. The buffer tree came at 1.77 to
1.87 ns, and on the routed partition every bank lay outside its clock
advance window, with up to 0.55 ns between the registers of one bank.
Naming the inverters in ``CTS_ARGS`` (commit 0374d4a) brought the tree back
to 1.34 to 1.44 ns.

Recovery path at sign-off
-------------------------

The whole sign-off of the partition of commit 0374d4a passed 28 checks and
failed ``slack`` on one recovery path of the reset tree::

   FAIL  slack        41 of 42 items passed, 932 s
         fail recovery/func/slow_1p08V_125C: -0.01953 ns (at least 0), u_core_reset.stages$_DFF_PN0_/Q to u_line_buffer.capture_load[1]$_DFF_PP0_/RESET

The path runs through 5.8 ns of buffers and long wires. The flow's nominal
extraction read it at +0.098 ns, and sign-off reads the slow corner at 1.12
times the nominal capacitance. The partition's route ECO now keeps 0.15 ns
of setup in hand instead of 0.05 ns (commit 7661508), and the flow reads
that path at +0.146 ns. The margin cost the rest of the partition some
slack in the flow's reading (setup +0.017 against +0.037 ns, hold +0.014
against +0.046 ns) and widened two banks' register spread.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - partition final setup / hold (ns), cells
     - banks in the advance window, slow / fast
     - top final setup / hold (ns), cells
   * - queue reserve, seven chains
     - -0.302 / -0.186, 49,763
     - not checked
     - -1.051 / +0.003, 64,542
   * - queue reserve, inverters named
     - -0.432 / +0.034, 49,025
     - not checked
     - not run
   * - replay, buffer tree (2d607b0)
     - +0.013 / +0.079, 47,746
     - 0 / not checked
     - -0.019 / +0.015, 65,495
   * - replay, inverters named (0374d4a)
     - +0.037 / +0.046, 48,326
     - 2 / 4
     - +0.165 / +0.001, 62,393
   * - off-strip rule, ECO margin 0.15 (7661508)
     - +0.017 / +0.014, 48,325
     - 2 / 4
     - +0.218 / +0.0001, 65,534

The top of the buffer-tree run missed setup on four ends of the Kalman
multiplier. A scratch run of its route ECO with ``-all_gains`` reached
-0.012 ns after three rounds; it was not kept, since the next partition
changed the top's input. The top of the last run has 3,141 cells more than
that of commit 0374d4a, on a netlist with the same repairs apart from the
off-strip rule. The cause was not traced.

Open after these runs
---------------------

- Banks 0, 1 and 2 miss the clock advance window on the last partition
  (``sram_advance`` in ``signoff/pending``): at the slow corner bank 0
  reads 0.732 to 0.972 ns, bank 1 0.870 to 1.365 ns and bank 2 0.885 to
  1.354 ns, and at the fast corner bank 0 reads from 0.308 ns. The tap ECO
  found no earlier tree net for bank 0, and the capture registers of banks
  1 and 2 come up to 0.5 ns after the write address registers, more than
  the window allows.
- The top's starting utilization reads 63.3% against 62% within 1, since
  the die stays at its RTL-freeze size (``floorplan_top_utilization``).
