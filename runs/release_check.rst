Release schedule check
======================

The slice bench times every release with its release schedule model, which follows the slice documents and keeps the
RTL's structure, so a fault written into both the documents and the RTL would pass it. Design review row D11 also
found that no directed run reaches a slot due during a migration through a kept full search. The slice bench now has
a release schedule check written from the interface's release rules alone, bound to the ports in every run, and a
``search`` run for D11 (Slice bench, sections Release schedule check and Runs). The RTL is unchanged.

Check on faulty copies
----------------------

Six copies of ``pcr_release`` were made in ``build/scratch/rc``, each with one fault, and built without assertions
as the mutant check reads the RTL. The bench in those builds had its own and the model's error limits raised, so that
a run ended only on the check's 20th error, and the 13 runs were repeated on each copy.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Runs that fail on the check
   * - early
     - ``due`` true one slot before the slot's start
     - 11 of 13. ``throughput`` and ``sustained`` pass every check of the bench on this copy.
   * - skip
     - the release position moves two slots on at a close
     - 8 of 13: ``basic``, ``throughput``, ``coarse``, both ``random`` runs, ``bypass``, ``rated``, ``start``.
       ``reset`` and ``scrub`` fail only on the bench's drain, because the stranded entries are lost to a ``rst``,
       and ``starve``, ``search`` and ``sustained`` pass.
   * - d11
     - a full search dropped for any opening during it (``open_found`` = ``search_opened`` or ``open_any``), the
       new switch rule kept
     - ``coarse``, both ``random`` runs and ``search``. ``rated``, ``start`` and ``scrub`` fail on the release
       schedule model only.
   * - credit
     - a release without a credit
     - ``basic``, ``coarse``, both ``random`` runs, ``bypass``
   * - hold
     - no hold for an insertion bound for an earlier slot (``ins_earlier`` at 0)
     - ``basic``, ``coarse``, both ``random`` runs
   * - late
     - ``due`` from the ``now`` of the cycle before
     - 10 of 13. ``bypass`` fails on the other checks only.

The first line of the check on each copy::

    early   ERROR cycle 316: release check: flow 1 handle 533f00000 (sent 0) released in cycle 315 before its slot:
            slot starts at 384 ns, now was 320 ns in cycle 313                                       (basic)
    skip    ERROR cycle 73622: release check: flow 48 handle 5bd400177 (sent 375) released in cycle 73621 ahead of
            the descriptor sent 374 of its flow                                                      (basic)
            ERROR cycle 281817: release check: 10 descriptors sent since rst were never released     (start)
    d11     ERROR cycle 18590: release check: flow 168 handle 58df000e0 (sent 224) released in cycle 18589, 24 cycles
            after the release before, known and due since then (bound 20 with 2 migration starts)    (coarse)
            ERROR cycle 353: release check: flow 0 handle ac6900002 (sent 2) released in cycle 352, 18 cycles after
            the release before, known and due since then (bound 14 with 0 migration starts)         (random +seed=1)
            ERROR cycle 16277: release check: flow 61 handle c74d00081 (sent 129) released in cycle 1833, its slot
            came due in cycle 1737 and the interface gives d + 2                                     (search)
    credit  ERROR cycle 79373: release check: flow 51 handle e0bd00222 (sent 546) released in cycle 79372 with no
            release credit held in cycle 79371                                                       (basic)
    hold    ERROR cycle 73406: release check: flow 48 handle ce6e00176 (sent 374) released in cycle 73405 ahead of
            the descriptor sent 373 of its flow                                                      (basic)
            ERROR cycle 35864: release check: flow 168 handle 601800601 (sent 1537) (slot of 5296064 ns) released in
            cycle 35863, after flow 169 handle 045200600 (sent 1536) (slot of 5296256 ns) in cycle 35849  (coarse)
    late    ERROR cycle 3432: release check: flow 1 handle 31fa00001 (sent 1) released in cycle 431, its slot came due
            in cycle 428 and the interface gives d + 2                                               (basic)

A first release in *d* + 2 is judged once the descriptors sent before it have left, so its line comes at a later
cycle than the release it names. The skip copy was first missed by the check, whose slot order is judged when the
later descriptor leaves, and the stranded ones never left. The flow order and the count of descriptors never released
were added for it.

Search run
----------

``search`` sends flow 61's one-entry slot of half M - 1 a few cycles after record M has begun to migrate its 128
one-entry slots, so that the slot lies behind the walk's slot and before the slots that the lookahead captured from
the migration. A probe of the release in a scratch build showed, on the RTL, the lookahead restarted by the opening
in cycle 1,585, the walk leaving flow 60's slot in 1,624, and the full search from the release position kept with an
opening during it::

    PROBE 1627 full search result found=1 take=1 opened=1 open_now=0 slot=131 mig_start=0

The slot came due in cycle 1,737 and left in 1,739. On the d11 copy the same run prints::

    ERROR cycle 1834: descriptor 129 released 96 cycles after its slot came due, expected 2
    search: the slot of flow 61 left 96 cycles after it came due, 128 entries migrated from cycle 1570 to 1824

The run was repeated with the slot 128 to 320 ns into the half (``+lead_ns``) and sent 0 to 40 cycles after ``now``
reached it (``+delay``), 24 cases on each build.

.. list-table:: Cycles from the slot of flow 61 coming due to its release
   :header-rows: 1

   * - Slot
     - RTL
     - d11 copy
   * - 128 ns
     - 2
     - 154 to 156
   * - 192 ns (``search``)
     - 2
     - 96 to 98
   * - 256 ns
     - 2
     - 39 to 41
   * - 320 ns
     - 2
     - 2

At 320 ns the slot comes due after the migration has ended, and the run refuses that case with ``record M had
finished migrating when the slot of flow 61 came due``.

Sign-off's function checks
--------------------------

Commit 7c61d74, ``signoff run signoff/pcr_slice_c32.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/so_release_check``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 619 s
    SIGNOFF PARTIAL pcr_slice_c32 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (631f694, ``build/so_base``)
     - After (7c61d74, ``build/so_release_check``)
   * - Runs in the list
     - 11
     - 12 (at most 12)
   * - Bench items
     - 14 of 14
     - 15 of 15
   * - ``rtl_simulation_s``
     - 23.5
     - 21.8
   * - Lines, branches
     - not run
     - 99.7%, 99.4%
   * - Mutants, all and control
     - not run
     - 26 of 30 (86.7%), 17 of 20 (85%)

``rtl_simulation_s`` sums the simulator's processor time, of which ``scrub`` took 20.0 s before and 19.4 s after.
The machine was shared during both runs, and the twelve runs took 27.2 s of wall time after. Counted in instructions,
which the load does not move, the check adds 2.2% to ``coarse`` (4.35 against 4.26 billion, with and without the
check in ``build/scratch/cg``). At 32 coarse slots ``scrub`` took 31.6 s of processor time in the scratch build,
against 21.5 s at 16 slots on the same machine, which leaves less than 9 s of the 40 s for the other runs there.

The survivors are 16, 21, 29 and 32 over all modules and 92, 96 and 102 in control logic, the ones named with their
reasons in the slice bench (section Mutants left). The check's lines appear in the failing run of 22 of the 43 mutants
caught, the first line in 13 of them. Whether it catches a mutant alone was not measured.

All thirteen runs pass in the four-state simulator (``build/scratch/fs``), and with ``COARSE_SLOTS`` = 32 in a
scratch copy of the slice whose bench had ``HORIZON_HALVES`` = 64 and 64 records in the release schedule model. At 32
slots ``search`` passes on the RTL and fails on the d11 copy with the same line. No run shows an interval of more
than 14 cycles without a migration start inside it (49 intervals of 16 cycles in ``coarse`` and both ``random`` runs,
each with a start, by the probe).

Not checked
-----------

The interval and credit-return rules leave out descriptors that may have come through the coarse wheel, and the
credit return was met once (``coarse``). The check allows one migration start in an interval within one half even
when none came. A descriptor stranded before a ``rst`` is not seen by the check. ``sustained`` is not in the
sign-off's run list and was run by hand. The run list is now at the sign-off's limit of twelve, so a further run must
join an existing one. Design review row D11 still gives the release schedule model as the only cover. The top bench,
synthesis and the layout were not run, because neither the RTL nor the top bench changed.
