# Fansipan-PCR

Fansipan-PCR is the timing-wheel packet pacer of an 800 Gb/s SmartNIC's transmit path. Each descriptor from the
queue manager gets a departure time from its flow's rate, waits in a timing wheel until that time, and then goes to
the transmit DMA engine. It is built in ASAP7 for 900 MHz at the slow corner, as four hardened slices (`pcr_slice`,
1,024 flows each, 14 SRAM macros each) around a spine with a PLL (`pcr_top`).

![Routed top: four slices around the spine, PLL at its centre](runs/pcr_top_route.png)

The specification is in `doc/` (plan, interface, slice, slice front end, top, verification, design review), the runs
and their records in `runs/`, and the tools with their versions in `tools/README.rst`.

## Targets and results

Slice figures come from its whole sign-off (`signoff run signoff/pcr_slice.toml`, recorded in `runs/signoff.csv`) on
the layout of commit f1964ad, whose slice RTL is unchanged since. Top figures come from the flow's own reports of run
`top_final_2` (commit 64b2f83, extracted wires, SS and FF), not from sign-off, which has not run on the top. Bench,
coverage and mutant figures come from the sign-off command's runs on commit a7f3c87 and later. SRAM timing rests on typical-only views, so every path through a macro is an
estimate.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | slice +46.7 ps setup; top +16.4 ps (a forwarded clock port), +39.9 ps on registers | slice sign-off; `top_final_2` |
| Hold | at SS and FF | slice +40.9 ps (SS), +14.5 ps (FF); top +17.8 ps (FF) | slice sign-off; `top_final_2` |
| Throughput | at least 990 descriptors per 1,000 cycles in and out | 1,000 in, 999 out | bench `workload` |
| Due to egress | at most 10 cycles | 8 cycles | bench `latency` |
| Slice clock tree | clock-pin slew at most 60 ps at TT, port registers within 30 ps of the mean | 30.1 ps, port skew 9.2 ps, skew 27.0 ps | slice sign-off |
| Top clock tree | AXI and core crossing registers within 30 ps | 7.6 ps at SS, 4.1 ps at FF; slice clock pins within 1.5 ps | `top_final_2` |
| Slice static IR drop | 1% of the 3% a rail | 0.97% | slice sign-off |
| Top and PLL IR drop | 2% at the top, 1% at the PLL pins | not measured yet | |
| SLVT share | at most 32% of cells | slice 3.7%, top 1.0%, routed | cell count check in CI and after every synthesis and placement |
| Slice utilization | 54% at the start | 54.0% at the start, 56.1% placed | floorplan check |
| Macros | 56 | 14 a slice and four slices, 56 in all | cell count check in CI |
| Cells | about 24,000 a slice, 13,000 at the top | 35,177 a slice at synthesis (42,431 placed with taps), 26,650 at the top placed | `runs/runs.csv` |
| Slice DRC and LVS | no error class beyond a stock block's | 0 router markers, 0 judged DRC markers, LVS passes | slice sign-off |
| Coverage | 90% of lines and branches | slice 99.4% and 99.2%, top 98.3% and 97.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 76.7% and 75%, top 76.7% and 70% | sign-off mutants |


## Status

The design is not signed off. The slice passes every check of its whole sign-off but one, mutants (23 of 30 caught,
26 needed). Its gate-level runs failed in that whole run on a bench fault and on reset synchronizers that a random
power-up left unreset; both are fixed, and a later run of the gate-level check alone passes all 20 items. The top is routed to GDS on the routed slice's views with no
router markers and positive slack in the flow's own reports, but no sign-off run has judged it. Flat timing across both
levels, the top's and the PLL's IR drop, and the project's own scan-shift and four-state netlist simulations are open too. Every open item stands in `signoff/pending` with its figure or cause. The RTL is not frozen.

Closed: the specification, interface and design review (`doc/`); the full RTL with both levels' benches passing every run;
constraints for both modes at both levels, passing the early sign-off; the slice from synthesis to GDS with scan chains,
clock tree, power grid and a clean route; the top from synthesis to GDS with its floorplan of four slices around the spine and the PLL at its
centre, a balanced core trunk and forwarded clocks on their own branches.

The coarse wheel has 16 slots (a 0.26 ms horizon), the value of 16 to 64 that comes nearest the planned slice size.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and its flow scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
KLayout and Python 3. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make test` | The test command, as CI runs it: lock, bench at both levels, slice flow through placement, equivalence, early sign-off at both levels, floorplan check, model cases |
| `make place-pcr_slice`, `make place-pcr_top` | Synthesis, floorplan, scan, power grid and placement of a level |
| `make equiv-pcr_slice` | Equivalence of the placed slice with the RTL |
| `make views-pcr_slice` | Abstract and SS, TT, FF timing views of the slice |
| `signoff run signoff/pcr_slice.toml` | The whole sign-off of a level |
