Release starved by migration
============================

This record keeps the slice bench's ``starve`` run as it failed on the release 1.1 RTL. The release has since been
changed (runs: Release during migration), and ``starve`` passes and is in the sign-off's run list. The search change
proposed below went in as written. The switch is held by an opening up to the last slot of the lookahead, not only up
to the first slot ahead.

Apart from a direct load by an insertion, the release reaches a new slot in one of two ways (Fansipan-PCR slice,
section Release schedule). It switches from the walk's slot to the first slot that the lookahead holds ready, or it
leaves the walk and makes a full search from the release position. While a migration moves the entries of record M
into empty fine slots, it opens a slot in every frame, and on that RTL this shut both ways. The slice bench's ``starve`` run
(Slice bench, section Runs) sets up the case.

Run
---

The run at its defaults (128 entries in record M, flow 61's slot 192 ns into half M - 1) prints::

    ERROR cycle 1836: descriptor 1 released 97 cycles after its slot came due, expected 2
    starve: the slot of flow 61 left 97 cycles after it came due
    release schedule: 130 releases, 130 insertions and 128 migrations timed, 0 differences
    BENCH FAIL 1 errors in starve

The same run with ``+entries`` and ``+lead_ns`` set gives the cycles from flow 61's slot coming due to its release.
The release schedule model agrees with the slice in every run of the table, and each run fails the exact latency
check where the figure exceeds 2.

.. list-table:: Flow 61's slot, cycles after it came due (``+test=starve``)
   :header-rows: 1

   * - Entries in record M
     - 128 ns into half M - 1
     - 192 ns
     - 320 ns
   * - 16
     - 2
     - 2
     - 2
   * - 64
     - 28
     - 2
     - 2
   * - 128
     - 154
     - 97
     - 2

Cause
-----

In the default run the migration of record M starts in cycle 1,566, when ``now`` reaches half M - 1, and commits a
head into an empty slot of half M in every cycle A from 1,570 to 1,824. Flow 60's slot is the walk's slot and leaves
on time in cycle 1,625, and the lookahead holds flow 61's slot ready. The walk's slot closes in cycle 1,626, in which
a migration commit opens a slot, so the switch on close is blocked and the walk leaves for a full search. A full
search spans three cycles and always meets an opening, so its result is dropped. Flow 61's slot comes due in cycle
1,738, the first search after the last commit is taken in 1,827, and the slot leaves in 1,835. The delay shrinks with
a shorter migration and is gone when the slot comes due after the last commit (table above).

The conditions in ``pcr_release`` and the hazards they guard against:

.. list-table::
   :header-rows: 1

   * - Condition
     - Hazard
   * - ``search_take`` is low when ``open_event`` falls in the request cycle, the cycle after or the result cycle
       (through ``search_stale`` for the first two)
     - The search reads the occupancy bits in its first two cycles, and the bit of a slot opened in any of its three
       cycles can be set too late for it. Taken, a result after the opened slot would start a later slot first, and
       an empty result would leave the release idle with an entry waiting, since idle wakes only on an opening. The
       found slot's upper bits also come from the release position at the take, which an earlier opening or a
       migration start moves.
   * - ``switch_close`` and ``switch_sealed`` are low in a cycle with ``mig_commit`` and ``mig_commit_head``
     - The opened slot can lie between the walk's slot and the first slot ahead, which a switch would pass. An
       opening between the walk and the lookahead's frontier also restarts the lookahead in that cycle, which clears
       the slot being switched to.

Candidate fix
-------------

Neither change below had been made or simulated when the run was recorded.

* Search. Keep the earliest slot opened since the request in a register, and drop a result only when nothing was
  found, a migration start came, or that slot is not after the found slot. Openings only add slots, so an opening
  after the found slot leaves it the first occupied slot from the position, and such an opening does not move the
  position, which only an opening before it pulls back. The lookahead that starts with the walk finds the opened slot,
  whose bit is set by then. A migration start comes once a migration and can keep dropping its search.
* Switch. Block a switch only when the migration's opening is not after the first slot ahead, as the switch on seal
  already does for an insertion in stage 1. An opening after that slot is found by the lookahead, as in any cycle
  without a switch. The restart that an opening between that slot and the frontier causes in the same cycle must then
  start from the slot switched to rather than the slot left (``restart_frontier``).

By the schedule, either change alone would let flow 61's slot leave on time in the default run, through the switch in
cycle 1,626 or through the first full search after it, whose result lies before every opening of half M. This has
not been run.

Before the change can go in, the release schedule model must take the same conditions, and the nine sign-off runs and
``starve`` must show no difference from the slice, with ``starve`` then passing, so that it can join the sign-off's
run list. The design review's rows R5 (an opening loads the prefetch registers) and M4 (the release position at a
migration start) concern the same openings and position and must be worked through again with the new conditions. The
release then needs a fresh review with an opening before, at and after the found slot and the first slot ahead in each
cycle of a search and of a switch, and the slice a new sign-off run.
