# Fansipan-PCR

Fansipan-PCR is the timing-wheel packet pacer of an 800 Gb/s SmartNIC's transmit path. Each descriptor from the
queue manager gets a departure time from its flow's rate, waits in a timing wheel until that time, and then goes to
the transmit DMA engine. It is built in ASAP7 for 900 MHz at the slow corner, as four hardened slices (`pcr_slice`,
1,024 flows each, 14 SRAM macros each) around a spine with a PLL (`pcr_top`).

![Routed top: four slices around the spine, PLL at its centre](runs/pcr_top_route.png)

The specification is in `doc/` (plan, interface, slice, slice front end, top, verification, design review, integration), the runs
and their records in `runs/`, and the tools with their versions in the tools' README in `tools/`.

## Targets and results

Figures come from the whole sign-off runs of both levels (`signoff run signoff/pcr_slice.toml` and
`signoff/pcr_top.toml`, recorded in `runs/signoff.csv`) on the layouts that commit 6d0ca72 builds (runs
`slice_final_4` and `top_final_4`), with the benches of commit 63e7306, and from the project's own checks on the
same layouts: flat timing, scan shift and four-state reset of the final netlists, the drop targets, the cell count
and the floorplan check. The RTL is frozen at a8a3e48. SRAM timing rests on typical-only views, so every path
through a macro is an estimate.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | slice +46.7 ps, top +32.6 ps; flat +32.6 ps, slice to top +141.2 ps, top to slice +141.0 ps | sign-off slack; flat timing |
| Hold | at SS and FF, both modes | slice +40.9 ps (SS), +14.5 ps (FF); top +16.4 ps; flat +40.9 ps (SS), +16.8 ps (FF) | sign-off slack; flat timing |
| Throughput | at least 990 descriptors per 1,000 cycles in and out | 1,000 in, 999 out | bench `workload` |
| Due to egress | at most 10 cycles | 8 cycles | bench `latency` |
| Slice clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 30.1 ps, port skew 9.2 ps, skew 27.0 ps | slice sign-off |
| Top clock tree | AXI and core crossing registers within 30 ps; the top's registers balanced to the slices' | crossing 14.8 ps at SS, 14.0 ps at FF; `clk_core` at the registers of both levels 323.9 to 359.9 ps at SS (mean 353.4 ps at the top, 338.1 to 344.2 ps in the slices) and 196.8 to 223.2 ps at FF (204.7 ps, 206.1 to 211.0 ps) | flow report of `top_final_4`; flat timing |
| Slice static IR drop | 1% of the 3% a rail | 0.60% VDD, 0.60% VSS (`slice_final_5`) | slice sign-off |
| Top static IR drop | 2% a rail | 1.51% VDD, 1.27% VSS (`top_final_5`) | top sign-off |
| Top and slice drop together | 3% a rail | 2.11% VDD, 1.87% VSS (`top_final_5`) | drop targets |
| PLL supply pins | 1% | 0.85% VDD, 0.43% VSS | drop targets |
| SLVT share | at most 32% of cells | slice 3.7%, top 1.5%, routed | cell count check |
| Slice utilization | 54% at the start | 54.0% at the start, 56.1% placed | floorplan check |
| Macros | 56 | 14 a slice and four slices, 56 in all | cell count check |
| Cells | about 24,000 a slice, 13,000 at the top | 35,177 a slice at synthesis (42,431 placed with taps), 31,741 at the top routed | `runs/runs.csv` |
| Scan | 4 chains a slice and 4 at the top, 20 ports | every chain shifts at its length with its polarity (2,081 a slice chain; 2,220, 2,220, 2,218 and 257 at the top) | scan shift check |
| Reset | no control output unknown after reset | 8 of 8 slice and 9 of 9 top control outputs known | four-state reset check |
| DRC and LVS | no error class beyond a stock block's | both levels: 0 router markers, 0 judged DRC markers, LVS passes | sign-off |
| Coverage | 90% of lines and branches | slice 99.4% and 99.2%, top 98.3% and 97.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | **slice 83.3% (25 of 30) and 75%, top 80% (24 of 30) and 80% (missed)** | sign-off mutants |

## Status

The design is not signed off. Since the whole runs below, the supply grid changed (commit 5226bfb): the slice's M6
supply rows run at 5.4 µm a rail and the top's M6 to M7 vias at a 0.078 µm cut pitch. Whole sign-off runs on the
layouts of that commit (`slice_final_5`, `top_final_5`, in `runs/runs.csv`) give: slice 27 checks passed, OPEN on
mutants, and FAIL on record, because its wire length moved by 5.7% and the new figures are not yet recorded in
`runs/signoff.csv`; top 27 passed, OPEN on mutants and the level check, with setup +29.7 ps, hold +18.5 ps, DRC
passing and the static drop at 1.51% (VDD) and 1.27% (VSS). The drop targets of the project's own script pass on
those runs (PLL pins 0.85%, top and slice together 2.11% at most). Both drop rows have left `signoff/pending`; the
IR drop rows of the table above come from these runs, the other rows still from the runs of 6d0ca72, and the
grid work is recorded in Top power grid and bump pitch. `make signoff` has not been run on a clean checkout of the
new grid; the last one (commit dbb5166) rebuilt both layouts byte for byte and passed 9 of its 10 own checks.

Open: mutants at both levels (slice 25 of 30, top 24 of 30, 26 needed), the top's level check, which follows the
slice's whole run, and the slice's record figures. The mutant survivors are either equivalent to the design (their
reasoning is in the slice bench's document and the verification plan) or change only timing that the
specification does not fix.

Closed: the specification, interface and design review (`doc/`); the full RTL with both levels' benches passing every
run; constraints for both modes at both levels; both levels from synthesis to GDS with scan chains, clock trees,
power grids and clean routes; the views of both levels written from their routed databases, one corner a session, and the top's models checked against its layout; hold
repaired in the shift mode as a second mode; flat timing, scan shift, reset and drop checks of the project's own,
each seen failing on bad cases in CI.

The coarse wheel has 16 slots (a 0.26 ms horizon), the value of 16 to 64 that comes nearest the planned slice size.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in the tools' README in `tools/`, OpenROAD and its flow scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout and Python 3. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: lock, bench, coverage and mutants at both levels, slice flow through placement, equivalence, early sign-off at both levels, floorplan, cell count, scan, reset, flat timing and drop checks on their recorded cases, model cases |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off of each, then flat timing, scan shift, four-state reset, drop targets, cell counts and floorplan checks of the final layouts |
| `make handoff` | Each level's GDS, DEF, database, netlist, LEF, SS, TT and FF Liberty, sign-off's parasitics and timed constraints, port budgets, and for the top the PLL's views, flat timing, model check and drop reports, under `build/handoff`; needs both whole sign-off runs under `build/signoff` |
| `make top-model-check` | The top's timing models against its routed layout at SS, TT and FF |
| `make gds-pcr_slice`, `make gds-pcr_top` | A level to GDS; a stage reruns only when its inputs' content or settings changed |
| `make place-pcr_slice`, `make place-pcr_top` | Synthesis, floorplan, scan, power grid and placement of a level |
| `make equiv-pcr_slice` | Equivalence of the placed slice with the RTL |
| `make views-pcr_slice`, `make views-pcr_top` | Abstract and SS, TT, FF timing views of a level |
| `signoff run signoff/pcr_slice.toml` | The whole sign-off of a level |
