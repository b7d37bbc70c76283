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

There are three releases. Release 1.1 made each port's handshake count
writable and saturating, with a count-saturated flag in `STATUS` bit 2
(Hawea-DBG interface, section Releases), as an ECO on release 1.0's layout.
Release 1.2 has release 1.1's function, now in the sources, and is rebuilt
from RTL by the normal flow on the same die and pins. The main line describes
and builds release 1.2.

![floorplan by clock domain](doc/floorplan.png)

The picture colours every standard cell by its clock domain and names the
macros and pin groups, so that the way from the port strips to the FIFOs and
banks can be followed. `make floorplan-picture` draws it from the final DEF
(`scripts/floorplan_picture.py`). A register takes the clock port that its
clock pin reaches through the clock buffers and gates; every other cell takes
the clock of the nearest registers along its nets. Cells that reach no
register, such as the ties on the FIFO write masks, are grey. The routed
layout is in [doc/layout.png](doc/layout.png) (`make picture`). Both pictures
were drawn from release 1.2's layout (run 13).

## Targets

Targets of the specification against release 1.2's release run from a clean
checkout: run 13, commit `dbd3faf` (`runs/13-release-1.2.rst`, which also
gives the figures of releases 1.0 and 1.1 beside them). Sign-off figures are
the sign-off command's; the hold cells, skew, insertion, SRAM lead and SLVT
share come from the project's layout measures on the same layout, and the
hold summary from the hand-off. Figures that rest on the typical-only SRAM
views are estimates.

| target | limit | release 1.2 (run 13) |
|---|---|---|
| size | about 50,000 cells | 53,513 cells synthesized (`COMPARATORS` = 3), 58,897 placed |
| setup, SS with 5% OCV, func and shift | slack >= 0 | +80.9 ps (cclk, compressor 1 gap count); mclk +106.8 ps, fclk +178.7 ps |
| hold, SS, TT and FF, func and shift | slack >= 0 | +2.7 ps (func, FF, `ahb_hwdata[12]`); shift +3.3 ps (FF) |
| uncertainty | setup 3% of each period, hold 8 ps | as limited |
| hold cells | under 8% of standard-cell area | 1,388 cells, 1.24% |
| skew per domain | 80 ps | 72.2 ps (mclk, SS) |
| insertion per domain | 350 ps | 236.1 ps (cclk, SS) |
| skew at the port registers | 5% of the period (sign-off) | 5.9 ps in func (cclk, SS, of 50 ps); 13.6 ps for the scan clock in shift |
| SRAM clock lead at FF | at least 25 ps | 28.6 ps (estimate) |
| SLVT cells | at most 28% | 4.53% |
| utilization, shape | 54%, 2:1, long edges north and south | 53.18%; die 250.56 x 125.28 um (31,390 um2, at most 31,400), the die, pins and pin order of releases 1.0 and 1.1 |
| signal layers | M1 to M7 | no net above M7 |
| static IR drop per rail | 3% | VDD 2.52%, VSS 2.13% (estimate) |
| stop latency | 3 source + 5 mclk + 4 destination cycles | 8.73 ns, 0.70 of the bound (bench; 8.87 ns, 0.73 at mclk 0.833 ns) |
| trace throughput | 4 records per cycle | 4.000, no record lost (bench) |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on 68 of 338 windows; SRAMs as black boxes) |
| electrical | Liberty and SDC limits, a buffer at every port | pass (worst slew 289 ps of 320) |
| power at the workload | reported | 79.76 mW at TT (SRAMs estimated) |
| routed wire length | reported | 508,272 um |
| bench, coverage, mutants | the sign-off's bars | lines 98.7%, branches 98.6%; mutants 28 of 30, control 19 of 20 |

## Releases

Each release is named by its commit; the repository carries no tags. Each
was built and signed off from a clean checkout with `build/` empty, by the
commands in the last column run at its own commit.

| release | commit | runs and verdicts | rebuilt by |
|---|---|---|---|
| 1.0 | `0fb49e2` | run 11: record run SIGNOFF PASS (28 passed, none failed); `--release` SIGNOFF PASS (29 passed, nothing open); `make handoff` passes every check | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |
| 1.1 | `1c760d5` | run 12: record run SIGNOFF PASS (30 passed, none failed), own checks pass; `--release` SIGNOFF PASS (31 passed, nothing open); `make eco-handoff` passes every check | `make release-1.1` |
| 1.2 | `dbd3faf` | run 13: record run SIGNOFF PASS (29 passed, none failed), own checks pass; `--release` SIGNOFF PASS (30 passed, nothing open); `make handoff` passes every check, hold summary 1.24% of cell area | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |

Release 1.2 holds release 1.1's function in the main line's sources (RTL,
testbench, reference model, its self-test and directed cases). Its synthesis
is byte for byte the synthesis that release 1.1's ECO was made from, and was
proved equal, register by register with `scan_en` at 0, to release 1.1's
final netlist (`make equivalence-netlists`, run 13). Its layout is made anew
by the flow, on the die, pins, pin order and pin layers of releases 1.0 and
1.1, which the sign-off's frozen check holds against an extract of release
1.1's final DEF (`signoff/hawea_dbg.pins-1.1.def`, written by
`make pins-extract`). The patch, `make release-1.1` and release 1.1's own
sign-off configuration stand at commit `1c760d5` only. The ECO stage stays
(`make eco-layout`, tools/README.rst) for a later change to a released
layout.

## Status

Release 1.2 is **signed off**, by a whole sign-off run from a clean checkout
that ended SIGNOFF PASS, with `signoff/pending` empty. Releases 1.0 and 1.1
were signed off the same way at their own commits (runs 11 and 12).

Closed: the RTL at full size (frozen at commit `39382a8`, with release 1.1's
count change rolled in at `1b5e8c9`), the specification and review table,
the Murphi models of the stop and step protocol, the reference model with its
directed cases (now checked to give one outcome at mclk 1000/1066 and
0.833 ns), the twelve bench runs and the two long runs of `make sim-long`,
which take every clock period from the run and pass at mclk 0.938 and
0.833 ns (`make sim-grades`), constraints for `func` and `shift`, the flow
from synthesis to the GDS on the fixed die and pins, the hand-off views with
their checks and the hold summary by path class, and releases 1.0, 1.1 and
1.2.

Open, and noticed on the way:

- Hold is met by a few ps at FF on the port inputs (+2.7 ps at
  `ahb_hwdata[12]`; 1.8 ps in release 1.0, 2.7 ps in release 1.1). Each port
  tap flop needs about 23 ps of added delay at FF, because its minimum input
  delay of 0 ps counts from the mean clock arrival with the whole derate on
  the capture clock.
- The scan-shift class of the hold summary holds 19 cells where
  13 are needed at FF. The shift stage now repairs to 3 ps, the
  functional stages' margin, and put in 4 cells (69 at its former 10 ps
  margin in release 1.0); the others come from the clock tree and route
  stages on functional paths into scan inputs (integration notes, Hold
  summary). Shift hold at FF is +3.3 ps at sign-off.
- The hand-off SPEF reads mclk setup lower than the sign-off, since the two
  extractions differ (on release 1.0: +39.0 against +51.6 ps, 9.0 ps from
  8.7% more capacitance in the hand-off SPEF and 3.6 ps from the flow's
  timing of two inputs of one gate that switch together). On release 1.2 the hand-off views read +93.3 ps for mclk and +66.1 ps for cclk at SS, against +106.8 and +80.9 ps at sign-off. Chip
  integration should expect the hand-off figure (integration notes,
  Constraints; `make trace-mclk-setup`). Which extraction is nearer silicon
  was not studied.
- The DRC deck runs on a sample of the die's windows (68 of 338 a run), and
  windows stay unchecked.
- The SRAM macros have a typical timing view only and no layout, so their pin
  timing, the SRAM clock lead, macro-pin hold, power and IR drop are
  estimates, and DRC and LVS take them as black boxes.
- Mutants survive the sign-off's draw on release 1.2: bit 26 of the cclk
  bridge's read data (reached only by the long `lost_count` run), the
  isolation term of a command synchronizer's clear, and the record-FIFO full
  flag, as in earlier releases (Hawea-DBG specification, section
  Verification). None lies in the count logic.
- Software cannot tell the releases apart, since `ID` and `CONFIG` are the
  same in all three (review case T6). A `COUNT` write and a count clear
  cannot meet at the ports, so their order within the port is covered by the
  reference model's self-test only.
- The interface document gives the cross-domain order windows in ns for mclk
  at 1066 MHz; at another grade they move with the periods, as the bench
  computes them.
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

It runs the sign-off command on the bench, coverage and mutants, the bench
and long runs at mclk 0.938 and 0.833 ns (`make sim-grades`), then synthesis,
the equivalence check of the netlist against the RTL, the floorplan and
placement, the floorplan and scan check (and its check on a die 2.16 um too
wide, which must fail), `signoff --early` on the placed design and the
equivalence check of the placed, scan-stitched netlist. It took 17.5 minutes
on 15 cores (a clean clone of commit `60a3b02` with an empty `HOME`).

    make signoff SIGNOFF_FLAGS=--record

builds release 1.2 from a clean checkout to the GDS, runs the long bench runs
(`make sim-long`), the whole sign-off and the project's own checks on the
final layout (scan shift through every chain, X after reset, layout
measures). `signoff run signoff/hawea_dbg.toml --release` then applies the
release bars to the same build, and `make handoff` builds and checks the
hand-off views: GDS, LEF, Liberty at SS, TT and FF (each written in a session
of its own corner), the scan-inserted netlist, SPEF, the plain SDC of `func`
and `shift` for each corner, the chain list and the hold summary by path
class. `make worst-paths` gives the worst paths of each mode and clock from
the last whole sign-off. `make model` runs the Murphi models of the stop and
step protocol (Debian package `rumur`). Build results go to `build/`, which
is not committed; a stage is rebuilt when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off (configurations and locked limits in `signoff/`); only its SIGNOFF
PASS counts as signed off. It also needs the ASAP7 platform of the open flow
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and, for the ECO stage, the Z3
solver. The synthesis, layout, simulation and equivalence tools, their
versions and which step each one runs are described in
[tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: clocks, resets, units, stop latency, throughput, memories, floorplan, power grid, clock trees, scan, verification, and how releases 1.1 and 1.2 were made |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record format, trigger sequencer, stop and step protocol, trace, resets, concurrent requests, and what differs between the releases |
| [doc/integration.rst](doc/integration.rst) | what the surrounding chip must do, and the hand-off views: the stall gate, resets, clocks, scan, constraints, hold summary |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools and their versions |
