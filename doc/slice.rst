Slice
=====

A slice paces the descriptors of 1,024 flows. Its front end (Fansipan-PCR slice front end) gives each descriptor a
departure time. The back end links it into a timing wheel, moves it from the coarse to the fine wheel when its half
comes near, and offers it on the release port once its fine slot is due. All units run on ``clk`` and are reset by
``rst``, which is registered once at the pin together with every other port.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
   * - ``pcr_slice_in``, ``pcr_flow_state``
     - Input queues, choice of operation, flow-state pipeline, scrub and initialization walk
   * - ``pcr_wheel_place``
     - Placement queue and insertion pipeline: fine slot, coarse half-list or cursor slot
   * - ``pcr_fine_wheel``
     - Occupancy bitmap, cursor, two-level find-first-set, head and tail macros
   * - ``pcr_coarse_wheel``
     - Half-list records behind clock gates, M, migration walker
   * - ``pcr_desc_store``
     - Descriptor and link banks, link write queues with bypass, free pools, allocator
   * - ``pcr_release``
     - Release position, slot search, list walk, prefetch queue, due detection, release credits

Every slice port is registered next to its pin. The release register (``rel_valid``, ``rel_data``, ``rel_time``) is
itself the output port register. ``rel_data`` and ``rel_time`` load only with a release and hold their values until
the next one, so the 96 bits do not toggle while the slice is idle. The port registers of ``ins_valid``,
``cfg_valid`` and ``rel_credit`` are cleared by ``rst`` at the pin, not by its registered copy, so an access made in
the first cycle after ``rst`` falls is kept.
The sender holds its credits from the reset on and may use them in that cycle. ``scan_en`` goes to the clock gates unregistered, and ``scan_in`` and ``scan_out``
belong to the stitched chains.

Memories and formats
--------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - Count
     - Word
   * - Descriptors
     - ``pcr_sram_256x64``
     - 4
     - The descriptor as received
   * - Links
     - ``pcr_sram_256x32``
     - 4
     - Next pointer [31:22], departure ns [21:0] of that next entry
   * - Fine heads
     - ``pcr_rf_128x64``
     - 1
     - Slot ``2w`` in [31:0] and slot ``2w+1`` in [63:32] of word ``w``, each {pointer [31:22], departure ns [21:0]}
   * - Fine tails
     - ``pcr_rf_128x64``
     - 1
     - Slot ``2w`` in [9:0] and slot ``2w+1`` in [41:32] of word ``w``, each a pointer
   * - Flow state
     - ``pcr_sram_256x64``
     - 4
     - Inside ``pcr_flow_state``

A pointer names one of 1,024 entries. Its bank is pointer[1:0] and its word address pointer[9:2], so that the
allocator can spread consecutive entries over the four banks. A departure is kept as its integer nanoseconds [21:0].
Every stored departure lies within 2\ :sup:`21` ns of the start of the fine slot that it is released from, so the
release rebuilds the 32-bit ``rel_time`` from those 22 bits and the slot's start. Storing the next entry's departure
in the link word means that an append writes one link word and reads none.

Each bank has its own free pool, used in this order:

1. A recycled-pointer buffer of four entries in flops, filled by the release.
2. A never-used counter from 0 to 256, so that no list needs to be built at reset.
3. A free list linked through the bank's link words ([31:22] the next free pointer). A pointer freed while the
   buffer is full waits in a one-entry staging register and is pushed onto the list. The list refills the buffer with
   one read whenever the buffer holds at most one pointer and the bank's link macro has no other read.

The allocator offers one pointer each cycle. It starts from a bank that rotates after every allocation and takes the
first bank, in rotating order, whose pool is not empty. Descriptor writes have their own cycle of the frame, so every
bank is idle for the write, and the rotation keeps link traffic spread when few entries are in flight.

Frame and access schedule
-------------------------

The back end works in frames of two cycles, A and B, counted from ``rst``. Every macro input comes from a register,
so an access is requested one cycle before the macro sees it. The read data is used in the cycle after the access.
Each macro port has a fixed owner in each cycle of the frame. Only the link banks are shared by several users in one
cycle, and only among different banks.

.. list-table:: Access cycle of each user
   :header-rows: 1

   * - Macro port
     - Cycle A
     - Cycle B
   * - Descriptor bank
     - Release read
     - Insertion write
   * - Link bank
     - Release read, queued writes to the other banks
     - Migration read, queued writes to the other banks
   * - Head macro, read
     - None
     - Release, at a slot change
   * - Head macro, write
     - Migration, into an empty slot
     - Insertion, into an empty slot
   * - Tail macro, read
     - Insertion
     - Release at a slot change, else migration
   * - Tail macro, write
     - Migration
     - Insertion

Link writes (an append behind a tail, a free-list push) do not have a cycle of their own. They enter a queue of four
entries per bank and are written in the first cycle in which that bank has no read. A free-list refill read takes a
bank in a cycle in which neither the release nor the migration reads it. A link read compares its address with the
entries queued for its bank when it is requested, and the youngest match replaces the macro's data. The insertion
and the migration walker start a step only when every queue holds at most one entry, which leaves room for every write
that can be in flight, so a write is never refused.

The table below gives the accesses of one frame at full load: one descriptor in, one out, and a half-list migrating
at one entry every two frames (four cycles). Scrub and initialization touch only the flow-state banks.

.. list-table:: Accesses per frame at full load
   :header-rows: 1

   * - Access
     - Descriptor banks
     - Link banks
     - Head macro
     - Tail macro
   * - Insertion
     - 1 write (B)
     - up to 1 write behind the tail
     - up to 1 write (B)
     - 1 read (A), 1 write (B)
   * - Release
     - 1 read (A)
     - 1 read (A)
     - 1 read (B) per slot change
     - 1 read (B) per slot change
   * - Migration
     - None
     - 0.5 read (B), up to 0.5 write
     - up to 0.5 write (A)
     - 0.5 read (B), 0.5 write (A)
   * - Free pool
     - None
     - none while pointers recycle, else 1 write a push and 1 read a refill
     - None
     - None
   * - Total
     - 2 of 8 bank-cycles
     - at most 3 of 8 bank-cycles
     - at most 2 of 2 ports per frame
     - at most 2 reads and 2 writes

The descriptor banks and both register files never have two users in one cycle, so their budget holds for any
pointers. The link banks carry at most 1.5 reads and 1.5 writes per frame spread over 8 bank-cycles. In the worst case
all of them fall on one bank. That bank then has 0.5 free cycles per frame for writes, its queue fills, and the insertion
is held back until it drains. A released pointer is reused through the recycled buffer without touching its bank, so
at full load the free pool adds no access.

The interface document fixes the priority on a bank: release first, migration second, insertion third. Insertion is
held back, never dropped.

Read during write
-----------------

A read of a head or tail word in the cycle in which it is written returns the new bits of the written slot and the
old bits of the other slot of that word, because the wrapper forwards the masked write. This happens when the release
reads the tail of a slot that an insertion appends to in the same cycle. A descriptor or link bank never sees a read and
a write in one cycle. A link read takes queued writes of its address from the bypass, and a write queued after the read
was requested is never one that the reader needs, because the reader then learns the new link from the append itself
(see List hazards).

Insertion
---------

``pcr_flow_state`` offers a descriptor with its departure on ``dep_valid``. It enters an eight-entry placement queue,
and ``place_pop`` returns the entry's credit when it leaves. The depth follows from the 12-cycle credit loop derived in
the slice front end document (Operations and frames). The insertion pipeline takes one entry per frame.

.. list-table:: Insertion pipeline
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - 0
     - B
     - Entry leaves the queue. Fine or coarse against M, target slot, half-list record, pointer taken from the
       allocator, tail read requested.
   * - 1
     - A
     - Tail macro read. Occupancy of the target slot, with a release closing that slot in this cycle counted as
       empty. Head, tail and descriptor writes requested.
   * - 2
     - B
     - Writes. Occupancy bit set, link write behind the old tail queued, half-list record written, release told of
       the new entry. ``evt_insert`` and, for a clamped departure, ``evt_clamp``.

A departure below the start of half M goes to the fine wheel, in slot ``departure[13:6]`` or in the cursor's slot if
that is later. The cursor is the slot of ``now``, but never beyond the last slot of half M - 1, M taken in the cycle
before stage 0: the cursor register takes ``now`` and its cap together, one cycle ahead of stage 0, while the
fine-or-coarse choice uses M of the stage-0 cycle. Any later departure is appended to the record of its half. The
front end has already clamped the departure below ``L``, the start of half M + 2 × ``COARSE_SLOTS`` (M + 64).

Coarse wheel and migration
--------------------------

Half h covers the times whose bits [31:13] equal h, 8,192 ns. Its record is number h modulo 2 × ``COARSE_SLOTS``,
taken as the low bits of h. The slice is built with ``COARSE_SLOTS`` = 32, which gives the figures below.

.. list-table:: Coarse wheel at 32 slots
   :header-rows: 1

   * - Figure
     - Rule
     - At 32 slots
   * - Records
     - 2 × ``COARSE_SLOTS``
     - 64
   * - Record of half h
     - Low log\ :sub:`2` (2 × ``COARSE_SLOTS``) bits of h
     - h[5:0], time bits [18:13]
   * - Halves held
     - M to M + 2 × ``COARSE_SLOTS`` - 1
     - M to M + 63, 524,288 ns
   * - Record contents
     - Head pointer (10 bits), head departure ns [21:0], tail pointer (10 bits), nonempty bit
     - 43 bits a record, 2,752 in all
   * - Clock gates
     - One a record
     - 64

``COARSE_SLOTS`` must be 16, 32 or 64. Any other value fails, because the record is taken as the low bits of h and
the 19-bit half index must wrap at a multiple of the record count. At 24 slots, for example, halves whose low six
bits are 48 to 63 have no record, and a descriptor placed in one of them is lost.

Each record is clocked through its own ``pcr_clock_gate``, enabled in the cycles that write that record and during
``rst``, with ``scan_en`` as test enable, so the records cost clock power only when written.

M is the oldest half that has not migrated, 2 after ``rst``. Half M starts to migrate in a cycle A in which all of
the following hold:

* ``now`` has reached the start of half M - 1.
* Every occupancy bit of half M - 2 (the 128 fine slots of parity M[0]) is clear.
* The insertion in stage 1, if any, is bound neither for a slot of half M - 2 nor for record M while that record is
  empty. ``pcr_wheel_place`` gives the half of its fine slot or of its record on ``ins_busy_half``.

The start is decided from registers alone. ``now_half`` comes from the slice's ``now`` input register, so it holds
the ``now`` given at the port in the cycle before. ``half_clear`` is read from the occupancy flops, which a release
close in cycle A clears at the end of that cycle, so a slot that closes in cycle A lets the start come in the next
cycle A. A release closes its slot in the first cycle A from its ``rel_valid`` cycle on in which ``free_ready`` is
high, that is when the pointer freed in the frame before has left the staging register. ``ins_busy_half`` comes from
the stage-1 register. For a fine insertion it is the half of the target slot (the departure's slot, or the cursor
where that is later), not the departure's own half, since only the target slot is written. For a coarse insertion
it is the departure's half. A record counts as empty until the cycle after the stage 2 of its first append, so an
append that was in stage 1 in the cycle A before already makes it non-empty.

An empty start moves M on at the end of cycle A. A started walker issues its first step in the next cycle A, writes
in cycle B and commits in the cycle A after that, and ``evt_migrate`` passes through the walker's event register and
the port register. The interface document gives the resulting cycle of the first ``evt_migrate`` at the ports
(Fansipan-PCR interface, section Migration start).

An empty record completes at once and M advances. Otherwise the walker moves the entries in list order, one every
frame when the tail read is free and one every two frames at worst. For each entry it reads the link word (cycle B)
and the tail of the entry's fine slot (cycle B) and appends the entry to that slot (cycle A), as an insertion does.
When the walker has moved the record's tail and no insertion into record M is in stage 1, the record is cleared and
M advances. Appends during the migration extend the list and are moved too. ``late`` is high while ``now`` is at or
past the start of half M, which makes ``pcr_slice_in`` issue no descriptors.

The walker and the release share the tail read of cycle B, which is requested in cycle A. The release has the port
when it reads a head, but the walker notes a refusal (``mig_refused``), and in the next frame the lookahead leaves the
port to it. A head read for a slot found by a full search is not held back, but it follows a search of its own, so the
frame after it is the walker's again. A started migration therefore moves at least one entry every two frames,
whatever the release does with the port, except while a step waits for a link write queue (Fansipan-PCR interface,
section Migration start). Its first step is requested in the cycle A after the start, and the record is cleared in
the cycle A in which its last entry is appended, so a record of *n* entries is finished within 4\ *n* + 4 cycles of
the start, apart from such waits. With one-entry slots due and the release free to run, the release would otherwise
take the port in every frame until it has caught up.

The window for a half is 8,192 ns (7,373 cycles). The largest half-list is 1,024 entries, which takes 4,100 cycles at
the worst-case rate, so a migration ends in time when it starts within 3,273 cycles (3.6 µs) of ``now`` reaching half
M - 1 and no step waits for a link write queue. A later start comes from a release that has been held back while half
M - 2 was due, or from descriptors that took their ``now`` before the boundary and are placed in half M - 2 (the start
then waits for their release). The first entry of an empty record M holds the start back by one frame, because the
start would otherwise complete the record as empty and move M past it while the entry is written. Any other insertion
carries on beside the migration. An append to record M in stage 1 at the start is taken up by the walker like any
later append, and one to a fine slot of another half touches neither the slots of half M - 2 nor the record.

Release
-------

The release position is the oldest slot that may still hold an entry, kept as an absolute slot number (time bits
[31:6]). The release searches the bitmap from there with a two-level find-first-set: 16 group bits (kept in flops next
to the bitmap) in the first cycle, the 16 bits of the chosen group in the second. The search wraps, and the fine
slots in use always lie within 256 slots of the release position, so the offset found gives the absolute slot. The
release then reads the slot's head and tail (cycle B) and walks its list, reading each entry's descriptor and link
word (cycle A) into a three-entry prefetch queue. The walk loops from the link read data straight into the next read
request, one entry per frame.

A slot is due when its start is not after ``now``, that is when ``now[39:14] - slot`` is not negative. The head of the
prefetch queue is released when it is due and a release credit is left. It is also held in two cases described
under List hazards: while a fine insertion in stage 0 or 1 targets a slot before a slot that has not yet released
anything, and while the entry lies in half M, which is still migrating. The release starts with 8 credits after
``rst`` and gets one back with each ``rel_credit`` pulse. Because the due compare is made from the registered ``now``
straight into the release register, a prefetched descriptor is on ``rel_valid`` one cycle after its slot's ``now``
reaches the slice's input register.

Lookahead
---------

While the walk is in one slot, the release finds the nonempty slots after it and reads their heads and tails, so
that the walk can go on into the next slot without a bubble. Up to four such slots are kept in slot order. They come
from a chain of searches, each starting just after the slot that the previous one found (an exclusive search, which
never returns its own base). A search can be chained in the cycle in which the previous one completes, so the chain
finds one slot every two cycles. One head read per frame (request in cycle A) loads the oldest slot not yet read, so
the lookahead makes at most one slot a frame ready. When the
migration walker was refused the tail read in the previous frame, the lookahead leaves the next one to it, so a
migration still moves one entry every four cycles.

A search result that wraps into the slots between the release position and the walk means that nothing lies ahead,
and the chain ends there. The check uses the release position at the time of the search, because the first level of
the search can still see the bit of a slot that closes in that cycle. An empty result from a search during which a
slot closed is searched again.

An entry that opens a slot after the last one known is taken into the lookahead directly (pointer, departure and tail
from the insertion or migration) when the chain has ended, and otherwise makes the search in flight stale. An entry
that opens a slot between the walk and the last slot known restarts the lookahead from the walk. Appends to a slot in
the lookahead update its tail, and a migration append in the cycle in which its head read returns replaces the tail
read from the macro.

The walk moves to the first slot ahead in two cases:

* The walk's slot was sealed when its tail was fetched, and the first slot ahead has been read and is not after the
  cursor. No insertion in stage 1 may open a slot earlier than it in that cycle. The new slot counts as started, so
  the entries of the earlier slots still in the prefetch queue are never flushed.
* The tail of the walk's slot is released and the first slot ahead has been read. The prefetch queue is empty then,
  and the new slot is handled like one that a search has found.

A slot change through the lookahead costs no cycle of the walk. The full search, head read and first fetch are needed
when the lookahead has nothing ready, or after an earlier slot was opened behind a started walk. Their cycles are
given under Release schedule.

The entries of a slot leave in list order, and the slots in time order. A flow's departures never decrease in whole
nanoseconds, and the cursor never moves back, so a flow's later descriptor never lands in an earlier slot or ahead of
the earlier one in the same list. Only the clamp can take a departure back, and by less than 1 ns, as when a
departure of ``L`` - 1/256 ns is followed by one that reaches ``L`` and is clamped to ``L`` - 1 ns in the same slot.
Migration keeps list order, and the horizon moves only after the whole half-list is in the fine wheel. Two holds on
the release keep the slots in time order against entries still on their way (see List hazards).

Prefetch
--------

Before its slot is due the prefetch queue already holds the head of the next slot to come due, with its descriptor.
An insertion that writes the head of an empty slot that is earlier than the prefetched one, or while the release has
nothing to prefetch, loads the queue straight from its stage 2 (pointer, departure and descriptor), so a descriptor
placed one cycle or more before its slot comes due is still released one cycle after ``now`` reaches it. The
prefetched slot stays in the bitmap and is found again by a later search. A migration that writes the head of an
empty slot earlier than the prefetched one empties the queue and starts a new search, because the walker never reads
the descriptor.

List hazards
------------

Entries leave a list only at release. The release holds the tail of its current slot in a register, which every
append to that slot updates. After each released entry, in the next cycle A, it compares the released pointer with
that tail. When they are equal the slot is empty. The release clears its occupancy bit, frees the pointer and moves the
release position one slot on. Appends are made in the other cycles, so each of them sees the slot either before or
after that decision.

A slot earlier than the cursor is sealed: no insertion can target it, and no migration either, because migration
writes only half M and the cursor never passes the last slot of half M - 1. A tail fetched while its slot is sealed,
with no append in that cycle, is therefore the slot's last entry. It carries a mark through the prefetch queue, and
its release closes its own slot even after the walk has moved on. Each entry keeps its own slot number for this and
for rebuilding ``rel_time``.

* An insertion in stage 1 in that cycle A counts the slot as empty and writes the head.
* A migration append to the slot in that cycle A was decided in the cycle before, when the slot was still
  occupied, so the release leaves the slot open and takes the appended entry as the next one.
* A link word is trusted only when the entry was not the tail when the read was requested. Otherwise the entry's
  successor is taken from the append that links behind it.

The walker follows the same rule against appends to its record. An entry that opens a slot earlier than the release
position moves the release position back to it. An entry that opens a slot earlier than a walk that has started
releasing stops the lookahead until the walk's slot closes. The release position then stays where that entry put it,
and the next search from there finds it.

The cursor is registered from ``now``, so it lags the due compare by one cycle. An insertion that chose the cursor's
slot in stage 0 can therefore still be on its way when the next slot comes due. Had the release started that later
slot, a later descriptor of the same flow would be appended to it and leave before the first one, which waits in the
earlier slot until the later slot closes. The release therefore does not release the first entry of a slot while a
fine insertion in stage 0 or 1 targets an earlier slot. An insertion that opens such a slot then loads the prefetch
queue in stage 2 (see Prefetch), and the release waits for that cycle too. A slot that has already released an
entry is never later than the cursor that an insertion sees afterwards, so the later entries of a started slot are
not held.

A migration moves its entries in list order, which is the order of insertion and not of time. When it is late, the
slots of half M are due as soon as they are written, and an entry can open a slot of half M before one that the
release has already started. Nothing of half M is therefore released until its migration has finished and M has
moved on. Only a late migration is delayed by this, because the slots of half M are not due otherwise.

Release schedule
----------------

The release runs to a fixed schedule, which the slice bench reproduces cycle by cycle (Slice bench, section Release
schedule model). In the table below each cycle is counted from the event in the column From. Where a step needs a
cycle A or B of the frame, it takes the first such cycle at or after the one given.

.. list-table:: Steps of the release
   :header-rows: 1

   * - Step
     - From
     - Cycle
   * - Occupancy bit set
     - Head or tail write requested in *w* (insertion stage 1, cycle A, or migration stage B, cycle B)
     - *w* + 2
   * - Occupancy bit cleared
     - Close in *c*
     - *c* + 1
   * - Search result
     - Request in *s*
     - *s* + 2. The first level reads the group bits and the base group of cycle *s*, the second level the chosen
       group of cycle *s* + 1.
   * - Full search requested
     - Search state entered in *e*
     - The first cycle from *e* with no search in flight
   * - Full search repeated
     - Request in *s*
     - *s* + 3, when the release is told in cycle *s*, *s* + 1 or *s* + 2 of a migration start, or of an entry that
       opens an empty slot (insertion stage 2 or a migration append) at or before the slot found. When nothing is
       found, any such entry repeats the search. The result is then dropped.
   * - Head read requested
     - Full search result in *s* + 2
     - Cycle A from *s* + 3, called *h*. Nothing found returns the release to idle.
   * - Walk starts
     - Head read in *h*
     - *h* + 3, with the head as the next entry. Head, departure and tail return in *h* + 2.
   * - Fetch requested
     - Next entry known
     - Cycle B, called *f*, in which fewer than three entries are in the prefetch queue or on their way to it
   * - Entry in the prefetch queue
     - Fetch in *f*
     - *f* + 3. The link returns in *f* + 2, and the fetch of the entry it names can be requested in that cycle.
   * - Release register (``rel_valid``)
     - Release decided in *t*
     - *t* + 1
   * - Bookkeeping, and the close of a slot whose tail left
     - Release decided in *t*
     - Cycle A from *t* + 1 in which no freed pointer is still waiting for its pool
   * - Lookahead search
     - Walk started or restarted in *e*
     - The first cycle from *e* with no search in flight, then chained in each result cycle while a slot is found and
       fewer than three slots are kept. Otherwise, until the chain ends, a search is requested in each cycle with
       none in flight while fewer than four slots are kept.
   * - Lookahead result
     - Request in *s*
     - Taken in *s* + 2 unless the release is told of an opening or restarts the lookahead in that cycle. A slot after
       the walk and before the release position is kept. A result behind the walk ends the chain, and so does an
       empty result, unless a slot closed in cycle *s* or *s* + 1. That search is then requested again from the same
       slot in *s* + 3.
   * - Lookahead head read
     - Slot found
     - Cycle A for the oldest slot not yet read, except the cycle A after a refused migration step. The slot is ready
       three cycles after the read.
   * - Switch on close
     - Close in *c* (cycle A)
     - The first fetch of the first slot ahead in *c* + 1, when that slot is ready in *c* and no migration append
       in *c* opens a slot at or before the last slot of the lookahead
   * - Switch on seal
     - Sealed tail fetched
     - The next cycle A in which the first slot ahead is ready and not after the cursor, no migration append opens
       a slot at or before the last slot of the lookahead and no insertion in stage 1 opens an earlier slot
   * - Direct load
     - Insertion stage 2 in *t* (cycle B)
     - In the prefetch queue in *t* + 1

A restart of the lookahead (a walk entered through a full search, a direct load, a flush, a walk that leaves or an
opening between the walk and the last slot known) clears its slots. The head of the prefetch queue is released in
cycle *t* when all of the following hold:

* Its slot is due in *t*, from the ``now`` that the input register holds in *t*.
* A credit is held. The count starts at 8, loses one a release and gains one for each ``rel_credit`` pulse two
  cycles after the pulse is driven.
* The previous release has been booked, or is booked in *t*. A release that follows another therefore falls in cycle
  A.
* No hold applies (see List hazards).

The intervals below follow from the steps. The previous descriptor is on ``rel_valid`` in cycle *r*, and the next one
is due and holds a credit.

.. list-table:: Interval to the next release
   :header-rows: 1

   * - Next descriptor
     - ``rel_valid``
   * - Next entry of the walk's slot, or of a sealed slot reached by a switch on seal
     - *r* + 2, or *r* + 1 when the previous one was released in cycle B after a pause
   * - First entry of the next slot through a switch on close
     - *r* + 6
   * - First entry of the next slot through a full search
     - *r* + 12, or *r* + 14 when a lookahead search is still in flight in the cycle after the close. Each dropped
       search adds three cycles before the head read, which then waits for a cycle A.

A walk entered through a full search starts its lookahead in *h* + 3, and the lookahead's first slot is ready in *h*
+ 9. A one-entry slot is released in *h* + 6 and closes in *h* + 8, one cycle earlier, so the next slot is again
reached through a full search. One-entry slots with empty slots between them are therefore released one every 14
cycles once the walk has entered one of them through a full search. A slot with two or more entries gives the
lookahead the cycles it needs, and a walk that reaches its slots through switches keeps the lookahead ahead of it.
After a long stall of the release the lookahead has its slots ready, and a backlog of one-entry slots with one to six
empty slots between them leaves at 2.3 cycles a release (``basic``, gapped backlog).

A switch is also missed when a migration append in the same cycle opens a slot at or before the last slot of the
lookahead. That slot must be walked first, or it restarts the lookahead, whose frontier would then fall behind the
new walk. A migration that moves a flow's entries in time order opens each slot beyond the lookahead, so its switches
go ahead.

Release during a migration
~~~~~~~~~~~~~~~~~~~~~~~~~~

A migration into empty slots can open one slot every frame, and a search of three cycles then always sees an
opening. The lookahead's searches are all cut short and only its direct captures add slots, so the walk reaches most
slots through full searches. A full search keeps its result when every slot opened during it lies after the slot found.
The migration writes only half M, and every slot that can be released during it lies before half M, so a full search
for such a slot is never dropped by the migration. It is dropped only by the migration start, once per half, or by
an insertion that opens a slot at or before the one found. The intervals above hold during a migration as well.

The first entry of a slot therefore leaves as soon as it is due, during a migration as at other times, once the walk
has had the cycles of a full search since the previous release. The interface document gives the rules at the ports
(Fansipan-PCR interface, section Release timing).

Assertions
----------

The RTL checks the following in simulation:

* A pointer freed into the recycled buffer is not already there, and no pool hands out a pointer it does not hold.
* No macro port is used outside its cycle of the frame or twice in one cycle, and no link write queue overflows.
* No descriptor is released before the slot of its own departure is due.
* A departure handed to the back end lies below the clamp limit, and a fine insertion lies in half M - 2 or M - 1.
* The slots of the lookahead lie after the walk, in increasing order, and the last of them is the base of the next
  search.

The checks are armed once ``rst`` has been high at three rising edges in a row, so that the random state of a
power-up, in which a single ``rst`` cycle can come from a register that is not yet reset, is never judged. The flags
that arm them start at zero in simulation and are read by the checks alone, so synthesis removes them.

The unit bench adds a full ownership map of the 1,024 pointers, so that a pointer allocated while in use or freed
while free is reported.

The unit bench in ``tests/unit/slice_back`` also measures the release rates. Its ``throughput`` run needs 495 or more
descriptors in and out per 1,000 cycles, and its ``slot_run`` run releases 120 one-entry slots, all due at once, in at
most two cycles each and in slot order.
