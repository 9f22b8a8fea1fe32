Slice bench checks for enable faults
====================================

Release 3.0 will change registers, enables and clock gates of the slice, and the slice bench is frozen with the rest
of ``tb/`` before that work starts. A register that loads when it should hold, or holds when it should load, must
therefore already fail the bench. The bench was read against the slice documents unit by unit for the outputs that
such a fault changes, and enable faults were planted in a scratch copy of the RTL, each selected by a plusarg, to see
which of them every run passed. The bench at 2ad41bc passed ten of the sixteen copies. Four of them are equivalent
at the ports, one is the scrub's address, and the other five led to three new checks.

Units
-----

Every unit reaches the ports through the release (``rel_valid``, ``rel_data``, ``rel_time``), the credits or the
events. The release schedule model compares ``ins_credit``, ``evt_insert``, ``evt_migrate`` and ``rel_valid`` with
the descriptor's index and ``rel_time`` in every cycle, and the order check compares all 64 bits of ``rel_data`` in
every release. ``cfg_credit`` is timed exactly by the rate write timing, ``init_done`` exactly from ``rst``, and
``evt_clamp`` in the cycle of each ``evt_insert``. The table gives, for each unit, what the ports show of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Compared at the ports, and when
     - Added
     - Enable faults that can still pass
   * - Port registers (``pcr_slice``)
     - Every output in every cycle as above. ``evt_release`` is counted, within 2 of the releases in every cycle and
       exactly after each drain. The ``now`` register loading only in cycle A fails all eleven runs screened.
     - None
     - ``evt_release`` moved by a cycle with its count kept. One register's enable cannot do that alone, because the
       source is a one-cycle pulse, so a fault of it adds or drops pulses, which the count sees.
   * - Front end (``pcr_slice_in``)
     - ``ins_credit`` and ``cfg_credit`` to the cycle, the scrub's frames through the credits. The operation's flow
       and data loading in every cycle pass, because the pipeline reads them only with ``op_valid``.
     - None
     - The scrub's word address (below)
   * - Flow-state pipeline and forwarding (``pcr_flow_state``)
     - ``rel_time`` of every release to the ns, so every stage register, the forwarding of ``last`` to a descriptor
       2, 4 and 6 cycles behind a write of its flow, and that of the rate 6 cycles behind. Each of these four
       forwarding selects held off fails.
     - Descriptors 2 and 4 cycles behind a rate write of their flow (``basic``), and the rate kept by the scrub's
       write (``scrub``)
     - The payload buffer written in idle cycles (mutant 93), equivalent
   * - Wheel place (``pcr_wheel_place``)
     - Slot, insertion and clamp events to the cycle. Stage 2 loading in every cycle passes, because its fields are
       read only under ``ins_commit``, ``ins_append`` or ``fine_link``, each of which needs ``stage2_valid``.
     - None
     - Stage 2 data loaded while empty, equivalent by reading, not proved
   * - Fine wheel (``pcr_fine_wheel``)
     - Every release cycle, through the searches, head reads and occupancy bits that the schedule model follows
     - None
     - None found. No copy of it was screened here.
   * - Coarse wheel records (``pcr_coarse_wheel``)
     - ``evt_migrate`` to the cycle, and every migrated entry's release and order
     - None
     - A record's head written on a finish (mutant 111), equivalent because the record's clock gate runs only in
       ``rst``, on its own append and at its finish, and a finishing record is never empty. With the gate held open,
       as with ``scan_en`` high, the record's own first append writes the head again before a migration reads it.
       The walker's stage B pointer changed between issues (mutant 33), equivalent.
   * - Descriptor store (``pcr_desc_store``)
     - The 64 bits of every release, the link order of every list through the release order and cycle
     - None
     - The link queues' count and addresses around ``rst`` (mutants 29 and 32), equivalent
   * - Release, prefetch queue and release register (``pcr_release``)
     - The release cycle, index and ``rel_time``, and now ``rel_data`` and ``rel_time`` in every cycle between
       releases
     - Release port held (every run)
     - Queue entry 1 loaded on a direct load (mutant 98), equivalent

Faults
------

The scratch screen ran the bench of 2ad41bc (every run but ``scrub``, and ``scrub`` alone for the scrub copies) on one
build of the RTL with the faults behind a plusarg. Each fault that led to a check is also a patch for ``patch -p1``
in ``tests/faults``, planted by ``signoff run signoff/pcr_slice_c32_faults.toml --only faults -j 3``. With the bench
of 2ad41bc put back in ``tb/`` for one run (``build/faults_slice_oldbench``) the check fails, 1 of 6 items passed, as
five copies pass all twelve runs::

    fail slice_release_port_load: no item of bench went from pass to fail
    fail slice_scrub_rate_kept: no item of bench went from pass to fail
    fail slice_forward_rate_4: no item of bench went from pass to fail
    fail slice_forward_rate_2: no item of bench went from pass to fail
    fail slice_scrub_word_load: no item of bench went from pass to fail

With the bench of 2471438 it passes, 6 of 6 items in 237 s (``build/faults_slice2``), with the first errors below.

.. list-table::
   :header-rows: 1

   * - Patch
     - Enable
     - Bench of 2ad41bc
     - Run and first error with the new bench
   * - ``slice_release_port_load``
     - Held on: ``rel_data`` and ``rel_time`` load the queue head in every cycle
     - Passes all twelve runs
     - ``basic``: ``ERROR cycle 327: rel_data or rel_time changed without a release: 0000000000000000 0 ns, released 40300403f8300005 325 ns``
   * - ``slice_release_port_cycle_a``
     - Held off: ``rel_data`` and ``rel_time`` load only with a release in cycle A
     - Fails nine of eleven runs in the screen (all but ``throughput`` and ``start``), and ``basic`` first in the
       faults run with the same line as the new bench
     - ``basic``: ``ERROR cycle 431: release check: released flow 517 handle 572600009 in cycle 430, which was not sent since rst``
   * - ``slice_scrub_rate_kept``
     - Held off: the scrub word's rate field never loads at a visit
     - Passes all twelve runs
     - ``scrub``: ``ERROR cycle 4481683: release schedule: descriptor 3552 released, none in the model``
   * - ``slice_scrub_word_load``
     - Held on: the scrub word loads the bank's read data in every cycle
     - Passes all twelve runs
     - ``scrub``: ``ERROR cycle 4481684: evt_clamp for descriptor 3552, which cannot be clamped``
   * - ``slice_forward_rate_4``
     - Held off: the rate forwarding from stage 4 never loads
     - Passes all twelve runs
     - ``basic``: ``ERROR cycle 83653: release schedule: descriptor 892 released, none in the model``
   * - ``slice_forward_rate_2``
     - Held off: the rate forwarding from stage 2 never loads
     - Passes all twelve runs
     - ``basic``: ``ERROR cycle 83183: release schedule: descriptor 890 released, none in the model``

A release register that holds when it should load cannot pass the old bench, because every load is compared in
full at the release, and the new check cannot see it either, because such a register never changes without a
release. The held-off copy is listed to show that this side stays covered. For the rate forwarding no held-on copy
was made or run. Read from the RTL, a select held on takes the rate of the operation 2 or 4 cycles ahead, of another
flow in most frames, which the departure checks of every run would see. Only the rate forwarding from stage 6 (6 cycles behind the write) was reached before, because the bench
sent a descriptor only after the write's ``cfg_credit``. A descriptor sent after a rate write is issued after it,
since rate writes go first, so the bench may take the new rate for it without that wait.

The other copies of the screen, none of them a patch:

.. list-table::
   :header-rows: 1

   * - Copy
     - Bench of 2ad41bc
   * - ``now`` register loading only in cycle A
     - Fails all eleven runs
   * - ``last`` forwarding to a descriptor 6, 4 or 2 cycles behind a write of its flow held off
     - Fails 4, 8 and 8 of eleven runs
   * - Rate forwarding to a descriptor 6 cycles behind held off
     - Fails 6 of eleven runs
   * - Payload buffer written in idle cycles (as mutant 93)
     - Passes all eleven runs
   * - Stage 2 of the wheel place loading in every cycle
     - Passes all eleven runs
   * - Operation flow and data loading in every cycle
     - Passes all eleven runs
   * - Queue entry 1 loaded on a direct load (as mutant 98)
     - Passes all eleven runs
   * - Scrub address advancing after a held period (``skip_address``)
     - Passes ``scrub``

Scrub address
-------------

The copy ``skip_address`` (Scrub hold) advances the scrub's word address after a held period. It leaves the scrub
exactly the frames that the design leaves it, so the credits, frames and rate write times are the same. Only the
bank left at each held address is skipped for that round, and its word is not replaced when stale. A stale ``last``
differs from a replaced one at the ports only once it reads as ahead of ``now``, within the horizon of 2\ :sup:`32`
ns after it was written, because until then both lose to ``now``. A run would need ``now`` to pass 2\ :sup:`32` ns,
16.8 million cycles at the fastest step of 255.996 ns, with one bank loaded in every period that meets the word, so
that the copy skips it in every round. That is four times the stale phase of ``scrub``, which already takes 23 s of
the 40 s that the runs may take together. The skip stays a listed miss of the slice bench, and the front-end unit
bench's ``hold_round`` run catches it.

Mutant survivors
----------------

The survivors of the main line's own-bench run, with the verdict for each. Every argument below reads only the RTL,
and the assertions named keep its premise in every run of both benches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Why
   * - 20 (all): ``rtl/slice/pcr_release.sv:207``: bit 5 of 'first - second' stuck at 1 in '$signed(first - second)
       < 0', in the logic of u_release.position_next (Yosys's $lt, pin A, bit 5 of 26)
     - Equivalent, proved
     - The compare reads only bit 25 of the difference. The sign-off's own proof finds it equivalent in
       ``build/own_enable2``, and ``make proof-release-sign`` proves the mutated compare equal for all operands (task
       ``low_bit`` PASS) and fails as it must with the sign bit forced (``sign_bit`` FAIL).
   * - 29 (all): ``rtl/slice/pcr_desc_store.sv:239``: rst_q stuck at 0 in 'queue_count[bank] <= queue_count[bank] +
       {2'd0, enqueue[bank]} - {2'd0, drain[bank]}', in the logic of u_desc_store.queue_count
     - Equivalent, argued
     - A kept count drains one write a cycle and is zero within 7 cycles, and no link is queued, read or allocated
       from the second cycle of ``rst`` to the tenth after it. The drained writes are lost or reach words that are
       written before they are read. Kept by ``queue invariants``.
   * - 32 (all): ``rtl/slice/pcr_desc_store.sv:222``: the value after 'queue_count[bank] <= 3'd0;' stuck at 0, in the
       logic of u_desc_store.queue_addr
     - Equivalent, argued
     - The mutant clears the queue addresses in ``rst``. An entry is matched only below the count and written only as
       entry 0 of a non-empty queue, and every queue is empty when ``rst`` ends, so every entry in use was written
       after it. Kept by ``queue invariants``.
   * - 33 (all): ``rtl/slice/pcr_coarse_wheel.sv:228``: u_coarse_wheel.step_b_ptr[9] stuck at 0 in 'if (issue)
       begin', in the logic of u_coarse_wheel.step_b_ptr (Yosys's $mux, pin A, bit 9 of 10)
     - Equivalent, argued
     - The bit is cleared only in cycles without an issue. The migration write carries the pointer issued one cycle
       before and the commit the one issued two cycles before, so the cleared bit reaches only stage C and head and
       tail data in cycles that write nothing. Kept by ``record invariants``.
   * - 93 (control): ``rtl/slice/pcr_flow_state.sv:91``: u_slice_in.op_valid stuck at 1 in 'op_valid && op_kind ==
       KIND_DESC', in the logic of u_flow_state.payload
     - Equivalent, argued
     - The payload entry at the write pointer is also written in idle cycles. That entry is in flight only when four
       descriptors are, and stage 7 then reads it in the same cycle, so every descriptor leaves the pipeline with its
       own payload. The scratch copy passes every run screened.
   * - 98 (control): ``rtl/slice/pcr_release.sv:658``: bit 0 of a constant inverted in 'if (i == 0) begin', in the
       logic of u_release.queue_slot
     - Equivalent, argued
     - Entry 1 of the prefetch queue also takes the inserted slot on a direct load. A direct load leaves one entry,
       so entry 1 is written by a push before it is read, and a release that shifts it into entry 0 leaves a count
       of zero, with which the slot of entry 0 is read by nothing. The scratch copy passes every run screened.
   * - 111 (control): ``rtl/slice/pcr_coarse_wheel.sv:280``: 'ins_append && record_ins == RECORD_BITS'(record)' stuck
       at 1 as the condition of 'end else if (ins_append && record_ins == RECORD_BITS'(record)) begin', in the logic
       of u_coarse_wheel.g_record[48].head_dep
     - Equivalent, argued
     - Record 48's clock runs only in ``rst``, on its own append and at its finish, so the mutant differs only at a
       finish, where it writes the head of an empty record. A record is never empty when it finishes, so the head is
       not written. Kept by ``record invariants``.

No survivor was caught. None of them can be, because each changes no output under the inputs that the slice may be
given, and a better test cannot change that.

Figures
-------

The function checks at 2471438 (``signoff run signoff/pcr_slice_c32_own.toml --only design,bench,coverage,mutants
-j 3 --out build/own_enable2``) pass all four, with the figures below against the main line's own-bench run
``own30_slice`` of the same RTL with the bench of 2ad41bc.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``own30_slice``
     - ``build/own_enable2``
   * - Mutants over all modules (bar 26 of 30)
     - 26 of 30, mutant 20 undecided
     - 27 of 30, mutant 20 proved equivalent
   * - Mutants in control logic (bar 14 of 20)
     - 17 of 20
     - 17 of 20
   * - Lines, branches
     - 99.4 %, 99.2 %
     - 99.4 %, 99.2 %
   * - Simulation of the twelve runs (``rtl_simulation_s``)
     - 30.8 s
     - 29.5 s
   * - Cycles of ``basic``, ``scrub``
     - 83,164, 4,476,693
     - 99,378, 4,482,029
   * - ``FIGURE gapped_backlog_cycles_per_release``
     - 2.3
     - 2.3
   * - ``FIGURE slice_in_per_kcycle``, ``slice_out_per_kcycle``
     - 499, 499
     - 499, 499

The survivors are the same six, 29, 32 and 33 over all modules and 93, 98 and 111 in control logic. The proof also
found control mutant 96, which holds every record's clock gate open, equivalent, as the coarse wheel's row above
expects. ``throughput`` keeps its offered load, lengths and windows, and its counts are unchanged.
The new checks add 0.1 s to ``basic`` and about 5,300 cycles to ``scrub``, and the twelve runs stay within the
run-to-run spread of the simulation time.

The rate forwarding rounds were first placed in the middle of ``basic`` (2de3bc1, ``build/own_enable``). The runs
and the mutant check passed there with the same counts, but every later phase of ``basic`` moved, and the gapped
backlog figure fell from 2.3 to 2.1 cycles a release, against 2.3 recorded for sign-off. At the end of ``basic``
(2471438) the phases before keep their cycles and the figure is 2.3 again.

Not checked
-----------

``evt_release`` is not timed to the cycle. The fine wheel was not screened with faulty copies, and the other units
only with the copies above. The equivalence of stage 2 of the wheel place loading in every cycle rests on reading the
RTL, with no proof or assertion behind it. The arguments for mutants 93 and 98 have no assertion behind them. All
twelve runs of the bench of 2471438 also pass in the four-state simulator (``build/poppy_enable``), but gate-level
simulation was not run on it. The front-end unit bench, which neither the RTL nor this change touches, passes
(``tests/unit/slice_front/run.sh``, 11 passed, 0 failed, at 2de3bc1).
