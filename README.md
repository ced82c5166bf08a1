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

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Each figure names its run; runs/ holds their records. RTL is frozen at
commit caa0cf1, and commit a951a4d added one change after freeze (a copy of
the bank select for each row, from a sign-off slack report). Layout figures
come from the flow of commit 297b048 (RTL a951a4d) unless a row names
another commit. Nothing is signed off yet.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 6.45 ns | partition at sign-off: setup +0.046 ns, hold +0.103 ns (fast corner); top, flow's report on extracted wires: setup -2.014 ns, hold +0.051 ns (listed in `signoff/pending`) | `signoff run --only slack,electrical,clocks`, `runs/partition-route.rst` |
| throughput, sustained workload | 2,000 records per 1,000 cycles | 2,000 | bench `+test=workload` |
| end to end, last pixel of a line to its last record | 320 cycles | 271 | bench `+test=workload` |
| fiducial loop | 160 cycles | 122 | bench `+test=fiducial` |
| planned size | about 132,000 cells | synthesis 38,919 a partition; after layout 48,581 a partition and 58,022 at the top | partition sign-off `size`, `make final-top` |
| die | within 7.0 mm2, about 1.2:1, 62% start | 8.657 mm2, 3154.56 x 2744.28 um, 1.150:1, fixed at RTL freeze with scan flops counted (listed in `signoff/pending`) | `doc/plan.rst`, Outline at RTL freeze |
| instances outside the approved list | none | none in the netlists, DEFs and GDS of both levels | `make check-cells` |
| static IR drop (2.0% partition, 1.0% top) | 3% a rail | partition 0.056% VDD, 0.052% VSS (commit caa0cf1), fed over all its TopMetal1 pins; top 0.07% VDD, 0.09% VSS at the top level alone, fed over all its TopMetal2 pins | `runs/signoff-first-runs.rst` |
| hold buffers | under 2% of cell area | partition 0.72% (commit caa0cf1); top 3.05% (listed in `signoff/pending`) | `make check-targets` |
| DRC, LVS, antennas | clean | partition: KLayout DRC clean, LVS clean, no antenna violation (commit caa0cf1); top: router clean on the last route (55 violations on the one before), 18 antenna nets, LVS not decided until the partition is signed off | `runs/signoff-first-runs.rst` |
| SRAM clock advance | 0.85 to 1.2 ns slow, 0.37 ns fast | 0.73 to 1.73 ns slow, down to 0.31 ns fast (listed in `signoff/pending`) | `make check-sram-advance` (commit caa0cf1) |
| coverage | 90% of lines and branches | partition 98.9% lines, 97.6% branches | partition sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | top passes; partition 83.3% of 30 (25 caught), 85% control | sign-off `mutants` |

## What is closed and what is open

Closed: the specification, the reference model and the self-checking
testbench; RTL of every unit at full size, frozen at caa0cf1; scan in every
flop of both levels, stitched by location, with a shift simulation through
every chain; constraints for the func and shift modes at both levels; the
approved cell list and its check; floorplan, macro, pin, power-grid, clock
and route ECO scripts; the partition from synthesis to GDS, meeting setup,
hold, slew, load and clock checks at sign-off, with DRC, LVS, antenna, IR,
crossings, equivalence and coverage passing in its first whole sign-off
run; the four-state reset check; flat timing and target checks.

Open:

- The die is 8.657 mm2 against 7.0 mm2 (`floorplan_die_area` in
  `signoff/pending`). The design has about 48,600 cells a partition and
  58,000 at the top after layout, against 27,000 and 24,000 planned, so the
  cap needs a smaller design, not a tighter floorplan. `LANES` stays at 2:
  one lane would come nearer 132,000 cells but cannot reach the throughput
  goal of 2,000 records per 1,000 cycles.
- The top misses setup by 2.0 ns in the transform's coefficient staging
  after its route ECO (`flow_timing` in `signoff/pending`), with weak
  buffers on long spine wires and 0.45 ns of clock skew against the path,
  and one of its two routes with scan ended with 55 router violations
  (`flow_routing`, `runs/top-route.rst`). The partitions' clock pins
  cannot be tapped early enough to line their port registers up with the
  top's (up to about 0.8 ns apart), and the placer puts the Kalman filter
  at the west end of the spine, against the floorplan (finding R10).
- The SRAM clock advance misses its window on the routed partition
  (`sram_advance` in `signoff/pending`).
- The partition's first whole sign-off run (commit caa0cf1, before the
  row-select copy) failed `slack` (-0.156 ns on two bank write-data
  endpoints, since met on a951a4d), `gatesim` (a bench check in reset that
  a netlist from a random start could not meet before its first clock edge,
  since changed; 20 of 20 pass), `mutants` (83.3% of 30, five survivors)
  and `record` (no `runs/signoff.csv` yet).
- The top's first whole sign-off run (flow of commit 297b048) failed
  `slack` (-2.197 ns), `electrical`, `antenna` (18 nets into the
  partitions' input pins), `lvs` (the partition is not yet signed off),
  `rtl` (295 registers undecided in the scheduler's divider) and `gatesim`
  (the partition's `fifo_bound` assertion fires from a random start before
  the reset reaches it); `structure` and `equiv` were mended in its
  configuration since. Each miss stands in `signoff/pending`, and
  `runs/signoff-first-runs.rst` keeps the report lines.
- Surviving mutants that the bench does not catch, with the reason found:
  the top ring node's `source_idle` (only a table write waiting for the
  scheduler would show it), `&channel_ready` in the ports' opening (the
  early beats wait in the top's input registers), a centroid slot that
  stays open (needs a repeated line index), `pin_update` stuck at 1 and
  `held_valid` never reset (thought equivalent at the ports).
- Hold buffers at the top are 3.05% of its cell area against 2%
  (`targets_hold_buffers` in `signoff/pending`); the partition's are 0.72%.

## Building and testing

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Python 3, and the machine's `signoff` command,
which is the project's sign-off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which runs each step are listed in
[tools/README.rst](tools/README.rst).

The test command, which continuous integration runs:

    make test

It checks the reference model and that the committed test cases are what it
generates, runs `signoff run --only lock,design,bench,coverage` at both
levels (with mutants at the top), shows the cell and floorplan checks
failing on their bad inputs, and takes both levels from a clean build to
GDS through the route ECO (`make ci-flow`), with the SRAM advance, target,
scan shift and reset checks and their bad inputs, early sign-off, and
equivalence of both final netlists with the RTL. A miss listed in
`signoff/pending` is reported there and does not stop it.

`make signoff` rebuilds every level from a clean build to GDS, runs the
`signoff` command on the partition and then the top, and runs the project's
own checks (cells, targets, SRAM advance, flat timing, scan shift, reset
check); it reports every failing step at the end. Other targets: `make sim`
(every bench run in Verilator), `make final-channel`, `make final-top`,
`make pictures`.
