Top level: clock tree, routing and the first final database
============================================================

The top was taken from placement through its clock tree, global and
detailed routing, the route ECO, fill and GDS, with the partition's views
written from the routed partition. These runs decided the items below.

Clock taps of the partitions and memories
-----------------------------------------

The top's tree builder makes an inverter tree, where the partition's is
made of buffers. The tap search of ``macro_clocks.tcl`` followed buffers
only, so it found no tree net and hung all 13 macro clock pins on the root
net, whose wire then took 1.6 ns::

   macro_clocks: 1 tree nets, 1 ungated
   macro_clocks: u_channel0/clk on clk, 1.692 ns, advance -0.114 to 0.846

The search now follows inverters and keeps the parity of each net, tapping
only nets of the clock's own polarity (2,226 tree nets, 1,787 taps). The
FIFO banks then land 0.84 to 1.13 ns ahead of their registers. The
partitions cannot be reached early enough: the routed partition's port
registers see ``clk`` 1.96 ns after its pin at the slow corner, while the
top's own registers are clocked about 1.9 to 2.5 ns after the port, so a
partition's clock pin would have to be driven within about 0.4 ns of the
port across up to 1.5 mm. One buffer from the earliest tree net gave 1.2 to
1.5 ns, so the partitions' registers run up to about 0.8 ns behind the
top's. That is open.

Unit regions
------------

The placement density map (``runs/filbert_iex_density.png``) shows the
placer putting the Kalman filter's registers at the west end of the spine
and the fiducial scheduler's at the east end, the reverse of the floorplan.
Regions holding the scheduler in the west 27% of the die and the filter and
merger in the east 27% failed global placement, since the placer keeps a
region's area for its own cells (GPL-0301, 128% in the rest). With 20% each
they placed, but placed setup went from +0.080 ns to -1.726 ns, so the
regions were dropped.

Routing
-------

Global routing leaves 5,401 gcell edges over their adjusted capacity (all
with free tracks), along the whole spine. The first routes of the top
closed with no router violation; with scan in, detailed routing ended at 55
(38 Metal spacing, 17 shorts), most on TopMetal1 over the FIFO banks, and the
route ECO then repairs nothing (``The route is far from closing``). This is
listed in ``signoff/pending`` as ``flow_routing``.

Timing
------

On the earlier route without scan (the partition's views then written
without wires), the route ECO read -2.43 ns of setup in the transform: one
``a22oi_1`` drove 276 fF of a route that detoured round the crowded spine,
2.68 ns for one gate. Flat timing of that database read -3.35 ns in the same
unit and -0.31 ns on a partition boundary (``u_channel0/fid_res_m0`` to the
scheduler). Hold buffers were 4.57% of the top's cell area against 2%.

Last route
----------

With the partition of RTL a951a4d and the flow's 0.75 ns slew bound, the
top routed clean, and the route ECO and final stage gave::

   figures: stage 6_final cells 58022 cell_area_um2 877255 setup_wns_ns -2.014 setup_tns_ns -93.25 hold_wns_ns 0.051
   routing: 0 router DRC violations, 0 nets without wires

The worst path runs from ``u_transform.engine_step[0]`` to
``u_transform.staged_dx[31]``, where two ``buf_1`` stages on long wires
take 1.5 and 1.3 ns and the launching register is clocked 0.45 ns after
the capturing one. Hold buffers are 3.05% of the top's cell area
(``make check-targets``). Both are listed in ``signoff/pending``.

What was not run
----------------

The top's first whole sign-off run on this database is in
``runs/signoff-first-runs.rst``: setup -2.197 ns at sign-off, 18 antenna
nets at the partitions' input pins, IR drop 0.07% on VDD and 0.09% on VSS
at the top level alone. Its KLayout DRC had not finished when that record
was written.
