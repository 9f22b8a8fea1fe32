Bench runs on earlier releases
==============================

Several runs of the slice bench, the top bench and the front-end unit bench were written to fail on an earlier
release or on a faulty copy of the RTL, and passed once the fix went in. The main line now holds release 2.1's
function at ID revision 0x03, and these runs must still fail on the copies they were written against, for the reason
that their run records give. Sign-off's faults check keeps them so. Two configurations carry the faults:
``signoff/pcr_slice_c32_history.toml`` judges the slice by its own bench, and ``signoff/pcr_top_c32_history.toml``
the top by the top bench. Each fault plants one patch from ``tests/history`` in a copy of the project and must turn
the named run from passing to failing.

A run in sign-off's run list is named as the fault's item (``bench:run/test=rated``). A run outside that list is the
fault's command, which must pass on the clean copy and fail on the planted one with the given text:

* ``make history-slice-<run>`` runs one run of the slice bench (``sustained``, ``horizon_last``, ``horizon_clamp``,
  ``horizon_cascade``) in the four-state simulator (``tools/``), with the design's and the bench's files as the
  design file lists them, and passes on ``BENCH PASS`` with no error line.
* ``make history-unit-<run>`` runs the front-end unit bench's ``run.sh`` on the copy and judges one of its runs
  (``scrub``, ``sustained``, ``hold_round``).

``tests/history/failing_lines.py`` then reads both faults runs and prints, for each fault, the first failing line of
its run and the first line of the kind that the run record gave. It fails when a fault was not caught or when no
line of that kind was printed, so a run that fails for some other reason is not taken as kept.

Copies
------

An earlier release cannot be run whole against today's benches. Releases up to 1.3 have 16 coarse slots, and
releases up to 1.2 take frame 0 of every 512 for the scrub, which the benches' scrub models flag in nearly every
run. With the whole RTL of release 1.0, 1.1 or 1.2 in a scratch copy of the main line, sign-off's bench check of the
slice (``--only design,bench``) passed none of the 12 runs. In 8 of them the first line was the scrub's::

    ERROR cycle 295: cfg_credit of a rate write driven in cycle 25 came in cycle 294, expected 292 (frame 0)

``rated`` failed first on ``release schedule: ins_credit is 0, model 1`` in cycle 2340 and never printed a late
migration on release 1.0. ``starve`` on release 1.1 still printed its recorded line after the scrub's. Each copy is
therefore today's RTL with only the logic that the fix changed put back:

.. list-table::
   :header-rows: 1

   * - Patch
     - Written against
     - What the copy changes
   * - ``release_1_0_start_rule``
     - Release 1.0 (bbc9257)
     - 2f8f9f4 reversed: every insertion in stage 1 holds the migration start back a frame
   * - ``release_1_1_release``
     - Release 1.1 (1da663b)
     - 16229b4 reversed, so that ``pcr_release`` equals release 1.1's: a full search is dropped and a switch is held
       for every migration opening
   * - ``release_1_2_scrub``
     - Release 1.2 (6bc1ea6)
     - ``pcr_slice_in``, ``pcr_flow_state`` and ``pcr_slice`` of release 1.2, with ``COARSE_SLOTS`` kept at 32: the
       scrub takes frame 0 of every 512 for all four banks
   * - ``coarse_slots_16``
     - The 16-slot RTL
     - 185539b reversed: ``COARSE_SLOTS`` is 16 in the four modules
   * - ``release_2_0_scrub``
     - Release 2.0 (7c55fa5)
     - ``pcr_slice_in`` of release 2.0: frame 507 is taken in every period with a bank left. The slice then equals
       release 2.0's apart from the elaboration check of row C2, and the top keeps ID revision 0x03.
   * - ``release_search_d11``
     - Design review row D11
     - ``open_found`` is ``search_opened`` or ``open_any``, with release 1.2's switch rule kept
   * - ``release_due_early``, ``release_position_skip``, ``release_no_credit``, ``release_no_hold``,
       ``release_due_late``
     - Faulty copies of the release check (early, skip, credit, hold, late)
     - As Release schedule check, section Check on faulty copies, gives them. The hold copy also drops the walk
       invariant of ``pcr_release``, which stops the run before the bench's checks (see below).

The sixth copy of the release check is the D11 copy.

Results
-------

Every fault was caught, and every run passed on the clean copy. The slice's runs on the clean copy gave ``PASS  bench
15 of 15 items passed, 80 s``, the top's ``PASS  bench 16 of 16 items passed, 60 s``, and the seven commands each
passed. The table gives the line of the recorded kind in each failing run, and the first failing line where another
came first. The cycle of a line on a patched copy can differ from the record, because the benches gained phases
since.

.. list-table::
   :header-rows: 1

   * - Run
     - Copy
     - How it was run
     - Failing line now
     - Line recorded then
   * - Slice ``rated``
     - Release 1.0's start rule
     - ``bench:run/test=rated``
     - ``ERROR cycle 4958: release schedule: evt_migrate is 0, model 1``, 20 times, which stops the run
     - ``ERROR cycle 32123: rated 900 MHz: entry 1 of half 3 migrated in cycle 5426, due by cycle 4979 from a
       start by cycle 4969`` (Rated-rate migration)
   * - Top ``rated``
     - Release 1.0's start rule
     - ``bench:run/test=rated`` of the top
     - ``rated 900 MHz: record of half 2, SLICE1_MIGRATE 0 in cycle 7435, at least 4 due from a start by cycle
       7407``, after ``an offer in cycle 14770 waited 59 cycles, at most 4 allowed``
     - ``rated 900 MHz: record of half 2, SLICE1_MIGRATE 0 in cycle 7435, at least 2 due from a start by cycle
       7413`` (Rated-rate migration)
   * - Slice ``starve``
     - Release 1.1's release
     - ``bench:run/test=starve``
     - ``ERROR cycle 1836: descriptor 1 released 97 cycles after its slot came due, expected 2``, after the
       schedule model's ``no release, the model releases descriptor 1`` in cycle 1740
     - The same line (Release starved by migration)
   * - Slice ``sustained``
     - Release 1.2's scrub
     - ``make history-slice-sustained``
     - ``ERROR cycle 1318: sustained phase 0: 4 descriptors sent and not credited, at most 3``, after ``cfg_credit
       of a rate write driven in cycle 25 came in cycle 294, expected 292 (frame 0)``
     - The same line (Sustained rate)
   * - Slice ``horizon``
     - 16 slots
     - ``bench:run/test=horizon``
     - ``ERROR cycle 2490: evt_clamp for descriptor 0, which cannot be clamped``
     - The same line (Horizon edges at 32 slots)
   * - ``horizon_last``, ``horizon_clamp``
     - 16 slots
     - ``make history-slice-horizon_last``, ``-horizon_clamp``
     - ``ERROR cycle 2490: evt_clamp for descriptor 0, which cannot be clamped``, and in ``horizon_clamp`` then
       ``clamp: 6 clamps (3 certain), expected 3``
     - The same lines
   * - ``horizon_cascade``
     - 16 slots
     - ``make history-slice-horizon_cascade``
     - ``ERROR cycle 2612: evt_clamp for descriptor 64, which cannot be clamped``
     - The same line
   * - Slice ``throughput``, ``coarse``, ``scrub``, ``bypass``, ``rated``
     - Release 2.0's scrub
     - ``bench:run/test=...``
     - ``release schedule: ins_credit is 0, model 1`` in cycles 86298, 126359, 274714, 2330 and 3354, each
       followed 2 cycles later by ``no ins_credit in cycle C, but the front end must issue a descriptor``
     - The same lines in the same cycles (Scrub hold)
   * - Top ``rate_write``
     - Release 2.0's scrub
     - ``bench:run/test=rate_write`` of the top
     - ``RATE_FLOW write taken in cycle 94459 (frames from 268): axi_bvalid rose in cycle 94475, expected 94473``
     - The same line
   * - Unit ``scrub``, ``sustained``, ``hold_round``
     - Release 2.0's scrub
     - ``make history-unit-scrub``, ``-sustained``, ``-hold_round``
     - ``frame 507 of period P visits banks B (scrub_banks B), expected 0000 with banks 0000 left`` in cycles 18691,
       534787 and 6403
     - The same lines in the same cycles
   * - Slice ``starve`` (its ``search`` part)
     - D11
     - ``bench:run/test=starve``
     - ``ERROR cycle 18117: descriptor 259 released 96 cycles after its slot came due, expected 2`` and the release
       check's ``flow 61 ... (sent 129) released in cycle 18116, its slot came due in cycle 18020``, after the
       schedule model's ``evt_migrate is 1, model 0`` in cycle 17915
     - ``descriptor 129 released 96 cycles after its slot came due, expected 2`` (``search`` alone, Release
       schedule check)
   * - Slice ``coarse``
     - D11
     - ``bench:run/test=coarse``
     - ``release schedule: no release, the model releases descriptor 52``, until the model stops the run
     - Release check: ``released in cycle 18589, 24 cycles after the release before``
   * - Slice ``random +seed=1``
     - D11
     - ``bench:run/test=random,seed=1``
     - ``release check: flow 0 handle ac6900002 (sent 2) released in cycle 352, 18 cycles after the release before,
       known and due since then (bound 14 with 0 migration starts)``
     - The same line
   * - Slice ``basic``
     - early
     - ``bench:run/test=basic``
     - ``release check: flow 1 handle 533f00000 (sent 0) released in cycle 315 before its slot``, the first line
     - The same line
   * - Slice ``basic``
     - skip
     - ``bench:run/test=basic``
     - ``release check: flow 48 handle 5bd400177 (sent 375) released in cycle 73621 ahead of the descriptor sent 374
       of its flow``
     - The same line
   * - Slice ``start``
     - skip
     - ``bench:run/test=start``
     - ``not drained within 4000 cycles: 2 descriptors unreleased, 0 unsent``, then the model stops the run
     - Release check: ``10 descriptors sent since rst were never released``
   * - Slice ``basic``
     - credit
     - ``bench:run/test=basic``
     - ``release check: flow 51 handle e0bd00222 (sent 546) released in cycle 79372 with no release credit held in
       cycle 79371``, the first line
     - The same line
   * - Slice ``basic``, ``coarse``
     - hold
     - ``bench:run/test=basic``, ``coarse``
     - ``release check: flow 48 handle ce6e00176 (sent 374) released in cycle 73405 ahead of the descriptor sent 373
       of its flow``, and in ``coarse`` a release in cycle 25881 after a later slot's
     - The same line in ``basic``, and in ``coarse`` the slot order in cycle 35863
   * - Slice ``basic``
     - late
     - ``bench:run/test=basic``
     - ``release check: flow 1 handle 31fa00001 (sent 1) released in cycle 431, its slot came due in cycle 428 and
       the interface gives d + 2``
     - The same line

Runs on the patched copies end in ``BENCH FAIL`` lines such as::

    caught by bench:run/test=starve: BENCH FAIL 2 errors in starve, after: ERROR cycle 1740: release schedule: no
      release, the model releases descriptor 1
    caught by bench:run/test=horizon: BENCH FAIL 20 errors in horizon, after: ERROR cycle 2490: evt_clamp for
      descriptor 0, which cannot be clamped
    the command exited with 2 and printed 'descriptors sent and not credited, at most 3'

The release schedule model now follows the fixed release, so on most copies its difference is the first line, and
the kind of line recorded follows it. A late release shows in the model as ``no release, the model releases``, and a
late migration as ``evt_migrate is 0, model 1``.

Repeating the runs
------------------

From the project's root, one faults run at a time::

    signoff run signoff/pcr_slice_c32_history.toml --only faults -j 3 --out build/history_slice && signoff run signoff/pcr_top_c32_history.toml --only faults -j 3 --out build/history_top && tests/history/failing_lines.py build/history_slice build/history_top

.. list-table::
   :header-rows: 1

   * - Configuration
     - Faults
     - Faults check
   * - ``pcr_slice_c32_history``
     - 25 (18 bench runs, 7 commands)
     - ``PASS  faults  25 of 25 items passed, 533 s``
   * - ``pcr_top_c32_history``
     - 2
     - ``PASS  faults  2 of 2 items passed, 124 s``

The whole command took 10 min 59 s, and ``failing_lines.py`` ended with ``27 passed, 0 failed``. It was run on the
history branch with the configurations, patches and script as committed. An earlier run of each configuration, with
the same faults but for the hold copy's walk invariant, took 9 min 24 s and 2 min 9 s.

Not reproduced
--------------

* The slice bench's ``rated`` run on release 1.0's start rule no longer reaches its own check. The release schedule
  model, which takes today's start rule, stops the run at its 20th difference in cycle 4996, while the rated check
  judges its records at the end of the phase (cycle 32123 in the record). The model's lines name the same late
  migration, and the top bench, which has no model, prints the recorded line.
* On the D11 copy ``coarse`` stops on the model's 20 late releases before the release check speaks, and on the skip
  copy ``start`` stops on the model after the bench's drain check, before the check counts the stranded
  descriptors. The record's builds had the bench's and the model's error limits raised, which is a change of the
  bench. Here the benches run as they stand, with their limits of 20.
* With the walk invariant of ``pcr_release`` in place, the hold copy stops on that assertion
  (``pcr_release.sv:762``) after the model's first lines and before the release check's (first faults run of the
  slice). The record's copies were built without assertions, so the patch takes out that one invariant with the
  hold.
* ``rated`` on release 1.2's scrub (top bench, Sustained rate) and the record's other lines on the D11 and faulty
  copies that name runs not listed above were not planted. On release 2.0 the top's ``axi_regs`` and ``reset_*``
  runs fail on the ID revision, not on the scrub, and the reference model's cases are not a bench run, so neither is
  kept here.
* ``sustained`` and the horizon phases run in the four-state simulator, since sign-off's run list holds twelve runs
  already. The records ran them in sign-off's bench check and in a Verilator build with the slice's assertions.
