# Fansipan-PCR

Fansipan-PCR is the timing-wheel packet pacer of an 800 Gb/s SmartNIC's transmit path. Each descriptor from the
queue manager gets a departure time from its flow's rate, waits in a timing wheel until that time, and then goes to
the transmit DMA engine. It is built in ASAP7 for 900 MHz at the slow corner, as four hardened slices (`pcr_slice`,
1,024 flows each, 14 SRAM macros each) around a spine with a PLL (`pcr_top`).

![Routed top: four slices around the spine, PLL at its centre](runs/pcr_top_route.png)

The specification is in `doc/` (plan, interface, slice, slice front end, top, verification, design review, integration), the runs
and their records in `runs/`, and the tools with their versions in the tools' README in `tools/`.

## Release 1.0 status

Neither level is signed off. Release 1.0 is commit bbc9257, and one `make signoff` on a clean checkout of it gave
`SIGNOFF OPEN` for `pcr_slice` (28 checks passed, open on its mutant check alone) and `SIGNOFF OPEN` for `pcr_top`
(29 passed, open on its level check alone, which follows the slice), with all 12 of the project's own checks
passing. The run, the `--release` runs of both levels (both fail, on the same two items) and the hand-off listing
are recorded in `runs/release.rst`. Later commits change only documents and records.

## Targets and results

Every figure comes from that clean-checkout `make signoff` of bbc9257: the whole sign-off runs of both levels
(`slice_final_5` and `top_final_5` in `runs/runs.csv`, figures in `runs/signoff.csv`) and the project's own checks
on the same layouts (flat timing, scan shift and four-state reset of the final netlists, drop targets, cell counts
and floorplan). The clock tree rows come from the layout flow's final reports of the same build. SRAM timing rests on
typical-only views, so every path through a macro is an estimate.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | slice +59.5 ps, top +29.7 ps; flat +29.7 ps, slice to top +165.8 ps, top to slice +159.9 ps | sign-off slack; flat timing |
| Hold | at SS and FF, both modes | slice +40.6 ps (SS), +17.1 ps (FF); top +49.6 ps (SS), +18.5 ps (FF); flat +43.5 ps (func SS), +16.0 ps (func FF), +8.6 ps (shift FF) | sign-off slack; flat timing |
| Throughput | at least 990 descriptors per 1,000 cycles in and out | 1,000 in, 999 out | bench `workload` |
| Due to egress | at most 10 cycles | 8 cycles | bench `latency` |
| Slice clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 30.7 ps, port registers within 8.4 ps of the mean at SS | slice sign-off |
| Top clock tree | AXI and core crossing registers within 30 ps; the top's registers balanced to the slices' | crossing pairs within 6.2 ps at SS, 9.6 ps at FF; `clk_core` at the registers 349.7 to 368.9 ps at the top and 316.3 to 356.6 ps in the slices at SS (means 363.0 and 326.0 to 333.2 ps), 204.7 to 219.3 ps and 190.9 to 220.1 ps at FF | layout flow's final report; flat timing |
| Slice static IR drop | 1% of the 3% a rail | 0.60% VDD, 0.60% VSS | slice sign-off |
| Top static IR drop | 2% a rail | 1.51% VDD, 1.27% VSS | top sign-off |
| Top and slice drop together | 3% a rail | 2.11% VDD, 1.87% VSS | drop targets |
| PLL supply pins | 1% | 0.85% VDD, 0.43% VSS | drop targets |
| SLVT share | at most 32% of cells | slice 4.7%, top 2.1%, routed | cell count check |
| Slice utilization | 54% at the start | 54.0% at the start, 60.0% routed (limit 62%) | floorplan check |
| Macros | 56 | 14 a slice and four slices, 56 in all | cell count check |
| Cells | about 24,000 a slice, 13,000 at the top | 35,177 a slice and 24,638 at the top at synthesis; 42,311 a slice and 32,386 at the top routed, with taps and buffers | sign-off figures; cell count check |
| Scan | 4 chains a slice and 4 at the top, 20 ports | every chain shifts at its length with its polarity (2,081 a slice chain; 2,220, 2,220, 2,218 and 257 at the top) | scan shift check |
| Reset | no control output unknown after reset | 8 of 8 slice and 9 of 9 top control outputs known | four-state reset check |
| DRC and LVS | no error class beyond a stock block's | both levels: 0 judged DRC markers, LVS passes | sign-off |
| Coverage | 90% of lines and branches | slice 99.4% and 99.2%, top 98.6% and 97.9% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | **slice 83.3% (25 of 30, missed) and 75%**, top 86.7% (26 of 30) and 80% | sign-off mutants |
| CI time | about 20 min | 8 min 47 s for `.ci/run` on a clean checkout of d496a32 | `runs/ci_time.rst` |

## Open and closed

Open:

- The slice's mutant check: 25 of 30 caught, 26 needed. Four survivors change no output, which assertions armed in
  every bench run and an sby proof support (the mutant check strips assertions, so they document and cannot
  catch), and the fifth moves a fine-wheel search by a few cycles after another release, a timing that the
  specification does not fix. Three attempts are recorded (`signoff/pending`, `tb/pcr_slice_tb.rst`, runs Mutant
  invariants and Port bounds). At the release bar only the design's own bench counts and the slice reaches 22 of
  30 and 13 of 20, under both bars.
- The top's level check, which passes once the slice's whole run does.
- Migration against the throughput promise: the migration start waits for a cycle A with no insertion in stage 1,
  so offers of one descriptor every two cycles to one slice can delay it (236 cycles in a run at 16 ns a cycle) and
  hold the ingress back (165 cycles). The interface states the condition, and the design is unchanged (run record
  Port bounds).
- The top's timing models carry no derate on their clock-to-output and forwarded clock arcs, which the chip adds in
  both modes, and the three parasitics files of a level are one extraction (`doc/integration.rst`).

Closed: the specification, interface and design review (`doc/`) and the integration notes for the chip team
(`doc/integration.rst`); the full RTL with both levels' benches passing every run, including the RATE_FLOW response
time and the migration bound; constraints for both modes at both levels; both levels from synthesis to GDS with
scan chains, clock trees, power grids and clean routes, rebuilt byte for byte from a clean checkout; static drop at
both levels and summed, after the slice's supply rows went to 5.4 µm a rail and the top's M6 to M7 vias to a
0.078 µm cut pitch (run record Top power grid and bump pitch); the timing views of both levels and both modes, one mode and corner a session,
with the top's models within 8.2 ps of its layout in either mode; `make handoff`; flat timing, scan shift, reset and drop checks of
the project's own, each seen failing on bad cases in CI; the test command's time.

The coarse wheel has 16 slots (a 0.26 ms horizon), the value of 16 to 64 that comes nearest the planned slice size.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in the tools' README in `tools/`, OpenROAD and its flow scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout and Python 3. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: lock, bench, coverage and mutants at both levels, slice flow through placement, equivalence, early sign-off at both levels, floorplan, cell count, scan, reset, flat timing and drop checks on their recorded cases, model cases |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off of each, then flat timing, scan shift, four-state reset, drop targets, cell counts and floorplan checks of the final layouts |
| `make handoff` | Each level's GDS, DEF, database, netlist, LEF, SS, TT and FF Liberty of both modes, sign-off's parasitics and timed constraints, port budgets, and for the top the PLL's views, flat timing, model check and drop reports, under `build/handoff`; needs both whole sign-off runs under `build/signoff` |
| `make top-model-check` | The top's timing models of both modes against its routed layout at SS, TT and FF; `TOP_SIGNOFF` names a sign-off run with the top's parasitics |
| `make gds-pcr_slice`, `make gds-pcr_top` | A level to GDS; a stage reruns only when its inputs' content or settings changed |
| `make place-pcr_slice`, `make place-pcr_top` | Synthesis, floorplan, scan, power grid and placement of a level |
| `make equiv-pcr_slice` | Equivalence of the placed slice with the RTL |
| `make views-pcr_slice`, `make views-pcr_top` | Abstract and SS, TT, FF timing views of a level in functional and shift mode |
| `signoff run signoff/pcr_slice.toml` | The whole sign-off of a level |
