Scrub hold
==========

Release 2.1 changes the scrub of the slice front end. A bank that the traffic of one bank keeps out of frames 0 to 506
holds the visit at its word address for up to 63 periods in a row, and the scrub takes frame 507 only in the 64th, so
a slice loaded with one bank at the full rate loses one frame in 65,536 cycles instead of one in 1,024. Two visits of
a word may then lie 16,778,230 cycles apart. The ID register reads revision 0x02 (Slice front end, section Scrub, and
the interface document, sections Slice ports, Rate writes against descriptors and Registers).

The benches and the reference model were changed to the new rule first, from the documents, and run on release 2.0's
RTL at 57719bb, where they failed. The RTL of release 2.1 (c8c2d55, whose history holds 0d0a3e2 and four changes of the
same behaviour at the ports) was then merged, and the same checks pass at a5118c7. Its first release run left a mutant
of the link bypass alive in the slice, because ``bypass`` had met its case only through the frame that release 2.0's
scrub took. A second pass of that phase catches it (dad86cc). 0d0a3e2 alone also passes the unit bench and the
twelve slice runs in a scratch copy (``build/root0d``).

What changed in the checks:

* Reference model: ``scrub_frame`` counts the full periods in a row and gives frame 507 to the scrub in each 64th,
  and ``visit_bound`` gives 263,158 and 16,778,230 cycles. Eleven new cases.
* Front-end unit bench: the visits follow the held address, the dropped banks and ``scrub_wait``, and every visit and
  every word's age at a period start is held to the bound, 263,158 cycles where no period between was held. ``scrub``
  and ``sustained`` load one bank for 130 and 126 periods, and ``hold_round`` for a whole round of held addresses.
* Slice bench: its three models of the frames hold the visit, its scrub model follows the address and the visit
  bound, and ``throughput`` ends with phases of two banks, one bank and one flow, whose frames lost at the ports must
  be those that the scrub takes. ``scrub``'s four one-bank periods now take no frame, and ``rated`` allows 2 cycles in
  65,536.
* Top bench: ID 0x5043_5202, and ``rate_write`` times writes around frame 507 of a 64-period one-bank fill of slice 1.

Release 2.0's RTL
-----------------

The first lines of each failing run, from ``tests/unit/slice_front/run.sh`` (``build/unit20``), ``signoff run ... --only
bench -j 4`` of both levels (``build/so_bench_slice20``, ``build/so_bench_top20``) and ``model/check_cases.py`` with
release 2.0's ``scrub_frame`` put back::

    unit scrub        BENCH FAIL cycle 18691: frame 507 of period 17 visits banks 0001 (scrub_banks 0001), expected 0000
                      with banks 0000 left and operation bank 0000
    unit sustained    BENCH FAIL cycle 534787: frame 507 of period 521 visits banks 0100 (scrub_banks 0100), expected 0000
                      with banks 0000 left and operation bank 0000
    unit hold_round   BENCH FAIL cycle 6403: frame 507 of period 5 visits banks 0010 (scrub_banks 0010), expected 0000
                      with banks 0000 left and operation bank 0000
    slice throughput  ERROR cycle 86298: release schedule: ins_credit is 0, model 1
                      ERROR cycle 86300: no ins_credit in cycle 86298, but the front end must issue a descriptor in cycle 86296
    slice coarse      ERROR cycle 126359: release schedule: ins_credit is 0, model 1
    slice scrub       ERROR cycle 274714: release schedule: ins_credit is 0, model 1
    slice bypass      ERROR cycle 2330: release schedule: ins_credit is 0, model 1
    slice rated       ERROR cycle 3354: release schedule: ins_credit is 0, model 1
    top axi_regs      ERROR   850.408 ns cycle 291: read of 000: 50435201, expected 50435202 (mask ffffffff)
    top rate_write    ERROR 105585.240 ns cycle 94477: RATE_FLOW write taken in cycle 94459 (frames from 268): axi_bvalid
                      rose in cycle 94475, expected 94473
    model             FAIL rate response in frame 507 of a full period that the scrub holds: got 16, want 14
                      FAIL rate response in frame 507 of the 63rd full period in a row: got 16, want 14
                      FAIL rate response in frame 507 of the 65th full period in a row: got 16, want 14
                      FAIL rate response in frame 507 of the 64th full period after one that is not full: got 16, want 14

``reset_alone``, ``reset_all`` and ``reset_xfer`` of the top bench fail on the ID read as ``axi_regs`` does. Each
slice run fails where release 2.0 takes frame 507 of the first full period in a row, and ``rate_write`` on the two
writes of the one-bank fill that meet frame 507 of a held period.

Release 2.1's RTL
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0's RTL (57719bb)
     - Release 2.1's RTL (dad86cc)
   * - Front-end unit bench, ``run.sh``
     - 6 of 9 runs pass
     - 9 of 9
   * - Slice bench, sign-off run list
     - 7 of 12 pass
     - 12 of 12, 29.6 s of simulation, and ``sustained``
   * - Top bench, sign-off run list
     - 7 of 12 pass
     - 12 of 12, 10.3 s of simulation
   * - Reference model, new cases
     - 4 of 11 fail with release 2.0's rule
     - ``CASES PASS``
   * - Slice coverage (lines, branches), own bench
     - --
     - 99.4 %, 99.2 %
   * - Slice mutants, own bench (bars 26 of 30, 14 of 20)
     - --
     - 27 of 30, 17 of 20
   * - Top coverage (lines, branches)
     - --
     - 98.0 %, 97.3 %
   * - Top mutants (bars 26 of 30, 14 of 20)
     - --
     - 26 of 30, 16 of 20

The coverage and mutant figures come from ``signoff run signoff/pcr_slice_c32.toml --release -j 4 --out
build/so_slice_rel`` and the same for ``pcr_top_c32`` (``build/so_top_rel``). ``--only`` is refused with
``--release``, so these were whole runs, and every check that needs a synthesis or a layout fails with ``there is no
file``. Lock, design, bench, coverage and mutants pass at both levels. The slice's first release run
(``build/so_slice_rel_first``) caught 25 of 30: mutant 13, the release read's link bypass taking the youngest match
above the queue's count, had been caught by ``bypass`` in release 2.0 only because the scrub's frame 507 in the
one-flow fill of record M moved the stream after it by a frame. Started 2 to 13 cycles late, the stream catches it,
and ``bypass`` now runs the phase a second time with a delay of 5 cycles::

    ERROR cycle 12951: release schedule: descriptor 3396 released, model 3395

Three mutants of the slice draw lie in the new logic (the frame 507 decode stuck at 1, the frame counter's reset
value, bit 0 of ``scrub_wait`` inverted in its increment), and ``throughput`` catches each. The top's survivors are
those of release 2.0.

The figures of the runs::

    scrub hold, one bank: 66060 offers over 129 periods from cycle 85282, 2 frames taken by the scrub and 2 lost at
      the ports, cycles between takes: 65536, 127 periods held, 2 addresses of 64 periods, longest visit interval
      217104 cycles (84992 with no period held between)
    scrub hold, one flow: ... 2 frames taken by the scrub and 2 lost at the ports, cycles between takes: 65536, 127
      periods held, 2 addresses of 64 periods, longest visit interval 350216 cycles
    scrub hold, two banks: ... 0 frames taken by the scrub and 0 lost at the ports, ... 0 periods held, 65 addresses
      of 1 periods, longest visit interval 83972 cycles (83972 with no period held between)
    unit hold_round: one bank for a round of held addresses: 256 frames taken by the scrub from period 5, longest
      visit interval 16778230 cycles
    unit hold_round: descriptors 8392724 checked 8392724, ..., periods 16397 (16132 held), visits 49456,
      replacements 1020, ..., frames taken 256
    top rate_write: scrub frame writes, fill in 1 bank for 64 periods: 16 responses timed, 1 of them behind the
      scrub's frame

In the four-state simulator the twelve slice runs and ``sustained``, the eight runs of the unit bench and the top
bench's ``axi_regs`` and ``rate_write`` pass as well, with the PLL model in place of the top's PLL.

``hold_round`` reaches the bound exactly. Word 4 of bank 1, the loaded bank, is visited in frame 0 of period 4, the
period before the load, and next in frame 507 of period 16,388, the 64th at that address a round later.

Faulty copies
-------------

Two copies of release 2.1's ``pcr_slice_in`` were made in ``build/faulty``. ``hold_forever`` holds every period with a
bank left and never takes frame 507 (the hold register ignores ``scrub_wait``, which stops at 63). ``skip_address``
advances the address after a held period too, so the bank that was left is not visited at that address. The unit
bench was run as it is and, for ``hold_round``, once more with its error limit raised in the copy, so that the visit
bound shows past the address checks.

.. list-table::
   :header-rows: 1

   * - Copy
     - Front-end unit bench
     - Slice bench
     - Top bench
   * - ``hold_forever``
     - ``scrub``, ``sustained`` and ``hold_round`` fail. With the limit raised, 1,021 words are not visited within
       the bound in ``hold_round``
     - ``throughput`` fails, the other 12 runs pass
     - ``rate_write`` fails
   * - ``skip_address``
     - ``scrub``, ``sustained`` and ``hold_round`` fail. With the limit raised, 252 words of bank 1 are not visited
       within the bound
     - All 13 runs pass
     - ``rate_write`` passes

::

    hold_forever  unit scrub       BENCH FAIL cycle 83203: operation in frame 507 of period 80, which the scrub takes
                                   for banks 0001
                  unit hold_round  BENCH FAIL cycle 16778509: word 0 of bank 0 not visited for 16778240 cycles, at
                                   most 16778230
                  slice throughput ERROR cycle 150811: an operation of bank 2 issued in cycle 150808, in frame 507,
                                   which belongs to the scrub
                  top rate_write   ERROR 114692.520 ns cycle 102667: RATE_FLOW write taken in cycle 102651 (frames
                                   from 268): axi_bvalid rose in cycle 102665, expected 102667
    skip_address  unit scrub       BENCH FAIL cycle 18701: visit of bank 1 at word 18 (scrub_addr 18) in period 18,
                                   word 17 expected
                  unit hold_round  BENCH FAIL cycle 16778509: word 0 of bank 1 not visited for 16778240 cycles, at
                                   most 16778230

Run times
---------

.. list-table::
   :header-rows: 1

   * - Run (4 threads)
     - Time
   * - ``tests/unit/slice_front/run.sh``, both builds and every run
     - 26 s, of which ``hold_round`` 14 s (8.5 s in the four-state simulator)
   * - Bench check of the slice on release 2.0's RTL
     - 48 s
   * - Bench check of the top on release 2.0's RTL
     - 44 s
   * - First release run of the slice
     - 12 min 8 s (mutants 727 s)
   * - Release run of the slice at dad86cc
     - 10 min 28 s (bench 112 s, coverage 116 s, mutants 626 s)
   * - Release run of the top
     - 17 min 57 s (bench 69 s, coverage 81 s, mutants 1,075 s)

The slice's twelve runs took 29.6 s of simulation in the last release run and 33.2 s in the first, against the 40 s
that the sign-off allows for them together, and ``throughput`` went from 0.2 s to 2.7 s.

Not checked
-----------

* The slice and top benches see a held period only through the frames it leaves to the traffic. ``skip_address``
  passes both, and only the unit bench finds it.
* The new runs were not simulated on a netlist. ``throughput`` grew from 17,614 to 350,538 cycles and ``bypass`` from
  38,024 to 47,356, which the gate-level check repeats.
* The section Unit benches of the slice front-end document still describes the unit bench of release 1.3, in which
  frame 507 is taken whenever a bank is left.
* The top bench was not run on 0d0a3e2 alone.
