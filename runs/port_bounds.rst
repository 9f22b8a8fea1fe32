Port bounds
===========

Three mutants of the sign-off draws survived because they change behaviour at the ports that the interface left
open: the cycle of a RATE_FLOW response after a core reset, how large a coarse record can be and still migrate in
time while the release competes, and how long the release takes for a slot that comes due right after another
release. For each the question was whether a user of the block relies on it, and if so what the design gives, taken
from its schedule.

RATE_FLOW response
------------------

The response is the moment from which a rate change holds for the traffic, and the slave takes one transaction at a
time, so its delay sets how fast the control processor can move rates. The frame schedule fixes it to the cycle. A
slice starts a frame in every other cycle from three cycles before ``ingress_ready`` first rises after a reset, and
gives one frame in 512 to the scrub. A write whose address and data are both in by cycle *w* is issued in the first
other frame from *w* + 7, and ``axi_bvalid`` rises at the second AXI edge from five cycles after that, 14 to 18 core
cycles after *w*. The interface document (Rate writes against descriptors) now gives this rule, the model holds it
as ``rate_response_cycle`` with four unit checks, and the top bench times every RATE_FLOW response that meets its
conditions, 336 over the runs. Fifteen of them are placed around scrub frames, because no write of the other runs
met one.

Migration beside the release
----------------------------

The queue manager relies on ``ingress_ready`` staying high while migration is on time, and the interface only said
that migration goes late after the egress has been held for over 8 µs, which is not a bound. The walker's refusal
rule gives one: once a migration has started, the release leaves the tail read to the walker in the frame after a
refusal, so the walker moves at least one entry every two frames and finishes *n* entries within 4\ *n* + 4 cycles.
The interface document (Departure time) now states the start condition and this bound, with the largest record that
fits a half, and the slice document derives it. The ``records`` run gained a phase at 16 ns a cycle in which record T
of slice 1 (52 entries) migrates after an egress stall while the release works through a backlog of due one-entry
slots. The bench computes the latest start from the egress cycles it saw, and requires every offer of an unpaced flow
to be accepted in time whenever the bound puts the finish inside the half::

    migration under stall: half T - 2 empty by cycle 296, 52 entries in record T, half T from cycle 512, ingress at most 0 cycles late

The design started in cycle 290 and finished 202 cycles later.

While setting up the phase, offers of one descriptor every two cycles kept the migration from starting at all,
because the start waits for a cycle A with no insertion in stage 1 and such offers fill every one. The start came
236 cycles late and the ingress was held back by 165 cycles, although the interface has the block take one
descriptor a cycle at that rate. The phase uses one offer every four cycles, and the start condition is written into
the interface document, but the conflict with the throughput statement is left open for the design.

Release right after another release
-----------------------------------

The fine-wheel mutant (the low mask of the second search level wrong at offset 5) and the control draw's
``search_closed`` held high both turn a slot that the lookahead would take straight from an insertion into one that a
search and a head read find a few cycles later. The slower path is the one that the design takes whenever its
lookahead has nothing ready, so a worst-case latency after a release, the only figure a user could rely on, holds
for both. The existing stimulus reaches the case rarely (five releases in ``basic`` and 34 in ``coarse``, most of them
behind a held release, came within 16 cycles of another release with nothing else pending). No bound was added, and the reason is in the verification
document (Limits).

Runs
----

Each new check was run by hand on the mutant concerned, built from the sign-off command's mutated netlist of its
level with the new bench (``+signoff_mutant=N``):

.. list-table::
   :header-rows: 1

   * - Mutant (top draw)
     - Run
     - First error
   * - 29, walk of slice 1 ended one cycle after reset
     - ``rate_write``
     - RATE_FLOW write taken in cycle 315 (frames from 268): axi_bvalid rose in cycle 331, expected 329
   * - 29
     - ``reset_xfer``, ``records``
     - the same kind of error
   * - 24, refusal flag of slice 1 never set
     - ``records``
     - migration under stall: a descriptor offered one every four cycles waited 43 cycles
   * - 98 of the slice's control draw, frame counter reset to 2
     - ``rate_write``
     - RATE_FLOW write taken in cycle 11523 (frames from 268): axi_bvalid rose in cycle 11539, expected 11537

With the refusal flag held low the walker of slice 1 finished record T 104 cycles after the design, 84 cycles into
half T. With no mutant every run of both benches passes.

The sign-off runs, each with its own folder under the build folder:

===============================================================================  =====================================
command                                                                          result
===============================================================================  =====================================
``signoff run signoff/pcr_top.toml --only design,bench,coverage -j 4``           PASS, runs 3.7 s together
``signoff run signoff/pcr_top.toml --only mutants -j 4``                         PASS, 26 of 30, control 16 of 20
``signoff run signoff/pcr_slice.toml --only design,bench,coverage -j 4``         PASS
``signoff run signoff/pcr_slice.toml --only mutants -j 4``                       OPEN, 25 of 30, control 16 of 20
===============================================================================  =====================================

.. list-table:: Mutants caught
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``pcr_top``, all modules (bar 26 of 30)
     - 24
     - 26
   * - ``pcr_top``, control logic (bar 14 of 20)
     - 16
     - 16
   * - ``pcr_slice``, all modules (bar 26 of 30)
     - 24
     - 25
   * - ``pcr_slice``, control logic (bar 14 of 20)
     - 15
     - 16

The top's survivors over all modules are now the head write of coarse record 15 on another record's append, the
release's ``skipped`` flag held in reset, the link queue write into the wrong bank's entry and the free-list refill
from the wrong bank's bypass, all of slice 2, which the verification document explains. The pending row of the top's
mutant check was removed because nothing fails under it.

The slice stays one short over all modules. Its gain there is not from these checks: the release's position compare
(``pcr_release``, line 204), a survivor of the earlier run, was proved equivalent in this one. The new response check
adds the control draw's frame counter reset to 2. The fine-wheel search mutant and ``search_closed`` held high remain,
for the reason above. At a release, where the slice's own bench does not count, the design's bench alone catches 22
of 30 over all modules and 14 of 20 in control logic.
