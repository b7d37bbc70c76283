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

![floorplan by clock domain](doc/floorplan.png)

The picture colours every standard cell by its clock domain and names the
macros and pin groups, so that the way from the port strips to the FIFOs and
banks can be followed. `make floorplan-picture` draws it from the final DEF
(`scripts/floorplan_picture.py`). A register takes the clock port that its
clock pin reaches through the clock buffers and gates; every other cell takes
the clock of the nearest registers along its nets. Cells that reach no
register, such as the ties on the FIFO write masks, are grey. The routed
layout is in [doc/layout.png](doc/layout.png). Both pictures were drawn from
the layout of the release run (run 11).

## Targets

Targets of the specification against run 11, the release run of commit
`0fb49e2` from a clean checkout (`runs/11-release.rst`). Sign-off figures
are the sign-off command's; the hold cells, skew, insertion, SRAM lead and
SLVT share come from the project's layout measures on the same layout, and
the hold summary from `make handoff`. Figures that rest on the typical-only
SRAM views are estimates.

| target | limit | measured in run 11 |
|---|---|---|
| size | about 50,000 cells | 53,006 cells synthesized, with three comparators per port (`COMPARATORS` = 3) |
| setup, SS with 5% OCV, func and shift | slack >= 0 | +51.6 ps (mclk at 938 ps; sequencer count arithmetic within mclk) |
| hold, SS, TT and FF, func and shift | slack >= 0 | +1.8 ps (func, FF, `ahb_haddr[1]`); shift +8.3 ps at FF |
| uncertainty | setup 3% of each period, hold 8 ps | as limited; the sign-off's sdc check passes |
| hold cells | under 8% of standard-cell area | 1,455 cells, 117.4 um2, 1.27%; I/O class 1,381 cells where 1,226 are needed at FF |
| skew per domain | 80 ps | 68.8 ps worst (mclk, SS), SRAM clock pins included |
| insertion per domain | 350 ps | 233.8 ps worst (fclk, SS) |
| skew at the port registers | 5% of the period (sign-off) | 4.6 ps worst (mclk, FF) |
| SRAM clock lead at FF | at least 25 ps | 28.0 ps (estimate) |
| SLVT cells | at most 28% | 2.12% |
| utilization, shape | 54%, 2:1, long edges north and south | 53.19% of a 241.92 x 120.96 um core; die 250.56 x 125.28 um (31,390 um2, at most 31,400) |
| signal layers | M1 to M7 | no net above M7 |
| static IR drop per rail | 3% | VDD 2.49%, VSS 2.13% (estimate: SRAM power as stated in the limits) |
| stop latency | 3 source + 5 mclk + 4 destination cycles | 8.73 ns worst, 0.70 of the bound (bench) |
| trace throughput | 4 records per cycle | 4.000 (3.626 per mclk cycle at the banks), no record lost (bench) |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on 68 of 338 windows; SRAMs as black boxes) |
| electrical | Liberty and SDC limits, a buffer at every port | pass (worst slew 288 ps against 320 ps) |
| power at the workload | reported | 79.7 mW at TT (estimate for the SRAMs) |
| bench, coverage, mutants | the sign-off's bars | 12 runs pass; lines 98.7%, branches 98.6%; mutants 28 of 30, control 19 of 20 |

## Status

The block is **signed off**. The whole sign-off of run 11, on commit
`0fb49e2` from a clean checkout, ended SIGNOFF PASS with 28 checks passed and
none failed, and `signoff/pending` is empty. The release run on the same
build, `signoff run --release`, also ended SIGNOFF PASS, with nothing open.
The project's own checks passed on the same layout: scan shift through all
24 chains, no control output unknown after the shortest reset, the layout
measures at SS, TT and FF, and the hand-off checks.

Closed: the RTL at full size (frozen at commit `39382a8`), the specification
and review table, the Murphi models of the stop and step protocol, the
reference model with its directed cases, the twelve bench runs of CI and the
two long runs of `make sim-long` (timestamp records, the LOST count past
2^26), constraints for `func` and `shift`, the flow from synthesis through
the ECO stage to the GDS with a fixed outline, and the hand-off views with
their checks and the hold summary by path class.

Open, and noticed on the way:

- Hold is met by 1.8 ps at FF on the port inputs (`ahb_haddr[1]`), a thin
  margin. Each port tap flop still needs about 23 ps of added delay at FF,
  because its minimum input delay of 0 ps counts from the mean clock arrival
  with the whole derate on the capture clock. Clocking the tap flops one tree
  level earlier gained only 4 ps and was dropped (run 9).
- The DRC deck runs on a sample of the die's windows (68 of 338 a run). Four
  more draws on the release layout (`--only drc --seed` 1 to 4) passed as
  well, but the five draws together still leave windows unchecked.
- The SRAM macros have a typical timing view only and no layout, so their pin
  timing, the SRAM clock lead, macro-pin hold, power and IR drop are
  estimates, and DRC and LVS take them as black boxes.
- Mutants survive the sign-off's draw, which takes another sample of 30 in
  each run. Bit 26 of the cclk bridge's read data is reached only by the long
  `lost_count` run, which the draw does not run. The record-FIFO full flag
  never rises while the writer is open, and the isolation term of a command
  synchronizer's clear changes no outcome (Hawea-DBG specification, section
  Verification). Both sign-off runs of run 11 left these three.
- An mclk reset loses up to 65 records per record FIFO without counting
  them, as the specification states.
- The flow's timer reads setup of mclk at SS as +39.0 ps on the hand-off
  netlist and SPEF, where the sign-off reads +51.6 ps with its own
  extraction. A timer that resolves the block's own constraints chooses its
  own reference registers, which moves port slacks by up to about 1.5 ps, so
  chip integration should use the hand-off SDC. The layout measures read the
  constraints before the parasitics and differ from the hand-off summary by
  about 1 ps. Neither difference was traced further.
- The routing check of the abstract's pins places the block on the
  surrounding level's track grid with straight ports facing its pins. It
  shows that every pin can be reached, not that a chip's routing will close.
  The supply pins on M9 lie under obstructions of the same shape, as written,
  and no grid of a surrounding level was joined to them.
- Scan chains stay in placement order and are not reordered by clock-tree
  leaf, since shift hold takes 73 cells.
- `ahb_htrans[0]` is unread by design. The top level and the testbench hold
  repeated blocks of wiring that a clean-up could fold.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the bench, coverage and mutants, then
synthesis, the equivalence check of the netlist against the RTL, the
floorplan and placement, the floorplan and scan check (and its check on a
die 2.16 um too wide, which must fail), `signoff --early` on the placed
design, and the equivalence check of the placed, scan-stitched netlist. It
takes about 18 minutes on 15 cores.

    make signoff SIGNOFF_FLAGS=--record

rebuilds everything from a clean checkout to the GDS, runs the long bench
runs (`make sim-long`: the timestamp records and the LOST count past 2^26,
which do not fit CI's time), the whole sign-off and the project's own checks
on the final layout (scan shift through every chain, X after reset, layout
measures). It takes about 45 minutes on 15 cores with four threads for the
layout tool. `signoff run signoff/hawea_dbg.toml --release` then applies the
release bars to the same build.

    make handoff

builds the hand-off views from the final layout: GDS, LEF, Liberty at SS, TT
and FF (each written in a session of its own corner), the scan-inserted
netlist, SPEF, the plain SDC of `func` and `shift` for each corner, the chain
list and the hold summary by path class, and runs their checks (the hand-off
SDC against the block's constraints within 1 ps at every endpoint, the views'
pins, supplies, obstructions and corners, and a route to every signal pin of
the abstract from a level around the block). `make model` runs the Murphi
models of the stop and step protocol (Debian package `rumur`).

Build results go to `build/`, which is not committed; a stage is rebuilt when
the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off (configuration and locked limits in `signoff/`); only its SIGNOFF
PASS counts as signed off. It also needs the ASAP7 platform of the open flow
(`$FLOW_HOME`), OpenROAD, KLayout and Verilator, which the sign-off command
and the picture and GDS scripts run. The synthesis, layout, simulation and
equivalence tools, their versions and which step each one runs are described
in [tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: clocks, resets, units, stop latency, throughput, memories, floorplan, power grid, clock trees, scan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record format, trigger sequencer, stop and step protocol, trace, resets, concurrent requests |
| [doc/integration.rst](doc/integration.rst) | what the surrounding chip must do, and the hand-off views: the stall gate, resets, clocks, scan, constraints, hold summary |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools and their versions |

## Release 1.0

Release 1.0 is commit `0fb49e2`, tagged `v1.0`. It was built from a clean
checkout with `build/` empty (run 11, `runs/11-release.rst`):

| run | verdict |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | SIGNOFF PASS, 28 checks passed, none failed; long bench runs and own checks pass |
| `signoff run signoff/hawea_dbg.toml --release` | SIGNOFF PASS under the release bars, 29 checks passed, nothing open |
| `make handoff` | every view built; HANDOFF CHECK PASS (every endpoint within 1 ps), view check passes, all 1,217 signal pins routed from a surrounding level with no marker, hold summary within budget |
| `signoff run ... --only drc --seed N`, N = 1 to 4 | on run 10's GDS, the same layout: each SIGNOFF PARTIAL (drc only), drc passed on another draw of 68 windows |

The hand-off views, all built by `make handoff` into `build/handoff/`, are
the GDS, the LEF abstract, Liberty models at SS, TT and FF, the
scan-inserted netlist, the SPEF, plain SDC for `func` and `shift` at each
corner, the chain list and the hold summary by path class. The Hawea-DBG
integration notes list each view with its corner and what rests on
estimates, how scan is used, and the hold summary's figures.

A first release attempt on commit `d6d97af` (run 10) passed the same
sign-off runs, but its abstract covered every signal pin with obstructions,
which a routing check written after it showed. Commit `0fb49e2` clears the
pins and adds that check to `make handoff`; the layout is byte for byte the
same. What stays open is listed under Status above. The commits after
`0fb49e2` change only the documents and run records.
