Slice front end
===============

The front end of a slice turns descriptors and rate writes into departure times. ``pcr_slice_in`` holds the
descriptor and rate-write queues and chooses one operation per frame. ``pcr_flow_state`` runs that operation through an
eight-stage pipeline around the four flow-state banks and hands each descriptor with its departure to the wheel
placement. Both units use the slice clock ``clk`` and the synchronous, active-high ``rst``.

Operations and frames
---------------------

The slice works in frames of two cycles. After the initialization walk, ``pcr_slice_in`` counts cycles in a 10-bit
counter that starts at zero in the first cycle in which ``init_done`` is high. Bit 0 is the cycle within the frame and
bits [9:1] the frame number. An operation is chosen in the first cycle of a frame and stands in the operation
register in the second, so at most one operation enters the pipeline in every two cycles. A bank write comes seven
cycles after the read of the same operation, so every read falls on one edge of the frame and every write on the
other, and the single-port banks never see both at once.

In each frame the first of the following that applies is issued:

1. In frame 507 of every 512, a scrub of its own, if a bank is left that the scrub has not visited in this period
   and its visit has been held for 63 periods in a row (see Scrub). Nothing else is issued in that frame.
2. A rate write, if the rate-write queue holds one.
3. A descriptor, if the descriptor queue holds one, a placement credit is left and ``late`` is low.

Rate writes go first because they are rare (one AXI transaction at a time) and because the register file holds its
write response until the rate write has entered the pipeline. A frame in which nothing applies stays empty of
descriptors and rate writes. In frames 0 to 507 the scrub also visits the banks that it has left in this period,
except the bank of the frame's descriptor or rate write, so that it shares the frame instead of taking one.

.. list-table:: Operation kinds
   :header-rows: 1

   * - ``op_kind``
     - Operation
     - ``op_flow``
     - ``op_data``
   * - 0
     - Descriptor
     - Descriptor bits [61:52]
     - The descriptor
   * - 1
     - Rate write
     - ``cfg_flow``
     - Per-byte time in [23:0], zero elsewhere
   * - 2
     - Not issued (the scrub travels beside the operation, on ``scrub_banks`` and ``scrub_addr``)
     - 
     - 
   * - 3
     - Initialization
     - Word address in [9:2], zero in [1:0]
     - Zero

The descriptor queue has 8 entries and the rate-write queue 2. The sender holds one credit for each entry.
``ins_credit`` is high for one cycle when a descriptor leaves its queue, and ``cfg_credit`` when a rate write leaves
its queue. Both are high in the cycle in which the operation stands in the operation register at the input of the
pipeline. The placement queue in front of the wheels has 8 entries. ``pcr_slice_in`` starts with 8 placement
credits after ``rst``, spends one for each descriptor it issues and gets one back with each ``place_pop`` pulse.

The credit loop is 12 cycles long. A descriptor chosen in cycle t stands in the operation register in t + 1, is on
``dep_valid`` in t + 8 and in the placement queue in t + 9. It leaves the queue in the next cycle B (t + 9 or t + 10),
``place_pop`` follows one cycle later and the credit counter one cycle after that, so the credit can be spent again in
t + 12 at the latest. Six credits therefore carry one descriptor every two cycles. The other two cover cycles in which
the insertion is held back by a full link write queue or an empty allocator.

.. list-table:: ``pcr_slice_in`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - Slice clock and synchronous reset
   * - ``ins_valid``, ``ins_data``
     - in
     - 1, 64
     - One descriptor for the descriptor queue
   * - ``ins_credit``
     - out
     - 1
     - Pulse: one descriptor left the queue
   * - ``cfg_valid``, ``cfg_flow``, ``cfg_rate``
     - in
     - 1, 10, 24
     - One rate write for the rate-write queue
   * - ``cfg_credit``
     - out
     - 1
     - Pulse: one rate write left the queue and entered the pipeline
   * - ``late``
     - in
     - 1
     - Migration is late: no descriptor is issued
   * - ``place_pop``
     - in
     - 1
     - Pulse: one placement queue entry freed
   * - ``init_done``
     - in
     - 1
     - The initialization walk has been written
   * - ``op_valid``, ``op_kind``, ``op_flow``, ``op_data``
     - out
     - 1, 2, 10, 64
     - Operation register, the pipeline's stage 0
   * - ``scrub_banks``, ``scrub_addr``
     - out
     - 4, 8
     - Scrub register, beside the operation register: the banks that the scrub visits in this frame and their word
       address. ``scrub_banks`` is zero outside the frame's second cycle.

All outputs of ``pcr_slice_in`` come straight from registers. Its inputs are taken to come from the slice's port
registers or from registers of the back end.

Flow-state pipeline
-------------------

Flow ``f`` of a slice lives in bank ``f[1:0]`` at word address ``f[9:2]``. The word holds the per-byte time (Q8.16)
in [63:40] and the last departure ``last`` (Q32.8) in [39:0]. Every bank is a ``pcr_sram_256x64``, so every stage that
touches a bank is bounded by the macro's read time (218 ps plus 10%) and its 50 ps setup.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Operation and scrub registers in ``pcr_slice_in``. The operation's word address and chip enable go to its
       bank, and the scrub's word address and chip enable to each bank in ``scrub_banks``. Forwarding matches against
       stage 6 are prepared. A descriptor is written into the payload buffer.
   * - 1
     - Read data. The word of the operation's bank is selected. The per-byte time is taken from the youngest older
       descriptor or rate write of the same flow in stages 3, 5 or 7, else from the bank. ``last`` is taken from stage
       7 on a match, else from the bank. The scrub captures the word of each bank that it visits.
   * - 2
     - First multiplier stage: four products of a 4-bit digit of the length with the per-byte time. The scrub
       compares the ``last`` of each bank that it visits with ``now``.
   * - 3
     - Second multiplier stage: the products are added in pairs. ``last`` is taken from stage 7 on a match.
   * - 4
     - Third multiplier stage: the pairs are added and the product is truncated to Q24.8 (32 bits).
   * - 5
     - ``last`` is taken from stage 7 on a match. Both candidate departures (``now`` + product and ``last`` +
       product) are formed, each with its compare against ``L``, together with the compares of ``last`` against
       ``now`` and ``L``.
   * - 6
     - The start is chosen (``now`` or ``last``), and the clamp applied.
   * - 7
     - Write register. The word is written to its bank, and a descriptor is offered on ``dep_valid``, ``dep_desc``,
       ``dep_time`` and ``dep_clamped``. The scrub writes the banks whose ``last`` it replaces at its own word address.

A descriptor is on ``dep_valid`` seven cycles after it stands in the operation register. ``dep_valid`` is therefore
high in at most every other cycle. A descriptor and a rate write take ``now`` as it is in stage 5, and ``L`` from
``horizon_half`` as it was in stage 4. The scrub compares with ``now`` as it is in stage 2 and writes ``now`` as it is
in stage 7.

The descriptor itself does not travel down the pipeline. Because operations are two cycles apart, at most four
descriptors are between stages 0 and 7, so a four-entry payload buffer holds them. It is written in stage 0 and read
in stage 7, in order, and ``dep_desc`` is the entry under its read pointer. ``dep_valid``, ``dep_time`` and
``dep_clamped`` come straight from stage 7 registers.

A first synthesis of both units for the slow corner (RVT cells, the kit's typical-only macro views and the synthesis
tool's own wire estimate) gives about 7,700 cells for ``pcr_flow_state``, 1,331 of them flops, and 2,100 for
``pcr_slice_in``, 700 of them flops, with the longest register-to-register path at 693 ps of the 1,111 ps period.
These figures are estimates until the slice is placed.

.. list-table:: ``pcr_flow_state`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - Slice clock and synchronous reset
   * - ``op_valid``, ``op_kind``, ``op_flow``, ``op_data``
     - in
     - 1, 2, 10, 64
     - Operation from ``pcr_slice_in``
   * - ``scrub_banks``, ``scrub_addr``
     - in
     - 4, 8
     - Scrub visits from ``pcr_slice_in``
   * - ``now``
     - in
     - 40
     - The slice's registered ``now``, Q32.8 ns
   * - ``horizon_half``
     - in
     - 19
     - M, the oldest half not yet migrated
   * - ``init_done``
     - out
     - 1
     - High from the last write of the walk until the next ``rst``
   * - ``dep_valid``
     - out
     - 1
     - Pulse: one descriptor with its departure
   * - ``dep_desc``
     - out
     - 64
     - The descriptor as received
   * - ``dep_time``
     - out
     - 40
     - Departure, Q32.8 ns, already clamped
   * - ``dep_clamped``
     - out
     - 1
     - With ``dep_valid``: the departure was clamped

Forwarding
----------

A bank write lands in stage 7, seven cycles after the read in stage 0. An operation therefore misses the writes of
the operations issued 2, 4 and 6 cycles before it, and only those, because operations are at least two cycles
apart and always an even number of cycles apart after the walk. During stages 1, 3 and 5 of an operation, stage 7 holds exactly the operation issued 6, 4 and 2 cycles before
it. ``last`` is taken from stage 7 in each of these stages when stage 7 holds a write to the same word, so the
youngest older value wins. The match itself is computed one stage earlier against stage 6 and registered.

The per-byte time is needed at stage 2 by the multiplier, before two of these writes are in stage 7. It is taken at
stage 1 from stages 3, 5 and 7, where every descriptor and rate write carries the per-byte time in force after it. The
youngest match wins. A rate write carries its new per-byte time from stage 0 on.

A stage 7 entry matches a later operation as follows:

* A descriptor or rate write matches a descriptor or rate write of the same flow. Its ``last`` is the departure or
  the kept ``last``.
* An initialization write never matches, because no other operation is issued before ``init_done``.

The scrub's writes are not forwarded. A descriptor or rate write issued 2, 4 or 6 cycles after a scrub visit of its
word reads the word before the scrub writes it (see Scrub).

Departure, clamp and stale rule
-------------------------------

The clamp limit is ``L = (horizon_half + 2 × COARSE_SLOTS) × 8192`` ns, taken modulo 2\ :sup:`32` ns, which in Q32.8
is ``horizon_half + 2 × COARSE_SLOTS`` in bits [39:21] and zero below. ``pcr_flow_state`` takes ``COARSE_SLOTS`` as a
parameter from ``pcr_slice``, whose 32 slots give 64 halves. Every compare is the sign of the 40-bit difference of two
Q32.8 values. For a descriptor with length ``n``, per-byte time ``r`` and forwarded ``last``:

.. list-table::
   :header-rows: 1

   * - Value
     - Rule
   * - product
     - ``(n × r) >> 8``, 32 bits, Q24.8
   * - start
     - ``last`` if ``last - now > 0`` and ``last - L < 0``, else ``now``
   * - departure
     - ``start + product``
   * - clamp
     - if ``departure - L ≥ 0``: departure = ``L - 1`` ns, that is ``horizon_half + 2 × COARSE_SLOTS - 1`` in [39:21],
       ones in [20:8] and zeros in [7:0], and ``dep_clamped`` is high
   * - new ``last``
     - the departure, clamped

A ``last`` at or beyond ``L`` is stale. It can only be left from before a long idle period, because every departure is
stored already clamped below ``L``. A ``last`` more than 2\ :sup:`31` ns old reads as ahead of ``now``, and it still
counts as stale while it reads as at or beyond ``L``. It would be honoured again only once its age passed 2\ :sup:`32`
ns less the distance from ``now`` to ``L`` (at most 540,672 ns), and the scrub replaces it long before that. A rate
write writes its per-byte time and keeps ``last`` as it is, stale or not. Both candidate departures and both clamp
compares are formed at stage 5, so that the chain from a forwarded ``last`` to the next departure takes two cycles,
the spacing of two operations.

Scrub
-----

The scrub visits one word address in all four banks in every period of 512 frames (1,024 cycles). A period starts
with frame 0 of the frame counter. The address advances by one at the edge that ends the first cycle of frame 511,
which is also the edge at which the last write of the period lands, so that write still goes to the old address.
Under any traffic that leaves the scrub a frame for every bank by frame 506, every word is visited once in every
262,144 cycles (0.29 ms).

The scrub keeps a mask of the banks that are left in the period, full at the start of frame 0. In each of frames 0 to
507 it visits every bank in the mask except the bank of the descriptor or rate write issued in that frame, and clears
them from the mask. A frame without a descriptor or rate write visits every bank left. A bank can be left at the end
of frame 506 only when every frame from 0 to 506 issued a descriptor or rate write of that bank, that is one flow, or
flows of one bank, at the full rate. Descriptors at the full rate never hold the scrub when frames 0 to 506 of every
period carry two or more banks. A bank used only in frames 507 to 511 does not count. Frames 508 to 511 carry no
visit, so that the last write of a period (stage 7 of frame 507, in the first cycle of frame 511) lands before the
first read of the next.

A bank left at the end of frame 506 holds the visit. The 6-bit ``scrub_wait`` counts the periods held in a row. When
it is below 63, the banks left are dropped from the mask, frame 507 is issued as an ordinary frame, ``scrub_wait``
counts up, and the address stays as it is at the end of the period. The next period visits the same address in all
four banks again, so the bank that was left gets another chance at every frame that its traffic leaves free. When
``scrub_wait`` is 63, the scrub takes frame 507 for itself: no descriptor or rate write is issued in it, and every
bank left is visited. The decision falls at the start of frame 507, where ``scrub_wait`` counts up or returns to 0 in
every period that is not held, the one whose frame 507 the scrub takes included. The address advances only at the end
of such a period.

.. list-table:: Scrub figures
   :header-rows: 1

   * - Traffic
     - Frames taken by the scrub
     - Periods at one address
     - Longest time between two visits of one word
   * - Frames 0 to 506 of each period carry two or more banks, or a free frame
     - None
     - 1
     - 263,158 cycles (frame 0 of one round to frame 507 of the next)
   * - Frames 0 to 506 of every period carry one bank
     - Frame 507 of every 64th period, one frame in 65,536 cycles
     - 64
     - 16,778,230 cycles (18.6 ms at 900 MHz)

The second row is the bound under any traffic. The address advances only after a period that visited every bank at
it, and it stays for at most 64 periods, so the last period at one address in one round and that in the next lie at
most 256 x 64 periods apart. A visit in frame 0 of the first and one in frame 507 of the second lie 16,778,230 cycles
apart. That is 18.6 ms at 900 MHz and 268 ms at the slowest clock of 16 ns, below the 2\ :sup:`29` ns (537 ms) in which
every word must be visited so that a ``last`` more than 2\ :sup:`30` ns behind ``now`` is replaced before it reaches
2\ :sup:`31` ns. The initialization walk writes every word and counts as a visit of each.

A visit reads the bank's word at the scrub's address in the read cycle of its frame. At stage 2 it compares ``last``
with ``now`` and marks the word when ``now - last > 2^30`` ns. It records whether a descriptor or rate write issued 2,
4 or 6 cycles before it still has a write to the same word of that bank, because that write is newer than what the
scrub read. At stage 7 it writes ``{per-byte time as read, now}`` to each marked bank without such a write, and leaves
the others alone. A bank is visited at most once in a period, so the scrub's word, mark and write register of each
bank serve one visit at a time.

The scrub's writes are not forwarded. A descriptor or rate write issued 2, 4 or 6 cycles after a visit of its word
reads the old word, and its own write lands after the scrub's. A descriptor gets the departure that the scrub's
``now`` would have given, because a ``last`` more than 2\ :sup:`30` ns behind ``now`` loses to ``now``. A rate write
writes the old ``last`` back, like a rate write in flight at the visit (below).

A descriptor in flight always leaves a ``last`` at or after its own ``now``, so leaving its bank to it loses nothing.
A rate write in flight keeps ``last`` as it is. When it meets the scrub on an old word, that word keeps its old
``last`` until the next visit, at most 16,778,230 cycles later, and is replaced then. A departure cannot change
meanwhile, because such a ``last`` is more than 2\ :sup:`30` ns behind ``now`` and loses to ``now``. The word would
only reach 2\ :sup:`31` ns of age if a rate write of its flow met every one of about 57 visits in a row at 900 MHz.

A rate write takes a frame from the descriptors, and the scrub visits the other three banks in it. At exactly one
descriptor every two cycles, each rate write therefore delays the descriptors behind it by one frame (two cycles),
which they do not make up. The scrub adds nothing to that unless one bank takes every frame from 0 to 506 of 64
periods in a row, and then 2 cycles in 65,536.

A ``rst`` drops the visits in flight with the operations and clears ``scrub_wait``. The walk then writes every word,
and the first period starts again at frame 0 with word address 0.

Release 1.2, whose RTL is kept as it was so that its layout can be rebuilt, reserved frame 0 of every 512 for a scrub
of all four banks whatever the load, so a slice sent exactly one descriptor every two cycles fell 2 cycles behind in
every 1,024. Release 1.3 shared the frames, and took frame 507 in every period in which a bank was left at the end
of frame 506. Release 2.1 holds such a visit as described here. It is made as an engineering change in metal on
release 2.0's layout, with the spare cells of that layout, and its RTL is release 2.0's with the change applied (see
the README).

Initialization walk
-------------------

After ``rst`` falls, ``pcr_slice_in`` issues 256 initialization operations in consecutive cycles, for word addresses 0
to 255. Each writes zero to its address in all four banks at stage 7. ``init_done`` rises with the write of address
255, at the 264th rising edge of ``clk`` at which ``rst`` is low, and stays high until the next ``rst``. The frame
counter starts in that cycle, so the first frame after the walk is frame 0 of a scrub period, and its reads come
after every write of the walk. Descriptors and rate writes are queued during the walk from the first cycle in which ``rst`` is low,
and are issued after it. A ``rst`` in the middle of traffic drops the operations in flight and the queue contents, and
the walk starts again.

Memory wrappers
---------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Behaviour
   * - ``pcr_sram_256x64``
     - ``fakeram_256x64``
     - Single port. ``ce`` high with ``we`` low reads ``addr``, and ``rdata`` holds the word in the next cycle.
       ``ce`` and ``we`` high write ``wdata``. ``rdata`` is undefined after a write or an idle cycle.
   * - ``pcr_sram_256x32``
     - ``fakeram7_256x32``
     - As ``pcr_sram_256x64``, 32 bits wide.
   * - ``pcr_rf_128x64``
     - ``fakeregfile_128x64``
     - One read port and one write port on ``clk``. ``re`` reads ``raddr``, and ``rdata`` holds the word in the next
       cycle and keeps it until the next read. ``we`` writes the bits of ``wdata`` at ``waddr`` where ``wmask`` is
       set.

The kit's Verilog model of ``fakeregfile_128x64`` has one address for reads and writes, no mask and one clock, so the
project has its own model (``views/fakeregfile_128x64.v``) with the pins of the LEF. The Liberty file of the macro
gives no polarity for ``ren_in``, ``wen_in`` or ``wmask_in`` (it has no function, enable or mask attribute, and its
only conditions on ``wen_in`` carry equal power), so the model takes all three as active high, the convention of the
kit's other memories. The read is registered on ``rclk`` and the write lands on ``wclk``. A read of the word that is
written at the same edge returns the old word in the macro.

``pcr_rf_128x64`` corrects this itself. When ``re`` and ``we`` are both high with ``raddr`` equal to ``waddr``, it
registers ``wdata`` and ``wmask`` and, in the next cycle, returns the written bits where ``wmask`` was set and the
macro's old bits elsewhere. A head or tail word holds two slots, so a write of one slot and a read of the other in
the same cycle return the new slot and the old neighbour.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two descriptors of one flow in consecutive frames
     - The second starts from the first's departure (clamped), as if the two ran one after the other.
   * - Rate write followed by a descriptor of the same flow
     - The descriptor uses the new per-byte time and the ``last`` that the rate write kept.
   * - Descriptor followed by a rate write of the same flow
     - The rate write keeps the descriptor's departure as ``last``.
   * - Rate write and descriptor waiting in the same frame
     - The rate write is issued first, and the descriptor in a later frame.
   * - Descriptor or rate write in a frame in which the scrub has banks left
     - Both go. The scrub visits every bank left but the operation's.
   * - Frame 507 while a bank is left and a descriptor or rate write waits
     - The scrub takes the frame, and the other waits for the next one.
   * - Scrub after a descriptor or rate write on the same word and bank, within 6 cycles
     - The scrub leaves that bank unwritten.
   * - Descriptor after a scrub that replaced its flow's ``last``, within 6 cycles
     - The descriptor reads the old ``last``, which loses to its ``now`` and gives the same departure. Its write
       lands after the scrub's.
   * - Rate write after a scrub that replaced its flow's ``last``, within 6 cycles
     - The rate write writes the old ``last`` back. The next visit replaces it.
   * - Descriptor while ``late`` is high or no placement credit is left
     - The descriptor waits in its queue. Rate writes and the scrub go on.

Unit benches
------------

The benches in ``tests/unit/slice_front`` drive ``pcr_slice_in`` and ``pcr_flow_state`` together, with their banks,
and check every departure against a sequential model of the rules above kept in the bench. The model applies the
operations and the scrub's visits in the order in which they were issued, with the ``now`` and ``horizon_half`` of the
stages named above. A visit that replaces a word keeps the old word for the writers issued 2, 4 or 6 cycles after it,
and a visit with a writer of its word and bank 2, 4 or 6 cycles before it writes nothing. The bench's own models of
``fakeram_256x64`` and ``fakeram7_256x32`` write plainly (the kit's model ORs writes) and return unknown data after an
idle or write cycle, so that a stray use of such data shows in four-state simulation. One cycle after every write of
a descriptor, rate write or visit, the bench compares the word in its memory model with the model's per-byte time and
``last``.

The bench also checks the operation choice (rate writes first, ``late``, credits, no ``op_kind`` 2), the placement
queue bound of 8, and that no control signal is unknown after reset. The scrub is checked at the memory models: a
read of a bank that is not the operation's is a visit. In the second cycle of every frame from 0 to 507 the visits
must be exactly the banks left in the period less the operation's bank, at the period's word address and on
``scrub_banks`` and ``scrub_addr`` alike. A bank left at the end of frame 506 holds the visit: frame 507 then carries
no visit and an ordinary operation, the word address stays for the next period, and only in the 64th held period in a
row may no operation stand in frame 507. The address must advance only after a period in which every bank was read.
No visit may fall in the first cycle of a frame or in frames 508 to 511, and two visits of one word may lie at most
16,778,230 cycles apart, or 263,158 with no held period between them, the walk counting as a visit. Around ``rst`` the bench checks that no bank is written
once ``rst`` has acted, that the walk writes only zeros, and that the first visit reads after the walk's last write.
Each run ends with a count of the forwarding and visit cases that it reached, and fails when its own cases were not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``slice_front_tb +test=forward``
     - Back-to-back descriptors of one flow, rate writes just before and after descriptors of their flow, the four
       flows of one word address, descriptors of length zero, and descriptors and rate writes 2, 4 and 6 cycles before
       and after a visit of their word and bank.
   * - ``slice_front_tb +test=clamp``
     - Departures clamped to ``L`` - 1 ns, a moving ``horizon_half``, departures of exactly ``L`` - 1/256 ns and
       ``L``, lasts that read as 2 ms ahead after ``now`` has moved on by 2\ :sup:`32` ns less 2 ms, ``late`` holding
       descriptors back while a rate write goes through, and the placement credits.
   * - ``slice_front_tb +test=scrub``
     - All flows aged past 2\ :sup:`30` ns, then bank 0 loaded by traffic in every frame for 130 periods, part of it
       on the next word to be visited, so that the scrub holds its visit and takes frame 507 only in the 64th and
       128th held period. First
       writes to an old word 2, 4 and 6 cycles before its visit survive, and a final jump of ``now`` makes any
       ``last`` that the scrub missed read as 100 µs ahead.
   * - ``slice_front_tb +test=random``
     - 20,000 random descriptors and rate writes over 12 flows in three words, with random ``late``, ``place_pop``,
       send gaps, ``now`` steps and ``horizon_half``, and a ``rst`` in the middle.
   * - ``slice_front_tb +test=sustained``
     - All flows aged past 2\ :sup:`30` ns, then one descriptor every two cycles over the 16 flows of words 0 to 3
       (all four banks) for 131,584 frames, first sent one cycle and then two cycles before the frame that issues
       it. No frame may be empty or taken by the scrub, and every other word must be replaced. Then four periods of
       one descriptor every two cycles of bank 2, with one of bank 3 in frame 300 of the second and fourth: the first
       and third are held and no frame is taken. Then 60 periods of bank 2, one with bank 3 in frame 300, and 65 of
       bank 2: the count of held periods starts again after the period that is not held, so the scrub takes frame 507
       of the 64th period of the second run only. A final jump of ``now`` makes any ``last`` that the scrub missed
       read as 100 µs ahead.
   * - ``slice_front_tb +test=visits``
     - All flows aged past 2\ :sup:`30` ns. A descriptor that runs 16 µs ahead, or a rate write, of one word and bank
       issued 2, 4 or 6 cycles before the visit of frame 0, which must leave the bank to it, and a descriptor or rate
       write issued 2, 4 or 6 cycles after a visit that replaced its word. The descriptor gets the departure from
       ``now``, the rate write puts the old ``last`` back, and the next visit of the word, a round later, must replace
       it. Ends with the jump of ``now`` of the ``sustained`` run.
   * - ``slice_front_tb +test=visit_reset``
     - Every ``last`` older than 2\ :sup:`30` ns, and ``rst`` 0 to 6 cycles after the reads of the visit in frame 0
       of period 1, which would replace all four words. The walk writes every word again, and the visits start again
       at frame 0 with word address 0.
   * - ``slice_front_tb +test=hold_round``
     - All flows aged past 2\ :sup:`30` ns, then one bank loaded in every frame for a whole round of held addresses,
       16.8 million cycles: the scrub takes one frame in 65,536 cycles, every word of the loaded bank is visited
       within 16,778,230 cycles, and every word is replaced.
   * - ``slice_front_tb +test=hold_reset``
     - A held run cut by ``rst`` in frame 300, in the cycle that decides ``scrub_open`` and in the first cycle of
       frame 507, and ``rst`` during the walk: the count of held periods starts again from 0 after each.
   * - ``slice_front_tb +test=hold_writers``
     - Rate writes, descriptors and an empty frame in frame 507 of held periods, which must visit nothing, and
       writers of the held word before the next period's visit, which must not be overwritten.
   * - ``memory_tb``
     - ``pcr_rf_128x64`` and the macro model against an array: masked writes (full, either slot, random), reads of
       the word being written (about a fifth of all reads), and idle cycles. ``pcr_sram_256x64`` and
       ``pcr_sram_256x32`` with random reads and writes.

The file lists ``slice_front.f`` and ``memory.f`` name the sources, from the project's root. Both benches build in
Verilator with ``--binary --timing --assert --timescale 1ns/1ps -Wno-ZERODLY`` (the clock's half period comes from
the ``+period_ns`` plusarg, 1.111 ns by default) and run in the four-state simulator from the same lists.
``tests/unit/slice_front/run.sh`` builds both in Verilator from a source root, the checkout by default or a copy with
the release 1.3 patches applied, runs every run that the bench defines and exits non-zero on any failure. A bench
prints ``BENCH PASS`` last when it passes, and stops with an error otherwise. The longest run, ``hold_round``, takes
about 14 s.

The bench above is release 2.1's, which the main line holds from release 3.0's sources on. Release 2.0's bench, at
its own commit, expects frame 507 taken in every period in which a bank is left, in its ``scrub`` and ``sustained``
runs. Release 2.1's ``scrub``, ``sustained`` and ``hold_round`` fail on release 2.0's RTL (run record Scrub hold).
