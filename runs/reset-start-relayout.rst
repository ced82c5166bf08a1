Start state after a core reset, and the top laid out again
=========================================================

After a core reset the first records of a map line on nominal line 0 or 1
came from the filter's all-zero reset state, not from the start state in
``X0_*`` and ``REF0``. The transform was mended (commit 48d97fa), the
bench gained a run that shows it (commit 9dc2c47), and the top was laid
out again from synthesis with one flow change (commit 53d5440). The
partition's netlist and layout are unchanged.

Start state
-----------

``pending`` resets to 1, so just after the release the engine worked out
lines 0 and 1 with the filter's reset state and switched to it, which made
the active set valid for line 0. The filter's load of the start state is a
publish like any other and came a few cycles later. The beats that entered
between that publish and the next switch took the zero state's offsets,
from the active set (line 0) or from the old state's next-line set kept at
the publish (line 1). The bench's new run ``+test=start_state`` has
``X0_DX`` at -5.3 pixels and its first map line on nominal line 1, then 0,
then 1. On the RTL before the mend it fails in all three segments, with
the ten records of beats 1 to 5 (x = 1.0 to 7.0) exactly those of the zero
state::

   [16683000] ERROR segment 0 beat 4: records 512bd7124289be2e8d2fc1021cc048f086438eb8eef84751 tlast 0, filter state 0 or later
       state 0: intensities ffffffffffffffffffffffffffffffff tlast 0 ids 8d2fc102 eef84751
   BENCH FAIL

The switch is now armed only once the filter has published, so the first
switch after a reset is to the loaded state and no beat enters before it.
The run then passes, and so do the other eleven runs with their figures
unchanged (2,000 and 1,999.6 records per 1,000 cycles, loop 127 and 129
cycles, line latency 272).

Reset inputs at the top
-----------------------

The first top laid out on the mended RTL missed setup by 1.79 ns on the
path from ``rst_n`` to its synchronizer, which the constraints bound to
6.45 ns. The placement's repair had given it 7 buffers up the lower west
channel, 1.9 ns. The global route's repair buffers nets ahead of reset
pins against crosstalk, and it warned that switching neighbours could move
``rst_n`` by three quarters of the supply. The channel had no room, so the new buffers were legalized in clumps at its
mouth, and the wire ran down the channel and back for each of them. The
route ECO added more, to 54 buffers::

   u_core_reset_sync.stages[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    6.23    8.02   -1.79 (VIOLATED)

That top had 3,375 cells more than the one of the flow of commit 825863d.
The buffers and nets
from ``rst_n`` and ``ring_rst_n`` to their first logic are now held from
the global route on (``flow/scripts/top_global_route.tcl``), 7 on each.
The same netlist then closed with the flow's own report:

.. list-table::
   :header-rows: 1

   * - top
     - cells
     - setup
     - hold
   * - flow of commit 48d97fa
     - 68,474
     - -1.790 ns (rst_n), -0.124 ns (transform)
     - +0.055 ns
   * - flow of commit 53d5440
     - 65,386
     - +0.222 ns
     - +0.009 ns

The second miss, from the transform's ``switch_armed`` to ``stage_y_sum``,
met (+0.24 ns) in the second run, with no change to its logic. Why it
missed in the first was not traced. Held buffers are not resized, so a wire that the
router detours can only be mended by hand, and the repair's crosstalk
warning on the held nets stands. Sign-off has no noise check.

Checks on the new top
---------------------

On the top of the flow of commit 53d5440, each on its own:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top equivalence with the RTL (``make equiv-top``)
     - EQUIVALENT in 2 min 33 s on eight threads, where earlier tops
       stayed undecided within 30 minutes
   * - flat timing (``make flat-timing``)
     - setup +0.030 ns (slow, func), hold +0.016 ns (fast, func and shift)
   * - targets (``make check-targets``)
     - starting utilization 65.3% (listed), hold buffers 1.40% (1,749)
   * - cells, SRAM advance, scan shift, reset check, mutant proofs
     - passed, bank 2 as listed
   * - partition sign-off, whole, ``--record``
     - SIGNOFF PASS, 28 checks, figures unchanged
   * - top sign-off, whole, ``--record``
     - SIGNOFF PASS, 29 checks, setup +0.174 ns, hold +0.029 ns

The sign-off runs are in ``runs/partition-signoff.rst`` and
``runs/top-signoff.rst``.

``make signoff`` then ran whole at commit 35c6fef, from a clean clone
beside the project's locked limits, at the default thread counts, and
passed every step in 5,178 s. Both levels came out with the DEF files of
the runs above, byte for byte (sha256 3ab74e2d... and 87ac95b5...), and
every recorded figure matched::

   SIGNOFF PASS iex_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS filbert_iex: 31 passed; not applicable: frozen, rebuilt, faults
   check_targets: top PENDING utilization, die_area, the other targets met
   PENDING: sram_advance, 1 SRAM clock pins outside 0.85 to 1.2 ns at the slow corner, within the row's 0.85 to 1.202 ns
   func slow setup: WNS 0.030 ns, TNS 0.000 ns, 0 failing endpoints
   func fast hold: WNS 0.016 ns, TNS 0.000 ns, 0 failing endpoints
   make signoff: every step passed Neither layout needed a script or patch that
the flow no longer runs.
