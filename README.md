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

There are seven releases. Release 1.1 made each port's handshake count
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
from nine spare cells, with every cell in its place and every layer from V4
up held; `CONFIG` [31:16] reads 0x0203 (section Release 2.3: freeze at wrap).
The main line's sources are release 2.2's and build its layout; release 2.3
is that layout with the change, made by `make release-2.3`.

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
were drawn from release 2.2's layout (run 16, final DEF sha256 `b35f40f3...`).

![release 2.3's change](doc/layout-2.3.png)

Release 2.3's change (`make metal-picture`, `scripts/change_picture.py`, from
run 17's changed layout) draws the new wiring of the 25 changed nets in the
colour of its layer, the kept wiring of a branched net hatched, the nine
spare cells that the change took outlined in red, and revision bit 16's two
tie cells in an inset. Every other net and every layer from M5 up are as in
release 2.2. [doc/floorplan-2.3.png](doc/floorplan-2.3.png)
(`make metal-floorplan-picture`) is the floorplan picture of the changed
layout, with those cells in red.

## Targets

Targets of the specification against release 2.3's release run from a clean
checkout: run 17, commit `3009c26` (`runs/17-release-2.3.rst`, which also
gives release 2.2's figures from run 16 beside them). The one layout, release
2.2's with the change, was signed off twice, with the 1200 MHz configuration
(`signoff/hawea_dbg_metal_1200.toml`) and with the 1066 MHz one
(`signoff/hawea_dbg_metal.toml`); where the two columns are the same, the
figure does not depend on mclk's period. Sign-off figures are the sign-off
command's; the hold cells, skew, insertion, SRAM lead and SLVT share come
from the project's layout measures on the same layout, and the hold summary
from the hand-off. Figures that rest on the typical-only SRAM views are
estimates.

| target | limit | 2.3 at mclk 1200 MHz (run 17) | 2.3 at mclk 1066 MHz (run 17) |
|---|---|---|---|
| standard cells' power at the workload, TT | at most 90% of release 2.0's: 18.28 mW at 1200 MHz, 17.35 mW at 1066 MHz | 14.66 mW (release 2.2: 14.66 mW) | 13.90 mW (release 2.2: 13.90 mW) |
| change in metal | no cell added, removed, moved or resized; layers from V4 up held | 0, 0, 0, 0; 25 nets routed again, on M1 to M4 and V1 to V3 alone (frozen check against release 2.2's final DEF) | the same |
| size | about 50,000 cells | 54,252 cells synthesized from the patched RTL (`COMPARATORS` = 3), 60,134 placed as in release 2.2, of which 429 spare cells in 33 groups (9 taken by the change) and 32 revision tie cells; 128 clock gates over 7,901 of 11,929 flops | the same layout |
| setup, SS with 5% OCV, func and shift | slack >= 0 | +40.1 ps (mclk, compressor 3's `queue_count[4]` to `pending_gap[11]`); cclk +63.3 ps, fclk +195.0 ps; the change's endpoints +98.9 ps or more | +63.3 ps (cclk, compressor 0's `queue_count[10]` to `pending_gap[31]`); mclk +100.3 ps (`mem0_ready` to port 12's stall register), fclk +195.0 ps |
| hold, SS, TT and FF, func and shift | slack >= 0 | +2.7 ps (func, FF, `ahb_hwdata[22]` to `write_data[22]`); shift +2.7 ps (FF); the change's scan hops +21.7 and +27.2 ps | the same |
| uncertainty | setup 3% of each period, hold 8 ps | as limited (mclk setup 25 ps) | as limited (mclk setup 28.2 ps) |
| hold cells | under 8% of standard-cell area | 1,286 cells, 1.14%, none added by the change | the same cells |
| skew per domain | 80 ps | 73.8 ps (mclk, SS, with the new sink on leaf 55) | the same |
| insertion per domain | 350 ps | 237.3 ps (fclk, SS) | the same |
| skew at the port registers | 5% of the period (sign-off) | 4.0 ps in func (mclk, SS, of 41.7 ps), cclk 8.0 ps; 16.5 ps for the scan clock in shift | 4.0 ps (mclk, SS, of 46.9 ps); 16.5 ps in shift |
| SRAM clock lead at FF | at least 25 ps | 29.4 ps (estimate) | the same |
| SLVT cells | at most 28% | 3.99% | the same |
| utilization, shape | 54%, 2:1, long edges north and south | 53.71% with the spares (0.16 points); die 250.56 x 125.28 um (31,390 um2, at most 31,400), the die, pins and pin order of releases 1.0 to 2.2 | the same |
| signal layers | M1 to M7 | no net above M7 | the same |
| static IR drop per rail | 3% | VDD 2.60%, VSS 2.21% (estimate) | VDD 2.47%, VSS 2.10% (estimate) |
| stop latency | 3 source + 5 mclk + 4 destination cycles | 8.87 ns, 0.73 of the bound (bench at mclk 0.833 ns) | 8.11 ns, 0.71 of the bound (bench at 0.938 ns) |
| trace throughput | 4 records per cycle | 4.000, no record lost; 3.33 records per mclk cycle into the banks (bench) | 4.000; 3.63 per mclk cycle (bench) |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on 68 of 338 windows in the sign-off, 239 of 338 distinct windows over 12 further draws, all eight that hold the change's wiring among them; SRAMs as black boxes) | pass |
| electrical | Liberty and SDC limits, a buffer at every port | pass (worst slew 295 ps of 320) | pass |
| power at the workload | reported | 79.22 mW at TT, of which 64.56 mW is the macros' (estimates) | 74.46 mW at TT |
| routed wire length | reported | 511,503 um (release 2.2: 511,357 um) | the same |
| bench, coverage, mutants | the sign-off's bars | lines 98.8%, branches 97.3%; mutants 29 of 30, control 19 of 20, drawn from the patched RTL (survivors 13 and 104) | the same draws' counts: 29 of 30, control 19 of 20 (13 and 104) |
| hand-off views, setup at SS | no violation | no violation: cclk +42.9, fclk +182.0, mclk +25.1 ps; hold +2.3 ps (FF) | no violation: cclk +42.9, fclk +182.0, mclk +101.1 ps; hold +2.3 ps |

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

Release 2.3 is made as release 1.1 was: the change to the RTL, reference
model, testbench and directed cases is the patch `eco/freeze_at_wrap.patch`,
applied to a copy under `build/metal`, and the main line's sources stay
release 2.2's, so the flow still builds release 2.2's layout, the change's
start. `make release-2.3` builds that layout, stops unless its final DEF is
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
set goals of no cell added, removed, moved or resized.

## Status

Release 2.3 is **signed off** at both mclk grades, by a whole sign-off run of
its own two configurations from a clean checkout that ended SIGNOFF PASS with
each, with the power goals of release 2.1 and the goals of no cell added,
removed, moved or resized, and `--release` runs that ended SIGNOFF PASS with
each, with `signoff/pending` empty (run 17, commit `3009c26`). The frozen
check holds release 2.2's base layers, ports, pins, pin order, outline and
every layer from V4 up, so the change alters M1 to M4 and V1 to V3 alone.
Release 2.2 is signed off the same way (run 16, commit `9621e8b`), and the
main line still builds its layout byte for byte. Releases 1.0 to 2.1 were
signed off at their own commits (runs 11 to 15) and were not rerun.

Closed: the RTL at full size (frozen at commit `39382a8`, with release 1.1's
count change rolled in at `1b5e8c9`, release 2.1's clock gates at `35d6bbf`
and release 2.2's release field at `556918b`; release 2.3's freeze at wrap is
the patch in `eco/`), the specification and review table (with the rows of
release 2.2: spare reach in the bank channels, scan spares, the metal-only
trial, the group count, and T6 closed, and release 2.3's E1 to E4), the Murphi
models of the stop and step protocol, the reference model with its directed
cases and its self-test, the twelve bench runs and the two long runs of
`make sim-long` at mclk 0.938 and 0.833 ns (`make sim-grades`), the clock
gates' proof against release 2.0's RTL and the record field's checker, the
compressor queue bench, the top-level faults of `make sim-mutants`,
constraints for `func` and `shift` at both grades from one source, the flow
from synthesis to the GDS on the fixed die and pins at 1200 MHz with the
spares stage, the metal-only trial, the change in metal of release 2.3 with
its own configurations and checks, the hand-off views of both grades, and
releases 1.0 to 2.3.

No check passed at one grade and failed at the other on release 2.2's or 2.3's
layout.

Open, and noticed on the way:

- Release 2.3's freeze term does not enter on a pin that carries frozen's own
  value alone, as the plan asked, because release 2.2's netlist has none:
  synthesis merged frozen's value into the count and drain terms of its next
  state. It enters the drain input of the last next-state gate, which had
  the most slack, so the count paths are untouched and the drain paths carry
  two spare gates more (+98.9 ps at SS, 1200 MHz). The frozen register is on
  an ungated leaf, so the plan's case of a gated frozen register (E1) was not
  met in metal.
- The branch of the inverted write data bit 2 (`net4218`) is 54 um of new M4
  wire from its driver, since the held wiring leaves no access at the pin
  nearest the spare group; the plan's wires were 30 um or less. The spare
  AOI22 and OAI22 each take one net on two inputs, which the flow's timer and
  the sign-off's may treat apart (as on release 2.2's views). The tie cell
  that synthesis had put on revision bit 16's product term now drives
  nothing.
- The router's Tcl cannot list a wire's shapes, so the open OpenROAD reads
  the held wiring for the scratch routing (tools/README.rst). The scratch
  routing itself counts no rule against those obstructions; the spliced
  layout is checked whole by the router's end checks, the sign-off's routing
  check and its DRC draws.
- The DRC deck samples windows: twelve draws on release 2.3's GDS checked
  239 of 338 distinct windows, among them all eight that hold the change's
  wiring, and none of them found a marker; 99 windows were checked in none.
- The patched bench compares the wrapping capture with the model record by
  record with memory traffic alone, which overwrites one record; up to seven,
  with all four sources at the wrap, is checked by rules (order from
  `WRITE_ADDR`, `WRITTEN` adding up) and by the model's self-test. The checks
  that the bit off keeps wrapping and that a cclk or fclk reset keeps the bit
  were never seen to fail, since no fault of the RTL can break them. A
  `TRACE_CTRL` access in the first fclk cycle after an fclk reset ends gets
  ERROR, which the interface document now states.
- Run 17's timing of the touched endpoints before the change uses run 16's
  sign-off parasitics, which the release run of 2.3 does not rebuild.
- Release 2.2's rise of mclk skew (61.3 to 73.8 ps) is traced in run 17: the
  tree came out one level shallower on the placement that the spares moved,
  and bank 0's SRAM clock branch, now tapped from the root net, arrives
  28.3 ps earlier. It is left for the next all-layer release.

- The power target is on the sign-off's `power_mw` less `macro_power_mw`.
  That figure of the report holds the macros' own view power as well as the
  fixed 19.6 mW, so release 2.0's standard cells drew 20.32 and 19.28 mW, and
  the targets are 18.28 and 17.35 mW (specification, Power target). The
  SRAMs' views charge their clock pins on every edge whether the macro is
  enabled or not (44.97 mW at 1200 MHz); gating a bank's clock was left out.
- Hold is met by a few ps at FF (+2.7 ps in release 2.2, on a port input and
  on a scan link; +2.3 ps on the hand-off views). Each port tap flop needs
  about 23 ps of added delay at FF. A chip's flat timing can read a block's
  hold some ps worse than the block alone; no chip-level timing was run here.
- The hand-off views read setup lower than the sign-off: on release 2.2
  cclk 20.4 ps, fclk 13.0 ps and mclk (1200 MHz) 15.0 ps under it, so cclk's
  gap is above the flow's setup margin of 15 ps, as fclk's 22.1 ps was on
  release 2.1. Every clock keeps at least +25.1 ps on the views. On release
  2.1 the fclk gap split into 15.8 ps from the hand-off SPEF's higher
  capacitance and 6.2 ps from the flow's timer taking two inputs of one gate
  on one net as switching together, and on release 2.2 cclk's 20.4 ps split
  into 5.7 ps from the extractions and 14.6 ps from three gates whose inputs
  share a net (integration notes, section Constraints). The timing models are written as the flow intends, one corner a
  session and without the driving cells. Which extraction is nearer silicon
  was not studied.
- `make trace-setup-CLOCK` (`make trace-mclk-setup` for mclk) times named
  paths on the hand-off SPEF and the sign-off's extraction, with a gate's
  inputs joint and apart: the worst path of each extraction, since the two
  need not agree on it. For fclk on release 2.1 the runs took different
  branches between the named pins, so `TRACE_EXACT=1` holds every run to
  each named path's own cell inputs. `make trace-setup-fault` must see the
  refusal when one run's report is of the other named path.
- Release 2.2's placement moved the clock tree: mclk skew at SS is 73.8 ps
  against the limit of 80 (61.3 ps in release 2.1), and setup at SS fell to
  +40.1 ps (mclk) and +63.3 ps (cclk). The skew is traced (run 17); the fall
  of setup was not.
- The scan-shift hold cells are 129 (87 in release 2.1, 10 in 2.0); the
  chains link gated and ungated flops (`make trace-shift-hold`).
- The DRC deck runs on a sample of the die's windows (68 of 338 a run).
  Twelve further draws on release 2.2's GDS checked 232 distinct
  windows; the others were checked in none.
- The SRAM macros have a typical timing view only and no layout, so their pin
  timing, the SRAM clock lead, macro-pin hold, power and IR drop are
  estimates, and DRC and LVS take them as black boxes.
- Mutants survive the sign-off's draws: 13 and 104 at both grades on release
  2.3, whose draws come from the patched RTL and caught every mutant of the
  new logic, and 13, 14 and 104 at 1200 MHz, 13 and 104 at 1066 MHz on
  release 2.2. Bit 26 of compressor 1's read data in the
  cclk decoder (13) is set only by a `LOST` of 2^26 or more, which only the
  long `lost_count` run reaches (about 400 s in the sign-off's simulator,
  where all runs together get 40 s), and `make sim-mutants` must see that run
  fail on it. The isolation term of the cluster command synchronizer's clear
  (14) and the full flag of record FIFO 1 (104) change nothing that the ports
  can show (specification, section Verification), and copies without them
  passed every run, the long ones included. Release 2.1's survivor 108 is
  caught by the `memory_queue` case.
- The spare flops' clock pins are tied, which the sign-off accepts. Release
  2.3 joined one to an mclk leaf with no change to skew or insertion, and
  took nine of group 5's eleven cells; the other 32 groups stand whole. The
  spare groups stand west of the banks and in the bank and merge channels;
  the farthest standard cell is 28.70 um from a group.
- The bench writes the release number itself (0x0202, and 0x0203 in release
  2.3's patch), as the model does, so both change with each release. It reads `CONFIG` only once the crossings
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
top-level runs on copies of the RTL with the surviving mutants that a run
reaches, each of which must fail (`make sim-mutants`, about 40 s), the
reference model's self-test (`make model-test`), the clock-gating checks
below, then synthesis at 1200 MHz, the equivalence check of the netlist
against the RTL, the floorplan and placement with the spare cells, the
floorplan, scan and spare check with the placed utilization (and its runs on
a die 2.16 um too wide, on a copy without spare group 0 and on one with a
spare input moved onto `scan_en`, each of which must fail), `signoff --early`
on the placed design, the equivalence check of the placed, scan-stitched
netlist, and release 2.3's patched copy: the patch applied and the sign-off's
lock, design and bench on it with both of release 2.3's configurations
(`make metal-ci`). It took 17.0 minutes (1,020 s) on 15 cores on a clean
clone of commit `3009c26` with an empty `HOME`, beside release 2.3's record
run, 17.1 minutes (1,025 s) on `b3fa62a` beside its DRC draws, and 19.3
minutes (1,155 s) on `d683c83` beside a development sign-off.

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

builds release 2.2 from a clean checkout to the GDS at mclk 1200 MHz, runs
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
`make metal-trial` makes the connections of a metal-only fix on a copy of the
routed layout (a revision bit moved, a spare flop on a clock leaf, a spare
inverter from a live net into its data) and judges the copy with the
sign-off's frozen, routing, slack, clocks and electrical checks
(`signoff/hawea_dbg_trial.toml`) and the layout measures, each in a folder
of its own under `build/trial`.
`make drc-draws` runs further draws of the DRC deck on the final GDS (seeds 0
to 11 by default) and counts the distinct windows that they checked.

    make release-2.3

builds release 2.3 from a clean checkout: release 2.2's layout, the check of
its hash (`make metal-start`), the patched copy (`make metal-source`), its
synthesis and equivalence (`make metal-synth`), its bench and long runs at
both grades, the patch's faults and the model's self-test (`make metal-sim`),
the changed layout (`make metal-layout`), the whole sign-off of both of its
configurations with `--record` and the own checks on the changed layout (scan
shift with the new chain list, X after reset, layout measures at both grades,
the floorplan and spare check with the spares that the change took, and the
mask comparison, with their faults), then `--release` with both
configurations, and the hand-off views of the changed layout at both grades
(`make metal-handoff`). `make metal-drc-draws`, `make metal-paths` (the
touched endpoints' setup and hold before and after), `make metal-net-lengths`,
`make metal-masks` (which also names the DRC windows that hold changed
wiring) and `make metal-picture` give the rest of run 17's figures.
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
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, `patch` for release 2.3's
patched copy and, for the ECO stage, the Z3 solver. The synthesis, layout, simulation and equivalence tools, their
versions and which step each one runs are described in
[tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: clocks, resets, units, stop latency, throughput, memories, floorplan, power grid, clock trees, scan, verification, and how releases 1.1 to 2.3 were made, with the power target and budget of 2.1, the release field, spare cells and metal-only trial of 2.2, and the freeze at wrap of 2.3 with the plan of its change in metal |
| [doc/interface.rst](doc/interface.rst) | ports, registers, record format, trigger sequencer, stop and step protocol, trace, resets, concurrent requests, and what differs between the releases |
| [doc/integration.rst](doc/integration.rst) | what the surrounding chip must do, and the hand-off views: the stall gate, resets, clocks, scan, constraints, hold summary |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools and their versions |
