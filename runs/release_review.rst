Release review
==============

The change of the release since release 1.1 (run record Release during migration) keeps a full search result beside
openings after the slot found, counts openings as stale only for the lookahead's searches, and holds a switch only for
a migration opening at or before the frontier. It was reviewed in the slice bench with the RTL unchanged, and the
cases it was judged on are rows D3 to D11 of the design review. No fault of the RTL was found, but the ``starve``
run does not reach the kept full search that row D1 first gave it as its cover. D1 now names the release schedule
model, whose ``coarse`` run fails on a copy with the old search rule.

Checker
-------

The bench's own checks judge every release at the ports, and the release schedule model compares it to the cycle.
The model follows the same rules as the RTL, so a checker was bound to ``pcr_slice`` in a scratch build
(``build/review``) to judge the two rules against the fine wheel's occupancy bitmap, which neither rule reads.

.. list-table::
   :header-rows: 1

   * - Event
     - Check
   * - Full search result taken
     - The slot found is occupied, and no slot from the release position up to it is occupied or opened in that
       cycle. An empty result is taken only with the bitmap empty.
   * - Switch
     - No slot between the walk and its new slot is occupied or opened in that cycle, and the lookahead does not
       restart in that cycle.
   * - Any cycle
     - A search in flight outside the state that requested it is already stale or made stale in that cycle.

The checker also counts the cases of the review, so that each one is known to have been reached.

Results
-------

The build is the sign-off's Verilator command with the checker added. All 51 runs pass, with no checker error and no
difference from the release schedule model: the eleven runs of the sign-off's bench check, ``random`` with seeds 3 to
30, and ``starve`` with 16, 64 and 128 entries and the second slot 128, 192, 320 and 640 ns into the half. The
sign-off's design and bench checks pass on the branch (``build/so_bench``)::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        14 of 14 items passed, 27 s

``starve`` was also run without the checker with 16, 32, 64, 96 and 128 entries and the second slot 64, 128, 160,
192, 256, 320, 448, 640 and 1,024 ns into the half. The slot of flow 61 leaves 2 cycles after it came due in all 40
cases from 128 ns. At 64 ns the two early slots fall into one slot, and the run fails on the bench's own condition
that both are held to the exact latency::

    ERROR cycle 16287: descriptor 0 not held to the exact latency

The four-state simulator ran ``reset``, ``basic``, ``coarse``, ``starve`` and ``random`` seeds 3 and 4 with the
checker, and all pass with no checker error.

.. list-table:: Cases reached in the 51 runs
   :header-rows: 1

   * - Case
     - Count
   * - Full search results kept (slot, empty)
     - 16,720, 521
   * - Kept with an opening during the search, in the result cycle, both
     - 3,288, 1,380, 514
   * - Kept after an opening in the request cycle
     - 1,093
   * - Kept with a found slot in the next 256 slots
     - 278
   * - Dropped for an opening before the slot found, of that slot, with nothing found
     - 811, 53, 316
   * - Searches in which the position moved (none kept)
     - 1,282
   * - Migration starts in a result cycle
     - 138
   * - Insertion and migration openings during a full search
     - 2,359, 2,565
   * - Closes in the search state
     - 0
   * - Switches beside a migration opening beyond the frontier (with a capture, on a close)
     - 1,252 (41, 298)
   * - Switches on close held by a migration opening at or before the frontier
     - 29

Checks seen to fail
-------------------

Two copies of the release were broken in the scratch build and run on the nine named runs and ``random`` seeds 1 to
30.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs that fail
     - First errors
   * - ``search_opened`` left out of ``open_found``
     - 34 of 39
     - ``PROBE ERROR: kept slot 65 skips occupied slot 61 (position 60)`` and ``ERROR cycle 3729: flow 5 released
       descriptor 29 ahead of 25`` (``basic``)
   * - Switch never held for a migration opening
     - 24 of 39, 8 of them on the release's assertion that keeps the lookahead after the walk
     - ``PROBE ERROR: restart in the cycle of a switch from 5495 to 5563`` and ``ERROR cycle 21120: flow 1023
       released descriptor 3399 ahead of 3366`` (``random +seed=22``)

``starve`` passes on both copies, so it alone does not tell either rule from the change.

Cover of the kept full search
-----------------------------

In ``starve`` the checker counts no full search result kept beside an opening. The slot of flow 61 is already in the
lookahead, and the walk reaches it by a switch on close in the cycle of a migration opening beyond the frontier, which
is the new switch rule. A third copy drops a full search for any opening in its three cycles, as the release did
before the change, and keeps the new switch rule. On it ``starve`` leaves the slot 2 cycles after it came due at 16,
32, 64, 96 and 128 entries with the second slot 128 to 1,024 ns into the half, 40 cases. The named runs
``basic``, ``bypass``, ``reset``, ``starve`` and ``throughput`` pass, and the others fail only on the release
schedule model, first in ``coarse``::

    ERROR cycle 7863: release schedule: no release, the model releases descriptor 52

A scratch variant of ``starve`` placed flow 61 in half M - 1 only after record M had begun to migrate, 0 to 15
cycles later. The slot left 2 cycles after it came due in all 16 cases on the changed RTL and on the third copy,
because the insertion was loaded directly while the walk stood at an unreleased slot of half M. The kept full search
is therefore covered by the release schedule model alone, which follows the same rule.

Not checked
-----------

No run shows a slot that misses the ten-cycle bound without the kept full search (row D11). The wrap of slot
numbers is judged by reading only, because the bench starts ``now`` at zero after every reset. No
directed case was written, as the random runs reach every case above. The top bench, the layout and the sign-off's
other checks were not run for this review.
