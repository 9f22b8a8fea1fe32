Rated-rate migration
====================

The interface has a slice take one descriptor every two cycles, and the slice document has coarse records migrate
before they come due while insertion goes on. In the 1.0 design a migration starts only in a cycle A with no
insertion in stage 1, and offers at the rated rate fill every such cycle, so the start waits until the slice goes
late and its queues fill. The ``rated`` run of both benches holds the design to the start rule and the 4\ *n* + 4
bound at that rate. It was written before the change of the start rule and fails on the 1.0 RTL.

Stimulus
--------

One slice (slice 1 in the top bench) is offered one descriptor every two cycles from 4 µs before ``now`` reaches half
M - 1 until 4 µs past the third boundary, once at 1.111 ns a cycle and once at 16 ns a cycle. The first 72 offers fill
records M, M + 1 and M + 2 with 24 entries each (one flow a record at 1 ns/B, entries 64 ns apart from the middle of
the half). The rest go to one unpaced flow at 900 MHz. At 16 ns they go to a flow at 1 ns/B that puts 16 descriptors
in one slot every 512 ns, because the release does not keep up with two entries in every 4-cycle slot (see below).
In the top bench the other three slices take the cycles between the offers from one eighth of a half before each
boundary to one eighth after it, so the ingress carries one descriptor a cycle there.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Latest start
     - The first cycle in which ``now`` has reached half M - 1, or the release (slice) or egress (top) of the last
       descriptor that may lie before half M - 1, whichever is later, plus 4 cycles (one frame held by an insertion
       and the cycle A)
   * - Migration
     - Slice bench: the *k*-th ``evt_migrate`` of record M by the latest start + 4\ *k* + 4 + 2 (the ``now`` input
       register and the event register). Top bench: every read of SLICE1_MIGRATE requested *c* cycles after the
       latest start shows at least (*c* - 8 - 4) / 4 entries of the record, up to *n*, where 8 cycles cover the
       event port and the counter
   * - Case
     - The latest start + 4\ *n* + 4 lies inside half M - 1, or the run fails, because it would then check nothing
   * - Acceptance
     - Every offer is taken within 4 cycles, plus 2 cycles for each scrub period (1,024 cycles) since the first offer
   * - Departures
     - The bench's own scoreboard in every run (order, loss, departure bounds, not early, exact latency where clean)

The scrub allowance is needed because the scrub takes one frame in 512, which offers at exactly one every two cycles
never give back. In the top bench the wait reaches 28 cycles at the end of the 900 MHz phase (allowed 48).

Results
-------

On the 1.0 RTL (643dc98), built with the benches of this branch:

::

    top   BENCH FAIL 5 errors in rated
          ERROR 39545.784 ns cycle 34791: rated 900 MHz: record of half 2, SLICE1_MIGRATE 0 in cycle 7435, at least 2 due from a start by cycle 7413
          ERROR 39545.784 ns cycle 34791: rated 16 ns: an offer in cycle 1048 waited 235 cycles, at most 6 allowed
    slice BENCH FAIL 6 errors in rated
          ERROR cycle 32123: rated 900 MHz: entry 1 of half 3 migrated in cycle 5426, due by cycle 4979 from a start by cycle 4969
          ERROR cycle 35008: rated 16 ns: offer of cycle 33611 waited 208 cycles, at most 6 allowed

On the fixed RTL (branch rtl-fix, commit 8f13267), where a stage-1 insertion holds the start back a frame only when
it is bound for half M - 2's fine slots or for an empty record M, both runs pass:

.. list-table::
   :header-rows: 1

   * - Bench, phase
     - Record
     - Latest start after half M - 1
     - Last entry moved, 1.0
     - Last entry moved, fix
   * - slice, 900 MHz
     - half 3, 24 entries
     - 29
     - 532 (late)
     - 64
   * - slice, 900 MHz
     - half 5, 24 entries
     - 98
     - 1,123 (late)
     - 129
   * - slice, 16 ns
     - half 8, 24 entries
     - 4
     - 577 (late)
     - 53
   * - top, 900 MHz
     - half 2, 24 entries
     - 38
     - read complete at 130
     - read complete at 60
   * - top, 16 ns
     - half 4, 24 entries
     - 232
     - not judged (the count runs ahead once other entries go coarse)
     - read complete at 251

With the fix every run of both benches passes: the top bench's 12 runs through the sign-off command (bench group,
9.4 s of simulation together, ``rated`` 1.2 s), and the slice bench's 9 runs built by hand (under 3 s together,
``rated`` 0.2 s).

Open
----

* At 16 ns a cycle the release falls behind unpaced offers at one every two cycles (two entries in every 4-cycle
  slot). The run therefore bunches that phase's descriptors. With unpaced offers the fixed RTL starts record M + 1
  over 700 cycles late behind the release, which the start rule allows but the interface's throughput statement
  does not cover.
* The scrub costs one frame in 512 at the rated rate, so the ingress falls 2 cycles behind per 1,024 cycles.
* The slice bench's per-entry check assumes that only the record flows reach the coarse wheel. A late migration
  lets descriptors of the bunched flow in too, which only adds errors to a run that already fails.
* The slice bench's ``rated`` run was not run through the sign-off command's extra bench, only by hand.
