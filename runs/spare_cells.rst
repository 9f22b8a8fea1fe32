Spare cells
===========

The slice was laid out from synthesis to its final DEF and GDS with the spare groups of Fansipan-PCR plan, section
Spare cells, on 4 threads. The top's first synthesis and floorplan read the views of the main line's routed slice,
copied into the build. The top's floorplan depends on the slice's abstract, so make then laid out this branch's slice to
its final database and wrote its abstract and SS model before the top was placed, and ``make views-pcr_slice`` wrote
its other models before the top's clock tree. The top was laid out to its final DEF on these views.

For the table below the slice was laid out once more from the commit before the spares (631f694), in a build folder of
its own, and the top placed on that slice's views. That slice took 1.5 minutes from synthesis to its final DEF. The
top with spares took 3.3 minutes from the slice's views to its final DEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcr_slice``
     - ``pcr_top``
   * - Grid, rows × columns
     - 7 × 8
     - 14 × 18
   * - Groups
     - 48
     - 80
   * - Spare cells, placed and final
     - 624 and 624
     - 1,040 and 1,040
   * - Spare area
     - 70.7 µm²
     - 117.8 µm²
   * - Spare flops on each chain
     - 22, 12, 7 and 7
     - 36, 16, 28 and none (the last chain holds the AXI and reference domains)
   * - Chain lengths
     - 2,109, 2,109, 2,109 and 2,108
     - 2,246, 2,246, 2,246 and 257
   * - Farthest cell from a group, final
     - 18.1 µm
     - 19.4 µm

Every spare has the same place, orientation and master in the final DEF as in the placed one, at both levels. In the
slice's final database 576 spare gates and tie cells and all 96 tie nets are still dont_touch, the 48 spare flops are
not, and all 624 spares are fixed. The clock tree builder gave each spare flop a leaf of the core tree (for example
``spare_r3_c5_flop0`` on ``clknet_leaf_74_clk``, a BUFx4 leaf buffer with 16 sinks). At every stage the repair left the
96 tie nets of the groups as they were and said so. The route stage's hold repair added 122 buffers and the fill
127,700 fillers round the groups, and the router left no marker.

The scan shift check of the final netlists passes at both levels with the spare flops on the chains::

    pcr_slice: 4 of 4 chains shift as expected, 0 netlist findings
    pcr_top: 20 of 20 chains shift as expected, 0 netlist findings

The equivalence of the placed slice with the RTL, with ``scan_en`` held at 0, passes with the 48 extra flops.

.. list-table:: The slice and the placed top without and with spares
   :header-rows: 1

   * - Figure
     - Slice without
     - Slice with
     - Top without
     - Top with
   * - Cells, placed
     - 38,761
     - 39,423
     - 26,570
     - 27,628
   * - Cell area, placed
     - 6,005.3 µm²
     - 6,064.9 µm²
     - 4,349.1 µm²
     - 4,467.3 µm²
   * - Worst setup slack at registers, placed
     - +68.1 ps
     - +12.2 ps
     - +87.8 ps
     - +73.8 ps
   * - Cells, final
     - 43,010
     - 43,564
     -
     - 32,699
   * - Utilization, final
     - 60.6%
     - 61.0%
     -
     -
   * - Worst setup slack, final at SS
     - +45.9 ps
     - +36.8 ps
     -
     - +11.2 ps
   * - Worst hold slack, final
     - +12.2 ps
     - +19.2 ps
     -
     - +18.7 ps
   * - Hold buffers, tree to route stage
     - 3,784
     - 3,670
     -
     -
   * - Router markers
     - 0
     - 0
     -
     - 0

The fixed groups in the logic strip moved the placed slice's worst path to the flow-state product
(``u_flow_state/s4_pair_low[0]`` to ``s5_product[27]``, +12.2 ps), which the tree stage's repair then mended. The
spares raise the slice's utilization by 0.4 points to 61.0%, one point under the limit of the floorplan check.

Sign-off
--------

The early run on the placed slice passed (``SIGNOFF PARTIAL``, as every early run ends)::

    PASS  placement    2 of 2 items passed, 7 s
            note: only taps were judged, by the rows and by the 39423 of 39423 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 114 s
    PASS  constrained  19 of 19 items passed, 114 s
    PASS  sdc          20 of 20 items passed, 114 s

On the final slice, equivalence with the synthesized netlist and with the RTL, the design check and the structure
check passed without any entry for the spares::

    PASS  structure    6 of 6 items passed, 29 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 40 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 74 s

The placement, electrical and clock checks on the final slice passed too. The clock check counts 8,449 clock pins in
each mode, the 8,435 flops with the spares and the 14 memories, and the worst clock pin slew at TT is a spare's, still
well inside its limit::

    PASS  placement    4 of 4 items passed, 16 s
    PASS  electrical   13 of 13 items passed, 222 s
    PASS  clocks       10 of 10 items passed, 399 s
    slew/func/TT: 30.479 ps (at most 60), spare_r4_c0_flop0/CLK; 0 of 8435 pins over

The equivalence check compares the registers of the synthesized netlist (8,432 next states and 8,387 clocks), so the
48 spare flops, which feed only the chains, are extra registers that nothing observes and are not compared. The
structure check found no constant output or unread input among the tied spares.

Checks seen failing
-------------------

The spare check passes on the placed and final DEFs of both levels. On a copy of the slice's final DEF without
region r3_c5's group it fails::

    FAIL  groups: 47 of 48 regions hold a whole group of 13 cells, but 1 without one (r3_c5)
    spares: 5 passed, 1 failed

Its case script also fails copies of its small case with an input moved off its tie, with an output connected and
with a spare flop's scan enable moved to a data input. With ``spare_min_share`` raised to 0.2 at the top, which drops the 28 groups in the rows between the
slices, the reach part failed on the placed top, since the egress buffers in those rows lay up to 37.8 µm from the
nearest group. The share stays at 0.1.

The hand-off's run check accepted any verdict of a whole run. The new cases of a run that ends ``SIGNOFF FAIL`` and
one that ends ``SIGNOFF OPEN`` passed against the former script (exit 0, no FAIL line) and are refused now::

    FAIL case: .../failing ends SIGNOFF FAIL, and only SIGNOFF PASS is handed off (not passed: drc)

Not checked
-----------

No whole sign-off run was made on either level with spares, and no run of ``make handoff``. Its spare report was
written by the check itself from both final DEFs, not through the hand-off. The top's views come from a slice that has not passed a whole sign-off. No metal-only
change was made with the spares.
