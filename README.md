# Fansipan-PCR

Fansipan-PCR is the timing-wheel packet pacer of an 800 Gb/s SmartNIC's transmit path. Each descriptor from the
queue manager gets a departure time from its flow's rate, waits in a timing wheel until that time, and then goes to
the transmit DMA engine. It is built in ASAP7 for 900 MHz at the slow corner, as four hardened slices (`pcr_slice`,
1,024 flows each, 14 SRAM macros each) around a spine with a PLL (`pcr_top`). Its slices pace with a coarse wheel of
32 slots, a horizon of 0.52 ms.

The main line holds release 3.0's sources, which are not laid out or signed off. Release 3.0 will be a new layout of
both levels that keeps release 2.1's function, outline and targets and draws less power. Every layout, sign-off and
hand-off figure in this README is release 2.1's, made from its commit 3f3c8c1 (section Release 2.1 status). The
figures of section Release 3.0 sources come from runs on the main line's sources, at the commit that each names.

![Routed top of release 2.1: four slices around the spine, PLL at its centre](runs/pcr_top_route.png)

The specification is in `doc/` (plan, interface, slice, slice front end, top, verification, design review, integration), the runs
and their records in `runs/`, and the tools with their versions in the tools' README in `tools/`.

## Release 3.0 sources

`rtl/`, `tb/`, `tests/unit/` and `model/` hold release 2.1's function, with two changes:

- The ID register reads 0x5043_5203, revision 0x03 of the next base-layer release (interface, section Registers). The
  model states the value, and its unit checks compare it with the RTL and both top benches.
- A `COARSE_SLOTS` other than 16, 32 or 64 stops elaboration in `pcr_coarse_wheel` with a message that names the
  allowed values (design review row C2). The test command's coarse slots check elaborates the slice at 16, 32 and 64
  and sees a copy at 24 stop, in Verilator and in Yosys's reader.

Release 2.1's patches were folded into these trees. Its patches, ECO edit lists, the sums of release 2.0's layouts and
the ECO sign-off configurations stand at its commit. The ECO stage, the mapper and the spare cell check stay on the
main line for the next change in metal (`mk/eco.mk`, `flow/eco_*`, `scripts/check_spares.py`).

### Runs on release 3.0's sources

Every run below judged the main line's sources at the commit given, with the benches as they now stand (run record
Release 3.0 sources). The function checks count each level's own bench alone, which is what a release run counts,
because a release run refuses `--only` and no layout exists for a whole one.

| Run | Commit | Result |
|---|---|---|
| `signoff run signoff/pcr_slice_c32_own.toml --only lock,design,bench,coverage,mutants -j 4` | c390678 | `PASS` of all five; 12 runs pass; lines 99.4%, branches 99.2%; mutants 27 of 30 and 17 of 20 (bars 26 and 14), survivors 29, 32 and 33, 93, 98 and 111, each argued equivalent, and 20 proved equivalent by sign-off in this run (run record Slice bench checks for enable faults); 10 min 17 s |
| `signoff run signoff/pcr_top_c32.toml --only lock,design,bench,coverage,mutants -j 6` | 39b2832 | `PASS` of all five; 12 runs pass; lines 98.0%, branches 97.3%; mutants 26 of 30 and 17 of 20, survivors 0, 22, 23, 27, 91 and 108 equivalent by argument and 111 undecided at the top (run record Top bench checks for enable faults); 14 min 37 s |
| `make gatesim-synth` (sign-off's gate-level runs on the synthesis, placed netlist as the final one) | c390678 (slice), 39b2832 (top) | slice 24 of 24 items in 1,667 s, top 24 of 24 in 120 s |
| `tests/unit/slice_front/run.sh` (front-end unit bench) | c390678 | 11 of 11 runs pass in 31 s |
| `signoff run signoff/pcr_slice_c32_faults.toml --only faults -j 3` | c390678 | 6 of 6 enable faults caught, 5 of which every run of the earlier bench passed (run record Slice bench checks for enable faults) |
| `signoff run signoff/pcr_top_c32_faults.toml --only faults -j 3` | 39b2832 | 12 of 12 enable faults caught, 11 of which every run of the earlier bench passed (run record Top bench checks for enable faults) |
| `signoff run signoff/<level>_c32_history.toml --only faults -j 3`, then `tests/history/failing_lines.py` | c390678 (slice), 39b2832 (top) | 25 of 25 and 2 of 2 caught in 633 s and 177 s, and each failing line of its recorded kind, 27 of 27 (run record Bench runs on earlier releases) |
| `tests/check_coarse_slots.sh` | 797d569 and every later test command | elaborates at 16, 32 and 64 and stops a copy at 24 in both readers |
| `.ci/run` on a clean checkout with an empty home (the test command) | e96007c | 26 passed, 1 listed miss (the slice floorplan's start utilization), 0 failed in 14 min 8 s; the function groups took 809 s (slice) and 845 s (top) side by side |
| `make power-breakdown` on release 2.1's layouts | 7f0c51b | both levels close on sign-off's `power_mw` (86.2673 and 365.0078 mW) with every group figure equal (run record Power of release 2.1) |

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
(about 0.2 mW a level). Their timing, area and cell costs are estimates, and nothing was laid out.

## Release 2.1 status

Release 2.1 is release 2.0 with three changes, made in metal only on release 2.0's layouts with the spare cells
placed in them:

- The scrub holds a visit that one bank's traffic keeps out of frames 0 to 506 at its address for up to 63 periods,
  and takes frame 507 only in the 64th: under one flow, or flows of one bank, at exactly one descriptor every two
  cycles, a slice loses 2 cycles in 65,536 instead of 2 in 1,024 (slice front end, section Scrub; design review row
  E5).
- The ID register reads 0x5043_5202, revision 0x02 in bits [7:0] (interface, section Registers).
- The PLL's VDD supply pins are bridged in M8 to the nearest VDD M9 strap (run record PLL supply).

At its commit, `rtl/`, `tb/`, `tests/unit/` and `model/` hold release 2.0's sources, and the patches in `eco/` make
release 2.1's from a copy of them: `10-scrub-hold-tests.patch` (benches and model, written first and seen failing on
release 2.0) and `20-scrub-hold-rtl.patch` (the RTL). Its `make signoff` rebuilds release 2.0's layouts from `rtl/`,
compares them with the sums recorded for them (`eco/release_2_0.sha256`), makes the ECO of both levels on them
(`eco/pcr_slice.eco`, `eco/pcr_top.eco`; run record ECO on spare cells) and signs off `pcr_slice_c32_eco` and
`pcr_top_c32_eco`. Their frozen check holds the base layers, ports, pins, pin order and outline to release 2.0's. The
sums of release 2.1's own layouts (final DEF, GDS and netlist of both levels) are in `runs/release_2_1.sha256`.

Release 2.1 is commit 3f3c8c1 (tag `release-2.1` where the repository keeps tags). On a clean checkout of that commit
(`git clone`, `build/` a link to an empty folder), `make signoff SIGNOFF_JOBS=8` rebuilt release 2.0's layouts equal
to their recorded sums, made the ECO of both levels and passed all 15 steps in 71 min 3 s: `SIGNOFF PASS
pcr_slice_c32_eco` (30 checks passed) and `SIGNOFF PASS pcr_top_c32_eco` (31), with the frozen check showing no change
in the base layers at either level, and the project's own checks on the same layouts (flat timing, scan shift,
four-state reset, drop targets, cell counts, floorplan and spare cells). Both `--release` runs then passed on the same
checkout (`SIGNOFF PASS`, 30 and 31 checks; mutants 27 of 30 and 17 of 20 at the slice, 26 of 30 and 16 of 20 at the
top), and `make handoff` passed there in 10 min 36 s (27 and 43 files, the top's models within −6.0 to +2.4 ps of the
layout at all 283 ports). The ECO layouts of that checkout (final DEF, GDS and netlist of both levels) equal the
working build's byte for byte, and every sign-off and own-check figure below is the same in both (run record Release
2.1).

Release 2.0 is commit 7c55fa5 (tag `release-2.0` where the repository keeps tags). Both stay buildable from their
commits (section Releases).

## Targets and results of release 2.1

Every figure of this table is release 2.1's. Every sign-off figure comes from release 2.1's whole sign-off runs in `make signoff` on the clean checkout of
3f3c8c1. Their layouts are the working build's `slice_c32_eco_4` and `top_c32_eco_3` in `runs/runs.csv`, and their
record checks read every figure in `runs/signoff.csv` unchanged. The own checks' figures come from the same run.
SRAM timing rests on typical-only views, so every path through a macro is an estimate.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | slice +43.8 ps, top +33.3 ps; flat +33.3 ps, slice to top +144.1 ps, top to slice +172.0 ps | sign-off slack; flat timing |
| Hold | at SS and FF, both modes | slice +44.1 ps (SS), +16.7 ps (FF); top +50.8 ps (SS), +17.8 ps (FF); flat +44.1 ps (SS), +41.4 ps (shift SS), +16.7 ps (FF) | sign-off slack; flat timing |
| Pacing horizon | 0.52 ms (32 coarse slots of 16.4 µs) | a departure in the last coarse slot leaves on time, departures beyond it are clamped to `L` - 1 ns, and all 64 half-list records cascade into the fine wheel while one descriptor every two cycles goes in; each of these fails on the 16-slot RTL | slice bench `horizon` |
| Throughput | at least 990 descriptors per 1,000 cycles in and out | 1,000 in, 999 out at the top, 499 in and 499 out a slice at one every two cycles | top bench `workload`, slice bench `throughput` |
| Sustained slice rate | one descriptor every two cycles for good | sent at exactly that rate in both frame phases for 263,168 cycles each, no offer waits longer than the first and at most 3 are sent and not credited; the top's `rated` run sends none late; under one flow, or flows of one bank, the scrub takes one frame in 65,536 cycles (frames lost exactly in the 64th and 128th held period, 65,536 cycles apart), where release 2.0 took one in 1,024, and none under two banks | slice bench `sustained` (by hand) and `throughput`, top bench `rated` |
| Scrub | every flow-state word visited within 2^29 ns under any load, a `last` older than 2^30 ns replaced | two visits of a word at most 16,778,230 cycles apart (18.6 ms at 900 MHz), reached exactly over a whole round of held addresses, and at most 263,158 cycles while every period leaves a frame for every bank; a `last` aged past 2^30 ns replaced | front-end unit bench `hold_round`, `sustained` and `visits`; slice bench `scrub` and `throughput` |
| Due to egress | at most 10 cycles | 8 cycles at the top; a slice releases a due slot 2 cycles after it comes due, during a migration too, also when only a full search reaches it | bench `latency`; slice bench `starve` and `search`, release schedule check |
| Slice clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 30.5 ps, port registers within 10.8 ps of the mean at SS | slice sign-off |
| Top clock tree | the top's registers balanced to the slices' | clock-pin slew 28.8 ps; port registers within 12.7 ps of the mean at SS | top sign-off |
| Slice static IR drop | 1% of the 3% a rail | 0.65% VDD, 0.63% VSS | slice sign-off |
| Top static IR drop | 2% a rail | 1.44% VDD, 1.28% VSS | top sign-off |
| Top and slice drop together | 3% a rail | 2.09% VDD, 1.91% VSS | drop targets |
| PLL supply pins | 1% (0.85% for release 2.1) | 0.54% VDD, 0.42% VSS, from 0.98% and 0.40% in release 2.0 | drop targets |
| SLVT share | at most 32% of cells | slice 2.8%, top 1.0%, routed | cell count check |
| Slice utilization | 54% at the start | 54.0% at the floorplan (54.9% in the floorplan check's count, window 53 to 55%), 61.7% routed (at most 62%) | floorplan report and check |
| Revision | the ID register tells release 2.1 from 2.0 | reads 0x5043_5202; release 2.0 read 0x5043_5201, on which release 2.1's top bench fails | top bench `axi_regs` |
| Macros | 56 | 14 a slice and four slices, 56 in all | cell count check |
| Cells | about 24,000 a slice, 13,000 at the top | release 2.0's layouts, cell for cell: 50,562 a slice and 32,044 at the top routed; release 2.1's own synthesis, for the equivalence, 41,488 a slice and 24,677 at the top | sign-off figures; cell count check |
| Spare cells | groups for metal-only changes at both levels | 49 groups of 13 cells a slice and 84 at the top in release 2.0; release 2.1 used 64 cells in 13 of a slice's groups and 4 in one of the top's, leaving 36 and 83 groups whole, with the farthest cell 63.8 µm and 28.4 µm from one | spare cell check |
| Metal-only change | no cell added, moved, sized or removed, filler included, and ports, pins, pin order and outline kept | frozen check passes at both levels against release 2.0's final layouts; its figures count the seven renamed spare flops as 7 cells added and 7 removed at the slice, same masters at the same places; 108 nets routed again at the slice and 10 at the top | sign-off frozen |
| Scan | 4 chains a slice and 4 at the top, 20 ports | every chain shifts at its length with its polarity, spare flops included (2,454, 2,454, 2,454 and 2,451 a slice, the last inverted; 2,248, 2,248, 2,246 and 257 at the top, the last inverted) | scan shift check |
| Reset | no control output unknown after reset | 8 of 8 slice and 9 of 9 top control outputs known | four-state reset check |
| DRC and LVS | no error class beyond a stock block's | 0 judged DRC markers on the deck's sample of 10 µm windows, 45 of the slice's 224 and 219 of the top's 1,092; LVS passes at both levels | sign-off |
| Coverage | 90% of lines and branches | slice 99.4% and 99.2%, top 98.0% and 97.3% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 90% (27 of 30) and 85% (17 of 20) at the release run, 86.7% (26 of 30) in the whole run; top 86.7% (26 of 30) and 80% (16 of 20) | sign-off mutants |
| Timing models | within 10 ps of the layout | release 2.1's top models from sign-off's parasitics within −6.0 to +2.4 ps at every one of 283 ports, both modes, SS, TT and FF | `make handoff` model check |

## Open and closed

Open in release 3.0's sources:

- No layout of them exists. `make signoff` on the main line lays both levels out anew from `rtl/` and has not been
  run. The PLL's M8 supply bridges of release 2.1 are drawn only by the ECO stage's `flow/pll_straps.tcl`, so the new
  top layout must add them to its power grid to keep the PLL's 0.85% drop target.
- The slice's synthesis puts 55.05% of the core beside the macros into cells at the floorplan on the kept outline,
  over the 53 to 55% window around the plan's 54%, because release 2.1's scrub hold added cells to release 2.0's
  synthesis (54.9%). The test command's slice flow lists this as a miss of its floorplan step
  (`tests/listed_misses.txt`); release 3.0 must bring it back inside the window.
- The slice bench cannot see the scrub's address advancing after a held period without visiting the bank left
  (`skip_address`): it shows at the ports only once an unreplaced `last` reads as ahead of `now`, about 2^32 ns after
  the write, 16.8 million cycles at the fastest step with one bank loaded, four times the `scrub` run's stale phase.
  Only the front-end unit bench's `hold_round`, which CI runs and sign-off does not, catches it (run record Slice
  bench checks for enable faults).
- The slice bench counts `evt_release` but does not time it to the cycle, the fine wheel was not screened with faulty
  copies, the rate forwarding check has no copy with its select held on, and wheel place's stage 2 loading in every
  cycle is judged harmless by reading the RTL only (run record Slice bench checks for enable faults).
- The slice's seven mutant survivors are equivalent: 20 by sign-off's own proof, 29, 32, 33 and 111 by argument with
  an assertion behind each, 93 and 98 by argument alone (same record).
- The top bench would still pass a TIME_INCR register that loads only during a core reset (it changes TIME_INCR only
  across one), never carries the slice counters into their high halves, reads STATUS bit 2 only as 0, does not
  compare `egress_data` while `egress_valid` is low (the interface leaves it undefined) and never runs scan mode. A
  load in a cycle in which nothing reads the register cannot show at the ports at all (run record Top bench checks
  for enable faults). That record's old-bench results of three faulty copies come from a bench build outside
  sign-off. Its AXI handshake and R and B stall checks were seen failing on copies with an enable held on; the one
  copy with an enable held off (`top_axi_bvalid_off`) fails the earlier bench as well, as any such copy must.
- The front-end unit bench ran on the RTL only: its units have no synthesis of their own, because the slice is
  synthesized whole. The slice and top benches ran on the synthesis of both levels.
- Of the top's mutant survivors, 0, 22, 23, 27, 91 and 108 are equivalent by argument, each kept by an assertion in
  the slice's RTL, and 111 is undecided at the top, because the ports give no cycle bound for a slot released one
  search later; the slice bench's release schedule model is what compares it (same record).
- The enable faults (`tests/faults/`) and the runs written against earlier releases (`tests/history/`) are planted by
  sign-off's faults check from their own configurations, by hand, not in CI or the whole runs. Four of the history
  faults fail on a nearby line rather than the recorded one (run record Bench runs on earlier releases).

Open in release 2.1:

- One flow, or flows of one bank, at exactly one descriptor every two cycles still lose 2 cycles in every 65,536 to
  the scrub, because a bank busy in every frame has no free read cycle (design review row E5). Each rate write costs
  the descriptors behind it 2 cycles at that rate. At 16 ns a cycle the release does not keep up with two due entries
  in every 4-cycle slot, and one-entry slots with gaps go one every 14 cycles once entered through a full search,
  while a backlog of them after a stall drains at 2.3 cycles a release (interface, Release timing).
- Sign-off counts the PLL at 8.4 mW in power and drop, its Liberty's 4.2 mW of leakage and the locked 4.2 mW of
  `power.macro_mw` together, where the integration notes give 4.2 mW (run record PLL supply). The PLL's figures are
  therefore pessimistic.
- The DRC deck judges a sample of windows of each die, as given in the targets, and no window of the whole runs or
  of five other draws covered the PLL's M8 bridges; the routing check and the LEF's rules are all that judged them.
- Release 2.1's patch left 36 of a slice's 49 spare groups whole; the farthest cell of the slice lies 63.8 µm from a
  whole group, against the 25 µm that the plan states for release 2.0's layout. The ECO stage has no timing repair:
  a change that misses timing must be given spare buffers in its patch by hand.
- The slice's sign-off run list holds twelve runs, the most that sign-off allows, so `search` runs inside the `starve`
  entry and `sustained` and the three `horizon` phases as runs of their own are run by hand only.
- The slice bench's release schedule model keeps the RTL's structure. The release schedule check beside it is written
  from the interface alone, but holds the interval between releases only to the widest bound the interface states and
  leaves out descriptors that may have come through the coarse wheel (run record Release schedule check).
- The slice's mutant check stands at 26 of 30 over all modules, the bar, when sign-off does not prove mutant 20
  equivalent within its time. The top's is 26 of 30 and 16 of 20.
- A chip-level timer (`make chip-read`, OpenSTA) reads the top's models, release 2.0's and release 2.1's alike, with every setup, hold,
  clock-to-output and forwarded clock arc timed and the chip's derate on the instance. Setup passes in both modes,
  but a neighbour's flop that captures an egress output on the buffered `clk_core_out` misses hold by up to 36.5 ps
  at SS and 29.0 ps at FF, because the model pays the whole derate on both the output and the forwarded clock (run
  record Chip read of the top's models). The timer checks none of the models' width arcs and only one of their period
  arcs. The three parasitics files of a level are one extraction (`doc/integration.rst`).

Closed in release 3.0's sources: release 2.1's function folded into the main line's sources with the ID revision
0x03, and every bench run, coverage and mutant figure above taken on them; the check of `COARSE_SLOTS` at
elaboration, seen stopping a copy at 24 in CI; both benches' checks for enable faults, each seen failing on a copy of
the RTL with an enable held off or on (runs: Slice bench checks for enable faults, Top bench checks for enable
faults); the runs written against earlier releases and faulty copies, planted again and failing for their recorded
reasons (runs: Bench runs on earlier releases); the power of release 2.1 by group, module, register and flow-added
cell, closing on sign-off's figures, with the plan for release 3.0 (runs: Power of release 2.1).

Closed in release 2.1: release 2.1 at 3f3c8c1, whose `make signoff`, both `--release` runs and `make handoff` passed on one clean
checkout (section Release 2.1 status); its changes, each test written first and seen failing on release 2.0 (run
record Scrub hold), with the review of the scrub hold (design review rows H1 to H13), the metal-only ECO of both
levels on release 2.0's spare cells with its frozen, equivalence and RTL checks (run record ECO on spare cells), and
the PLL's supply pins brought from 0.98% to 0.54% by M8 bridges (run record PLL supply); the specification, interface
and design review (`doc/`), with the release, the migration start, the scrub's sharing of frames and the 32-slot
coarse wheel given to the cycle, and a review of the slot count change (design review rows C1 to C10); the integration
notes for the chip team (`doc/integration.rst`); the full RTL at 32 coarse slots with both levels' benches passing
every run, including the horizon-edge runs, which fail on the 16-slot RTL, the directed run of design review row D11
(`search`, which fails on the copy that row describes), the release schedule check written from the interface alone
(seen failing on six faulty copies of the release), and the runs that failed on earlier releases (`rated` on 1.0,
`starve` on 1.1, `sustained` on 1.2); the mutant check of both levels; both levels from synthesis to GDS on the
derivative's outline with scan chains, clock trees, power grids, spare cells and clean routes; static drop at both
levels and summed; the timing views of both levels from sign-off's parasitics, one mode and corner a session; `make
handoff`, which refuses a sign-off run whose verdict is not `SIGNOFF PASS`; flat timing, scan shift, reset, drop and
spare cell checks of the project's own, each seen failing on bad cases in CI.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in the tools' README in `tools/`, OpenROAD and its flow scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout and Python 3. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: lock, bench, coverage and mutants at both levels with the front-end unit bench and the coarse slots check, slice flow through placement, equivalence, early sign-off at both levels, floorplan, cell count, scan, reset, flat timing, drop, spare cell, power breakdown and hand-off run checks on their recorded cases, and the model cases |
| `make signoff` | Both levels from `rtl/` to GDS, the whole sign-off of `pcr_slice_c32` and `pcr_top_c32`, then flat timing, scan shift, four-state reset, drop targets, cell counts, floorplan and spare cell checks of the layouts; `SIGNOFF_JOBS` sets sign-off's jobs. On the main line this lays out release 3.0's sources, which no run has done yet |
| `make gatesim-synth` | Sign-off's gate-level runs of both benches on the synthesis of `rtl/`, with the placed netlist of the same synthesis standing in for the final one, before any layout exists |
| `signoff run signoff/pcr_slice_c32_own.toml --only design,bench,coverage,mutants` | The slice's function checks by its own bench alone, at the bars that a release run applies (`pcr_slice_c32.toml` adds the top bench); a release run refuses `--only` |
| `signoff run signoff/<level>_c32_faults.toml --only faults` | The enable faults of a level (`tests/faults/`), each planted in a copy and caught by a run of its bench |
| `signoff run signoff/<level>_c32_history.toml --only faults` | The runs written against earlier releases and faulty copies (`tests/history/`), each planted and caught again; `tests/history/failing_lines.py` then checks each failing line's kind (run record Bench runs on earlier releases) |
| `make power-breakdown` | Power of both levels by group, module, register and flow-added cell from sign-off's whole runs (`SLICE_SIGNOFF`, `TOP_SIGNOFF`) and their layouts (run record Power of release 2.1) |
| `make eco-pcr_slice`, `make eco-pcr_top`, `make eco-views` | The ECO of a level on its routed database (`build/<level>_eco`) from the edits in `eco/<level>.eco`, and the ECO slice's abstract and timing views; `make eco-src` applies the patches in `eco/` to a copy of the sources. The main line holds no ECO |
| `make handoff` | Each level's GDS, DEF, database, netlist, LEF, SS, TT and FF Liberty of both modes from sign-off's parasitics, sign-off's parasitics and timed constraints, port budgets and spare cells, and for the top the PLL's views, flat timing, model check and drop reports, under `build/handoff`; needs both whole sign-off runs under `build/signoff` and refuses a run whose verdict is not `SIGNOFF PASS`, a partial or early one, or one of another layout |
| `make top-model-check` | The top's timing models of both modes against its routed layout at every port at SS, TT and FF; `TOP_SIGNOFF` names a sign-off run with the top's parasitics |
| `make model-check-cases` | Bad models and a bad netlist given to the top's model check, each of which must fail, and the good models, which must pass |
| `make chip-read` | The top's hand-off models read as a black box by a chip-level timer in a small chip netlist, one session a mode, corner and check (`CHIP_RUNS`, setup at SS and hold at SS and FF in both modes by default); `CHIP_HANDOFF` names the folder, `build/handoff/pcr_top` by default |
| `make chip-read-cases` | Copies of the hand-off models with one arc slower or removed given to the chip read, each of which must fail, and the good models, which must pass setup at SS |
| `make gds-pcr_slice`, `make gds-pcr_top` | A level to GDS; a stage reruns only when its inputs' content or settings changed |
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
| 3.0 | the main line | Release 2.1's function with revision 0x03, to be laid out anew for less power | not laid out or signed off |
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
