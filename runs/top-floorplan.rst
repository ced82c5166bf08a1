Top level: FIFO rows along the spine's edges
=============================================

With the signed-off partition, the top's detailed routing ended with 1,818
to 2,854 violations (``runs/top-clock-alignment.rst``). This run found the
cause in the FIFO's floorplan and moved the banks. The top then routed with
no router violation.

Cause
-----

The four FIFO banks stood as two facing rows in the middle of the spine,
around their 150 um pin channel, with strips of 75 um and 82 um between the
rows and the partitions. The top's cells filled those strips as well as the
channel, and each net between a strip and the channel had to cross a bank,
over which only Metal5 (along the spine) and TopMetal1 (across it) are free.

``runs/filbert_iex_congestion_last_route.png`` is the map of the last route
before the change (run ``last-route`` in ``runs/runs.csv``): red is
horizontal and blue vertical excess of the global route's gcell edges,
green the detailed router's violations. The violations lie over the banks,
where the vertical excess is, and their kinds say the same: of 1,818, 564
were Metal spacing and 122 shorts on TopMetal1, 429 shorts and 339 Metal
spacing on Metal5, 10 TopVia1 cut shorts, and only about 230 on Metal2 to
Metal4. Global routing's total excess was 13,849 (Metal3 6,863, TopMetal1
3,397, Metal5 2,891), with 7.5% of the die over what detailed routing can
fill and 157% at the worst spot, over bank 1 near its pins.

Change
------

Each row now stands flush with the partitions beside it (one halo away),
pins still toward the channel, so the channel between the rows is 423 um
high and no strip is left behind a bank (``flow/scripts/top_macros.tcl``).

The first try kept the 9.6 um between the two banks of a row. That gap is
the only way on from the 15 um channel between the lower partitions, up
which the south ports' nets (the ring, ``clk``, ``rst_n``) and the
partitions' clock chains run: global routing counted 82 nets against 28
tracks across the channel's end and stopped (343% at the channel's mouth).
The banks of a row now stand ``IEX_FIFO_GAP`` = 60 um apart, in line with
that channel.

Result
------

On the signed-off partition, the flow of this change gave (thread count 8,
``make final-top``):

.. list-table::
   :header-rows: 1

   * - figure
     - last route, FIFO rows in the middle
     - FIFO rows along the edges
   * - global routing excess (all layers)
     - 13,849
     - 2,828
   * - worst spot, share of the die over capacity
     - 157%, 7.5%
     - 114%, 2.6% (the FIFO channel's west mouth)
   * - detailed router's violations
     - 1,818
     - 0
   * - detailed routing time
     - 29 minutes
     - about 1 minute
   * - setup / hold after the route ECO (flow's reading)
     - +0.175 / -0.611 ns, on a route with shorts
     - +0.072 / +0.092 ns
   * - cells
     - 62,537
     - 65,334

``runs/filbert_iex_congestion.png`` is the map of the new route, made the
same way (``make pictures``). The excess left is horizontal, at the
channel's west mouth and in stripes under the TopMetal1 straps, whose via
stacks reach down to the cell rails.

The tree builder's latency to the top's registers was 1.92 to 2.07 ns in
this run and the partitions' clock pins 1.07 to 1.29 ns, so the partitions'
port registers still see the clock about 1.2 ns after the top's. The
repair closed the paths between them: setup -0.019 ns after the tree and
+0.357 ns after the repair at global route, with 1,190 and 161 hold
buffers after the tree and 437 after global routing.

Sign-off on this layout
-----------------------

Checks of ``signoff run signoff/filbert_iex.toml`` run with ``--only`` on
this layout (flow of commit fe6d374): placement, grid, macros, parasitics,
corners, routing, power (29.0 mW on the workload), IR (0.147%, 1.76 mV, fed over
the TopMetal2 pins),
clocks, sdc, constrained and exceptions passed; electrical passed; LVS
passed 12 of 13 items and stopped at the partition (no whole run of the
partition in the same build folder yet); antenna found one net; slack
missed on two paths::

   fail setup/func/slow_1p08V_125C: -0.064632 ns (at least 0), u_channel0/fid_res_m0[12]
        to u_fiducial_scheduler.entry[0][61]$_DFF_PP0_/D; 2 of 13386 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.071822 ns (at least 0),
        u_fiducial_scheduler.g_slot[4].my[10]$_DFF_PP0_/Q to scan_out[9]; 2 of 220 endpoints miss
   fail nets: 1 nets break an antenna rule: net6251 on Metal4 at u_channel3/pos_data[39]
        (ratio 200.56, at most 200.00)

Both paths cross most of the spine (the scheduler stands at the east end,
``scan_out`` and ``u_channel0`` at the west), and both read +0.072 ns or
better in the route ECO, whose nominal extraction gives the long wires
less capacitance than sign-off's slow corner (1.12 times nominal). The top's
route ECO now aims 0.2 ns above setup (``ECO_SETUP_MARGIN_TOP``), and nets
within 10% of an antenna limit get diodes or jumpers
(``ECO_ANTENNA_MARGIN_TOP``). On that flow (commit b28294f) the ECO kept two
rounds and read +0.076 ns (it stopped short of the 0.2 ns aim), and
``--only antenna,slack,electrical,routing`` gave::

   PASS  routing      6 of 6 items passed
   PASS  slack        45 of 46 items passed (the 46th: the pending row, since removed)
         figures: setup_slack_ns=0.11209 hold_slack_ns=0.10443
   OPEN  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net6251 on Metal4 at u_channel3/pos_data[39]
         (ratio 200.56, at most 200.00)

The antenna repair gave 30 jumpers and 3 diodes to other nets but did not
reach net6251: its diode beside the partition input is joined on Metal5,
and the flow's own antenna check reads the net as protected there. It is
listed in ``signoff/pending``. The same flow has 65,391 cells and 3.79% of
the top's cell area in hold buffers (``make check-targets``; 1,351 after
the tree, 437 after global routing and 2,795 in the route ECO, most on scan
data pins), against 2%, also listed.

Tree alignment, tried again
---------------------------

A step that put ``buf_8`` stages between the port and the tree's root until
the top's registers met the partitions' port registers was tried again on
this floorplan, each stage legalized and timed as it came (stacked and
legalized together, twelve stages had spread over tens of um and overshot
the aim by 0.6 ns). Six stages took the top's registers from a mean of
2.499 ns to 3.471 ns against an aim of 3.458 ns. Setup after the repair at
global route came to +0.329 ns, no better than without the step (+0.357
ns), while hold missed by up to 0.519 ns on the merger's registers that the
partitions' port registers feed, and the repair added 5,980 and 89 hold
buffers after the tree and 1,193 after global routing, against 1,190, 161
and 437 without the step. The step was not kept.
