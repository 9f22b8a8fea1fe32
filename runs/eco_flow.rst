Slice ECO flow
==============

The ECO stage takes release 1.2's routed slice (``build/pcr_slice/final.odb``) to a patched RTL without placing or
routing the slice again. ``make eco-pcr_slice`` copies ``rtl/``, ``tb/``, ``tests/unit/`` and ``model/`` to
``build/eco/src`` and applies ``eco/*.patch`` in order of file name, synthesizes the copy with release 1.2's script
and settings, and changes the routed database in two layout sessions under ``build/pcr_slice_eco``. The run recorded
here is ``slice_eco_1`` in ``runs/runs.csv``, on release 1.3's patches 10, 20 and 30 (the sustained-rate test, the
scrub RTL and the bench models), judged by the whole sign-off run ``eco_whole_2`` of ``signoff/pcr_slice_eco.toml``.
Only patch 20 changes the RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - Database
     - Step
   * - ``eco_1_netlist.odb``
     - Changed endpoints take their new cones, new flops join the clock tree and the scan chains, dead logic is swept
   * - ``eco_2_place.odb``
     - New cells are placed among the release's cells, which stay locked
   * - ``eco_3_grt.odb``
     - New and touched nets get global routes, then setup, hold and limits are repaired at SS and FF in both modes
   * - ``eco_4_route.odb``
     - Touched nets are routed, hold is repaired on extracted wires, fillers go back
   * - ``final.odb``
     - DEF, netlist, parasitics and reports, then the GDS and, with ``make eco-views``, the views

Changed endpoints
-----------------

An endpoint is a register's data input, a macro's input pin or an output port. Registers pair by their RTL name in
the register records of the two syntheses, since gate and net names do not carry over. A register that only one
netlist holds is new or removed.

A structural comparison of the two netlists could not tell the changes. The fan-in of each endpoint was hashed up to
registers, macros and ports, with drive strength, threshold, buffers, inverter pairs and swaps of like pins left out.
On a stand-in patch of eight new flops, 6,145 endpoints still differed in structure, because synthesis had laid out
the whole slice anew. The endpoints whose structure differs are therefore compared by the equivalence checker, on
copies of both netlists with every register and macro cut out: their outputs become inputs named by the register,
their inputs outputs. The checker decides every compare point and lists those that differ; on the release 1.3 patch
it took 5 s. With no patch the checker proves the two netlists equal and the list is empty. A first version compared
the endpoints on 98,304 random patterns instead. It found 701 changes, and the sign-off run ``eco_real_1`` failed
equivalence on the four that it had missed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 189 s
           fail registers: 4 of 8387 registers' next states differ from the synthesised netlist: u_slice_in.scrub_addr[4], u_slice_in.scrub_addr[5], u_slice_in.scrub_addr[6], u_slice_in.scrub_addr[7]

.. list-table::
   :header-rows: 1

   * - Figure (``reports/eco_changes.rpt``)
     - Release 1.3 patch
   * - Endpoints of another structure
     - 6,720
   * - Of these, differing by the checker
     - 705
   * - New registers
     - 36 (``visit1`` to ``visit5``, ``scrub_write6`` and ``scrub_write7`` in ``u_flow_state``, ``scrub_banks`` and
       ``scrub_left`` in ``u_slice_in``, 4 bits each)
   * - Removed registers
     - 0
   * - Gates in the new cones
     - 2,051, of whose nets 562 are given by a gate of the release layout

The differing points are 256 ``scrub_word`` captures, 256 write data, 32 address, 4 write enable and 4 chip enable
pins of the four flow-state memories, 64 ``op_data`` and 10 ``op_flow`` bits, 40 ``s3_last`` bits and the scrub and
queue counters of ``u_slice_in``.

New cones
---------

Each changed endpoint is disconnected and joined to its cone from the new netlist, built backwards from the endpoint
until registers, macros and ports. A net of the cone whose structure equals that of a net of the release's synthesis
is taken from the gate that drives it in the layout, if that gate still stands, and no cell is added for it. The
release's repair had rebuilt logic around some of those gates, so that on a stand-in patch the sign-off run
``eco_logic_1`` failed equivalence on 256 ``scrub_word`` captures and two memory enables. A gate is now taken only
where its net in release 1.2's routed netlist carries the same values as the new net on 98,304 random patterns; 45
gates were left out on the release 1.3 patch, and the equivalence check of the layout stands behind the rest. The
other cone gates are copies of the new netlist's, named ``eco_`` and the synthesis number. Cells whose outputs then
drive nothing are removed, back to those that still feed something.

New flops are the scan twins of their synthesized cells. Each is clocked from the nearest leaf net of its clock
(the ungated core clock for all 36), two new sinks a leaf at most, and enters the chain just ahead of the nearest
old flop of that clock, with that flop's scan enable. A removed flop's successor in the chain takes its scan
input. The release 1.3 patch removes no register; a second stand-in patch that also drops the four ``scrub_busy``
flops left chains of 2,084, 2,088, 2,092 and 2,091 flops that shift at those lengths, and passed equivalence, frozen
and structure in the sign-off run ``standin2_logic``. The scan chains are traced again from the ports after routing
(``reports/scan_chains.rpt``).

Placement and repair
--------------------

Only new cells move. The release's cells are locked while the new cells are spread by the global placer from the
mean place of their neighbours and then legalized, and they are held (locked and under ``dont_touch``, with the
nets that the ECO did not touch) through every repair. A first version legalized the new cells from their mean
places alone. It moved 781 of them over up to 22.6 µm, setup missed by 69.4 ps at global route, and the router left
250 markers at the west pins of the flow-state memories:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 781 cell(s) moved over 12 rows, eco_57188 by 22.6 um, since no place was free nearer.
   [WARNING GRT-1288] Incremental routing left 2203 tracks of overflow ... the tightest area is near (55.9, 13.7) um.

Letting repair size the release cells that drive a touched net resized 474 of them and moved 261, and left 2,966
markers. With the placer and every release cell held, setup was +22.5 ps at global route and the route ended clean.
The new nets are routed globally before the repair, which otherwise timed them with no wire at all. Repair keeps the
flow's margins: 10 ps of setup and 20 ps of hold at global route, 10 ps of hold on extracted wires. Wires of every
net whose pins changed, or that reaches a new cell, are removed and routed again; where markers remain, the nets at
them, the release's among them, lose their wires too, for up to four rounds. The kit's technology LEF has no antenna rules, so
the antenna step only checks, and a violation would stop the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``slice_final_7``)
     - ECO (``eco_whole_2``)
   * - Setup slack, func SS
     - +44.1 ps
     - +41.4 ps
   * - Hold slack, func SS
     - +40.6 ps
     - +40.0 ps
   * - Hold slack, FF (func and shift)
     - +16.5 ps
     - +16.6 ps
   * - Clock pin slew at TT
     - 30.8 ps
     - 32.7 ps
   * - Port registers from the mean, SS
     - 13.0 ps
     - 13.2 ps
   * - Power, slice bench ``throughput``
     - 86.2 mW
     - 86.4 mW
   * - Static drop, VDD and VSS
     - 0.65% and 0.68%
     - 0.65% and 0.68%
   * - Cells routed (``flow/cell_counts.py``)
     - 42,563
     - 42,953
   * - Cell area
     - 6,355.6 µm²
     - 6,406.6 µm²
   * - Wire length
     - 308,398 µm
     - 328,537 µm

.. list-table::
   :header-rows: 1

   * - Change (sign-off ``frozen`` figures)
     - Count
   * - Cells added
     - 1,880
   * - Cells removed (old cones)
     - 1,490
   * - Cells resized or moved
     - 0
   * - Nets routed again
     - 5,498

The frozen check keeps release 1.2's ports, pin shapes, pin order, outline and placement, and lets off the 1,490
removed cells that the ECO lists in its own report. The list is committed as ``signoff/pcr_slice_eco.frozen.toml``,
written by ``flow/eco_frozen.py`` (``make eco-frozen-update``), and the ECO stage fails when the list it writes
differs from the committed one, so that the configuration loads on a clean checkout. Fill is not judged:
124,250 of the 130,406 fillers went back in their places, and new ones closed the gaps. The scan chains hold 2,098,
2,106, 2,095 and 2,088 flops and shift at those lengths with their polarity, and 8 of 8 control outputs are known
after reset, on the ECO's final netlist (``make scan-shift-pcr_slice`` and ``make reset-x-pcr_slice`` with
``SIM_NETLIST_pcr_slice`` and ``SCAN_REPORT_pcr_slice`` set to it).

With no patch the flow changes nothing: the DEF, netlist and GDS equal release 1.2's byte for byte. The layout
flow's own final report gives +34.2 ps of setup and +17.8 ps of hold over SS and FF. The global routes left 121 gcell
edges over the adjusted capacity, all with free tracks, and the router ended with no marker. The views
(``make eco-views``) keep the slice's pin shapes.

Sign-off
--------

``eco_whole_2`` ended with::

    SIGNOFF FAIL pcr_slice_eco (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

Every layout, timing and logic check passes, and the bench check passes all 15 items, the ``sustained`` run among
them. The mutant
check catches 24 of 30 mutants over all modules (80%, bar 85%) and 17 of 20 in control logic; release 1.2's bench
caught 27 of 30 of its own draw. One survivor lies in the new scrub logic (``scrub_pending[0]`` stuck at 0 in
``scrub_busy``), the others in unchanged modules. This is a matter of the patched RTL and its benches, which the
layout does not touch. The earlier whole run ``eco_whole_1``, on patch 20 alone, failed bench, coverage, gatesim,
power and drop, because release 1.2's bench still expected the old scrub frame
(``cfg_credit of a rate write driven in cycle 25 came in cycle 292, expected 294``); patches 10 and 30 cured that.
The record check wrote the run's figures to ``runs/signoff.csv`` (``--record``).

With the slice bench extended by patch 40 (run record Mutant invariants, section Release 1.3) the whole run
``slice_eco_2`` of the same layout gave::

    SIGNOFF PASS pcr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with mutants at 26 of 30 and 17 of 20, and the top's whole run ``top_eco_1`` on its views passed too (run record
Release 1.3).

Open
----

- Gates reused from the release layout are chosen on random patterns; the equivalence check of the whole layout
  stands behind them, and the flow has no proof of its own before sign-off.
- The flow supports flops on a clock that an old register shares; a new clock gate, a register whose clock or edge
  changes, or a changed port list stops it with a message.
