Top level on the partition with the SRAM clock advance
=======================================================

The partition with its tree held through repair (``runs/sram-clock-advance.rst``)
changes what the top sees at the partition's pins. Its timing views,
compared with those of the partition of commit 4b0b453 at the smallest
slew and load:

.. list-table::
   :header-rows: 1

   * - arc
     - before
     - held tree
   * - clock to ``fid_res_my[1]``, slow
     - 1.811 ns
     - 1.905 ns
   * - clock to ``fid_res_my[20]``, slow
     - 1.800 ns
     - 1.939 ns
   * - hold at ``pix_tdata[0]``, fast
     - 0.439 ns
     - 0.484 ns
   * - hold at ``pos_data[3]``, fast
     - 0.422 ns
     - 0.456 ns

The repair after the partition's tree no longer moves its port registers
between leaves, so its outputs come later and its inputs ask more hold.
Every run below starts from the same top synthesis and placement (flow of
commit fb5ce81) and reads its slack from the flow's own reports; the
scratch runs took the flow's stages to detailed routing in a folder of
their own, at the same eight threads.

Taps every 400 um
-----------------

The top's flow as it stood routed, and its route ECO ended at -0.087 ns
(``FAIL: flow_timing``). The repair after global routing had read
+0.049 ns; the routed top read -0.370 ns. All three worst ends were the
fiducial scheduler's entries for ``u_channel0``::

   1.366    1.366   clock network delay (propagated)
   0.000    1.366 ^ u_channel0/clk (iex_channel)
   2.197    3.564 v u_channel0/fid_res_my[1] (iex_channel)
   ...
   7.990   data arrival time
   1.995    8.445   clock network delay (propagated)
  -0.087   slack (VIOLATED)

The chain from the clock port to ``u_channel0/clk`` had seven ``buf_8``
stages. The port lies in the 15 um gap between the two lower partitions,
which has no rows, so the three buffers spread along that stretch were
legalized side by side at the spine's lower edge (each driving 10 to
17 fF), and the last two stood side by side at the far end. The pin came
at 1.37 ns against 2.0 ns at the top's registers.

Taps every 1000 um
------------------

Three stages in place of seven reached the partitions' pins 0.19 to
0.24 ns earlier at the slow corner in the tree step (0.877 to 1.074 ns).
At the fast corner they came about 0.03 ns later relative to the top's
registers (the earliest register that talks to ``u_channel0`` led its pin
by 0.252 ns against 0.218), since a long wire scales less between corners
than the buffers do. The repair after global routing read +0.023 ns, the
routed top -0.553 ns, and the route ECO gained nothing. The worst ends
were now in the transform, fed by the Kalman filter at the west end::

   2.387    2.387   clock network delay (propagated)
   0.635    3.022 ^ u_kalman.state[65]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.600    3.623 ^ rebuffer12220/X (sg13g2_buf_1)
   ...
   1.994    8.444   clock network delay (propagated)
  -0.552   slack (VIOLATED)

A flip-flop of the smallest size and a ``buf_1`` drove 67 and 82 fF of
wire, which the repair at global routing had read as met.

Setup aim of the repairs
------------------------

Both flows lost 0.4 to 0.6 ns between the repair at global routing and the
routed, extracted top. Giving long late nets room (``-wide_late_nets 1``)
changed nothing at global routing in either flow, and was not kept. With
``SETUP_SLACK_MARGIN = 0.3`` the repairs after the tree and after global
routing aim 0.3 ns above setup:

.. list-table::
   :header-rows: 1

   * - taps
     - routed
     - after the route ECO
   * - every 400 um
     - -0.217 ns
     - -0.202 ns
   * - every 1000 um
     - +0.010 ns
     - +0.135 ns

The flow on main takes taps every 1000 um and the 0.3 ns aim. Its final
stage report read setup +0.136 ns and hold +0.009 ns, 63,375 cells and no
router violation.

Hold buffers
------------

That top had 2,607 hold buffers, 2.35% of its cell area against 2%. At the
tree step, six in ten of the hold chains ended at a partition input (189 at
``pix_tdata``, 112 at ``pos_data``) and the rest at the top's own
registers. The hold margin of the repairs and the way they rebuild logic
were tried in turn, each on a whole top flow:

.. list-table::
   :header-rows: 1

   * - change
     - setup / hold, final stage report
     - hold buffers
   * - hold margin 0.1 ns
     - +0.136 / +0.009 ns
     - 2,607, 2.35%
   * - hold margin 0.05 ns
     - +0.154 / +0.007 ns
     - 2,408, 2.14%
   * - hold margin 0 (the route ECO then added 168 on 121 ends)
     - +0.172 / +0.003 ns
     - 2,317, 2.10%
   * - and cones rebuilt from their own leaves alone
     - +0.217 / +0.010 ns
     - 2,348, 2.07%

The margin moves buffers between stages more than it saves them: the need
comes from the partitions' port registers, which see the clock about
1.2 ns after the top's. The last row is the flow on main (commit 428e825).
Its hold-buffer share stays a listed miss (``targets_top_hold_buffers`` in
``signoff/pending``).

Equivalence
-----------

With the repairs aiming 0.3 ns above setup, the equivalence check of the
top's final netlist left 195 compare points undecided when its 40-minute
budget ran out on eight threads, and 164 with cones rebuilt from their own
leaves, all in the Kalman multiplier's ``partial_high`` (no answer, not a
difference). The top of the flow of commit d4bf35b had been proven in 4 to
9 minutes. The miss is listed (``equiv_top`` in ``signoff/pending``), and
``make equiv`` reports it as PENDING.
