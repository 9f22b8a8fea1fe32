Release during migration
========================

The specification has a fine slot reach the egress pins within 10 cycles of coming due, and the plan gives the slice
cycles 2 and 3 of them. The slice bench's ``starve`` run places two one-entry slots early in half M - 1 (flows 60 and
61, the second 192 ns into the half) and 128 one-entry slots of flow 62 in record M, so that the migration of record
M opens a fine slot in every frame while the second slot comes due. On the RTL before the change it fails::

    ERROR cycle 1836: descriptor 1 released 97 cycles after its slot came due, expected 2
    starve: the slot of flow 61 left 97 cycles after it came due
    BENCH FAIL 1 errors in starve

The release schedule model agreed with the RTL to the cycle, so the delay was the schedule's and not a fault of the
bench.

Cause
-----

The release drops a full search when it is told, in any of the search's three cycles, of an entry that opens an
empty slot, because the search can miss that slot. A migration into empty slots opens one every frame, so every full
search was dropped. A switch into the lookahead's first slot was also held in any cycle with a migration append that
opened a slot, and the lookahead's own searches were cut short by the same openings. The walk therefore could not
reach the second slot, which waited until the migration ended.

Fix
---

The full search now keeps its result when every slot opened during it lies after the slot found. The release keeps
the earliest slot opened since the request (``search_opened``, ``search_open_slot``) and drops the result only when
that slot, or one opened in the result cycle, is at or before the slot found, or when nothing was found. A migration
start still drops the search, because it moves the release position. A migration append that opens a slot holds a
switch only when the slot lies at or before the last slot of the lookahead (the frontier). Such a slot must be walked
first or restarts the lookahead, and a switch in that cycle would leave the frontier behind the new walk. Openings
beyond the frontier are captured or make the lookahead's search stale, as before. The lookahead's searches are
unchanged. The release schedule model of the slice bench follows the same rules, and the starve run joined the
sign-off's run list.

A migration writes only half M, and nothing of half M is released while it migrates, so a full search for any slot
that can be released during a migration is no longer dropped by it.

Results
-------

Runs on the old RTL are in ``build/before`` and those on the changed RTL in ``build/after``, each with the release
schedule model of its own RTL, in Verilator with one thread a run. The starve run was repeated with other slot counts in record M (``+entries``)
and start times of the second slot (``+lead_ns``).

.. list-table:: Cycles from the second slot coming due to ``rel_valid``
   :header-rows: 1

   * - Entries in record M
     - Second slot at
     - Before
     - After
   * - 128
     - 128 ns
     - 154
     - 2
   * - 128
     - 192 ns (``starve``)
     - 97
     - 2
   * - 128
     - 320 ns
     - 2
     - 2
   * - 64
     - 128 ns
     - 28
     - 2
   * - 64
     - 192 and 320 ns
     - 2
     - 2
   * - 16
     - 128, 192 and 320 ns
     - 2
     - 2

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Released before
     - Released after
     - Status after
   * - ``basic``
     - 79,874
     - 79,874
     - 570
     - 570
     - Pass
   * - ``throughput``
     - 17,644
     - 17,650
     - 8,256
     - 8,256
     - Pass
   * - ``coarse``
     - 105,399
     - 101,159
     - 6,964
     - 6,964
     - Pass
   * - ``scrub``
     - 273,503
     - 273,503
     - 1,270
     - 1,270
     - Pass
   * - ``reset``
     - 8,362
     - 8,362
     - 32
     - 32
     - Pass
   * - ``random +seed=1``
     - 25,777
     - 25,173
     - 2,720
     - 3,497
     - Pass
   * - ``random +seed=2``
     - 24,622
     - 25,588
     - 2,693
     - 2,622
     - Pass
   * - ``bypass``
     - 38,014
     - 38,014
     - 6,674
     - 6,674
     - Pass
   * - ``rated``
     - 34,994
     - 34,994
     - 11,752
     - 11,752
     - Pass
   * - ``starve``
     - 16,287
     - 16,287
     - 130
     - 130
     - Pass (Fail before)

All nine runs passed before and after, every one with 0 differences from the release schedule model. The nine
simulate 676 µs before and 671 µs after, and the sign-off's design and bench checks (``build/so_bench``) passed
with all ten runs in 38 s, build included. ``random`` with seeds 3 to 14 also passed on the changed RTL with its
assertions. The changed bench fails ``coarse``, ``random +seed=1``, ``throughput`` and ``starve`` on the old RTL
(``build/cross``), which shows that the model follows the new rules. With only the switch rule of the old RTL put
back, the model reports differences in ``throughput``, ``coarse``, both ``random`` runs, ``rated`` and ``starve``
(``build/mut/noswitch``), so the runs also reach the new switch rule.

All ten runs also pass in the four-state simulator with 0 differences (``build/four_state``). As in earlier runs,
its ``coarse`` and ``random`` runs send other descriptors than Verilator's.

The top bench's twelve runs pass on the changed RTL (``build/top_runs``), and its ``latency`` run gives
``FIGURE due_to_egress_cycles 8``. ``make proofs`` gives the expected PASS and FAIL of its two tasks.

Mutants
-------

The sign-off's mutant netlist was made from the old RTL, so the three mutants that only the release schedule model
catches were made again by hand on copies of the changed RTL, each with the same change, and built without
assertions as the mutant check reads the RTL (``build/mut``). An unchanged copy built the same way passes all ten
runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail
     - First error
   * - 25, low mask of the second search level wrong at offset 5
     - ``coarse``
     - ``ERROR cycle 40227: release schedule: descriptor 1829 released, none in the model``
   * - 95, ``search_closed`` stuck at 1
     - ``coarse``, ``scrub``, ``random +seed=1``, ``bypass``, ``rated``
     - ``ERROR cycle 19659: release schedule: no release, the model releases descriptor 302`` (``coarse``)
   * - 15, ``stage1_fine`` read as 0 in ``ins_busy_half``
     - ``coarse``
     - ``ERROR cycle 17986: release schedule: evt_migrate is 1, model 0``

Mutant 95 no longer fails ``random +seed=2``.

Not checked
-----------

The change adds two 26-bit compares ahead of the release state and of the switch. Synthesis of the changed slice
(``build/pcr_slice/synth``) meets the clock by its own estimate of the layout with 2 ps to spare (35,662 cells), and
none of its 20 worst paths ends in the release. The layout, sign-off timing and the sign-off's mutant, coverage and
netlist checks were not run on the change, so its timing after placement is not known.
