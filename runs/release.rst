Release 1.0
===========

Release 1.0 is commit bbc9257. A clean checkout of it (``git clone``, ``build/`` a link to an empty folder, the
installed tools, ``make signoff`` with the default of 4 threads) rebuilt both levels from the RTL, ran the whole
sign-off of each and then the project's own checks. It ended with::

    make signoff: 12 passed, 0 failed; only SIGNOFF PASS of both levels and no failure here is signed off

    SIGNOFF OPEN pcr_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pcr_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Neither level is signed off. The slice is open on its mutant check alone and the top on its level check alone,
which follows the slice. The layouts of the clean checkout are byte for byte those of the working build that the
figures of ``runs/signoff.csv`` were recorded from (``cmp`` of both final DEFs), and both whole runs passed their
record check against that file.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - Whole sign-off of ``pcr_slice``
     - OPEN
     - 28 checks passed; mutants 25 of 30 caught (26 needed), control logic 15 of 20 (bar 14)
   * - Whole sign-off of ``pcr_top``
     - OPEN
     - 29 checks passed; levels open while the slice is open; mutants 26 of 30 and 16 of 20
   * - Flat timing, both modes, setup at SS, hold at SS and FF
     - pass
     - setup +29.7 ps (func SS), hold +43.5 ps (func SS), +16.0 ps (func FF), +8.6 ps (shift FF); slice to top
       +165.8 ps and top to slice +159.9 ps in setup
   * - Scan shift of ``pcr_slice``
     - pass
     - 4 of 4 chains, 2,081 flops each, inverted
   * - Scan shift of ``pcr_top``
     - pass
     - 20 of 20 chains, 0 netlist findings
   * - Four-state reset of ``pcr_slice``
     - pass
     - 8 control outputs known, 0 unknown
   * - Four-state reset of ``pcr_top``
     - pass
     - 9 control outputs known, 0 unknown
   * - Drop targets
     - pass
     - PLL pins 0.85% VDD, 0.43% VSS; top and slice together 2.11% VDD, 1.87% VSS at most
   * - Cell count of ``pcr_slice``
     - pass
     - 42,311 cells routed, SLVT 4.7%, 14 macros
   * - Cell count of ``pcr_top``
     - pass
     - 32,386 cells routed, SLVT 2.1%, 4 slices and the PLL
   * - Floorplan of ``pcr_slice``
     - pass
     - 11 of 11 items
   * - Floorplan of ``pcr_top``
     - pass
     - 12 of 12 items

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Synthesis and layout of both levels, to GDS and the slice's views
     - 3 min
   * - Whole sign-off of ``pcr_slice`` (4 threads)
     - 18 min
   * - Whole sign-off of ``pcr_top`` (4 threads)
     - 40 min
   * - Flat timing, four sessions side by side
     - 3.5 min
   * - Scan shift, reset, drop, cell count and floorplan checks
     - 1.5 min
   * - ``make signoff`` in all
     - 66 min 40 s
   * - ``make handoff`` afterwards
     - 4 min 35 s

Release bars
------------

``signoff run signoff/pcr_slice.toml --release -j 8`` and ``signoff run signoff/pcr_top.toml --release -j 8`` were
run at the same commit in the working build, whose layouts equal the clean checkout's, each with its own ``--out``.
Both fail, as the open items predict::

    FAIL  mutants      0 of 2 items passed, 628 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 3 set aside)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    SIGNOFF FAIL pcr_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1299 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL pcr_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

At a release only the design's own bench counts for the slice's mutants, and the slice bench, which drives ``now``
directly and reaches the coarse wheel, the migration and the scrub in seconds, does not. The top bench alone
catches 22 of 30 mutants of the slice over all modules and 13 of 20 in control logic, so the slice misses the
release bar of control logic too, which it meets at sign-off. The top's mutants pass at the release bar. The slice
took 10.5 min and the top 21.7 min at 8 threads.

Hand-off
--------

``make handoff`` on the clean checkout after ``make signoff`` wrote::

    build/handoff/pcr_slice: 22 files
      SHA256SUMS                              1,798
      pcr_slice.def                      58,938,786
      pcr_slice.gds                      65,966,510
      pcr_slice.lef                          41,582
      pcr_slice.odb                     116,107,248
      pcr_slice.v                        10,726,441
      pcr_slice_FF.spef                  79,119,441
      pcr_slice_SS.spef                  79,119,441
      pcr_slice_TT.spef                  79,119,441
      pcr_slice_ff.lib                      673,930
      pcr_slice_func.sdc                      1,146
      pcr_slice_func_FF_timed.sdc           116,533
      pcr_slice_func_SS_timed.sdc           115,003
      pcr_slice_func_TT_timed.sdc           115,513
      pcr_slice_shift.sdc                     1,246
      pcr_slice_shift_FF_timed.sdc          116,534
      pcr_slice_shift_SS_timed.sdc          115,004
      pcr_slice_shift_TT_timed.sdc          115,514
      pcr_slice_ss.lib                      627,311
      pcr_slice_tt.lib                      669,041
      port_budgets.rpt                        1,574
      sources.txt                             1,151
    build/handoff/pcr_top: 38 files
      SHA256SUMS                              3,113
      flat_hold_func_FF.rpt                  81,229
      flat_hold_func_SS.rpt                  80,452
      flat_hold_shift_FF.rpt                 83,559
      flat_hold_shift_SS.rpt                 82,712
      flat_setup_func_FF.rpt                 90,123
      flat_setup_func_SS.rpt                 93,249
      flat_setup_shift_FF.rpt                86,342
      flat_setup_shift_SS.rpt                88,467
      flat_timing.rpt                         7,385
      ir.rpt                                  2,070
      model_check.rpt                         4,593
      pcr_pll.lef                             3,578
      pcr_pll_ff.lib                          2,761
      pcr_pll_model.sv                        1,724
      pcr_pll_ss.lib                          2,769
      pcr_pll_tt.lib                          2,763
      pcr_top.def                        69,669,689
      pcr_top.gds                       134,722,914
      pcr_top.lef                            50,069
      pcr_top.odb                       166,499,304
      pcr_top.v                          19,999,770
      pcr_top_FF.spef                    54,296,225
      pcr_top_SS.spef                    54,296,225
      pcr_top_TT.spef                    54,296,225
      pcr_top_ff.lib                        751,550
      pcr_top_func.sdc                        5,803
      pcr_top_func_FF_timed.sdc             128,839
      pcr_top_func_SS_timed.sdc             126,413
      pcr_top_func_TT_timed.sdc             126,545
      pcr_top_shift.sdc                       2,607
      pcr_top_shift_FF_timed.sdc            124,222
      pcr_top_shift_SS_timed.sdc            125,914
      pcr_top_shift_TT_timed.sdc            124,786
      pcr_top_ss.lib                        757,880
      pcr_top_tt.lib                        751,224
      port_budgets.rpt                        4,860
      sources.txt                             1,245

Its drop report has no figure over its limit, and the top's timing models agree with the routed top within 8.2 ps
at SS, 5.0 ps at TT and 3.6 ps at FF (the run record Hand-off of both levels). The three parasitics files of each
level are one extraction copied under each corner's name, because the kit has a single extraction rule file.

Open at this release
--------------------

* The slice's mutant check, 25 of 30 at sign-off and 22 of 30 at the release bar (signoff/pending, and the slice
  bench's document, section Mutants left).
* The top's level check, which follows the slice.
* The migration start waits for a cycle A with no insertion in stage 1. Offers of one descriptor every two cycles to
  one slice fill every such cycle, so the migration can start late and the ingress is held back (236 cycles late
  and 165 cycles of hold-back in a run at 16 ns a cycle), against the interface's promise to take one descriptor a
  cycle (run record Port bounds).
* The timing models carry no derate on their clock-to-output arcs and have no shift mode (run record Timing views
  of the top).
* The SRAM macros have typical views only, so every path through a macro is an estimate at SS and FF.
