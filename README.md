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

The picture is the signed-off partition (flow of commit cd0e7a0): five
banks in a column on the east side, the lanes and units tinted by unit.
The top's layout picture, its placement density and the global route's
congestion map in runs/ come from the flow of commit 28149a0. The
congestion map of an earlier route, before the FIFO rows moved, is kept
beside them.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Each figure names its run; runs/ holds their records. RTL is frozen at
commit caa0cf1. Two changes came after freeze, each with its reason: a copy
of the bank select for each row (a951a4d, from a sign-off slack report) and
assertions that wait for the first reset (a5fd26a, from the top's failing
gatesim; the netlist is unchanged). The partition's layout comes from the
flow of commit cd0e7a0, which holds its clock tree through repair for the
SRAM clock advance (`runs/sram-clock-advance.rst`), and the top's from the
flow of commit 2cceba3, which takes out the hold buffers that its routed
clocks do not need (`runs/top-hold-trim.rst`; 28149a0 changes only a
comment and rebuilds the same layout). The partition's
sign-off figures come from its whole run at commit bc285e5 and the top's
from its whole run on the flow of commit 2cceba3, both on those layouts
(`runs/partition-signoff.rst`, `runs/top-signoff.rst`, figures in
`runs/signoff.csv`). Later commits change records, checks and the
equivalence step only.

Both levels are signed off: `signoff run signoff/iex_channel.toml` ends in
SIGNOFF PASS (29 checks passed) and `signoff run signoff/filbert_iex.toml`
in SIGNOFF PASS (30 checks passed). The project's own targets that
sign-off does not measure are not all met: the die area stays open, the
project's equivalence check leaves the top undecided, and the top's final
stage report reads hold 0.4 ps short, inside the route ECO's tolerance
(see Open).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 6.45 ns | partition at sign-off: setup +0.121 ns, hold +0.055 ns; top at sign-off: setup +0.304 ns, hold +0.063 ns | `runs/partition-signoff.rst`, `runs/top-signoff.rst` |
| throughput, sustained workload | 2,000 records per 1,000 cycles | 2,000 | bench `+test=workload` |
| end to end, last pixel of a line to its last record | 320 cycles | 271 | bench `+test=workload` |
| fiducial loop | 160 cycles | 122 | bench `+test=fiducial` |
| planned size | about 132,000 cells | synthesis 39,269 a partition; after layout 47,822 a partition and 61,738 at the top | partition sign-off `size`, `make final-channel`, `make final-top` |
| die | within 7.0 mm2, about 1.2:1, 62% start | 8.657 mm2, 3154.56 x 2744.28 um, 1.150:1, fixed at RTL freeze with scan flops counted (listed in `signoff/pending`) | `doc/plan.rst`, Outline at RTL freeze |
| instances outside the approved list | none | none in the netlists, DEFs and GDS of both levels | `make check-cells` |
| static IR drop (2.0% partition, 1.0% top) | 3% a rail | partition 0.074% (0.88 mV), fed over all its TopMetal1 pins; top 0.214% (2.57 mV) at the top level alone, fed over all its TopMetal2 pins | `runs/partition-signoff.rst`, `runs/top-signoff.rst` |
| power, workload run | none set | 222.59 mW, each partition at 48.07 mW | top sign-off `power` |
| hold buffers | under 2% of cell area | partition 0.28%; top 1.35% (1,503 buffers) | `make check-targets`, `runs/top-hold-trim.rst` |
| DRC, LVS, antennas | clean | clean at sign-off at both levels (the top's DRC and LVS take the signed-off partition as a black box; density is not checked) | `runs/partition-signoff.rst`, `runs/top-signoff.rst` |
| SRAM clock advance | 0.85 to 1.2 ns slow, 0.37 ns fast | all five banks: 0.878 to 1.199 ns slow, from 0.378 ns fast | `make check-sram-advance`, `runs/partition-signoff.rst` |
| coverage | 90% of lines and branches | partition 99.42% lines, 98.23% branches; top 98.92% and 96.95% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | partition 100% (30 of 30), control 100%; top 100% (30 of 30), control 90% (18 of 20), the two survivors proven unable to reach a port | sign-off `mutants`, `make formal-mutants` |

## What is closed and what is open

Closed: the specification, the reference model and the self-checking
testbench; RTL of every unit at full size, frozen at caa0cf1; scan in every
flop of both levels, stitched by location, with a shift simulation through
every chain; constraints for the func and shift modes at both levels; the
approved cell list and its check; proofs that the top's two surviving
mutants cannot change a port; floorplan, macro, pin, power-grid, clock,
route ECO, tap and antenna ECO scripts; the SRAM clock advance on the
routed partition at both corners; the partition from synthesis to GDS,
signed off by a whole `signoff` run; the top from synthesis to GDS,
signed off by a whole `signoff` run; both levels' figures recorded in
`runs/signoff.csv`; the four-state reset check; the scan shift
simulation, target and floorplan checks on the current layouts; the
top's hold buffers under 2% of its cell area (1.35%, `runs/top-hold-trim.rst`); flat
timing of the whole hierarchy, with each copy's parasitics, in both modes
at both corners (`make flat-timing` on the current layouts: setup +0.054
ns at the slow corner, hold +0.005 ns at the fast one, in both modes;
`runs/flat-timing.rst`).
Flat timing takes each clock's port budgets at the register that the top
alone takes them at, found in a session of the top with the partition's
timing view. Before, the constraints' budget helper took them at the
register nearest the mean over both levels, a partition register 0.106 ns
later at the fast corner (`u_channel2/gen_half[17].result[15]`), and 159
of the top's output ports then missed hold by up to 0.116 ns on the
previous top, where that top's own sign-off passed at +0.027 ns.

Open:

- The die is 8.657 mm2 against 7.0 mm2 (`floorplan_die_area` in
  `signoff/pending`). The design has about 48,900 cells a partition and
  61,700 at the top after layout, against 27,000 and 24,000 planned, so the
  cap needs a smaller design, not a tighter floorplan. `LANES` stays at 2:
  one lane would come nearer 132,000 cells but cannot reach the throughput
  goal of 2,000 records per 1,000 cycles.
- The top's final stage report reads hold -0.0004 ns at the fast corner
  on one input port path (`cmap_tdata[36]` to `u_cmap_fifo.input_data[36]`),
  inside the route ECO's tolerance of -0.001 ns
  (`flow_timing_filbert_iex` in `signoff/pending`). The ECO's margin stays
  just under zero, since one of zero or more padded thousands of ends that
  met hold narrowly. Sign-off reads hold +0.063 ns at the
  fast corner on this layout.
- The project's equivalence check of the top's final netlist (`make
  equiv`) leaves 163 compare points of the Kalman multiplier undecided
  within its 30-minute budget on the current top (164 on the previous one) (`equiv_top` in `signoff/pending`; no answer, not a
  difference). It proved the top of the flow of commit d4bf35b, whose
  repairs aimed at zero margin, in 4 to 9 minutes; the repairs now aim
  0.3 ns above setup. With the layout stages' netlists added to its
  hints, 163 points stayed open after 30 minutes (a scratch run beside a
  sign-off, `tools/README.rst`). Sign-off's own equivalence group passed
  on the current top. The partition's proof passes.
- The partitions' port registers still see the clock about 1.2 ns after
  the top's registers, so the top's tree does not reach the partitions'
  clock pins early by their insertion delay (the pins come at 0.88 to
  1.07 ns in the tree step). The repair closes the paths
  between them, and a step that delayed the top's tree to meet them gave
  no setup and five times the hold buffers, so it was not kept.
- The placer puts the Kalman filter at the west end of the spine, against
  the floorplan (finding R10).
- Two control mutants survive at the top: the position queue's
  `pin_update` stuck at 1 and the centroid's `held_valid` never reset.
  No test can catch them, since `make formal-mutants` proves that neither
  changes the value its one use reads (for `pin_update`, given the top's
  sender), and sign-off still counts them as survivors (18 of 20). The
  partition has no survivor left.
- Weaknesses: the top's hold trim (0.1 ns of hold and 0.3 ns of setup
  kept) was judged on one trial, and its cause, clock wires estimated at
  four times Metal4's resistance until global routing, is reasoned from
  the counts, not traced path by path (`runs/top-hold-trim.rst`); flat timing reads a lane path inside a partition copy at
  +0.054 ns, 0.067 ns below the partition's own sign-off; the partition
  alone reads the same on the flow's extraction, so the gap lies between
  the flow's reading and sign-off's, and was not read further
  (`runs/flat-timing.rst`); small changes of the flow move slack by tenths of a ns at
  both levels, and the tree builder's latency at the top by 0.8 ns; each
  level's IR drop is fed over all its top-layer pins, which shows little;
  `check_floorplan` and `check_targets` overlap; the route ECO's nominal
  extraction reads the top's long wires up to 0.15 ns better than
  sign-off does, which the top's 0.2 ns setup aim covers only as far as
  it reaches; the router's own antenna check counts a diode joined on a
  higher metal for the lower ones, so the top's antenna ECO reads
  OpenROAD's checker instead (tools/README.rst); the top's route ECO
  repairs hold to -0.001 ns in its own reading, and sign-off read +0.063
  ns, with no path-by-path comparison of the two; the antenna ECO's
  scripts count among the scripts that every level's stages depend on, so
  an edit to them reruns both levels' stages, with identical results;
  the proof for the centroid's survivor models the mutant as a register
  that loads in a reset too, so the longer stretch of a mutant that keeps
  its value through a reset is argued from the reset values, not proven;
  bank 4 of the partition lands 1 ps inside the slow end of its advance
  window; the partition taps at the top, one buffer every 1000 um, reach
  the pins later at the fast corner than the longer chains did; each
  setting of the top's flow in `runs/top-partition-taps.rst` was judged on
  one run, and two of those runs (taps every 400 um with the 0.3 ns aim,
  and room for long late nets) were made outside make, in a folder of
  their own at the same thread count; the route ECO's margins sit in one
  settings file for both levels, so a change to the top's reruns the
  partition's ECO, with identical results; the tap step
  (`flow/scripts/tap_eco.tcl`) repeats three short blocks of other
  scripts (the walk of the tree's nets of `macro_clocks.tcl`, the search
  for a bank's registers of `check_sram_advance.tcl`, and the legalizing
  with every other cell held of `post_cts.tcl`) instead of sharing them,
  since sharing them changes the scripts that the signed-off partition
  was built with.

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
controls, and takes both levels from a clean build to
GDS through the route ECO (`make ci-flow`, side by side with the two
function runs), with the SRAM advance, target,
scan shift and reset checks and their bad inputs, and early sign-off.
Last, on its own since its search slows down under load, it runs the
equivalence proofs of both final netlists against the RTL (`make equiv`):
the partition's is proven, and the top's stays undecided within its budget
and is listed in `signoff/pending` (see Open). A miss listed in
`signoff/pending` is reported there and does not stop it. A clean run on
15 cores (commit c3aa9a3, layouts equal to the signed-off ones by sha256)
took 123 minutes: the function runs about 92, the flow and its checks 23
beside them, the proofs 31 after them.

`make signoff` rebuilds every level from a clean build to GDS, runs the
`signoff` command on the partition and then the top, and runs the project's
own checks (cells, targets, SRAM advance, flat timing, scan shift, reset
check, mutant proofs); it reports every failing step at the end. Other targets: `make sim`
(every bench run in Verilator), `make final-channel`, `make final-top`,
`make pictures`.
