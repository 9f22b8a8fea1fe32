Release 2.1
===========

Release 2.1 is release 2.0 (commit 7c55fa5) changed in metal only: the scrub holds a visit that one bank's traffic
keeps out of frames 0 to 506, the ID register reads revision 0x02, and the PLL's VDD supply pins are bridged in M8 to
the grid's M9 straps. Release 2.0's sources stay in ``rtl/``, ``tb/``, ``tests/unit/`` and ``model/``, and the
patches ``eco/10-scrub-hold-tests.patch`` and ``eco/20-scrub-hold-rtl.patch`` make release 2.1's from a copy.
``make signoff`` rebuilds release 2.0's layouts, compares them with ``eco/release_2_0.sha256``, and makes the ECO of
both levels on them (run record ECO on spare cells).

Release 2.1 is commit 3f3c8c1 (tag ``release-2.1``). Its three runs were made on one clean checkout of that commit
(``git clone``, ``build/`` a link to an empty folder, the sign-off lock's files beside it):

* ``make signoff SIGNOFF_JOBS=8`` ended in 71 min 3 s with::

      make signoff: 15 passed, 0 failed; only SIGNOFF PASS of both levels and no failure here is signed off

      SIGNOFF PASS pcr_slice_c32_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS pcr_top_c32_eco: 31 passed; not applicable: antenna, rebuilt, faults

  It rebuilt release 2.0's layouts equal to ``eco/release_2_0.sha256``, made the ECO of both levels and ran the
  project's own checks on the ECO layouts. Both record checks read every figure in ``runs/signoff.csv`` unchanged.
* ``signoff run signoff/pcr_slice_c32_eco.toml --release -j 4`` and the top's, each into a folder of its own outside
  the build, passed (section Release bars).
* ``make handoff`` passed in 10 min 36 s (section Hand-off).

The checkout's ECO layouts (final DEF, GDS and netlist of both levels) equal byte for byte those of the working build
at 7f67d19, on which the runs below were first made, and those of an earlier clean checkout of 33a6869. Every figure
of this record is the same in the working build's runs and the clean checkout's; where a figure was read in the
working build only, the section says so. The commits after 7f67d19 change documents, records, and the order in which
``make signoff`` makes release 2.1's sources and their synthesis before the sign-off runs (33a6869): a first clean
checkout of 515fb9d failed design, bench, equivalence and the checks behind them in the slice run, since those
sources were not there.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where it is recorded
   * - The scrub holds a visit whose bank is left at the end of frame 506 for up to 63 periods in a row at its
       address (``scrub_wait``, ``scrub_open``), and takes frame 507 only in the 64th. Tests first: the slice, top
       and front-end unit benches and the model fail on release 2.0's RTL and pass on release 2.1's.
     - Slice front end (Scrub), interface (Ingress, Slice ports, Rate writes), design review rows E5 and H1 to H13,
       run records Scrub hold and Scrub hold review
   * - The ID register's revision field, bits [7:0], reads 0x02.
     - Interface (Registers), integration notes (Views), design review row H12
   * - Both levels made from release 2.0's routed layouts on their spare cells, with no cell added, moved, sized or
       removed: 64 spare cells in 13 groups of the slice (57 gates and 7 flops, 108 nets routed again) and 4 gates
       in one group of the top (10 nets routed again).
     - Run record ECO on spare cells
   * - M8 bridges from the PLL's two VDD pins to the nearest VDD M9 straps, with the VSS M8 strap over them opened.
     - Run record PLL supply
   * - A chip-level read of the top's models (``make chip-read``).
     - Run record Chip read of the top's models

Verdicts
--------

The whole runs of ``make signoff`` on the clean checkout of 3f3c8c1 ended::

    SIGNOFF PASS pcr_slice_c32_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pcr_top_c32_eco: 31 passed; not applicable: antenna, rebuilt, faults

The working build's whole runs, made with ``--record`` before the figures were in ``runs/signoff.csv``, had passed
the same checks but the record check (29 and 30 passed).

Both frozen checks passed (5 of 5 items: base layers, ports, pins, pin order and outline against release 2.0's final
DEF). Sign-off's figures of the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcr_slice``
     - ``pcr_top``
   * - Cells added, removed
     - 7, 7: the seven spare flops renamed to ``scrub_wait[5:0]`` and ``scrub_open``, the same masters at the same
       places, which the base-layer check passes
     - 0, 0
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets routed again
     - 108
     - 10
   * - Spare cells used
     - 64 in 13 groups; 36 of 49 groups left whole, the farthest cell 63.8 µm from one
     - 4 in one group; 83 of 84 left whole, the farthest cell 28.4 µm from one

The equivalence of each ECO layout with release 2.1's own synthesis and its RTL check against release 2.1's RTL pass
at both levels. The project's own checks on the ECO's layouts, run by ``make signoff`` on the clean checkout and
before that by their make targets in the working build, with the same figures in both:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - setup +33.3 ps at SS (slice to top +144.1 ps, top to slice +172.0 ps), hold +44.1 ps at SS, +41.4 ps in shift
       mode at SS and +16.7 ps at FF
   * - Scan shift
     - 4 of 4 slice chains (2,454, 2,454, 2,454 and 2,451) and 20 of 20 top chains shift, 0 netlist findings
   * - Four-state reset
     - 8 of 8 slice and 9 of 9 top control outputs known
   * - Drop targets
     - PLL pins 0.536% VDD and 0.424% VSS; top and slice together 2.09% VDD and 1.91% VSS
   * - Cells, floorplan
     - both pass (11 and 12 items of the floorplan check)
   * - Spare cells
     - both pass against release 2.0's groups, with the cells used listed in ``reports/spares_used.rpt``

Release bars
------------

``signoff run signoff/pcr_slice_c32_eco.toml --release -j 4 --out REL/pcr_slice_c32_eco`` and the top's, on the
clean checkout of 3f3c8c1, each into a folder of its own outside ``build/``::

    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 4 set aside)
            control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pcr_slice_c32_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS pcr_top_c32_eco: 31 passed; not applicable: antenna, rebuilt, faults

The slice's survivors are 29, 32 and 33 over all modules and 93, 98 and 111 in control logic (Slice bench, section
Mutants left), the top's 0, 22, 23 and 27 and 91, 98, 108 and 111, as at release 2.0 (verification, section Mutants).
The slice's release run took 52 min 33 s, beside the top's whole run and the hand-off, and the top's 49 min 27 s,
beside the slice's release run; in the working build they had taken 55 min 9 s and 50 min 23 s with the same
verdicts and counts. The slice's first release draw in the working build had let mutant 13 survive (25 of 30),
because release 2.0's scrub frame had been what made ``bypass`` catch it; ``bypass`` now repeats its first phase 5
cycles later (run record Scrub hold).

Hand-off
--------

``make handoff`` on the clean checkout's whole runs took 10 min 36 s and wrote 27 files for the slice and 43 for the
top, ``spares_used.rpt`` among them (10 min 42 s in the working build). The top's models from sign-off's parasitics
read within −6.0 to +2.4 ps of the routed block at all 283 ports, both modes, SS, TT and FF, and no drop figure is
over its limit. Its files equal the working build's but for the parasitics' date lines, the order of two derate
lines in the slice's timed SDC files and the run times in ``flat_timing.rpt``. ``make chip-read`` on this hand-off
gives the same figures as on release 2.0's: setup passes, and hold at the egress outputs misses by up to 36.5 ps at
SS and 29.0 ps at FF (run record Chip read of the top's models); the target exits non-zero on that miss.

CI
--

``.ci/run`` on a clean checkout of 7f67d19 with an empty home ended with 24 passed and 0 failed in 15 min 36 s,
beside the two release runs.

What moved
----------

Figures of release 2.0's whole runs (``slice_c32_3``, ``top_c32_3``) against release 2.1's (``slice_c32_eco_4``,
``top_c32_eco_3``) that moved by more than 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
     - Cause
   * - Frames the scrub takes under one flow or one bank at one descriptor every two cycles
     - 1 in 1,024 cycles
     - 1 in 65,536 cycles
     - The held visit (slice bench ``throughput``).
   * - Longest time between two visits of a word
     - 263,158 cycles
     - 16,778,230 cycles under one-bank load, 263,158 otherwise
     - The address stays for up to 64 periods (front-end unit bench ``hold_round``).
   * - PLL pins, VDD
     - 0.98%
     - 0.536%
     - The M8 bridges; nearly all of the drop had been along the 0.576 µm M7 pin (run record PLL supply).
   * - PLL pins, VSS
     - 0.403%
     - 0.424%
     - The openings in the VSS M8 strap over the pins.
   * - Whole spare groups, slice
     - 49, every cell within 24.5 µm of one
     - 36, the farthest cell 63.8 µm from one
     - 13 groups round the scrub logic took the change.
   * - Slice bench ``throughput`` run
     - 17,614 cycles
     - 350,538 cycles
     - The two-bank, one-bank and one-flow phases of 65, 129 and 129 periods.

The slice's synthesis for the equivalence has 41,488 cells (41,244 in release 2.0's), 244 more for the scrub hold in
a fresh synthesis; the layout keeps release 2.0's 50,562 cells. Power (86.3 mW a slice, 365.0 mW at the top), slack,
drop at the slices, wire length and coverage moved by less than 2%.

Run times
---------

In ``make signoff`` on the clean checkout (8 jobs), the slice's whole run took 32 min 22 s, most of it the gate-level
runs, whose ``throughput`` and ``scrub`` are the longest, and the top's 27 min 27 s, most of it the mutants and DRC;
the layouts of release 2.0, the ECO and the own checks took the rest of the 71 min 3 s. In the working build the
whole runs took 33 min 6 s and 24 min 10 s at 10 jobs. Each ECO stage takes under a minute from release 2.0's
database to the final DEF, and its detailed route under a second.

Open at this release
--------------------

The README lists what stays open: the 2 cycles in 65,536 that one bank still loses, the address-advance fault that only the front-end unit bench sees, the PLL counted twice in power, the DRC
sample that did not reach the PLL's bridges, the spare groups' reach after the change, and the chip-level read's hold
at the egress outputs.
