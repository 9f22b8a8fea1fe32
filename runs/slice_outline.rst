Slice outline
=============

The first synthesis of the whole slice gave 36,676 cells, of which 8,857 are flops and 64 are clock gates, against
the 24,000 cells that the plan estimated after placement. The coarse wheel alone holds 2,887 flops. The cell mix
is 4.4% LVT, 91.0% RVT and 4.6% SLVT, well inside the SLVT limit of 32%.

Synthesis estimated the clock as met with 4 ps to spare after layout. The closing lines of its log are kept with
the tool notes.

.. list-table:: Flops by unit at the first synthesis
   :header-rows: 1

   * - Unit
     - Flops
   * - ``u_coarse_wheel``
     - 2,887
   * - ``u_desc_store``
     - 1,593
   * - ``u_flow_state``
     - 1,331
   * - ``u_fine_wheel``
     - 814
   * - ``u_slice_in``
     - 703
   * - ``u_wheel_place``
     - 694
   * - ``u_release``
     - 685

Cause
-----

At the first outline of 120 x 130.68 µm the core less the macros is 7,432 µm², and the cells after the scan swap
take 5,956 µm², so the floorplan stood at 80.1% utilization instead of 54%. The height is set by the three macro
bands (3 x 42 µm with two 0.54 µm gaps, on a 2.16 µm bottom margin that keeps macro pins on the M4 tracks), so only
the width can grow.

Fix
---

The width follows from the utilization: 5,956 µm² / 0.54 + 7,584 µm² of macros is 18,614 µm² of core, or 146.1 µm
of core width at 127.44 µm of core height. The outline is 148.284 x 130.68 µm (2,706 sites, 472 rows), and the logic
strip east of the bands is about 65 µm wide instead of 30 µm.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 x 130.68 µm
     - 148.284 x 130.68 µm
   * - Core area
     - 15,016 µm²
     - 18,622 µm²
   * - Core less macros
     - 7,432 µm²
     - 11,038 µm²
   * - Cell area after scan swap
     - 5,956 µm²
     - 5,983 µm²
   * - Utilization
     - 80.1%
     - 54.2%

The top grows with it. Two slices of 148.284 µm, a spine of 64 µm and two core margins of 1.08 µm make the top
362.728 µm wide instead of 304 µm. The height stays at 272 µm, which leaves 7.4 µm between the slices of a column.

Open
----

The cell count is 53% over the plan's estimate, and the outline is fixed at this size only once the RTL is frozen.
The second synthesis after an RTL update gave 37,114 cells and the same flop count. The third gave 40,867 cells and
9,692 flops, which puts the floorplan at 59.6% on this outline. If the RTL stays at that size, 54% needs a core
width of 155.0 µm (a die of 157.2 µm), and the top grows to 380.5 µm.
