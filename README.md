# Hawea-DBG

Hawea-DBG is the debug hub of a 64-core server processor. It watches the
valid/ready handshakes of eight core clusters, four LPDDR5X channels and four
I/O fabric ports on three asynchronous clocks (mclk 1066 MHz, cclk 1.0 GHz,
fclk 800 MHz), raises events when a handshake matches a programmed pattern,
runs a four-state trigger sequence over them, stops every port at a handshake
boundary so that chip state scans out consistently, and keeps a trace of
matched handshakes in eight SRAM banks that software reads back over
AHB-Lite. After a stop it releases single handshakes in a programmed order
for guided replay. The block is one flat level, `hawea_dbg`, in ASAP7, with
eleven SRAM macros (three record FIFOs and eight trace banks).

There are two releases. Release 1.1 makes each port's handshake count
writable and saturating, with a count-saturated flag in `STATUS` bit 2
(Hawea-DBG interface, section Releases). It was made as an ECO on release
1.0's final layout, whose placement and clock trees it keeps.

![floorplan by clock domain](doc/floorplan.png)

The picture colours every standard cell by its clock domain and names the
macros and pin groups, so that the way from the port strips to the FIFOs and
banks can be followed. `make floorplan-picture` draws it from the final DEF
(`scripts/floorplan_picture.py`). A register takes the clock port that its
clock pin reaches through the clock buffers and gates; every other cell takes
the clock of the nearest registers along its nets. Cells that reach no
register, such as the ties on the FIFO write masks, are grey. The routed
layout is in [doc/layout.png](doc/layout.png). Both pictures were drawn from
release 1.0's layout (run 11). Release 1.1's routed layout is in
[doc/layout-1.1.png](doc/layout-1.1.png), and
[doc/eco-cells-1.1.png](doc/eco-cells-1.1.png) shows the cells that its ECO
added, in red, in the count logic of each port's strip (`make eco-picture`,
from the layout of run 12).

## Targets

Targets of the specification against the release runs from clean checkouts:
run 11 for release 1.0 (commit `0fb49e2`, `runs/11-release.rst`) and run 12
for release 1.1 (commit `1c760d5`, `runs/12-release-1.1.rst`). Sign-off
figures are the sign-off command's; the hold cells, skew, insertion, SRAM
lead and SLVT share come from the project's layout measures on the same
layout, and the hold summary from the hand-off. Figures that rest on the
typical-only SRAM views are estimates.

| target | limit | release 1.0 (run 11) | release 1.1 (run 12) |
|---|---|---|---|
| size | about 50,000 cells | 53,006 cells synthesized (`COMPARATORS` = 3) | 53,513 synthesized from the patched RTL; the ECO added 2,536 cells and removed 1,737 |
| setup, SS with 5% OCV, func and shift | slack >= 0 | +51.6 ps (mclk, sequencer count) | +34.1 ps (mclk, count of port 14) |
| hold, SS, TT and FF, func and shift | slack >= 0 | +1.8 ps (func, FF, `ahb_haddr[1]`); shift +8.3 ps | +2.7 ps (func, FF, `cluster7_header[12]`); shift +7.2 ps |
| uncertainty | setup 3% of each period, hold 8 ps | as limited | as limited |
| hold cells | under 8% of standard-cell area | 1,455 cells, 1.27% | 1,455 cells, 1.26% (the ECO needed none) |
| skew per domain | 80 ps | 68.8 ps (mclk, SS) | 69.0 ps (mclk, SS) |
| insertion per domain | 350 ps | 233.8 ps (fclk, SS) | 237.5 ps (fclk, SS) |
| skew at the port registers | 5% of the period (sign-off) | 4.6 ps (mclk, FF) | 5.7 ps (fclk, SS) |
| SRAM clock lead at FF | at least 25 ps | 28.0 ps (estimate) | 27.9 ps (estimate) |
| SLVT cells | at most 28% | 2.12% | 2.44% |
| utilization, shape | 54%, 2:1, long edges north and south | 53.19%; die 250.56 x 125.28 um (31,390 um2, at most 31,400) | 53.48%; the same die, pins and outline |
| signal layers | M1 to M7 | no net above M7 | no net above M7 |
| static IR drop per rail | 3% | VDD 2.49%, VSS 2.13% (estimate) | VDD 2.49%, VSS 2.13% (estimate) |
| stop latency | 3 source + 5 mclk + 4 destination cycles | 8.73 ns, 0.70 of the bound (bench) | the same |
| trace throughput | 4 records per cycle | 4.000, no record lost (bench) | the same |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on 68 of 338 windows; SRAMs as black boxes) | pass, the same sampling |
| electrical | Liberty and SDC limits, a buffer at every port | pass (worst slew 288 ps of 320) | pass (worst slew 296 ps of 320) |
| power at the workload | reported | 79.66 mW at TT (SRAMs estimated) | 79.94 mW |
| bench, coverage, mutants | the sign-off's bars | lines 98.7%, branches 98.6%; mutants 28 of 30, control 19 of 20 | lines 98.7%, branches 98.6%; mutants 29 of 30, control 19 of 20 |
| ECO (release 1.1 only) | no start cell moved; at most 5,000 cells added (twice the plan's 2,500) | | 0 moved, 2,536 added, 1,737 removed, 0 resized |

## Releases

Each release is named by its commit; the repository carries no tags. Both
were built from a clean checkout with `build/` empty.

| release | commit | runs and verdicts | rebuilt by |
|---|---|---|---|
| 1.0 | `0fb49e2` | run 11: record run SIGNOFF PASS (28 passed, none failed); `--release` SIGNOFF PASS (29 passed, nothing open); `make handoff` passes every check | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |
| 1.1 | `1c760d5` | run 12: record run SIGNOFF PASS (30 passed, none failed), own checks pass; `--release` SIGNOFF PASS (31 passed, nothing open); `make eco-handoff` passes every check, hold summary 1.26% of cell area | `make release-1.1` |

The sources of release 1.0 (RTL, testbench, reference model, constraints and
flow) are unchanged on the main line, so `make signoff` still rebuilds and
signs off release 1.0; run 12 ran it again on commit `1c760d5`
(`make signoff`: SIGNOFF PASS, 29 passed, none failed, its record check within
2% of run 11's figures, own checks pass). Release 1.1 is a patch on those sources and a stage on release
1.0's database:

- `eco/count_saturation.patch` changes the RTL, the testbench, the reference
  model and its self-test; `make eco-source` applies it to a copy in
  `build/eco/src`, which is synthesized with release 1.0's settings and
  proved equal to the patched RTL (`make eco-synth`).
- `make eco-layout` runs the ECO on release 1.0's final database
  (`flow/eco_count.tcl`, `flow/eco_cones.py`) and writes its layout to
  `build/eco/pnr` and `build/eco/gds`. The Hawea-DBG specification, section
  Release 1.1 ECO, gives the plan.
- `signoff/hawea_dbg_eco1.toml` is its sign-off configuration, with the same
  locked limits, a frozen start at release 1.0's final DEF, and the cells that
  the ECO replaces in `signoff/hawea_dbg_eco1.replaced.toml`, which
  `make eco-replaced` writes from the ECO's report.
- `make release-1.1` builds release 1.0's database, applies the ECO, runs the
  whole sign-off of that configuration with `--record` and the project's own
  checks on the ECO's netlist and layout, then `--release`, then the hand-off
  views of the ECO's layout (`make eco-handoff`, into `build/eco/handoff`).

## Status

Both releases are **signed off**, each by a whole sign-off run from a clean
checkout that ended SIGNOFF PASS, with `signoff/pending` empty.

Closed: the RTL at full size (frozen at commit `39382a8` for release 1.0),
the specification and review table, the Murphi models of the stop and step
protocol, the reference model with its directed cases, the twelve bench runs
and the two long runs of `make sim-long`, constraints for `func` and `shift`,
the flow from synthesis to the GDS with a fixed outline, the hand-off views
with their checks and the hold summary by path class, and release 1.1's
interface change, review (cases T1 to T14), ECO and sign-off.

Open, and noticed on the way:

- Hold is met by a few ps at FF on the port inputs (1.8 ps in release 1.0,
  2.7 ps in release 1.1, where rerouted nets moved the worst end to
  `cluster7_header[12]`). Each port tap flop needs about 23 ps of added delay
  at FF, because its minimum input delay of 0 ps counts from the mean clock
  arrival with the whole derate on the capture clock.
- The scan-shift class of the hold summary holds 73 cells where 6 are needed
  at FF (4.39 um2, 0.05% of the cell area). The shift stage repairs shift
  hold to a 10 ps margin at FF while the summary counts need at 0 ps: only
  the heads of chains 21 to 23 missed at 0 ps, and the other 65 cells that it
  inserted padded links that stood at 5 to 10 ps. At the stage's own margin
  the class needs 64 (integration notes, Hold summary; `make
  trace-shift-hold`). Release 1.1 does not touch these cells.
- The hand-off SPEF reads mclk setup at SS 12.6 ps below the sign-off on
  release 1.0 (+39.0 against +51.6 ps): 9.0 ps from the two extractions (8.7%
  more capacitance in the hand-off SPEF) and 3.6 ps from the flow's timing of
  two inputs of one gate that switch together. Chip integration should
  expect the hand-off figure (integration notes, Constraints; `make
  trace-mclk-setup`). Which extraction is nearer silicon was not studied.
- The DRC deck runs on a sample of the die's windows (68 of 338 a run); for
  release 1.0 four more draws passed as well, and windows stay unchecked.
- The SRAM macros have a typical timing view only and no layout, so their pin
  timing, the SRAM clock lead, macro-pin hold, power and IR drop are
  estimates, and DRC and LVS take them as black boxes.
- Mutants survive the sign-off's draw: bit 26 of the cclk bridge's read data
  (reached only by the long `lost_count` run), the isolation term of a
  command synchronizer's clear, and the record-FIFO full flag, in both
  releases (Hawea-DBG specification, section Verification).
- Release 1.1: software cannot tell the releases apart, since `ID` and
  `CONFIG` are unchanged (review case T6). A `COUNT` write and a count clear
  cannot meet at the ports, so their order within the port is covered by the
  reference model's self-test only. The patched testbench reads the directed
  cases from `tests/cases` of the main line; they are unchanged by the patch
  (checked against the patched model's generator), but a case that a later
  patch changed would not be read.
- Release 1.1: the ECO reroutes every net whose pins changed (the sign-off
  counts 7,887 nets with changed wiring), including clock-tree leaf nets
  that took a flag; placement and the clock tree's cells stay as in release
  1.0, and the sign-off's frozen check holds them.
- An mclk reset loses up to 65 records per record FIFO without counting
  them, as the specification states.
- The routing check of the abstract's pins places the block on the
  surrounding level's track grid with straight ports facing its pins. It
  shows that every pin can be reached, not that a chip's routing will close.
  The supply pins on M9 lie under obstructions of the same shape, and no
  grid of a surrounding level was joined to them.
- `ahb_htrans[0]` is unread by design. The top level and the testbench hold
  repeated blocks of wiring that a clean-up could fold.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on release 1.0's bench, coverage and mutants,
then synthesis, the equivalence check of the netlist against the RTL, the
floorplan and placement, the floorplan and scan check (and its check on a
die 2.16 um too wide, which must fail), `signoff --early` on the placed
design and the equivalence check of the placed, scan-stitched netlist, and
last applies release 1.1's patch and runs the sign-off's lock, design,
bench, coverage and mutants on the patched copy (`make eco-ci`). It takes
19 minutes on 15 cores (a clean clone of commit `fa13c53` with an empty
`HOME`), of which release 1.1's part takes about 5.

    make signoff SIGNOFF_FLAGS=--record

rebuilds release 1.0 from a clean checkout to the GDS, runs the long bench
runs (`make sim-long`), the whole sign-off and the project's own checks on
the final layout (scan shift through every chain, X after reset, layout
measures). `signoff run signoff/hawea_dbg.toml --release` then applies the
release bars to the same build, and `make handoff` builds and checks the
hand-off views: GDS, LEF, Liberty at SS, TT and FF (each written in a session
of its own corner), the scan-inserted netlist, SPEF, the plain SDC of `func`
and `shift` for each corner, the chain list and the hold summary by path
class.

    make release-1.1

does the same for release 1.1, as described under Releases.
`make model` runs the Murphi models of the stop and step protocol (Debian
package `rumur`). Build results go to `build/`, which is not committed; a
stage is rebuilt when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off (configurations and locked limits in `signoff/`); only its SIGNOFF
PASS counts as signed off. It also needs the ASAP7 platform of the open flow
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and, for release 1.1's ECO, the
Z3 solver. The synthesis, layout, simulation and equivalence tools, their
versions and which step each one runs are described in
[tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: clocks, resets, units, stop latency, throughput, memories, floorplan, power grid, clock trees, scan, and release 1.1's ECO plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record format, trigger sequencer, stop and step protocol, trace, resets, concurrent requests, and what differs between the releases |
| [doc/integration.rst](doc/integration.rst) | what the surrounding chip must do, and the hand-off views: the stall gate, resets, clocks, scan, constraints, hold summary |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools and their versions |
