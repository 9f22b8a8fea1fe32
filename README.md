# Fansipan-PCR

Fansipan-PCR is the timing-wheel packet pacer of an 800 Gb/s SmartNIC's transmit path. Each descriptor from the
queue manager gets a departure time from its flow's rate, waits in a timing wheel until that time, and then goes to
the transmit DMA engine. It is built in ASAP7 for 900 MHz at the slow corner, as four hardened slices (`pcr_slice`,
1,024 flows each, 14 SRAM macros each) around a spine with a PLL (`pcr_top`). Its slices pace with a coarse wheel of
32 slots, a horizon of 0.52 ms.

The main line is release 3.0: release 2.1's function, outline and targets, laid out anew from `rtl/` at both levels,
with two faults of release 2.1's design mended (section Release 3.0). One `make signoff` on a clean checkout of b26e0cd gave `SIGNOFF PASS` at both levels and passed all of the project's own checks, so release 3.0 is signed off. Every figure of section Targets and
results comes from the runs that section names, at the commit it gives. Release 2.1 and earlier releases stay
buildable from their own commits (section Releases).

![Routed top of release 3.0: four slices around the spine, PLL at its centre](runs/pcr_top_route.png)

The specification is in `doc/` (plan, interface, slice, slice front end, top, verification, design review, integration), the runs
and their records in `runs/`, and the tools with their versions in the tools' README in `tools/`.

## Release 3.0

Release 3.0 keeps release 2.1's function, outline, ports and targets, and changes these:

- An AXI reset asserted just before the edge that commits a TIME_INCR write, or that issues a PLL_DIV request,
  reached the load enables of registers that the AXI reset keeps, inside their setup window. The AXI slave's logic
  now reads a copy of its reset registered on `clk_axi`, and the synchronizer's own output gates only the handshake
  outputs, so TIME_INCR keeps its old value or takes the written one, and a PLL_DIV access is lost or carried out
  once with its own payload (top, section Resets; design review row J1; run record AXI reset at a commit edge). The
  AXI slave leaves reset one `clk_axi` edge after its handshake outputs.
- 34 flops of the top with an asynchronous set or reset (the 14 synchronizers, the slice reset register, `hold_q` and
  the divider request toggle) were on no scan chain, and the floorplan check could not see them. The layout now puts
  a scan mux in front of each, every sequential cell is on a chain or stops the flow, and the floorplan and scan
  shift checks count every sequential master (design review row J2; run record Flops with an asynchronous set or
  reset on scan).
- The ID register reads 0x5043_5203, revision 0x03 (interface, section Registers), and a `COARSE_SLOTS` other than
  16, 32 or 64 stops elaboration (design review row C2).
- Both levels are laid out anew, not changed in metal. The slice's synthesis runs at the higher effort, which starts
  the slice at 54.4% of its core beside the macros on the kept outline. The top's floorplan draws the PLL's M8 supply
  bridges that release 2.1 added by ECO. After routing, the scan enable's tree is repaired for slew with its
  functional constant lifted, clock buffers stay near the straps that feed their rails, and the top's input pins keep
  their buffers (run record Release 3.0).
- The interface states the waits of the release, the slice's 1,024-descriptor limit, the rate that a queued
  descriptor takes, the cycles that the slice ports show and what each reset leaves of a transfer.

Release 3.0 draws the same power as release 2.1 (86.3 mW a slice). The power plan of run record Power of release 2.1
(memory and register clock gating) was not taken up in it.

### Runs of release 3.0

| Run | Commit | Result |
|---|---|---|
| `make signoff SIGNOFF_JOBS=8` on a clean checkout (`git clone`, `build/` a link to an empty folder) | b26e0cd | `SIGNOFF PASS pcr_slice_c32` (29 passed) and `SIGNOFF PASS pcr_top_c32` (30 passed), both record checks reading every figure in `runs/signoff.csv` unchanged, then flat timing, scan shift and four-state reset of both levels, drop targets, cell counts, spare cells and floorplan: `make signoff: 14 passed, 0 failed` in 90 min 59 s; final DEF, GDS and netlist of both levels byte for byte the working build's (`runs/release_3_0.sha256`) |
| `signoff run signoff/pcr_slice_c32.toml --record`, then `signoff run signoff/pcr_top_c32.toml --record`, on the working build's layouts | ff556b2 (layouts byte for byte those of the clean checkout) | `SIGNOFF PASS pcr_slice_c32` (28 passed) and `SIGNOFF PASS pcr_top_c32` (29 passed); the figures written to `runs/signoff.csv` at b26e0cd (run record Release 3.0) |
| `signoff run signoff/<level>_c32.toml --release` on the working build's layouts | ff556b2 | `SIGNOFF PASS pcr_slice_c32` (29 passed) and `SIGNOFF PASS pcr_top_c32` (30 passed) at the release bars; mutants 26 of 30 and 17 of 20 at both levels, record checks reading every figure unchanged |
| `make handoff` on the working build | fb145ac | passed in 13 min (26 and 42 files); the top's models from sign-off's parasitics within −5.4 to +1.7 ps of the layout at all 283 ports, both modes, SS, TT and FF, with `scan_in[19]` untimed on both sides in functional mode; no drop figure over its limit |
| `.ci/run` on a clean checkout with an empty home (the test command) | ff556b2 | 28 passed, 0 listed misses, 0 failed in 18 min 15 s beside other runs; the function groups took 1,089 s (slice) and 940 s (top) side by side |
| `tests/check_axi_reset_edge.sh` | 967e2fe and every later test command | the RTL passes; a copy without the registered AXI reset fails as recorded, as does the RTL of 031adc1 (run record AXI reset at a commit edge) |
| `tests/unit/top/run.sh` (top unit benches) | 0d77538 | 9 of 9 runs pass |
| `signoff run signoff/pcr_top_c32_faults.toml --only faults -j 3` | c66afbb | 12 of 12 enable faults caught on release 3.0's RTL |
| `signoff run signoff/pcr_top_c32_history.toml --only faults -j 3`, then `tests/history/failing_lines.py` | c66afbb | 2 of 2 caught, each failing line of its recorded kind |
| `signoff run signoff/pcr_slice_c32_faults.toml` and `_history.toml --only faults` | c390678 | 6 of 6 and 25 of 25 caught on the slice RTL that release 3.0 keeps unchanged (run record Release 3.0 sources) |
| `make power-breakdown` on release 2.1's layouts | 7f0c51b | both levels close on sign-off's `power_mw` (run record Power of release 2.1); not run on release 3.0 |

### Where release 2.1's power goes

Sign-off's power of release 2.1, 86.3 mW a slice and 365.0 mW at the top, is dominated by the slices' memories: 68.9
mW of a slice's 86.3 mW, of which 30.0 mW is the locked `power.macro_mw` and 38.7 mW the clock pins of memory views
that charge every clock edge whatever the enables. The flops' clock pins take 7.4 mW a slice: only the coarse
wheel's 2,752 flops are behind a clock gate, and the other 7,061 take every edge. The clock network takes 3.8 mW a
slice and combinational logic 3.5 mW. At the top, beside the four slices and the PLL's 8.4 mW, the egress merge
(6.3 mW) and the ingress (2.4 mW) lead. The run record Power of release 2.1 gives the tables by group, module,
register and flow-added cell, and the plan with estimates: gating each memory's clock by its enable (29.1 mW a
slice on sign-off's count), clock gates on registers of four bits or more by their RTL enable (5.7 mW a slice, 7.4
mW at the top), gating registers without an enable when no bit changes (1.1 and 0.6 mW), and RVT clock buffers
(about 0.2 mW a level). Their timing, area and cell costs are estimates, and nothing was laid out. Sign-off gives
release 3.0 86.29 mW a slice and 365.1 mW at the top; the breakdown was not run on its layouts.

## Targets and results

Every sign-off figure below comes from release 3.0's whole sign-off runs of both levels on the working build's
layouts, whose figures `runs/signoff.csv` records, and the own checks' figures from the same layouts. The clean
checkout's `make signoff` at b26e0cd built the same layouts byte for byte and gave every figure below unchanged.
SRAM timing rests on typical-only views, so every path through a macro is an estimate.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | slice +45.2 ps, top +31.9 ps (`clk_axi_out`; +50.2 ps to a register); flat +31.9 ps, slice to top +68.0 ps, top to slice +149.4 ps | sign-off slack; flat timing |
| Hold | at SS and FF, both modes | slice +45.9 ps (SS), +16.8 ps (FF); top +37.4 ps (SS), +17.5 ps (FF); flat +36.3 ps (SS), +27.7 ps (shift SS), +15.5 ps (FF) | sign-off slack; flat timing |
| Pacing horizon | 0.52 ms (32 coarse slots of 16.4 µs) | a departure in the last coarse slot leaves on time, departures beyond it are clamped to `L` - 1 ns, and all 64 half-list records cascade into the fine wheel while one descriptor every two cycles goes in; each of these fails on the 16-slot RTL | slice bench `horizon` (by hand, release 2.1) |
| Throughput | at least 990 descriptors per 1,000 cycles in and out | 1,000 in, 999 out at the top, 499 in and 499 out a slice at one every two cycles | top bench `workload`, slice bench `throughput` |
| Sustained slice rate | one descriptor every two cycles for good | sent at exactly that rate in both frame phases for 263,168 cycles each, no offer waits longer than the first and at most 3 are sent and not credited; the top's `rated` run sends none late; under one flow, or flows of one bank, the scrub takes one frame in 65,536 cycles, and none under two banks | slice bench `sustained` (by hand, release 2.1) and `throughput`, top bench `rated` |
| Scrub | every flow-state word visited within 2^29 ns under any load, a `last` older than 2^30 ns replaced | two visits of a word at most 16,778,230 cycles apart (18.6 ms at 900 MHz), and at most 263,158 cycles while every period leaves a frame for every bank; a `last` aged past 2^30 ns replaced | front-end unit bench `hold_round`, `sustained` and `visits`; slice bench `scrub` and `throughput` |
| Due to egress | at most 10 cycles | 8 cycles at the top; a slice releases a due slot 2 cycles after it comes due, during a migration too, also when only a full search reaches it | bench `latency`; slice bench `starve` and `search`, release schedule check |
| Slice clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 32.2 ps, port registers within 10.5 ps of the mean at SS | slice sign-off |
| Top clock tree | the top's registers balanced to the slices' | clock-pin slew 30.9 ps; port registers within 8.5 ps (core) and 2.3 ps (AXI) of the mean at SS | top sign-off |
| Slice static IR drop | 1% of the 3% a rail | 0.59% VDD, 0.72% VSS | slice sign-off |
| Top static IR drop | 2% a rail | 1.45% VDD, 1.28% VSS | top sign-off |
| Top and slice drop together | 3% a rail | 2.04% VDD, 2.00% VSS | drop targets |
| PLL supply pins | 1% (0.85% from release 2.1) | 0.54% VDD, 0.43% VSS, with the M8 bridges drawn by the top's floorplan | drop targets |
| SLVT share | at most 32% of cells | slice 1.6%, top 1.2%, routed | cell count check |
| Slice utilization | 54% at the start | 54.4% at the floorplan in the floorplan check's count (window 53 to 55%), 61.5% routed (at most 62%) | floorplan check |
| Revision | the ID register tells release 3.0 from 2.1 | reads 0x5043_5203 (release 2.1: 0x5043_5202) | top bench `axi_regs`, top AXI unit bench |
| Macros | 56 | 14 a slice and four slices, 56 in all | cell count check |
| Cells | about 24,000 a slice, 13,000 at the top | 49,592 a slice and 32,141 at the top routed; synthesis 40,070 a slice | sign-off figures; cell count check |
| Spare cells | groups for metal-only changes at both levels | 49 groups of 13 cells a slice and 84 at the top, each input tied and each output open, every spare flop on a chain; the farthest cell 24.5 µm and 18.9 µm from a group, at most 25 µm | spare cell check |
| Scan | every flop on scan; 4 chains a slice and 4 at the top, 20 ports | every chain shifts at its length with its polarity, spare flops and the top's 34 flops with an asynchronous set or reset included (2,455 a chain in a slice, inverted; 2,252, 2,252, 2,250 and 280 at the top); every sequential cell of both levels on a chain, clock gates apart | scan shift check; floorplan check |
| AXI reset at a commit edge | TIME_INCR old or new, a PLL_DIV access lost or carried out once with its own payload | the load enables stay known with the AXI reset unknown across the commit edge of a TIME_INCR write and the issue edges of a PLL_DIV write and read; a copy without the registered reset fails | AXI reset edge check |
| Reset | no control output unknown after reset | 8 of 8 slice and 9 of 9 top control outputs known | four-state reset check |
| DRC and LVS | no error class beyond a stock block's | 0 judged DRC markers on the deck's sample of 10 µm windows; LVS passes at both levels | sign-off |
| Coverage | 90% of lines and branches | slice 99.4% and 99.2%, top 98.0% and 97.4% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 86.7% (26 of 30) and 85% (17 of 20); top 86.7% (26 of 30) and 85% (17 of 20) | sign-off mutants |
| Power | none locked; release 2.1's 86.3 mW a slice, 365.0 mW at the top | 86.29 mW a slice, 365.1 mW at the top (TT, the benches' workloads) | sign-off power |
| Timing models | within 10 ps of the layout | release 3.0's top models from sign-off's parasitics within −5.4 to +1.7 ps at every timed port of 283, both modes, SS, TT and FF; `scan_in[19]` is untimed on both sides in functional mode, where `scan_en` holds off the scan mux of its chain's first flop | `make handoff` model check |

## Open and closed

Open in release 3.0:

- Release 3.0 draws release 2.1's power. The plan of run record Power of release 2.1 (memory clock gating, register
  clock gating by RTL enable and the rest) was not taken up, and its breakdown was not run on release 3.0's layouts.
- The AXI reset edge check judges the slave's load enables in a four-state RTL run with the synchronizer's output
  forced unknown across the edge, because RTL takes the else branch of an unknown condition and keeps a register
  whose enable is unknown. It does not simulate the setup window of the flops themselves. That the core, reference
  and hold resets reach no load enable of a register they keep rests on reading the RTL (run record AXI reset at a
  commit edge).
- No ATPG was run, so the stuck-at coverage of scan patterns is not measured; the scan checks show every sequential
  cell on a chain and every chain shifting.
- The clock buffer move toward rail feeds applies to clock buffers and inverters only, within one strap pitch; 12 of
  the top's clock cells in the channels between the slices lie tens of microns from any M5 feed of their rows and stay
  (run record Release 3.0). Both levels meet their drop limits with them.
- The slice bench cannot see the scrub's address advancing after a held period without visiting the bank left
  (`skip_address`): it shows at the ports only once an unreplaced `last` reads as ahead of `now`, about 2^32 ns after
  the write, 16.8 million cycles at the fastest step with one bank loaded. Only the front-end unit bench's
  `hold_round`, which CI runs and sign-off does not, catches it (run record Slice bench checks for enable faults).
- The slice bench counts `evt_release` but does not time it to the cycle, the fine wheel was not screened with faulty
  copies, the rate forwarding check has no copy with its select held on, and wheel place's stage 2 loading in every
  cycle is judged harmless by reading the RTL only (same record). The slice's mutant survivors are equivalent by
  proof or argument with an assertion behind most; the slice's check stands at 26 of 30, the bar, when sign-off does
  not prove mutant 20 equivalent within its time.
- The top bench would still pass a TIME_INCR register that loads only during a core reset, never carries the slice
  counters into their high halves, reads STATUS bit 2 only as 0, does not compare `egress_data` while `egress_valid`
  is low and never runs scan mode. Its AXI handshake checks' copy with an enable held off fails the earlier bench as
  well (run record Top bench checks for enable faults). Of the top's mutant survivors, some are equivalent by
  argument and mutant 111 is undecided at the top.
- The front-end unit bench runs on the RTL only, since the slice is synthesized whole. The enable faults
  (`tests/faults/`) and the runs written against earlier releases (`tests/history/`) are planted by hand, not in CI
  or the whole runs; the slice's were last run on the slice RTL of c390678, which release 3.0 keeps, and the top's on
  release 3.0's RTL.
- Descriptors of one flow-state bank in every frame at exactly one every two cycles lose 2 cycles in every 65,536 to
  the scrub (design review row E5), each rate write costs the descriptors behind it 2 cycles at that rate, and the
  release's bounds of the interface (Release timing) hold, with the walker's wait for a link write queue unbounded.
- Sign-off counts the PLL at 8.4 mW in power and drop, its Liberty's leakage and the locked `power.macro_mw`
  together, where the integration notes give 4.2 mW, so the PLL's figures are pessimistic.
- The DRC deck judges a sample of windows of each die, as given in the targets; the rest of each die was judged by
  the router and the LEF's rules alone.
- The slice's sign-off run list holds twelve runs, the most that sign-off allows, so `sustained` and the three
  `horizon` phases are run by hand only; they were last run on release 2.1. The release schedule check holds the
  interval between releases only to the widest bound the interface states (run record Release schedule check).
- A chip-level timer read release 2.0's and 2.1's models with a neighbour's egress capture missing hold by up to
  36.5 ps at SS and 29.0 ps at FF; release 3.0's models were not read so (run record Chip read of the top's models).
  The integration notes' tables of earlier model checks name the release that they come from.

Closed in release 3.0: both levels laid out anew from `rtl/` and signed off (section Release 3.0); the AXI reset at a
commit edge, mended with a registered reset and a four-state check that fails on the earlier RTL (design review row
J1); every flop on scan, the 34 flops with an asynchronous set or reset behind scan muxes, with floorplan and scan
shift checks that count every sequential master and fail on a flop off the chains (row J2); the slice's start
utilization back inside its window by the higher synthesis effort; the PLL's supply bridges drawn by the top's own
floorplan; the scan enable's slews repaired after routing; clock buffers kept near their rails' feeds; the top's
input buffers kept through repair; the interface's release waits, descriptor limit, rate of a queued descriptor, port
cycles and reset outcomes; release 2.1's function with the ID revision 0x03 and the `COARSE_SLOTS` check at
elaboration; both benches' checks for enable faults and the runs written against earlier releases (runs: Slice bench
checks for enable faults, Top bench checks for enable faults, Bench runs on earlier releases); the power of release
2.1 by group, module, register and flow-added cell (runs: Power of release 2.1).

Closed in release 2.1 and before (at their commits): release 2.1's scrub hold, ID revision and PLL bridges as a
metal-only ECO of release 2.0 on its spare cells (run records Scrub hold, ECO on spare cells, PLL supply, Release
2.1); release 2.0's 32-slot derivative; the specification, interface and design review; the integration notes; the
benches, mutant and coverage checks; the flow from synthesis to GDS with scan chains, clock trees, power grids, spare
cells and clean routes; static drop at both levels and summed; timing views from sign-off's parasitics, one mode and
corner a session; `make handoff`, which refuses a sign-off run whose verdict is not `SIGNOFF PASS`; flat timing,
scan shift, reset, drop and spare cell checks of the project's own, each seen failing on bad cases in CI.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in the tools' README in `tools/`, OpenROAD and its flow scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout and Python 3. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: lock, bench, coverage and mutants at both levels with the front-end unit bench, the coarse slots check and the AXI reset edge check, slice flow through placement, equivalence, early sign-off at both levels, floorplan, cell count, scan, reset, flat timing, drop, spare cell, power breakdown and hand-off run checks on their recorded cases, and the model cases |
| `make signoff` | Both levels from `rtl/` to GDS, the whole sign-off of `pcr_slice_c32` and `pcr_top_c32`, then flat timing, scan shift, four-state reset, drop targets, cell counts, floorplan and spare cell checks of the layouts; `SIGNOFF_JOBS` sets sign-off's jobs |
| `make gatesim-synth` | Sign-off's gate-level runs of both benches on the synthesis of `rtl/`, with the placed netlist of the same synthesis standing in for the final one, before any layout exists |
| `signoff run signoff/pcr_slice_c32_own.toml --only design,bench,coverage,mutants` | The slice's function checks by its own bench alone, at the bars that a release run applies (`pcr_slice_c32.toml` adds the top bench); a release run refuses `--only` |
| `signoff run signoff/<level>_c32_faults.toml --only faults` | The enable faults of a level (`tests/faults/`), each planted in a copy and caught by a run of its bench |
| `signoff run signoff/<level>_c32_history.toml --only faults` | The runs written against earlier releases and faulty copies (`tests/history/`), each planted and caught again; `tests/history/failing_lines.py` then checks each failing line's kind (run record Bench runs on earlier releases) |
| `make power-breakdown` | Power of both levels by group, module, register and flow-added cell from sign-off's whole runs (`SLICE_SIGNOFF`, `TOP_SIGNOFF`) and their layouts (run record Power of release 2.1) |
| `make eco-pcr_slice`, `make eco-pcr_top`, `make eco-views` | The ECO of a level on its routed database (`build/<level>_eco`) from the edits in `eco/<level>.eco`, and the ECO slice's abstract and timing views; `make eco-src` applies the patches in `eco/` to a copy of the sources. The main line holds no ECO; the stage last ran at release 2.1's commit 3f3c8c1, and `flow/pll_straps.tcl`, its metal change there, now runs in the top's floorplan |
| `make handoff` | Each level's GDS, DEF, database, netlist, LEF, SS, TT and FF Liberty of both modes from sign-off's parasitics, sign-off's parasitics and timed constraints, port budgets and spare cells, and for the top the PLL's views, flat timing, model check and drop reports, under `build/handoff`; needs both whole sign-off runs under `build/signoff` and refuses a run whose verdict is not `SIGNOFF PASS`, a partial or early one, or one of another layout |
| `make top-model-check` | The top's timing models of both modes against its routed layout at every port at SS, TT and FF; `TOP_SIGNOFF` names a sign-off run with the top's parasitics |
| `make model-check-cases` | Bad models and a bad netlist given to the top's model check, each of which must fail, and the good models, which must pass |
| `make chip-read` | The top's hand-off models read as a black box by a chip-level timer in a small chip netlist, one session a mode, corner and check (`CHIP_RUNS`, setup at SS and hold at SS and FF in both modes by default); `CHIP_HANDOFF` names the folder, `build/handoff/pcr_top` by default |
| `make chip-read-cases` | Copies of the hand-off models with one arc slower or removed given to the chip read, each of which must fail, and the good models, which must pass setup at SS |
| `make gds-pcr_slice`, `make gds-pcr_top` | A level to GDS. Make reruns a stage whose inputs are newer; `make -B` has every stage check its inputs' content and settings and rerun only where they changed |
| `make place-pcr_slice`, `make place-pcr_top` | Synthesis, floorplan, scan, power grid, placement and spare cells of a level |
| `make equiv-pcr_slice` | Equivalence of the placed slice with the RTL |
| `make views-pcr_slice`, `make views-pcr_top` | Abstract and SS, TT, FF timing views of a level in functional and shift mode |
| `make views-signoff-pcr_slice`, `make views-signoff-pcr_top` | SS, TT, FF timing views of a level in both modes from the parasitics of its sign-off run under `build/signoff`, into `views_signoff` |
| `make bumps-pcr_top` | The top's bump feed points for sign-off (`signoff/pcr_top.bumps.toml`), from its routed DEF |
| `signoff run signoff/pcr_slice_c32.toml` | The whole sign-off of a level's layout (`--release` for the release bars) |

### Releases

Each release is built from its own commit, named by a tag where the repository keeps tags:

| Release | Commit | What it is | How it is signed off |
|---|---|---|---|
| 3.0 | the main line (b26e0cd, signed off; later commits change documents, records and the hand-off's model check) | Release 2.1's function with revision 0x03, the AXI reset and scan mends, laid out anew | `make signoff` at that commit |
| 2.1 | 3f3c8c1 (`release-2.1`) | Release 2.0 with the scrub hold, the ID revision and the PLL's supply bridges, as a metal-only ECO of its layouts | `make signoff` at that commit; layouts against `runs/release_2_1.sha256` |
| 2.0 | 7c55fa5 (`release-2.0`) | The 32-slot derivative, laid out anew with spare cells | `make signoff` at that commit |
| 1.3 | 45181c1 (`release-1.3`) | Release 1.2 with the scrub change as a functional ECO of the routed slice | `make signoff` at that commit |
| 1.2 | 6bc1ea6 (`release-1.2`) | 16 coarse slots, release and migration start given to the cycle | `make signoff` at that commit |
| 1.1 | 1da663b (`release-1.1`) | 16 coarse slots, migration start changed | `make signoff` at that commit |
| 1.0 | bbc9257 (`release-1.0`) | 16 coarse slots, first release | `make signoff` at that commit |

To build an older release, check out its commit into a fresh folder (`git worktree add ../pcr-2.1 3f3c8c1`) and give
it a `build/` of its own. Releases 1.0 to 1.3 predate the derivative's locked limits, so copy the sign-off lock's
limits files into such a checkout as the sign-off's help on the lock says (`signoff help project`, section lock),
because `signoff lock` compares every locked file; a lock that has since taken in later benches must not replace a
release's own `tb/`. Then run `make signoff` there. Release 2.1's `make signoff` rebuilds release 2.0's layouts,
compares them with the sums recorded for them, makes the ECO on them and signs off `pcr_slice_c32_eco` and
`pcr_top_c32_eco`; its layouts can then be compared with `runs/release_2_1.sha256` of the main line
(`cd build && grep -v '^#' <main line>/runs/release_2_1.sha256 | sha256sum -c`). Release 1.3's `make signoff` rebuilds release 1.2,
compares it with the sums recorded for it, and makes the ECO on it. Release 2.0 is built the same way from 7c55fa5,
whose `make signoff` lays out both levels and signs off `pcr_slice_c32` and `pcr_top_c32`; its layouts are the ones
whose sums `eco/release_2_0.sha256` records at release 2.1's commit.
