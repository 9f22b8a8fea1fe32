Release 2.0
===========

Release 2.0 is commit 7c55fa5 (tag ``release-2.0``), the 32-slot derivative: release 1.3's function with the coarse wheel
at its planned 32 slots, a pacing horizon of 0.52 ms, laid out anew at both levels on the outline that the slice's
utilization rule gives, with spare cells in the base layers of both levels. Release 1.3's patches are part of the main
line's RTL, benches and model, and its ECO stage stays at its own commit.

A clean checkout of 7c55fa5 (``git clone``, ``build/`` a link to an empty folder, ``make signoff SIGNOFF_JOBS=8``
with the layout's default 8 threads) synthesized and laid out both levels, wrote the slice's views, ran the whole
sign-off of both configurations and the project's own checks. It ended in 81 min 29 s with::

    make signoff: 14 passed, 0 failed; only SIGNOFF PASS of both levels and no failure here is signed off

    SIGNOFF PASS pcr_slice_c32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcr_top_c32: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``--release`` runs and ``make handoff`` passed on the same commit. The final DEF, GDS and netlist of both levels
in the clean checkout equal those of the working build, whose whole runs wrote ``runs/signoff.csv``; both clean runs
passed their record check against it (17 and 19 figures).

The first clean run of this release was stopped in its layout stage: the top's recorded figures came from a whole run
made beside the slice's, before the slice's report existed, and its power read 19.9 mW, the top's own logic without
the slices. ``signoff run --only power,ir --record`` with the slice's run in place renewed it (366.8 mW), and the
clean run was started again on 7c55fa5.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where it is recorded
   * - Release 1.3's scrub change and its bench and model changes folded into the main line; ``COARSE_SLOTS`` is 32
       in the RTL and the benches and the model state the slot count once each.
     - Slice, slice front end, interface (Departure time), design review rows C1 to C10
   * - Horizon-edge runs (``horizon``: the last coarse slot, the clamp, every record cascading while one descriptor
       every two cycles goes in), each failing on the 16-slot RTL and passing at 32.
     - Run record Horizon edges at 32 slots
   * - The ``search`` run of design review row D11, which fails on the copy that D11 describes, and a release
       schedule check written from the interface alone, seen failing on six faulty copies of the release.
     - Run record Release schedule check, design review row D11
   * - Bench runs for the survivors of the 32-slot draws: the lookahead-wrap phase of ``basic`` (slice) and a third
       round of ``records`` (top).
     - Run record Horizon edges at 32 slots
   * - Outline 158.328 × 130.68 µm for the slice and 382.816 × 272 µm for the top, bump feed points for the new die.
     - Run record Derivative outline, plan (Floorplan)
   * - Spare groups at both levels (49 a slice, 84 at the top), their check and their report in the hand-off.
     - Run record Spare cells, plan (Spare cells), integration notes (Spare cells)
   * - Slew repair keeps 10% of each limit in hand at the slice and 20% at the top, and runs again after the global
       route's timing repair.
     - Run record Derivative outline
   * - The hand-off refuses a sign-off run whose verdict is not ``SIGNOFF PASS``.
     - Integration notes (Views)
   * - The slice's sign-off waits three times as long for a tool, since the final netlist's gate-level ``scrub`` run
       takes longer than the default 20 minutes.
     - This record, section Run times

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - Whole sign-off of ``pcr_slice_c32``
     - PASS
     - 29 checks passed; setup +43.8 ps, hold +44.1 ps (SS) and +16.7 ps (FF); 86.7 mW; drop 0.64% VDD and 0.62%
       VSS; mutants 27 of 30 (one more proved equivalent) and 17 of 20; coverage 99.4% of lines and 99.2% of
       branches; gate-level runs of the synthesized and final netlists from three random starts and all ones
   * - Whole sign-off of ``pcr_top_c32``
     - PASS
     - 30 checks passed, the level check on the slice's run among them; setup +33.3 ps, hold +50.8 ps (SS) and
       +17.8 ps (FF); 366.8 mW with the slices; drop 1.45% VDD and 1.28% VSS; mutants 26 of 30 and 16 of 20
   * - Flat timing, both modes, setup at SS, hold at SS and FF
     - pass
     - setup +33.3 ps (func SS), slice to top +145.3 ps and top to slice +170.9 ps; hold +44.1 ps (func SS),
       +41.3 ps (shift SS), +16.7 ps (FF)
   * - Scan shift and four-state reset of both levels
     - pass
     - slice 4 of 4 chains (2,454, 2,454, 2,454 and 2,451 inverted, spare flops included); top 20 of 20 chains; 8 of
       8 slice and 9 of 9 top control outputs known after reset
   * - Drop targets
     - pass
     - PLL pins 0.98% VDD, 0.40% VSS; top and slice together 2.09% VDD, 1.90% VSS at most
   * - Cell counts, floorplan and spare cells of both levels
     - pass
     - 50,562 cells a slice and 32,044 at the top routed, SLVT 2.8% and 1.0%; slice utilization 54.9% at the start
       and 61.7% routed; 49 and 84 whole spare groups, every cell within 25 µm of one

The DRC deck ran on a sample of 10 µm windows, 45 of the slice's 224 and 219 of the top's 1,092, and found no judged
marker in them. The rest of each die was not checked by the deck.

What moved
----------

Figures of release 1.3's whole sign-off runs (``slice_eco_2``, ``top_eco_1``) against release 2.0's
(``slice_c32_3``, ``top_c32_3``) that moved by more than 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 2.0
     - Cause
   * - Slice cells at synthesis
     - 35,777
     - 41,244
     - The coarse wheel's 64 half-list records (43 bits and a clock gate each) and their append and finish muxes:
       1,376 more flops in ``u_coarse_wheel`` and 32 more clock gates (run record Derivative outline).
   * - Slice cells routed, cell area
     - 42,953, 6,406.6 µm²
     - 50,562, 7,493.0 µm²
     - The same, with 637 spare cells (72.2 µm²) and the repair of a new layout instead of an ECO on release 1.2's.
   * - Slice die area
     - 19,053 µm²
     - 20,690 µm²
     - The outline follows the cells at 54% (158.328 µm wide instead of 145.8 µm).
   * - Slice wire length
     - 328,537 µm
     - 359,475 µm
     - More cells on a wider logic strip; the ECO's rerouted nets of release 1.3 are gone.
   * - Slice timed endpoints
     - 35,836
     - 41,506
     - The coarse wheel's flops and the spare flops.
   * - Slice clock-pin slew at TT
     - 32.7 ps
     - 30.5 ps
     - A tree built for the whole layout, where the ECO had hung its 36 new flops on existing leaves.
   * - Slice drop, VSS
     - 0.68%
     - 0.62%
     - A new grid on the wider outline; VDD moved from 0.65% to 0.64%.
   * - Slice bench simulation time
     - 20.4 s
     - 31.9 s
     - The 32-slot slice simulates more slowly, and the ``horizon`` and ``search`` runs and the lookahead-wrap phase
       of ``basic`` are new.
   * - Slice mutants over all modules
     - 26 of 30
     - 27 of 30
     - A new draw on the new sources; its survivors are 29 and 32 (reset paths of the link queues, no output
       changes) and 33 (the walker's stage B pointer between issues, which, read from the RTL, no later step uses before the
       next issue loads it again).
   * - Top die area
     - 97,311 µm²
     - 104,126 µm²
     - Two wider slices; the spine keeps its width.
   * - Top cells routed, cell area
     - 31,344, 4,740.3 µm²
     - 32,044, 4,849.6 µm²
     - 1,092 spare cells, with fewer repair buffers on the new layout.
   * - Top wire length
     - 203,640 µm
     - 210,370 µm
     - The wider die's longer nets to the slices' pins and the spare groups' tie nets.
   * - Top setup slack
     - +29.1 ps
     - +33.3 ps
     - A new layout; the worst path is again the forwarded ``clk_axi_out`` window.
   * - Top hold slack at FF
     - +19.0 ps
     - +17.8 ps
     - A new layout and hold repair.
   * - Top drop
     - 1.59% VDD, 1.34% VSS
     - 1.45% VDD, 1.28% VSS
     - The wider die with its bump feed points made again (70 VDD and 54 VSS pads); which of the two moved the
       figure was not measured.
   * - PLL supply pins, VDD
     - 0.85%
     - 0.98%
     - The PLL stays at the die's centre while the 40 µm bump grid counts from the die's corner, so the pads nearest
       to it are others than in 1.3. The drop at its pins was not analysed further.

Slice power (86.4 to 86.7 mW), top power (365.1 to 366.8 mW), setup and hold slack of the slice, the bench figures and
the coverage moved by less than 2%.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Both levels from RTL to GDS with the slice's views (8 threads), in the clean checkout
     - 3 min 20 s (slice 1 min 23 s, top 1 min 51 s)
   * - Whole sign-off of ``pcr_slice_c32`` (8 jobs), beside both ``--release`` runs
     - 38 min
   * - Whole sign-off of ``pcr_top_c32`` (8 jobs), beside ``.ci/run``
     - 32 min
   * - ``make signoff`` in all
     - 81 min 29 s
   * - ``--release`` run of ``pcr_slice_c32`` (4 jobs)
     - 55 min
   * - ``--release`` run of ``pcr_top_c32`` (4 jobs)
     - 54 min
   * - ``make handoff``
     - 11 min 22 s
   * - ``.ci/run`` on a clean checkout of 7c55fa5, with an empty home, beside the top's sign-off run
     - 18 min 14 s, 24 passed and 0 failed

Against release 1.3, ``make signoff`` took 81 min 29 s instead of 66 min 42 s although it no longer rebuilds release
1.2: the slice's sign-off waits for the gate-level ``scrub`` run of the 32-slot netlist (its time-out was raised
threefold for it), and the mutant checks of both levels run the longer 32-slot benches. The test command took
18 min 14 s instead of 12 min 20 s, mostly in the two function groups (1,052 s and 1,090 s), whose mutant checks run
the same benches.

Release bars
------------

``signoff run signoff/pcr_slice_c32.toml --release -j 4`` and ``signoff run signoff/pcr_top_c32.toml --release -j 4``
were run on the working build at 7c55fa5, whose final DEF, GDS and netlist of both levels equal the clean checkout's
(``sha256sum``), beside the clean checkout's ``make signoff``. The slice's took 55 min, the top's 54 min::

    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 4 set aside)
            control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pcr_slice_c32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
    PASS  levels       build/signoff/pcr_slice_c32/report.json says PASS
    SIGNOFF PASS pcr_top_c32: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run drew the same mutants as its whole run but did not prove mutant 20 equivalent within its
time, so its own bench counts 26 of 30 there against 27 in the whole run, exactly the bar.

Hand-off
--------

``make handoff`` in the clean checkout took both whole runs, checked that each ends ``SIGNOFF PASS`` and judged the
build's layout, wrote the views from sign-off's parasitics, and wrote 26 files for ``pcr_slice`` and 42 for
``pcr_top``, among them each level's spare cell report. The drop report has no figure over its limit, and the six
comparisons of the top's models with its layout pass at 10 ps both ways: every one of 283 ports lies within −6.0 ps
(``ingress_valid`` setup, the model slower) and +2.4 ps (``ingress_ready`` setup) in both modes at SS, TT and FF.

The hand-off's run check refuses a run that ends ``SIGNOFF FAIL`` or ``SIGNOFF OPEN``; the test command's case
script shows it refusing a failing and an open run's report and taking a passing one.

Open at this release
--------------------

* One flow, or flows of one bank, sent at exactly one descriptor every two cycles still lose frame 507 in every
  period, 2 cycles in 1,024 (design review row E5). Each rate write costs the descriptors behind it 2 cycles at that
  rate. At 16 ns a cycle the release does not keep up with two due entries in every 4-cycle slot, and one-entry slots
  with gaps go one every 14 cycles once entered through a full search.
* The PLL's supply pins drop 0.98% of their 1% on VDD. The routed slice uses 61.7% of its free core against 62%, and
  its farthest cell lies 24.5 µm from a spare group against 25 µm.
* ``COARSE_SLOTS`` works only at 16, 32 and 64, with no elaboration check (design review row C2).
* The slice's sign-off list is full at twelve runs, so ``sustained`` and the ``horizon`` phases on their own are run by
  hand, and the slice's sign-off waits three times as long for a tool for the gate-level ``scrub`` run.
* The release schedule model keeps the RTL's structure; the release schedule check written from the interface holds
  only the widest interval bound and leaves out descriptors that may have come through the coarse wheel.
* The SRAM macros have typical views only, the DRC deck judges a sample of windows, and the timing models have not
  been read by a chip-level timer.
