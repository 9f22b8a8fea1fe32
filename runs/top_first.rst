First top floorplan and placement
=================================

Synthesis
---------

The first synthesis of the top, with the slices and the PLL as black boxes, gave 20,415 cells and 6,901 flops
against the plan's 13,000 cells. The egress receive buffers and merge hold 4,284 of the flops and the ingress
queues 1,450. With the views of the placed slice and the PLL the count is 21,349, with 2.2% SLVT, and synthesis
estimated the clock as missed by 14 ps on the path from the core reset synchronizer to ``egress_valid``.

That path is the synchronized reset that gates the egress handshake output combinationally. The first run also
showed that the constraints named the PLL as ``u_pll`` while the flat netlist calls it ``u_clocking/u_pll``.
Synthesis stops on such a constraint, and the constraints now name the full path.

Floorplan
---------

The four slices sit in the corners of a 362.728 x 272 µm die, 0 and 1 on the west side, 2 and 3 mirrored on the east
side, all with their pins facing the 64 µm spine. The PLL sits at the centre with a 6 µm placement blockage round
it, and the bottom and top pins sit under and above the spine. The core less the macros is 18,153 µm², and the top's
cells take 4,093 µm² of it (22.5%).

A first grid, tried on stand-in outlines before the slice and PLL views existed, had M5, M7, M8 and M9 straps. It
left the rails between the slices of a column and in the spine unjoined, because M5 and M7 both run vertically and
meet only where they overlap. The top grid now has M6 straps as well,
joined to M7 with a cut pitch of 0.34 x 0.08 µm, and the grid check finds no cut-off shape.

The floorplan then stopped at the constraint check:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_clocking/u_pll_ctrl/u_lock_axi_sync/first$_DFF_PP0_/D
     u_clocking/u_pll_ctrl/u_lock_sync/first$_DFF_PP0_/D

The PLL's ``lock`` output has no timing arc in its views, and the constraints bound it by a ``set_max_delay`` from
that pin. The timer does time both ends against that bound (1,004 ps of slack), and the early sign-off run finds
no unconstrained end, but the layout tool's ``check_setup`` still lists them. The flow's check now takes each listed
end in turn and counts it only if no timed path reaches it. The first top placement used a run-time copy of the
constraints with ``set_input_delay -clock ref_clk 0`` on the ``lock`` pin. The second used the committed
constraints with the refined check, and its figures stand below.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (run-time lock constraint)
     - Second run (committed constraints)
   * - Cells (without taps)
     - 23,823
     - 23,754
   * - Cell area
     - 4,314 µm²
     - 4,309 µm²
   * - Utilization
     - 23.8%
     - 23.7%
   * - Worst setup slack at a register or slice pin
     - +27.7 ps (``u_slice1/scan_in[0]``)
     - +92.1 ps (``u_slice3/scan_in[0]``)
   * - Worst setup slack at a top register
     - +159.3 ps (``u_counters/counter[446]``)
     - +154.0 ps (``u_counters/counter[191]``)
   * - Worst setup slack of the AXI4-Lite domain
     - +537.1 ps
     - +537.1 ps
   * - Worst hold slack, ideal clocks
     - -6.5 ps
     - -6.5 ps

Both runs put 6,877 flops in chains of 2,206, 2,206, 2,206 and 259, with one lockup latch between the AXI and
reference flops of the last chain. The cell mix is 7.5% LVT, 90.1% RVT and 2.4% SLVT.

The forwarded clock outputs read -107 ns and -117 ns (``clk_core_out``) and -420 ps (``clk_axi_out``). Before clock tree
synthesis the forwarded port shares one unbuffered net with every register of its domain, about 6,800 sinks for
``clk_core_out``, and the port is timed as data through it. This figure says nothing until the tree is built, but
the tree must drive the port from its own balanced branch.

The worst register paths at the top end at the slices' scan inputs, which the functional mode still times because
the slice's timing view keeps the scan flops' checks. They run from the ``scan_in`` pins at the bottom edge to the
far slices, 718 ps against 810 ps required for slice 3 in the second run.

Open
----

The 24 synchronizer flops with an asynchronous reset (``pcr_sync``) are not on any chain, since their scan input is
tied low in the RTL. The PLL's views have no arc on ``lock``, ``clk_core`` or ``clk_axi``. The top's placement used
the slice's views from its first placement, not from a routed slice, and nothing at the top was routed.
