Top level: hold buffers that the routed clocks do not need
==========================================================

The top of the flow of commit 428e825 had 2,348 hold buffers, 18,409 um2,
2.07% of its cell area against the 2% target.

Where the surplus came from
---------------------------

Each hold buffer's worst path, on the routed top (its final database, one
extraction with the nominal rules, one corner a session):

.. list-table::
   :header-rows: 1

   * - reading
     - hold buffers
   * - hold slack through the buffer above 0.3 ns, fast corner
     - 1,552
   * - above 0.1 ns, fast corner
     - 1,787
   * - above 0.1 ns at both corners and in both modes
     - 1,787
   * - setup slack through the buffer below 0.5 ns, slow corner
     - 0

Two such paths, at the fast corner::

   u_cmap_fifo.input_data[23] -> u_cmap_fifo.u_bank0.u_macro/A_DIN[23]
       five hold buffers, slack 0.773 ns
   g_pixel[1].u_input.skid_data[25] -> u_channel0/scan_in[3]
       four hold buffers (0.26 ns), slack 0.371 ns

The likely cause, from the figures below rather than a path-by-path
comparison: the platform estimates clock wires at 2.49 ohm/um until global
routing, and the tree routes on Metal4 and up, at 0.63 ohm/um. The tap
chains to the partitions (a ``buf_8`` for every 1000 um, up to 2.7 mm from
the port) and the memories' taps then read late, and the repairs after the
tree fixed hold against late capturing clocks (the data wires' estimates
err the other way, since slower data reads more hold). From global routing
on, the wires have their layers, and the buffers stayed. On the
placement's estimates a trim found 132 buffers to take out, on the global
route's 801 (below).

Trials
------

Both from the top's tree of the flow of commit 428e825, in a scratch
folder at eight threads:

- Ahead of global routing, on the placement's estimates, a hold buffer was
  taken out where every path through it kept 0.1 ns of hold without its
  delay at both corners, and 0.3 ns of setup: 132 of 1,984.
- The same rule after the global route's repair, on its wires: 801 of
  2,223 (6,198 um2), worst hold +0.064 ns and setup +0.145 ns afterwards
  in the stage's reading. The route ECO then read setup +0.068 ns and hold
  -0.042 ns on the extracted wires and ended at +0.214 ns and -0.000 ns,
  with 1,503 hold buffers (1.35%).

The second is the flow from commit 2cceba3 on
(``flow/scripts/top_hold_trim.tcl``, ``POST_GLOBAL_ROUTE_TCL``).

On main
-------

``make final-top`` on the flow of commit 2cceba3, at eight threads:

.. list-table::
   :header-rows: 1

   * - figure
     - flow of 428e825
     - flow of 2cceba3
   * - hold buffers taken out after global routing
     - none
     - 801 of 2,223
   * - hold buffers, final
     - 2,348, 18,409 um2, 2.07%
     - 1,503, 11,883 um2, 1.35%
   * - cells (stage report)
     - 62,591
     - 61,738
   * - cell area (stage report)
     - 904,986 um2
     - 898,353 um2
   * - setup, final stage report
     - +0.217 ns
     - +0.216 ns
   * - hold, final stage report
     - +0.010 ns
     - -0.0004 ns

The final stage report reads hold -0.0004 ns at the fast corner on one
input port path (``cmap_tdata[36]`` to ``u_cmap_fifo.input_data[36]``),
inside the route ECO's tolerance of -0.001 ns (its margin stays just under
zero because a margin of zero or more padded thousands of ends that met
hold narrowly). It is listed as ``flow_timing_filbert_iex`` in
``signoff/pending``; the stage report takes such a row for its own level
only. ``make check-targets``: top hold buffers PASS (1,503, 11,883 um2,
1.35% of 881,517 um2 of cells), the die area PENDING as before. ``make
check-cells check-floorplan scan-shift scan-shift-cases xcheck
xcheck-cases check-targets-cases`` passed on this build.

Sign-off
--------

``signoff run signoff/filbert_iex.toml -j 12 --record`` ran whole on this
layout and ended in SIGNOFF PASS, 30 checks, in 80 minutes
(``runs/top-signoff.rst``): setup +0.304 ns and hold +0.063 ns, against
+0.257 ns and +0.027 ns on the flow of commit 428e825. The hold-buffer row
is gone from ``signoff/pending``.
