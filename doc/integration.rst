Fansipan-PCR integration
========================

``pcr_top`` is delivered as a hardened block of 382.816 × 272 µm in ASAP7, timed for 900 MHz at SS (0.63 V, 100 C).
Each of its slices paces with a coarse wheel of 32 slots, a pacing horizon of 0.52 ms. It holds its own PLL, which makes the core and AXI clocks from the 100 MHz ``ref_clk``, and forwards both clocks to the
neighbours. The four slices and the 56 SRAM macros are inside it. This document gives what the chip needs to place,
supply, connect and time the block. The ports and their protocols are given in Fansipan-PCR interface, and the
figures below come from the run records named with them.

Views
-----

``make handoff`` writes every view into ``build/handoff/pcr_top``, with the slice's own in ``build/handoff/pcr_slice``.
The figures and views in this document are release 3.0's, handed off from its layouts in ``build/pcr_slice`` and
``build/pcr_top`` and the whole sign-off runs of ``pcr_slice_c32`` and ``pcr_top_c32`` (run record Release 3.0),
where a figure names no other release. Release 3.0 is a new layout of both levels; release 2.1 was a change in metal
of release 2.0. Software tells the releases apart by the ID register's revision field, bits [7:0], which read 0x03 in
release 3.0, 0x02 in release 2.1 and 0x01 before it (Fansipan-PCR interface, section Registers).
Each folder has a ``sources.txt`` that names the origin of every file and a ``SHA256SUMS``.

The hand-off takes only a whole sign-off run of each level on the layout of the build that ends ``SIGNOFF PASS``. It
stops with a FAIL line that names the cause when a level's run folder under ``build/signoff`` holds any of the
following:

* a run that ends ``SIGNOFF FAIL`` or ``SIGNOFF OPEN``, with the checks that did not pass,
* a run made with ``--only``, whose report ends ``SIGNOFF PARTIAL`` and lists the checks it left out,
* an early run (``--early``), whose report says so and names the unrouted database it judged,
* a report that lacks one of the checks that sign-off lists for a block (34 in the whole runs of release 1.1),
* no final DEF or netlist, or no parasitics, timed constraints or drop results for one of the modes, corners or
  rails that the hand-off takes,
* a run of another layout than the build.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners and notes
   * - Layout
     - ``pcr_top.gds``, ``pcr_top.def``, ``pcr_top.odb``
     - The GDS holds the four slices' layouts. The SRAMs and the PLL are empty cells, filled by their owners' GDS.
   * - Netlist
     - ``pcr_top.v``
     - The routed netlist, slices as instances of ``pcr_slice``.
   * - Abstract
     - ``pcr_top.lef``
     - Pins, supply straps and obstructions (section Outline and pins).
   * - Timing models
     - ``pcr_top_{ss,tt,ff}.lib``, ``pcr_top_shift_{ss,tt,ff}.lib``
     - Functional and shift mode, one session a mode and corner (section Timing with the model).
   * - Parasitics
     - ``pcr_top_SS.spef``, ``pcr_top_TT.spef``, ``pcr_top_FF.spef``
     - Sign-off's. The kit has one rule file, so the three are one extraction with sign-off's cut resistances.
   * - Constraints
     - ``pcr_top_func.sdc``, ``pcr_top_shift.sdc``
     - As written. They read sign-off's helper for the mean clock arrival and need ``::clock_tree_built`` set to 1.
   * - Constraints as timed
     - ``pcr_top_<mode>_<corner>_timed.sdc``
     - Sign-off's written copy of each mode at SS, TT and FF, with the reference register of every budget resolved.
       A chip reads these.
   * - PLL
     - ``pcr_pll.lef``, ``pcr_pll_{ss,tt,ff}.lib``, ``pcr_pll_model.sv``
     - As the project wrote them (Fansipan-PCR top, section PLL views): no timing arcs, 6 mA from VDD.
   * - Reports
     - ``port_budgets.rpt``, ``flat_timing.rpt``, ``flat_{setup,hold}_<mode>_<corner>.rpt``, ``ir.rpt``,
       ``model_check.rpt``, ``spares.rpt``, ``spares_used.rpt``
     - Port budgets of both modes, flat timing of both levels, static drop of each rail, model against layout,
       every spare cell of the level with its master, place, orientation and region, and the spares that a change
       used with their nets (section Spare cells).

The slice's folder holds the same kinds of file for ``pcr_slice`` (GDS, DEF, database, netlist, abstract, SS, TT and FF
models of both modes, sign-off's parasitics, its two modes' constraints as written and as timed, its port budgets and
its spare cells).

Outline and pins
----------------

The block is a rectangle of 382.816 × 272 µm (104,126 µm²). Slices 0 and 1 stand on the west side, 2 and 3 on the
east, each 158.328 × 130.68 µm, and the spine with the PLL runs up the middle. Every signal pin sits on the south or
north edge near the spine's centre line (x = 191.408 µm), alternately on M5 and M7, 0.4 µm deep. The figures are from
the final DEF of ``top_c32_3``.

.. list-table::
   :header-rows: 1

   * - Edge
     - x in µm
     - Pins
   * - South
     - 163.55 to 179.28
     - ``ingress_data``, ``ingress_ready``, ``ingress_valid``
   * - South
     - 180.01 to 191.31
     - ``ref_clk``, ``scan_clk``, the three resets, ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``,
       ``clk_axi_out`` (M7, 191.06), ``clk_core_out`` (M5, 191.29)
   * - South
     - 192.05 to 219.28
     - AXI4-Lite
   * - North
     - 167.77 to 215.06
     - ``egress_data``, ``egress_ready``, ``egress_valid``

The abstract obstructs M1 to M9 over the whole block. The block routes its signals on M1 to M7 and its supply grid runs
from the M1 and M2 rails to M8 and M9 straps over the whole die, so the chip routes nothing over it. Supplies enter only
through bumps on the M9 straps (section Supplies).

Clocks and port budgets
-----------------------

The neighbours clock their side of the ingress and egress links with ``clk_core_out`` and the AXI4-Lite master with
``clk_axi_out``. Both leave the block after the bypass mux and the stop gate, so they stop with the PLL, and in shift
mode they carry ``scan_clk``. Every port budget counts from the mean clock arrival at the block's own registers (the
register nearest that mean is named in the timed constraints), and each forwarded clock's edges are held within 100 ps
of that mean in both modes. A neighbour therefore sees a budget that counts from the forwarded clock's edge to within
100 ps.

.. list-table:: Port budgets in ns, from the constraints as sign-off timed them at SS (``port_budgets.rpt``)
   :header-rows: 1

   * - Interface
     - Clock in ``func``
     - Outside, max
     - Inside
     - Clock in ``shift``
     - Outside, max
     - Inside
   * - Ingress, in and out
     - ``clk_core``, 1.111
     - 0.500
     - 0.576
     - ``scan_clk``, 10
     - 4.000
     - 5.965
   * - Egress, in and out
     - ``clk_core``
     - 0.720
     - 0.356
     - ``scan_clk``
     - 4.000
     - 5.965
   * - AXI4-Lite, in and out
     - ``clk_axi``, 2.222
     - 0.890
     - 1.297
     - ``scan_clk``
     - 4.000
     - 5.965
   * - ``scan_in[18:0]``, ``scan_out[19:0]``
     - ``clk_core``
     - 0.500
     - 0.576
     - ``scan_clk``
     - 4.000
     - 5.965
   * - ``scan_in[19]``
     - ``ref_clk``, 10
     - 0.500
     - 9.465
     - ``scan_clk``
     - 4.000
     - 5.965
   * - ``clk_core_out``
     - ``clk_core``
     - rise within 0.100 of the mean arrival, fall within 0.100 of the half period
     -
     - ``scan_clk``
     - rise 0.100 to 9.900, fall −4.900 to 4.900
     -
   * - ``clk_axi_out``
     - ``clk_axi``
     - as ``clk_core_out``, against 2.222
     -
     - ``scan_clk``
     - as ``clk_core_out``
     -
   * - Resets
     - their own domain's clock
     - 1.111 maximum delay from the pin, no hold
     -
     - none
     -
     -

The minimum outside delay is 0 for every data port in both modes, and the inside figures are what is left of the
period after the outside delay and 35 ps of setup uncertainty. The slice's budgets and their derivation are given in
Fansipan-PCR plan, section Timing budgets.

Timing with the model
---------------------

The block has a timing model of each mode at SS, TT and FF. The functional models (``pcr_top_ss`` and so on) and the
shift models (``pcr_top_shift_ss`` and so on) are written from the routed database, one session a mode and corner, from
that mode's constraints without their driving cells. Both sets describe the cell ``pcr_top`` and differ in their
library names, so a chip can load one set for each mode.

Each session reads the parasitics of the sign-off run that judged the same layout, the files that the hand-off
delivers, in place of the flow's own extraction, and the slice's models are written the same way. ``make handoff``
takes these models from ``views_signoff`` of each level's build folder and refuses a sign-off run of another layout.
The models of release 1.2 came from the flow's extraction.

The PLL's outputs are inside the block, so the functional models relate their arcs to two pins that stand for them,
``pll_clk_core`` and ``pll_clk_axi``. They are not in the abstract or the netlist and stay unconnected. A chip creates
``clk_core`` (1.111 ns) and ``clk_axi`` (2.222 ns, rising edges aligned) on these pins of the block's instance, and the
clocks reach the neighbours through the combinational arcs to ``clk_core_out`` and ``clk_axi_out``.

In shift mode every register runs on ``scan_clk`` from its port, and the shift models relate every arc to that pin. The
chip holds ``scan_mode`` and ``scan_en`` at 1 and ``ref_clk`` at 0, as the shift constraints do, and ``scan_clk``
reaches the neighbours through the combinational arcs to the forwarded clock ports. The two PLL pins do not exist in
these models.

The setup and hold arcs of both sets already hold the block's 5% OCV. The clock-to-output arcs and the forwarded clock
arcs do not, and the chip must add the derate below to the block's instance in both modes. A chip that derates the
delays of every cell this way needs nothing more. The derate is not written into the models, because the flow reads
the functional models as they are and a chip that derates every cell would then count it twice.

.. list-table::
   :header-rows: 1

   * - Arcs of the model
     - Derate
   * - Clock-to-output of every output port (``rising_edge``)
     - Late 1.05 for setup, early 0.95 for hold (``set_timing_derate -cell_delay``)
   * - Combinational, to ``clk_core_out`` and ``clk_axi_out``
     - Late 1.05, early 0.95 (``set_timing_derate -cell_delay``)
   * - Setup and hold of every input port
     - None (no ``-cell_check`` derate on the instance)

Without the derate the outputs and forwarded clocks read 15.5 to 35.6 ps optimistic at SS in the functional mode and
16.0 to 37.8 ps in shift mode (run record Timing views of the top, section Shift-mode models).

``make top-model-check`` compares the models with the routed block, timed on sign-off's parasitics with the derate
above on both sides, in both modes at SS, TT and FF. It takes the worst setup and the worst hold slack at each of the
block's 283 ports. Only ``ref_clk``, ``scan_clk``, ``scan_en`` and ``scan_mode`` are left out, because both sides hold
them as clocks or constants, and a port that belongs to no group fails the check. The resets are timed against their
own domain's clock with no outside delay and no hold, as in the constraints. In shift mode no path from a reset is
timed on either side, because ``scan_mode`` holds every synchronized reset inactive. In functional mode a scan input
may be untimed on both sides, because ``scan_en`` holds the scan path of a flop behind a scan mux off.

A port may read at most 10 ps slower or faster in the model than in the layout. The flow's extraction loads long
routes more than sign-off's parasitics, so models written from it read slower, and their check lets a port read up to
25 ps slower (the rule of release 1.2, ``make handoff`` without ``VIEW_PARASITICS=signoff``). A slower model only
leaves a chip's timing of the port pessimistic. On the layout of release 1.2 the models from sign-off's parasitics read
at most 5.7 ps slower and 0.9 ps faster than the layout, against 10.5 and 7.5 ps for the models of the flow's
extraction (run record Views from sign-off's parasitics):

.. list-table:: Model minus layout at SS on the layout of release 1.2, in ps
   :header-rows: 1

   * - Port
     - Flow's extraction, functional
     - Flow's extraction, shift
     - Sign-off's parasitics, functional
     - Sign-off's parasitics, shift
   * - ``scan_out[6]`` setup
     - −10.0
     - −10.5
     - −0.4
     - −0.5
   * - ``core_rst_n`` setup
     - −8.7
     - untimed
     - 0.0
     - untimed
   * - ``ref_rst_n`` setup
     - −8.8
     - untimed
     - −0.1
     - untimed
   * - ``axi_wvalid`` hold
     - −4.5
     - −7.1
     - −5.7
     - −5.7

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``ref_rst_n``
     - 8 ``ref_clk`` cycles
     - Resets the PLL controller and dividers and holds the PLL in reset. Asserts the core and AXI resets, which are held
       until the PLL has locked and both clocks run again.
   * - ``core_rst_n``
     - 16 ``clk_core`` cycles
     - Clears the core state, then writes every flow-state word to zero. ``ingress_ready`` stays low for about 260 core
       cycles after release.
   * - ``axi_rst_n``
     - 8 ``clk_axi`` cycles
     - Resets the AXI slave. TIME_INCR keeps its value.

At power-up the three resets are asserted together while ``ref_clk`` runs. ``ref_rst_n`` is released first. The block
then starts the PLL, waits for lock and opens both clock gates, and only then lets the core and AXI resets follow their
pins, so ``core_rst_n`` and ``axi_rst_n`` can be released at any time after that of ``ref_rst_n``. Their minimum lengths
count cycles of the running clock, so a core or AXI reset applied later must last that long after the clock runs.
The handshake outputs are low from the moment a reset is asserted. ``scan_mode`` high holds every synchronized reset
inactive.

Scan
----

The block has 20 chains. ``scan_mode`` high selects ``scan_clk`` (10 ns) at all three bypass muxes, and ``scan_en``
high selects the scan path and opens every clock gate. Both are static for a test session. The lengths and polarities
below are release 3.0's, from the scan shift run of the final netlists (run record Release 3.0), and include the spare
flops, 49 in each slice and 84 at the top (section Spare cells), and the top's 34 flops with an asynchronous set or
reset, each behind a scan mux. An inverted chain delivers at ``scan_out`` the complement of the bit that entered.

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - Length
     - Polarity
   * - ``scan_in[4n]``, ``scan_out[4n]``
     - slice n (n = 0 to 3), chain 0
     - 2,455
     - inverted
   * - ``scan_in[4n+1]``, ``scan_out[4n+1]``
     - slice n, chain 1
     - 2,455
     - inverted
   * - ``scan_in[4n+2]``, ``scan_out[4n+2]``
     - slice n, chain 2
     - 2,455
     - inverted
   * - ``scan_in[4n+3]``, ``scan_out[4n+3]``
     - slice n, chain 3
     - 2,455
     - inverted
   * - ``scan_in[16]``, ``scan_out[16]``
     - top, core domain
     - 2,252
     - same
   * - ``scan_in[17]``, ``scan_out[17]``
     - top, core domain
     - 2,252
     - same
   * - ``scan_in[18]``, ``scan_out[18]``
     - top, core domain
     - 2,250
     - same
   * - ``scan_in[19]``, ``scan_out[19]``
     - top, reference and AXI domains, with a lockup latch between them
     - 280
     - same

A full load takes 2,455 shift cycles. Shifting overwrites the wheels, the migration and the flow state, and
``scan_mode`` holds every reset inactive, so a core or reference reset must follow a test session before traffic.

Spare cells
-----------

Both levels hold groups of spare cells in their base layers for a metal-only change: 49 in each slice, in its logic
strip and in the channels between its macros, and 84 at the top, in the spine and in the rows between the slices. A
group holds two inverters, a buffer, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a scan flop and a tie-high and
tie-low cell, and every standard cell lies within 25 µm of a group (Fansipan-PCR plan, section Spare cells).
``spares.rpt`` in each level's hand-off folder lists them with their places.

A spare is named ``spare_r<row>_c<column>_<kind><n>``, where row and column count the regions of the level's grid from
the south-west corner of its core, kind is one of ``inv``, ``buf``, ``nand``, ``nor``, ``aoi``, ``oai``, ``xor``,
``flop``, ``tiehi`` and ``tielo``, and n counts from 0. The group's tie nets are ``spare_r<row>_c<column>_tiehi`` and
``spare_r<row>_c<column>_tielo``. The slices' spares keep their names inside each slice instance.

A change takes the gates of the group nearest to the place it mends. The inputs that it uses are taken off their tie
net and joined to the change's nets, and the output is joined to its loads. Inputs that it leaves unused stay on their
tie, which makes them drop out of a NAND2, NOR2, AOI22 or OAI22. The spare flop is already clocked from the core tree
and on a chain: the change joins its D and adds loads to its QN, and leaves SI and the chain's next SI as they are, so
the chain keeps its length. The dont_touch on the cells and tie nets that the change uses must be cleared before
their nets are routed again. Placement stays as it is, since every spare is fixed, and only the changed nets are
routed again. Sign-off's frozen check with ``keep = ["base_layers"]`` holds such a change to the same cells in the same
places. The project's spare check counts whole, unused groups, so it reports each group that a change has used.

Release 3.0's layouts hold every group whole: 49 in each slice and 84 at the top, with the farthest cell 24.5 µm
(slice) and 18.9 µm (top) from a group. After a change, ``spares_used.rpt`` in each level's hand-off folder lists
every spare used, with its region, its name now and the nets that it took, and the whole groups left, with the
distance from the farthest cell to one of them. The groups left are those that the spare check counts whole.

Section Scan gives the chains with the spare flops on them.

Supplies
--------

The block has one supply pair, VDD at 0.7 V and VSS, with pins on M9 only: 59 straps of 2 µm at a 6 µm pitch for each
rail, over the whole die. The PLL takes its supply from the block's grid through straps of its own from M8 down to its
M7 pins, and needs nothing from the chip. Power enters through bump pads of 16 µm on these straps, each rail on a
square grid, the two rails offset by half a pitch. The static drop was judged by sign-off with ideal 0.7 V at every
bump, so the chip's package and bump drop comes on top of the figures below. The block uses at most 2.11% of the
supply (top and slice together), which leaves 0.89% of the project's 3% a rail to the chip.

Every figure that depends on the grid or the bump pitch stands in the table below, taken from the whole sign-off runs
of ``slice_final_5`` and ``top_final_5`` and the drop report ``ir.rpt`` of the hand-off. The bump positions are those
of ``signoff/pcr_top.bumps.toml``, which ``make bumps-pcr_top`` writes from the routed DEF. When the grid changes, this
table and that file are the places to update.

.. list-table:: Supply figures of ``top_final_5``
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Bump pitch, each rail
     - 40 µm, 24 µm between pads of one rail
     - Fansipan-PCR plan, section Clock tree, power and scan
   * - Bumps
     - 56 VDD, 46 VSS
     - ``signoff/pcr_top.bumps.toml`` (nine feed points a pad)
   * - Power
     - 348 mW: 82.0 mW a slice, 4.2 mW PLL, about 16 mW top logic and clock tree
     - power report of the top's sign-off
   * - Rail current
     - about 497 mA a rail, 117 mA a slice, 6 mA PLL
     - the power above at 0.7 V
   * - Top's M7 straps
     - 0.544 µm at a 2.7 µm pitch, over every slice supply row, with M6 to M7 vias at a 0.078 µm cut pitch
     - run record Top power grid and bump pitch
   * - Slice supply rows
     - M6, 0.288 µm at a 5.4 µm pitch a rail
     - abstract of ``slice_final_5``
   * - Top's static drop
     - 1.51% VDD (10.6 mV), 1.27% VSS (8.9 mV), target 2%
     - ``ir.rpt``, sign-off of the top
   * - Slice's own drop
     - 0.60% each rail, target 1%
     - ``ir.rpt``, sign-off of the slice
   * - Top and slice together
     - 2.11% VDD (u_slice1), 1.87% VSS (u_slice3), target 3%
     - ``ir.rpt``
   * - PLL supply pins
     - 0.85% VDD, 0.43% VSS, target 1%
     - ``ir.rpt``

Release 3.0's sign-off (``pcr_top_c32``, ``pcr_slice_c32``) gives 365.1 mW with 86.3 mW a slice, a drop of 1.45% VDD
and 1.28% VSS at the top, 0.59% and 0.72% in a slice, 2.04% and 2.00% together, and 0.536% VDD and 0.425% VSS at the
PLL's pins. The PLL takes its VDD from the grid's M9 straps through an M8 bridge over each of its two VDD pins, which
the top's floorplan draws in an opening of the VSS M8 strap above them (runs: PLL supply). Sign-off counts the PLL
at 8.4 mW, its Liberty's leakage and the power given for it in the sign-off limits together, so its pins' figures
are higher than 4.2 mW would give.

The drop is highest over a slice, where sign-off draws each slice supply row's current at one point, so it depends on
the slice's rows and the top's M6 to M7 vias more than on the bump pitch. A change of either moves every drop figure,
and a change of the bump pitch moves the bump count and ``pcr_top.bumps.toml`` as well.

Estimates and open items
------------------------

* The SRAM macros have typical views only. Every path through a macro is timed with 10% of derate on them and is an
  estimate at SS and FF.
* The PLL's views have no timing arcs. Its 10 ps of jitter is part of the 35 ps of setup uncertainty.
* Both levels of release 3.0 pass their whole sign-off (README, section Release 3.0). The DRC deck runs there on a
  sample of 10 µm windows and found no judged marker in them. The rest of each die was not checked by the deck.
* The forwarded ``clk_axi_out`` is the top's worst setup path in functional mode, +31.9 ps at SS (release 3.0's
  sign-off).
* The functional models' two clock pins exist in no other view.
* The models of release 1.2 give some ports up to 10.5 ps less slack than the routed block has on sign-off's
  parasitics (``scan_out[6]`` in shift mode at SS, section Timing with the model). A chip loses that margin on these
  ports. The models written from sign-off's parasitics give at most 5.4 ps less on release 3.0's layout and at most
  1.7 ps more, at every port of both modes at SS, TT and FF. In functional mode ``scan_in[19]`` is timed on neither
  side, because its chain starts at a flop behind a scan mux whose scan side ``scan_en`` then holds off.
* The PLL's supply pins drop 0.536% of their 1% on VDD in release 3.0 and 2.1 (0.98% in release 2.0, 0.85% in release
  1.3).
* Read as a black box by a chip-level timer with the derate above (``make chip-read``), the top's models pass setup
  in both modes, but a neighbour's flop that captures an egress output on ``clk_core_out`` through one clock buffer
  misses hold by up to 36.5 ps at SS and 29.0 ps at FF. Such a chip must delay the egress outputs or capture them
  earlier (runs: Chip read of the top's models).
* From release 1.3 on, a slice offered exactly one descriptor every two cycles keeps up for good while the
  descriptors of each 1,024 cycles use two or more flow-state banks (the flow's two low bits). Descriptors of one
  bank in every frame lose 2 cycles in every 65,536 to the scrub from release 2.1 (2 in 1,024 before), and each rate
  write costs 2 cycles at that rate (Fansipan-PCR interface, section Slice ports).