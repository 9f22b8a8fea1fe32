ECO on spare cells
==================

Release 2.1 is made from release 2.0's routed layouts by a change in metal only. Every new gate and flop is a spare
cell that release 2.0 placed (runs record Spare cells), no cell is added, moved, sized or removed, and only the nets
whose pins change are routed again. ``make eco-pcr_slice`` and ``make eco-pcr_top`` run the stage on release 2.0's
``final.odb`` of each level, which ``make signoff`` rebuilds first and compares with the recorded sums in
``eco/release_2_0.sha256``.

The change
----------

The change of each level is written by hand in ``eco/pcr_slice.eco`` and ``eco/pcr_top.eco`` as gates of the spare
kinds (INV, NAND2, NOR2, AOI22, OAI22, XOR2 and the scan flop) on nets of release 2.0's layout. Each existing net is
named with the pin that drives it, and the stage stops if that pin drives another net. ``move`` statements give the
loads of an existing net to a new one, and the scan inputs of the chain keep the flops' own outputs. A flop that takes
a register of the RTL takes the register's name, so that the equivalence pairs them.

The patch is proved, not simulated. Sign-off's equivalence compares the ECO's layout with release 2.1's own synthesis
register by register, and its RTL check with release 2.1's RTL. The patch must therefore give every register's next
state in every state, reachable or not. Two early versions of the RTL were changed for this reason (see below).

.. list-table:: Patch of each level
   :header-rows: 1

   * - Level
     - Change
     - Spare cells
   * - ``pcr_slice``
     - ``scrub_wait`` (6 flops), ``scrub_open`` (1 flop), the decode of ``frame_cycle`` 1013, the mask read as empty
       in a held frame 507, the count of held periods and the scrub address's hold
     - 7 flops, 24 NOR2, 18 NAND2, 8 INV, 6 XOR2 and 1 AOI22: 64 cells in 13 groups
   * - ``pcr_top``
     - ``axi_rdata`` bits 1 and 0 of the ID read: the read data of each bit is ORed with, or cleared by, the ID's
       select of release 2.0's read decode
     - 2 NOR2 and 2 INV in one group

Mapping and routing
-------------------

``flow/eco_map.py`` reads the patch, release 2.0's final DEF and netlist, and places each gate on a free spare of its
kind. Each gate goes to the spare nearest the middle of the pins that it connects, in six rounds, so that gates of one
cone come together. A group that is already in use costs 15 µm less than a whole one, which took the slice's patch
from 16 groups to 13. The script writes the edits as Tcl (``eco_edits.tcl``) and a report of every spare used, its
group and its nets (``reports/eco_map.rpt``).

``flow/eco_spares.tcl`` reads release 2.0's ``final.odb``, makes the edits between ``global_route
-start_incremental`` and ``-end_incremental``, removes the wires of every net whose pins changed and routes them
again with ``detailed_route``. A net that the patch left with its driver alone is removed, and the driver's output
stays open like a spare's. At the top, ``flow/pll_straps.tcl`` adds the PLL's supply bridges in the same session
(run record PLL supply). The session stops if the cell count changes. It writes ``final.odb``, DEF, netlist and
parasitics as the plain flow's final stage does.

.. list-table:: Stage results (flow's own reports, SS and FF on extracted wires)
   :header-rows: 1

   * - Figure
     - ``pcr_slice``
     - ``pcr_top``
   * - Nets whose pins changed, routed again
     - 102
     - 8
   * - Nets removed (left with their driver alone)
     - 4 (the old inverters of ``scrub_left``)
     - 0
   * - Router markers after the first pass
     - 0
     - 0
   * - Worst setup slack, release 2.0 and 2.1
     - +37.8 ps and +37.8 ps
     - +13.0 ps and +5.8 ps
   * - Worst hold slack, release 2.0 and 2.1
     - +17.0 ps and +17.0 ps
     - +18.0 ps and +12.6 ps
   * - Detailed route
     - under 1 s
     - under 1 s

The top's slack moved with the slice's new timing views, which the top's session reads in place of release 2.0's. No
spare buffer or inverter was needed for timing or slew at either level.

What failed on the way
----------------------

The first slice patch took the wait's compare with 63 into the mask's path: the mask of ``scrub_left`` went through
six spare gates before the frame's choice, and setup missed by 350.4 ps::

    Startpoint: spare_r3_c5_flop0
    Endpoint: u_slice_in/op_data[22]$_DFFE_PP_
                            -350.4   slack (VIOLATED)

The RTL now decides the hold a cycle ahead into a register (``scrub_open``), and the mask's path gains one NOR2.

With the spare flops under their own names, the equivalence found no partner for the seven new registers, and 108
registers behind them differed. Renamed to the registers of release 2.1's synthesis, ten still differed in states
that the design never reaches (``scrub_open`` low outside frame 507). The RTL reads the mask through ``scrub_mask``
everywhere, its own hold included, and counts a held period only in frame 507's first cycle, as the gates do. Both
checks then passed. Renamed cells must keep the database's escaped form of the name: written plain, the DEF gave
``u_slice_in/scrub_wait[5]$_DFFE_PP_`` unescaped and sign-off's extraction left 29 nets without parasitics.

Unchecked
---------

The mapper places by distance and group only, and the stage has no repair: a change whose nets miss timing must be
given spare buffers or inverters in its patch by hand. The slice's counter went to groups north of the scrub logic,
about 30 to 70 µm from the frame decode that it reads, because the rounds pull each gate to its own cone.
