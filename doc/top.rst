Top level
=========

The top ``pcr_top`` holds the spine between the four slices: the clock and
reset unit with the PLL, the time base, the ingress steering, the egress merge,
the AXI4-Lite register file and the event counters. Every top port is
registered next to its pin, and the slices are instantiated as ``u_slice0`` to
``u_slice3`` without parameter overrides.

Units
-----

========================= ======== ==================================================================
module                    domain   function
========================= ======== ==================================================================
``pcr_clocking``          all      PLL ``u_pll``, bypass muxes, stop gates, reset synchronizers
``pcr_pll_ctrl``          ref      PLL reset sequence, divider registers, relock, lock synchronizers
``pcr_time_base``         core     ``now`` (Q32.24 ns) and its repeaters to the slices
``pcr_ingress``           core     input register, steering, credit queues, rate writes
``pcr_egress``            core     receive buffers, two-stage merge, output register and skid
``pcr_axi_regs``          axi      AXI4-Lite slave and register file
``pcr_counters``          core     32-bit wrapping event counters
``pcr_clock_gate``        any      stop gate on ``ICGx1_ASAP7_75t_R``
``pcr_clock_mux``         any      bypass mux on ``AO22x2_ASAP7_75t_R`` and ``INVx2_ASAP7_75t_R``
``pcr_sync``              any      two flops with asynchronous reset to 0
========================= ======== ==================================================================

The kit has no mux cell, so ``pcr_clock_mux`` is an and-or cell with an
inverter on the select. Synthesis must leave the instances of the three
wrappers untouched. Simulations that contain them need the kit's models
``asap7sc7p5t_SEQ_RVT_TT_220101.v``, ``asap7sc7p5t_AO_RVT_TT_201020.v`` and
``asap7sc7p5t_INVBUF_RVT_TT_201020.v`` from the platform's ``verilog/stdcell``
folder, and ``views/pcr_pll_model.sv`` in place of the black box
``rtl/top/pcr_pll.sv``.

Clocks
------

Each PLL output passes its bypass mux first and its stop gate after it. The
enable synchronizers of the gates are clocked by the mux output, so they run on
``scan_clk`` in shift mode and are on the scan chains like every other flop.
The kit has no scan flop with an asynchronous set or reset, so the layout puts
a scan mux (an and-or cell with an inverter on the enable) in front of each of
the 34 such flops: the 28 flops of the 14 ``pcr_sync`` instances, the slice
reset register ``slice_rst``, ``hold_q`` in the PLL controller and the
divider request toggle ``div_toggle_q``.

============= ================================================= ===========
clock         path                                              period
============= ================================================= ===========
``clk_core``  PLL ``clk_core``, bypass mux, stop gate            1.111 ns
``clk_axi``   PLL ``clk_axi``, bypass mux, stop gate             2.222 ns
``ref_clk``   port, bypass mux (the PLL takes the port itself)   10 ns
============= ================================================= ===========

``clk_core_out`` and ``clk_axi_out`` are the gated clocks. ``scan_mode``
selects ``scan_clk`` at all three muxes, and ``scan_en`` opens both gates
through their SE pins.

Resets
------

Every reset is asserted asynchronously into a ``pcr_sync`` of its own domain
and released through it after two edges of the gated domain clock. The logic
uses the synchronized reset synchronously. In ``scan_mode`` the asynchronous
inputs and the outputs of all synchronizers are forced inactive.

An asynchronously asserted reset must never reach the load enable of a register
that it does not clear, because the enable would then fall inside that
register's setup window. The AXI reset keeps TIME_INCR, the divider request
toggle and the request's payload, so the AXI slave's logic reads a copy of the
synchronized AXI reset registered on ``clk_axi`` (``axi_rst_reg_n``), and the
synchronizer's own output gates only the handshake outputs. The AXI slave
therefore leaves reset one ``clk_axi`` edge after its handshake outputs are
released, three edges after the synchronizer's reset pin. The other resets
reach only their port gates, the asynchronous pins of the reset registers, and
logic in which they clear every register whose value is used after the reset.

================== ======== ================================== ============== ==============================================
synchronized reset domain   reset pin                          data input     used by
================== ======== ================================== ============== ==============================================
reference          ref      ``ref_rst_n``                      high           PLL controller and dividers
core               core     ``core_rst_n`` and ``ref_rst_n``   hold inverted  time base, slice reset registers, port gates
spine              core     none, a register                   core reset     ingress, egress, counters
axi                axi      ``axi_rst_n`` and ``ref_rst_n``    hold inverted  port gating, and registered once the AXI slave and RATE_TIME
TIME_INCR          axi      ``ref_rst_n``                      hold inverted  TIME_INCR, divider request toggle
================== ======== ================================== ============== ==============================================

The reset pin of every synchronizer is driven from the reset ports alone
(through an AND of the ports and an OR with ``scan_mode``), so each port reset
is an edge at the pin, whatever state the block powered up in. A pin driven
from a flop could power up low, and a port reset would then not change it.
Silicon clears the flops by level in that case, but simulation acts on the
edge and would leave the synchronizers in their power-up state. The lock and
acknowledge synchronizers of the AXI domain in the PLL controller are reset by
``ref_rst_n`` alone as well.

The hold is a flop of the PLL controller. It is set asynchronously by the
reference reset and cleared when the synchronized lock is first seen. It
enters the core, AXI and TIME_INCR synchronizers at their data input, so they
keep loading the reset value until lock, even if a clock edge reaches them
earlier. The gates open only after the hold has fallen (the AXI gate at least
two edges of the free-running AXI clock later), so the first edges sample a
settled data input, and the logic is reset at the first two edges after the
gates open. After a reference reset the first rising edge of ``clk_core_out``
is therefore edge 1 of the time base origin. The spine reset lasts ten core
cycles longer than the core reset, because a slice sees its registered
``rst`` two cycles late and its outputs are not quiet until some cycles after
that.

Every handshake output at the ports (``ingress_ready``, ``egress_valid``,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
``axi_rvalid``) is the AND of its register and the synchronized reset of its
domain. The core ports each read a copy of the core synchronizer of their own
(``u_ingress_rst_sync``, ``u_egress_rst_sync``), with the same asynchronous
input, so the gate is one cell behind a lightly loaded flop. Gating with the
core reset instead of the spine reset changes nothing at the port, because the
port registers are cleared by the spine reset at the first edge and held clear
until it ends. ``egress_valid`` is gated from ``port_valid``, a copy of the
output valid register that drives nothing else.

The gating holds from the moment a reset port falls, before any clock edge.
The path from a reset port through the clear arc of a synchronizer flop and
the gate to the handshake output is bounded by the one-core-period maximum
delay that the constraints set on the reset ports. Before the first reset
after power-up the handshake outputs follow the power-up state of their
registers and carry no meaning.

The slice resets ``slice_rst[3:0]`` are registered copies of the core reset,
one per slice. They are set asynchronously together with the core
synchronizer, so every slice samples ``rst`` high from the first core edge
after its clock starts, and they fall one edge after the core reset is
released.

Relock
------

A write to PLL_DIV starts a relock. The core and AXI state is kept, because
both gates are closed before the PLL reset rises and reopened only after lock.

=========== =============================================================== ======================
state       action                                                          leaves when
=========== =============================================================== ======================
PLL_RESET   PLL reset high, dividers applied                                4 reference cycles
WAIT_LOCK   PLL reset low                                                   synchronized lock
OPEN_AXI    hold cleared (after a reference reset), AXI gate enable high    AXI gate acknowledged
OPEN_CORE   core gate enable high                                           core gate acknowledged
RUN         divider reads and writes answered                               divider write
WAIT_STOP   write acknowledged                                              16 reference cycles
STOP        both gate enables low                                           both gates acknowledged
=========== =============================================================== ======================

The AXI gate opens first so that TIME_INCR has been reset before the time base
takes its first increment. A divider setting at which the PLL does not lock
(for example a divider of 0) stops in WAIT_LOCK, and only a reference reset
leaves it. Every write relocks, also one with both strobes low.

Clock domain crossings
----------------------

``clk_core`` and ``clk_axi`` are synchronous (2:1), so the crossings between
them are timed paths with handshakes and no synchronizers. The reference domain
is asynchronous and is crossed through ``pcr_sync``.

================== ============== ========================================================
crossing           direction      rule
================== ============== ========================================================
TIME_INCR          axi to core    retimed every core cycle, not reset
core_ready         core to axi    level, sampled directly
rate write         axi to core    ``cfg_req`` level, ``cfg_taken`` and ``cfg_done`` levels
counter read       axi to core    ``rd_req`` level, ``rd_done`` level with ``rd_data``
PLL_DIV access     axi to ref     request toggle, acknowledge toggle, data held
lock               PLL to axi     ``pcr_sync``
gate enables       ref to PLL     ``pcr_sync`` on each gate's own clock, acknowledged back
================== ============== ========================================================

A rate write raises ``cfg_req`` with the flow and rate only while
``cfg_taken`` is low. The core takes the request when it is ready and sets
``cfg_taken``, sends the operation to the slice of flow bits [11:10], and sets
``cfg_done`` when that slice returns its ``cfg_credit``. The AXI side then
drops ``cfg_req`` and answers OKAY, and the core clears both levels once it sees
``cfg_req`` low. Only one rate write is outstanding, so the next ``cfg_credit``
of the slice belongs to it. A counter read works the same way with ``rd_req``
and ``rd_done``. The AXI side waits for ``rd_done`` low before a new read.

A PLL_DIV access flips the request toggle together with its payload, and the
reference side answers it by flipping the acknowledge toggle with the read
data. The request toggle and the acknowledge synchronizer in the AXI domain are
reset only by the reference reset, so a request already issued survives an
AXI reset and is carried out exactly once. The request toggle is forced low at
once by a reference reset, which resets the acknowledge toggle too.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

======================================== ========= ============================================================
transfer and step                        reset     outcome
======================================== ========= ============================================================
rate write, before ``cfg_req``           axi       write lost, no operation
rate write, ``cfg_req`` high             axi       the core takes it if ready and completes it in the slice, response lost, STATUS[2] high until done
rate write, taken or sent                axi       completes in the slice, response lost, a new rate write waits for ``cfg_taken`` low
rate write, ``cfg_done`` high            axi       already in the slice, response lost
rate write, before ``cfg_done`` is seen  core      ``core_ready`` falls, SLVERR, the slice is re-initialized
rate write, ``cfg_done`` seen            core      OKAY, ``core_ready`` falls, the slice is re-initialized and its walk clears every rate
counter read, any step                   axi       read lost, no effect
counter read, before ``rd_done`` is seen core      SLVERR, data 0
counter read, ``rd_done`` seen           core      OKAY with the value read
TIME_INCR write, address and data taken  axi       TIME_INCR keeps its old value or takes the written one, response lost
PLL_DIV, before the toggle flips         axi       access lost
PLL_DIV, toggle flipped                  axi       carried out once, response lost, a new access waits for the acknowledge
PLL_DIV, any step                        reference both toggles reset, dividers return to 18 and 2, AXI reset too
======================================== ========= ============================================================

The AXI side sees ``cfg_done`` and ``rd_done`` at its own edge, and a core reset that first acts at that edge comes
after they are seen.

Ingress
-------

``ingress_data`` is registered every cycle and ``ingress_valid`` is registered
with ``ingress_ready``. The input register pushes the descriptor into the
four-entry queue of slice ``flow[11:10]``. A queue sends its head to the slice's
spine repeater while it holds one of the slice's eight credits, and each
``ins_credit`` pulse, registered once, returns one. ``ingress_ready`` is
registered and decided from registered state only. It is high when every queue
keeps room for the two descriptors that may still arrive, all slices report
``init_done`` and the spine is out of reset. ``core_ready`` (STATUS[1]) is the
registered AND of the four ``init_done``.

Egress
------

The merge passes a descriptor through one register per stage, so a descriptor
that finds the path empty reaches ``egress_valid`` at count 8.

======= ======================== ==========================================================================
count   stage                    function
======= ======================== ==========================================================================
3       slice release register   ``rel_valid``, ``rel_data``, ``rel_time``
4       spine receive register   one per slice, every cycle
5       spine repeater           head of the slice's 8-entry receive buffer, or the receive register when the buffer is empty
6       merge pairs              earlier of slices 0 and 1, and of 2 and 3
7       merge final              earlier of the two pairs
8       egress output register   ``egress_valid``, ``egress_data``
======= ======================== ==========================================================================

A slice may hold eight descriptors in the top, and ``rel_credit`` is pulsed,
registered, each time one leaves its receive buffer for the repeater. Times
compare modulo 2^32 by the sign of their difference. Each merge node keeps one
tie bit: equal times go to the side that lost the previous tie at that node,
and the left side wins the first. Each stage loads when it is empty or its
entry is taken in the same cycle, so a slice's own order is kept.

Every received entry is written into its buffer at the write pointer, which
moves only when the entry is kept, so the buffer write enables do not wait for
the merge decision. The slot is always free, because the credits limit a
slice to eight entries in the receive register and the buffer together. The
96 data enables of each repeater and each pair register are split into four
groups, each led by its own copy of the stage's valid register, to keep that
load off the merge decision.

``egress_ready`` selects the load of the output register and the skid valid
directly, because a transfer at an edge must change the output at that edge.
The final stage moves on only while the skid is empty, so the rest of the merge
depends on registered state only.

Time base and counters
----------------------

``now`` is kept as a 32-bit low part and a 24-bit high part. The carry out of
the low part is registered and added into the high part one cycle later, so
the value is the high part plus the pending carry at bit 32, and the spine
repeaters take that sum. The event counters are split the same way into two
16-bit halves, and a counter read returns the high half plus its pending carry.

Registers
---------

The register map and the responses are given in the interface specification,
section Registers. The rules below are those that the register file adds.

* A write is pending once its address and its data have both been taken. A
  pending write goes ahead of a held read.
* An address that is not a multiple of four is unmapped (DECERR).
* RATE_FLOW takes ``wdata[11:0]`` whatever the strobes. Reads of it return 0.
* STATUS[2] is high from the rate write's request until the core has finished
  it.

PLL views
---------

========================== =========================================================================
view                       content
========================== =========================================================================
``pcr_pll.lef``            40 x 30 um block, signal pins on M5 in a notch of the south edge, obstruction on M1 to M6, VDD and VSS as M7 straps
``pcr_pll_{ss,tt,ff}.lib`` input capacitance, output load limits, 6 mA from VDD, no timing arcs
``pcr_pll_model.sv``       behavioral model for simulation
========================== =========================================================================

The Liberty power is 6 mA times the corner voltage: 3.78 mW at SS (0.63 V),
4.2 mW at TT (0.7 V) and 4.62 mW at FF (0.77 V). The constraints create the
core and AXI clocks on the PLL's output pins, which is why the cell has no
arcs to them.

The model takes its dividers while ``reset`` is high and locks 32 reference
cycles after ``reset`` falls. Its core clock has a half period of
10 ns x ``out_div`` / (2 x ``fb_div``), and its AXI clock toggles on every
rising core edge. Both outputs fall at once when ``reset`` rises, so a pulse can
be cut short, and a divider of 0 never locks.

Unit benches
------------

The benches in ``tests/unit/top`` run in Verilator (``--binary --timing``) and
in the four-state simulator. ``tests/unit/top/run.sh`` runs them in Verilator,
``tb_power_up`` once from each of its start states.

=================== =====================================================================================
bench               checks
=================== =====================================================================================
``tb_axi_regs``     register file with the ingress and counters: map, strobes, SLVERR and DECERR, write before read, rate write completion, AXI reset during a rate write, core reset during a rate write, TIME_INCR kept over AXI reset
``tb_egress_merge`` count 8 from each slice, sorted merge of four full slices, tie rotation at both stages, modulo compare across the wrap, random traffic against random ``egress_ready``
``tb_relock``       reset hold until lock, periods and alignment, relock to ``fb_div`` 20 with no short pulse, core reset during a relock, reference reset returning the dividers, shift mode
``tb_power_up``     from five random power-up states and from all ones: every synchronized reset asserted 10 ps after the three reset ports fall, held until lock and two edges of its own clock, no short pulse after the reference reset, PLL_DIV at its reset value
=================== =====================================================================================
