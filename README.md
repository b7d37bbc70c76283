# Hawea-DBG

Hawea-DBG is the debug hub of a 64-core server processor. It watches the
valid/ready handshakes of eight core clusters, four LPDDR5X channels and four
I/O fabric ports on three asynchronous clocks (mclk 1066 or 1200 MHz, cclk
1.0 GHz, fclk 800 MHz), raises events when a handshake matches a programmed pattern,
runs a four-state trigger sequence over them, stops every port at a handshake
boundary so that chip state scans out consistently, and keeps a trace of
matched handshakes in eight SRAM banks that software reads back over
AHB-Lite. After a stop it releases single handshakes in a programmed order
for guided replay. The block is one flat level, `hawea_dbg`, in ASAP7, with
eleven SRAM macros (three record FIFOs and eight trace banks).

There are eight releases. Release 1.1 made each port's handshake count
writable and saturating, with a count-saturated flag in `STATUS` bit 2
(Hawea-DBG interface, section Releases), as an ECO on release 1.0's layout.
Release 1.2 has release 1.1's function, now in the sources, and is rebuilt
from RTL by the normal flow on the same die and pins, with mclk at 1066 MHz.
Release 2.0 has release 1.2's function and RTL, and closes the same die and
pins with mclk at 1200 MHz, the DFI clock of LPDDR5X-9600 controllers: its
one layout is signed off at both mclk grades, 1200 MHz and 1066 MHz, each
against its own limits and constraints (Hawea-DBG specification, section
Release 2.0). Release 2.1 has release 2.0's function, die, pins and one
layout at both grades, and puts the registers that hold their value behind
clock gates, which lower the standard cells' power at the workload by 27.6%
at 1200 MHz and 27.8% at 1066 MHz (section Release 2.1: power recovery).
Release 2.2 has release 2.1's function, die, pins and one layout at both
grades, and prepares the block for fixes in the metal layers alone: `CONFIG`
[31:16] reads the release number (0x0202), each bit from a pair of tie cells
that a metal change can swap, and 33 groups of spare cells (46.19 um2) stand
over the standard-cell area, every cell within 30 um of one (section Release
2.2: revision field and spare cells). Release 2.3 adds the freeze at wrap
(`TRACE_CTRL` bit 2: the trace freezes once the ring has been filled once) by
a change in the metal and via layers alone on release 2.2's layout, wired
from nine spare cells; `CONFIG` [31:16] reads 0x0203 (section Release 2.3:
freeze at wrap). Release 2.4 has the freeze at wrap in the main line's
sources, laid out anew by the flow on the same die and pins at both grades,
and repairs faults of release 2.3 in the crossings of the stop command, the
trace and the events: every rise and fall of the stop commands lasts at least
four mclk cycles, the drained marker waits for three cycles of stopped
reports, the event FIFOs keep or drop events while mclk is stopped instead of
overrunning, and no asynchronously asserted reset enters state that another
clock reads; `CONFIG` [31:16] reads 0x0204 (section Release 2.4: stop and
crossing repairs). The main line's sources are release 2.4's and build its
layout.

![floorplan by clock domain](doc/floorplan.png)

The picture colours every standard cell by its clock domain, draws the 33
spare groups and the revision tie cells in red, and names the macros and pin
groups, so that the way from the port strips to the FIFOs and banks can be
followed. `make floorplan-picture` draws it from the final DEF
(`scripts/floorplan_picture.py`). A register takes the clock port that its
clock pin reaches through the clock buffers and gates; every other cell takes
the clock of the nearest registers along its nets. Cells that reach no
register, such as the ties on the FIFO write masks, are grey. The routed
layout is in [doc/layout.png](doc/layout.png) (`make picture`). Both pictures
were drawn from release 2.4's layout (run 18, final DEF sha256
`3fcbee5e...`). Release 2.3's change in metal is drawn in
[doc/layout-2.3.png](doc/layout-2.3.png) and
[doc/floorplan-2.3.png](doc/floorplan-2.3.png), from run 17 at commit
`3009c26`.

## Targets

Targets of the specification against release 2.4's release run from a clean
checkout: run 18, commit `6fada94` (`runs/18-release-2.4.rst`, which also
gives release 2.3's figures from run 17 beside them). The one layout was
signed off twice, with the 1200 MHz configuration
(`signoff/hawea_dbg_1200.toml`) and with the 1066 MHz one
(`signoff/hawea_dbg.toml`); where the two columns are the same, the figure
does not depend on mclk's period. Sign-off figures are the sign-off command's;
the hold cells, skew, insertion, SRAM lead and SLVT share come from the
project's layout measures on the same layout, and the hand-off views' figures
from `make handoff`. Figures that rest on the typical-only SRAM views are
estimates.

| target | limit | 2.4 at mclk 1200 MHz (run 18) | 2.4 at mclk 1066 MHz (run 18) |
|---|---|---|---|
| standard cells' power at the workload, TT | at most 90% of release 2.0's: 18.28 mW at 1200 MHz, 17.35 mW at 1066 MHz | 15.28 mW (release 2.3: 14.66 mW) | 14.51 mW (release 2.3: 13.90 mW) |
| size | about 50,000 cells | 54,485 cells synthesized (`COMPARATORS` = 3), 60,114 placed, of which 429 spare cells in 33 groups and 32 revision tie cells; 12,092 registers, 128 clock gates | the same layout |
| setup, SS with 5% OCV, func and shift | slack >= 0 | +49.2 ps (mclk, compressor 3's `queue_count[7]` to `pending_gap[8]`); cclk +75.6 ps, fclk +145.9 ps, event FIFO pointers +111.2 ps against their 300 ps bound | +75.6 ps (cclk, compressor 1's `queue_count[7]` to `pending_gap[31]`); mclk +113.1 ps (`mem3_ready` to port 15's stall register), fclk +145.9 ps |
| hold, SS, TT and FF, func and shift | slack >= 0 | +3.0 ps (func, FF, compressor 3's `queue_match[44]` to `queue_match[9]`, a link that is also a scan hop); shift +3.0 ps (FF) | the same |
| uncertainty | setup 3% of each period, hold 8 ps | as limited (mclk setup 25 ps) | as limited (mclk setup 28.2 ps) |
| hold cells | under 8% of standard-cell area | 1,272 cells, 107.7 um2, 1.13% | the same cells |
| skew per domain | 80 ps | 76.2 ps (mclk, SS); cclk 57.8 ps, fclk 59.3 ps | the same |
| insertion per domain | 350 ps | 229.6 ps (mclk, SS) | the same |
| skew at the port registers | 5% of the period (sign-off) | 5.6 ps in func (mclk, SS, of 41.7 ps), cclk 4.2 ps, fclk 4.4 ps; 12.7 ps for the scan clock in shift | 5.6 ps (mclk, SS, of 46.9 ps); 12.7 ps in shift |
| SRAM clock lead at FF | at least 25 ps | 28.7 ps (estimate) | the same |
| SLVT cells | at most 28% | 4.45% | the same |
| utilization, shape | 54%, 2:1, long edges north and south | 54.17% of the core with the spares, 0.17 points over the outline's figure on the die that every release keeps; die 250.56 x 125.28 um (31,390 um2, at most 31,400), the die, pins and pin order of releases 1.0 to 2.3 | the same |
| signal layers | M1 to M7 | no net above M7 | the same |
| static IR drop per rail | 3% | VDD 2.60%, VSS 2.22% (estimate) | VDD 2.47%, VSS 2.11% (estimate) |
| stop latency | 3 source + 5 mclk + 4 destination cycles | 8.87 ns, 0.73 of the bound (bench at mclk 0.833 ns); a stop kept in the four-cycle hold after a drop comes up to three mclk cycles later | 8.11 ns, 0.71 of the bound (bench at 0.938 ns) |
| trace throughput | 4 records per cycle | 4.000, no record lost; 3.33 records per mclk cycle into the banks (bench) | 4.000; 3.63 per mclk cycle (bench) |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on 68 of 338 windows in the sign-off, 190 of 338 distinct windows over 7 draws, seeds 0 and 48 to 53, all pass; SRAMs as black boxes) | pass |
| electrical | Liberty and SDC limits, a buffer at every port | pass (worst slew 288 ps of 320) | pass |
| power at the workload | reported | 79.83 mW at TT, of which 64.55 mW is the macros' (estimates) | 75.06 mW at TT |
| routed wire length | reported | 523,892 um (release 2.3: 511,503 um) | the same |
| bench, coverage, mutants | the sign-off's bars | lines 98.8%, branches 97.4%; mutants 29 of 30, control 20 of 20 (survivor 12) | the same draws' counts: 29 of 30, control 20 of 20 (12) |
| hand-off views, setup at SS | no violation | no violation: cclk +65.8, fclk +128.0, mclk +43.8 ps; hold +2.6 ps (FF) | no violation: cclk +65.8, fclk +128.0, mclk +113.6 ps; hold +2.6 ps |

## Releases

Each release is named by its commit; the repository carries no tags. Each
was built and signed off from a clean checkout with `build/` empty, by the
commands in the last column run at its own commit.

| release | commit | runs and verdicts | rebuilt by |
|---|---|---|---|
| 1.0 | `0fb49e2` | run 11: record run SIGNOFF PASS (28 passed, none failed); `--release` SIGNOFF PASS (29 passed, nothing open); `make handoff` passes every check | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |
| 1.1 | `1c760d5` | run 12: record run SIGNOFF PASS (30 passed, none failed), own checks pass; `--release` SIGNOFF PASS (31 passed, nothing open); `make eco-handoff` passes every check | `make release-1.1` |
| 1.2 | `dbd3faf` | run 13: record run SIGNOFF PASS (29 passed, none failed), own checks pass; `--release` SIGNOFF PASS (30 passed, nothing open); `make handoff` passes every check, hold summary 1.24% of cell area | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |
| 2.0 | `c37967d` | run 14, one layout at both mclk grades: record run SIGNOFF PASS at 1200 MHz and at 1066 MHz (29 passed, none failed, each), own checks pass; `--release` SIGNOFF PASS at 1200 MHz and at 1066 MHz (30 passed, nothing open, each); `make handoff` passes every check at both grades, hold summary 1.14% of cell area | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg_1200.toml --release`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |
| 2.1 | `34dba5b` | run 15, one layout at both mclk grades: record run SIGNOFF PASS at 1200 MHz and at 1066 MHz (29 passed, none failed, each, with the power goals), own checks pass; `--release` SIGNOFF PASS at 1200 MHz and at 1066 MHz (30 passed, nothing open, each); `make handoff` passes every check at both grades, hold summary 1.24% of cell area | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg_1200.toml --release`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |
| 2.2 | `9621e8b` | run 16, one layout at both mclk grades: record run SIGNOFF PASS at 1200 MHz and at 1066 MHz (29 passed, none failed, each, with the power goals), own checks pass; `--release` SIGNOFF PASS at 1200 MHz and at 1066 MHz (30 passed, nothing open, each); `make handoff` passes every check at both grades, hold summary 1.14% of cell area | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg_1200.toml --release`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |
| 2.3 | `3009c26` | run 17, release 2.2's layout changed in M1 to M4 and V1 to V3: record run SIGNOFF PASS at 1200 MHz and at 1066 MHz (29 passed, none failed, each, with the power goals and the goals of no cell added, removed, moved or resized), own checks pass; `--release` SIGNOFF PASS at 1200 MHz and at 1066 MHz (30 passed, nothing open, each); `make metal-handoff` passes every check at both grades, hold summary 1.14% of cell area | `make release-2.3` |
| 2.4 | `6fada94` | run 18, one layout at both mclk grades: record run SIGNOFF PASS at 1200 MHz and at 1066 MHz (29 passed, none failed, each, with the power goals), own checks pass; `--release` SIGNOFF PASS at 1200 MHz and at 1066 MHz (30 passed, nothing open, each); `make handoff` passes every check at both grades, hold summary 1.13% of cell area | `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/hawea_dbg_1200.toml --release`, `signoff run signoff/hawea_dbg.toml --release`, `make handoff` |

Release 1.2 holds release 1.1's function in the main line's sources (RTL,
testbench, reference model, its self-test and directed cases). Its synthesis
is byte for byte the synthesis that release 1.1's ECO was made from, and was
proved equal, register by register with `scan_en` at 0, to release 1.1's
final netlist (`make equivalence-netlists`, run 13). Its layout is made anew
by the flow, on the die, pins, pin order and pin layers of releases 1.0 and
1.1, which the sign-off's frozen check holds against an extract of release
1.1's final DEF (`signoff/hawea_dbg.pins-1.1.def`, written by
`make pins-extract`). The patch, `make release-1.1` and release 1.1's own
sign-off configuration stand at commit `1c760d5` only. Release 1.2 is rebuilt
at its own commit `dbd3faf`, whose flow lays the block out at mclk 1066 MHz.

Release 2.0 has release 1.2's RTL, testbench and cases unchanged. Its layout
is built at mclk 1200 MHz (`MCLK_GRADE`, 1200 by default) on the same die and
pins, and signed off twice: with `signoff/hawea_dbg_1200.toml` against the
1200 MHz limits and constraints, and with `signoff/hawea_dbg.toml` against
the 1066 MHz ones. Each grade's own figures stand once, in
`constraints/mclk_1200.sdc` and `constraints/mclk_1066.sdc`. The ECO stage stays
(`make eco-layout`, tools/README.rst) for a later change to a released
layout. The hand-off models of release 2.0, built at `c37967d`, carry the same
library names at both grades (`hawea_dbg_SS` and so on), so a timing session
must load one grade's set only; release 2.1's are named by grade and corner.

Release 2.1 changes release 2.0's RTL only by clock gates (commit `35d6bbf`),
proved equal to it register by register with each gate read as a load enable,
and adds the power target to both configurations as goals. Its flow sizes the
clock tree's SRAM branches again on extracted wires and buffers every input
port that still meets a flop. Release 2.0 is rebuilt at its own commit
`c37967d`.

Release 2.2 changes release 2.1's RTL only by the release field (commit
`556918b`). The testbench, which the limits no longer lock for this
release, keeps every earlier check and adds the `CONFIG` read after every
reset and the `memory_queue` case. The flow adds the spares stage after
global placement, which places 33 groups of spare cells (two each of INVx1,
NAND2xp5, NOR2xp33 and SDFHx1, and one each of AOI22xp5, OAI22xp5 and AO22x1,
on their own tie-low cell): 25 on a grid west of the banks, four in the
vertical bank channels and four along the merge channel. They are there for
a later fix in the metal and via layers alone, which connects them, and
`make metal-trial` shows such connections on a copy of the routed layout
(run 16). Release 2.1 is rebuilt at its own commit `34dba5b`.

Release 2.3 is made as release 1.1 was, at its own commit `3009c26`, whose
sources are release 2.2's: the change to the RTL, reference model, testbench
and directed cases is the patch `eco/freeze_at_wrap.patch`, applied to a copy
under `build/metal`. At that commit `make release-2.3` builds release 2.2's
layout, stops unless its final DEF is
run 16's byte for byte, synthesizes the patched copy with release 2.2's
settings and proves it equal to the patched RTL, and wires the change into a
copy of the routed database (`make metal-layout`): nine cells of spare group
5 in the merge channel make the bit, its load and reset, its read and its
freeze term, the spare flop joins chain 22 on the leaf of its two links, and
revision bit 16's reader moves to its tie-high cell. The changed nets are
routed on M1 to M4 apart from the rest, with every other net's wiring near
the change as obstructions, and spliced in, so no cell is added, removed,
moved or resized and the masks from V4 up are release 2.2's. Its own
sign-off configurations, `signoff/hawea_dbg_metal_1200.toml` and
`signoff/hawea_dbg_metal.toml`, include the locked limits unchanged, take the
patched synthesis and design, hold release 2.2's final DEF in a frozen table
(base layers, ports, pins, pin order, outline and the layers from V4 up), and
set goals of no cell added, removed, moved or resized. The patch, `eco/metal.mk`,
the scripts of the change (`flow/metal_*.tcl`, `flow/held_shapes.py`,
`flow/splice_routes.py` and the comparison and picture scripts that it
names) and those two configurations stay in the tree for that commit, but the
main line's Makefile no longer includes `eco/metal.mk`, and neither the build
nor CI runs them.

Release 2.4 has release 2.3's function in the main line's sources (the patch
applied to the tree, commit `3384366`) and repairs in the RTL (the event
core, the compressor, the event FIFOs, the crossing guards, the command
synchronizers, the stall controllers, the register bridges and the AHB slave).
The flow lays it out anew at 1200 MHz on the die, pins and pin order of every
earlier release, with the same configurations, limits and power goals as
release 2.2, and the floorplan stage now reads the constraints after the scan
swap, since the event FIFO pointers' 300 ps bound names flops that the swap
replaces. The testbench adds the cases `stop_dip`, `stop_pulse`,
`event_overrun` and `record_fifo`, each in an existing run, with a bench that
can stop mclk while cclk and fclk run. `make reset-crossings` checks that no
reset synchronizer output reaches state that another clock reads through
logic alone. The clock-gating proof compares the RTL with its own ungated
form. The review table's cases D1 to D6 name each fault and the case that
covers it.

## Status

Release 2.4 is **signed off** at both mclk grades, by a whole sign-off run
from a clean checkout that ended SIGNOFF PASS with each configuration, with
the power goals of release 2.1, the project's own checks passing, and
`--release` runs that ended SIGNOFF PASS with each, with `signoff/pending`
empty (run 18, commit `6fada94`). Release 2.3 is signed off on release 2.2's
layout with its change in metal (run 17, commit `3009c26`), and release 2.2
(run 16, commit `9621e8b`) and releases 1.0 to 2.1 (runs 11 to 15) at their
own commits; none of them was rerun.

Closed: the RTL at full size (frozen at commit `39382a8`, with release 1.1's
count change rolled in at `1b5e8c9`, release 2.1's clock gates at `35d6bbf`,
release 2.2's release field at `556918b`, release 2.3's freeze at wrap at
`3384366` and release 2.4's repairs after it), the specification and review
table (with release 2.2's rows, release 2.3's E1 to E4 and release 2.4's D1 to
D6), the Murphi models of the stop and step protocol, the reference model with
its directed cases and its self-test, the twelve bench runs and the two long
runs of `make sim-long` at mclk 0.938 and 0.833 ns (`make sim-grades`), the
clock gates' proof against the ungated RTL and the record field's checker, the
reset crossing check, the compressor queue bench, the top-level faults of
`make sim-mutants`, constraints for `func` and `shift` at both grades from one
source, the flow from synthesis to the GDS on the fixed die and pins at
1200 MHz with the spares stage, the hand-off views of both grades, and
releases 1.0 to 2.4.

No check passed at one grade and failed at the other on release 2.4's layout.

Open, and noticed on the way:

- A stop action or STOP write within three mclk cycles after the stop command
  fell is kept until the four-cycle hold ends, so such a stop reaches the
  stall outputs up to three mclk cycles later than the stop-latency bound of
  the requirements, counted from its handshake. Every stop from a stop
  command that has been low for four cycles or more meets the bound. A
  RESUME within three cycles of a rise is kept the same way.
- While mclk is stopped, match vectors of cluster or fabric cycles beyond the
  event FIFO's 7 or 6 entries are dropped, and no register counts them. The
  depths hold against a false full while mclk runs only with both pointer
  paths within their 300 ps bound (+111.2 ps of slack at SS); a late
  resolution of both synchronizers in one round trip, which the depth does
  not cover, was judged too rare to pay for.
- Utilization is 54.17% of the core, 0.17 points over the outline's 54%,
  because the repairs added 163 registers (event FIFO entries and pointers,
  registered resets and the command hold) and the die and pins are those of
  every release. The layout measures' band of 50 to 58% holds, and the die
  area goal passes.
- mclk skew at SS is 76.2 ps of 80 (73.8 ps in release 2.2 and 2.3); it was
  not traced on this layout.
- The guard's request, the command synchronizers' report levels, the bridges,
  the event core and the stopped reports take the reset one edge of their
  own clock later than in release 2.3. The reset runs of the bench pass, and
  the interface's bounds (ERROR in the first cycle after a reset, the
  crossing open 16 fclk cycles after the release edge, stall outputs low
  within 8 port cycles) still hold there.
- The Murphi model of the stop protocol still lets a domain miss a short
  level of the stop command, which the RTL no longer makes; it checks a
  superset of what the RTL does and was not rerun.
- `make metal-trial`, the metal-only trial of release 2.2, names a clock leaf
  of release 2.2's layout and was not run on release 2.4's.
- The `stop_dip` and `stop_pulse` cases move the clocks' phases by holding
  mclk while a write waits at its crossing, and place the RESUME by latencies
  that they measure first; a change of the bridge's latency moves the cases'
  timing with it. Each case was seen failing on release 2.3's RTL when it was
  written, and its fault in `make sim-mutants` keeps it from passing a
  repair that is taken out.
- The DRC deck samples windows: the sign-off's draw and six further draws
  (seeds 48 to 53, `make drc-draws`) checked 190 of 338 distinct windows of
  release 2.4's GDS and found no judged marker; 148 windows were checked in
  none.

Release 2.3 (commit `3009c26`) keeps its own open items, which run 17 lists:
its freeze term's entry on the drain input, the 54 um branch of `net4218`,
the scratch routing's unchecked obstructions and its DRC windows.

- The power target is on the sign-off's `power_mw` less `macro_power_mw`.
  That figure of the report holds the macros' own view power as well as the
  fixed 19.6 mW, so release 2.0's standard cells drew 20.32 and 19.28 mW, and
  the targets are 18.28 and 17.35 mW (specification, Power target). The
  SRAMs' views charge their clock pins on every edge whether the macro is
  enabled or not (44.97 mW at 1200 MHz); gating a bank's clock was left out.
- Hold is met by a few ps at FF (+3.0 ps in release 2.4, on a compressor link
  that is also a scan hop; +2.6 ps on the hand-off views). Each port tap flop
  needs about 23 ps of added delay at FF. A chip's flat timing can read a
  block's hold some ps worse than the block alone; no chip-level timing was
  run here.
- The hand-off views read setup lower than the sign-off: on release 2.4
  cclk 9.8 ps, fclk 17.9 ps and mclk (1200 MHz) 5.4 ps under it, so fclk's
  gap is above the flow's setup margin of 15 ps, as fclk's 22.1 ps was on
  release 2.1 and cclk's 20.4 ps on release 2.2. Every clock keeps at least
  +43.8 ps on the views. On release 2.1 the fclk gap split into 15.8 ps from
  the hand-off SPEF's higher capacitance and 6.2 ps from the flow's timer
  taking two inputs of one gate on one net as switching together, and on
  release 2.2 cclk's 20.4 ps split into 5.7 ps from the extractions and
  14.6 ps from three gates whose inputs share a net (integration notes,
  section Constraints); release 2.4's gap was not split. The timing models
  are written as the flow intends, one corner a session and without the
  driving cells. Which extraction is nearer silicon was not studied. The
  project's own extraction reads hold at FF on an I/O path at -0.9 ps in the
  layout measures, against +3.0 ps in the sign-off and +2.6 ps on the
  hand-off views; the sign-off's figure binds.
- `make trace-setup-CLOCK` (`make trace-mclk-setup` for mclk) times named
  paths on the hand-off SPEF and the sign-off's extraction, with a gate's
  inputs joint and apart: the worst path of each extraction, since the two
  need not agree on it. For fclk on release 2.1 the runs took different
  branches between the named pins, so `TRACE_EXACT=1` holds every run to
  each named path's own cell inputs. `make trace-setup-fault` must see the
  refusal when one run's report is of the other named path.
- The scan-shift hold cells are 149 (129 in release 2.2, 87 in 2.1, 10 in
  2.0); the chains link gated and ungated flops (`make trace-shift-hold`).
- The SRAM macros have a typical timing view only and no layout, so their pin
  timing, the SRAM clock lead, macro-pin hold, power and IR drop are
  estimates, and DRC and LVS take them as black boxes.
- One mutant survives the sign-off's draws at both grades on release 2.4:
  bit 26 of compressor 1's read data in the cclk decoder (12), which only a
  `LOST` of 2^26 or more sets. Only the long `lost_count` run reaches it
  (about 400 s in the sign-off's simulator, where all runs together should
  take 40 s), and `make sim-mutants` must see that run fail on it. The full
  flag of record FIFO 1, a survivor on releases 2.2 and 2.3, is caught by the
  `record_fifo` case, and `make sim-mutants` runs that fault too. A trace
  stop condition that is not kept, hidden by the command hold, is caught by
  the `stop_pulse` case.
- The spare flops' clock pins are tied, which the sign-off accepts. On
  release 2.4's layout all 33 groups stand whole, west of the banks and in
  the bank and merge channels; the farthest standard cell is 29.21 um from a
  group.
- The bench writes the release number itself (0x0204), as the model does, so
  both change with each release. It reads `CONFIG` only once the crossings
  are open, never while a domain is held in reset.
- A `COUNT` write and a count clear cannot meet at the ports, so their order
  within the port is covered by the reference model's self-test only.
- An mclk reset loses up to 65 records per record FIFO without counting
  them, as the specification states.
- The routing check of the abstract's pins places the block on the
  surrounding level's track grid with straight ports facing its pins. It
  shows that every pin can be reached, not that a chip's routing will close.
- `ahb_htrans[0]` is unread by design. The top level and the testbench hold
  repeated blocks of wiring that a clean-up could fold.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, design, bench, coverage and mutants
of the 1200 MHz configuration and on the lock, design and bench of the
1066 MHz one, the bench and long runs at mclk 0.938 and 0.833 ns
(`make sim-grades`), the compressor's queue bench and its run on a faulty
compressor, which must fail (`make sim-queue`, `make sim-queue-fault`), the
top-level runs on copies of the RTL with the faults of `tests/faults/top`
(a mutant that only a long run reaches and a fault of each repair of
release 2.4), each of which must fail its named run (`make sim-mutants`), the
reference model's self-test (`make model-test`), the clock-gating checks
below, the reset crossing check and its run on a copy whose event FIFO takes
the reset in its write enable, which must fail (`make reset-crossings`,
`make reset-crossings-fault`), then synthesis at 1200 MHz, the equivalence
check of the netlist against the RTL, the floorplan and placement with the
spare cells, the floorplan, scan and spare check with the placed utilization
(and its runs on a die 2.16 um too wide, on a copy without spare group 0 and
on one with a spare input moved onto `scan_en`, each of which must fail),
`signoff --early` on the placed design and the equivalence check of the
placed, scan-stitched netlist. It took 19.2 minutes (1,154 s) on 15 cores on
a clean clone of commit `6fada94` with an empty `HOME`, beside release 2.4's
record run, and 19.2 minutes (1,152 s) on `9f3dd3f`, after which only the
documents changed.

`make reset-crossings` reads the RTL into a generic netlist, finds the
outputs of the reset synchronizers and fails where one reaches, through
logic alone, the data, enable or reset of a flop that another clock reads
(`scripts/reset_crossing_check.py`). It fails on anything that it cannot
read or place in a clock domain.

Release 2.1 gates the clocks of register groups behind the existing clock
gate. Each gate's enable covers every cycle in which its registers can change
without the gate, except that the port monitors' `record_field` loads only on
a handshake. `make gating-proof` proves the RTL, with
`RECORD_FIELD_EVERY_CYCLE` defined so that `record_field` loads every cycle,
equal to the same RTL without those clock gates, register by register and
with each gate taken as a load enable. Both sides carry the same function,
so a difference can only come from a gate. The ungated RTL is made in
`build/gating` from `rtl/` and the committed patch `gating/ungated.patch`,
applied without fuzz, and must hold exactly the clock gates listed in
`gating/ungated_gates.txt` (release 2.0's `u_config_gate` of the port
registers). When a change of `rtl/` no longer fits the patch, the proof stops
and `make gating-patch` must be run. It reverses the gating commit `35d6bbf`
against release 2.0 (`c37967d`) on a copy of `rtl/`, allowing fuzz, fails on
any rejected hunk and writes both files again. Fuzz can move a hunk, so the
new patch is read before it is committed. A change to a gate's own lines
(its enable, for example) leaves a hunk rejected, and a clock gate added
outside that commit is not removed and fails the gate list, so in both cases
the reversal must be extended before the proof can pass.
`make record-field-check` runs the bench runs and the timestamp run at both
grades with `tb/record_field_check.sv` bound into every port monitor. It
asserts that `record_field` equals the ungated RTL's, which loads the field
every cycle, whenever `record_valid` is high, the only cycle in which the
compressor reads it. The lost_count run is left out, because the checker
makes it three times as long.
`make gating-proof-faults` and `make record-field-faults` apply the sed
scripts of `gating/faults/` to copies of the RTL, and each fault must be
found. The four targets took 76 s with four threads from an empty
`build/gating`, of which the proof took 8 s.

    make signoff SIGNOFF_FLAGS=--record

builds release 2.4 from a clean checkout to the GDS at mclk 1200 MHz, runs
the long bench runs at both grades, the whole sign-off with both
configurations and the project's own checks on the final layout (scan shift
through every chain, X after reset, layout measures at both grades).
`signoff run signoff/hawea_dbg_1200.toml --release` and
`signoff run signoff/hawea_dbg.toml --release` then apply the release bars
to the same build, one after the other, and `make handoff` builds and checks
the hand-off views: GDS, LEF, the scan-inserted netlist, SPEF and the chain
list once, and for each grade Liberty at SS, TT and FF (each written in a
session of its own corner, in a library named by grade and corner), the plain
SDC of `func` and `shift` for each corner and the hold summary by path class.
`make metal-trial` makes the connections of a metal-only fix on a copy of
release 2.2's routed layout (a revision bit moved, a spare flop on a clock leaf, a spare
inverter from a live net into its data) and judges the copy with the
sign-off's frozen, routing, slack, clocks and electrical checks
(`signoff/hawea_dbg_trial.toml`) and the layout measures, each in a folder
of its own under `build/trial`.
`make drc-draws` runs further draws of the DRC deck on the final GDS (seeds 0
to 11 by default) and counts the distinct windows that they checked.

At commit `3009c26`, `make release-2.3` builds release 2.3 from a clean
checkout: release 2.2's layout, the check of its hash, the patched copy, its
synthesis, equivalence and bench runs, the changed layout, the whole
sign-off of release 2.3's two configurations with `--record` and its own
checks, then `--release` with both configurations and the hand-off views of
the changed layout (run 17). The main line no longer has that target.
`make power-breakdown` gives the standard cells' power of a sign-off run by
clock domain, unit and register group, with the share of cycles in which each
group's clock pins toggle, and `make gate-enable-paths` the worst setup path
into the clock gates' enables of each clock on the hand-off views of each
grade. `make slvt-stages` counts the SLVT cells of each stage of a build,
`make mclk-classes` the worst setup path of
each class that mclk bounds, and `make worst-paths` gives the worst paths of
each mode and clock from the last whole sign-off. `make model` runs the
Murphi models of the stop and step protocol (Debian package `rumur`). Build
results go to `build/`, which is not committed; a stage is rebuilt when the
content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off (configurations and locked limits in `signoff/`); only its SIGNOFF
PASS counts as signed off. It also needs the ASAP7 platform of the open flow
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Yosys for the reset crossing
check, `patch` for the clock-gating proof's ungated copy and, for the ECO
stage, the Z3 solver. The synthesis, layout, simulation and equivalence tools, their
versions and which step each one runs are described in
[tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: clocks, resets, units, stop latency, throughput, memories, floorplan, power grid, clock trees, scan, verification, and how releases 1.1 to 2.4 were made, with the power target and budget of 2.1, the release field, spare cells and metal-only trial of 2.2, the freeze at wrap of 2.3 with the plan of its change in metal, and the stop and crossing repairs of 2.4 |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record format, trigger sequencer, stop and step protocol, trace, resets, concurrent requests, and what differs between the releases |
| [doc/integration.rst](doc/integration.rst) | what the surrounding chip must do, and the hand-off views: the stall gate, resets, clocks, scan, constraints, hold summary |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, the faults found after release 2.3, and the test or run that covers each |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools and their versions |
