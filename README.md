# Hawea-DBG

Hawea-DBG is the debug hub of a 64-core server processor. It watches the
valid/ready handshakes of eight core clusters, four LPDDR5X channels and four
I/O fabric ports on three asynchronous clocks (mclk 1066 MHz, cclk 1.0 GHz,
fclk 800 MHz), raises events when a handshake matches a programmed pattern,
runs a four-state trigger sequence over them, stops every port at a handshake
boundary so that chip state scans out consistently, and keeps a trace of
matched handshakes in eight SRAM banks that software reads back over
AHB-Lite. After a stop it releases single handshakes in a programmed order
for guided replay. The block is one flat level, `hawea_dbg`, in ASAP7.

![layout](doc/layout.png)

![floorplan by clock domain](doc/floorplan.png)

The floorplan picture colours every standard cell by its clock domain and
names the macros and pin groups, so that the way from the port strips to the
FIFOs and banks can be followed. It is generated from the final DEF by
`make floorplan-picture` (`scripts/floorplan_picture.py`). A register takes
the clock port that its clock pin reaches through the clock buffers and gates,
and every other cell takes the clock of the nearest registers along its nets.
Cells that reach no register, such as the ties on the FIFO write masks, are
grey.

Targets of the specification against what was measured. Sign-off figures
come from the whole sign-off of run 6 (commit `c5e5a79`, `runs/06-whole-signoff.rst`),
electrical and slack also from run 7 (commit `beb3e92`, the ECO'd layout), and
the project's own measurements from run 7's layout. Figures that rest on the
typical-only SRAM views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| size | about 50,000 cells | 53,006 cells synthesized (COMPARATORS 3) | 6 |
| setup, SS with 5% OCV, func and shift | slack >= 0 | +51.6 ps (mclk 938 ps, cclk 1000 ps, fclk 1250 ps) | 6, 7 |
| hold, SS, TT and FF, func and shift | slack >= 0 | +4.9 ps; +6.9 ps after the ECO | 6, 7 |
| uncertainty | setup 3% of period, hold 8 ps | as limited (sign-off sdc check passes) | 6 |
| hold cells | under 8% of standard-cell area | 3.56% (336.9 um2), per class and corner in run 6's record | 7 |
| skew per domain | 80 ps | 69.2 ps worst (mclk, SS), SRAM clock pins included | 7 |
| insertion per domain | 350 ps | 233.6 ps worst (fclk, SS) | 7 |
| SRAM clock lead at FF | at least 25 ps | 27.3 ps (estimate) | 7 |
| SLVT cells | at most 28% | 2.12% | 7 |
| utilization, shape | 54%, 2:1, long edges north and south | 53.94%, core 241.92 x 120.96 um, die 2:1 | 7 |
| signal layers | M1 to M7 | pass (sign-off routing check) | 6 |
| static IR drop per rail | 3% | VDD 2.49%, VSS 2.13% | 6 |
| stop latency | 3 source + 5 mclk + 4 destination cycles | 8.73 ns worst, 0.70 of the bound | 6 (bench) |
| trace throughput | 4 records per cycle | 4.000 (3.626 per mclk cycle at the banks), no record lost | 6 (bench) |
| DRC, LVS | clean | pass | 6 |
| electrical (slew, capacitance, fanout, port buffers) | Liberty and SDC limits | fail in run 6 (one SE net 334 ps against 320 ps, 3 ports without buffer); pass after the ECO | 6, 7 |
| power at the workload | reported | 79.9 mW | 6 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the bench, coverage and mutants, then
synthesis, the equivalence check of the netlist against the RTL, the
floorplan and placement, the floorplan and scan check, `signoff --early` on
the placed design, and the equivalence check of the placed, scan-stitched
netlist. `make signoff` rebuilds everything from a clean checkout to the GDS
and runs the whole sign-off and the project's own checks; `make model` runs
the Murphi models of the stop and step protocol (Debian package `rumur`).

The project needs the installed sign-off command `signoff` (configuration in
`signoff/`), the ASAP7 platform of the open flow (`$FLOW_HOME`), OpenROAD,
KLayout and Verilator. The synthesis, layout, simulation and equivalence
tools, their versions and which step each one runs are described in
[tools/README.rst](tools/README.rst). Build results go to `build/`, which is
not committed.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: clocks, resets, units, stop latency, throughput, memories, floorplan, power grid, clock trees, scan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record format, trigger sequencer, stop and step protocol, trace, resets, concurrent requests |
| [doc/integration.rst](doc/integration.rst) | what the surrounding chip must do: the stall gate, resets, clocks, scan |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools and their versions |

## Status

The design is **not signed off**. The last whole sign-off (run 6, commit
`c5e5a79`) ended SIGNOFF FAIL with 27 checks passed and one failed
(electrical). The ECO stage added in commit `beb3e92` fixes both electrical
misses, and `signoff run --only electrical,slack` passes on the ECO'd layout
(run 7), but the whole run has not been repeated on that layout, so the
remaining checks rest on run 6's layout. `signoff/pending` lists the open
item.

Closed: the RTL at full size (frozen at commit `39382a8`), the specification
and review table, the Murphi models of the stop and step protocol, the
reference model with its directed cases, the twelve-run testbench (all pass;
mutants 28 of 30 and 19 of 20; coverage 98.7% of lines and 98.6% of branches),
constraints for `func` and `shift`, the flow from synthesis to GDS and the
hand-off views (`make handoff`: GDS, LEF, Liberty per corner, SPEF, netlist,
SDC resolved per mode and corner, chain list, hold summary, with their
checks), and the project's own checks (scan shift through every chain,
four-state reset check, layout measurements, floorplan and scan check).

Open, and noticed on the way:

- A whole sign-off on the ECO'd layout.
- The I/O class holds most of the hold cells (3,394, of which 2,132 are
  needed at FF and 1,569 at SS). The earlier count of 301 needed at FF took a
  cell as needed only where its own delay decided, which misses every chain
  of hold cells.
- An mclk reset loses up to 65 records per record FIFO without counting them
  (the specification says so).
- Mutant survivors: bit 26 of the cclk bridge's read data (only a LOST count
  of 2^26 reaches it), a release flag that the step handshake closes in the
  same window, and the record-FIFO full flag, which no input can reach.
- The bench produces no timestamp record (a gap of 2^21 cycles is too long
  for a bench run); the reference model's self-test and a unit bench cover
  them.
- Scan chains are not reordered by clock-tree leaf; shift hold is repaired
  chain by chain instead.
- Figures that rest on the SRAM views (macro pin timing, SRAM clock lead,
  macro-pin hold) are estimates, since the macros have a typical view only.

The figures above come from commits `c5e5a79` and `beb3e92`.
