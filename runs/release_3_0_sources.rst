Release 3.0 sources
===================

The main line's ``rtl/``, ``tb/``, ``tests/unit/`` and ``model/`` hold release 2.1's function from 49301ba on. Release
2.1's two patches (benches and model first, then the RTL) were applied to the trees and committed, the ID register
reads 0x5043_5203 (revision 0x03), and ``pcr_coarse_wheel`` stops elaboration at a ``COARSE_SLOTS`` other than 16, 32
or 64 (797d569). Nothing was laid out. The benches then gained the checks of the runs Slice bench checks for enable
faults and Top bench checks for enable faults, and are as they will be frozen for release 3.0.

Function checks at the release bars
-----------------------------------

A release run refuses ``--only``::

    SIGNOFF ERROR: a release runs every check: drop --only

and no layout of these sources exists for a whole run. What a release run changes in the function checks is that no
bench but the level's own counts, so the slice's settings moved to ``signoff/pcr_slice_c32_own.toml``, which holds
the slice bench alone, and ``signoff/pcr_slice_c32.toml`` includes it and adds the top bench. The top has no other
bench. The bars are the same, 90% of lines and branches, 26 of 30 mutants over all modules and 14 of 20 in control
logic.

Slice, ``signoff run signoff/pcr_slice_c32_own.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/fin_slice_own`` at c390678, 10 min 17 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 615 s

Top, ``signoff run signoff/pcr_top_c32.toml --only lock,design,bench,coverage,mutants -j 6 --out build/fin_top`` at
39b2832, 14 min 37 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        16 of 16 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 874 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Folded sources, benches before the checks (2ad41bc)
     - Final benches
   * - Slice lines and branches
     - 99.4%, 99.2%
     - 99.4%, 99.2% (1,198 of 1,205, 500 of 504)
   * - Slice mutants
     - 26 of 30 (20 undecided), 17 of 20
     - 27 of 30 (20 proved equivalent), 17 of 20
   * - Top lines and branches
     - 98.0%, 97.3%
     - 98.0%, 97.3% (1,677 of 1,711, 710 of 730)
   * - Top mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20 (98 caught)

The survivors and the verdict on each are in the two enable-fault records.

Benches on the synthesis
------------------------

``make gatesim-synth`` runs sign-off's gate-level check of each level with the synthesized netlist of ``rtl/`` and,
for the final netlist that the check also asks for, the placed netlist of the same synthesis, which is what the test
command's slice flow builds. Every run of each bench passes from three random starts and from all ones:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Items
     - Time
   * - Slice
     - c390678
     - 24 of 24
     - 1,667 s at 6 jobs
   * - Top
     - 39b2832
     - 24 of 24
     - 120 s at 8 jobs

The top's first such run, at a4ecb6b, failed every item from all ones in cycle 0 on the new check of responses
outside a transaction, which judged the outputs before any reset had acted. The bench was mended at 39b2832 (run
record Top bench checks for enable faults).

Faults and earlier releases
---------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Result
   * - ``signoff/pcr_slice_c32_faults.toml``
     - c390678
     - 6 of 6 caught, 272 s
   * - ``signoff/pcr_top_c32_faults.toml``
     - 39b2832
     - 12 of 12 caught, 485 s
   * - ``signoff/pcr_slice_c32_history.toml``
     - c390678
     - 25 of 25 caught, 633 s
   * - ``signoff/pcr_top_c32_history.toml``
     - 39b2832
     - 2 of 2 caught, 176 s

``tests/history/failing_lines.py build/fin_history_slice build/fin_history_top`` finds a line of the recorded kind in
every caught run: ``27 passed, 0 failed``.

The front-end unit bench passes its 11 runs at c390678 (``tests/unit/slice_front/run.sh``, 31 s), and the model's
cases and unit checks pass, with the ID value read from the RTL and both top benches.

Floorplan of the slice
----------------------

The test command lays the slice out through placement from ``rtl/``. Its floorplan check fails on the folded sources::

    FAIL  start utilization: 0.550 (6781 um2 of cells in 12318 um2 beside 7584 um2 of macros), from 0.53 to 0.55

Release 2.0's synthesis put 54.9% of that area into cells at the floorplan. Release 2.1's scrub hold adds 244 cells
(41,244 to 41,488 synthesized, 9,764 to 9,771 flops), so the same outline now starts at 55.05%, over the window around
the plan's 54%. Release 2.1 itself kept release 2.0's cells, so its layouts are not affected. Release 3.0 must keep
the outline, so its layout must win the area back. Until then the step is a listed miss of the test command
(``tests/listed_misses.txt``), which passes only while the floorplan check fails on that line alone.

Test command
------------

``.ci/run`` on a clean checkout of e96007c, with ``build/`` a link to an empty folder and an empty home, passed in
14 min 8 s::

    test-function-pcr_slice: 809 s
    test-function-pcr_top: 845 s
    test-layout-pcr_slice: 161 s
    test-layout-pcr_top: 63 s
    test-cases: 30 s
    make test: 24 passed, 1 listed misses, 0 failed
    26 passed, 1 listed misses, 0 failed

The function groups grew from 821 and 839 s at fd13698, before the top bench's checks, to 809 and 845 s.

Not run
-------

* No layout, whole sign-off run, release run or hand-off of these sources.
* The front-end unit bench on a synthesis: its units are synthesized only inside the whole slice.
* The four-state simulator was not run on the final benches, apart from the history runs outside sign-off's list.
* The unit benches of the top and the slice's back end.
