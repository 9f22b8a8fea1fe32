# Fansipan-PCR

Fansipan-PCR is the timing-wheel packet pacer of an 800 Gb/s SmartNIC's transmit path. Each descriptor from the
queue manager gets a departure time from its flow's rate, waits in a timing wheel until that time, and then goes to
the transmit DMA engine. It is built in ASAP7 for 900 MHz at the slow corner, as four hardened slices (`pcr_slice`,
1,024 flows each, 14 SRAM macros each) around a spine with a PLL (`pcr_top`).

![Routed top: four slices around the spine, PLL at its centre](runs/pcr_top_route.png)

The specification is in `doc/` (plan, interface, slice, slice front end, top, verification, design review, integration), the runs
and their records in `runs/`, and the tools with their versions in the tools' README in `tools/`.

## Release 1.1 status

Neither level is signed off. Release 1.1 is commit 1da663b, and one `make signoff` on a clean checkout of it gave
`SIGNOFF OPEN` for `pcr_slice` (28 checks passed, open on its mutant check alone) and `SIGNOFF OPEN` for `pcr_top`
(29 passed, open on its level check alone, which follows the slice), with all 12 of the project's own checks
passing. Release 1.1 starts a migration beside the insertion, so one descriptor every two cycles to a slice no
longer delays it, judges the slice by its own bench, and adds shift-mode timing models to the hand-off. The run, the
`--release` runs of both levels (both fail, on the same two items), what moved since 1.0 and the hand-off listing are recorded in
`runs/release_1_1.rst`, release 1.0 in `runs/release.rst`. Later commits change only the slice bench, documents and records.

## Targets and results

Every figure comes from that clean-checkout `make signoff` of 1da663b: the whole sign-off runs of both levels
(`slice_final_6` and `top_final_6` in `runs/runs.csv`, figures in `runs/signoff.csv`) and the project's own checks
on the same layouts (flat timing, scan shift and four-state reset of the final netlists, drop targets, cell counts
and floorplan). The clock tree rows come from the layout flow's final reports of the same build. SRAM timing rests on
typical-only views, so every path through a macro is an estimate.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | slice +53.9 ps, top +28.9 ps; flat +28.9 ps, slice to top +158.1 ps, top to slice +172.6 ps | sign-off slack; flat timing |
| Hold | at SS and FF, both modes | slice +42.5 ps (SS), +14.9 ps (FF); top +0.3 ps (SS, `clk_axi_out` in shift), +13.8 ps (FF); flat +43.0 ps (func SS), +14.7 ps (func FF), +6.6 ps (shift FF) | sign-off slack; flat timing |
| Throughput | at least 990 descriptors per 1,000 cycles in and out | 1,000 in, 999 out at the top, 498 in and 498 out a slice at one every two cycles | top bench `workload`, slice bench `throughput` |
| Due to egress | at most 10 cycles | 8 cycles | bench `latency` |
| Slice clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 29.9 ps, port registers within 9.3 ps of the mean at SS | slice sign-off |
| Top clock tree | AXI and core crossing registers within 30 ps; the top's registers balanced to the slices' | crossing register means 6.2 ps apart at SS and 9.3 ps at FF, worst pairs 11.6 and 12.4 ps; `clk_core` at the registers 349.1 to 369.6 ps at the top and 318.7 to 359.5 ps in the slices at SS (means 358.6 and 328.7 to 335.2 ps), 210.1 to 220.4 ps and 194.8 to 228.7 ps at FF | layout flow's final report; flat timing |
| Slice static IR drop | 1% of the 3% a rail | 0.62% VDD, 0.75% VSS | slice sign-off |
| Top static IR drop | 2% a rail | 1.59% VDD, 1.34% VSS | top sign-off |
| Top and slice drop together | 3% a rail | 2.21% VDD, 2.09% VSS | drop targets |
| PLL supply pins | 1% | 0.85% VDD, 0.43% VSS | drop targets |
| SLVT share | at most 32% of cells | slice 3.1%, top 2.0%, routed | cell count check |
| Slice utilization | 54% at the start | 54.1% at the start, 60.3% routed (limit 62%) | floorplan check |
| Macros | 56 | 14 a slice and four slices, 56 in all | cell count check |
| Cells | about 24,000 a slice, 13,000 at the top | 35,360 a slice and 24,610 at the top at synthesis; 42,731 a slice and 32,784 at the top routed, with taps and buffers | sign-off figures; cell count check |
| Scan | 4 chains a slice and 4 at the top, 20 ports | every chain shifts at its length with its polarity (2,081 a slice chain; 2,220, 2,220, 2,218 and 257 at the top) | scan shift check |
| Reset | no control output unknown after reset | 8 of 8 slice and 9 of 9 top control outputs known | four-state reset check |
| DRC and LVS | no error class beyond a stock block's | both levels: 0 judged DRC markers, LVS passes | sign-off |
| Coverage | 90% of lines and branches | slice 99.4% and 99.2%, top 98.6% and 97.9% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | **slice 80.0% (24 of 30, missed) and 80%, by its own bench alone as at a release**, top 86.7% (26 of 30) and 80% | sign-off mutants |
| CI time | about 20 min | 10 min 24 s for `.ci/run` on a clean checkout of 1da663b, beside a `make signoff` | `runs/release_1_1.rst` |

## Open and closed

Open:

- The slice's mutant check: 24 of 30 caught by the slice bench, its design bench, alone and with the top bench, 26
  needed; control logic passes with 16 of 20. Four survivors change no output, which assertions armed in every bench
  run and arguments support (the mutant check strips assertions, so they document and cannot catch), one moves a
  fine-wheel search by a few cycles after another release, a timing that the specification does not fix, and one,
  new with the start hold, judges the hold on the departure's half. The interface document now gives the migration
  start to the cycle, and the slice bench's `start` run catches that one by hand, which makes at least 25 of 30 once
  the mutant check is run again. Five attempts are recorded (`signoff/pending`, `tb/pcr_slice_tb.rst`, runs Mutant
  invariants and Port bounds).
- The top's level check, which passes once the slice's whole run does.
- The top's hold margin is 0.3 ps, on the forwarded `clk_axi_out` in shift mode at SS: the scan clock reaches the
  core clock's mux through two slew buffers that the AXI branch lacks, and the AXI delay line is sized in functional
  mode only (`runs/release_1_1.rst`).
- A slice offered exactly one descriptor every two cycles falls 2 cycles behind in every 1,024 (the scrub's frame),
  at 16 ns a cycle the release does not keep up with two due entries in every 4-cycle slot, and one-entry slots a few
  slots apart are released about one every 14 to 15 cycles (run record Rated-rate migration, verification plan).
- The timing models carry no derate on their clock-to-output and forwarded clock arcs, which the chip adds in both
  modes, and the three parasitics files of a level are one extraction (`doc/integration.rst`).

Closed: the specification, interface and design review (`doc/`) and the integration notes for the chip team
(`doc/integration.rst`); the full RTL with both levels' benches passing every run, including the RATE_FLOW response
time, the migration bound and the migration at one descriptor every two cycles (the `rated` run, which failed on
release 1.0); constraints for both modes at both levels; both levels from synthesis to GDS with scan chains, clock
trees, power grids and clean routes, rebuilt byte for byte from a clean checkout; static drop at both levels and
summed (run record Top power grid and bump pitch); the timing views of both levels in both modes, one mode and corner
a session, with the top's models within 10 ps of its layout at each of its 283 ports, the resets included, in every
mode and corner, three ports reading up to 20.7 ps slower within a stated allowance; `make handoff`, which refuses a
sign-off run made with `--only` or `--early` or lacking a check's report (run record Hand-off of both levels, section
Release 1.2); flat timing, scan shift, reset and drop checks of the project's own, each seen failing on bad cases in
CI; the test command's time.

The coarse wheel has 16 slots (a 0.26 ms horizon), the value of 16 to 64 that comes nearest the planned slice size.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in the tools' README in `tools/`, OpenROAD and its flow scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout and Python 3. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: lock, bench, coverage and mutants at both levels, slice flow through placement, equivalence, early sign-off at both levels, floorplan, cell count, scan, reset, flat timing and drop checks on their recorded cases, model cases |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off of each, then flat timing, scan shift, four-state reset, drop targets, cell counts and floorplan checks of the final layouts |
| `make handoff` | Each level's GDS, DEF, database, netlist, LEF, SS, TT and FF Liberty of both modes, sign-off's parasitics and timed constraints, port budgets, and for the top the PLL's views, flat timing, model check and drop reports, under `build/handoff`; needs both whole sign-off runs under `build/signoff` and refuses a partial or early one |
| `make top-model-check` | The top's timing models of both modes against its routed layout at every port at SS, TT and FF; `TOP_SIGNOFF` names a sign-off run with the top's parasitics |
| `make gds-pcr_slice`, `make gds-pcr_top` | A level to GDS; a stage reruns only when its inputs' content or settings changed |
| `make place-pcr_slice`, `make place-pcr_top` | Synthesis, floorplan, scan, power grid and placement of a level |
| `make equiv-pcr_slice` | Equivalence of the placed slice with the RTL |
| `make views-pcr_slice`, `make views-pcr_top` | Abstract and SS, TT, FF timing views of a level in functional and shift mode |
| `signoff run signoff/pcr_slice.toml` | The whole sign-off of a level |
