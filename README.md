# Filbert-IEX

Filbert-IEX is the cluster intensity extractor of a four-color sequencing
image processor. It takes four camera pixel streams and a cluster map, tracks
the scan's registration (x and y offset, yaw, scale) with a Kalman filter fed
by fiducial beads, transforms every nominal cluster position to 1/16 pixel,
and puts out one record per cluster with a 4x4-interpolated intensity for each
color. It is built in IHP SG13G2 at 155 MHz on the product's approved cell
list, as one channel partition (`iex_channel`) hardened once and placed four
times under the top level (`filbert_iex`).

![Top level after placement](runs/filbert_iex_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Each figure names its run; runs/ holds their records. Placement figures come
from the RTL at commit fc812ba, cell counts after the area changes and bench
figures from commit 02691d5. Nothing is signed off yet.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 6.45 ns | placed WNS +0.014 ns (partition), +0.135 ns (top); no clock tree or routing yet | `runs/placement-repair.rst` |
| throughput, sustained workload | 2,000 records per 1,000 cycles | 2,000 | bench `+test=workload` |
| end to end, last pixel of a line to its last record | 320 cycles | 270 | bench `+test=workload` |
| fiducial loop | 160 cycles | 122 | bench `+test=fiducial` |
| planned size | about 132,000 cells | 198,626 cells (4 x 39,407 + 40,998) | `runs/area-reduction.rst` |
| die | within 7.0 mm2, about 1.2:1, 62% start | 8.18 mm2, 3074.88 x 2661.12 um, 1.155:1 | `runs/synthesis-settings.rst` |
| instances outside the approved list | none | none in any netlist or placed DEF | `make check-cells` |
| static IR drop (2.0% partition, 1.0% top) | | not run | |
| hold, hold buffers under 2% of cell area | | partition after the tree: hold -0.003 ns; the repair at global route adds 1,574 buffers (1.2% of area) | `runs/clock-tree-and-global-route.rst` |
| DRC, LVS, antennas | | not run (not routed) | |

## What is closed and what is open

Closed: the specification, the reference model and the self-checking
testbench; RTL of every unit at full size; constraints for the func and shift
modes at both levels; the approved cell list and its check; floorplan, macro,
pin and power-grid scripts; placement of both levels with setup met; early
sign-off (`SIGNOFF PARTIAL`) and equivalence of both placed netlists with
the RTL.

Open:

- The design is over its planned size and die area: 198,626 cells against
  about 132,000, and 8.18 mm2 against 7.0 mm2 (listed in `signoff/pending`).
  The first area changes saved only 1.4%; meeting the cap needs a change of
  plan (narrower lanes or fewer window slots, for example), which is next.
  `LANES` stays at 2, since one lane cannot reach the throughput goal of
  2,000 records per 1,000 cycles, although one lane would bring the total
  nearest 132,000. The lanes, the centroid unit and the fiducial scheduler
  are the largest units; area work on them is next.
- The partition has a clock tree and global route (runs/clock-tree-and-global-route.rst):
  setup -0.255 ns after the tree and -0.76 ns at one endpoint (`pix_tready`)
  after the global-route repair, 1,268 gcell edges over their adjusted
  capacity. The SRAM clock advance meets 0.85 to 1.2 ns at the slow corner
  but misses 0.37 ns at the fast corner on two banks (listed in
  `signoff/pending`). The top's clock tree, detailed routing, GDS, scan
  insertion, power and IR drop, and the whole sign-off run are not done yet.
- Mutants pass (15 of 20 control mutants caught, 75% against 70%), but five
  survive and need sharper bench checks: a slot's `open` at its last pixel
  and the send order and `held_valid` reset in the centroid unit, the
  position queue's update reserve, and the map FIFO's line-end queue when
  full. The ports' readiness after a core reset (`&channel_ready`) and the
  top ring node's handshake idle also survive in the other pool. Coverage
  (90% of lines and branches) passed on commit 0c04129.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Python 3, and the machine's `signoff` command,
which is the project's sign-off. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which runs each step are listed in
[tools/README.rst](tools/README.rst).

The test command, which continuous integration runs:

    make test

It checks the reference model and that the committed test cases are what it
generates, runs `signoff run --only lock,design,bench` at both levels, shows
the cell and floorplan checks failing on their bad inputs, and takes both
levels from a clean build through placement with their checks, early
sign-off and equivalence (`make ci-flow`). Other targets: `make sim` (every
bench run in Verilator), `make place-top`, `make pictures`.
