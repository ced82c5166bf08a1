Partition sign-off
==================

Layout after the five RTL repairs (commit 3e08086)
--------------------------------------------------

The partition was rebuilt from synthesis to GDS with the flow of commit
7661508 (inverters named for the clock tree, 0.15 ns of setup kept in the
route ECO; ``runs/repairs-relayout.rst``) at eight threads. Its final stage
report read 48,325 cells, setup +0.017 ns and hold +0.014 ns on nominal
wires, with no router violation (``final.def`` sha256 e105c2da...,
``final.gds`` 4813446a...). Three banks miss the clock advance window,
listed as ``sram_advance``.

``signoff run signoff/iex_channel.toml -j 12 --record`` ran whole on it
from the tree of commit 3e08086 and took 33 minutes::

   PASS  equiv        6 of 6 items passed, 748 s
   PASS  electrical   19 of 19 items passed, 855 s
   PASS  slack        42 of 42 items passed, 856 s
   PASS  lvs          10 of 10 items passed, 1121 s
   PASS  bench        15 of 15 items passed, 1552 s
   PASS  coverage     3 of 3 items passed, 1565 s
   PASS  power        4 of 4 items passed, 1756 s
   PASS  mutants      2 of 2 items passed, 1795 s
   PASS  ir           2 of 2 items passed, 1817 s
   PASS  gatesim      22 of 22 items passed, 1845 s
   PASS  drc          3 of 3 items passed, 1896 s
   PASS  rtl          7 of 7 items passed, 1947 s
   SIGNOFF PASS iex_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst slack at the slow corner is the reset recovery path that failed
the run before (``u_line_buffer.capture_load[1]``), now +0.010 ns; setup
is +0.204 ns and hold +0.069 ns at the fast corner. Power is 47.91 mW, IR
drop 0.081% (0.97 mV), coverage 99.43% of lines and 98.25% of branches,
mutants 30 of 30 and control 20 of 20. The ``lock`` check was not
applicable in the work tree that the run used, which has no locked copy
of the limits beside it; the limits files are byte for byte the locked
ones (``diff``).

The run before it, on the layout of commit 0374d4a (ECO margin 0.05 ns),
passed 28 checks and failed ``slack`` on that recovery path at -0.020 ns.

Layout with the SRAM clock advance (commit bc285e5)
----------------------------------------------------

The partition was rebuilt from synthesis to GDS with the flow of commit
cd0e7a0 (clock tree held in place through the repair after it, bank taps
aimed for the growth in routing, and the tap step after the route ECO;
``runs/sram-clock-advance.rst``), by ``make final-channel
abstract-channel`` at eight threads. Its final stage report read 47,822
cells, setup +0.054 ns and hold +0.053 ns on nominal wires, with no router
violation (``final.def`` sha256 8f234f14..., ``final.gds`` 50312f6a...).
``make check-sram-advance`` passed all five banks at both corners::

   slow   u_line_buffer.u_bank0.u_macro/A_CLK                114     0.775     0.878     1.041      pass
   slow   u_line_buffer.u_bank1.u_macro/A_CLK                114     0.754     0.899     1.158      pass
   slow   u_line_buffer.u_bank2.u_macro/A_CLK                114     0.650     1.003     1.166      pass
   slow   u_line_buffer.u_bank3.u_macro/A_CLK                114     0.719     0.885     1.080      pass
   slow   u_line_buffer.u_bank4.u_macro/A_CLK                114     0.633     1.018     1.199      pass
   check_sram_advance: 5 SRAM clock pins within 0.85 to 1.2 ns at the slow corner
   fast   u_line_buffer.u_bank3.u_macro/A_CLK                114     0.303     0.378     0.508      pass
   check_sram_advance: 5 SRAM clock pins within 0.37 to inf ns at the fast corner

``signoff run signoff/iex_channel.toml -j 10 --record`` then ran whole on
it at commit bc285e5 and took 100 minutes (the top's flow ran beside it
for part of that time)::

   PASS  placement    3 of 3 items passed, 2462 s
   PASS  equiv        6 of 6 items passed, 2483 s
   PASS  lvs          10 of 10 items passed, 2865 s
   PASS  electrical   19 of 19 items passed, 3386 s
   PASS  slack        42 of 42 items passed, 3388 s
   PASS  routing      6 of 6 items passed, 4031 s
   PASS  bench        15 of 15 items passed, 4186 s
   PASS  coverage     3 of 3 items passed, 4196 s
   PASS  power        4 of 4 items passed, 4753 s
   PASS  drc          3 of 3 items passed, 4813 s
         note: density was not checked
   PASS  mutants      2 of 2 items passed, 4818 s
   PASS  ir           2 of 2 items passed, 4884 s
   PASS  gatesim      22 of 22 items passed, 5996 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iex_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of that run (``runs/signoff.csv``): setup +0.121 ns and hold
+0.055 ns (both at their worst corner, slow and fast), coverage 99.42% of
lines and 98.23% of branches, mutants 100% and 100% in control logic,
power 48.07 mW on the workload run, IR drop 0.074% (0.88 mV) fed over all
the TopMetal1 pin shapes. The bench is that of commit c9df74d, unchanged
since.

Earlier layout (flow of commit 4b0b453)
---------------------------------------


The partition was rebuilt from synthesis to GDS with the tap buffers
legalized alone and the repair at high effort (commit 4b0b453; the flow's
report read setup +0.055 ns and hold +0.081 ns on nominal wires), built
with ``make TOOL_THREADS=6 final-channel abstract-channel``, and
``signoff run signoff/iex_channel.toml --record`` was run whole on it::

   PASS  lock, design, size, placement, structure, grid, antenna, macros,
         crossings, equiv, routing, parasitics, electrical, slack, corners,
         bench, constrained, exceptions, clocks, sdc, coverage, lvs,
         mutants, rtl, gatesim, power, ir, drc, goals
   FAIL  record       nothing fails under the pending row *:record: remove the row
   figures: synth_cells=39269 die_area_um2=1.6969e+06 cell_area_um2=6.5484e+05
            power_mw=43.625 setup_slack_ns=0.26118 hold_slack_ns=0.11237

The run took 54 minutes and wrote ``runs/signoff.csv``. Its only failure was
the pending row for the record, which then also covered this level; the row
now names the top alone. A second whole run of the same layout
(``signoff run signoff/iex_channel.toml``, 45 minutes) then signed the
partition off::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS iex_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

In that run the IR drop was 0.049% on VDD and 0.043% on VSS (fed over all
41 and 42 TopMetal1 pin shapes, which shows little of a real supply),
KLayout ran 862 rules with no marker, and coverage was 99.19% of lines and
97.94% of branches. Mutants were 28 of 30 (survivors in the centroid's result age and
the position queue's target search, both without an effect at the ports
that the specification fixes), and 20 of 20 in control logic.

Whole run on the bench of commit 89b5ffc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench changed after that run (the power-up release and the checks for
the last two survivors), so the same layout (``final.def`` sha256
94c60a3e..., ``final.gds`` 8512f527...) was signed off again with
``signoff run signoff/iex_channel.toml -j 12 --record`` at commit 89b5ffc,
after the top's signing run (``runs/top-signoff.rst``). It took 92
minutes::

   PASS  equiv        6 of 6 items passed, 1900 s
   PASS  lvs          10 of 10 items passed, 2450 s
   PASS  bench        15 of 15 items passed, 2602 s
   PASS  slack        42 of 42 items passed, 2703 s
   PASS  coverage     3 of 3 items passed, 2907 s
   PASS  routing      6 of 6 items passed, 3800 s
   PASS  gatesim      22 of 22 items passed, 3902 s
   PASS  mutants      2 of 2 items passed, 4053 s
   PASS  drc          3 of 3 items passed, 4342 s
         note: density was not checked
   PASS  power        4 of 4 items passed, 5385 s
   PASS  ir           2 of 2 items passed, 5509 s
   SIGNOFF PASS iex_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants 30 of 30 and 20 of 20 in control logic; coverage 99.42% of lines
and 98.23% of branches; IR drop 0.051% on VDD and 0.044% on VSS; setup
+0.261 ns and hold +0.112 ns as before. Power reads 46.43 mW (43.62 mW
before), since the bench's longer power-up changes the workload run's
activity; the top's signing run, made before this one, counts each
partition at 43.62 mW.

Bench groups on the bench of commit c9df74d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench changed once more at commit c9df74d: the port levels in a core
reset are checked from the edge after the first one that applies the reset,
since from a random start state the registers have seen no reset edge
before it. The layout is unchanged, so only the groups that run the bench
were run again, with ``signoff run signoff/iex_channel.toml --only
bench,gatesim,coverage,mutants -j 6`` (77 minutes, beside the top's whole
run)::

   PASS  bench        15 of 15 items passed, 2939 s
         note: tested through a level above, as filbert_iex_tb.dut.u_channel0, filbert_iex_tb.dut.u_channel1, filbert_iex_tb.dut.u_channel2, filbert_iex_tb.dut.u_channel3
   PASS  coverage     3 of 3 items passed, 3005 s
   PASS  mutants      2 of 2 items passed, 3601 s
   PASS  gatesim      22 of 22 items passed, 4640 s
   figures: bench_clusters_per_kcycle=2000 bench_line_latency_cycles=271 bench_fiducial_loop_cycles=122
   SIGNOFF PARTIAL iex_channel (not signed off): 4 passed; not run: lock, design, size, equiv, ...

Coverage is 99.42% of lines and 98.23% of branches and mutants 100% and
100% in control logic, as in the whole run above. The partition's other
groups were not run again at this commit; its last whole run is the one at
commit 89b5ffc.

SRAM clock advance on that layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's advance check still fails on this layout at the slow corner
(bank 0 0.555 to 1.029 ns, bank 1 0.699 to 1.078, bank 3 0.932 to 1.248,
bank 4 0.948 to 1.252 against 0.85 to 1.2; bank 2 passes at 0.914 to
1.134). A trial post-route step that moved registers between tree nets and
re-tapped each bank on extracted wires put all five banks in the window on
one database in a scratch session, but did not converge inside the flow
and was not kept. What the trials showed:

- Legalizing the whole core after the taps spread the registers that talk
  to one bank from about 0.12 ns to 0.48 ns at the tree stage. Holding
  every other cell while the taps are legalized (now in the flow) cured
  that at the tree stage.
- Tree nets that cross the bank column detour round it, since the router
  never crosses a bank on Metal4. One such net of three sinks and about
  370 um was estimated at 67 fF and routed at 1,670 um and 267 fF, which
  makes its registers 0.4 to 0.6 ns late after routing.
- Tap wires come out faster than estimated (24 ps extracted against 88 ps
  estimated), so the banks land up to 0.17 ns early.
- The fast corner scales the advance by about 0.39, so the registers that
  talk to a bank must lie within about 0.16 ns of each other, not the
  whole 0.35 ns of the slow window.

The item stayed open then (``sram_advance`` in ``signoff/pending``);
``runs/sram-clock-advance.rst`` finds the cause in the repair after the
tree and records trial fixes. The banks'
input hold is met by the advance that is there: sign-off's hold slack is
+0.112 ns.

A clean eight-thread build of the same commit, as continuous integration
makes it, gave the same DEF and netlist, so the signed-off layout is what
``make final-channel`` builds.

After the publish mend
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit daeb84a rebuilt the partition from a clean build
by the flow of commit 6e4aa76 (``final.def`` sha256 3ab74e2d..., the same as
the flow's own build beside it) and ran the whole sign-off, in 2,366 s::

   PASS  slack        42 of 42 items passed, 978 s
   PASS  bench        15 of 15 items passed, 1116 s
   PASS  coverage     3 of 3 items passed, 1805 s
   PASS  mutants      2 of 2 items passed, 1935 s
   PASS  power        4 of 4 items passed, 2302 s
   PASS  ir           2 of 2 items passed, 2366 s
   FAIL  record       15 of 18 items passed, 0 s
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_publish_wait_cycles, bench_updates_clusters_per_kcycle
         fail bench_fiducial_loop_cycles: 127, recorded as 123 (within 2.46)
         fail power_mw: 65.391, recorded as 47.911 (within 0.958)
   SIGNOFF FAIL iex_channel (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed. ``record`` compares the run's figures
with ``runs/signoff.csv``, and the bench's new workload segment moved them:
two new figures, a loop of 127 cycles in the workload run, and 65.39 mW of
power over a workload that now runs 290 us with five filter updates. The
figures were renewed with ``--only bench,power,record --record`` (below).
Setup slack +0.047 ns, hold +0.080 ns, IR drop 0.103%, coverage 99.43% of
lines and 98.25% of branches, mutants 100% and 100% in control logic.

With ``runs/signoff.csv`` renewed (commit 8de7be9), the whole run from the
main checkout, on the same layout, in 2,514 s::

   PASS  slack        42 of 42 items passed, 1118 s
   PASS  lvs          10 of 10 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1720 s
   PASS  power        4 of 4 items passed, 2449 s
   PASS  ir           2 of 2 items passed, 2514 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iex_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of the first run: setup +0.047 ns, hold +0.080 ns,
IR drop 0.103% (1.24 mV), 65.39 mW, coverage 99.43% and 98.25%, mutants
100% and 100%.

After the transform's start-state mend (commit 9387ee8)
--------------------------------------------------------

The mend changes only the top's RTL, so the partition's netlist and layout
stay those of the flow of commit 6e4aa76 (``final.def`` sha256
3ab74e2d...). Its sign-off reads the whole RTL and the bench, so it ran
again, whole, with ``--record``, from a work tree of commit 9387ee8, in
35 minutes::

   PASS  slack        42 of 42 items passed, 936 s
   PASS  lvs          10 of 10 items passed, 998 s
   PASS  bench        15 of 15 items passed, 1774 s
   PASS  coverage     3 of 3 items passed, 1880 s
   PASS  gatesim      22 of 22 items passed, 1954 s
   PASS  mutants      2 of 2 items passed, 2002 s
   PASS  drc          3 of 3 items passed, 2021 s
   PASS  power        4 of 4 items passed, 2032 s
   PASS  ir           2 of 2 items passed, 2082 s
   SIGNOFF PASS iex_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure is that of the run above: setup +0.047 ns, hold +0.080 ns,
IR drop 0.103% (1.24 mV), 65.39 mW, coverage 99.43% and 98.25%, mutants
100% and 100%. The run renewed the partition's rows of
``runs/signoff.csv``, four of which still held an earlier layout's cell
area, wire length and slacks, which the record check had let pass.
``lock`` does not apply in a work tree outside the project's own checkout.
