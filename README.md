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

The picture is the partition of the flow of commit 6e4aa76: five banks in
a column on the east side, the lanes and units tinted by unit. The top's
layout picture, its placement density and the global route's congestion
map in runs/ come from the flow of commit 53d5440. The congestion map of
an earlier route, before the FIFO rows moved, is kept beside them.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Each figure names its run; runs/ holds their records. RTL is frozen at
commit caa0cf1. Five changes came after freeze, each with its reason: a
copy of the bank select for each row (a951a4d, from a sign-off slack
report), assertions that wait for the first reset (a5fd26a, from the top's
failing gatesim; the netlist is unchanged), five repairs found by directed
tests at the ports (2d607b0 and 1690061), the transform's mend for a
stream that stopped for 11 cycles at every Kalman publish (ed09b07), and
its mend for the first records after a core reset, which came from the
filter's all-zero reset state instead of the start state (48d97fa). Each
has a test in the bench that fails on the RTL before it. The top was laid
out again from synthesis after the last mend, by the flow of commit
53d5440 (`runs/reset-start-relayout.rst`). The partition's netlist and
layout are those of the flow of commit 6e4aa76, byte for byte in its DEF.

The design is not signed off, since three targets stay listed in
`signoff/pending`, each with its best figure and cause: the die area, the
top's starting utilization and bank 2's SRAM clock advance (see Open).
The sign-off command passes at both levels on these layouts: `signoff run
signoff/iex_channel.toml` ends in SIGNOFF PASS (28 checks passed) and
`signoff run signoff/filbert_iex.toml` in SIGNOFF PASS (29 checks
passed), both whole with `--record` at commit 9387ee8, in a work tree where
`lock` does not apply. `make signoff` ran whole at commit 35c6fef from a
clean clone of this repository and passed every step in 1 h 26 min: it
rebuilt both levels to the same DEF files, byte for byte, ended in SIGNOFF
PASS at the partition (30 checks, `lock` and `record` among them) and at
the top (31 checks, with `levels`), with the same figures, and passed the
project's own checks (cells, targets and SRAM advance with their listed
rows, flat timing, scan shift, reset check, mutant proofs). The commits
after 35c6fef change only the README and runs/. The equivalence proofs of both final netlists pass (`make
equiv`, EQUIVALENT at both levels).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 6.45 ns | partition at sign-off: setup +0.047 ns, hold +0.080 ns; top at sign-off: setup +0.174 ns, hold +0.029 ns | partition and top sign-off `slack` |
| flat timing of the whole hierarchy | setup and hold met in func and shift | setup +0.030 ns (slow, func), hold +0.016 ns (fast, func and shift) | `make flat-timing` |
| throughput, sustained workload | 2,000 records per 1,000 cycles | 2,000; 1,999.6 through five filter updates, one cycle at each publish | bench `+test=workload` |
| end to end, last pixel of a line to its last record | 320 cycles | 272 | bench `+test=workload` |
| fiducial loop | 160 cycles | 129, the largest over the fiducial run's segments that meet the bound's conditions, map lines of 1 to 20 beats among them; 127 through the workload's updates | bench `+test=fiducial`, `+test=workload` |
| planned size | about 132,000 cells | synthesis 38,369 a partition and 45,153 at the top; after layout 48,329 a partition and 65,386 at the top | partition sign-off `size`, `make final-channel`, `make final-top` |
| die | within 7.0 mm2, about 1.2:1, 62% start | 8.657 mm2, 3154.56 x 2744.28 um, 1.150:1, fixed at RTL freeze with scan flops counted; starting utilization 61.8% in the partition and 65.3% at the top (both listed in `signoff/pending`) | `doc/plan.rst`, Outline at RTL freeze; `make check-targets` |
| instances outside the approved list | none | none in the netlists, DEFs and GDS of both levels | `make check-cells` |
| static IR drop (2.0% partition, 1.0% top) | 3% a rail | partition 0.103% (1.24 mV), fed over all its TopMetal1 pins; top 0.122% (1.47 mV) at the top level alone, fed over all its TopMetal2 pins | partition and top sign-off `ir` |
| power, workload run | none set | 311.03 mW over the workload run with its filter updates, each partition at 65.39 mW | sign-off `power` |
| hold buffers | under 2% of cell area | partition 0.24% (213 buffers); top 1.40% (1,749 buffers) | `make check-targets` |
| DRC, LVS, antennas | clean | clean at sign-off at both levels (the top's DRC and LVS take the signed-off partition as a black box; density is not checked) | partition and top sign-off |
| SRAM clock advance | 0.85 to 1.2 ns slow, 0.37 ns fast | banks 0, 1, 3 and 4 inside at both corners (0.856 to 1.157 ns slow, from 0.372 ns fast); bank 2 0.887 to 1.201 ns at the slow corner, 0.001 ns late (listed in `signoff/pending`), and from 0.387 ns fast | `make check-sram-advance` |
| coverage | 90% of lines and branches | partition 99.43% lines, 98.25% branches; top 98.90% and 97.24% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | partition 100% (30 of 30), control 100% (20 of 20); top 100% (30 of 30), control 90% (18 of 20) | sign-off `mutants`, `make formal-mutants` |

## What is closed and what is open

Closed: the specification, the reference model and the self-checking
testbench, with a directed test for each of the five repairs, for the
stream through a Kalman publish and for the start state after a core
reset; RTL of every unit at full size, the stream keeping its rate through
a publish and every record after a core reset coming from the start
state; scan in every flop of both levels, stitched by
location, with a shift simulation through every chain; constraints for the
func and shift modes at both levels; the approved cell list and its check;
floorplan, macro, pin, power-grid, clock, route ECO, tap and antenna ECO
scripts; the partition from synthesis to GDS, passing a whole `signoff`
run; the top from synthesis to GDS, passing a whole `signoff`
run; both levels' figures recorded in `runs/signoff.csv`; the equivalence
proofs of both final netlists; the four-state reset check; the
scan shift simulation, target and floorplan checks on the current
layouts; flat timing of the whole hierarchy in both modes; hold buffers
under 2% of the cell area at both levels. The
pending gates are bounded: a timing row of `signoff/pending` waives only
the checks, slacks and endpoints that it names, the SRAM advance row only
its banks and bounds, and the equivalence gate takes only an undecided
proof as pending (`make gate-cases` shows each failing on a bad input).

Open:

- The die is 8.657 mm2 against 7.0 mm2 (`floorplan_die_area` in
  `signoff/pending`). The design has about 48,300 cells a partition and
  65,000 at the top after layout, against 27,000 and 24,000 planned, so the
  cap needs a smaller design, not a tighter floorplan. `LANES` stays at 2:
  one lane would come nearer 132,000 cells but cannot reach the throughput
  goal of 2,000 records per 1,000 cycles.
- The top's starting utilization is 65.3% against 62% within 1
  (`floorplan_top_utilization`): the repairs added the transform's replay of
  two beats, sixteen line-end entries and the scheduler's pass state, the
  publish mend 210 flops of kept offsets and products, and the outline
  stays at its RTL-freeze size.
- Bank 2 of the partition reads 0.887 to 1.201 ns at the slow corner,
  0.001 ns past the SRAM clock advance window (`sram_advance`); the other
  banks, and bank 2 at the fast corner, are inside. Its registers spread
  0.314 ns, the fast corner's least advance asks for about 0.86 ns at the
  slow corner, and the smallest step of its tap chain moves the pin 0.024
  ns at the fast corner. Three attempts missed it, and four more trials
  were dropped (`runs/publish-relayout.rst`). Sign-off's hold and setup at
  the banks' pins are met.
- Map lines of fewer than about 20 beats can end twice before the
  transform's switch to a new state, and the second end waits for it: a
  publish among lines of 12 beats cost 10 to 12 cycles in a run of the
  transform alone. Lines of 20 beats and more lose one cycle at a publish.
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
- Weaknesses: the top's reset inputs keep the buffers that the
  placement's repair gave them from the global route on, since the global
  route's crosstalk repair and the route ECO strung up to 54 of them on
  `rst_n` at the channel's mouth; held buffers are not resized, the repair's crosstalk
  warning on those nets stands, and sign-off has no noise check; in the
  first top on the mended RTL the transform's path from `switch_armed`
  also missed setup by 0.124 ns and met in the next run unchanged, not
  traced (`runs/reset-start-relayout.rst`); the partition's clock tree came out of buffers alone on the
  repaired netlist until the inverters were named, and what makes the
  tree builder choose that (CTS-0934) was not found; an off-strip table entry now holds back the entries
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
  the two must be changed together; the tap step's two-corner reading of
  a gated group's clocks came out up to 0.024 ns later than the advance
  check's single-corner reading after the timing ECO, not traced; on the
  final top the route ECO's fast-corner hold pass found hold met (+0.014
  ns) and kept no buffer, so there it checked rather than repaired; the
  publish cases of lines shorter than the workload's were probed with a
  run of the transform alone that is not kept in the project.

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
equivalence proofs of both final netlists against the RTL (`make equiv`),
both proven. A miss listed in
`signoff/pending` is reported there and does not stop it. A clean run on
15 cores of commit c3aa9a3, before the repairs, took 123 minutes: the
function runs about 92, the flow and its checks 23 beside them, the
proofs 31 after them. The test command was not run whole on the current
commit here. Its parts were run on the same RTL, bench and layouts: the cases check;
the function checks within the whole sign-off runs of both levels (bench,
coverage and mutants); the cell, floorplan, target, SRAM advance, scan shift, reset, mutant
proof and flat timing checks, without their bad-input cases; and both
equivalence proofs (EQUIVALENT).

`make signoff` rebuilds every level from a clean build to GDS, runs the
`signoff` command on the partition and then the top, and runs the project's
own checks (cells, targets, SRAM advance, flat timing, scan shift, reset
check, mutant proofs); it reports every failing step at the end. Other targets: `make sim`
(every bench run in Verilator), `make final-channel`, `make final-top`,
`make pictures`.
