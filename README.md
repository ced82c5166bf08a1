# Filbert-IEX

Filbert-IEX is the cluster intensity extractor of a four-color sequencing
image processor. It takes four camera pixel streams and a cluster map, tracks
the scan's registration (x and y offset, yaw, scale) with a Kalman filter fed
by fiducial beads, transforms every nominal cluster position to 1/16 pixel,
and puts out one record per cluster with a 4x4-interpolated intensity for each
color. It is built in IHP SG13G2 at 155 MHz on the product's approved cell
list, as one channel partition (`iex_channel`) hardened once and placed four
times under the top level (`filbert_iex`).

![Partition layout, cells and banks](runs/iex_channel_layout.png)

The picture is the partition of the flow of commit 7661508, signed off:
five banks in a column on the east side, the lanes and units tinted by
unit. The top's layout picture, its placement density and the global
route's congestion map in runs/ come from the same flow. The congestion
map of an earlier route, before the FIFO rows moved, is kept beside them.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Each figure names its run; runs/ holds their records. RTL is frozen at
commit caa0cf1. Three changes came after freeze, each with its reason: a
copy of the bank select for each row (a951a4d, from a sign-off slack
report), assertions that wait for the first reset (a5fd26a, from the top's
failing gatesim; the netlist is unchanged), and five repairs found by
directed tests at the ports (2d607b0 and 1690061): a pixel input that
stopped after map lines needing no pixels, a fiducial loop of up to 620
cycles with short map lines, a table entry measured again after the wrap,
a loop count 4,096 too low across the counter's wrap, and a cluster at
x' = -2,048.0 returned as an empty slot. Each repair has a test in the
bench that fails on the RTL before it. Both levels were laid out again
from synthesis after the repairs (`runs/repairs-relayout.rst`); the
layouts come from the flow of commit 7661508. The partition's sign-off
figures come from its whole run at commit 3e08086, the top's from its
whole run at commit c914288, both on those layouts (figures in
`runs/signoff.csv`).

Both levels are signed off: `signoff run signoff/iex_channel.toml` ends in
SIGNOFF PASS (28 checks passed) and `signoff run
signoff/filbert_iex.toml` in SIGNOFF PASS (29 checks passed). Those runs
used a work tree with no locked copy of the limits beside it, where the
`lock` check does not apply; run from this repository's checkout, `signoff
run --only lock` passes at both levels. The project's own targets that
sign-off does not measure are not all met: the die area, the top's
starting utilization, three banks' clock advance and flat timing's hold
stay open, and the project's equivalence check leaves the top undecided
(see Open).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 6.45 ns | partition at sign-off: setup +0.204 ns, recovery +0.010 ns, hold +0.069 ns; top at sign-off: setup +0.164 ns, hold +0.050 ns | partition and top sign-off `slack` |
| throughput, sustained workload | 2,000 records per 1,000 cycles | 2,000 | bench `+test=workload` |
| end to end, last pixel of a line to its last record | 320 cycles | 271 | bench `+test=workload` |
| fiducial loop | 160 cycles | 123, the largest over the fiducial run's segments that meet the bound's conditions, map lines of 1 to 20 beats among them | bench `+test=fiducial` |
| planned size | about 132,000 cells | synthesis 38,369 a partition; after layout 48,325 a partition and 65,534 at the top | partition sign-off `size`, `make final-channel`, `make final-top` |
| die | within 7.0 mm2, about 1.2:1, 62% start | 8.657 mm2, 3154.56 x 2744.28 um, 1.150:1, fixed at RTL freeze with scan flops counted; starting utilization after the repairs 61.8% in the partition and 63.3% at the top (both listed in `signoff/pending`) | `doc/plan.rst`, Outline at RTL freeze; `make check-targets` |
| instances outside the approved list | none | none in the netlists, DEFs and GDS of both levels | `make check-cells` |
| static IR drop (2.0% partition, 1.0% top) | 3% a rail | partition 0.081% (0.97 mV), fed over all its TopMetal1 pins; top 0.262% (3.15 mV) at the top level alone, fed over all its TopMetal2 pins | partition and top sign-off `ir` |
| power, workload run | none set | 224.76 mW, each partition at 47.91 mW | sign-off `power` |
| hold buffers | under 2% of cell area | partition 0.24% (209 buffers); top 1.23% (1,499 buffers) | `make check-targets` |
| DRC, LVS, antennas | clean | clean at sign-off at both levels (the top's DRC and LVS take the signed-off partition as a black box; density is not checked) | partition and top sign-off |
| SRAM clock advance | 0.85 to 1.2 ns slow, 0.37 ns fast | banks 3 and 4 inside at both corners; at the slow corner bank 0 0.732 to 0.972 ns, bank 1 0.870 to 1.365 ns, bank 2 0.885 to 1.354 ns, and at the fast corner bank 0 from 0.308 ns (listed in `signoff/pending`) | `make check-sram-advance` |
| coverage | 90% of lines and branches | partition 99.43% lines, 98.25% branches; top 98.86% and 96.42% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | partition 100% (30 of 30), control 100% (20 of 20); top 100% (30 of 30), control 85% (17 of 20) in the whole run, and 90% (18 of 20) in a function run at commit bd945b3, whose edges run fills the line-end queue | sign-off `mutants`, `make formal-mutants` |

## What is closed and what is open

Closed: the specification, the reference model and the self-checking
testbench, with a directed test for each of the five repairs; RTL of every
unit at full size; scan in every flop of both levels, stitched by
location, with a shift simulation through every chain; constraints for the
func and shift modes at both levels; the approved cell list and its check;
floorplan, macro, pin, power-grid, clock, route ECO, tap and antenna ECO
scripts; the partition from synthesis to GDS, signed off by a whole
`signoff` run; the top from synthesis to GDS, signed off by a whole `signoff` run; both levels'
figures recorded in `runs/signoff.csv`; the four-state reset check; the
scan shift simulation, target and floorplan checks on the current
layouts; hold buffers under 2% of the cell area at both levels. The
pending gates are bounded: a timing row of `signoff/pending` waives only
the checks, slacks and endpoints that it names, the SRAM advance row only
its banks and bounds, and the equivalence gate takes only an undecided
proof as pending (`make gate-cases` shows each failing on a bad input).

Open:

- The die is 8.657 mm2 against 7.0 mm2 (`floorplan_die_area` in
  `signoff/pending`). The design has about 48,300 cells a partition and
  65,500 at the top after layout, against 27,000 and 24,000 planned, so the
  cap needs a smaller design, not a tighter floorplan. `LANES` stays at 2:
  one lane would come nearer 132,000 cells but cannot reach the throughput
  goal of 2,000 records per 1,000 cycles.
- The top's starting utilization is 63.3% against 62% within 1
  (`floorplan_top_utilization`): the repairs added the transform's replay of
  two beats, sixteen line-end entries and the scheduler's pass state, and
  the outline stays at its RTL-freeze size.
- Banks 0, 1 and 2 of the partition miss the SRAM clock advance window by
  up to 0.165 ns (`sram_advance`, figures in the table above). The tap ECO
  finds no earlier tree net for bank 0, and the capture registers of banks
  1 and 2 come up to 0.5 ns after the write address registers, more than
  the window's 0.35 ns. Sign-off's hold and setup at the banks' pins are
  met. The 0.15 ns setup margin that the partition's route ECO now keeps,
  for a reset recovery path that sign-off read 0.117 ns worse than the
  flow, widened two banks' spread (`runs/repairs-relayout.rst`).
- Flat timing of the whole hierarchy (`make flat-timing`) meets setup in
  both modes (+0.016 ns at the slow corner in func) but misses hold at the
  fast corner by up to 0.021 ns at 26 ends (`flat_timing_hold` in
  `signoff/pending`), all interface registers: the
  top's registers behind input ports (`u_cmap_fifo.input_data[101]` the
  worst), the top's ring node, and the partitions' reset, pixel and ring
  registers at their pins. The top alone reads hold +0.0001 ns on its own
  final report, where its route ECO repairs hold to just under zero. The
  gap between flat and partition-view timing on these paths was not read
  further.
- The project's equivalence check of the top's final netlist (`make
  equiv`) is undecided within its 30-minute budget (`equiv_top` in
  `signoff/pending`; no answer, not a difference): on the current top it
  left 9,461 compare points open in a run beside two function runs, whose
  load slows its search, and on the top before the repairs 163 points of
  the Kalman multiplier, run alone. Sign-off's own equivalence group passed
  at both levels. The partition's proof passes (`make equiv`, EQUIVALENT).
- The partitions' port registers still see the clock about 1.2 ns after
  the top's registers, so the top's tree does not reach the partitions'
  clock pins early by their insertion delay. The repair closes the paths
  between them, and a step that delayed the top's tree to meet them gave
  no setup and five times the hold buffers, so it was not kept.
- The placer puts the Kalman filter at the west end of the spine, against
  the floorplan (finding R10).
- Two control mutants survive at the top: the position queue's
  `pin_update` stuck at 1 and the centroid's `held_valid` never reset. No
  test can catch them, since `make formal-mutants` proves that neither
  changes the value its one use reads (for `pin_update`, given the top's
  sender), and sign-off still counts them as survivors (18 of 20). The
  partition has no survivor.
- Weaknesses: the partition's clock tree came out of buffers alone on the
  repaired netlist until the inverters were named, and what makes the
  tree builder choose that (CTS-0934) was not found; the top of the last
  layout has 3,141 cells more than the one before it on nearly the same
  netlist, not traced; an off-strip table entry now holds back the entries
  behind it until the scan reaches it, which the table's order in y makes
  harmless; the top's hold trim (0.1 ns of hold and 0.3 ns of setup kept)
  was judged on one trial, and its cause is reasoned from counts, not
  traced path by path (`runs/top-hold-trim.rst`); small changes of the
  flow or the netlist move slack by tenths of a ns at both levels; each
  level's IR drop is fed over all its top-layer pins, which shows little;
  `check_floorplan` and `check_targets` overlap, and their pending rows
  waive an item at any figure; the route ECO's nominal extraction reads
  long wires up to 0.15 ns better than sign-off does, which the ECO's
  margins cover only as far as they reach; the router's own antenna check
  counts a diode joined on a higher metal for the lower ones, so the top's
  antenna ECO reads OpenROAD's checker instead (tools/README.rst); the
  route ECO's margins sit in one settings file for both levels, so a
  change to the top's reruns the partition's ECO, with identical results;
  the tap step (`flow/scripts/tap_eco.tcl`) repeats three short blocks of
  other scripts; the bench takes 11 to 12 minutes to build at -O1, and a
  run stops after 20 errors, so a run with many failing checks may end
  before it prints its figures; the top node's `INFO` takes its lanes
  field from its own default of 2, not from the partition's `LANES`, so
  the two must be changed together.

## Building and testing


The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD (`openroad`, whose antenna checker drives the
top's antenna ECO), Verilator, SymbiYosys (`sby`, with Yosys, ABC and Yices)
for the mutant proofs, Python 3, and the machine's `signoff` command,
which is the project's sign-off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which runs each step are listed in
[tools/README.rst](tools/README.rst).

The test command, which continuous integration runs:

    make test

It checks the reference model and that the committed test cases are what it
generates, runs `signoff run --only lock,design,bench,coverage` at both
levels (with mutants at the top), shows the cell and floorplan checks
failing on their bad inputs, runs the mutant proofs and their failing
controls and the pending gates' cases (`make gate-cases`), and takes both
levels from a clean build to
GDS through the route ECO (`make ci-flow`, side by side with the two
function runs), with the SRAM advance, target,
scan shift and reset checks and their bad inputs, and early sign-off.
Last, on its own since its search slows down under load, it runs the
equivalence proofs of both final netlists against the RTL (`make equiv`):
the partition's is proven, and the top's stays undecided within its budget
and is listed in `signoff/pending` (see Open). A miss listed in
`signoff/pending` is reported there and does not stop it. A clean run on
15 cores of commit c3aa9a3, before the repairs, took 123 minutes: the
function runs about 92, the flow and its checks 23 beside them, the
proofs 31 after them. The test command was not run whole on the current
commit here; its parts were: `make ci-flow` on a clean clone of commit
88f838e passed in 13 minutes and rebuilt both signed-off `final.def`
files byte for byte (sha256 e105c2da... and e2f85933...), the function
runs of both levels passed at commit bd945b3, and the cases check, the
cell and floorplan cases, the mutant proofs, the gate cases and both
proofs ran on the signed-off layouts (the partition's EQUIVALENT, the
top's undecided).

`make signoff` rebuilds every level from a clean build to GDS, runs the
`signoff` command on the partition and then the top, and runs the project's
own checks (cells, targets, SRAM advance, flat timing, scan shift, reset
check, mutant proofs); it reports every failing step at the end. Other targets: `make sim`
(every bench run in Verilator), `make final-channel`, `make final-top`,
`make pictures`.
