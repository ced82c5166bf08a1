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

The picture is the signed-off partition (flow of commit 4b0b453): five
banks in a column on the east side, the lanes and units tinted by unit.
The top's layout picture in runs/ comes from the flow of commit d4bf35b;
its placement density and the global route's congestion map come from
commit fe6d374, whose placement and global route d4bf35b keeps (only the
route ECO changed since). The congestion map of the route before the FIFO
rows moved is kept beside it.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Each figure names its run; runs/ holds their records. RTL is frozen at
commit caa0cf1. Two changes came after freeze, each with its reason: a copy
of the bank select for each row (a951a4d, from a sign-off slack report) and
assertions that wait for the first reset (a5fd26a, from the top's failing
gatesim; the netlist is unchanged). The partition's layout comes from the
flow of commit 4b0b453, the top's from the flow of commit d4bf35b
(`runs/top-hold-antenna.rst`). The top's sign-off figures come from its
whole run at commit c9df74d, and the partition's from its whole run at
commit 89b5ffc, both on those layouts (`runs/top-signoff.rst`,
`runs/partition-signoff.rst`, figures in `runs/signoff.csv`). Commits
after c9df74d change checks and records only.

The top is signed off at commit c9df74d: `signoff run
signoff/filbert_iex.toml` ends in SIGNOFF PASS (30 checks passed). The
partition was signed off by a whole run at commit 89b5ffc (SIGNOFF PASS,
29 checks passed). Between the two only the bench changed (the check of
the port levels in a core reset starts one edge later), and the
partition's bench, gatesim, coverage and mutant groups passed again on it
at c9df74d (`--only`, so SIGNOFF PARTIAL); its other groups were not run
again. The project's own targets that sign-off does not measure are not
all met: the die area and the SRAM clock advance stay open (see Open).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 6.45 ns | partition at sign-off: setup +0.261 ns, hold +0.112 ns; top at sign-off: setup +0.102 ns, hold +0.073 ns | `runs/partition-signoff.rst`, `runs/top-signoff.rst` |
| throughput, sustained workload | 2,000 records per 1,000 cycles | 2,000 | bench `+test=workload` |
| end to end, last pixel of a line to its last record | 320 cycles | 271 | bench `+test=workload` |
| fiducial loop | 160 cycles | 122 | bench `+test=fiducial` |
| planned size | about 132,000 cells | synthesis 39,269 a partition; after layout 48,870 a partition and 62,636 at the top | partition sign-off `size`, `make final-top` |
| die | within 7.0 mm2, about 1.2:1, 62% start | 8.657 mm2, 3154.56 x 2744.28 um, 1.150:1, fixed at RTL freeze with scan flops counted (listed in `signoff/pending`) | `doc/plan.rst`, Outline at RTL freeze |
| instances outside the approved list | none | none in the netlists, DEFs and GDS of both levels | `make check-cells` |
| static IR drop (2.0% partition, 1.0% top) | 3% a rail | partition 0.051% VDD, 0.044% VSS, fed over all its TopMetal1 pins; top 0.147% (1.76 mV) at the top level alone, fed over all its TopMetal2 pins | `runs/partition-signoff.rst`, `runs/top-signoff.rst` |
| power, workload run | none set | 216.33 mW, each partition at 46.43 mW | top sign-off `power` at c9df74d |
| hold buffers | under 2% of cell area | partition 0.39%; top 1.54% (1,796 buffers) | `make check-targets`, `runs/top-hold-antenna.rst` |
| DRC, LVS, antennas | clean | clean at sign-off at both levels (the top's DRC and LVS take the signed-off partition as a black box; density is not checked) | `runs/partition-signoff.rst`, `runs/top-signoff.rst` |
| SRAM clock advance | 0.85 to 1.2 ns slow, 0.37 ns fast | 0.56 to 1.25 ns slow, bank 2 alone inside; 3 of 5 banks at fast (listed in `signoff/pending`) | `make check-sram-advance`, `runs/sram-clock-advance.rst` |
| coverage | 90% of lines and branches | partition 99.42% lines, 98.23% branches; top 98.92% and 96.95% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | partition 100% (30 of 30), control 100%; top 100% (30 of 30), control 90% (18 of 20), the two survivors proven unable to reach a port | sign-off `mutants`, `make formal-mutants` |

## What is closed and what is open

Closed: the specification, the reference model and the self-checking
testbench; RTL of every unit at full size, frozen at caa0cf1; scan in every
flop of both levels, stitched by location, with a shift simulation through
every chain; constraints for the func and shift modes at both levels; the
approved cell list and its check; proofs that the top's two surviving
mutants cannot change a port; floorplan, macro, pin, power-grid, clock,
route ECO and antenna ECO scripts; the partition from synthesis to GDS,
signed off by a whole `signoff` run; the top from synthesis to GDS with
every target that the project checks met but the die area, signed off by
a whole `signoff` run on the current bench; both levels' figures recorded in
`runs/signoff.csv`; the four-state reset check; flat timing and target
checks.

Open:

- The die is 8.657 mm2 against 7.0 mm2 (`floorplan_die_area` in
  `signoff/pending`). The design has about 48,900 cells a partition and
  62,600 at the top after layout, against 27,000 and 24,000 planned, so the
  cap needs a smaller design, not a tighter floorplan. `LANES` stays at 2:
  one lane would come nearer 132,000 cells but cannot reach the throughput
  goal of 2,000 records per 1,000 cycles.
- The partition's last whole run is at commit 89b5ffc; at c9df74d, whose
  bench checks the port levels in a core reset one edge later, only its
  bench-driven groups were run again.
- The partitions' port registers still see the clock about 1.2 ns after
  the top's registers, so the top's tree does not reach the partitions'
  clock pins early by their insertion delay. The repair closes the paths
  between them, and a step that delayed the top's tree to meet them gave
  no setup and five times the hold buffers, so it was not kept.
- The placer puts the Kalman filter at the west end of the spine, against
  the floorplan (finding R10).
- The SRAM clock advance misses its window on the routed partition
  (`sram_advance`). The repair after the tree places the design again and
  moves tree buffers and registers apart, which spreads each bank's
  registers by up to 0.47 ns against a window of 0.35 ns. A trial layout
  that holds the tree and its registers in place, aims the taps for the
  growth in routing and then moves taps and one register on the routed
  database put all five banks in both windows, with the same slack. It
  stands on a trial branch of the flow, and its layout is not signed off
  (`runs/sram-clock-advance.rst`). The banks' input hold is met at
  sign-off.
- Two control mutants survive at the top: the position queue's
  `pin_update` stuck at 1 and the centroid's `held_valid` never reset.
  No test can catch them, since `make formal-mutants` proves that neither
  changes the value its one use reads (for `pin_update`, given the top's
  sender), and sign-off still counts them as survivors (18 of 20). The
  partition has no survivor left.
- Weaknesses: small changes of the flow move slack by tenths of a ns at
  both levels, and the tree builder's latency at the top by 0.8 ns; each
  level's IR drop is fed over all its top-layer pins, which shows little;
  `check_floorplan` and `check_targets` overlap; the route ECO's nominal
  extraction reads the top's long wires up to 0.15 ns better than
  sign-off does, which the top's 0.2 ns setup aim covers only as far as
  it reaches; the router's own antenna check counts a diode joined on a
  higher metal for the lower ones, so the top's antenna ECO reads
  OpenROAD's checker instead (tools/README.rst); the top's route ECO
  repairs hold to -0.001 ns in its own reading, and sign-off read +0.073
  ns, with no path-by-path comparison of the two; the antenna ECO's
  scripts count among the scripts that every level's stages depend on, so
  an edit to them reruns both levels' stages, with identical results;
  the proof for the centroid's survivor models the mutant as a register
  that loads in a reset too, so the longer stretch of a mutant that keeps
  its value through a reset is argued from the reset values, not proven.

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
`signoff/pending` is reported there and does not stop it.

`make signoff` rebuilds every level from a clean build to GDS, runs the
`signoff` command on the partition and then the top, and runs the project's
own checks (cells, targets, SRAM advance, flat timing, scan shift, reset
check, mutant proofs); it reports every failing step at the end. Other targets: `make sim`
(every bench run in Verilator), `make final-channel`, `make final-top`,
`make pictures`.
