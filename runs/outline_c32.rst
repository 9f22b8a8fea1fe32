Derivative outline
==================

The 32-slot derivative keeps release 1.3's RTL and changes only ``COARSE_SLOTS`` from 16 to 32. Its first synthesis,
at the slow corner with the project's synthesis script, gave the counts below against the 16-slot slice of the same
RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 slots
     - 32 slots
   * - Cells
     - 35,648
     - 41,244
   * - Flops
     - 8,351
     - 9,764
   * - Clock gates
     - 32
     - 64
   * - Flops of ``u_coarse_wheel``
     - 1,512
     - 2,888
   * - SLVT share
     - 5.3%
     - 5.3%

The coarse wheel's 64 half-list records (43 bits each, one clock gate each) and their append and finish muxes make
almost all of the 5,596 added cells. The flow-state pipeline's clamp limit and the search over the record occupancy
grow by a few bits each. Against the requirements' estimate of 24,000 cells a slice, which was made for 32 slots,
the slice is 72% over. The estimate left out the flow-state pipeline's forwarding, the release lookahead, the link
write queues and the spine-facing port registers, which were already 11,600 cells over it at 16 slots (run record
Coarse slot count), and the coarse wheel alone now holds 2,888 flops.

Outline
-------

The three macro bands set the height, so only the width follows the cell count. At the floorplan, after the scan
swap, the cells take 6,650.7 µm². At 54% they need 12,316 µm² beside the macros' 7,584.2 µm², which is a core of
19,900 µm² and, at the core height of 127.44 µm, a core width of 156.168 µm on the 0.054 µm site. With the core
margins of 2.16 µm the slice is 158.328 × 130.68 µm, and the floorplan reads 54.0%. The logic strip east of the bands
is about 74 µm wide, 12.5 µm wider than in releases 1.0 to 1.3. The top is two slices, the 64 µm spine and two core
margins of 1.08 µm wide, 382.816 × 272 µm, and its bump feed points were made again for that die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Derivative
   * - Slice outline
     - 145.8 × 130.68 µm
     - 158.328 × 130.68 µm
   * - Slice core less macros
     - 10,722 µm²
     - 12,318 µm²
   * - Start utilization
     - 54.3%
     - 54.0%
   * - Top outline
     - 357.76 × 272 µm
     - 382.816 × 272 µm

First layouts
-------------

The first layout of both levels on this outline, without spares, routed with no router marker. The slice ended with
+44.3 ps of setup and +16.9 ps of hold in the flow's own timing, and the top with +3.6 ps and +16.1 ps, the top's
worst being ``clk_axi_out`` against its forwarded-clock window as in release 1.2 (+10.8 ps there). A trial sign-off of
the slice with every check but the function group failed only on ``electrical``. The scan enable's buffer tree had
come out of detailed routing up to 7.4 ps over the 320 ps slew limit at SS::

    u_desc_store/link_ce[1]$_DFF_P_/SE      0.320000    0.327396   -0.007396 (VIOLATED)
    u_coarse_wheel/g_record[0].head_ptr[8]$_DFF_P_/SE    0.320000    0.320969   -0.000969 (VIOLATED)

The repair had met the limit on the global routes. The repair now keeps 10% of each slew limit in hand at both levels,
and the next slice passed ``electrical`` and ``slack`` in sign-off. The top passed every check run on it (16 of 16,
with neither power, drop nor the level check, which need the slice's whole run).
