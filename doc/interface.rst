Fansipan-PCR interface
======================

Fansipan-PCR is seen by three neighbours: the queue manager on the ingress link, the transmit DMA engine on the
egress link, and a control processor on the AXI4-Lite port. This document gives what each of them sees at the ports
and registers of ``pcr_top``, and what the top sees at the ports of a slice (``pcr_slice``). It is the reference for
the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ref_clk``
     - in
     - 100 MHz PLL reference. Also clocks the PLL controller.
   * - ``scan_clk``
     - in
     - 100 MHz scan shift clock. It replaces every other clock while ``scan_mode`` is high.
   * - ``clk_core_out``
     - out
     - Forwarded 900 MHz core clock, taken after the bypass mux. The queue manager and the DMA engine launch and
       capture the ingress and egress signals on its rising edge.
   * - ``clk_axi_out``
     - out
     - Forwarded 450 MHz AXI clock, taken after the bypass mux. Its rising edges coincide with rising edges of
       ``clk_core_out``. The AXI master is clocked by it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous assertion, synchronized release.
   * - ``ref_rst_n``
     - in
     - Reference reset, active low. Resets the whole block (see below).
   * - ``scan_mode``
     - in
     - Static test select. High selects ``scan_clk`` at the three bypass muxes and holds every synchronized reset
       inactive.
   * - ``scan_en``
     - in
     - Scan shift enable. High selects the scan path of every flop and opens every clock gate.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Scan chains. Bits [4n+3:4n] belong to slice n, bits [19:16] to the top.

Both PLL outputs are stopped (low) while the PLL is unlocked, so the forwarded clocks stop too.

.. list-table:: Minimum reset lengths, in cycles of the running clock of the domain
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 16 ``clk_core`` cycles
     - Wheels, queues, descriptor store, time base, core counters, the spine pipelines and credits. Then every
       flow-state word is written to zero (256 cycles).
   * - ``axi_rst_n``
     - 8 ``clk_axi`` cycles
     - The AXI slave and the staged RATE_TIME. TIME_INCR keeps its value.
   * - ``ref_rst_n``
     - 8 ``ref_clk`` cycles
     - The PLL controller and the dividers, then the whole block: the core and AXI resets are asserted with it and
       held until the PLL has locked and both clocks run. TIME_INCR returns to its reset value.

While a domain is in reset its handshake outputs (``ingress_ready``, ``egress_valid``, ``axi_awready``,
``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``) are low, from the moment the reset is asserted and
without waiting for a clock edge. ``ingress_ready`` stays low after a core reset until the flow-state walk has
ended in all four slices (about 260 core cycles).

The time base starts from zero. Let edge 1 be the first rising edge of ``clk_core`` at which the core is no longer
held in reset (``core_rst_n`` high and, after a reference reset, the PLL locked). After edge *e* (*e* ≥ 2) the time
base holds ``now = (e - 2) × TIME_INCR``.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ingress_valid``
     - in
     - 1
     - A descriptor is offered.
   * - ``ingress_ready``
     - out
     - 1
     - The block accepts a descriptor at this edge. Registered.
   * - ``ingress_data``
     - in
     - 64
     - The descriptor.

A descriptor is transferred at a rising edge of ``clk_core_out`` where both ``ingress_valid`` and
``ingress_ready`` are high. The sender must not wait for ``ingress_ready`` before asserting ``ingress_valid``, and
must hold the descriptor while ``ingress_valid`` is high and ``ingress_ready`` is low. The block accepts one
descriptor per cycle while no slice is offered more than one every two cycles on average. A slice offered exactly one
every two cycles falls 2 cycles behind in every 64th scrub period in a row whose first 507 frames all carry
descriptors of one flow-state bank, that is 2 cycles in 65,536 at most (section Slice ports).

A slice holds at most 1,024 descriptors in its wheels. While all are in use, its insertion waits for a release, the
queues in front of it fill and ``ingress_ready`` falls, which holds the descriptors of every slice.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:52]
     - flow
     - Flow number. Bits [63:62] (flow [11:10]) select the slice, bits [61:52] the flow inside it.
   * - [51:36]
     - length
     - Packet length in bytes.
   * - [35:0]
     - handle
     - Queue handle, carried unchanged.

Departure time
--------------

Every time is in nanoseconds and compares modulo 2\ :sup:`32` ns, as the signed difference of the two values. The
time base ``now`` is Q32.24 at the top. A slice sees it as Q32.8. Each flow has a per-byte time (Q8.16 ns, zero for
an unpaced flow) and a last departure ``last`` (Q32.8). After a core reset both are zero for every flow.

For each descriptor the slice computes::

   product   = length × per_byte_time, truncated to Q24.8
   start     = last  if now < last < L, else now
   departure = start + product
   if departure ≥ L: departure = L - 1 ns (fraction zero), and the clamp is counted
   last      = departure

``L`` is the end of the coarse horizon, the start of half M + 64, where M is the oldest half (8,192 ns) of the slice
that has not yet migrated into the fine wheel. The 64 halves are the two half-lists of each of the coarse wheel's 32
slots. A stored ``last`` at or beyond ``L`` is therefore taken as stale and loses to ``now``. In normal operation M is
one or two halves after the half that holds ``now``, so ``L`` lies more than 524,288 ns and at most 540,672 ns (0.52 to
0.54 ms) ahead of ``now``. The ``now`` used is the slice's own copy when the flow-state pipeline reads it, which is at
most 16 core cycles after the descriptor is accepted at ingress when no queue in front of the slice is backed up.

A descriptor is never on the egress before the time base has reached the start of its departure's 64 ns slot
(``departure`` with bits [5:0] of the integer part cleared). When the slot's descriptors were placed before it came
due and nothing else competes for the egress, the first of them is on ``egress_data`` 8 cycles after the cycle in
which the time base first holds a value at or past that start.

Descriptors of one flow leave in the order in which they were accepted, and a clamped departure keeps its place
behind the earlier descriptors of its flow. While migration is late (``now`` has reached the start of half M before
record M has moved into the fine wheel), a slice takes no new descriptors and ``ingress_ready`` falls once the queues
in front of it are full.

Half M starts to migrate in a cycle A of the slice's back end (every other cycle) once ``now`` has reached the start
of half M - 1 and every descriptor of half M - 2 has been released, under the conditions given to the cycle under
Migration start below. From then on the slice moves at least one entry of record M every four core cycles, whatever
the egress and the release do, and finishes a record of *n* entries within 4\ *n* + 4 cycles of the start, except
while its walker waits for a link write queue (section Migration start). Migration is therefore late only when that
time and such waits run past the start of half M.

.. list-table:: Largest record that is certain to migrate in time, with the start at the beginning of half M - 1
   and no wait for a link write queue
   :header-rows: 1

   * - TIME_INCR
     - Cycles in a half
     - Record
   * - 1.111 ns (900 MHz)
     - 7,373
     - Any (at most 1,024 entries, 4,100 cycles)
   * - 16 ns
     - 512
     - 127 entries

A later start shortens the time by as much. It comes from an egress held while half M - 2 was due, and from the
insertion only through the two holds listed under Migration start: a descriptor still placed in half M - 2, and the
first entry of an empty record M. Every other insertion, to record M once it holds an entry included, goes on beside
the migration. Offers of one descriptor every two cycles to a slice therefore delay the start by no more than the
release of the few descriptors that were in the pipeline when ``now`` reached half M - 1, and one frame.

A slice visits every flow-state word once in every 262,144 core cycles, two visits of a word at most 263,158 cycles
apart, and replaces a ``last`` that lies more than 2\ :sup:`30` ns behind ``now`` with ``now``, so a flow idle for any
length of time is treated as a new flow.

Migration start
~~~~~~~~~~~~~~~

The cycle of a start is given here at the slice ports. An input is given in cycle *c* when the slice samples it at the
rising edge that ends *c*, and an output is in cycle *c* when its port register changes at the edge that starts *c*.
The back end works in frames of two cycles, A and B. The cycle after the first cycle in which ``rst`` is given low is
a cycle A, and A and B alternate from then on, whatever the traffic. ``rst`` sets M to 2.

Half M starts to migrate in the first cycle A, *t*, in which all of the following hold:

.. list-table:: Conditions for the start of half M in cycle *t*
   :header-rows: 1

   * - Condition
     - Holds when
   * - ``now`` has reached half M - 1
     - The ``now`` given in cycle *t* - 1 lies in half M - 1 or later.
   * - Half M - 1 has finished
     - It started as an empty record in cycle *t* - 2 or earlier, or the ``evt_migrate`` pulse of its last entry is
       in cycle *t* or earlier.
   * - Half M - 2 has left the fine wheel
     - Every descriptor in a fine slot of half M - 2 has been on ``rel_valid``, and the slot of each closed in cycle
       *t* - 2 or earlier.
   * - No hold from stage 1
     - The descriptor in stage 1 of the insertion in cycle *t*, if any, is placed neither in a fine slot of half
       M - 2 nor in record M while that record is empty.

A slot closes in the first cycle A from the ``rel_valid`` cycle of its last entry on in which the pointer freed in the
frame before has left the free pool's staging register. That register keeps a pointer past the cycle B only while the
pointer's bank refills its recycled-pointer buffer in that cycle, or has four recycled pointers waiting while a link
is written or its link write queue holds two entries or more (slice document, Memories and formats). The ports do not
show this. The close therefore waits as a following release does, for at most 261 cycles A (section Release
timing). A record is empty in cycle *t* when no descriptor bound for it has been in stage 1 by cycle *t* - 2.

The insertion of a descriptor follows a fixed schedule. The slice issues it in a cycle A, *i*, which the slice front
end document gives (Operations and frames), with ``late`` high in cycle *i* when the ``now`` given in cycle *i* - 2
lies in half M or later, M taken in cycle *i* - 1. Its ``ins_credit`` is in cycle *i* + 2. The departure is computed
from the ``now`` given in cycle *i* + 5 and the ``L`` of the M of that cycle. Stage 0 is in cycle *i* + 9, a cycle
B, or in the cycle B after the stage 0 of the descriptor before if that is later. It comes later still only while a
link write queue holds two entries or more, or the allocator has no free pointer, which the ports do not show
either. A queue holds stage 0 back only while a migration is under way or in the frame after its end, for at most
two frames for each entry that the walker moves meanwhile and two frames more (2,050 frames at most). Stage 1
follows in the next cycle and ``evt_insert`` three cycles after stage 1. A descriptor without such a hold therefore
has its ``evt_insert`` 11 cycles after its ``ins_credit``. In stage 0 the descriptor goes to the fine wheel when its
departure lies below the start of half M. Its fine slot is the departure's slot, or the cursor where that is later.
The cursor is the slot of the ``now`` given two cycles before stage 0, but no later than the last slot of half M - 1,
M taken in the cycle before stage 0.

A start of an empty record takes only cycle *t*, and M has its new value from cycle *t* + 1. For a record with
entries, M has its new value from the cycle before the ``evt_migrate`` pulse of the record's last entry. The ports
show an empty start only through what it does to later descriptors and starts. For a record with entries the
walker's first step is in cycle *t* + 2, and the first ``evt_migrate`` pulse of the record is in cycle *t* + 6. It is
in cycle *t* + 8 when the release reads a head in cycle *t* + 2, which happens only while a slot found by a search of
the fine wheel waits for its head read, and at most once for a start. The step also waits while a link write queue
holds two entries or more. That wait has no bound. An insertion that appends behind an entry of one bank in every
frame, while the release fetches entries of that bank, keeps that bank's queue at two entries in every cycle A for as
long as such traffic goes on (for example one unpaced flow while ``now`` stands still and the other three banks have
no free pointer).

The four conditions cover every case that the ports can set up, as follows:

* ``now`` may move by any step or stand still. The start comes in the first cycle A after the ``now`` given has
  entered half M - 1, unless one of the other three conditions holds it back.
* A descriptor that took its ``now`` in half M - 2 and reached stage 0 before the cursor left half M - 2 holds the
  start in stage 1, and then again until its slot has closed. One that reached stage 0 later is placed in the cursor's
  slot in half M - 1 and does not hold the start, even though its departure lies in half M - 2.
* The first entry of an empty record M holds the start for one frame. In the next cycle A record M has an entry, and
  an insertion into it no longer holds the start.
* When the release is held (no release credit), half M - 2 leaves the fine wheel late and the start waits for it.
  From the second cycle after the ``now`` given reaches half M, ``late`` stops the issue of descriptors, and the last
  descriptor issued before reaches stage 1 ten cycles after its issue, or later under a hold in stage 0.
* After ``rst`` the frames, M = 2 and the empty fine wheel start afresh. The initialization walk and the frames
  that the scrub takes for itself, like rate writes, move only the cycles in which descriptors are issued, and so which descriptor is in stage
  1 in a cycle A.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``egress_valid``
     - out
     - 1
     - A descriptor is offered. Registered.
   * - ``egress_ready``
     - in
     - 1
     - The DMA engine takes it at this edge.
   * - ``egress_data``
     - out
     - 64
     - The descriptor as it was received.

The handshake is the same as at ingress. Of the descriptors that are due in the four slices, the one with the
earliest departure is sent first, and equal departures from different slices are taken in rotating order. The
earliest-time choice is made among the descriptors already in the top's receive buffers, so the order across slices
is exact only to within the buffers' depth.

Rate writes against descriptors
-------------------------------

A rate is set in two writes: RATE_TIME stages the per-byte time, and the write to RATE_FLOW names the flow and
commits it. The write response of RATE_FLOW is returned only once the operation has entered the slice's flow-state
pipeline. From then on the pipeline's forwarding makes every later operation on that flow see the new rate.

The response comes at a fixed time, which is also the delay with which a rate change reaches the traffic. Core cycles
are numbered here by the rising edge of ``clk_core_out`` that starts them. A slice starts at most one operation in
every frame of two cycles. After a core or reference reset, let *R* be the first cycle in which ``ingress_ready`` is
high (cycle 271 after a core reset, counted as in Clocks and resets). Every slice starts a frame in cycle *R* - 3 +
2\ *k* for every *k* ≥ 0, and scrub period *j* in cycle *R* - 3 + 1,024\ *j*. At the slice ports scrub period *j*
starts in cycle *c* + 265 + 1,024\ *j*, *c* being the first cycle in which ``rst`` is given low. Call period *j* full
when every frame from cycle *R* - 3 + 1,024\ *j* to cycle *R* - 3 + 1,024\ *j* + 1,013 carried a descriptor or rate
write of one and the same flow-state bank. The frame that starts in cycle *R* - 3 + 1,024\ *j* + 1,014 belongs to the
scrub when period *j* is the 64th, 128th or any multiple of 64 in a run of full periods in a row (Slice ports,
sustained rate), and is an ordinary frame otherwise. A RATE_FLOW write whose address and data have both been taken by
the edge that starts cycle *w* is then handled as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Issued by the slice
     - *c*, the first cycle from *w* + 7 on that starts a frame that does not belong to the scrub
   * - ``axi_bvalid`` rises
     - At the second rising edge of ``clk_axi_out`` from the edge that starts cycle *c* + 5 on

The response therefore rises 14 cycles after *w* when every rising edge of ``clk_axi_out`` starts the second cycle
of a frame, else 16 cycles after it, and 2 cycles later when the first frame belongs to the scrub, 18 cycles at the
most.
This holds when the slave takes the write from idle (no read is being served), no reset falls in the write, and no
AXI reset came within the 32 AXI cycles before it, because such a reset can leave an earlier commit in the core.

.. list-table:: When requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Descriptor accepted at ingress after the RATE_FLOW response
     - Uses the new rate.
   * - Descriptor accepted while the RATE_FLOW write is outstanding
     - Uses either rate. Which one is not specified.
   * - Descriptor accepted before the RATE_FLOW write, still queued in front of its slice when the write is issued
     - Uses the new rate. A descriptor uses the rate in force when its slice issues it.
   * - Two descriptors of one flow back to back
     - The second starts from the first's departure, as if processed one after the other.
   * - Rate write and scrub on one word
     - The rate write keeps ``last``. The scrub never overwrites a value written after its read.
   * - Two RATE_FLOW writes to one flow
     - The second one's rate holds. Writes are processed one at a time in their AXI order.
   * - Insertion, release and migration on one fine slot in one cycle
     - All three take effect. A descriptor appended to a slot that is being released is released in the same walk,
       after the entries ahead of it.
   * - Insertion, release and migration on one memory bank
     - Release goes first, migration second and insertion third. Insertion is held back, never dropped.
   * - Read of a head or tail word in the cycle it is written
     - Returns the new bits of the written slot and the old bits of the other slot of that word.

AXI4-Lite
---------

The slave has 12-bit byte addresses and 32-bit data, without AWPROT and ARPROT. It serves one transaction at a time.
The write address and write data may arrive in either order or together; the write is carried out once both have
been taken, and the response follows. If a read and a write are both pending, the write is served first. WSTRB
selects the bytes written in read-write registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x5043_5203
     - Identification. [31:8] read "PCR" in ASCII (0x504352). [7:0] is the revision of the base layers and metal:
       0x01 up to release 2.0, 0x02 in release 2.1, 0x03 from release 3.0.
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] PLL locked. [1] Core ready: the core is out of reset and every slice has finished its flow-state walk.
       [2] A RATE_FLOW write is outstanding.
   * - 0x008
     - TIME_INCR
     - RW
     - 0x011C_71C7
     - Q8.24 ns added to ``now`` in every core cycle (18,641,351 is 1.111 ns). Only a reference reset returns it to
       its reset value. Software that changes the dividers must change TIME_INCR to match. The first time base value
       that includes a newly written increment is the one after the rising edge at which ``axi_bvalid`` rises.
   * - 0x010
     - RATE_TIME
     - RW
     - 0
     - [23:0] staged per-byte time, Q8.16 ns.
   * - 0x014
     - RATE_FLOW
     - WO
     - --
     - [11:0] flow. The write commits RATE_TIME to this flow. Reads return 0.
   * - 0x020
     - PLL_DIV
     - RW
     - 0x0000_0212
     - [7:0] feedback divider (18), [11:8] output divider (2). Held in the reference domain. A write starts a relock.
   * - 0x100 + 0x10·n
     - SLICEn_INSERT
     - RO
     - 0
     - Descriptors linked into a wheel of slice n (n = 0 to 3).
   * - 0x104 + 0x10·n
     - SLICEn_RELEASE
     - RO
     - 0
     - Descriptors released by slice n.
   * - 0x108 + 0x10·n
     - SLICEn_MIGRATE
     - RO
     - 0
     - Entries moved from the coarse to the fine wheel of slice n.
   * - 0x10C + 0x10·n
     - SLICEn_CLAMP
     - RO
     - 0
     - Departures clamped to the horizon in slice n.
   * - 0x140
     - INGRESS_COUNT
     - RO
     - 0
     - Descriptors accepted at ingress.
   * - 0x144
     - EGRESS_COUNT
     - RO
     - 0
     - Descriptors sent at egress.

Bits outside the named fields read 0 and ignore writes (RATE_TIME [31:24], PLL_DIV [31:12]). Counters are 32 bits
wide and wrap. They are cleared by a core reset.

.. list-table:: Responses
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - Access to a mapped register
     - OKAY (0)
     - As described
   * - RATE_FLOW write or counter read while the core is in reset or still walking the flow state
     - SLVERR (2)
     - None. A read returns 0.
   * - Write to a read-only register
     - SLVERR (2)
     - None
   * - Access to an unmapped address
     - DECERR (3)
     - None. A read returns 0.

A PLL_DIV write is acknowledged by the reference domain before the relock starts. The controller then waits 16
reference cycles, stops both clocks between pulses, holds the PLL in reset for at least 4 reference cycles, waits for
lock and starts both clocks again. The core and AXI state is kept. A PLL_DIV read returns the dividers as held in the
reference domain.

An AXI reset in the middle of a RATE_FLOW write loses the response. If the commit has already reached the core
domain, the rate write still completes in the slice. An AXI reset during a TIME_INCR write whose address and data
have been taken loses the response too, and TIME_INCR keeps its old value or takes the written one.

A core reset in the middle of a RATE_FLOW write or a counter read ends it with SLVERR, and a read returns 0. A core
reset that comes after the core has returned the counter value or finished the rate write leaves the response OKAY,
which is the case when the reset is asserted after the rising edge of ``clk_core_out`` three edges before the one at
which ``axi_rvalid`` or ``axi_bvalid`` rises. The reset's walk then clears every rate.

Slice ports
-----------

Every slice port is registered next to its pin. Single-bit pulses last one cycle and count one event each.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst``
     - in
     - 1
     - Active-high synchronous reset, registered at the top
   * - ``ins_valid``, ``ins_data``
     - in
     - 1, 64
     - One descriptor
   * - ``ins_credit``
     - out
     - 1
     - Pulse: one entry of the 8-entry descriptor queue freed
   * - ``cfg_valid``, ``cfg_flow``, ``cfg_rate``
     - in
     - 1, 10, 24
     - One rate write: flow inside the slice, per-byte time Q8.16
   * - ``cfg_credit``
     - out
     - 1
     - Pulse: the rate write left the 2-entry queue and entered the flow-state pipeline
   * - ``now``
     - in
     - 40
     - Time base, Q32.8 ns
   * - ``rel_valid``, ``rel_data``, ``rel_time``
     - out
     - 1, 64, 32
     - One released descriptor and its departure in integer ns
   * - ``rel_credit``
     - in
     - 1
     - Pulse: the top freed one entry of its 8-entry receive buffer for this slice
   * - ``evt_insert``, ``evt_release``, ``evt_migrate``, ``evt_clamp``
     - out
     - 1 each
     - Event pulses for the counters. ``evt_release`` is in the cycle after its ``rel_valid``, and ``evt_clamp``
       with the ``evt_insert`` of the clamped descriptor.
   * - ``init_done``
     - out
     - 1
     - High once the flow-state walk has ended since ``rst``, first high in cycle *c* + 266, *c* being the first
       cycle in which ``rst`` is given low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan enable and chains

A sender starts after reset with 8 descriptor credits, 2 rate-write credits and 8 release credits, sends only while it
holds one, and gets one back per credit pulse. The top may use a descriptor or rate-write credit from the cycle of its
pulse.

A rate write given in cycle *s* is issued in cycle *i*, the first cycle *c* + 265 + 2\ *k* from *s* + 2 on whose frame
neither the scrub nor an earlier rate write takes. It goes ahead of waiting descriptors, and its ``cfg_credit`` is in
cycle *i* + 2.

A slice sustains one descriptor every two cycles. When it is sent descriptors at no more than that rate, with no rate
write, ``late`` low and its release credits returned, it issues each one in the first frame that starts 2 or more cycles
after the descriptor is sent, so ``ins_credit`` comes 4 or 5 cycles after ``ins_valid``. At most 3 descriptors are then
sent and not yet credited, and a sender that holds 8 credits never waits. The scrub takes no frame at this rate while
the first 507 frames of each scrub period (its first 1,014 cycles) carry descriptors of at least two of the four
flow-state banks, which the two low bits of the flow (descriptor bits [53:52]) select. Descriptors in the last five
frames of a period do not count. When all of the first 507 frames of a period carry a descriptor of one bank, the
scrub holds its visit, and takes the next frame only in the 64th such period in a row. The descriptors behind that
frame fall 2 cycles behind for good, at most 2 cycles in every 65,536. At this rate a period is held only when 507
descriptors in a row select one bank. A rate write takes one frame too, counts as an operation of its flow's bank,
and costs the descriptors behind it 2 cycles in the same way.

Release timing
--------------

A slice decides each release in a fixed cycle, given in full by the slice's release schedule (Fansipan-PCR slice,
section Release schedule). At the slice ports, cycle *c* is the cycle that starts with rising edge *c*. A slot is due
from cycle *d*, the first cycle in which the ``now`` driven on the port has reached the slot's start. A descriptor is
on ``rel_valid`` in cycle *r* only when all of the following hold:

* *r* ≥ *d* + 2.
* The slice held a release credit in cycle *r* - 1. It starts with 8 after ``rst``, uses one for each release and
  gets one back for each ``rel_credit`` pulse, counted from the second cycle after the pulse is driven, so a
  release waiting only for a credit is on ``rel_valid`` 3 cycles after the pulse.
* A release on ``rel_valid`` in a cycle A may be followed by one in the next cycle. Other releases are at least two
  cycles apart.

Within these bounds the cycle depends on how the slice reaches the descriptor. With the previous release in cycle
*r*\ :sub:`0`, the next descriptor due and a credit held, it is on ``rel_valid`` in the cycle below. The same cycles
hold while a coarse half-list migrates into the fine wheel (Fansipan-PCR slice, section Release during a migration).
While migration is late, no descriptor of half M is released until record M has finished migrating.

.. list-table::
   :header-rows: 1

   * - Descriptor
     - On ``rel_valid``
   * - First of a slot, under the rules below
     - *d* + 2
   * - Next of the same slot, or first of a slot that the slice had read ahead, when that entry was linked three
       cycles or more before *r*\ :sub:`0` (its ``evt_insert`` in *r*\ :sub:`0` - 1 or earlier)
     - *r*\ :sub:`0` + 2
   * - First of the next nonempty slot, read ahead while the previous slot was released
     - *r*\ :sub:`0` + 6
   * - First of the next nonempty slot, which the slice had not read ahead
     - *r*\ :sub:`0` + 12 or *r*\ :sub:`0` + 14, and later by 3 cycles, rounded up to an even interval, for each
       search cut short by a migration start or by a descriptor that opens a slot at or before the one found

Each cycle is later by a frame for every cycle A in which the pointer freed by the previous release still waits for
its pool, which the ports do not show. The pointer waits in at most three such cycles, except during or just after a
migration that moves entries of its own bank one after another. Such a migration can hold it for a cycle A per
entry, and no wait lasts more than 261 cycles A, because a bank has 256 pointers. After a release in a cycle A every
cycle counted from *r*\ :sub:`0` is one earlier, and the second row then needs its entry linked five cycles or more
before *r*\ :sub:`0`.

Slots that hold many descriptors leave at one every two cycles, which is the sustained rate of a slice. A train of
one-entry slots in a row that the slice has read ahead leaves at the same rate. One-entry slots with empty slots
between them leave one every 14 cycles once the slice has had to search for one of them, and after a long egress
stall, when the slice has read ahead, at 2.3 cycles a descriptor (slice bench, ``basic`` run).

The first descriptor of a slot is on ``rel_valid`` in *d* + 2 when all of the following hold:

* Its ``evt_insert`` was in *d* - 3 or earlier.
* The previous release and the last cycle without a release credit lie before *d* - 16.
* No descriptor of another slot that departs before the end of this slot waits in the slice.
* A descriptor that came through the coarse wheel needs 512 cycles in the second rule instead of 16, and ``now`` must
  have entered the half before the slot's own half by *d* - 512.

The slice bench checks every release that meets these rules, and its ``starve`` run releases a slot that comes due
during a migration of 128 one-entry slots in *d* + 2.

In the cycles of the plan (Fansipan-PCR plan, section Latency and throughput), ``now`` leaves the time base in cycle
0 and reaches the slice's port through the spine repeater in cycle 1, which is *d*. The slice's input register holds
it in cycle 2 and the release register in cycle 3, which is *d* + 2, so the slice uses the two cycles allotted to
it. The top adds cycles 4 to 8, and a slot that comes due under the rules above reaches the egress pins in cycle
8, two cycles inside the specification's bound of 10. The top bench's ``latency`` run measures 8 cycles
(``FIGURE due_to_egress_cycles 8``).
