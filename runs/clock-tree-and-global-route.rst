Partition clock tree and global route
=====================================

SRAM clock advance
------------------

The tree builder balances the bank clock pins with the registers, which
left each bank only 0.1 to 0.26 ns ahead of its registers and cost 978
hold buffers, most of them on ``A_DIN`` (worst -0.58 ns). The flow now takes the
five ``A_CLK`` pins off the root net before the tree is built
(``flow/scripts/pre_cts.tcl``) and hang each one back on the built tree
through a buffer of its own (``flow/scripts/macro_clocks.tcl``, sourced
from ``post_cts.tcl``). The script picks the tree net whose arrival puts
the pin inside the window for every register that drives the bank or takes
its output, and sets the taps again after the timing repair, since
resizing the clock gates moves those registers by up to 0.2 ns.

``make check-sram-advance`` measures the advance on ``4_cts.odb`` with one
corner loaded a session, propagated clocks and no derate. The window is
0.85 to 1.2 ns at the slow corner and at least 0.37 ns at the fast one.
``make check-sram-advance-cases`` moves every bank clock back onto the leaf
of one of its capture registers and the check must fail::

   slow   u_line_buffer.u_bank0.u_macro/A_CLK   114   2.091   -0.105   0.010   FAIL
   FAIL: 5 SRAM clock pins outside 0.85 to 1.2 ns at the slow corner

Two things had to change on the way. A buffer beside the bank put its long
input wire on a tree net, which delayed the registers below that net and
spread the bank's registers over 0.29 ns, so the buffer now stands beside
the tap net's driver. A long wire also scales less than the tree between
corners (1.5 against 2.3 times), so the tap search scores the fast corner
too.

.. list-table::
   :header-rows: 1

   * - bank
     - slow advance, RTL 43f6149 (ns)
     - fast advance, RTL 43f6149 (ns)
     - slow advance, RTL 25ac782 (ns)
     - fast advance, RTL 25ac782 (ns)
   * - 0
     - 1.033 to 1.148
     - 0.393 to 0.448
     - 0.948 to 1.040
     - 0.216 to 0.300
   * - 1
     - 0.999 to 1.136
     - 0.426 to 0.518
     - 0.895 to 1.000
     - 0.354 to 0.451
   * - 2
     - 1.002 to 1.117
     - 0.403 to 0.463
     - 1.012 to 1.105
     - 0.399 to 0.482
   * - 3
     - 1.006 to 1.120
     - 0.421 to 0.488
     - 1.061 to 1.162
     - 0.437 to 0.521
   * - 4
     - 1.058 to 1.195
     - 0.402 to 0.485
     - 1.034 to 1.129
     - 0.416 to 0.499

With RTL 43f6149 all five banks passed at both corners, and hold repair at
the tree fell from 978 to 634 buffers. The RTL at 25ac782 gives a tree of
about 1.7 ns instead of 1.95 ns, so banks 0 and 1, at the top of the
column, need an arrival that only the root net or its first buffer gives,
1 mm from the clock pin. They pass at the slow corner and miss at the fast
one. Chains of two and more buffers along that wire were tried and were
moved far by legalization (slow advance down to 0.28 ns), so
``IEX_TAP_STAGES`` stays 1. The miss is listed in ``signoff/pending``. A
tree with an early branch toward the top of the column, built as its own
trunk, is the next attempt.

Global route
------------

The first global route overflowed at the west mouths of the bank pin
channels, x 700 to 1,000 um and y 600 to 720 um around bank 1's channel,
mostly horizontal, on capture and history nets of banks 0 to 3 that the
placer had spread into bank 1's channel::

   Metal3   176079   80849   45.92%   9 / 0 / 2709
   Metal5   373551  127634   34.17%   3 / 0 / 1090

Lowering the global-route adjustment of Metal3 from 0.5 to 0.3 and of
Metal2 from 0.65 to 0.5, judged at global route alone, halved the overflow
and left no gcell edge without free tracks. A pin channel density of 20%
in place of 30% was started and not judged.

.. list-table::
   :header-rows: 1

   * - setting
     - edges over adjusted capacity
     - tracks over
     - edges without free tracks
   * - Metal2 0.65, Metal3 0.5
     - 1,864
     - 4,181
     - 5
   * - Metal2 0.65, Metal3 0.3
     - 1,006
     - 1,862
     - 5
   * - Metal2 0.5, Metal3 0.3 (in use)
     - 936
     - 1,795
     - 3
   * - in use, full flow step on RTL 25ac782
     - 1,268
     - 2,194
     - 0

Detailed routing was not started. The repair at global route left
``pix_tready`` at -0.76 ns (one endpoint, TNS -0.8 ns), reached from the
pixel skid clock gate, and added 1,574 hold buffers at a hold margin of
0.05 ns (1.2% of area, on top of the tree's). Both must come down first.
The top's clock tree and routing were not run in this round.
