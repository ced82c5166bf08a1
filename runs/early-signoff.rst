Early sign-off and the CI flow
==============================

The first early run of the partition's placed DEF failed its ``sdc`` check,
as the configuration had no port budgets::

   fail input_delay/func: fid_cmd_open, fid_cmd_slot[0], fid_cmd_slot[1] and 155 more: no [[timing.port]] gives input_ns
   fail driver/func: channel_id[0], channel_id[1], clk and 169 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

Both configurations now give the budgets that the constraints use. The
partition's core ports have 5.0 ns outside (0.1 ns least on inputs) and the
ring ports 24 ns, as derived in the specification. The top repeats the
specification's budgets for the shift mode, times chains 0 to 9 against the
pixel budget and chains 10 and 11 against the ring's, and gives every clock,
reset and test input the same ``sg13g2_buf_4`` driver. Both early runs then
passed::

   SIGNOFF PARTIAL iex_channel (not signed off): 4 passed; not applicable: placement
   SIGNOFF PARTIAL filbert_iex (not signed off): 4 passed; not applicable: placement

The early run does not judge crossings, so that check was run alone on the
placed netlists. It first listed 86 crossings at the partition and 889 at
the top with no entry. Each level now lists the handshake's request and
acknowledge, the core's ``core_up`` and ``copy_fresh`` as synchronized
signals, the ring registers and commands that the core takes under
``target_request`` and the status sample that the ring takes on
``source_done`` as qualified data, and the resets. At the top both resets
go through two-stage synchronizers in func, and are listed as bypassed in
shift. At the partition the resets arrive already synchronized and are
registered once more, which the check's reset scheme does not take (it
needs two stages), so they are listed with their reason only. The crossing
check then passed at both levels (9 of 9 items each). ``channel_id`` is
listed as static.

``make ci-flow`` runs from an empty build folder: the approved cell list,
synthesis and placement of the partition, its views, the top, the cell
check on both netlists and placed DEFs and the placed netlists, the
floorplan check, the early runs and the equivalence of both placed
netlists with the RTL (the partition as a black box at the top).

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - lib
     - 1
   * - place-channel (synthesis, placement)
     - 122
   * - abstract-channel (tree, views)
     - 15
   * - place-top (synthesis, placement)
     - 71
   * - check-cells
     - 2
   * - check-floorplan
     - 1
   * - early
     - 51
   * - equiv
     - 27
   * - total
     - 289

Both equivalence checks passed::

   Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 5
   Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 9

They compare with ``scan_en`` and ``test_mode`` held low and without the
glitch rule, since both clocks are listed. The floorplan check passed at
the partition and failed only on the die area at the top, which stands in
``signoff/pending``::

   FAIL die_area: 8.183 mm2, at most 7.0 (listed in pending)
   check_floorplan: top PASS with listed misses: die_area

Not run here: the bench, the clock tree and routing of the top, and the
floorplan check's bad-input case inside ``ci-flow`` (it runs as
``make check-floorplan-cases``).
