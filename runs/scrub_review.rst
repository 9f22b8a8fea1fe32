Scrub review
============

Release 1.3 lets the scrub visit the banks that a frame's descriptor or rate write leaves free in frames 0 to 507,
and take frame 507 only for a bank still left. The change was applied to a scratch copy of release 1.2 and reviewed
in scratch benches, with the repository's RTL unchanged. The cases it was judged on are rows E1 to E12 of the design
review. No fault of the RTL's function was found. The documents gave a wrong condition for the scrub's own frame
(E1) and a loose time for the address step (E4), and both are corrected. The top bench's RATE_FLOW check and the
slice bench's schedule still hold release 1.2's scrub frame (E2), and one line of the patched RTL draws a synthesis
warning (E3).

Bench
-----

The review bench (``build/scrub_review/bench``) drives ``pcr_slice_in`` and ``pcr_flow_state`` together with the
front-end unit bench's bank model, which writes plainly and returns unknown data after an idle cycle. A sender
offers one item for each frame, sent in the cycle before the frame starts, and returns placement credits a set or
random number of cycles after ``dep_valid``. Every check is made at the falling edge.

.. list-table::
   :header-rows: 1

   * - Check
     - What fails it
   * - ``departure``
     - A departure, clamp or descriptor that differs from a sequential model without a scrub, which takes ``now`` at
       stage 5 and ``horizon_half`` at stage 4
   * - ``word``
     - A bank word after any write, or any word at the end of a period, whose per-byte time differs from the model,
       or whose ``last`` differs although the model's is not more than 2\ :sup:`30` ns old, or would then not lose
       to ``now``
   * - ``visit``
     - A visit that finds its word more than 2\ :sup:`30` ns old at stage 2, with no descriptor or rate write of
       that word issued 2, 4 or 6 cycles before, and does not leave ``{per-byte time as read, now of stage 7}`` in
       it one cycle after stage 7, or any other visit that changes its word
   * - ``frame``
     - An operation other than the document's for the frame (scrub's frame 507 after a period of one bank, then a
       waiting rate write, then an eligible descriptor), or visited banks other than those left less the
       operation's bank, or any visit in frames 508 to 511
   * - ``place``, ``period``, ``gap``
     - A visit outside a frame's second cycle, twice in a period, or at an address other than the period number;
       a period that ends without all four banks visited; a revisit of a word less than 261,130 or more than
       263,158 cycles after the last
   * - ``walk``, ``credit``, ``unknown``
     - A visit before ``init_done``; ``ins_credit`` or ``cfg_credit`` other than beside its operation in the
       operation register; an unknown control signal or bank address after ``rst``
   * - ``reach``, ``sustained``
     - ``hazard`` without every case it plans; a frame lost in ``sustained``

``hazard`` gives each period one case on the period's own word: a descriptor or a rate write 8, 6, 4 or 2 cycles
before or after the visit of its bank, with the visit in frame 0, 4 or 507 (the frames before it loaded with other
words of that bank), and a rate write and a descriptor offered for a frame 507 that the scrub takes. ``now`` starts
1.25 × 2\ :sup:`30` ns after the walk's zeros. ``sustained`` offers a descriptor of a random flow in every frame,
``onebank`` only flows of bank 0, and ``edgebank`` bank 0 with one bank 1 descriptor a period issued in frames 508
to 511. ``late`` holds ``late`` high in 40% of cycles and returns placement credits up to 12 cycles late.
``random`` and ``longrandom`` mix descriptors and rate writes on the words around the scrub's address, with ``now``
jumping by 1.25 × 2\ :sup:`30` ns once, or four times 200 periods apart, so that ``now`` wraps. ``reset`` applies
``rst`` in the walk, then 0 to 8 cycles after the stage 0 of a visit that replaces, and last with 8 descriptors of
bank 2 queued during the walk.

Results
-------

All eight runs pass in Verilator (``--binary --timing --assert``) and in the four-state simulator, with the RTL's
own assertions armed. The figures below are from the Verilator runs. The four-state simulator draws other random
numbers and reaches the same cases in other counts.

.. list-table:: Review bench on the patched RTL
   :header-rows: 1

   * - Run
     - Periods
     - Descriptors, rate writes
     - Visits (written, left to a write in flight)
     - Scrub frames
   * - ``hazard``
     - 52
     - 9,231, 25
     - 212 (191, 18)
     - 18
   * - ``sustained``
     - 24
     - 12,352, 0
     - 100 (13, 0)
     - 0
   * - ``onebank``
     - 24
     - 12,328, 0
     - 99 (76, 0)
     - 24
   * - ``edgebank``
     - 24
     - 12,328, 0
     - 99 (75, 0)
     - 24
   * - ``late``
     - 39
     - 11,102, 1,591
     - 160 (131, 5)
     - 0
   * - ``random``
     - 399
     - 157,405, 16,415
     - 1,600 (2, 2)
     - 0
   * - ``longrandom``
     - 799
     - 245,705, 41,009
     - 3,200 (1,287, 145)
     - 0
   * - ``reset``
     - 31
     - 32, 0
     - 167 (153, 0)
     - 0

In ``hazard`` every visit with a descriptor or rate write of its word 2, 4 or 6 cycles before is left unwritten
(3 of each kind at each distance), and 3 descriptors and 3 rate writes at each of 2, 4 and 6 cycles after a
replacing visit give the model's departure and ``last``. ``longrandom`` reaches the first kind 221, 35 and 5 times
with descriptors and 41, 13 and 1 with rate writes, and the second 86, 92 and 93 times and 12, 16 and 21. In
``edgebank`` 23 periods use bank 1 in frames 508 to 511 and still lose frame 507::

    frames lost 24, scrub frames 24 (24 with an operation waiting), periods of two or more banks that lost a frame 23

A scratch slice bench (``build/scrub_review/slice``) sends one descriptor every two cycles to ``pcr_slice`` for
30 periods, returns every release credit at once and times each ``ins_credit`` from its ``ins_valid``.

.. list-table:: Slice ports, one descriptor every two cycles
   :header-rows: 1

   * - RTL, offer
     - ``ins_credit`` after ``ins_valid``
     - Most sent and not credited
     - Sender waits
   * - Release 1.3, random flows, either phase
     - 5 cycles (4 in the other phase), every one
     - 3 (2)
     - 0
   * - Release 1.3, flows of bank 0
     - Growing by 2 cycles a period
     - 8
     - 24, first in cycle 7,446
   * - Release 1.2, random flows
     - Growing by 2 cycles a period
     - 8
     - 25, first in cycle 6,432

The top bench was built on the patched RTL in Verilator. Eleven of its twelve sign-off runs pass, and ``rate_write``
fails on its own model of the response, which still gives frame 0 of every period to the scrub (E2)::

    ERROR 15637.784 ns cycle 13589: RATE_FLOW write taken in cycle 13573 (frames from 268): axi_bvalid rose in cycle 13587, expected 13589
    BENCH FAIL 2 errors in rate_write

The same run passes on release 1.2. Synthesis of the patched slice, with the flow's script and settings, gives 8,387
flops against 8,351 for release 1.2: ``visit1`` to ``visit5``, ``scrub_write6``, ``scrub_write7``, ``scrub_banks``
and ``scrub_left``, all kept as ``DFFHQN`` cells, and no latch. Its log has one warning that release 1.2's has not,
on the function that ``scrub_pending`` calls (E3).

Checks seen to fail
-------------------

Each copy changes one line of the patched RTL and is run with the review bench.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Checks that fail
     - First error
   * - No forwarding of ``last`` at stage 1
     - ``random``
     - ``departure``, ``word``
     - ``flow 8 issued 377: departure 000002ff14 clamped 0, model 000003d961 clamped 0``
   * - ``scrub_busy`` left out of ``scrub_write6``
     - ``hazard``
     - ``visit`` (18), ``word``
     - ``bank 2 word 2 written by a visit that must leave it (stale 1 busy 1)``
   * - ``scrub_pending`` evaluated only when ``scrub_addr`` changes
     - ``hazard``
     - ``visit`` (19), ``word``
     - As the copy above, at the same cycle 2,325
   * - Stale test never true
     - ``hazard``
     - ``visit``
     - ``bank 0 word 0 stale at its visit holds 0000000000000000, expected 0000005000013230``
   * - Address advanced one frame early
     - ``hazard``
     - ``visit``, ``word``
     - ``bank 1 word 37 stale at its visit holds 0000000000000000``
   * - Address advanced by 2
     - ``random``
     - ``place``, ``gap``
     - ``visit of address 2 in period 1``, ``bank 0 word 0 visited 131072 cycles after the last``
   * - ``scrub_addr`` not reset
     - ``reset``
     - ``place``
     - ``visit of address 3 in period 0``
   * - Frame 507 taken in every period
     - ``sustained``
     - ``frame``, ``sustained``
     - ``frame 507: a descriptor waits and was not issued``
   * - Frame 507 visits nothing
     - ``onebank``
     - The RTL's assertion on ``scrub_left``; with it off, ``frame`` and ``period``
     - ``period 0 ends with banks 1110 visited``
   * - Visits include the operation's bank
     - ``sustained``
     - ``frame``, then the RTL's assertion that no visit shares the operation's bank
     - ``frame 0: visits 1111, the rules give 0111 (left 1111)``
   * - Frames before ``init_done``
     - ``reset``
     - The RTL's assertion that visits are a frame apart; with it off, ``walk``, ``place``, ``gap``, ``visit``
     - ``visit during the walk``
   * - ``cfg_credit`` also in the scrub's frame
     - ``onebank``
     - ``credit``
     - ``ins_credit 0 cfg_credit 1 beside operation 0 kind 0``
   * - ``scrub_banks`` not reset
     - ``reset``, four-state simulator
     - ``unknown`` (passes in Verilator)
     - ``unknown control signal`` in cycle 5
   * - Unchanged, ``hazard`` with no cases planned
     - ``hazard``
     - ``reach``
     - ``hazard cases not reached``

The slice bench's checks fail on release 1.2 and on a copy of release 1.3 that takes frame 507 in every period,
both with a sender that waits 25 times.

Not checked
-----------

The slice bench was not run on the patched RTL, because its release schedule model holds release 1.2's scrub frame
(E2). Departures at the clamp were not reached by the review bench, which leaves them to the unit bench's ``clamp``
run. A simulator that wakes a continuous assignment only on its arguments was not available, so E3 was shown with a
copy that behaves that way. The engineering change itself, its scan chains and its layout were not part of this
review.
