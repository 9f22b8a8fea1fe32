Power of release 2.1
====================

Release 2.1 is commit 3f3c8c1. Its power is taken from sign-off's whole runs of release 2.1 from ``make signoff``
on a clean checkout of 3f3c8c1 (``pcr_slice_c32_eco`` and ``pcr_top_c32_eco``) and from the ECO layouts that those
runs read. The layouts were first compared with the recorded sums in ``runs/release_2_1.sha256``, and all six files
(final DEF, GDS and netlist of both levels) gave ``OK``. The breakdown was made with::

    make power-breakdown SLICE_SIGNOFF=<slice run> TOP_SIGNOFF=<top run> \
        SLICE_LAYOUT=<build>/pcr_slice_eco TOP_LAYOUT=<build>/pcr_top_eco \
        SLICE_SYNTH=<build>/pcr_slice/synth/synth.v TOP_SYNTH=<build>/pcr_top/synth/synth.v

which took 3 min 43 s with one OpenSTA session a level, single-threaded and side by side. The tables below come
from that run and are committed as ``runs/power_2_1_*.csv``, each naming its generator and runs.

How sign-off counts power
-------------------------

Sign-off's power step reads the typical libraries of the three threshold flavours, the memory and PLL views, the
layout, its own TT extraction, the port loads and the per-pin activity of the workload run on the final netlist
(the slice bench's ``+test=throughput`` over 389,797.7 ns, the top bench's ``+test=workload`` over 20,508.3 ns). It
writes every instance's internal, switching and leakage power. ``power_mw`` is the sum of that table plus the locked
``power.macro_mw`` of each macro (2.5 mW a ``fakeram_256x64``, 2.0 mW a ``fakeregfile_128x64``, 1.5 mW a
``fakeram7_256x32``, 4.2 mW the PLL) and, at the top, each slice at its own run's ``power_mw``:

* slice: 56.267 mW from the table, 30.000 mW locked for the 14 memories, 86.267 mW in all;
* top: 15.738 mW from the table, 4 × 86.267 mW for the slices and 4.2 mW for the PLL, 365.008 mW in all.

The group figures split the same sum. ``clock_power_mw`` is every standard cell with a clock on an output,
``sequential_power_mw`` the timer's registers, ``macro_power_mw`` the macros with their locked additions, and
``combinational_power_mw`` the rest. ``internal_``, ``switching_`` and ``leakage_power_mw`` are the table's columns
alone. The breakdown's session reproduces sign-off's table exactly (201,164 and 436,760 instances, largest difference
0 W), every pin with a net has the workload's activity, and the clock network traced from the clocks of the mode's
constraints is the same set of cells as sign-off's clock group (701 in the slice, 570 at the top).

Clock pins of the registers
---------------------------

A flop's internal power is split in a second pass of the same session. Every pin of every flop except ``CLK`` is
given an activity of 0 at its own duty (D, SI, SE, QN, and the set and reset pins of the top's synchronizers), so
that only the clock pin's internal power is left in the flop. The memories are treated the same way, all pins but
their clock pins held still. The rest of the flop's internal power is what the data, scan and output pins add. The
split follows the Liberty files, which put the energy of a clock edge that does not change Q on the ``CLK`` tables
(weighted here by the duty of D, SE, SI and QN in their ``when`` conditions) and the energy of a change on the QN
tables. The timer treats each pin's activity on its own, so a D change is never tied to a clock edge. The switching
power of the clock nets, register clock pin loads included, is counted with the clock network.

By group
--------

``runs/power_2_1_groups.csv``:

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - ``pcr_slice``
     - ``pcr_top``
     - Sign-off figure
   * - Clock buffers and inverters, internal
     - 1.131 (637 cells)
     - 1.126 (557)
     - ``clock_power_mw``
   * - Clock gates, internal
     - 0.054 (64)
     - 0.003 (2)
     - ``clock_power_mw``
   * - Clock muxes, internal
     - 0 (0)
     - 0.004 (11)
     - ``clock_power_mw``
   * - Clock wires, switching of every clock net
     - 2.611
     - 2.285
     - ``clock_power_mw``
   * - Register clock pins
     - 7.430 (9,813 flops)
     - 7.042 (7,034)
     - ``sequential_power_mw``
   * - Register internal, the rest
     - 0.527
     - 0.169
     - ``sequential_power_mw``
   * - Register outputs, switching
     - 0.278
     - 0.095
     - ``sequential_power_mw``
   * - Combinational, internal and switching
     - 3.497
     - 0.799
     - ``combinational_power_mw``
   * - ``fakeram_256x64`` (8), Liberty and 20.0 locked
     - 39.470
     -
     - ``macro_power_mw``
   * - ``fakeram7_256x32`` (4), Liberty and 6.0 locked
     - 15.729
     -
     - ``macro_power_mw``
   * - ``fakeregfile_128x64`` (2), Liberty and 4.0 locked
     - 13.704
     -
     - ``macro_power_mw``
   * - Slices (4), each at its own ``power_mw``
     -
     - 345.069
     - ``macro_power_mw``
   * - PLL, Liberty switching and 4.2 locked
     -
     - 4.205
     - ``macro_power_mw``
   * - Leakage, standard cells
     - 0.031
     - 0.010
     - the cell's own group
   * - Leakage, macros (Liberty)
     - 1.805
     - 4.200
     - ``macro_power_mw``
   * - Total
     - 86.267
     - 365.008
     - ``power_mw``

Each sign-off figure is the sum of its rows: in the slice ``clock_power_mw`` 3.8015 (1.1314 + 0.0544 + 2.6105 and
0.0053 of leakage), ``sequential_power_mw`` 8.2399, ``combinational_power_mw`` 3.5187 and ``macro_power_mw``
70.7072, at the top 3.4193, 7.3083, 0.8055 and 353.4747. The leakage rows give ``leakage_power_mw`` (1.836 and
4.210, the top's without the slices). ``runs/power_2_1_figures.csv`` holds each figure against report.json, all
within 1 nW.

By module
---------

The netlists keep the hierarchy only in the names of registers, memories, the RTL's clock gates and clock muxes.
Every other cell is given the module of the registers, memories and output ports that its logic cone reaches
forward, or, where those lie in several modules, of the registers and inputs that reach it backward; a cone that
spans modules both ways is ``shared logic``. Hold, repair and port buffers, ties and remapped gates are assigned the
same way. A clock buffer goes to the module whose sinks it alone drives, and otherwise to ``flow-added, no module``.
Cells that drive only scan inputs (the ``scan_en`` tree and buffers on the chains), the chain ends, and unused spare
cells are ``scan and spare cells``. The slice's own boundary registers (``cfg_*``, ``ins_*``, ``now_q``, ``evt_*``)
are ``port registers``. At the top, logic that feeds the PLL belongs to clocking, and the slices' pins count as ports.
By cells, 10,037 slice cells were placed by name, 34,210 by the forward cone, 2,278 by the backward cone, 423 by
their clock sinks, and 386 (0.076 mW) stayed shared (``runs/power_2_1_assignment.csv``).

.. list-table:: Power by module (mW, ``runs/power_2_1_modules.csv``)
   :header-rows: 1

   * - ``pcr_slice``
     - mW
     - ``pcr_top``
     - mW
   * - descriptor store
     - 39.421
     - slices
     - 345.104
   * - flow state
     - 22.751
     - PLL
     - 8.405
   * - fine wheel
     - 15.801
     - egress merge
     - 6.337
   * - release
     - 2.250
     - ingress
     - 2.371
   * - flow-added, no module (shared clock tree)
     - 2.241
     - flow-added, no module (shared clock tree)
     - 0.934
   * - wheel place
     - 1.797
     - counters
     - 0.827
   * - front end
     - 1.061
     - time base
     - 0.433
   * - coarse wheel
     - 0.484
     - scan and spare cells
     - 0.370
   * - port registers
     - 0.300
     - AXI registers
     - 0.176
   * - scan and spare cells
     - 0.085
     - clocking
     - 0.051
   * - shared logic
     - 0.076
     - shared logic
     - 0.000
   * - fill and tap
     - 0
     - fill and tap
     - 0

The memories carry the three large slice modules: the descriptor store holds 8 of them (37.3 mW), the flow state 4
(19.7 mW) and the fine wheel 2 (13.7 mW).

Flops by module
---------------

Each flop's clock pin is traced back through buffers to a clock gate or to the root. The share of cycles in which a
flop loads is its gate's enable duty (``ENA`` or ``SE``), or 1 without a gate. The change share is the Q pin's
toggle rate against the root clock. For a flop without a working gate, the share of cycles in which it needs to load
is estimated from its D path: an RTL register with an enable becomes an AO or OA gate that recirculates Q, and the
duty of the other inputs of the term that holds Q gives the load share (the median over the register's bits). A
register without an enable in the RTL needs a load only when its value changes, at most the sum of its bits' change
shares. The top's two stop gates are open 97.4% of the workload (the PLL's lock at its start), so a gate open 90% of
the cycles or more is not taken as a register's enable.

.. list-table:: Flops by module (``runs/power_2_1_flops_by_module.csv``)
   :header-rows: 1

   * - Level
     - Module
     - Flops
     - Behind a register gate
     - Load share
     - Change share
     - Needed load share
     - Clock pins (mW)
   * - ``pcr_slice``
     - coarse wheel
     - 2,888
     - 2,752
     - 0.047
     - 0.000
     - 0.006
     - 0.152
   * -
     - descriptor store
     - 1,593
     - 0
     - 1
     - 0.027
     - 0.111
     - 1.696
   * -
     - flow state
     - 1,359
     - 0
     - 1
     - 0.073
     - 0.520
     - 1.433
   * -
     - release
     - 1,162
     - 0
     - 1
     - 0.068
     - 0.325
     - 1.228
   * -
     - wheel place
     - 1,085
     - 0
     - 1
     - 0.039
     - 0.189
     - 1.116
   * -
     - fine wheel
     - 815
     - 0
     - 1
     - 0.138
     - 0.388
     - 0.865
   * -
     - front end
     - 719
     - 0
     - 1
     - 0.034
     - 0.123
     - 0.739
   * -
     - port registers
     - 150
     - 0
     - 1
     - 0.132
     - 0.733
     - 0.156
   * -
     - spare flops
     - 42
     - 0
     - 1
     - 0
     - 0
     - 0.046
   * - ``pcr_top``
     - egress merge
     - 4,309
     - 0
     - 0.974
     - 0.013
     - 0.222
     - 4.395
   * -
     - ingress
     - 1,450
     - 0
     - 0.974
     - 0.025
     - 0.130
     - 1.484
   * -
     - counters
     - 645
     - 0
     - 0.974
     - 0.011
     - 0.107
     - 0.672
   * -
     - time base
     - 249
     - 0
     - 0.974
     - 0.151
     - 0.772
     - 0.251
   * -
     - AXI registers
     - 223
     - 0
     - 0.976
     - 0.001
     - 0.016
     - 0.119
   * -
     - clocking
     - 73
     - 0
     - 0.992
     - 0.000
     - 0.059
     - 0.030
   * -
     - spare flops
     - 85
     - 0
     - 1
     - 0
     - 0
     - 0.091

Only the coarse wheel's 64 records are gated, and in this workload their gates are open in 0.002% of the cycles on
average and 0.1% at most (the edge counts at the flops' clock pins agree within 0.0002). The slice's other 7,061
flops take every clock edge and draw all but 0.3 µW of the 7.43 mW of register clock pins, while the registers they
belong to need a load in 11% to 52% of the cycles by module. The needed share of
26 slice bits and 104 top bits was not computed, because their D driver is not an AO or OA gate or shows no
feedback. ``runs/power_2_1_registers.csv`` has every register with its bits, gates, shares and the basis of its
estimate. The largest by clock pin power:

.. list-table:: Registers with the most clock pin power (copies summed by family)
   :header-rows: 1

   * - Register
     - Bits
     - Change share
     - Needed load share
     - Clock pins (mW)
   * - ``u_egress/buffer`` (top)
     - 3,072
     - 0.003
     - 0.019
     - 3.140
   * - ``u_ingress/queue`` (top)
     - 1,024
     - 0.005
     - 0.037
     - 1.050
   * - ``u_desc_store/queue_data[*][*]``
     - 512
     - 0.025
     - 0.120
     - 0.555
   * - ``u_slice_in/desc_entry[*]``
     - 512
     - 0.017
     - 0.062
     - 0.523
   * - ``u_wheel_place/queue_desc[*]``
     - 512
     - 0.017
     - 0.062
     - 0.523
   * - ``u_egress/rep_entry`` (top)
     - 384
     - 0.019
     - 0.579
     - 0.391
   * - ``u_counters/count_high`` (top, no enable)
     - 288
     - 0.000
     - 0.000
     - 0.305
   * - ``u_release/ahead[*]``
     - 280
     - 0.003
     - 0.018
     - 0.300
   * - ``u_flow_state/scrub_word[*]``
     - 256
     - 0.000
     - 0.001
     - 0.278
   * - ``u_fine_wheel/occupied`` (no enable)
     - 256
     - 0.000
     - 0.034
     - 0.278

Memories
--------

``runs/power_2_1_macros.csv``. Each memory's Liberty view charges 1.345 pJ for every edge of a clock pin, whatever
its enable, so each clock pin draws 2.419 mW on this workload (the register file has two). A low ``ce_in``,
``wen_in`` or ``ren_in`` saves only the pins' own toggles. The enables are low most of the time:

.. list-table:: Memory enables in the slice's workload
   :header-rows: 1

   * - Memories
     - Enable duty
     - Clock pin power (mW)
   * - 4 × ``fakeram_256x64`` of the descriptor store
     - ``ce_in`` 0.248
     - 4 × 2.419
   * - 4 × ``fakeram7_256x32`` of the descriptor store
     - ``ce_in`` 0.244
     - 4 × 2.419
   * - 2 × ``fakeram_256x64`` of the flow state, banks 0 and 1
     - ``ce_in`` 0.109
     - 2 × 2.419
   * - 2 × ``fakeram_256x64`` of the flow state, banks 2 and 3
     - ``ce_in`` 0.390
     - 2 × 2.419
   * - ``fakeregfile_128x64`` heads of the fine wheel
     - ``wen_in`` 0.017, ``ren_in`` 0.002
     - 2 × 2.419
   * - ``fakeregfile_128x64`` tails of the fine wheel
     - ``wen_in`` 0.495, ``ren_in`` 0.498
     - 2 × 2.419

Cells added by the flow
-----------------------

The ECO layout is release 2.0's layout with spare cells taken, so its cells descend from release 2.0's synthesis
(41,244 cells and 14 memories), not from release 2.1's own synthesis (41,488 cells, the reference of sign-off's
equivalence). Cells are matched by instance name, and the flow's kinds are told apart by the prefixes that the
stages give them (``clkbuf_``, ``hold``, ``rebuffer``, ``load_slew``, ``wire``, ``clone_``, ``remap``, ``input``,
``outbuf_``, ``scan_out_buffer_``, ``scan_lockup_``, ``spare_r``, ``TAP_``, ``PHY_EDGE_ROW_``, ``FILLER_``) and by
the cell type for ties. ``runs/power_2_1_flow.csv``:

.. list-table:: Flow-added cells (cells, mW)
   :header-rows: 1

   * - Kind
     - ``pcr_slice``
     - ``pcr_top``
   * - Clock tree buffers
     - 623, 3.488
     - 548, 3.397
   * - Memory clock buffers
     - 14, 0.255
     -
   * - Forwarded clock port buffers, delay line, mux clones
     -
     - 17, 0.016
   * - Hold buffers
     - 4,830, 0.392
     - 3,177, 0.096
   * - Repair buffers (setup, slew, wires, gate enables)
     - 3,380, 1.345
     - 2,449, 0.412
   * - Gates remapped by timing repair
     - 98, 0.013
     - 121, 0.007
   * - Port buffers
     - 146, 0.047
     - 144, 0.014
   * - Ties
     - 44, 0
     - 10, 0
   * - Spare cells and their ties, unused
     - 573, 0.046
     - 1,088, 0.091
   * - Spare cells taken by the ECO (gates, and flops renamed to registers)
     - 64, 0.008
     - 4, 0
   * - Scan chain ends and lockup latch
     - 4, 0
     - 4, 0
   * - Taps and end caps
     - 3,649, 0
     - 2,969, 0
   * - Fill
     - 146,939, 0
     - 401,742, 0
   * - Decap
     - 0
     - 0
   * - Synthesized cells removed
     - −458
     - −143

Without fill and taps the slice goes from 41,244 synthesized cells to 50,562 placed (9,776 added, 458 removed), the
top from 24,625 to 32,044. The spare cells taken are those that the run record ECO on spare cells lists (57 gates and
7 flops in the slice, 4 gates at the top). Of the kept cells, the flow swapped 9,764 slice flops to scan flops, changed the
threshold of 3,145 cells and resized 1,215. The unused spare flops stay on the chains and on the clock, so their
clock pins draw 0.046 mW in the slice and 0.091 mW at the top.

Closure
-------

The breakdown totals 86.2673 mW for the slice and 365.0078 mW for the top, equal to ``power_mw`` of both runs (0.0000%).
The check fails where an instance is missing from the session's table, where a figure is more than 2% from
report.json, where a pin has no workload activity, where the traced clock network differs from sign-off's clock
group, or where a flop has no clock pin row (``tests/check_power_breakdown.sh``, now in ``make test``)::

    pass  missing case fails: FAIL instance sets differ from sign-off's power table: 0 only in the session (), 1 only in sign-off's (_101_)
    pass  figure case fails: FAIL power_mw of the breakdown is -4.8327 mW from sign-off's 9.9000 mW, more than 2%

What dominates
--------------

The memories are 82% of the slice (70.7 mW): 30.0 mW locked, 38.7 mW from the clock pins of their views and 1.8 mW
leakage. Flop clock pins follow (7.4 mW), then the clock network (3.8 mW, 2.6 of it the clock nets' switching), and
the combinational logic (3.5 mW). Data toggles cost little: the flops' other internal power and output nets add
0.8 mW. At the top the four slices are 94.5% (345.1 mW) and the PLL 2.3% (8.4 mW, the locked 4.2 mW added to its own Liberty
leakage, as Fansipan-PCR integration, section Supplies, notes). The top's own logic is 11.5 mW, 7.0 of it flop clock pins, and the egress
merge is the largest module (6.3 mW). Note that the top counts each slice at the slice bench's throughput run (499 descriptors a kilocycle),
while the top's own workload drives each slice at 150.

Plan
----

``runs/power_2_1_plan.csv``. Savings are on the same workloads, from the tables above; nothing was changed or timed.

.. list-table:: Changes the groups allow
   :header-rows: 1

   * - Change
     - Saving a slice (mW)
     - Saving at the top (mW)
     - Cost
     - Basis of the estimate
   * - Memory clock pins gated by the memory's own enable
     - 29.07
     - 116.3 (4 slices)
     - 16 clock gates a slice (0.26 µm² each as ICGx1), replacing the 14 memory clock buffers; the enable is timed
       to the gate, which arrives earlier than the memory's clock pin
     - clock pin power of each memory (other pins held still) times the share of cycles with its enable low, less
       the mean power of the slice's record gates
   * - Ungated registers of 4 bits or more gated by their RTL enable
     - 5.72
     - 22.9 (slices) and 7.40 (top)
     - 160 gates a slice, 33 at the top; each gated bit loses its recirculating gate; each enable is timed to its
       gate, against the slice's +43.8 ps and the top's +33.3 ps of setup slack at SS
     - clock pin power (4.29 mW a slice) and the clock network's power per sink (0.386 µW a slice, 0.486 µW at the
       top; 1.57 mW a slice) times the share of cycles without a load
   * - Registers of 4 bits or more without an RTL enable, gated when no bit changes
     - 1.07
     - 4.28 (slices) and 0.56 (top)
     - 90 gates a slice, 21 at the top, and a new enable term in the RTL for each
     - as above, with the needed share taken at most the sum of the bits' change shares
   * - Clock buffers of RVT in place of LVT
     - about 0.22
     - about 0.9 (slices) and 0.22 (top)
     - slower tree: longer latency, to which the top's boundary registers are balanced
     - the RVT buffers' internal energy tables average 0.78 to 0.83 of the LVT ones for the sizes used, applied to
       the clock buffers' internal power (1.13 mW at each level)
   * - Data held still in idle pipeline stages
     - not computed
     - not computed
     - RTL enables on stages that load every cycle (2,138 slice and 1,220 top flops without an enable)
     - needs a new workload run; the flops' own data power is 0.32 mW a slice, and the combinational logic that
       their outputs drive is at most 3.5 mW a slice
   * - Memory enables held low when idle
     - 0 with these views
     - 0
     - none
     - the views' clock energy does not depend on the enables, and the locked figures are fixed

The memory clock gates dominate, but only because of how the kit's memory views and sign-off count memory power. A
compiled memory's view would charge a disabled cycle far less, and then most of these 29 mW would already be absent.
On any view, the register clock gates are the next step. Of the bits of the slice's ungated enable registers, 57%
need a load in a tenth of the cycles or less and 81% in a quarter or less (queues and entry arrays of the descriptor
store, front end and wheel place), and at the top the egress buffer and ingress queue (4,096 bits) alone save about
4 mW.

Not checked or estimated
------------------------

* Timing of any change in the plan. The slack figures quoted are sign-off's for the layouts as they stand.
* The clock network's saving per gated sink assumes that the tree's power scales with its sinks, so the buffers above
  a new gate are counted as saved too. This is an upper estimate.
* Load and change shares are from duty and toggle rates per pin, so a register's share of cycles with any change is
  bounded, not measured, and a glitching enable would be read as high.
* The needed load share of 26 slice bits and 104 top bits (D driver not an AO or OA gate, or no feedback found).
* The area of removed recirculating gates, and the cost of new enable logic for registers without an enable.
* Activity of the top's slices in the top's own workload: the slices are counted at their own run's power, as
  sign-off counts them.
* Only the typical corner and the workload runs that sign-off reads. The three parasitics files of each run are the
  same extraction.
