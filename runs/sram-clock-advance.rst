SRAM clock advance: why the banks' registers spread, and the fix
================================================================

The partition's five line buffer banks must be clocked 0.85 to 1.2 ns ahead
of every register that talks to them at the slow corner, and at least
0.37 ns ahead at the fast corner. The partition of the flow of commit
4b0b453 met that at the slow corner on bank 2 alone. The trials below
looked for the cause and tried fixes on the same RTL and floorplan, in a
work tree of commit 6e40870; the last section says what went into the
flow on main. The advance figures all come from the project's own check
(``scripts/check_sram_advance.tcl``, one corner a session, on extracted
wires of the final database).

Cause
-----

The tree builder leaves each bank's registers within about 0.1 ns of each
other. The tap step hangs each bank on the tree within its window, and the
timing repair after the tree then undoes both. The tree step's log of the
signed-off flow shows it for bank 4, where the advance goes from 1.063 to
1.159 ns before the repair to 0.864 to 1.310 ns after it::

   macro_clocks: u_line_buffer.u_bank4.u_macro/A_CLK on clk, 0.317 ns, advance 1.063 to 1.159, at the fast corner from 0.436
   ...
   macro_clocks: u_line_buffer.u_bank4.u_macro/A_CLK on clk, 0.325 ns, advance 0.864 to 1.310, at the fast corner from 0.349

Holding the clock cells and nets (``dont_touch``) did not stop it. The
repair also places the design again ("The cells were placed again, and put
back for the sake of slews and loads"), and that moves tree buffers and
registers apart. The spread within each bank's registers stayed at 0.06 to
0.1 ns through the repair only once every tree buffer and every register
on the tree was also held in place (status ``FIRM``) from the tree step on.

Routing adds a second shift. On the routed partition the registers came
0.13 to 0.2 ns later than their estimates, and the tap chains, routed on
the upper metals, came 0.04 to 0.14 ns earlier, since estimated clock wires
use 2.5 ohm/um. The advance therefore grows by 0.2 to 0.3 ns at the slow
corner and by about 0.1 ns at the fast corner between the tree step and
the final database. A few registers deep in the bank channels came 0.2 ns
later again on the routed leaves (``u_line_buffer.write_enable[4]`` and
``request_enable[0]``), and these alone set each of their bank's spreads.

Runs
----

Each run is the partition flow at eight threads from the same synthesized
netlist, with what the row names added to the run above it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - banks in the window, slow
     - banks in the window, fast
     - widest spread of one bank's registers, slow (ns)
     - final setup / hold (ns)
   * - signed off
     - none
     - 1 of 5 (0.555 to 1.252)
     - 3 of 5 (from 0.233)
     - 0.474
     - 0.055 / 0.081
   * - A
     - clock cells held; far banks tapped from the port, a ``buf_8`` every
       400 um
     - 0 of 5 (0.543 to 1.200)
     - 0 of 5 (from 0.234)
     - 0.370
     - 0.058 / 0.074
   * - B
     - clock nets held too; a ``buf_8`` every 800 um
     - 0 of 5 (0.730 to 1.435)
     - 1 of 5 (from 0.307)
     - 0.599
     - 0.057 / 0.071
   * - C
     - tree buffers held in place
     - not checked
     - not checked
     - 0.33 to 0.38 after the repair (estimated)
     - 0.024 / 0.091
   * - D
     - registers on the tree held in place too
     - 0 of 5 (1.037 to 1.557)
     - 5 of 5 (from 0.444)
     - 0.368
     - 0.056 / 0.051
   * - E
     - taps aimed at 0.65 to 0.9 ns (fast from 0.3 ns) for the growth in
       routing
     - 3 of 5 (0.831 to 1.226)
     - 3 of 5 (from 0.342)
     - 0.318
     - 0.054 / 0.053
   * - E with tap resizing
     - each tap chain's buffers resized on extracted wires of E's routed
       database, and their nets routed again
     - 5 of 5 (0.851 to 1.198)
     - 3 of 5 (bank 0 from 0.365, bank 4 from 0.344)
     - 0.342
     - not timed
   * - E with the tap step in rounds
     - approved sizes only, re-taps up to 900 um from the chain's head, and
       a bank register far behind the rest moved to a nearer leaf; each
       round routed and extracted again
     - 5 of 5 (0.878 to 1.199)
     - 5 of 5 (from 0.378)
     - 0.259
     - 0.054 / 0.053

The resizing step tries every size from ``buf_1`` to ``buf_16`` for each
buffer of a chain and keeps the one that lands the bank nearest the middle
of its window. It chose ``buf_16`` on four chains, and ``buf_16`` is not on
the approved cell list, so this layout would fail the cell check; a flow
stage must keep to ``buf_1`` to ``buf_8``, which narrows its reach. It reads the fast corner as the least arrival over both
corners in one session, which comes out about 0.025 ns below what the
check reads in a fast-only session, so it took bank 4 for lost where a
larger buffer would have met both corners (its slow advance was 0.851 to
1.032 ns, with 0.17 ns to spare). Bank 0 cannot meet both: its registers
span 0.342 ns at the slow corner, against a window of 0.35 ns, because of
``request_enable[0]`` on a late leaf.

A second version of the step kept to ``buf_1`` to ``buf_8``, worked in
rounds (resize, route the touched nets, extract again) and could move a
chain's head to another tree net within 150 um. On run E's routed
partition it found no such net, and sizes alone left every bank outside
its window by 0.05 to 0.1 ns, with the fast corner read at a margin of
0.03 ns for the least-arrival reading.

The third version, the last row of the table, lets a chain's head move to
any tree net of the clock's own polarity within 900 um, so that bank 2
moved to the port's net and bank 4 to the first tree net, and it moves a
bank register that lies more than 0.1 ns behind the rest of its bank to a
leaf within 80 um that the tree reaches earlier
(``u_line_buffer.request_enable[0]``, from a leaf whose parent net was
routed at 388 fF round the banks to one 0.2 ns earlier). A bank does not
go back to a net it has left, and the margins are 0.01 ns at the slow
corner and 0.02 ns at the fast one. It stopped after two routed rounds,
when no move improved on the windows less their margins, and the
project's check, which reads without margins, then found every bank
inside both windows. Each incremental global route first left an overflow
(24 and 7) and cleared it by routing the nets around again, and the final
stage report read the same slack as before the step, with no router
violation::

   slow   u_line_buffer.u_bank0.u_macro/A_CLK                114     0.775     0.878     1.041      pass
   slow   u_line_buffer.u_bank4.u_macro/A_CLK                114     0.633     1.018     1.199      pass
   check_sram_advance: 5 SRAM clock pins within 0.85 to 1.2 ns at the slow corner
   fast   u_line_buffer.u_bank3.u_macro/A_CLK                114     0.303     0.378     0.508      pass
   check_sram_advance: 5 SRAM clock pins within 0.37 to inf ns at the fast corner
   figures: stage tap_eco cells 47822 cell_area_um2 646226 setup_wns_ns 0.054 setup_tns_ns 0.00 hold_wns_ns 0.053

Bank 4 lands 1 ps inside the slow window, so the step's margins are thin.
On the trial branch the step then became a stage of the partition's flow,
between the route ECO and fill, and the whole flow from synthesis at eight
threads gave the same figures: the check passes all five banks at both
corners on the final database, and the final stage report reads setup
+0.054 ns and hold +0.053 ns with no router violation.

The top's flow also ran on run E's partition views, in the same work tree,
and routed clean: its final stage report read 63,301 cells, setup +0.012 ns
and hold 0.000 ns, against 62,636 cells, +0.074 ns and +0.012 ns on the
partition of commit 4b0b453. No sign-off run was made on it.

On main
-------

The three changes went into the flow on main (commits 67715ff and cd0e7a0): the tree
and its registers are held in place after the tree step, the taps aim
below the window for the growth in routing, and the tap step runs in
rounds after the route ECO. ``make final-channel abstract-channel`` from
synthesis at eight threads gave the same figures as the trial's last run
(47,822 cells, setup +0.054 ns and hold +0.053 ns in the final stage
report, no router violation), ``make check-sram-advance`` passed all five
banks at both corners, and ``signoff run signoff/iex_channel.toml`` signed
the partition off at commit bc285e5 (``runs/partition-signoff.rst``). The
``sram_advance`` row left ``signoff/pending``, and continuous integration
now runs the check on the routed partition as well as its failing case.

Holding the tree has a cost at the top. The partition's port registers no
longer move between leaves in its repair, so its outputs to the fiducial
scheduler come 0.09 to 0.14 ns later at the slow corner and its inputs ask
about 0.04 ns more hold at the fast corner. The top needed a new flow for
that (``runs/top-partition-taps.rst``), and its hold buffers came to 2.07%
of its cell area against 2%.
