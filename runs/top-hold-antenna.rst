Top level: hold margin of the route ECO, and the antenna ECO
===========================================================

After the FIFO rows moved (``runs/top-floorplan.rst``), the top routed
clean and passed slack at sign-off, but two targets were still missed:
hold buffers came to 3.79% of the top's cell area against 2%, and one net
broke the antenna rule at sign-off while the flow's own check passed it.
Both were fixed in the top's route ECO, on the same placement, tree and
route (flow of commit d4bf35b, thread count 8).

Hold buffers
------------

Of the 4,588 hold buffers, 2,795 came from the route ECO. The router's
route left 109 ends below the ECO's hold margin of 0.05 ns, the worst at
-0.003 ns, and the repair padded every end that met hold narrowly, most of
them scan paths between registers on different clock branches. The repair
stops padding only when its margin is just under zero. The ECO was run on
the same routed database with three margins:

.. list-table::
   :header-rows: 1

   * - hold margin of the route ECO
     - 0.05 ns
     - 0.02 ns
     - 0
     - -0.001 ns
   * - ends below the margin
     - 109
     - 7
     - 2
     - 2
   * - hold buffers inserted
     - 2,795
     - 1,567
     - 1,040
     - 3
   * - hold after the first round (ECO's reading)
     - +0.090 ns
     - +0.082 ns
     - +0.070 ns
     - +0.012 ns

The top's ECO now runs at -0.001 ns (``ECO_HOLD_MARGIN_TOP``); the
partition keeps 0.05 ns. The tree and global-route stages still repair
hold at 0.1 ns, which the SRAMs' inputs need.

Antenna
-------

Sign-off read net6251 (``u_channel3/pos_data[39]``) at a cumulative ratio
of 200.56 against 200 on Metal4. The net runs from a driver in the spine
to both lower and upper partitions on a Metal4 trunk of about 580 um. Its diode
beside the lower partition's pin is joined to the trunk only by a short
Metal5 jog, so while Metal4 is etched the trunk hangs on the partition's
gate alone. The flow's own antenna check read the same layout as clean,
since it counts a diode joined on a higher metal for the lower ones too,
whereas OpenROAD's checker, which sign-off runs, does not.

The antenna ECO (``antenna_eco`` in the make include) now follows the
route ECO. It writes the routed top as DEF, lists the violated pins with
OpenROAD's checker (``flow/scripts/antenna_nets.tcl``), puts a diode under
the net's wire on the violated layer next to each such pin, and routes
those nets again (``flow/scripts/antenna_eco.tcl``), for up to three
rounds::

   antenna_nets: 1 nets, 1 violated pins and layers
   antenna_eco: antenna_eco_1_1 for u_channel3/pos_data[39] on net6251, Metal4 segment (2456865 1083600) to (2456865 1092840)
   antenna_eco: 1 diodes on 1 nets
   antenna_nets: 0 nets, 0 violated pins and layers

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - hold margin 0.05 ns (commit b28294f)
     - -0.001 ns and antenna ECO (commit d4bf35b)
   * - cells after layout
     - 65,391
     - 62,636
   * - cell area
     - 919,814 um2
     - 899,433 um2
   * - hold buffers (``make check-targets``)
     - 4,588, 3.79%
     - 1,796, 1.54%
   * - setup / hold, flow's reading
     - +0.076 / +0.091 ns
     - +0.074 / +0.012 ns
   * - setup / hold at sign-off (``--only slack``)
     - +0.112 / +0.104 ns
     - +0.102 / +0.073 ns
   * - antenna at sign-off
     - 1 net (200.56 on Metal4)
     - none
   * - router violations
     - 0
     - 0

Sign-off's ``--only antenna,slack,electrical,routing`` on this layout
(built in a second checkout of the same flow, whose top database is
byte-identical to the one ``make final-top`` gives at commit d4bf35b)::

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row filbert_iex:antenna: remove the row
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.10221 hold_slack_ns=0.073367

The pending rows for the top's antenna and hold buffers were then removed.
Hold at sign-off is worst at the fast corner (+0.073 ns); the flow's
reading (+0.012 ns) comes from the nominal extraction with both corners
loaded, and was not compared path by path with sign-off's.
