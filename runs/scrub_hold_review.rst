Scrub hold review
=================

Release 2.1 holds a scrub visit that one bank's traffic keeps out of frames 0 to 506 at its word address for up to 63
periods in a row, and only then takes frame 507 for it. The change was reviewed on the RTL as it stands, with the
benches of release 2.1, and judged on the cases of design review rows H1 to H13. No fault of the RTL was found. Two
faulty copies failed no run of the project's benches, a ``scrub_wait`` without its reset and a held frame 507 that
still visits the banks left, so the front-end unit bench gained the runs ``hold_reset`` and ``hold_writers``, which
catch them. Five copies fail no run and change no output from ``rst`` on.

Runs on the RTL
---------------

All benches were built in Verilator (``--binary --timing --assert``) on 3 threads, and every run passes.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Result
   * - Slice bench
     - The twelve of the sign-off's bench check and ``sustained``
     - 13 pass
   * - Top bench
     - The twelve of the sign-off's extra bench
     - 12 pass
   * - Front-end unit bench (``tests/unit/slice_front/run.sh``)
     - ``forward``, ``clamp``, ``scrub``, ``random``, ``sustained``, ``visits``, ``visit_reset``, ``hold_round``,
       ``hold_reset``, ``hold_writers`` and ``memory_tb``
     - 11 pass, and ``hold_reset`` and ``hold_writers`` also in the four-state simulator
   * - Reference model
     - ``model/check_cases.py``
     - ``CASES PASS``

The slice bench's ``throughput`` run gives release 2.1's figure for a slice offered one descriptor every two cycles
of one bank, and of one flow, for 129 periods each. It loses exactly the frames that the scrub takes::

    scrub hold, two banks: 33292 offers over 65 periods from cycle 17698, 0 frames taken by the scrub and 0 lost at the ports, cycles between takes: none, 0 periods held, 65 addresses of 1 periods, longest visit interval 83972 cycles (83972 with no period held between)
    scrub hold, one bank: 66060 offers over 129 periods from cycle 85282, 2 frames taken by the scrub and 2 lost at the ports, cycles between takes: 65536, 127 periods held, 2 addresses of 64 periods, longest visit interval 217104 cycles (84992 with no period held between)
    scrub hold, one flow: 66060 offers over 129 periods from cycle 218402, 2 frames taken by the scrub and 2 lost at the ports, cycles between takes: 65536, 127 periods held, 2 addresses of 64 periods, longest visit interval 350216 cycles (0 with no period held between)

The unit bench's ``hold_round`` keeps bank 1 busy for 16,388 periods and reaches the bound between two visits of a
word exactly::

    one bank for a round of held addresses: 256 frames taken by the scrub from period 5, longest visit interval 16778230 cycles

``hold_reset`` cuts four held runs after 20 periods, and each time the count starts again from the reset::

    hold reset 1: rst from cycle 110693, frame 506 of period 85, after 20 held periods
    hold reset 1: 1 frames taken by the scrub from period 0, longest visit interval 66815 cycles

In ``hold_writers`` the visits of the period after a held one are left to writers issued 2, 4 and 6 cycles before
them, and the run finds 11 empty frames where it plans 10 empty held frames 507 and the scrub's own frame.

Benches before and after release 2.1's rule
-------------------------------------------

Release 2.0's benches were run on the release 2.1 RTL before the benches took the new rule, and the slice bench's
failing runs on release 2.0's RTL as well.

.. list-table::
   :header-rows: 1

   * - Bench, RTL
     - Failing runs
     - First error
   * - Release 2.0's slice bench, release 2.1 RTL
     - ``bypass``, ``coarse``, ``rated``, ``scrub``
     - ``release schedule: ins_credit is 1, model 0``
   * - Release 2.0's slice bench, release 2.0 RTL
     - None of those four
     -
   * - Release 2.0's top bench, release 2.1 RTL
     - ``axi_regs``, ``reset_alone``, ``reset_all``, ``reset_xfer``, ``rate_write``
     - ``read of 000: 50435202, expected 50435201 (mask ffffffff)``, and ``axi_bvalid rose in cycle 21769,
       expected 21771``
   * - Release 2.0's unit bench, release 2.1 RTL
     - ``scrub``, ``sustained``
     - ``operation in frame 507 of period 521 while banks 0100 are left`` in ``sustained``
   * - Release 2.1's benches, release 2.1 RTL
     - None
     -

Faulty copies
-------------

Each copy changes one line of ``pcr_slice_in``, or of ``pcr_flow_state`` for the last two, in a scratch copy of the
sources in the build folder. Every copy was run in all eleven runs of the front-end unit bench, and those with an
entry in the third column also in the slice bench's thirteen runs or the top bench's twelve.

.. list-table::
   :header-rows: 1

   * - Copy
     - Unit bench runs that fail
     - Slice and top bench
     - First error
   * - ``scrub_wait`` not reset
     - ``hold_reset``
     - Slice: none of 13
     - ``frame 507 of period 43 visits banks 0010 (scrub_banks 0010), expected 0000 with banks 0000 left and
       operation bank 0000``
   * - ``scrub_open`` not reset, reset to 0, or decided without ``init_done``
     - None
     -
     - (no output changes)
   * - ``scrub_held`` without ``!scrub_open``
     - None
     -
     - (the 6-bit count wraps to the same 0)
   * - ``scrub_left`` holding its own value between frame starts, not ``scrub_mask``
     - None
     -
     - (``scrub_open`` is low only at a frame start from ``rst`` on)
   * - Mask ignores ``scrub_open`` (release 2.0's frame 507)
     - ``scrub``, ``sustained``, ``hold_round``, ``hold_reset``, ``hold_writers``
     -
     - ``frame 507 of period 17 visits banks 0001 (scrub_banks 0001), expected 0000 with banks 0000 left and
       operation bank 0000``
   * - ``scrub_open`` decided a cycle late
     - The same five
     -
     - The same as above
   * - ``scrub_open`` decided a cycle early
     - The same five
     - Slice: ``throughput``
     - ``visit of bank 0 at word 2 (scrub_addr 2) in period 2, word 1 expected``, and ``cfg_credit of a rate write
       driven in cycle 150805 came in cycle 150810, expected 150812``
   * - Frame 507 kept from the operation by the unmasked mask
     - ``sustained``, ``hold_round``, ``hold_writers``
     - Slice: ``throughput``, ``coarse``, ``rated``, ``bypass``, ``scrub``. Top: ``rate_write``
     - ``one bank in periods 0 and 2: 2 empty frames and 0 frames taken by the scrub, expected 0 and 0``, and
       ``RATE_FLOW write taken in cycle 94459 (frames from 268): axi_bvalid rose in cycle 94475, expected 94473``
   * - Held frame 507 visits the banks left but the operation's
     - ``hold_writers``
     - Slice: none of 13
     - ``frame 507 of period 11 visits banks 0001 (scrub_banks 0001), expected 0000 with banks 0000 left and
       operation bank 0010``
   * - Address advances in every period
     - ``scrub``, ``sustained``, ``hold_round``, ``hold_reset``, ``hold_writers``
     - Slice: none of 13
     - ``visit of bank 0 at word 2 (scrub_addr 2) in period 2, word 1 expected``
   * - Wait counted in both cycles of frame 507
     - The same five
     -
     - The same as above
   * - Wait not cleared by a period that is not held
     - The same five
     -
     - ``visit of bank 1 at word 17 (scrub_addr 17) in period 81, word 18 expected``
   * - Wait ends at 62
     - The same five
     - Slice: ``throughput``. Top: ``rate_write``
     - ``frame 507 of period 62 visits banks 0010 ...``, ``release schedule: ins_credit is 0, model 1``, and
       ``axi_bvalid rose in cycle 102665, expected 102667``
   * - ``scrub_open`` never kept high
     - The same five
     -
     - ``operation in frame 507 of period 63, which the scrub takes for banks 0010``
   * - ``scrub_held`` without the banks left
     - Ten of eleven, all but ``memory_tb``
     -
     - ``visit of bank 0 at word 0 (scrub_addr 0) in period 1, word 1 expected``
   * - No ``scrub_busy`` in ``scrub_write6``
     - ``scrub``, ``visits``, ``hold_writers``
     -
     - ``word of flow 21 holds 0100004013549714, expected 010000401354a2a4`` in ``hold_writers``
   * - ``scrub_busy`` never cleared by a new visit
     - ``scrub``, ``sustained``, ``visits``, ``hold_round``, ``hold_writers``
     -
     - ``word of flow 22 holds 01000000123eda1c, expected 0100004013590714`` in ``hold_writers``

The copy without the reset of ``scrub_wait`` also fails ``hold_reset`` in the four-state simulator with the same line,
and passes ``forward`` there: the unknown count is cleared by the first period that is not held before it reaches an
output.

Not checked
-----------

The scan shift check of release 2.1's final slice netlist was not run here. It belongs to the sign-off of the
engineering change, and row H11 stays open until it passes. What a shift without the reset that the integration
notes require leaves in the new registers was judged from the RTL and not simulated. The slice and top benches ran
only the copies whose change can show at their ports, and the sign-off's mutant draw, gate-level runs and synthesis
of the changed slice were not part of this review. The documents of row H13 still give release 2.0's scrub.
