First routed top
================

The top was taken from placement through clock tree, global and detailed routing, the final database and the GDS,
with the slices and the PLL as their abstracts and timing views. The slice views are those of the routed slice.
Figures are at SS and FF in one session with propagated clocks, and those of the final stage are on extracted wires.

Clock tree
----------

``clk_core`` leaves the bypass mux and the stop gate below the PLL and reaches the four slice clock pins and the
top's registers through one tree. The tree builder reads the slice's clock latency from its timing view
(``max_clock_tree_path``, 182.6 ps at SS and 114.5 ps at FF for the slew at the pin), so the slice pins are
clocked that much ahead of the top's registers. The four slice pins arrive within 1.5 ps of each other at SS.

The first tree left ``clk_axi`` 200 ps ahead of ``clk_core``, since its 234 registers need a shallow tree, and hold
repair put buffers on every path from the AXI domain into the core domain. The clock tree stage now inserts a delay
line of ``BUFx2`` cells behind the AXI stop gate, one stage at a time, until the mean arrival at the AXI registers of
the crossings is within half a stage of that of the core registers on the other side. Seven stages were needed.

Sized on placement estimates alone, the line was one stage too long once the wires were extracted. The core tree's
long trunks came out 31 ps faster than estimated while the AXI tree came out about 5 ps faster, and the worst crossing
pair read 31.1 ps at SS. The global route stage now sizes the line again on the global routes, before repair, and took
one stage out:

.. code-block:: text

   delay line: clk_axi behind u_clocking/u_axi_gate/u_icg, +7 stages of BUFx2_ASAP7_75t_R, -11.3 ps before clk_core at the crossings (ss, -placement)
   delay line: clk_axi behind u_clocking/u_axi_gate/u_icg, -1 stages of BUFx2_ASAP7_75t_R, 0.6 ps before clk_core at the crossings (ss, -global_routing)

.. list-table:: Crossing registers, extracted wires
   :header-rows: 1

   * - Figure
     - Line sized at the clock tree
     - Sized again at global route
   * - Mean ``clk_core`` against ``clk_axi``, SS
     - -26.4 ps
     - -3.0 ps
   * - Worst pair, SS
     - 31.1 ps
     - 7.6 ps
   * - Worst pair, FF
     - 15.6 ps
     - 4.1 ps

Each forwarded clock port is taken off its clock net before the tree is built. A buffer of its own is then placed
beside the leaf buffer nearest the pin and fed from the net above it, so that the port switches with the registers
that the port budgets count from.

.. list-table:: Clocks on extracted wires
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``clk_core`` register insertion
     - 278.6 to 299.7 ps
     - 160.0 to 173.4 ps
   * - Slice clock pins
     - 108.7 to 110.2 ps
     - 67.0 to 68.7 ps
   * - Slice registers against the top's mean
     - +8.4 to +9.9 ps
     - +18.1 to +19.8 ps
   * - ``clk_axi`` mean insertion, behind the gate
     - 285.0 ps
     - 163.0 ps
   * - ``clk_core_out`` against the mean
     - -14.5 ps
     - -8.8 ps
   * - ``clk_axi_out`` against the mean
     - +0.6 ps
     - -0.5 ps
   * - Port registers, farthest from their mean
     - 4.4 ps
     - 3.0 ps
   * - Worst clock pin slew
     - 43.5 ps
     -

The earliest ``clk_axi`` registers (144.9 ps at SS) are the enable synchronizer of its stop gate, which is clocked
ahead of the gate and the delay line. It has no path to the core domain, so it is not among the crossing registers.
The figures come from the top's clock report in each stage (``cts_clocks.rpt``, ``grt_clocks.rpt``,
``final_clocks.rpt``).

Routing at the slice pins
-------------------------

The first detailed route ended with 646 markers:

.. code-block:: text

   [WARNING DRT-9910] 646 violations are left after 11 rounds; this layout does not close.
   violation type: Short
   	srcs: net:_07380_ inst:u_slice0
   	bbox = (146.8050, 6.4000) - (146.8800, 6.4320) on Layer M6

Of these, 476 were M6 wires that ran into a slice's obstruction between its pins, and 62 more were M7
shorts at the slice corners next to the spine. The slice's pins lie on its own M4 (48 nm) and M6 (64 nm) tracks, and
the top's tracks start at the same offsets. The slices stood at y = 2.16 µm and 140.112 µm, which are on the M4 grid
but 48 nm off the M6 grid, so every M6 pin lay between two of the top's tracks. The macro placer now puts the slices
on the die's own grid of 0.192 µm, a multiple of both pitches (y = 2.304 µm and 139.968 µm). The route then ended
with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slices on the M4 grid
     - Slices on the M4 and M6 grid
   * - Cells (without taps and fillers)
     - 30,426
     - 30,426
   * - Cell area
     - 4,658 µm²
     - 4,658 µm²
   * - Worst setup slack, SS, global route
     - +10.9 ps
     - +10.9 ps
   * - Worst hold slack, SS and FF, global route
     - +20.0 ps
     - +20.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Router markers
     - 646
     - 0

Timing
------

.. list-table:: Final stage, extracted wires, slices and PLL by their timing views
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup, SS
     - +16.4 ps
     - ``clk_axi_out``, the forwarded clock against its 100 ps window
   * - Setup, SS, worst register
     - +39.9 ps
     - ``egress_ready`` to ``u_egress/port_valid``
   * - Hold, SS
     - +50.4 ps
     - ``u_egress/buffer[2428]`` to ``u_egress/rep_entry[316]``
   * - Hold, FF
     - +17.8 ps
     - ``u_egress/buffer[2428]`` to ``u_egress/rep_entry[316]``
   * - Slew, capacitance and fanout violators
     - 0
     -

Hold repair, with the flow's 20 ps margin, added 889 buffers behind the tree and 734 more on the global routes.
Utilization is cell area over the core less the slices and the PLL (18,117 µm²). The GDS merges the routed slice's GDS
and leaves the PLL an empty cell, as the memories are.

.. list-table:: Results by stage
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Final
   * - Cells (without taps and fillers)
     - 27,980
     - 30,495
     - 30,495
   * - Cell area
     - 4,481 µm²
     - 4,668 µm²
     - 4,668 µm²
   * - Worst setup slack, SS
     - +10.3 ps
     - +15.3 ps
     - +16.4 ps
   * - Worst hold slack, SS and FF
     - +20.0 ps
     - +20.0 ps
     - +17.8 ps
   * - Global route overflow
     -
     - 0
     - 0
   * - Router markers
     -
     -
     - 0

Open
----

The slices' registers sit 18 to 20 ps behind the top's at FF, against 8 to 10 ps at SS, because the tree is balanced
at SS alone. No sign-off run of the top was made, and flat timing through the slices' netlists, IR drop and the shift
mode are unchecked. The picture of the routed top shows M4 to M7 and the cells.
