# Fansipan-PCR

Fansipan-PCR is the timing-wheel packet pacer of an 800 Gb/s SmartNIC's transmit path. Each descriptor from the
queue manager gets a departure time from its flow's rate, waits in a timing wheel until that time, and then goes to
the transmit DMA engine. It is built in ASAP7 for 900 MHz at the slow corner, as four hardened slices (`pcr_slice`,
1,024 flows each, 14 SRAM macros each) around a spine with a PLL (`pcr_top`).

![Routed top: four slices around the spine, PLL at its centre](runs/pcr_top_route.png)

The specification is in `doc/` (plan, interface, slice, slice front end, top, verification, design review, integration), the runs
and their records in `runs/`, and the tools with their versions in the tools' README in `tools/`.

## Release 1.3 status

Release 1.3 is commit 45181c1 (tag `release-1.3`), an engineering change of release 1.2's routed slice: the scrub
shares the frames of descriptors and rate writes instead of reserving one in every 512, so that a slice sustains one
descriptor every two cycles for good. Release 1.2's RTL, benches and layout scripts stay as they were, and `make`
still rebuilds release 1.2 (6bc1ea6, tag `release-1.2`) byte for byte, which `make signoff` checks against the sums
recorded for it. The RTL and bench changes of release 1.3 are the patches in `eco/`, which make applies to a copy
under `build/eco/src`. The slice of release 1.3 is release 1.2's routed database changed by the ECO stage (run record
Slice ECO flow), and the top is release 1.2's layout with the ECO slice in its GDS and the ECO slice's timing views.

Both levels of release 1.3 are signed off. One `make signoff` on a clean checkout of 45181c1 rebuilt release 1.2 with
its layouts equal to the recorded sums, made the ECO, and gave `SIGNOFF PASS` for `pcr_slice_eco` and `SIGNOFF PASS`
for `pcr_top_eco`, with all of the project's own checks passing on the ECO layouts. The `--release` runs of both
configurations and `make handoff`, with the timing models held to 10 ps both ways, pass on the same commit. Release
1.2's own sign-off stays as it was recorded (`make signoff-release-1.2`). Later commits change only documents and
records.

The runs, what moved since 1.2, the ECO's figures and the hand-off are recorded in `runs/release_1_3.rst`, releases
1.0 to 1.2 in `runs/release.rst`, `runs/release_1_1.rst` and `runs/release_1_2.rst`.

## Targets and results

Every figure comes from release 1.3's whole sign-off runs of the working build (`slice_eco_2` and `top_eco_1` in
`runs/runs.csv`, figures in `runs/signoff.csv`), which the clean checkout's runs of 45181c1 matched, and the project's
own checks on the same layouts (flat timing, scan shift and four-state reset of the final netlists, drop targets, cell
counts and floorplan). The clock tree rows come from flat timing and the sign-off runs. SRAM timing rests on
typical-only views, so every path through a macro is an estimate.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | slice +41.4 ps, top +29.1 ps; flat +29.1 ps, slice to top +72.4 ps, top to slice +81.6 ps | sign-off slack; flat timing |
| Hold | at SS and FF, both modes | slice +40.0 ps (SS), +16.6 ps (FF); top +50.5 ps (SS), +19.0 ps (FF); flat +38.2 ps (shift SS), +16.6 ps (FF) | sign-off slack; flat timing |
| Throughput | at least 990 descriptors per 1,000 cycles in and out | 1,000 in, 999 out at the top, 499 in and 499 out a slice at one every two cycles | top bench `workload`, slice bench `throughput` |
| Sustained slice rate | one descriptor every two cycles for good | sent at exactly that rate in both frame phases for 263,168 cycles each, no offer waits longer than the first and at most 3 are sent and not credited (the interface's bound); the top's `rated` run sends none late | slice bench `sustained`, top bench `rated` |
| Scrub | every flow-state word visited in 262,144 cycles, a `last` older than 2^30 ns replaced | every word of every bank visited once a period and at most 263,158 cycles apart, at the full rate in both phases; a `last` aged past 2^30 ns replaced | front-end unit bench `sustained` and `visits`; slice bench `scrub` |
| Due to egress | at most 10 cycles | 8 cycles at the top; a slice releases a due slot 2 cycles after it comes due, during a migration too | bench `latency`; slice bench `starve` and release schedule model |
| Slice clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 32.7 ps, port registers within 13.2 ps of the mean at SS | slice sign-off |
| Top clock tree | AXI and core crossing registers within 30 ps; the top's registers balanced to the slices' | as release 1.2, whose top layout is unchanged: crossing register means 12.1 ps apart at SS, worst pair 14.7 ps | layout flow's final report |
| Slice static IR drop | 1% of the 3% a rail | 0.65% VDD, 0.68% VSS | slice sign-off |
| Top static IR drop | 2% a rail | 1.59% VDD, 1.34% VSS | top sign-off |
| Top and slice drop together | 3% a rail | 2.24% VDD, 2.02% VSS | drop targets |
| PLL supply pins | 1% | 0.85% VDD, 0.43% VSS | drop targets |
| SLVT share | at most 32% of cells | slice 7.6%, top 1.3%, routed | cell count check |
| Slice utilization | 54% at the start | 54.3% at the start (release 1.2's floorplan) | floorplan check |
| Macros | 56 | 14 a slice and four slices, 56 in all | cell count check |
| Cells | about 24,000 a slice, 13,000 at the top | 35,777 a slice and 24,661 at the top at synthesis; 42,953 a slice and 31,344 at the top routed, with taps and buffers | sign-off figures; cell count check |
| ECO | ports, pins, outline, macros, grid and untouched cells of release 1.2 kept | 1,880 cells added, 1,490 removed, none resized or moved, 5,498 nets routed again; frozen check passes at both levels | sign-off frozen |
| Scan | 4 chains a slice and 4 at the top, 20 ports | every chain shifts at its length with its polarity (2,098, 2,106, 2,095 and 2,088 a slice, the third inverted; 2,220, 2,220, 2,218 and 257 at the top) | scan shift check |
| Reset | no control output unknown after reset | 8 of 8 slice and 9 of 9 top control outputs known | four-state reset check |
| DRC and LVS | no error class beyond a stock block's | 0 judged DRC markers on the deck's sample of 10 µm windows, 42 of the slice's 210 and 202 of the top's 1,008; LVS passes at both levels | sign-off |
| Coverage | 90% of lines and branches | slice 99.7% and 99.4%, top 98.5% and 97.7% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 86.7% (26 of 30) and 85% (17 of 20), by its own bench alone as at a release; top 86.7% (26 of 30) and 80% | sign-off mutants |
| Timing models | within 10 ps of the layout | the top's models from sign-off's parasitics within −5.7 to +0.9 ps at every one of 283 ports, both modes, SS, TT and FF | `make handoff` model check |
| CI time | about 20 min | 12 min 20 s for `.ci/run` on a clean checkout, beside a sign-off run of the top | `runs/release_1_3.rst` |

## Open and closed

Open:

- One flow, or flows of one bank, sent at exactly one descriptor every two cycles still lose the scrub's frame 507 in
  every period (2 cycles in 1,024), because a bank busy in every frame has no free read cycle (design review row E5).
  Each rate write costs the descriptors behind it 2 cycles at that rate. At 16 ns a cycle the release does not keep up
  with two due entries in every 4-cycle slot, and one-entry slots with gaps go one every 14 cycles once entered
  through a full search, while a backlog of them after a stall drains at 2.3 cycles a release (interface, Release
  timing).
- The ECO slice's mutant check catches 26 of 30, exactly the bar. Its draw moved between the first ECO run and the
  later ones on the same RTL, for a reason not found (run record Mutant invariants, Release 1.3).
- Gates that the ECO reuses from the release layout are chosen on random patterns, with the equivalence check of the
  whole layout behind them. The ECO flow stops on a new clock gate or a changed clock.
- The released front-end unit bench fails three runs on release 1.2's tree (its clamp limit assumed 64 halves);
  release 1.3's patch corrects it, and the test command runs it on the patched copy only.
- The slice bench's release schedule model keeps the RTL's structure, so it would share a fault written into both.
  The release schedule check beside it is written from the interface alone, but holds the interval between releases
  only to the widest bound the interface states and leaves out descriptors that may have come through the coarse
  wheel. Design review row D11 still names no directed run, though the slice bench's `search` run is one (run record
  Release schedule check).
- The slice's sign-off run list holds twelve runs, the most that sign-off allows, and `sustained` is not among them.
- The DRC deck judges a sample of windows of each die, as given in the targets.
- The hand-off accepts a whole sign-off run whatever its verdict, and the timing models have not been read by a
  chip-level timer. The models carry no derate on their clock-to-output and forwarded clock arcs, which the chip adds
  in both modes, and the three parasitics files of a level are one extraction (`doc/integration.rst`).

Closed: the specification, interface and design review (`doc/`), with the release, the migration start and the
scrub's sharing of frames given to the cycle, and the integration notes for the chip team (`doc/integration.rst`); the
full RTL with both levels' benches passing every run, including the RATE_FLOW response time, the migration bound, the
migration at one descriptor every two cycles (the `rated` run, which failed on release 1.0), the exact release and
migration start cycles (the slice bench's models), a due slot during a migration (the `starve` run, which failed on
release 1.1), and the sustained rate of a slice (the `sustained` run, which failed on release 1.2); the scrub's visits
and hazards in the front-end unit bench, each visit check seen failing on a copy that skips visits; a review of the
scrub change (design review rows E1 to E12); the mutant check of both levels; constraints for both modes at both
levels; both levels from synthesis to GDS with scan chains, clock trees, power grids and clean routes, release 1.2
rebuilt byte for byte from a clean checkout; the slice's functional ECO as a scripted stage on release 1.2's routed
database, with its frozen sign-off at both levels (run record Slice ECO flow); the forwarded clocks in both modes;
static drop at both levels and summed; the timing views of both levels in both modes from sign-off's parasitics of
the same layout, one mode and corner a session, with the top's models within 10 ps of its layout at each of its 283
ports (run record Views from sign-off's parasitics); `make handoff`, which refuses a partial or early sign-off run;
flat timing, scan shift, reset and drop checks of the project's own, each seen failing on bad cases in CI; the test
command's time.

The coarse wheel has 16 slots (a 0.26 ms horizon), the value of 16 to 64 that comes nearest the planned slice size.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in the tools' README in `tools/`, OpenROAD and its flow scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout and Python 3. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: lock, bench, coverage and mutants at both levels, slice flow through placement, equivalence, early sign-off at both levels, floorplan, cell count, scan, reset, flat timing, drop and ECO point-list checks on their recorded cases, model cases, and release 1.3's lock, bench, coverage and mutants with the front-end unit bench on the patched copy |
| `make signoff` | Release 1.3 from a clean checkout: release 1.2 to GDS at both levels, compared with its recorded sums, the slice's ECO, the whole sign-off of `pcr_slice_eco`, the ECO slice's views from its sign-off parasitics, the whole sign-off of `pcr_top_eco`, then flat timing, scan shift, four-state reset, drop targets, cell counts and floorplan checks of the final layouts; `SIGNOFF_JOBS` sets sign-off's jobs, `make signoff-release-1.2` signs off release 1.2 as it was |
| `make handoff` | Each level's GDS, DEF, database, netlist, LEF, SS, TT and FF Liberty of both modes, sign-off's parasitics and timed constraints, port budgets, and for the top the PLL's views, flat timing, model check and drop reports, under `build/handoff`; needs both whole sign-off runs under `build/signoff` and refuses a partial or early one; by default release 1.3's ECO folders with the views from sign-off's parasitics (release 1.2's with `HANDOFF_FOLDER_pcr_slice=pcr_slice HANDOFF_FOLDER_pcr_top=pcr_top VIEW_PARASITICS=flow`) |
| `make top-model-check` | The top's timing models of both modes against its routed layout at every port at SS, TT and FF; `TOP_SIGNOFF` names a sign-off run with the top's parasitics, and `VIEW_PARASITICS=signoff` checks the models from sign-off's parasitics at 10 ps both ways |
| `make model-check-cases` | Bad models and a bad netlist given to the top's model check, each of which must fail, and the good models, which must pass |
| `make gds-pcr_slice`, `make gds-pcr_top` | A level to GDS; a stage reruns only when its inputs' content or settings changed |
| `make place-pcr_slice`, `make place-pcr_top` | Synthesis, floorplan, scan, power grid and placement of a level |
| `make equiv-pcr_slice` | Equivalence of the placed slice with the RTL |
| `make views-pcr_slice`, `make views-pcr_top` | Abstract and SS, TT, FF timing views of a level in functional and shift mode |
| `make views-signoff-pcr_slice`, `make views-signoff-pcr_top` | SS, TT, FF timing views of a level in both modes from the parasitics of its sign-off run under `build/signoff`, into `views_signoff`; the ECO's build folders likewise |
| `signoff run signoff/pcr_slice.toml` | The whole sign-off of a level |
| `make eco-pcr_slice` | The slice's functional ECO: the RTL with the patches in `eco/` applied to a copy, its synthesis, and release 1.2's routed slice changed to it, to GDS under `build/pcr_slice_eco` (run record Slice ECO flow) |
| `make eco-views` | Abstract and SS, TT, FF timing views of the ECO slice in both modes, under the slice's own names |
| `signoff run signoff/pcr_slice_eco.toml` | The whole sign-off of the ECO slice, with its placement, ports, pins and outline frozen at release 1.2 |
| `make eco-pcr_top` | Release 1.3's top: release 1.2's top database, DEF, netlist and abstract with the ECO slice's GDS merged in, under `build/pcr_top_eco` |
| `signoff run signoff/pcr_top_eco.toml` | The whole sign-off of release 1.3's top, its netlist frozen at release 1.2's and its level check on the ECO slice's whole run |
