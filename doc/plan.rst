Fansipan-PCR plan
=================

Fansipan-PCR paces the transmit descriptors of an 800 Gb/s SmartNIC. Each descriptor gets a departure time from its
flow's rate, waits in a timing wheel until that time, and then goes to the transmit DMA engine. The design is built in
ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C). It has two levels: the slice ``pcr_slice``, hardened once and
placed four times, and the top ``pcr_top``, which holds the spine logic, the PLL and the four slices. What the
neighbours see at the ports and registers is given in the interface document (Fansipan-PCR interface). The slice's
micro-architecture is given in Fansipan-PCR slice and Fansipan-PCR slice front end, the top's in Fansipan-PCR top.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk_core``
     - PLL output, core bypass mux, stop gate
     - 1.111 ns
     - Slices, time base, ingress, egress, counters
   * - ``clk_axi``
     - PLL divide-by-two output, AXI bypass mux, stop gate
     - 2.222 ns
     - AXI4-Lite slave and register file
   * - ``ref_clk``
     - Port, reference bypass mux
     - 10 ns
     - PLL controller
   * - ``scan_clk``
     - Port
     - 10 ns
     - Every register in mode ``shift``

The modes are ``func`` and ``shift``. ``scan_mode`` selects ``scan_clk`` at the three bypass muxes and holds every
synchronized reset inactive. ``scan_en`` selects the scan path and opens every clock gate. Both are static within a
test session. ``clk_core`` and ``clk_axi`` are timed together as synchronous clocks with aligned rising edges, so
transfers between them are ordinary single-cycle paths. The crossing registers must see less than 30 ps of skew
between the two trees. ``ref_clk`` is asynchronous to both.

Both PLL clocks are forwarded to ports (``clk_core_out``, ``clk_axi_out``) after the bypass muxes. The neighbours clock
their side of the ingress, egress and AXI4-Lite links with them, because the PLL's output phase to any clock outside
the block is unknown and ``clk_axi`` could otherwise start on either of two core edges. The port budgets count from
the clocks at the block's own port registers. Balancing the forwarded clocks to those registers is part of the
clock-tree work.

The PLL (40 × 30 µm, a black box from the clocking team) makes 900 MHz from the 100 MHz reference with a feedback
divider of 18 and an output divider of 2. It samples its dividers only while in reset and holds both outputs low while
unlocked, but it does not promise that an output stops between pulses when its reset is asserted. Each output passes
its bypass mux and then a latch-based clock gate. The reference domain closes both gates through a request and
acknowledge handshake before it resets the PLL, and opens them again after lock, so that no flop sees a shortened
pulse and the core and AXI state survives a relock.

Resets
------

Each domain has its own active-low reset port. It is asserted asynchronously into a two-flop synchronizer of its
domain, and released through it. The logic uses the synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronizer flops have an asynchronous reset, and the layout puts a scan mux in front of each.
The synchronized reset also gates the domain's handshake outputs at the ports, so no port accepts or offers a transfer
while its logic is in reset, even before the first clock edge. The AXI slave's logic reads a registered copy of its
reset, so that an assertion between two edges cannot reach the load enables of TIME_INCR and the divider request,
which the AXI reset keeps.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``core_rst_n``
     - 16 ``clk_core`` cycles
     - 2 synchronizer stages, 1 register and 1 repeater to the slices, then the longest pipeline that must see it
       (the flow-state pipeline, 8 stages), rounded up.
   * - ``axi_rst_n``
     - 8 ``clk_axi`` cycles
     - 2 synchronizer stages and the AXI slave's 3-stage handshake, rounded up.
   * - ``ref_rst_n``
     - 8 ``ref_clk`` cycles
     - 2 synchronizer stages and the PLL reset pulse of at least 4 reference cycles, rounded up.

A reference reset resets the whole block. It resets the PLL controller and the dividers, holds the PLL in reset, and
asserts the core and AXI resets, which are held until the PLL has locked and the gates are open, so they act although
the clocks are stopped. TIME_INCR is reset by the reference reset alone: an AXI-only or core-only reset keeps it, so
that it always matches the dividers, which only the reference reset returns to 18 and 2.

A core reset clears the wheels, queues, descriptor store, time base and core counters. It then starts a 256-cycle walk
that writes every flow-state word to zero in all four banks at once. ``ingress_ready`` stays low until the walk has
ended in all slices. An AXI access to a core-domain register (RATE_FLOW and the counters) during that time ends with
SLVERR and has no effect. The slices get the core reset as ``rst``, active high and registered, so every slice leaves
reset in the same cycle.

Time and descriptors
--------------------

A descriptor is 64 bits: flow [63:52], length in bytes [51:36] and queue handle [35:0]. Flow bits [11:10] select the
slice and bits [9:0] the flow inside it. The top keeps ``now`` as Q32.24 ns and adds TIME_INCR (Q8.24 ns, 18,641,351
for 1.111 ns) in every core cycle. The slices receive ``now`` as Q32.8. All times compare modulo 2\ :sup:`32` ns and are
valid within ±2\ :sup:`31` ns of ``now``. A per-byte time is Q8.16 ns, from 0 (unpaced) to 255.99 ns a byte. A slice
computes ``departure = max(now, last) + length × per_byte_time`` with the product truncated to Q24.8, clamps it to the
coarse horizon, and writes the result back as the flow's new ``last``.

Wheels
------

The fine wheel has 256 slots of 64 ns (slot ``s = departure[13:6]``), a span T of 16.384 µs, or two halves of 8,192 ns.
The coarse wheel has ``COARSE_SLOTS`` = 32 slots of 16.384 µs, each with two half-lists chosen by ``departure[13]``,
so 64 half-list records cover 64 halves, 524,288 ns or 0.52 ms. The half index of a time is its bits [31:13], and its
record is that index modulo 64. ``COARSE_SLOTS`` is a parameter that may be 16, 32 or 64.

M is the oldest half that has not yet migrated into the fine wheel. After a core reset M is 2, because halves 0 and 1
live in the fine wheel. Half M starts to migrate only when ``now`` has reached the start of half M - 1 and every
occupancy bit of half M - 2, whose fine slots it reuses, is clear. Requiring ``now`` to have reached half M - 1 keeps an
empty wheel after reset from moving the horizon forward: without it, half 2 would count as migrated at once and a
departure in half 2 would fall into an already due fine slot. The walker drains the half-list to empty, appends during
the migration included, and then M advances by one. The window for a migration is T/2 = 8,192 ns, 7,373 cycles.
The largest half-list is 1,024 entries, so migration needs at least one entry every seven cycles. It runs at one
every four cycles under full load.

A departure below the start of half M goes straight into the fine wheel. A departure behind the cursor (the slot of
``now``, never beyond the last slot of half M - 1) goes into the cursor's slot. Any later departure is appended to its
coarse half-list if it lies below ``L``, the start of half M + 2 × ``COARSE_SLOTS`` (M + 64), and is clamped to
``L`` - 1 ns otherwise. The clamped time is stored as the flow's ``last`` and the clamp is counted. Because the horizon
counts from M and not from ``now``, a record is never reused while it still holds a half that is behind. While
migration keeps up, M is one or two halves after the half of ``now``, so ``L`` lies 0.52 to 0.54 ms ahead of ``now``.

The same limit ``L`` decides whether a stored ``last`` is stale. A ``last`` at or beyond ``L`` cannot have been written
by the descriptor path and is replaced by ``now``. A ``last`` below ``L``, however far ahead of ``now``, is honoured, so a
flow whose descriptors are clamped keeps their order.

While ``now`` is at or past the start of half M, migration is late. This happens only after the egress has been held
back for more than a half. The slice then issues no descriptors until migration has caught up, while rate writes,
scrub, release and migration go on. Otherwise, once the egress had been held for longer than the horizon, a
descriptor only 10 µs ahead would lie beyond ``L``, be clamped to a time already past, and a paced flow would leave as
a burst.

Release searches the occupancy bitmap from the release position, the oldest slot that may hold an entry, by a
two-level find-first-set (16 groups of 16). A slot is due when its start is not after ``now``. Release walks a due
slot's list one entry every two cycles. The next slot to come due is prefetched (head, time and descriptor), and an
insertion or migration that writes the head of an empty slot no later than the prefetched one loads the prefetch
registers from its own pipeline, so a descriptor placed before its slot comes due is on the release bus one cycle after
the slot's ``now`` reaches the slice's input register.

A scrub visits every flow-state word through the same pipeline. In every 512 frames it visits one word in each bank,
so every word is visited once in 262,144 cycles (0.29 ms) whatever the load. It shares frames with descriptors and rate
writes by visiting the banks that they leave free, and takes a frame of its own (0.2% of the slice's operation slots)
only when one bank has been busy in every frame from 0 to 506 of its period. It replaces a ``last`` more than
2\ :sup:`30` ns behind ``now`` with ``now``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count a slice
     - Word
   * - Flow state
     - ``fakeram_256x64``
     - 4
     - Per-byte time Q8.16 [63:40], last departure Q32.8 [39:0]
   * - Descriptors
     - ``fakeram_256x64``
     - 4
     - The descriptor as received
   * - Links
     - ``fakeram7_256x32``
     - 4
     - Next pointer [31:22], departure ns [21:0] of that next entry
   * - Fine heads
     - ``fakeregfile_128x64``
     - 1
     - Two slots a word, each {pointer, departure ns [21:0]}, written with the mask
   * - Fine tails
     - ``fakeregfile_128x64``
     - 1
     - Two slots a word, each {pointer}, written with the mask

The four slices hold 56 macros. A pointer is 10 bits and names one of 1,024 descriptor entries, with the bank in bits
[1:0], so that consecutive entries fall in different banks. Every macro sits behind a wrapper (``pcr_sram_256x64``,
``pcr_sram_256x32``, ``pcr_rf_128x64``). The kit's Verilog model of ``fakeregfile_128x64`` has the wrong ports, so the
project has its own one-read, one-write model with the LEF's pins and the write mask, and names it as the macro's
model at both levels.

Latency and throughput
----------------------

800 Gb/s at 112-byte packets is 893 M descriptors/s, 0.99 descriptors per 1.111 ns cycle. The top takes one
descriptor per cycle and each slice one every two cycles, which suffices while no slice is offered more than 450 M
descriptors/s. The workload run spreads its flows evenly over the four slices.

.. list-table:: Due to egress, in core cycles
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - Time base
   * - 1
     - Spine repeater of ``now``
   * - 2
     - Slice input register of ``now``
   * - 3
     - Due detection and slice release register
   * - 4
     - Spine receive register
   * - 5
     - Spine repeater
   * - 6
     - Merge of pairs
   * - 7
     - Final merge
   * - 8
     - Egress output register

The target is 10 cycles, which leaves two cycles of margin.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Outside
     - Inside, after 35 ps of uncertainty
   * - Ingress in and out
     - 1.111 ns
     - 500 ps
     - 576 ps
   * - Egress in and out
     - 1.111 ns
     - 720 ps
     - 356 ps
   * - AXI4-Lite
     - 2.222 ns
     - 890 ps
     - 1,297 ps
   * - Slice port, either way
     - 1.111 ns
     - 540 ps
     - 476 ps, with 60 ps kept for OCV on the split clock branches and skew between the levels

A slice port path runs from a register of one level to a register of the other, so the 1,076 ps left of the period
after uncertainty is split between the two levels. Both levels' budgets count from the mean clock arrival at their own
registers, and the trees of the two levels are balanced to each other, so each level sees the other's share as its
outside delay.

.. list-table:: Slice port budget for setup, each way
   :header-rows: 1

   * - Item
     - ps
   * - Period of ``clk_core``
     - 1,111
   * - Setup uncertainty, the PLL's jitter included
     - −35
   * - Top's share, the slice's outside delay in its constraints
     - −540
   * - Slice's share as constrained
     - 536
   * - Kept for OCV on the split clock branches of the two levels and for their skew
     - −60
   * - Left for the logic between pin and register inside the slice
     - 476

For hold the outside delay is 0 each way, with 8 ps of hold uncertainty. The 60 ps are not constrained. They show as
margin in flat timing of both levels, which times these paths across the boundary: slice to top +141.2 ps and top to
slice +141.0 ps of setup at SS, and +39.3 ps and +37.5 ps of hold at FF (run record Hand-off of both levels). In shift
mode each side has 4 ns of the 10 ns scan clock.

Every top port and slice port is registered next to its pin, and the egress ``ready`` and ``valid`` flops sit within
30 µm of the top edge. Port budgets count from the mean clock arrival at the level's own registers, so the port
registers must be clocked within 30 ps of that mean. An SRAM read costs 218 ps plus its 10% derate for a typical-only
view and 50 ps of setup, which leaves about 770 ps for the logic after it.

Setup is timed at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV on cells and nets, 10% on the macros, which have a
typical view only, 35 ps of setup uncertainty (including the PLL's 10 ps of jitter) and 8 ps of hold uncertainty.

Floorplan
---------

The slice is a rectangle with all its pins on the east edge, on M4 and M6. Ingress and rate writes sit in the south
part of that edge, ``now``, ``clk`` and ``rst`` in the middle, and the release bus in the north part. Every macro has
its signal pins on one long edge on M4, so the macros stand upright in three bands on the west side of the slice with
their pin edges facing channels of about 7 µm that two macros share. The descriptor banks form the north band, the
link banks with the head and tail macros the middle band, and the flow-state banks the south band. The channels hold
the macro interface registers and the hold buffers that the SRAM inputs need (about five for each of the 1,048 macro
inputs). The remaining logic sits in a strip along the east edge, about 74 µm wide at 32 coarse slots. The slice
routes on M1 to M6 and has its supply pins on M6.

The bands follow the data flow from the east edge. The flow-state banks stand in the south band, beside the ingress
and rate-write pins that feed the flow-state pipeline. The descriptor banks stand in the north band, beside the
release bus, which reads them last. The link banks and the head and tail macros, which insertion, migration and
release all reach, take the middle band, level with ``now``, ``clk`` and ``rst``. The 32-slot derivative keeps this
arrangement and the height of 130.68 µm, which the three bands set. Its coarse wheel adds about 1,400 flops to the
logic strip, so only the width grows (section Size).

.. list-table:: Slice area estimate
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after scan, tree and repair
     - 24,000 at 0.17 µm² = 4,000 µm²
   * - Core area less macros at 54% utilization
     - 7,400 µm²
   * - Macros (8 × 702.2 + 4 × 351.1 + 2 × 280.9 µm²)
     - 7,584 µm²
   * - Three 42 µm bands with halos
     - 130 µm tall
   * - Four macros with their channels
     - about 90 µm wide
   * - First outline
     - 120 × 130 µm

The first synthesis and placement fix the outline from the macro stack and the utilization together. Where the stack
needs more area than 54% gives, the arrangement is changed, not the utilization. With the height set by the bands, the
core width is the cells' area after the scan swap over 54%, plus the macros' area, divided by the core height of
127.44 µm, rounded up to the 0.054 µm site. At 32 slots this gives 6,650.7 µm² / 0.54 + 7,584.2 µm² = 19,900 µm² of
core, 156.168 µm wide, and a slice outline of 158.328 × 130.68 µm (run record Derivative outline).

The top is a rectangle with the spine running bottom to top. Slice 0 is bottom-left and slice 1 top-left (R0),
slice 2 bottom-right and slice 3 top-right (MY), with at most 12 µm between the slices of a column. The PLL sits R0 at
the spine's centre with a 6 µm placement keep-out, so the spine is about 64 µm wide, with 6 µm of placement and 12 µm
of routing on each side of the keep-out. Two slices of 158.328 µm, the spine and two core margins of 1.08 µm make
the die 382.816 µm wide. It is 272 µm tall, which leaves 7.4 µm between the slices of a column. Only M7 crosses the PLL. The ingress,
AXI4-Lite, clock, reset and scan pins are on the bottom edge under the spine, the egress pins on the top edge above it.
The top routes on M1 to M7 and reaches M7 over the slices. M8 and M9 carry the power grid, with straps of their own
down to the PLL's M7 supply pins.

Clock tree, power and scan
--------------------------

``clk_core`` leaves the bypass mux below the PLL on a trunk of equal length to the four slice clock pins, which sit at
the middle of each slice's spine edge, and to the top's own tree. The top's boundary registers are balanced to the
slices' internal latency. The ``clk_axi`` tree is balanced to the core tree at the crossing registers.

The static IR-drop limit of 3% a rail is shared out as 2% at the top and 1% inside a slice, since the drops of the two
levels add, and the PLL's supply pins get at most 1%. For IR analysis the macros draw 2.5 mW (256x64), 2 mW (128x64)
and 1.5 mW (256x32), and the PLL 6 mA, which is 4.2 mW at 0.7 V. Each slice draws about 82 mW, so the die takes about
347 mW, 3.6 W/mm².

The top's grid has M7 straps of 0.544 µm at a 2.7 µm pitch, which meet every M6 supply pin row of the slices, and M8
and M9 straps of 2 µm (the layers' widest) at a 6 µm pitch. Power enters through bump pads of 16 µm on M9, each rail
on a square grid of 40 µm with the two rails offset by half a pitch, which leaves 24 µm between pads of one rail. The
pitch was chosen from the first IR analyses of the routed top. Sign-off draws a hardened slice's current at its
centre on each pin row, so the worst drop sits there and is set by the row's current and the nearest M6 to M7
connections. The slice's M6 supply rows therefore run at a 5.4 µm pitch a rail (24 rows of 0.288 µm each), and the
top's M6 to M7 vias are arrays at a cut pitch of 0.078 µm both ways, which the deck's 45 nm cut spacing allows. With
this grid the top reads 1.51% (VDD) and 1.27% (VSS), the slice 0.60%, and the PLL's pins 0.85%. The runs are
recorded in Top power grid and bump pitch.

Every flop is on scan. The 34 flops with an asynchronous set or reset, all at the top, have no scan twin in the kit
and get a scan mux in front of D when the other flops are swapped. Each slice has four chains and the top four more, one
for each domain group, with a lockup latch where the AXI and reference registers share a chain. Chains are stitched by
placement after global placement, no chain ends on a synchronizer's first stage, and ``scan_en`` has its own buffer
tree. The wheels are clock-gated with ``pcr_clock_gate`` (ICGx1, SE from ``scan_en``).

Spare cells
-----------

Both levels keep spare cells in their base layers, so that a fix of a few gates after tape-out needs new metal and
via masks only. The cells stand in groups on a grid over the standard-cell rows. They are made after the first global
placement, before the chains are stitched, and are placed fixed, so that the second global placement and the
legalizer move the logic round them.

The core of each level is divided into equal regions of at most 20 µm a side. A region whose free rows, less the
macros, their halos and the placement blockages, cover at least 10% of its area holds one group, packed round the free
site nearest its centre. The slice's groups therefore sit in the logic strip east of the macro bands and in the
channels between the macros. The top's sit in the spine, beside the PLL's keep-out and in the rows between the slices
of a column, which the egress buffers reach up to 26 µm from the spine. No group lies over a macro or a keep-out.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
     - Area of the row in µm²
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - tied low
     - 0.117
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - tied low
     - 0.102
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - tied high
     - 0.175
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - tied low
     - 0.175
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - tied low
     - 0.146
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - tied high
     - 0.146
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - tied low
     - 0.160
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - D tied low, SE on ``scan_en``, CLK on the core clock, SI on a chain
     - 0.365
   * - ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - none
     - 0.087
   * - Group
     - 13
     -
     - 1.473

The cells are RVT, the flavour of 85% of the slice's cells and 98% of the top's. The mix covers the usual repairs of a
control path: an inversion, a missing term of an AND or OR, an AND-OR or OR-AND pair, a parity bit, a buffer for a long
wire and a register stage. The don't-use list bars the kit's XOR2xp5, and XOR2x2 is smaller than XOR2x1 in this kit.
NAND2 and OAI22 are tied high and the rest low, so that an unused input of a NAND2 or NOR2 and an unused pair of an
AOI22 or OAI22 drop out and can stay on their tie. Outputs stay open. Gates, tie cells and tie nets are
dont_touch, so that repair, buffer removal and fill leave them.

.. list-table:: Spare groups of each level
   :header-rows: 1

   * - Level
     - Grid, rows × columns
     - Region, x × y
     - Groups
     - Cells
     - Area
     - Farthest cell from a group
   * - ``pcr_slice`` (158.328 × 130.68 µm)
     - 7 × 8
     - 19.52 × 18.21 µm
     - 49
     - 637, 1.3% of the routed cells
     - 72.2 µm², 1.0% of the routed cell area
     - 24.5 µm
   * - ``pcr_top`` (382.816 × 272 µm)
     - 14 × 20
     - 19.03 × 19.27 µm
     - 84
     - 1,092, 3.4% of the routed cells
     - 123.7 µm², 2.6% of the routed cell area
     - 19.0 µm

Every standard cell must lie within 25 µm of a group's centre, measured along x and y. At the platform's estimate of
32 Ω and 0.17 fF a µm, 25 µm of wire adds 0.8 kΩ and 4.3 fF, the load of five NAND2x1 inputs (0.92 fF each at SS),
and under 2 ps of wire delay, so a patched path loses little to the detour. A 20 µm pitch keeps every cell within
20 µm of its own region's centre, which leaves 5 µm for a group that the free rows of a channel push off the centre.
A change of a few gates then finds ten gates of seven kinds and a flop within 25 µm, and four more groups one pitch
further. The top keeps 32 of its 84 groups in the rows between the slices, where there is little logic, because a
higher share would leave the egress buffers in those rows beyond the 25 µm.

Every spare flop is on scan. It is a scan flop of the kind that the scan swap makes, with its clock on the level's core
clock (``clk`` of the slice, the core bypass mux's output at the top) and its scan enable on ``scan_en``, so the
stitcher puts it on a chain by its place and the tree builder gives it a leaf of the core tree. It is not dont_touch,
because a dont_touch flop stops the tree builder. In shift mode it passes its bit on, and in capture it loads 0. A
change that uses it connects D and adds loads to QN, and keeps SI and the chain's next SI, so the flop stays on its
chain.

Size
----

The estimate was 24,000 cells a slice and 13,000 at the top, about 109,000 in all. The coarse wheel's slot count moves
the size most: planned at 32 and accepted at 16, 32 or 64, it sets the pacing horizon at 0.26 to 1.05 ms. The first
synthesis of the whole slice gave the counts below, so releases up to 1.3 were built at 16, the value nearest the
estimate. The derivative is built at the planned 32, for a horizon of 0.52 ms.

.. list-table:: Slice cells at the first synthesis
   :header-rows: 1

   * - ``COARSE_SLOTS``
     - Cells
     - Flops
     - Horizon
   * - 16
     - 31,373
     - 7,480
     - 0.26 ms
   * - 32
     - 40,867
     - 9,692
     - 0.52 ms
   * - 64
     - 46,933
     - 11,610
     - 1.05 ms

Even at 16 the slice is 31% over the estimate, and the top (21,400 cells at its first synthesis) 65% over, because the
estimate left out the flow-state pipeline's forwarding, the release lookahead and the spine's receive buffers. The
outline follows from the cell count at 54% (section Floorplan), so the slice and the die are wider than first planned.

RTL freeze
----------

The RTL is frozen at commit a8a3e48, whose change to the divider request register was the last that the sign-off
runs of both levels called for. From there on, an RTL change needs a reason from a report, a review or a failing
test, and is recorded with it in ``runs/``.
