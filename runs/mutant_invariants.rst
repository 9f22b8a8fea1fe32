Mutant invariants
=================

The mutant check of both levels stays below its bar of 26 of 30, and most of its survivors are claimed to change no
output or to need an event that no legal stimulus makes. Such a claim must be shown by a proof or by an assertion
armed in every run. The mutant check reads the RTL without assertions, so these assertions stand for the arguments
in the bench runs and cannot raise the caught counts. The RTL is frozen, and this record is the reason for the
assertion-only code added to it.

What was added
--------------

Three groups of assertions were added at the end of the slice modules, next to the existing checks and armed by the
same flag (three cycles of ``rst`` in a row). The arguments they keep are given with the slice bench (Slice bench,
section Mutants left) and the verification plan (Verification, section Mutants).

.. list-table::
   :header-rows: 1

   * - Group
     - Module
     - Assertions
     - Survivors
   * - ``queue invariants``
     - ``pcr_desc_store``
     - no link queued, read or allocated from the second cycle of ``rst`` to the tenth after it; every queue empty
       in the first cycle after ``rst``; never four writes in a queue; no finished refill from the bypass
     - slice: queue count kept and queue addresses cleared by ``rst``; top: fourth entry of the wrong bank, refill
       from the wrong bank's bypass
   * - ``record invariants``
     - ``pcr_coarse_wheel``
     - no record empty when it finishes; migration write and commit carry the pointer issued one and two cycles
       earlier
     - slice: record 23's head, stage B pointer bit 9; top: record 15's head
   * - ``walk invariants``
     - ``pcr_release``
     - no head insertion or migration opens a slot earlier than a walk slot that has released
     - top: ``skipped`` held at reset, and the control survivor with ``direct_load`` inverted in the skip condition

The slice was synthesized again (``make synth-pcr_slice``). The netlist is byte for byte the one synthesized before
the change (SHA-256 ``c9d0f934...``), and the register record lists the one new counter as removed::

    u_desc_store/since_rst[0]	removed	-	-	-	unused
    Note: [FLOW-040] 35191 cells, 8324 of them registers, area 12506.7

A proof stands for a survivor of an earlier run, bit 5 of the difference in the release's slot comparison forced
high. ``make proof-release-sign`` proves with sby that the comparison reads only the sign bit::

    SBY [build/proof/release_sign_sign_bit] DONE (FAIL, rc=0)
    SBY [build/proof/release_sign_low_bit] DONE (PASS, rc=0)

The second task forces the sign bit and is expected to fail. Without that expectation it ends with ``DONE (FAIL,
rc=2)``.

Checks seen to fail
-------------------

Each assertion was made to fail on a copy of the RTL broken for it, outside the repository. Verilator builds the
benches as the sign-off does and stops at the first failed assertion. The four-state simulator ran the slice bench
and reported every failure as an ``ERROR`` line with a non-zero exit code.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Copy
     - Verilator runs stopped by it
     - Four-state run
   * - No link traffic around ``rst``
     - placement starts without a queued descriptor
     - all 19
     - ``basic``
   * - Queues empty after ``rst``
     - queue count reset to 1
     - all 19
     - ``basic``
   * - Never four writes in a queue
     - a queue drains only above two, and the room check is removed
     - slice ``throughput``, ``bypass``
     - ``bypass``
   * - No refill from the bypass
     - refill match over all four entries (Verilator), refill match always true (four-state)
     - slice ``coarse``, ``random`` (both seeds)
     - ``bypass``
   * - No record finishes empty
     - the record is marked empty when its migration starts
     - 12 of 19
     - ``throughput``
   * - Migration write pointer
     - stage B takes the held pointer instead of the one issued
     - 10 of 19
     - ``throughput``
   * - Commit pointer
     - stage C copies stage B in cycle A
     - 11 of 19
     - ``throughput``
   * - Slot order of the walk
     - the release no longer waits for an insertion that targets an earlier slot
     - top ``workload``, ``reset_alone``, ``reset_all``, ``coarse``; slice ``coarse``, ``random +seed=2``
     - ``coarse``

A first copy for the traffic check, with descriptors issued during the flow-state walk, was stopped earlier by an
existing check of the flow-state pipeline. Two copies for the queue depth, with the room check at three and with it
removed, passed every run, so no bank reached four even then. A copy with a display showed that the slice sees
three cycles of ``rst`` after the reference reset at power-up and 16 to 70 after core resets, that no bank held
more than two writes, and that no link traffic came within 15 cycles of ``rst``. The unbroken RTL passes all 19
runs in Verilator and the eight slice runs in the four-state simulator with no failed assertion.

Sign-off runs
-------------

Run with ``-j 4``, each with its own ``--out`` folder under the build folder:

* ``signoff run signoff/pcr_slice.toml --only bench,mutants --out build/mut_slice``: bench passes, mutants open
* ``signoff run signoff/pcr_top.toml --only bench,mutants --out build/mut_top``: bench passes, mutants open
* ``signoff run signoff/pcr_slice.toml --only design,bench,coverage --out build/cov_slice``: all pass (lines 99.4%,
  branches 99.2%)
* ``signoff run signoff/pcr_top.toml --only design,bench,coverage --out build/cov_top``: all pass (lines 98.5%,
  branches 97.7%)

::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)
    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``pcr_slice``
     - all modules
     - 24 of 30
     - 25 of 30
   * - ``pcr_slice``
     - control
     - 15 of 20
     - 14 of 20
   * - ``pcr_top``
     - all modules
     - 24 of 30
     - 24 of 30
   * - ``pcr_top``
     - control
     - 16 of 20
     - 16 of 20

The changes come from the sign-off's own proofs, which have about a minute each. In the later run it proved the
slot comparison mutant of the slice equivalent and drew another, which the benches catch, and it left the control
survivor with ``walk_leave`` held low in ``walk_final`` undecided, which it had proved before. The survivors are
otherwise the same.

Still open
----------

Both levels stay below 26 of 30. The slice's five survivors are the four kept by these assertions and the
fine-wheel search mask, and the top's six are the four kept by them, the flow-state walk end and the walker's
refusal flag, whose timing the specification leaves open. The argument for the link queue count kept through a
reset of three cycles also rests on the design not depending on the link memory's contents at reset, which gate
simulation with random memory fills supports but no assertion checks. The top bench was not run in the four-state
simulator, and the slice's checks would stay unarmed after a reset of fewer than three cycles.

Slice bench at the release bar
------------------------------

A release counts only the design bench in the mutant check, and the slice's design bench was the top bench, which
reached the slice through the ingress, the time base and the egress. The slice bench is now the design bench of
``pcr_slice`` and the top bench its extra bench. The top bench's vectors in ``tests/cases`` are still read, because
every run starts in the project root.

The first run of the swapped benches (``build/mut_1``, commit ``f552a6f``) gave::

    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 3 set aside)
    note: all: 76.7% by the design's own bench alone, which is what binds at a release
    note: control: 65.0% by the design's own bench alone, which is what binds at a release

Only the top bench caught three mutants: the scrub frame never chosen and the frame counter reset to 2, both through
the RATE_FLOW response time, and the release without the hold for an insertion bound for an earlier slot, through
flow order in ``reset_all``. A new survivor came with the migration-start change, the start hold judged on the
departure's half. The slice bench gained three checks, each derived from the slice documents:

* Every ``cfg_credit`` is timed to the frame that chooses its rate write, with frame 0 of every 512 left to the
  scrub. The ``scrub`` run now puts 127 rate writes behind a scrub.
* A cursor-lag phase in ``basic`` sends an unpaced flow in pairs just before slots with waiting entries come due, and
  the order check catches the missing hold.
* A train of 120 one-entry slots in ``basic`` must leave within 16 cycles of each slot coming due. It catches the
  lookahead's switch on close turned off, which survived both benches before.

Each catch was repeated with the mutant's own build and ``+signoff_mutant=N``. Mutants 13 and 98 fail on the first
rate write after the walk (``cfg_credit ... came in cycle 292, expected 294 (frame 1)``), mutant 94 on flow order
(``flow 48 released descriptor 374 ahead of 373``) and mutant 96 on the train (``left 1201 cycles after it came
due, 16 allowed``). The second run (``build/mut_3``, commit ``d78f3dd``) gave::

    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 3 set aside)
    note: all: 80.0% by the design's own bench alone, which is what binds at a release
    note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - Benches
     - Before (``build/mut_1``)
     - After (``build/mut_3``)
   * - all modules
     - slice bench alone
     - 23 of 30
     - 24 of 30
   * - all modules
     - both
     - 24 of 30
     - 24 of 30
   * - control
     - slice bench alone
     - 13 of 20
     - 16 of 20
   * - control
     - both
     - 15 of 20
     - 16 of 20

Both runs took about 6 minutes with ``-j 4``. ``signoff run signoff/pcr_slice.toml --only design,bench,coverage
--out build/so_b`` passes with the swapped benches (lines 99.4% and branches 99.2% by the slice bench alone), and
the eight slice runs took 2.2 s of simulation together.

The slice stays two short of 26. The survivors over all modules are the four that change no output, kept by the
assertions above, the fine-wheel search mask and the start hold on the departure's half. The documents still give
the start rule from before the migration-start change, so the start cycle is not checked at the ports. The control
survivors are the payload write in idle cycles, ``search_closed`` held high, the direct load also writing entry 1's
slot and ``walk_leave`` held low in ``walk_final``.

``signoff run ... --only mutants --release`` is refused ("a release runs every check: drop --only"), so the release
figures above are the check's notes on the design's own bench. The top bench was not run again on its own, and the
whole slice run was not repeated, so the power and ``bench_cycles`` figures that the slice's record took from the
top bench's workload are not yet replaced.

Release schedule model
----------------------

Two survivors of the slice, the fine-wheel search's low mask wrong at offset 5 (mutant 25 of the draw over all
modules) and ``search_closed`` held high (mutant 95 of the control draw), change the cycle of a release. They survived
because the documents left the release cycle open ("about ten cycles" for a slot change that the lookahead had not
prepared) and the slice bench checked release cycles only for isolated slots. The slice document now gives the
release schedule to the cycle (Slice, section Release schedule), the interface document gives what it means at
``rel_valid`` (Fansipan-PCR interface, section Release timing), and the slice bench models the back end cycle by cycle
from its inputs and compares every ``ins_credit``, ``evt_insert``, ``evt_migrate`` and release exactly (Slice bench,
section Release schedule model). The RTL is unchanged.

Each mutant was built by hand as the sign-off builds it, from the mutant folder of the release 1.1 sign-off run (its
``models.sv``, ``rtl11.sv``, ``nets.v`` and ``mutated.v``, with the current slice bench), into
``build/mut/objf``, and run as ``objf/bench +verilator+seed+1 +test=coarse +period_ns=1.111
+signoff_mutant=N``. The first error of each::

    25:  ERROR cycle 47335: release schedule: descriptor 2139 released, none in the model
    95:  ERROR cycle 24505: release schedule: no release, the model releases descriptor 579
    15:  ERROR cycle 18138: release schedule: evt_migrate is 1, model 0

Mutant 25 releases descriptor 2139 two cycles before the design does, while the coarse wheel turns at 256 ns a
cycle. Mutant 95 also fails ``scrub``, both ``random`` runs, ``bypass`` and ``rated``. Mutant 15, the migration start
held on the departure's half, starts a migration earlier than the design in ``coarse``. With number 150 (the design)
all nine runs pass with no difference, and so do the four survivors kept by the assertions above (16, 29, 32 and
33) and the other three control survivors (92, 97 and 103).

Migration start to the cycle
----------------------------

Mutant 15 of the slice draw (``stage1_fine`` read as 0 in ``ins_busy_half``) survived ``slice_final_6``. It judges
the start hold of a fine insertion in stage 1 on the departure's half instead of the target slot's, so a descriptor
that took its ``now`` in half M - 2 but was placed in the cursor's slot in half M - 1 holds the start for a frame. That
moves the first ``evt_migrate`` of the record by two cycles. The interface document gave the start only by its
conditions, and the ``rated`` run bounds it by the rule plus one frame, so no check could see the move.

The interface document (Departure time, Migration start) and the slice document (Coarse wheel and migration) now give
the start cycle at the slice ports, read from the RTL, which is unchanged. The slice bench got a migration start model
(Slice bench, section Migration start model) that predicts every issue, insertion, departure and start from the
driven ports and compares ``ins_credit``, ``evt_insert``, ``rel_time`` and the first ``evt_migrate`` of each started
record to the cycle. The new ``start`` run sets up the mutant's case at 16 half boundaries.

The mutant was built as the sign-off builds its bench: the Verilator command of ``bench0/compile.log.cmd`` of the
release 1.1 mutant folder, with its ``models.sv``, ``rtl11.sv``, ``nets.v`` and ``mutated.v`` read in place, this
bench, and ``--Mdir build/dev/obj_mut``, then ``make -C build/dev/obj_mut -f Vbench.mk -j4``. The run
``bench +verilator+seed+1 +test=start +period_ns=1.111 +signoff_mutant=15`` gives::

    ERROR cycle 7729: half 15 starts to migrate in cycle 7722, but no evt_migrate by cycle 7728
    ERROR cycle 9331: half 18 starts to migrate in cycle 9324, but no evt_migrate by cycle 9330
    ERROR cycle 22153: half 42 starts to migrate in cycle 22146, but no evt_migrate by cycle 22152
    ERROR cycle 23755: half 45 starts to migrate in cycle 23748, but no evt_migrate by cycle 23754
    BENCH FAIL 4 errors in start

With ``+signoff_mutant=150`` (the design) the same build passes the run. The other nine runs still pass with mutant
15, so only the ``start`` run catches it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Slice bench alone, ``slice_final_6``
     - Hand runs with the model
   * - all modules
     - 24 of 30
     - 26 of 30
   * - control
     - 16 of 20
     - 17 of 20

The hand runs count a mutant as caught when one of the nine runs fails on it, as the check does. The sign-off's
mutant check was not run with the model, so the release figures stay those of ``slice_final_6`` until it is.

The four-state simulator ran ``basic`` with the model and passed with no difference.

.. list-table::
   :header-rows: 1

   * - Mutant 15
     - Before (``slice_final_6``)
     - After (this bench, by hand)
   * - Verdict
     - survived
     - caught by ``start``
   * - Checks that see the start
     - ``rated``: start by the rule plus one frame
     - every run: first ``evt_migrate`` exactly 6 cycles after a timed start

The other new checks were each seen to fail once. On mutant 12 (``!late`` stuck at 0) the ``coarse`` run reports
``no ins_credit in cycle 798, but the front end must issue a descriptor in cycle 796``. On mutant 1 (``head_ns[3]``
stuck at 1) the ``basic`` run reports ``descriptor 10: rel_time 381 ns, departure 373 ns``. A copy of the bench that
expects each insertion two cycles late reports ``evt_insert of descriptor 0 in cycle 315, no earlier than 317``.

The mutant check itself was not run again, so the sign-off figure stays at 24 of 30 until the next sign-off run. With
mutant 15 caught the slice reaches at least 25, one short of the bar. The other direction of the mutant, where the
design holds the start and the mutant does not, needs a descriptor held before stage 0 for a whole half and is not
reached. The start model alone leaves out starts that wait for a release. The release schedule model above compares every
``evt_migrate`` in every run, and it catches mutant 15 in ``coarse`` as well.

Release 1.2
-----------

The whole sign-off run of the slice on the release change (``slice_final_7``, with the eleven runs of the slice bench
as its design bench) passes the mutant check at the release bar::

    all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 4 set aside)
    control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw changed with the RTL of the release, so its numbers differ from the table above. The survivors are the
link queue count kept through ``rst`` (29), the link queue addresses cleared by ``rst`` (32) and bit 9 of the
walker's stage B pointer (33), which the assertions keep, and in control logic the payload write on ``op_valid``
(92), the direct load's ``i == 0`` constant (96) and ``walk_leave`` in the clear of ``walk_final`` (102). The coarse
record head written on another record's append (16) was set aside by the check's rule and drawn again. The top's
check gives 26 of 30 and 16 of 20 in its run ``top_final_8``, as before.

Release 1.3
-----------

The whole sign-off run of release 1.3 (``eco_whole_2``, patches 10 to 30) failed only its mutant check::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 3 set aside)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw over all modules left 5, 16, 21, 25, 29 and 32. The draw comes from the RTL, so the numbers stay with a new
bench. Patch 40 (``eco/40-mutant-tests.patch``) extends two runs of the slice bench and adds no run (Slice bench,
sections Runs and Mutants left):

* ``scrub`` ends with a phase after a ``rst`` that runs ``now`` at 255.996 ns a cycle for 4.2 million cycles, until
  every ``last`` is more than 2\ :sup:`30` ns old. A descriptor of flow 4 is then in stage 6 as the scrub visits word
  1 of bank 0, and the flow's next descriptor must start from its departure.
* ``coarse`` repeats its 256 ns phase after a ``rst`` with gaps of 1 to 23 cycles and a seed of the phase's own.

Each survivor was repeated with the mutant netlist of ``eco_whole_2`` (its ``models.sv``, ``rtl11.sv``, ``nets.v``
and ``mutated.v`` read in place) and the patched bench, built with the sign-off's Verilator command into
``build/mutbench``, and run as ``bench +verilator+seed+1 +test=T +period_ns=1.111 +signoff_mutant=N``. The first
errors::

    5, scrub:   ERROR cycle 4476588: release schedule: evt_migrate is 1, model 0
                ERROR cycle 4476637: descriptor 3547 of flow 4: rel_time 1074083098 ns outside 1074093626 to 1074097466 ns
    25, coarse: ERROR cycle 89500: release schedule: descriptor 5485 released, none in the model

With ``+signoff_mutant=150`` both runs pass, and 16 and 21 pass ``coarse``. A first form of the coarse phase,
without the ``rst`` and the phase's own seed, passed on mutant 25. Trial runs of the same phase from a fresh ``rst``
caught it with 5 of 8 seeds.

The other four are not caught, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is not caught
   * - 16, record 23's ``head_dep`` written on an append to another record
     - The record's clock runs in ``rst``, on its own append and on its finish (and with ``scan_en``). The mutated
       write needs an append and an empty record, and a record is never empty at its finish (``record invariants``).
   * - 21, bit 5 of ``first - second`` forced high in ``earlier`` for ``position_next``
     - Equivalent. The netlist compares ``$signed({diff[25:6], 1, diff[4:0]}) < $signed(1'h0)``, which reads bit 25
       only.
   * - 29, 32, link queue count kept and addresses cleared by ``rst``
     - ``pcr_desc_store`` is not patched, and the arguments of release 1.2 hold (``queue invariants``).

Mutant 5 could have been left to the front-end unit bench, which drives ``now`` into the flow-state pipeline. It
was not needed, because the stale phase fits the time of the slice bench. The sign-off's bench check with patch 40
(``build/so_bench_40``) passes all 15 items with 20.1 s of simulation, 16.0 s of it in ``scrub``.

The sign-off's own mutant check with patch 40 drew differently from ``eco_whole_2``: in the whole run ``slice_eco_2``
of the working build it caught 26 of 30 over all modules and 17 of 20 in control logic, with survivors 16, 29, 32 and
33 (33 is release 1.2's ``step_b_ptr`` survivor, with its argument above). The whole run of the release's clean
checkout, in another build folder, drew the same survivors, and the test command's run on a clean checkout also
caught 26 of 30. Why the draw moved between ``eco_whole_2`` and these runs, whose RTL is the same, was not found.
