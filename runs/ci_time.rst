Time of the test command
========================

``make test`` ran its steps one after another and took about 36 minutes on a clean checkout, against an aim of 20.
Its steps fall into five groups that share no files: the function checks of each level (lock, design, bench,
coverage and mutants), the slice's flow to placement with its equivalence, early sign-off, floorplan and cell count
checks, the top's synthesis with its early sign-off and cell count, and the recorded cases of the project's own
checks. Commit 40b0ffc runs the groups side by side at fixed thread counts (4 for the slice's function checks, 6 for
the top's, 4 for each flow) and prints each group's time.

The landing of that commit passed CI in 105 s, which is far too short for the mutant checks. The function
groups were written as a pattern rule (``test-function-%``), and make never tries an implicit rule for a target
declared phony, so both groups printed "Nothing to be done" and ran no check. The summary counted only the steps
that had written a verdict, so nothing failed. Commit d496a32 gives the two groups a static pattern rule and makes
every group that does not write its end mark a failure. The new check was seen to fail on a group name with no
rule::

    FAIL  test-function-nolevel (the group never reached its end)
    make test: 9 passed, 1 failed

A clean checkout of d496a32, run as CI runs it (empty home folder, ``.ci/run``), then gave::

    test-function-pcr_slice: 388 s
    test-function-pcr_top: 525 s
    test-layout-pcr_slice: 110 s
    test-layout-pcr_top: 49 s
    test-cases: 8 s
    make test: 19 passed, 0 failed
    21 passed, 0 failed
    real    8m47.356s

.. list-table::
   :header-rows: 1

   * - Run
     - Steps that ran
     - Time
   * - Steps in sequence (before 40b0ffc)
     - all
     - about 36 min
   * - Groups side by side, pattern rule (40b0ffc)
     - all but the function checks of both levels
     - 105 s
   * - Groups side by side, static rule (d496a32)
     - all
     - 8 min 47 s

The top's function group, and in it the mutant check, is now the longest path. The slice's mutant check reports
OPEN, as its pending row allows, so the function step passes while the slice stays short of its bar.
