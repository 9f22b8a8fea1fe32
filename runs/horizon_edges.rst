Horizon edges at 32 slots
=========================

The derivative paces up to 0.52 ms ahead: 32 coarse slots of 16.4 µs, each two half-lists, so ``L`` lies 64 halves
past M and a departure at or beyond it is clamped to ``L`` - 1 ns (Fansipan-PCR interface, section Departure time).
Until this change the RTL, the slice bench, the top bench, the front-end unit bench and the reference model all took
16 slots, and only the first seven runs of the slice bench had once been tried at 32 (runs: Coarse slot count). The
benches now state the slot count once each (``COARSE_SLOTS`` = 32, from which ``HORIZON_HALVES`` = 64 and the release
schedule model's 64 records follow), the model's ``COARSE_SLOTS`` is 32, and the check cases are built from it.

Runs at the edges
-----------------

The slice bench drives ``now`` itself, so it can hold ``now`` still with M known and make every departure exact.
Its new ``horizon`` run has three phases, each after a ``rst`` and each also a run of its own (Slice bench, section
Runs). The sign-off list takes the combined run, because the slice bench's list then holds twelve runs, the most
the sign-off allows.

.. list-table::
   :header-rows: 1

   * - Phase
     - What it does
     - Result at 32 slots
   * - ``horizon_last``
     - Departures at the first instant of the last coarse slot (half M + 62), 4 µs into half M + 63 and at
       ``L`` - 1/256 ns, with ``now`` slowed to 4 ns a cycle for the last four halves
     - All three released exactly 2 cycles after their slots came due, no clamp. The last leaves at 868,351 ns with
       ``L`` at 868,352 ns.
   * - ``horizon_clamp``
     - Departures at ``L`` - 1 ns and at ``L``, a 65,535-byte descriptor at 255.99 ns/B with one byte and zero bytes
       behind it, then the same flow again three halves later
     - Exactly 3 clamps, then 4. The six descriptors at ``L`` - 1 ns came due in cycle 25,758 and left in cycles
       25,760 to 25,770, one a frame, in flow order.
   * - ``horizon_cascade``
     - Two chain entries and one entry of a flow of its own in each of the 64 records, the wheel turned at 64 ns a
       cycle, 24 offers one every two cycles around each record's migration start
     - 1,536 offers sent at most 1 cycle late, all 1,728 descriptors migrated and released at most 5 cycles after
       their slot came due beyond 2 cycles for each release in between

At 16 slots
-----------

The runs were committed before the RTL changed (cc53cb1) and run on the 16-slot RTL: all three phases as runs of
their own in a scratch build with the slice's assertions, and the combined run in the sign-off's bench check
(``signoff run signoff/pcr_slice_c32.toml --only design,bench -j 4 --out build/so_slice16``). The RTL clamps at the
16-slot ``L`` (606,208 ns with M = 42), a whole 0.26 ms short of the bench's::

    horizon_last
    ERROR cycle 2490: evt_clamp for descriptor 0, which cannot be clamped
    ERROR cycle 2530: last coarse slot: 6 clamps (0 certain), expected 0
    ERROR cycle 3618: descriptor 1 of flow 900: rel_time 606207 ns outside 851968 to 851968 ns

    horizon_clamp
    ERROR cycle 2530: clamp: 6 clamps (3 certain), expected 3
    ERROR cycle 2974: clamp after M moved: 7 clamps (4 certain), expected 4
    ERROR cycle 3966: descriptor 1 of flow 910: rel_time 606207 ns outside 868351 to 868351 ns

    horizon_cascade
    ERROR cycle 2612: evt_clamp for descriptor 64, which cannot be clamped

    sign-off bench check
    fail run/test=horizon: BENCH FAIL 20 errors in horizon, after: ERROR cycle 2490: evt_clamp for descriptor 0, which cannot be clamped

The cascade phase stops at 20 errors while its records are still being filled, so on the 16-slot RTL it fails on
the clamp of the far records and never reaches the turn of the wheel. In the same check ``coarse`` and both
``random`` runs fail as well, on the horizon that the bench now takes.

Mutants after the change
------------------------

The first function run at 32 slots (``build/so_slice`` at b3bd1e0) caught 25 of 30 mutants over all modules, one
short of the bar. Mutant 25, the second search level's low mask wrong at offset 5, had been caught at 16 slots by
the uneven-gap phase of ``coarse`` only because its random spread of slots met the case. At 32 slots that phase no
longer meets it, while three of eight other seeds of the phase still do. The mutant changes the result of a lookahead
search that wraps within its group to the walk's own slot at offset 5 while that slot closes, so that the design
searches once more and the later slot, reached by a full search, leaves 2 cycles later than in the mutant. The new
last phase of ``basic`` sets that case up in 32 rounds, holding the release credit back and returning it 2 to 9
cycles after the first slot's ``ins_credit``. On the mutant build ``basic`` fails with::

    ERROR cycle 80575: release schedule: descriptor 638 released, none in the model

The top bench lost two control mutants, both of records beyond the sixteenth slot: record 46 of slice 1 (96) and
record 45 of slice 3 never cleared after migrating (101). At 16 slots the second round of ``records`` used about
half of the records a second time, at 32 slots no record was used twice. A third round once the first two have drained
uses all 64 again, and both mutants now fail ``records`` (``83 descriptors not sent 40000 cycles after the last was
offered``, then ``slice 1 MIGRATE 17445, expected 394 to 401``).

Figures at 32 slots
-------------------

The function checks ran at 84b94aa as ``signoff run signoff/pcr_slice_c32.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so_slice`` and the same with ``signoff/pcr_top_c32.toml`` and
``--out build/so_top``. The slice's bench check runs the slice bench, while its coverage and mutant checks also run
the top bench as the extra bench and report the slice bench's own figures beside. Both levels were then run with
``--release`` (``build/so_slice_rel``, ``build/so_top_rel``), where the slice's bars count its own bench alone.
Lock, design, bench, coverage and mutants pass in all four runs. The release runs end in ``SIGNOFF FAIL`` only
because this working folder holds no synthesis or layout, so every check that needs one fails with ``there is no
file``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 slots, release 1.3
     - 32 slots, b3bd1e0
     - 32 slots, 84b94aa
     - 32 slots, 84b94aa, ``--release``
   * - Slice bench runs passed
     - 12 of 12 (``build/so_bench_40``)
     - 12 of 12
     - 12 of 12, 27.2 s of simulation
     - 12 of 12
   * - Slice lines, branches (own bench)
     - --
     - 99.4 %, 99.2 %
     - 99.4 %, 99.2 %
     - 99.4 %, 99.2 %
   * - Slice mutants, all (own bench)
     - 26 of 30
     - 25 of 30 (83.3 %)
     - 27 of 30 (90 %), mutant 20 proved equivalent
     - 26 of 30 (86.7 %), mutant 20 undecided
   * - Slice mutants, control (own bench)
     - 17 of 20
     - 17 of 20 (85 %)
     - 17 of 20 (85 %)
     - 17 of 20 (85 %)
   * - Top bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12, 9.1 s of simulation
     - 12 of 12
   * - Top lines, branches
     - --
     - passed, figures not kept
     - 98.0 %, 97.2 %
     - 98.0 %, 97.2 %
   * - Top mutants, all
     - 26 of 30
     - 26 of 30
     - 26 of 30 (86.7 %)
     - 26 of 30 (86.7 %)
   * - Top mutants, control
     - 16 of 20
     - 14 of 20
     - 16 of 20 (80 %)
     - 16 of 20 (80 %)

Mutant 20 forces bit 5 of a difference whose sign alone the release's slot comparison reads (Slice bench, section
Mutants left, where it is mutant 21). The sign-off's proof found it equivalent in one run and ran out of
time in the other, so the slice's figure over all modules is 27 or 26 of 30 by the run. The slice's survivors are
then 29 and 32 (link queue count kept and addresses cleared by ``rst``), 33 (bit 9 of the walker's stage B pointer)
and, in control logic, 92, 97 and 102, each argued in the same section. The top's are 0, 22, 23 and 27 over all
modules and 91, 98, 108 and 111 in control logic. The first five are argued in Verification, section Mutants, and
98, 108 and 111 are not argued.

The front-end unit bench passes its 8 runs (``tests/unit/slice_front/run.sh``), the back-end unit bench its 8
(``tests/unit/slice_back/run.sh``, 500 descriptors in and out a thousand cycles, 242 cycles for 120 one-entry
slots) and the top's unit benches their 9 (``tests/unit/top/run.sh``), all at 84b94aa. The reference model's check
and self-test pass. ``horizon`` and ``basic`` also pass in the four-state simulator, with the same counts as in
Verilator.

Not checked
-----------

* Of the slice bench's runs only ``horizon`` and ``basic`` were repeated in the four-state simulator at 32 slots.
* ``sustained`` is not in the main line's sign-off list, which was already the case before this change, and the list
  has no room left for it or for another run. It passes at 32 slots when run by hand in a build with the slice's
  assertions.
* Layout, gate-level simulation and timing at 32 slots belong to the layout's own runs and were not part of this
  work.
* The ``coarse`` run of the top bench clamps only in its release stall case (two descriptors a slice at 32 slots,
  three at 16). Its random part reaches no clamp at either size.
