Top level: whole sign-off runs
==============================

Layout after the five RTL repairs (commit c914288)
---------------------------------------------------

The top was rebuilt from synthesis on the views of the repaired partition
(``runs/partition-signoff.rst``) with the flow of commit 7661508, at eight
threads: 65,534 cells, 1,499 hold buffers (1.23% of its cell area), setup
+0.218 ns and hold +0.0001 ns in the final stage report, no router
violation (``final.def`` sha256 e2f85933..., ``final.gds`` 427ecd5b...).
``signoff run signoff/filbert_iex.toml -j 12 --record`` ran whole on it
from the tree of commit c914288 and took 40 minutes::

   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        45 of 45 items passed, 1264 s
   PASS  bench        15 of 15 items passed, 1602 s
   PASS  coverage     3 of 3 items passed, 1606 s
   PASS  ir           2 of 2 items passed, 1759 s
   PASS  lvs          12 of 12 items passed, 1874 s
   PASS  gatesim      22 of 22 items passed, 2201 s
   PASS  mutants      2 of 2 items passed, 2353 s
           note: survivor 91 (control): rtl/iex_position_queue.sv:80: u_channel0.u_position_queue.pin_update stuck at 1
           note: survivor 96 (control): rtl/iex_cmap_fifo.sv:160: u_cmap_fifo.position_data[15] inverted in 'position_data[15] && markers_full', in the logic of u_cmap_fifo.position_valid
           note: survivor 105 (control): rtl/iex_fiducial_centroid.sv:60: u_channel3.u_fiducial_centroid.held_valid is never reset
   PASS  drc          3 of 3 items passed, 2416 s
   SIGNOFF PASS filbert_iex: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup is +0.164 ns at the slow corner (the map FIFO's input clock gate)
and hold +0.050 ns at the fast one. Power is 224.76 mW, IR drop 0.262%
(3.15 mV) at the top level alone, clock skew 0.298 ns, coverage 98.86% of
lines and 96.42% of branches, mutants 30 of 30 and control 17 of 20. Two
survivors are those that ``make formal-mutants`` proves harmless. The
third, new here, showed that since the line-end queue grew to sixteen
entries no run filled it. The edges run now sends 24 map lines that need
no pixels ahead of its other lines, and a function run
(``--only lock,design,bench,mutants,coverage -j 6``) at commit bd945b3
caught that mutant: control 18 of 20, coverage unchanged. As at
the partition, ``lock`` was not applicable in the work tree of the run,
and the limits files are byte for byte the locked ones.

Signing run with the hold trim
------------------------------

The top was rebuilt on the signed-off partition's views with the flow of
commit 2cceba3, which takes out hold buffers that the routed clocks do not
need after the global route's repair (``runs/top-hold-trim.rst``), by
``make final-top`` at eight threads: 61,738 cells, 1,503 hold buffers
(1.35% of its cell area), setup +0.216 ns and hold -0.0004 ns in the final
stage report (listed as ``flow_timing_filbert_iex``), no router violation,
no antenna violation in OpenROAD's checker (``final.def`` sha256
7718f2f1..., ``final.gds`` cf967b7b...).
``signoff run signoff/filbert_iex.toml -j 12 --record`` ran whole on it in
the same build folder, from the tree of commit 267e090, and took 80
minutes::

   PASS  crossings    7 of 7 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 1461 s
   PASS  electrical   19 of 19 items passed, 1691 s
   PASS  slack        45 of 45 items passed, 1694 s
   PASS  lvs          12 of 12 items passed, 2000 s
   PASS  power        4 of 4 items passed, 3278 s
         note: each iex_channel counts with the 48.07 mW of its own run
   PASS  routing      6 of 6 items passed, 3359 s
   PASS  coverage     3 of 3 items passed, 3365 s
   PASS  gatesim      22 of 22 items passed, 3396 s
   PASS  ir           2 of 2 items passed, 3477 s
   PASS  mutants      2 of 2 items passed, 4208 s
         note: survivor 91 (control): rtl/iex_position_queue.sv:80: u_channel0.u_position_queue.pin_update stuck at 1
         note: survivor 106 (control): rtl/iex_fiducial_centroid.sv:60: u_channel3.u_fiducial_centroid.held_valid is never reset
   PASS  drc          3 of 3 items passed, 4760 s
         note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS filbert_iex: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +0.304 ns (slow corner) and hold
+0.063 ns (fast corner; +0.139 ns typical, +0.244 ns slow), clock skew
0.283 ns, port skew 0.089 ns, power 222.59 mW on the workload run, IR drop
0.214% (2.57 mV) at the top level alone, fed over all its TopMetal2 pins,
coverage 98.92% of lines and 96.95% of branches, mutants 100% and 90% in
control logic (the same two survivors). Against the run below: setup
+0.047 ns and hold +0.036 ns better, 0.28 mW less. Sign-off's hold reads
the input port path that the flow's final report reads at -0.0004 ns as
met: its worst hold is +0.063 ns.

Earlier signing run on the partition with the SRAM clock advance
----------------------------------------------------------------

The partition was rebuilt with its tree held through repair and signed
off whole at commit bc285e5 (``runs/partition-signoff.rst``). The top was
then rebuilt on its views with the flow of commit 428e825 (taps every
1000 um, repairs aiming 0.3 ns above setup with no hold margin, cones
rebuilt from their own leaves; ``runs/top-partition-taps.rst``) by ``make
final-top`` at eight threads: 62,591 cells, setup +0.217 ns and hold
+0.010 ns in the final stage report, no router violation, no antenna
violation in OpenROAD's checker (``final.def`` sha256 df9f46c3...).
``signoff run signoff/filbert_iex.toml -j 12 --record`` ran whole on it in
the same build folder, from the working tree of commit 7e49e75 with the
repair settings of 428e825 (only their comment differs), and took 101
minutes::

   PASS  crossings    7 of 7 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 2086 s
   PASS  electrical   19 of 19 items passed, 2234 s
   PASS  slack        45 of 45 items passed, 2235 s
   PASS  lvs          12 of 12 items passed, 3845 s
   PASS  routing      6 of 6 items passed, 4023 s
   PASS  bench        15 of 15 items passed, 4234 s
   PASS  coverage     3 of 3 items passed, 4246 s
   PASS  power        4 of 4 items passed, 4289 s
         note: each iex_channel counts with the 48.07 mW of its own run
   PASS  ir           2 of 2 items passed, 4499 s
   PASS  mutants      2 of 2 items passed, 5268 s
         note: survivor 91 (control): rtl/iex_position_queue.sv:80: u_channel0.u_position_queue.pin_update stuck at 1
         note: survivor 106 (control): rtl/iex_fiducial_centroid.sv:60: u_channel3.u_fiducial_centroid.held_valid is never reset
   PASS  gatesim      22 of 22 items passed, 5818 s
   PASS  drc          3 of 3 items passed, 6057 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS filbert_iex: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +0.257 ns (slow corner) and hold
+0.027 ns (fast corner), power 222.87 mW on the workload run, IR drop
0.213% (2.56 mV) at the top level alone, fed over all its TopMetal2 pins,
coverage 98.92% of lines and 96.95% of branches, mutants 100% and 90% in
control logic (the same two survivors, which ``make formal-mutants``
proves unable to change the value that their one use reads). Sign-off's
equivalence group passed, where the project's own check (``make equiv``)
left the top undecided; that miss and the hold-buffer share (2.07% against
2%) are listed in ``signoff/pending``.

Earlier layout (flow of commit d4bf35b)
---------------------------------------

Three whole runs of ``signoff run signoff/filbert_iex.toml --record`` on
the same layout, built by ``make final-top`` on the flow of commit d4bf35b
(thread count 8), with the partition's whole run (SIGNOFF PASS, commit
89b5ffc) in the same build folder. The first, on the bench of commit
29357b7, failed gatesim on a fault of the bench; the second, on the fixed
bench of commit 89b5ffc, signed the top off; the third, on the bench of
commit c9df74d, signed it off again.

Signing run (commit c9df74d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's check of the port levels in a core reset now starts at the edge
after the first one that applies the reset, since from a random start state
(seed 5) the crossing run failed at its first core clock edge before any
register had seen a reset edge. The layout's inputs were those of the runs
below. ``signoff run signoff/filbert_iex.toml -j 8 --record`` ended in
SIGNOFF PASS in 107 minutes, with the partition's bench groups running
beside it (``runs/partition-signoff.rst``). Excerpt::

   PASS  crossings    7 of 7 items passed, 1976 s
         note: listed with a reason, and not verified: other/rst_n
   PASS  lvs          12 of 12 items passed, 2473 s
         note: black boxes, not checked inside: iex_channel (passed in .../signoff/iex_channel/report.json)
   PASS  coverage     3 of 3 items passed, 4601 s
   PASS  slack        45 of 45 items passed, 4692 s
         note: timed by the project's Liberty views as given, not flat: iex_channel
   PASS  bench        15 of 15 items passed, 4945 s
   PASS  gatesim      22 of 22 items passed, 5614 s
   PASS  power        4 of 4 items passed, 5832 s
         note: each iex_channel counts with the 46.43 mW of its own run
   PASS  ir           2 of 2 items passed, 5951 s
   PASS  mutants      2 of 2 items passed, 6170 s
         note: survivor 91 (control): rtl/iex_position_queue.sv:80: u_channel0.u_position_queue.pin_update stuck at 1
         note: survivor 106 (control): rtl/iex_fiducial_centroid.sv:60: u_channel3.u_fiducial_centroid.held_valid is never reset
   PASS  drc          3 of 3 items passed, 6409 s
         note: density was not checked
   figures: ... cell_area_um2=8.9943e+05 wire_length_um=4.8547e+06 power_mw=216.33 period_ns=6.45 setup_slack_ns=0.10221 hold_slack_ns=0.073367
   SIGNOFF PASS filbert_iex: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: setup +0.102 ns and hold +0.073 ns, 216.33 mW with each partition
at the 46.43 mW of its own run, IR drop 0.147% (1.76 mV), coverage 98.92%
of lines and 96.95% of branches, mutants 30 of 30 and 18 of 20 in control
logic. The two control survivors are the same as before, and
``make formal-mutants`` proves that neither can change a port of the top
(``checks/README.rst``, Mutant proofs). The run rewrote the top's figures
in ``runs/signoff.csv``.

Earlier signing run (commit 89b5ffc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SIGNOFF PASS in 89 minutes: 30 checks passed, and frozen, rebuilt, faults
and record did not apply (the run wrote its figures to
``runs/signoff.csv``). The layout's inputs had the same contents as in
the first run (``final.def`` sha256 fcdc2630..., ``final.gds``
bfe68566...). Excerpt::

   PASS  antenna      1 of 1 items passed, 159 s
   PASS  crossings    7 of 7 items passed, 362 s
         note: listed with a reason, and not verified: other/rst_n
   PASS  equiv        6 of 6 items passed, 2005 s
   PASS  electrical   19 of 19 items passed, 2042 s
   PASS  slack        45 of 45 items passed, 2046 s
         note: timed by the project's Liberty views as given, not flat: iex_channel
   PASS  lvs          12 of 12 items passed, 2407 s
         note: black boxes, not checked inside: iex_channel (passed in .../signoff/iex_channel/report.json)
   PASS  routing      6 of 6 items passed, 3947 s
   PASS  bench        15 of 15 items passed, 3957 s
   PASS  rtl          7 of 7 items passed, 3985 s
         note: not a full proof: 293 of 20866 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed, 4084 s
   PASS  gatesim      22 of 22 items passed, 4191 s
   PASS  power        4 of 4 items passed, 4733 s
         note: each iex_channel counts with the 43.62 mW of its own run
   PASS  mutants      2 of 2 items passed, 4869 s
         note: survivor 91 (control): rtl/iex_position_queue.sv:80: u_channel0.u_position_queue.pin_update stuck at 1
         note: survivor 106 (control): rtl/iex_fiducial_centroid.sv:60: u_channel3.u_fiducial_centroid.held_valid is never reset
   PASS  ir           2 of 2 items passed, 4872 s
   PASS  drc          3 of 3 items passed, 5304 s
         note: density was not checked
   SIGNOFF PASS filbert_iex: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures: setup +0.102 ns and hold +0.073 ns, 899,433 um2 of cells, 4.85 m
of wire, 205.1 mW (30.6 mW at the top level itself, each partition
counted with the 43.62 mW of its own run; 203.2 mW in the first run, whose
bench had another power-up), a static IR drop of 0.147% (1.76 mV) fed over
the top level's 68 VDD and 69 VSS pin shapes on TopMetal2, coverage
98.9% of lines and 96.9% of branches, mutants 30 of 30 caught (two more
proved equivalent, one set aside by rule) and 18 of 20 in control logic.
The two control survivors are those of the first run (README, Open).

The partition's whole run, made after this one on the same bench, reads
46.43 mW for itself. ``signoff run signoff/filbert_iex.toml --only power``
then counted each partition at that figure and read 216.33 mW for the top
(SIGNOFF PARTIAL, power alone, 32 minutes).

First run (bench of commit 29357b7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It took 84 minutes, most of it in DRC (5,021 s) and mutants (4,712 s).
29 checks passed, gatesim failed, and frozen, rebuilt, faults and record
did not apply (the run wrote its figures to ``runs/signoff.csv``)::

   PASS  antenna      1 of 1 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  slack        45 of 45 items passed, 1525 s
   PASS  lvs          12 of 12 items passed, 2915 s
         note: black boxes, not checked inside: iex_channel (passed in .../signoff/iex_channel/report.json)
   PASS  rtl          7 of 7 items passed, 3208 s
         note: not a full proof: 293 of 20866 compare points rest on 20000 random cycles
   FAIL  gatesim      20 of 22 items passed, 3614 s
         fail synth/test=crossing,period_ns=60: fails from seed1, seed2, seed3: BENCH FAIL
         fail final/test=crossing,period_ns=60: fails from seed1, seed2, seed3: BENCH FAIL
   PASS  power        4 of 4 items passed, 3665 s
   PASS  ir           2 of 2 items passed, 3778 s
   PASS  mutants      2 of 2 items passed, 4712 s
         note: survivor 91 (control): rtl/iex_position_queue.sv:80: u_channel0.u_position_queue.pin_update stuck at 1
         note: survivor 106 (control): rtl/iex_fiducial_centroid.sv:60: u_channel3.u_fiducial_centroid.held_valid is never reset
   PASS  drc          3 of 3 items passed, 5021 s
         note: density was not checked
   SIGNOFF FAIL filbert_iex (not signed off): 29 passed; failed: gatesim

Figures as in the signing run, but for power: setup +0.102 ns and hold
+0.073 ns at sign-off, 899,433 um2 of cells, 4.85 m of wire, 203.2 mW (28.7 mW at the top level itself, each
partition counted with the 43.62 mW of its own run), and a static IR drop of 0.147% (1.76 mV) at
the top level, fed over its 68 VDD and 69 VSS pin shapes on TopMetal2.

The gatesim miss
~~~~~~~~~~~~~~~~

The crossing run (core clock at 60 ns, slower than ``ring_clk``) failed
from every random start state, on the synthesized and on the final
netlist, and also on the RTL from a random start: a
channel's ``FRAME_ERRORS`` or ``RESERVED_COUNT`` read a random value where
0 was expected. The all-ones start passed. Both counters are clocked by
gated clocks and reset asynchronously by the partition's core reset. In a
two-state simulation a flop whose reset is low from time zero sees no
falling edge, so it keeps its start value until its gated clock runs. The
bench's power-up pulses the resets once and releases them first, so that
the next assertion is an edge everywhere, but it waited four ``ring_clk``
cycles only. At a 60 ns core clock that is two or three core clock edges,
fewer than the top's and the partition's synchronizers need to let go, so
the partition's core reset never rose. The release now also waits four
core clock cycles. This is a fault of the bench, not of the design: in
silicon an asynchronous reset held low clears the flop.

The mutants check confirmed the bench checks added for three earlier
survivors (the centroid's slot close and send order, and the ports'
``&channel_ready``). The two survivors left were traced as unobservable at
the ports (README, Open).

After the bench fix
~~~~~~~~~~~~~~~~~~~

With the bench of commit 14b0134 (the power-up fix and the checks for the
partition's last two survivors), ``--only gatesim,function`` at both
levels passed first (bench 15 of 15, coverage 3 of 3, mutants 2 of 2,
gatesim 22 of 22 at each level), and the whole run above then signed the
top off. From one more random start (seed 5, which sign-off does not
draw) the crossing run still failed at its first core clock edge: an
output register that starts high had seen no reset edge yet when the
bench first sampled ``inten_tvalid``. The bench of commit c9df74d checks
from the next edge.

After the publish mend
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit daeb84a ran the top's whole sign-off on the top
of the flow of commit 6e4aa76. It failed ``port_buffers`` (pix3_tvalid),
setup by 0.002 ns on one FIFO bank enable path, ``levels`` (the partition's
run had failed ``record``) and ``record`` (runs/publish-relayout.rst). The
top of the flow of commit 825863d, whose route ECO buffers bare input ports
and aims 0.3 ns above setup, then passed in 2,330 s, with ``--record``::

   PASS  electrical   19 of 19 items passed, 228 s
   PASS  slack        45 of 45 items passed, 230 s
   PASS  lvs          12 of 12 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 2211 s
   PASS  mutants      2 of 2 items passed, 2330 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS filbert_iex: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup +0.213 ns, hold +0.038 ns, IR drop 0.272% (3.27 mV), 310.34 mW over
the workload with its updates, clock skew 0.303 ns, coverage 98.90% of
lines and 97.24% of branches, mutants 100% and 90% in control logic (the
two survivors of before). The run was made in a work tree without the
locked limits beside it, where ``lock`` does not apply; ``--only lock``
passes from the main checkout. ``levels`` read the partition's whole run
of commit 8de7be9 from the main checkout, whose report and GDS were copied
beside this run; the two builds' partition DEFs are identical and their
GDS files differ only in header dates.

After the transform's start-state mend (commit 9387ee8)
--------------------------------------------------------

The top was laid out again from synthesis on the mended RTL with the flow
of commit 53d5440, which holds the reset inputs' buffers from the global
route on (``runs/reset-start-relayout.rst``), by ``make final-top`` at
eight threads: 65,386 cells, setup +0.222 ns and hold +0.009 ns in the
final stage report, no router violation (``final.def`` sha256
87ac95b5..., ``final.gds`` 197cc2a2...). The partition's run of the same
tree (``runs/partition-signoff.rst``) stood beside it in the build folder.
``signoff run signoff/filbert_iex.toml -j 12 --record`` ran whole from a
work tree of commit 9387ee8 and took 42 minutes::

   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        45 of 45 items passed, 863 s
   PASS  lvs          12 of 12 items passed, 1102 s
   PASS  bench        16 of 16 items passed, 1322 s
   PASS  coverage     3 of 3 items passed, 1786 s
   PASS  gatesim      24 of 24 items passed, 1849 s
   PASS  power        4 of 4 items passed, 1880 s
   PASS  ir           2 of 2 items passed, 1959 s
   PASS  mutants      2 of 2 items passed, 2464 s
           note: survivor 91 (control): rtl/iex_position_queue.sv:80: u_channel0.u_position_queue.pin_update stuck at 1
           note: survivor 107 (control): rtl/iex_fiducial_centroid.sv:60: u_channel3.u_fiducial_centroid.held_valid is never reset
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS filbert_iex: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup is +0.174 ns and hold +0.029 ns. Power is 311.03 mW over the
workload run, IR drop 0.122% (1.47 mV) at the top level alone, clock skew
0.309 ns, coverage 98.90% of lines and 97.24% of branches with the new
start-state run, mutants 30 of 30 and control 18 of 20, the two survivors
that ``make formal-mutants`` proves harmless. ``levels`` read the
partition's run of the same tree, on the same GDS. ``lock`` does not apply
in the work tree.
