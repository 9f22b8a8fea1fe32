Release 1.3
===========

Release 1.3 is commit 45181c1 (tag ``release-1.3``). It is an engineering change of release 1.2's routed slice: the
scrub no longer reserves a frame of its own but visits the flow-state banks that each frame's descriptor or rate write
leaves free, so a slice sustains one descriptor every two cycles for good. Release 1.2's RTL, benches and layout
scripts are unchanged. The RTL and bench changes are the patches in ``eco/``, which make applies to a copy, and the
slice's layout is release 1.2's routed database changed by the ECO stage (run record Slice ECO flow). The top's layout
is release 1.2's, with the ECO slice in its GDS and the ECO slice's timing views.

A clean checkout of 45181c1 (``git clone``, ``build/`` a link to an empty folder, ``make signoff`` with the layout's
4 threads and 8 sign-off jobs) rebuilt release 1.2 from the RTL, compared its layouts with the sums recorded for it,
made the ECO, and ran the whole sign-off of both ECO configurations and the project's own checks. It ended with::

    make signoff: 14 passed, 0 failed; only SIGNOFF PASS of both levels and no failure here is signed off

    SIGNOFF PASS pcr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both ``--release`` runs and ``make handoff`` passed on the same commit.

Two earlier clean-checkout runs stopped in ``make signoff`` itself. At 134a5a0 the top's floorplan started before
release 1.2's slice views existed (``build/pcr_slice/views/pcr_slice_ss.lib can't be read``), because the target no
longer listed the views ahead of the top's layout. At 6748cc2, which fixed that, all 14 steps passed (both ECO
configurations ``SIGNOFF PASS``, release 1.2's layouts equal to their sums, every own check) in 55 min 26 s, and the
closing count then failed on a shell syntax error, so ``make signoff`` exited 2. 45181c1 changes only that count. The
``--release`` runs of 134a5a0 were stopped with it, and those of 6748cc2 passed but were run again on 45181c1.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where it is recorded
   * - The scrub visits, in frames 0 to 507 of every 512, each bank not yet visited in its period except the bank of
       the frame's descriptor or rate write, and takes frame 507 only for a bank still left. Its writes are no longer
       forwarded. The interface states the sustained rate and its bound of 3 descriptors sent and not credited.
     - Slice front end (Operations and frames, Scrub, When requests meet), interface (Slice ports, Departure time,
       Rate writes against descriptors), RTL patch ``eco/20-scrub-rtl.patch``
   * - The slice bench's ``sustained`` run (one descriptor every two cycles in both frame phases, each for a scrub
       period and one more) and the top bench's ``rated`` run without an allowance for the scrub. Both fail on release
       1.2 and pass on 1.3. The front-end unit bench checks every visit at its memory models.
     - Run record Sustained rate, ``eco/10-sustained-test.patch`` and ``eco/30-scrub-bench.patch``
   * - Review of the change against the documents: no RTL fault, two document errors corrected, one RTL line
       rewritten (the in-flight write match in ``always_comb``).
     - Design review rows E1 to E12, run record Scrub review
   * - The slice bench's ``coarse`` and ``scrub`` runs were extended to catch two surviving mutants of the new draw.
     - Run record Mutant invariants (Release 1.3), ``eco/40-mutant-tests.patch``
   * - The ECO stage: changed endpoints found by the equivalence checker on cut netlists, new cones copied in, dead
       logic swept, new flops on the clock tree and the scan chains, only new cells placed, touched nets rerouted.
     - Run record Slice ECO flow
   * - The timing views that the hand-off delivers come from sign-off's parasitics of the same layout, and the top's
       model check holds 10 ps both ways.
     - Run record Views from sign-off's parasitics, integration notes (Timing with the model)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - Release 1.2 rebuilt
     - pass
     - final DEF, GDS and netlist of both levels equal the sums recorded for release 1.2 (``eco/release_1_2.sha256``)
   * - Whole sign-off of ``pcr_slice_eco``
     - PASS
     - 30 checks passed, ``frozen`` and the lock among them; mutants 26 of 30 over all modules (bar 26) and 17 of
       20 in control logic, by the slice bench alone
   * - Whole sign-off of ``pcr_top_eco``
     - PASS
     - 31 checks passed, ``frozen`` and the level check on the ECO slice's run among them; mutants 26 of 30 and 16
       of 20
   * - Flat timing, both modes, setup at SS, hold at SS and FF
     - pass
     - setup +29.1 ps (func SS), slice to top +72.4 ps and top to slice +81.6 ps; hold +42.7 ps (func SS), +38.2 ps
       (shift SS), +16.6 ps (FF)
   * - Scan shift and four-state reset of both levels
     - pass
     - slice 4 of 4 chains (2,098, 2,106, 2,095 inverted and 2,088 flops); top 20 of 20 chains; 8 of 8 slice and 9
       of 9 top control outputs known after reset
   * - Drop targets
     - pass
     - PLL pins 0.85% VDD, 0.43% VSS; top and slice together 2.24% VDD, 2.02% VSS at most
   * - Cell count and floorplan of both levels
     - pass
     - 42,953 cells a slice and 31,344 at the top routed, SLVT 7.6% and 1.3%; 11 of 11 and 12 of 12 floorplan items

The figures of ``runs/signoff.csv`` were written by the whole runs ``slice_eco_2`` and ``top_eco_1`` in the working
build, and the clean checkout's runs passed their record check against them. The final DEF, GDS and netlist of the ECO slice and the
ECO top's GDS in the clean checkout equal those of the working build (``cmp``).

The DRC deck ran on a sample of 10 µm windows, 42 of the slice's 210 and 202 of the top's 1,008, and found no judged
marker in them. The rest of each die was not checked by the deck.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen`` and the ECO's report)
     - Count
   * - Endpoints whose function changed
     - 741 (705 found by the equivalence checker, 36 new flops)
   * - Cells added
     - 1,880
   * - Cells removed
     - 1,490 (old cones that fed nothing once their endpoints took the new ones)
   * - Cells resized or moved
     - 0
   * - Nets routed again
     - 5,498

What moved
----------

Figures of the whole sign-off runs of release 1.2 (``slice_final_7``, ``top_final_8``) and 1.3 (``slice_eco_2``,
``top_eco_1``) that moved by more than 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Cause
   * - Slice wire length
     - 308,398 µm
     - 328,537 µm
     - The new cones' nets, and every net whose pins the ECO changed or that reached a new cell, routed again around
       the release's wires (5,498 nets). Where markers stayed, nets at them lost their wires and were routed again
       too. How much each part adds was not measured.
   * - Slice wire capacitance
     - 50.5 pF
     - 54.6 pF
     - The same wires.
   * - Slice clock-pin slew at TT
     - 30.8 ps
     - 32.7 ps
     - The 36 new flops hang on existing leaf nets of the clock tree, two a leaf at most, which the ECO does not
       rebuffer.
   * - Slice setup slack (share of the period)
     - +44.1 ps
     - +41.4 ps
     - Moved by 0.2% of the period. The worst path is unchanged in kind (the release's prefetch queue).
   * - Slice simulation time of the bench
     - 4.8 s
     - 20.4 s
     - The ``sustained`` run (527,000 cycles) and the ``scrub`` run's phase of 4.48 million cycles that ages every
       ``last`` past 2\ :sup:`30` ns.
   * - Slice mutants over all modules
     - 27 of 30
     - 26 of 30
     - A new draw, since the sources changed. Its survivors are 16, 29, 32 and 33, each changing no output that a
       legal stimulus reaches (slice bench notes, Mutants left).

The rest (slice power 86.2 to 86.4 mW, cell area, synthesis cells, endpoints, exceptions, bench figures, hold slack,
drop, and every figure of the top, whose layout did not change) moved by less than 2%.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - ``make signoff`` in all (4 layout threads, 8 sign-off jobs), beside the ``--release`` runs
     - 66 min 42 s
   * - ``--release`` run of ``pcr_slice_eco`` (4 jobs)
     - 43 min 35 s
   * - ``--release`` run of ``pcr_top_eco`` (4 jobs)
     - 52 min 16 s
   * - ``make handoff``
     - 11 min 42 s
   * - ``.ci/run`` on a clean checkout of 34190cf, with an empty home, beside a sign-off run of the top
     - 12 min 20 s, 26 passed and 0 failed

Release bars
------------

``signoff run signoff/pcr_slice_eco.toml --release -j 4`` and ``signoff run signoff/pcr_top_eco.toml --release -j 4``
were run on the working build at 45181c1, whose layouts equal the clean checkout's::

    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 3 set aside)
            control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS pcr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
            control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF PASS pcr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The slice is judged by its own bench at a release. Its survivors over all modules are 16, 29, 32 and 33, each
argued in the slice bench notes (Mutants left).

Hand-off
--------

``make handoff`` takes the ECO's build folders and the views written from sign-off's parasitics by default (release
1.2's with ``HANDOFF_FOLDER_pcr_slice=pcr_slice HANDOFF_FOLDER_pcr_top=pcr_top VIEW_PARASITICS=flow``). It wrote 25
files for ``pcr_slice`` and 41 for ``pcr_top``, the drop report has no figure over its limit, and the six comparisons of
the top's models with its layout pass at 10 ps both ways:

.. list-table:: Model minus layout over 283 ports, ps
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - Functional
     - −5.7 (``axi_wvalid`` hold) to +0.9
     - −3.9 to +0.5
     - −2.6 to +0.5
   * - Shift
     - −5.7 (``axi_wvalid`` hold) to +0.8
     - −3.9 to +0.4
     - −2.6 to +0.3

No port is outside 10 ps. The largest difference, ``axi_wvalid`` hold, reads slower in the model and so leaves a
chip's check of that port pessimistic. It was −4.5 and −7.1 ps with release 1.2's views too, so it does not come from
the parasitics, and its cause was not found.

Open at this release
--------------------

* One flow, or flows of one bank, sent at exactly one descriptor every two cycles still lose frame 507 in every
  period, 2 cycles in 1,024, because a bank busy in every frame has no free read cycle (design review row E5). Each
  rate write costs the descriptors behind it 2 cycles at that rate. At 16 ns a cycle the release does not keep up
  with two due entries in every 4-cycle slot, and one-entry slots with gaps go one every 14 cycles once entered
  through a full search.
* The ECO slice's mutant check catches 26 of 30, exactly the bar. Its draw moved between the ECO's first whole run and
  the later ones on the same RTL, for a reason not found; the working build and the clean checkout drew the same
  survivors.
* Gates that the ECO reuses from the release layout are chosen on random patterns; the equivalence check of the
  whole layout stands behind them.
* The released front-end unit bench fails three runs on release 1.2 (it took the clamp limit as 64 halves where the
  default 16 coarse slots give 32); patch 30 corrects it, and the test command runs it on the patched copy only.
* A slot due during a migration that only a full search reaches is covered by the release schedule model, not by a
  directed run (design review row D11). The release schedule model keeps the RTL's structure.
* The SRAM macros have typical views only. The DRC deck judges a sample of windows. The timing models have not been
  read by a chip-level timer, and the hand-off accepts a whole sign-off run whatever its verdict.
