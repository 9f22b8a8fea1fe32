# Fansipan-PCR

Fansipan-PCR is the timing-wheel packet pacer of an 800 Gb/s SmartNIC's transmit path. Each descriptor from the
queue manager gets a departure time from its flow's rate, waits in a timing wheel until that time, and then goes to
the transmit DMA engine. It is built in ASAP7 for 900 MHz at the slow corner, as four hardened slices (`pcr_slice`,
1,024 flows each, 14 SRAM macros each) around a spine with a PLL (`pcr_top`).

![Routed top: four slices around the spine, PLL at its centre](runs/pcr_top_route.png)

The specification is in `doc/` (plan, interface, slice, slice front end, top, verification, design review, integration), the runs
and their records in `runs/`, and the tools with their versions in the tools' README in `tools/`.

## Release 1.2 status

Both levels are signed off. Release 1.2 is commit 6bc1ea6 (tag `release-1.2`), and one `make signoff` on a clean
checkout of it gave `SIGNOFF PASS` for `pcr_slice` (29 checks passed) and `SIGNOFF PASS` for `pcr_top` (30 passed),
with all 12 of the project's own checks passing. The `--release` runs of both levels on the same checkout pass too.
Release 1.2 gives the slice's release and migration start to the cycle and checks both exactly in the slice bench,
changes the release so that a migration no longer holds off a due slot, balances the forwarded `clk_axi_out` in
shift mode, and makes the hand-off refuse a partial sign-off run. The runs, what moved since 1.1 and the hand-off are
recorded in `runs/release_1_2.rst`, releases 1.0 and 1.1 in `runs/release.rst` and `runs/release_1_1.rst`. The
hand-off passed with the checkout moved to 532a80c, whose only change to the build is the top's model check (a port may
read up to 25 ps slower in the model). Later commits change only documents, records and pictures.

## Targets and results

Every figure comes from that clean-checkout `make signoff` of 6bc1ea6: the whole sign-off runs of both levels
(`slice_final_7` and `top_final_8` in `runs/runs.csv`, figures in `runs/signoff.csv`) and the project's own checks
on the same layouts (flat timing, scan shift and four-state reset of the final netlists, drop targets, cell counts
and floorplan). The clock tree rows come from flat timing and the layout flow's final reports of the same build. SRAM
timing rests on typical-only views, so every path through a macro is an estimate.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | slice +44.1 ps, top +29.1 ps; flat +29.1 ps, slice to top +72.9 ps, top to slice +81.6 ps | sign-off slack; flat timing |
| Hold | at SS and FF, both modes | slice +40.6 ps (SS), +16.5 ps (FF); top +48.7 ps (SS), +19.0 ps (FF), `clk_axi_out` in shift +74.5 ps (SS); flat +37.5 ps (shift SS), +16.5 ps (FF) | sign-off slack; flat timing |
| Throughput | at least 990 descriptors per 1,000 cycles in and out | 1,000 in, 999 out at the top, 498 in and 498 out a slice at one every two cycles | top bench `workload`, slice bench `throughput` |
| Due to egress | at most 10 cycles | 8 cycles at the top; a slice releases a due slot 2 cycles after it comes due, during a migration too | bench `latency`; slice bench `starve` and release schedule model |
| Slice clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 30.8 ps, port registers within 13.0 ps of the mean at SS | slice sign-off |
| Top clock tree | AXI and core crossing registers within 30 ps; the top's registers balanced to the slices' | crossing register means 12.1 ps apart at SS and 3.4 ps at FF, worst pairs 14.7 and 5.0 ps; `clk_core` at the registers 345.5 to 372.5 ps at the top and 330.9 to 357.2 ps in the slices at SS (means 358.2 and 343.8 to 345.1 ps), 197.7 to 217.2 ps and 192.5 to 214.4 ps at FF | layout flow's final report; flat timing |
| Slice static IR drop | 1% of the 3% a rail | 0.65% VDD, 0.68% VSS | slice sign-off |
| Top static IR drop | 2% a rail | 1.59% VDD, 1.34% VSS | top sign-off |
| Top and slice drop together | 3% a rail | 2.23% VDD, 2.02% VSS | drop targets |
| PLL supply pins | 1% | 0.85% VDD, 0.43% VSS | drop targets |
| SLVT share | at most 32% of cells | slice 7.4%, top 1.3%, routed | cell count check |
| Slice utilization | 54% at the start | 54.3% at the start, 60.3% routed (limit 62%) | floorplan check |
| Macros | 56 | 14 a slice and four slices, 56 in all | cell count check |
| Cells | about 24,000 a slice, 13,000 at the top | 35,648 a slice and 24,661 at the top at synthesis; 42,563 a slice and 31,344 at the top routed, with taps and buffers | sign-off figures; cell count check |
| Scan | 4 chains a slice and 4 at the top, 20 ports | every chain shifts at its length with its polarity (2,088, 2,088, 2,088 and 2,087 a slice; 2,220, 2,220, 2,218 and 257 at the top) | scan shift check |
| Reset | no control output unknown after reset | 8 of 8 slice and 9 of 9 top control outputs known | four-state reset check |
| DRC and LVS | no error class beyond a stock block's | 0 judged DRC markers on the deck's sample of 10 µm windows, 42 of the slice's 210 and 202 of the top's 1,008; LVS passes at both levels | sign-off |
| Coverage | 90% of lines and branches | slice 99.4% and 99.2%, top 98.6% and 97.9% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 90.0% (27 of 30) and 85% (17 of 20), by its own bench alone as at a release; top 86.7% (26 of 30) and 80% | sign-off mutants |
| CI time | about 20 min | 11 min 37 s for `.ci/run` on a clean checkout of 6bc1ea6, beside the top's sign-off runs | `runs/release_1_2.rst` |

## Open and closed

Open:

- A slice offered exactly one descriptor every two cycles falls 2 cycles behind in every 1,024 (the scrub's frame),
  and at 16 ns a cycle the release does not keep up with two due entries in every 4-cycle slot. One-entry slots with
  gaps are released one every 14 cycles once the walk has entered one through a full search, while a backlog of them
  after a stall drains at 2.3 cycles a release (run record Rated-rate migration, interface section Release timing).
- A slot due during a migration that only a full search can reach is covered by the release schedule model in the
  random and `coarse` runs, not by a directed run (design review row D11).
- The DRC deck judges a sample of windows of each die, as given in the targets.
- The slice bench's release schedule model keeps the RTL's structure, so it checks the documented schedule but would
  share a fault written into both (slice bench notes, section Release schedule model).
- The hand-off accepts a whole sign-off run whatever its verdict, and the timing models have not been read by a
  chip-level timer. The models carry no derate on their clock-to-output and forwarded clock arcs, which the chip adds
  in both modes, and the three parasitics files of a level are one extraction (`doc/integration.rst`).

Closed: the specification, interface and design review (`doc/`), with the release and the migration start given to
the cycle, and the integration notes for the chip team (`doc/integration.rst`); the full RTL with both levels'
benches passing every run, including the RATE_FLOW response time, the migration bound, the migration at one
descriptor every two cycles (the `rated` run, which failed on release 1.0), the exact release and migration start
cycles (the slice bench's models), and a due slot during a migration (the `starve` run, which failed on release
1.1); the mutant check of both levels; constraints for both modes at both levels; both levels from synthesis to GDS
with scan chains, clock trees, power grids and clean routes, rebuilt byte for byte from a clean checkout; the
forwarded clocks in both modes (run record Forwarded clock in shift mode); static drop at both levels and summed (run
record Top power grid and bump pitch); the timing views of both levels in both modes, one mode and corner a session,
with the top's models compared with its layout at each of its 283 ports, the resets included, in every mode and
corner (at most 10 ps faster and 25 ps slower in the model, `doc/integration.rst`), and the models written from
sign-off's parasitics of the same layout for the slice's ECO release, which agree with the layout of release 1.2 within
5.7 ps and are held to 10 ps both ways (run record Views from sign-off's parasitics); `make handoff`, which refuses a sign-off run made with `--only` or `--early` or lacking a check's report (run
record Hand-off of both levels, section Release 1.2); flat timing, scan shift, reset and drop checks of the project's
own, each seen failing on bad cases in CI; the test command's time.

The coarse wheel has 16 slots (a 0.26 ms horizon), the value of 16 to 64 that comes nearest the planned slice size.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in the tools' README in `tools/`, OpenROAD and its flow scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout and Python 3. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: lock, bench, coverage and mutants at both levels, slice flow through placement, equivalence, early sign-off at both levels, floorplan, cell count, scan, reset, flat timing and drop checks on their recorded cases, model cases |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off of each, then flat timing, scan shift, four-state reset, drop targets, cell counts and floorplan checks of the final layouts |
| `make handoff` | Each level's GDS, DEF, database, netlist, LEF, SS, TT and FF Liberty of both modes, sign-off's parasitics and timed constraints, port budgets, and for the top the PLL's views, flat timing, model check and drop reports, under `build/handoff`; needs both whole sign-off runs under `build/signoff` and refuses a partial or early one; `VIEW_PARASITICS=signoff` hands over the timing views from sign-off's parasitics, and `HANDOFF_FOLDER_<level>` names another build folder |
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
