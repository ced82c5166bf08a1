First whole sign-off runs
=========================

``signoff run`` was run whole on each level once this session, the
partition first. Neither level is signed off. The lines below are excerpts
of the command's output; the full reports are rebuilt by ``make signoff``.

Partition
---------

Commit caa0cf1 (RTL frozen, scan stitched, without the row-select copies
and the flow's slew bound), ``signoff run signoff/iex_channel.toml``::

   PASS  structure    6 of 6     PASS  equiv        6 of 6
   PASS  grid         7 of 7     PASS  antenna      1 of 1
   PASS  placement    3 of 3     PASS  lvs         10 of 10
   PASS  crossings    7 of 7     PASS  electrical  19 of 19
   PASS  routing      6 of 6     PASS  macros       7 of 7
   PASS  bench       14 of 14    PASS  coverage     3 of 3
   PASS  rtl          7 of 7     PASS  power        4 of 4
   PASS  ir           2 of 2     PASS  drc          3 of 3
   PASS  clocks      16 of 16    PASS  sdc         21 of 21
   FAIL  slack        setup/func/slow: -0.15629 ns, u_line_buffer.write_data[40] to u_bank0/A_DIN[40]; 2 of 7648 endpoints
   FAIL  gatesim      0 of 20: ring_out_valid high during the ring reset (at 33 ns)
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught; control 85 %
   ERROR record       runs/signoff.csv has no row for iex_channel
   figures: synth_cells=38919 die_area_um2=1.6969e+06 cell_area_um2=6.4322e+05 power_mw=44.042
            setup_slack_ns=-0.15629 hold_slack_ns=0.10866

Coverage was 98.9% of lines and 97.6% of branches, and the IR drop 0.056%
on VDD and 0.052% on VSS, fed over all of the partition's TopMetal1 pins.
Since then the slack miss was closed (``runs/partition-route.rst``: +0.046
ns with ``slack,electrical,clocks`` on RTL a951a4d) and ``gatesim`` passes
20 of 20 after the bench change to its check in reset. The mutants and
record items are open; the partition has had no whole run since.

Top
---

The flow of commit 297b048 with the partition of RTL a951a4d (build folder
of that run), ``signoff run signoff/filbert_iex.toml``::

   PASS  size, placement, crossings, grid, bench, parasitics, corners,
         coverage, routing, power, macros, clocks, constrained,
         exceptions, sdc, ir, mutants
   FAIL  structure    cmap_tdata[47] unread, not listed under [[allow]]
   FAIL  equiv        28 of 2110 macro inputs differ: u_channel3/scan_in[0] and more
   FAIL  antenna      18 nets: net15398 on Metal4 at u_channel0/pos_data[41] (ratio 278.13, at most 200.00) and more
   FAIL  electrical   slow: rebuffer18834/A slew 2.676 ns (at most 2.507); rebuffer16752/X 333.7 fF (at most 300)
   FAIL  slack        setup/func/slow: -2.1969 ns, u_transform.engine_step[0] to u_transform.staged_dx[31]; 182 of 13386 endpoints
                      output_setup/func/slow: -0.11858 ns to inten_tdata[55]; setup/shift/slow: -0.088484 ns in the ring node
   ERROR lvs          inside/iex_channel: nothing shows that this macro is clean
   FAIL  rtl          295 of 6204 registers undecided (the scheduler's divider); 28 macro inputs differ (the scan pins)
   FAIL  gatesim      0 of 20: iex_channel.sv:375, fifo_bound assertion in u_channel1 from a random start

The structure and equivalence items were mended in the configuration
after this run (``--only structure,equiv`` then passed 7 of 7 and 6 of 6).
The antenna nets run into the partitions' input pins, whose abstract
carries gate area but whose routed ratio the top's repair did not hold
under the limit. ``lvs`` needs the partition signed off first. The
``gatesim`` failure is an RTL assertion in the partition (``fifo_bound``)
that fires from a random start before the reset reaches the partition's
registers, the same simulator effect that the bench check had. These are
listed in the README as open.
