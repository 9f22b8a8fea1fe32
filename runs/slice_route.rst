First routed slice
==================

The slice was taken from the placed database through the clock tree, global and detailed routing, fillers, the
final database and the GDS. The stages were first run on the RTL with 32 coarse slots (40,867 cells at synthesis),
and then on the RTL with 16 coarse slots (35,177 cells), which is the layout that sign-off judged. Figures are at
the SS and FF corners in one session, with propagated clocks. Those of the final stage are on extracted wires.

Clock tree
----------

The tree is built for ``clk`` with LVT buffers, a slew aim of 45 ps at SS and a skew bound of 30 ps. Clock wires
are estimated with the M5 values of the platform's RC table. The fourteen memories are taken off the clock before
the tree is built and hung on it afterwards, since the tree builder otherwise gives them a tree of their own.

In the first run each memory clock pin was joined to the ungated leaf net whose buffer stood nearest. The memory
clock pins are 25 fF each, against about 0.5 fF for a flop, and the register file has two of them, so the leaf
buffers that took a memory broke the clock slew limit:

.. code-block:: text

   {204.470490 {u_wheel_place/stage2_desc[2]$_DFFE_PP_/CLK}} {204.464325 {u_fine_wheel/u_heads/bypass_mask[61]$_DFFE_PP_/CLK}}

Each memory now gets a buffer of its own 2 µm west of its clock pins, fed from the net that feeds the nearest
ungated leaf buffer, so that it sits at the depth of the registers. A BUFx4 still left 126 ps at the register file
clocks, and a BUFx12f gives 49.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - Memories on leaf nets
     - Own buffer, BUFx4
     - Own buffer, BUFx12f
   * - Worst clock pin slew
     - 204.5 ps
     - 126.0 ps
     - 49.8 ps
   * - Worst setup slack
     - +28.8 ps
     - +40.8 ps
     - +40.7 ps

Routing at the memory pins
--------------------------

The first detailed route ended with 254 markers, all on the west edge of ``u_fine_wheel/u_tails``:

.. code-block:: text

   [WARNING DRT-9910] 254 violations are left after 4 rounds; this layout does not close.
   violation type: Short
   	srcs: net:_09894_ net:VSS
   	bbox = (64.0380, 49.2480) - (64.0570, 49.2720) on Layer M4

The register file's signal pins are 24 nm squares on M4 at its edge, and its own M4 supply stripes start 24 nm
inside them on the same tracks. An M5 track crossed the pin column (63.996 µm against pins from 63.990 to
64.014 µm), so the router dropped its via straight onto each pin and padded the M4 landing for minimum area by
55 nm into the memory, onto the stripe. The mirrored register file had its pads on the channel side by chance.
The macro placer now moves each memory east by whole sites until no M5 track crosses the column of its pin edge,
for both orientations, and the router then reaches every pin with an M4 wire from the channel. Back-to-back
memories had stood 10 to 20 nm apart, closer than the spacing of their wide obstructions, and now stand two sites
apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Where
   * - Memories on the placer's positions
     - 254
     - pins of ``u_tails`` (R0)
   * - West-edge pin columns cleared
     - 9
     - obstructions of back-to-back memories, 10 to 20 nm apart
   * - One site between back-to-back memories
     - 1
     - obstructions 64 nm apart
   * - Two sites between them
     - 453
     - pins of ``u_heads`` (MY), now crossed by a track
   * - Pin columns cleared on both edges
     - 0
     -

The first filler step then stopped on ``[ERROR DPL-0050] No fillers found for LVTN``, since the flow offered
fillers of one threshold flavour only. The fillers of all three are given now.

Timing on extracted wires
-------------------------

The first final report read WNS +84.2 ps and hold -11.6 ps at the register file inputs. The timer had no
parasitics there, because this extraction hands its result to the timer only through a SPEF file. The final stage
and the views now write the SPEF and read it back, and the same layout then reads +45.0 ps and +14.0 ps. The route
stage repairs hold again on extracted wires to a margin of 10 ps, which the slice met without a change.

Wells and input ports
---------------------

The first whole sign-off run found 13 n-wells without a tap in the channel between the register files, where the
rows run on below and above them between two band blockages. The floorplan removes the taps under those
blockages, so the floorplan now puts a tap at the west end of each gap between blockages that lost all of them
(27 taps). It also found ``cfg_valid``, ``ins_valid`` and ``rel_credit`` driving logic straight from their pins, so
placement now puts a buffer on every input (146 buffers).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 slots
     - 16 slots
     - 16 slots, gap taps and input buffers
   * - Cells (without taps and fillers)
     - 49,043
     - 42,299
     - 43,225
   * - Cell area
     - 7,310 µm²
     - 6,267 µm²
     - 6,401 µm²
   * - Utilization
     - 66.2%
     - 56.8%
     - 58.0%
   * - Worst setup slack, SS
     - +45.0 ps
     - +37.5 ps
     - +35.7 ps
   * - Worst hold slack, SS and FF
     - +14.0 ps
     - +10.7 ps
     - +12.3 ps
   * - Worst clock pin slew, SS
     - 51.0 ps
     - 47.8 ps
     - 47.1 ps
   * - Port registers, farthest from the mean arrival (SS)
     - 9.8 ps
     - 6.9 ps
     - 7.9 ps
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router markers
     - 0
     - 0
     - 0

Utilization is cell area over the core less the memories (11,038 µm²). The worst setup path at SS is still the
multiplier tail of the flow-state pipeline (``u_flow_state/s3_part[1][0]`` to ``s4_pair_low[23]``). Hold repair
behind the tree added 3,363 buffers on the 16-slot slice. The worst ends before it were the memory inputs, which
need 50 ps of hold, and the scan inputs. The tree reaches the registers between 181.5 and 200.8 ps, with 19.3 ps of skew.

Not checked
-----------

The flow's own figures come from one extraction with the platform's rules. Only the functional mode was repaired,
and the shift mode was left to sign-off. The memories have no layout in the kit and stay empty cells in the GDS.
