Flat timing of the whole hierarchy
==================================

``make flat-timing`` times the top with the four partition copies in place,
each copy with the routed partition's extracted parasitics under its
instance path, in one session for each mode (func, shift) and corner (setup
at slow, hold at fast). Layouts: the partition of the flow of commit
cd0e7a0 and the top of the flow of commit 428e825, the signed-off ones.

Port budgets
------------

The constraints take each clock's port budgets at the register nearest the
mean clock arrival (the budget helper that the constraints source). In the
top's own timing the partitions are macros, so that mean is over the top's
registers. In the flat session every partition register counts too, and the
reference moved to a partition register:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - top alone
     - mean over both levels
   * - clk, slow
     - ``u_transform.stage_low[1][2]``, 2.227 ns
     - ``u_channel1/u_position_queue.gen_entry[4].stored[26]``, 2.437 ns
   * - clk, fast
     - ``u_transform.product[31]``, 0.957 ns
     - ``u_channel2/gen_half[17].result[15]``, 1.063 ns
   * - ring_clk, slow
     - ``u_ring_node.table_address[6]``, 1.504 ns
     - ``u_channel1/u_ring_node.u_frame.frame_data[6]``, 1.490 ns
   * - ring_clk, fast
     - ``u_ring_node.g_word[2].value[12]``, 0.675 ns
     - ``u_channel0/u_ring_node.u_frame.frame_data[5]``, 0.668 ns

With the reference over both levels (checks of commit 83368a0), hold at the
fast corner failed at 159 of the top's output ports, worst -0.116 ns at
``inten_tdata[189]``, in both modes, all on paths within the top: the
output ports' clock came 0.106 ns later than at the top's own timing, whose
sign-off hold passed at +0.027 ns.

The check now first runs a session of the top alone, with the partition's
timing view for the corner, writes the reference register of each clock,
and the flat session takes the port budgets there. A reference register
that the design lacks fails the check (case ``missing_register`` in
``make flat-timing-cases``, beside a missing and a cut partition SPEF and a
core clock of 3.0 ns).

Result
------

``make flat-timing`` and ``make flat-timing-cases`` on the signed-off
layouts, checks of this commit (excerpt of the logs)::

    func slow setup: WNS 0.054 ns, TNS 0.000 ns, 0 failing endpoints
    func fast hold: WNS 0.022 ns, TNS 0.000 ns, 0 failing endpoints
    shift slow setup: WNS 2.200 ns, TNS 0.000 ns, 0 failing endpoints
    shift fast hold: WNS 0.022 ns, TNS 0.000 ns, 0 failing endpoints

    missing_spef: FAIL inputs: cannot read .../iex_channel_missing.spef (IEX_PARTITION_SPEF)
    cut_spef: FAIL parasitics: 45468 driven nets of u_channel0 have none, ...
    tight_clock: flat_timing: func slow FAIL, negative setup slack
    missing_register: FAIL port budgets: u_missing/CLK (clk) is not in filbert_iex
    flat_timing failed on all four bad inputs, as it must

The worst path across a partition boundary at the slow corner has +0.218
ns (``u_channel1/fid_res_my[1]`` to the fiducial scheduler). Hold inside
the partition and at the top reads 5 ps worse flat (+0.022 ns) than at the
top's sign-off (+0.027 ns). The flat setup figure (+0.054 ns) is set inside
``u_channel0``, from a lane's tap register (``gen_lane[1].u_lane.taps_u[0]``,
clocked through the lane's clock gate at 2.435 ns) through the lane's
logic; it is 0.067 ns below the partition's own sign-off (+0.121 ns). The
partition alone, timed in one session with the flow's extraction
(``6_final.spef``) and its own constraints, reads the same path at the same
+0.054 ns, so the gap lies between the flow's extraction and timer and
sign-off's, not in the top's tree; it was not read further.

On the top with the hold trim
-----------------------------

The same checks on the top of the flow of commit 2cceba3
(``runs/top-hold-trim.rst``) and the same partition::

    func slow setup: WNS 0.054 ns, TNS 0.000 ns, 0 failing endpoints
    func fast hold: WNS 0.005 ns, TNS 0.000 ns, 0 failing endpoints
    shift slow setup: WNS 2.245 ns, TNS 0.000 ns, 0 failing endpoints
    shift fast hold: WNS 0.005 ns, TNS 0.000 ns, 0 failing endpoints
    flat_timing failed on all four bad inputs, as it must

The worst hold is the input port path that the flow's final stage report
reads at -0.0004 ns (``cmap_tdata[36]`` to ``u_cmap_fifo.input_data[36]``);
the top's sign-off reads its worst hold at +0.063 ns. The worst path across
a partition boundary at the fast corner has +0.107 ns
(``u_merger.res_ready[1]`` to ``u_channel1/res_ready_seen``). The port
budgets' reference registers: ``g_pixel[3].u_input.out_data[41]`` at the
slow corner and ``u_fiducial_scheduler.g_slot[3].mx[13]`` at the fast one.
