Sustained rate
==============

The interface has a slice take one descriptor every two cycles for good. Release 1.2 reserves frame 0 of every 512
for a scrub of all four flow-state banks, so a slice that is sent exactly one descriptor every two cycles loses one
frame in every 1,024 cycles and never gets it back. Its queue grows by one descriptor a scrub period, and once the
sender's 8 credits are out, every offer waits 2 cycles longer than the one a period before. Release 1.3 lets the
scrub visit the banks that each frame's descriptor or rate write leaves free and take frame 507 only when one bank
filled every frame of its period (slice front end, Scrub). The tests were written from the documents before the RTL
change and run on release 1.2 first.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Where
   * - Slice bench ``sustained`` (``eco/10-sustained-test.patch``)
     - One descriptor every two cycles for 263,168 cycles in each phase of the frame, over flows of all four banks,
       no rate writes, release credits returned. Fails when an offer waits longer than the first of its phase or
       when more than 3 descriptors are sent and not credited.
     - Sign-off bench check with ``+test=sustained`` added to the run list: ``build/so_bench_r12_p10`` (release 1.2
       with patch 10), ``build/so_bench_eco`` (release 1.3, patches 10, 20 and 30)
   * - Top bench ``rated`` (patch 10)
     - Every offer to slice 1 taken within 4 cycles, with no allowance for the scrub. Every eighth offer after the
       records goes to a flow of another bank.
     - Verilator builds ``build/scratch/top12`` (release 1.2 with patch 10) and ``build/scratch/top_final`` (release
       1.3), all twelve top runs in ``build/scratch/top_final/all``
   * - Front-end unit bench (patch 30)
     - ``sustained``, ``visits`` and ``visit_reset`` beside the four earlier runs and ``memory_tb``
     - ``tests/unit/slice_front/run.sh`` on the release 1.3 copy (``build/scratch/unit_final``) and on copies that
       skip visits (``build/scratch/unit_skip3``, ``build/scratch/unit_skipodd``)
   * - Reference model (patch 30)
     - ``model/check_cases.py`` and ``--self-test``
     - Release 1.3 copy

The release 1.3 RTL is ``eco/20-scrub-rtl.patch`` as of its second version, with the scrub's in-flight write match
in ``always_comb``. The copy was made from this branch with the three patches applied in file-name order.

Release 1.2
-----------

The slice bench check passes 11 of the 12 runs, and ``sustained`` fails in both phases::

    ERROR cycle 1318: sustained phase 0: 4 descriptors sent and not credited, at most 3
    ERROR cycle 6439: sustained phase 0: offer of cycle 6437 waited 2 cycles, the first one 1
    ERROR cycle 264485: sustained phase 1: 4 descriptors sent and not credited, at most 3
    ERROR cycle 269607: sustained phase 1: offer of cycle 269604 waited 3 cycles, the first one 1
    BENCH FAIL 4 errors in sustained

The bound breaks at the first frame 0 that the scrub takes after the offers begin, and the offers start to wait five
scrub periods later, when the 8 credits are out. By the end of the phases an offer waits 504 and 505 cycles. The
top bench's
``rated`` run fails with::

    ERROR 39545.784 ns cycle 34791: rated 900 MHz: an offer in cycle 13581 waited 6 cycles, at most 4 allowed

and its ingress is 28 cycles late at the end of the 900 MHz phase.

Release 1.3
-----------

All twelve runs of the slice bench check pass (``PASS  bench  15 of 15 items passed``), with 8.4 s of simulation
together, 3.0 s of it in ``sustained``::

    sustained phase 0: offers sent from cycle 396 to 263563, waits of 1 to 1 cycles, at most 3 sent and not credited
    sustained phase 1: offers sent from cycle 263597 to 526764, waits of 1 to 1 cycles, at most 3 sent and not credited

The twelve runs also pass in the four-state simulator (``build/scratch/fs13``). All twelve top bench runs pass, the ``rated`` run with its
ingress 0 cycles late in both phases and the ``rate_write`` run with::

    scrub frame writes, fill in 1 banks: 15 responses timed, 2 of them behind the scrub's frame
    scrub frame writes, fill in 2 banks: 15 responses timed, 0 of them behind the scrub's frame

The unit bench gives ``8 passed, 0 failed``, and its seven runs and ``memory_tb`` also pass in the four-state
simulator (``build/scratch/fsu``). The reference model gives ``CASES PASS``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (patch 10)
     - Release 1.3 (patches 10, 20, 30)
   * - Slice ``sustained``: longest wait of an offer
     - 504 cycles (phase 0), 505 (phase 1)
     - 1 cycle, as the first
   * - Slice ``sustained``: most descriptors sent and not credited
     - 8
     - 3
   * - Top ``rated``, 900 MHz: ingress late by
     - 28 cycles
     - 0 cycles
   * - Slice bench runs passing
     - 11 of 12
     - 12 of 12

Checks seen to fail
-------------------

The unit bench's visit check fails on two copies of the release 1.3 RTL whose ``pcr_slice_in`` skips visits. With
``scrub_banks`` masked to banks 0 to 2, every run but ``memory_tb`` fails, ``sustained`` first with::

    BENCH FAIL cycle 269: frame 0 of period 0 visits banks 0111 (scrub_banks 0111), expected 1111 with banks 1111 left and operation bank 0000
    BENCH FAIL cycle 1285: banks 1000 not visited in period 0

and with no visit in periods of an odd word address, with::

    BENCH FAIL cycle 1293: frame 0 of period 1 visits banks 0000 (scrub_banks 0000), expected 1011 with banks 1111 left and operation bank 0100
    BENCH FAIL cycle 2309: banks 1111 not visited in period 1

On a copy whose scrub never takes frame 507 (its own assertion on the banks left removed), the slice bench's
``scrub`` run fails in its one-bank periods with ``an operation of bank 0 issued in cycle 274712, in frame 507,
which belongs to the scrub`` beside the release schedule model's differences, and the top bench's ``rate_write`` run
with::

    ERROR 24736.168 ns cycle 21771: RATE_FLOW write taken in cycle 21755 (frames from 268): axi_bvalid rose in cycle 21769, expected 21771

On a copy whose scrub takes frame 507 of every period, banks left or not, ``rate_write`` fails in its writes over
the fill of two banks with::

    ERROR 58899.032 ns cycle 52493: RATE_FLOW write taken in cycle 52475 (frames from 268): axi_bvalid rose in cycle 52491, expected 52489
 The reference model's new case for a
rate write in frame 0 gives 16 cycles with release 1.2's ``rate_response_cycle``, where release 1.3 gives 14.

Left open
---------

* The top bench's ``rated`` stream was changed along with its bound. After its records it used to send slice 1 one
  flow only, and by the interface's rule the scrub then takes frame 507 of every period in release 1.3 as well, so
  the run could not pass with no allowance. Every eighth offer now goes to flow 74 of slice 1, in another bank. The
  slice bench's ``rated`` run keeps its one-flow stream and its allowance of 2 cycles a scrub period, and there the
  scrub takes 21 frames.
* Release 1.2's front-end unit bench takes ``L`` 64 halves past ``horizon_half``, while the default of 16 coarse
  slots gives 32, so its ``forward``, ``clamp`` and ``random`` runs fail on the release 1.2 RTL (``2 passed, 3
  failed`` from ``run.sh`` on this branch). Patch 30 takes 32 halves. The slice front-end document said 64 halves at
  a default of 32 slots and now gives 32 at 16.
* The mutant, coverage and gate-level checks have not been run on release 1.3. The sustained run adds 527,000
  cycles to each gate-level start.
