Partition routing and timing at sign-off
========================================

The partition was taken from its clock tree through global and detailed
routing, fill and GDS, and sign-off's timing groups were run on the result
(``signoff run signoff/iex_channel.toml --only slack,electrical,clocks``,
with ``parasitics`` and ``corners`` in the first run). Scan was not yet in
these netlists. Detailed routing is quick here (14 s on eight threads) and
ended with no DRC violation in every run below.

First route
-----------

The first route (RTL 893665e) missed setup by 0.90 ns on 81 endpoints::

   fail setup/func/slow_1p08V_125C: -0.89916 ns (at least 0),
        u_line_buffer.gen_capture[4].word[45]$_DFF_P_/Q to
        gen_lane[0].u_lane.taps_difference[3][0][11]$_DFF_PP0_/D
   fail output_setup/func/slow_1p08V_125C: -0.16162 ns, u_pixel_in.pix_tready$_DFF_PP0_/Q to pix_tready
   fail port_skew/func/slow_1p08V_125C/clk: 0.67168 ns (at most 0.5), u_pixel_in.pix_tready$_DFF_PP0_/CLK at 2.462, mean 1.791
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst rebuffer12019/X 328.9 fF (at most 300)

The capture registers stand under the bank pins, which run along the whole
784 um bottom edge of each bank, so a capture bit at the east end of bank
4 is about 1.4 mm of wire from the lanes. The row select (five banks into
four rows) and the lanes' window select and tap subtraction shared that
cycle. The capture register's output net was 214 fF and the gate after the
row select drove 129 fF extracted against 72 fF at global route, since the
route detoured round the crowded mouths of the bank channels.

The late ``pix_tready`` register had the same cause on the clock: the tree
net ``clkbuf_4_5__f_clk`` was 126 fF after the tree, 452 fF at global route
and 400 fF extracted, which put every register below it 0.5 ns late.

Fixes
-----

- RTL (d6e5549): the row select gets a register of its own beside the
  lanes, which also takes the history, and the issue pipeline grows by one
  cycle. Line latency goes from 270 to 271 cycles.
- Clock nets route on Metal4 and Metal5 (``flow/scripts/global_route.tcl``).
- Repairs keep 20% below load limits and 10% below slew limits, and a route
  ECO repairs on extracted wires (``tools/route_eco.tcl``) with 15% and 10%
  margins, because sign-off reads the slow corner with 1.12 times the
  nominal extraction.
- Leaves of the tree span at most 60 um: one leaf of three row registers in
  two bank channels had routed round bank 2 to 277 fF and a 329 ps slew.

The ECO was first run with the tool's own forecast of sign-off, which read
-5.96 ns of setup on the routed partition where sign-off then measured
+0.08 ns. It spent its rounds on that forecast, so it was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - electrical
     - clocks
   * - first route, RTL 893665e
     - -0.899
     - +0.041
     - 7 load violations
     - port skew 0.67 ns, clock slew 226 ps
   * - row register, clock layers, ECO with forecast
     - +0.082
     - +0.055
     - 9 capture outputs over 300 fF
     - pass
   * - repair margins in the flow, ECO without forecast
     - +0.095
     - +0.066
     - 4 capture outputs over 300 fF
     - clock slew 329 ps
   * - ECO with 15% load margin
     - +0.094
     - +0.066
     - pass
     - clock slew 329 ps (one leaf)

The leaf diameter bound was added after the last run in the table.

With scan
---------

With every flop a scan flop (commit caa0cf1) the partition was routed again
and went through its first whole sign-off run: 25 checks passed, among them
DRC, LVS, antennas, IR drop (0.056%), crossings, equivalence and coverage.
It failed ``slack`` on two endpoints::

   fail setup/func/slow_1p08V_125C: -0.15629 ns (at least 0),
        u_line_buffer.write_data[40]$_DFF_P_/Q to u_line_buffer.u_bank0.u_macro/A_DIN[40]

The write data fans out to all five banks, and the repair had left an
``inv_1`` driving 251 fF at a 1.6 ns slew and a ``buf_1`` on 191 fF. The
ECO read those stages on nominal wires as met. A larger ECO setup margin
(0.2 ns) made it worse (-0.296 ns on the same path after a new placement),
so the flow's constraints now bound every slew to 0.75 ns instead. That
moved the miss to the row select (-0.055 ns from ``row_banks[4]``, one
register driving 192 gates), and a copy of the select for each row
(commit a951a4d) closed it.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - electrical
     - clocks
   * - scan, commit caa0cf1, whole sign-off
     - -0.156
     - +0.109
     - pass
     - pass
   * - scan, ECO setup margin 0.2 ns
     - -0.296
     - +0.109
     - pass
     - pass
   * - scan, slew bound 0.75 ns
     - -0.055
     - +0.112
     - not run
     - not run
   * - slew bound and row-select copies, RTL a951a4d
     - +0.046
     - +0.103
     - pass
     - pass

Hold buffers are 0.72% of the partition's cell area on caa0cf1
(``make check-targets``). The whole run also failed ``gatesim`` on a bench
check that a netlist from a random start could not meet before its first
clock edge (changed; 20 of 20 pass since), ``mutants`` (83.3% of 30) and
``record``. The partition has not had a whole run on a951a4d.
