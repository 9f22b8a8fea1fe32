Release 1.1
===========

Release 1.1 is commit 1da663b. It changes the slice's migration start, so that one descriptor every two cycles no
longer delays it, makes the slice bench the slice's design bench, and adds shift-mode timing models to the hand-off.
A clean checkout of it (``git clone``, ``build/`` a link to an empty folder, the installed tools, ``make signoff``
with the default of 4 threads) rebuilt both levels from the RTL on the floorplans and grids of release 1.0, ran the
whole sign-off of each and then the project's own checks. It ended with::

    make signoff: 12 passed, 0 failed; only SIGNOFF PASS of both levels and no failure here is signed off

    SIGNOFF OPEN pcr_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN pcr_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Neither level is signed off, for the same two items as at release 1.0.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where it is recorded
   * - A migration starts beside an insertion in stage 1. Only a descriptor bound for a fine slot of half M - 2, or
       the first entry of an empty record M, holds the start back. The ``rated`` run of both benches failed on the
       1.0 RTL and passes now.
     - Run record Rated-rate migration, interface (Departure time), slice (Coarse wheel and migration), design review
       row F1
   * - Review of the change against the interface at resets, ``late``, scan, the clamp and appends during migration.
       No fault in the RTL. The documents, the model and the integration notes (Scan) were corrected, and the
       ``coarse`` run gained rounds that fail with either hold of the start removed.
     - Design review rows M1 to M9
   * - The slice bench is the slice's design bench and the top bench its extra bench. The slice bench gained checks
       of the rate-write frames, the cursor lag and a train of one-entry slots.
     - Run record Mutant invariants (Slice bench at the release bar), verification plan
   * - Shift-mode timing models of both levels, the top's model check in both modes, and the chip's 5% derate on the
       clock-to-output and forwarded-clock arcs stated in the integration notes.
     - Run record Timing views of the top (Shift-mode models), integration notes (Timing with the model)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - Whole sign-off of ``pcr_slice``
     - OPEN
     - 28 checks passed; mutants 24 of 30 caught (26 needed), control logic 16 of 20 (bar 14), by the slice bench alone
       and with the top bench
   * - Whole sign-off of ``pcr_top``
     - OPEN
     - 29 checks passed; levels open while the slice is open; mutants 26 of 30 and 16 of 20
   * - Flat timing, both modes, setup at SS, hold at SS and FF
     - pass
     - setup +28.9 ps (func SS), hold +43.0 ps (func SS), +14.7 ps (func FF), +6.6 ps (shift FF); slice to top
       +158.1 ps and top to slice +172.6 ps in setup
   * - Scan shift and four-state reset of both levels
     - pass
     - slice 4 of 4 chains of 2,081 flops, inverted; top 20 of 20 chains, 0 netlist findings; 8 of 8 slice and
       9 of 9 top control outputs known after reset
   * - Drop targets
     - pass
     - PLL pins 0.85% VDD, 0.43% VSS; top and slice together 2.21% VDD, 2.09% VSS at most
   * - Cell count and floorplan of both levels
     - pass
     - 42,731 cells a slice and 32,784 at the top routed, SLVT 3.1% and 2.0%; slice utilization 54.1% at the start
       and 60.3% routed; 11 of 11 and 12 of 12 floorplan items

The figures of ``runs/signoff.csv`` were written by the whole runs ``slice_final_6`` and ``top_final_6`` of the same
commit in the working build, and the clean checkout's runs passed their record check against them. The final DEFs of
both levels in the clean checkout equal those of the working build (``cmp``).

What moved
----------

Figures of the whole sign-off runs of release 1.0 (``slice_final_5``, ``top_final_5``) and 1.1 (``slice_final_6``,
``top_final_6``) that moved by more than 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Cause
   * - Slice setup slack
     - +59.5 ps
     - +53.9 ps
     - A new netlist after the RTL change. The worst path is now the release's compare of the fine-wheel cursor
       (``u_fine_wheel/cursor[1]`` to ``u_release/walk_final``), which the change does not touch.
   * - Slice hold slack (FF)
     - +17.1 ps
     - +14.9 ps
     - A new netlist after the RTL change, repaired to the flow's 10 ps hold margin on the routed wires. The worst
       path runs from a coarse record's head departure to the release's queue.
   * - Slice power
     - 82.0 mW
     - 86.2 mW
     - The activity now comes from the slice bench's ``throughput`` run, one descriptor in and out every two cycles,
       instead of the top bench's ``workload`` run seen through slice 0.
   * - Slice drop
     - 0.60% VDD, 0.60% VSS
     - 0.62% VDD, 0.75% VSS
     - The higher power and its new spread over the slice.
   * - Slice bench figures
     - ``bench_cycles`` 17,969 and the top's rates
     - 498 descriptors per thousand cycles in and out
     - The design bench is the slice bench.
   * - Top power
     - 347.6 mW
     - 364.4 mW
     - Each slice counts with the power of its own run, 86.2 mW.
   * - Top setup slack
     - +29.7 ps
     - +28.9 ps
     - A new top netlist on the slice's new views.
   * - Top hold slack
     - +18.5 ps
     - +0.3 ps
     - The forwarded ``clk_axi_out`` in shift mode at SS. The port must switch within 100 ps of the scan clock's mean
       register arrival, and it comes 99.7 ps before it. The scan clock reaches the core clock's mux through two slew
       buffers (78 ps) that the AXI branch does not have, and the AXI delay line is sized in functional mode only, so
       the shift mode gets what is left. Setup and hold repair cannot move a clock net.
   * - Top and slice drop together
     - 2.11% VDD, 1.87% VSS
     - 2.21% VDD, 2.09% VSS
     - The slice's drop above.

The rest (areas, cell counts, wire length, endpoints, exceptions) moved by less than 2%.

Run times
---------

The clean checkout's make signoff ran beside both --release runs and a run of .ci/run on another clean
checkout of the same commit, so every step took longer than it would alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - make signoff in all (4 threads)
     - 87 min 46 s
   * - --release run of pcr_slice (4 threads)
     - 22 min 33 s
   * - --release run of pcr_top (4 threads)
     - 49 min 34 s
   * - make handoff afterwards
     - 8 min 15 s
   * - .ci/run on a clean checkout, with an empty home
     - 10 min 24 s, 21 passed and 0 failed

Release bars
------------

``signoff run signoff/pcr_slice.toml --release -j 4`` and ``signoff run signoff/pcr_top.toml --release -j 4`` were
run on the clean checkout's layouts beside ``make signoff``, each with its own ``--out``::

    FAIL  mutants      1 of 2 items passed, 1346 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 3 set aside)
    SIGNOFF FAIL pcr_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 2968 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL pcr_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The slice is now judged by its own bench at a release, and control logic passes there with 16 of 20 (1.0: 13 of
20). Over all modules the slice bench alone catches 24 of 30, two short of the bar. The release run's survivors are
those of the sign-off run with one exchange. The sign-off run proved mutant 21 (bit 5 of the release position's
compare) equivalent and drew mutant 33 (bit 9 of the walker's stage B pointer) in its place, which survived. The
release run counts mutant 21 as a survivor and draws no replacement. The top bench as the extra bench adds no catch.

Hand-off
--------

make handoff on the clean checkout after make signoff wrote 25 files for pcr_slice and 41 for
pcr_top, the listing of release 1.0 with the shift-mode models of both levels added (run record Hand-off of both
levels). Its drop report has no figure over its limit. The top's models agree with the routed top in every port
group, at each corner and in each mode, within these differences of model from layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - Functional
     - -6.9 ps (egress_in hold)
     - -4.2 ps (egress_in hold)
     - -3.2 ps (axi_in setup)
   * - Shift
     - -7.7 ps (egress_in hold)
     - -4.3 ps (egress_in hold)
     - -2.4 ps (axi_out setup)

Open at this release
--------------------

* The slice's mutant check, 24 of 30 at both bars (26 needed), with control logic passing at 16 of 20. Four survivors
  change no output and are kept by assertions and arguments, not proofs, one moves a fine-wheel search by a few
  cycles after another release, and one, new with the start hold, judges the hold on the departure's half, which
  the benches do not separate from the design (``signoff/pending``, and the slice bench's document, section Mutants
  left).
* The top's level check, which follows the slice.
* The top's hold margin of 0.3 ps on ``clk_axi_out`` in shift mode at SS, described above. It passes, but a delay
  line sized in both modes would be needed to give it margin.
* A slice offered exactly one descriptor every two cycles falls behind by 2 cycles in every 1,024, the scrub's frame,
  and at 16 ns a cycle the release does not keep up with two due entries in every 4-cycle slot (run record
  Rated-rate migration). One-entry slots with gaps of one to six slots are released about one every 14 to 15 cycles
  (verification plan, Limits).
* The SRAM macros have typical views only, so every path through a macro is an estimate at SS and FF. The three
  parasitics files of a level are one extraction.
