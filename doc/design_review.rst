Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing
case, its severity, the change made to the plan, and the test or run that covers it. Rows R1 to R12 and N1 come from
the first review, rows S1 to S6 from a second review of the plan. Row F1 is a finding against release 1.0, and rows M1 to M9 come from a review of the migration-start change in
release 1.1, which lets half M start to migrate beside an insertion in stage 1. Their directed cases were run in the
simulator on a scratch copy of the slice back-end unit bench with the RTL unchanged, and a hold was judged necessary
when a copy of the slice without it failed the same case. Rows D1 and D2 record the change of the release after the
slice bench's ``starve`` run missed the ten-cycle bound during a migration (runs: Release during migration).

Rows D3 to D11 come from a review of that change, the release from release 1.1 to the present RTL. It was judged
against what the release must keep: flow order, no release early, lost or repeated, the release of every slot opened,
the lookahead's slots after the walk and in order, direct loads and flushes, the wrap of slot numbers, reset and scan,
and every opening or migration start that falls in a full search or beside a switch. The RTL was left unchanged. The
cases were run in the slice bench, in the eleven runs of the sign-off's bench check, ``random`` with seeds 3 to 30
and the ``starve`` run at other slot counts and offsets. A checker bound to the slice in a scratch build compared
every kept full search result and every switch with the occupancy bitmap, and each of its checks was seen to fail on
a copy of the release without the rule it judges (runs: Release review). No fault of the RTL was found. Row D11 found that
the run first given as the cover of D1 does not reach it, and D1 now names the model that does.

Rows E1 to E12 come from a review of the scrub change of release 1.3, in which the scrub visits the banks that a
frame's descriptor or rate write leaves free in frames 0 to 507 and takes frame 507 only for a bank still left. The
change was applied to a scratch copy of release 1.2, whose RTL was left unchanged. It was judged against the slice
front-end document, the interface's sections Ingress, Slice ports, Departure time and Rate writes against
descriptors, and what the slice must keep: one descriptor every two cycles, a visit of every flow-state word in the
stated period, the replacement of a ``last`` more than 2\ :sup:`30` ns old, and no departure changed by the scrub.
A scratch bench drove ``pcr_slice_in`` and ``pcr_flow_state`` with plain bank models. It compared every departure
and every stored word with a sequential model that has no scrub, judged every visit from the banks, and every frame
against the document's rules for the operation and the banks visited. Its eight runs pass in Verilator and in the
four-state simulator, and each of its checks was seen to fail on a broken copy of the patched RTL. A scratch slice
bench timed ``ins_credit`` at the slice ports, the top bench was built on the patched RTL, and the patched slice was
synthesized (runs: Scrub review). No fault of the RTL's function was found. Row E1 corrects a condition that the
documents gave for the scrub's own frame, E2 names the bench checks that still hold release 1.2's schedule, E3 gives
a line of the RTL that synthesis warns about, and E4 a timing the slice front-end document stated loosely. The review's
scratch benches are not kept in the repository. The runs of the project's own benches that each row names (the
front-end unit bench, the slice bench and the top bench, as release 1.3's patches make them) were written after the
review, and all pass on release 1.3.

Rows C1 to C10 come from a review of the change of the coarse wheel from 16 to 32 slots, which doubles the pacing
horizon to 0.52 ms. Every figure that follows from the slot count was worked through at 32 slots in
``pcr_coarse_wheel``, ``pcr_wheel_place``, ``pcr_flow_state`` and ``pcr_slice``, and against the plan, the interface
(Departure time, Migration start and Release timing) and the slice documents. The cases cover the record count and
index, the half arithmetic and its wrap, the clamp limit, the migration start and walk against a 16.4 µs coarse slot,
the scrub's stale rule against the longer horizon, the release lookahead and the top's merge. The RTL was simulated in
a scratch copy with its default set to 32 and was left unchanged in the repository. In that copy the slice bench, with
its horizon, record count and record index set for 64 halves, passed the eleven runs of the sign-off's bench check,
``sustained`` and ``random`` with seeds 3 to 6, and the front-end and back-end unit benches passed every run. The top
bench was run on the same copy. Three runs were added to the copy of the slice bench for the review: ``horizon_last``
(departures at ``L`` - 1 ns, at ``L`` and within the last 16,385 ns of the horizon, in three rounds),
``horizon_clamp`` (3,000 descriptors, half of them clamped, while M moves) and ``horizon_cascade`` (every record
migrating while one descriptor every two cycles goes in). Each of them fails on a copy with the clamp limit one half
short and on a copy with a record index one bit short. No fault of the RTL was found at 32 slots. Row C2 finds that
the parameter works only at 16, 32 or 64, rows C4, C8 and C9 correct the documents, and C10 gives the benches and the
model that still hold the 16-slot horizon. The review's scratch benches are not kept in the repository.

Rows H1 to H13 come from a review of the scrub hold of release 2.1, in which a visit that one bank's traffic keeps out
of frames 0 to 506 is held at its address for up to 63 periods in a row before the scrub takes frame 507 for it. The
change lies in ``pcr_slice_in`` (``scrub_wait``, ``scrub_open`` and the mask read through ``scrub_mask``) and in the
ID register's revision. It was judged against the slice front-end document (Operations and frames, Scrub) and the
interface (Ingress, Slice ports, Rate writes against descriptors, Registers), with the benches as release 2.1 has
them. The front-end unit bench, the slice bench with its twelve sign-off runs and ``sustained``, and the top bench
with its twelve all pass on the RTL. Each row names a faulty copy of the RTL, one line changed in a scratch copy, and
the run that fails on it with the first line it printed. The copies were run in the front-end unit bench, and those
that the slice's ports or the top can show in the slice bench and the top bench as well (runs: Scrub hold review).
Two copies failed no run of the project's benches, so the front-end unit bench has two runs from this review:
``hold_reset`` (a held run cut by ``rst`` in frame 300, in the cycle that decides ``scrub_open`` and in the first
cycle of frame 507, and during the walk) and ``hold_writers`` (rate writes, descriptors and an empty frame in frame 507
of held periods, and writers of the held word before the next period's visit). No fault of the RTL was found. Five
copies fail no run and change no output from ``rst`` on (H2, H7 and H11).

Rows J1 and J2 are faults found in release 3.0's sources before their layout, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All three resets asserted together at power-up. The PLL is in reset, the clocks are stopped and a synchronous
       reset sees no edge, so the core starts with a random bitmap and ``ingress_ready`` can be high.
     - High
     - Resets are asserted asynchronously into the synchronizers and released through them. A reference reset also
       asserts the core and AXI resets and holds them until lock. The synchronized reset gates the handshake outputs.
     - Bench runs of all resets together from a random start state, and of each reset alone.
   * - R2
     - With the bank in pointer bits [9:8] and sequential allocation, fewer than 256 entries in flight use bank 0 only,
       and the slice runs at one descriptor every three cycles.
     - High
     - The bank is pointer bits [1:0], with four per-bank free pools, recycled pointers first, an allocator that picks
       a bank idle in the frame, and a bypassed link write buffer.
     - Workload run throughput figures; back-to-back descriptors after reset.
   * - R3
     - 40 descriptors in the last slot of half h - 2 take 80 cycles to release. If half h migrates when ``now``
       leaves h - 2, its entries join those slots and leave 16.4 µs early.
     - High
     - A half migrates only when every occupancy bit of half h - 2 is clear. The search starts from the release
       position, and a slot is due when its start is not after ``now``.
     - Coarse-wheel run with a slot loaded past its release capacity at a half boundary.
   * - R4
     - ``egress_ready`` low for 16.4 µs while half h - 2 still holds entries. ``now`` moves into half h and a new
       departure 0.52 ms ahead maps onto record h, to be released 0.52 ms early.
     - High
     - The coarse horizon and the clamp count from the oldest half that has not migrated.
     - Coarse-wheel run with the egress held not ready across a half boundary.
   * - R5
     - A descriptor placed into an empty slot one or two cycles before it comes due misses the prefetch and reaches the
       pins at cycle 11 or 12.
     - High
     - The search looks ahead of the cursor, and an insertion or migration that writes the head of an empty slot no
       later than the prefetched one loads the prefetch registers from its own pipeline.
     - Latency run, which prints ``FIGURE due_to_egress_cycles``.
   * - R6
     - The north band held 100.3 µm of macros and channels against a 116 µm outline, the head and tail macros did not
       fit the middle band, and the area left out the SRAM hold buffers.
     - High
     - Macros stand in three bands on the west side with shared 7 µm channels, cells are taken at 0.17 µm² after
       repair, and the first outline is 120 × 130 µm, fixed after the first synthesis.
     - Floorplan check in CI and the first placement run record.
   * - R7
     - One flow at the full slice rate keeps its bank busy in every frame, so the other words of that bank are never
       scrubbed and an idle flow's ``last`` reads as ahead after 2\ :sup:`31` ns.
     - Medium
     - The scrub has one reserved frame in every 512, and a ``last`` beyond the horizon counts as stale.
     - Slice front-end unit bench that loads one bank and checks the visit interval. Model test of an idle flow past
       the wrap.
   * - R8
     - A reference reset alone returns the dividers to 900 MHz while TIME_INCR stays at a value set for 800 MHz.
     - Medium
     - The dividers live in the reference domain, and a reference reset resets the whole block. A relock asked for by a
       divider write keeps the core and AXI state.
     - Bench reference-reset and relock runs, which check the divider readback and TIME_INCR.
   * - R9
     - The kit's model of ``fakeregfile_128x64`` has one address, no mask, and ORs writes, so masked two-slot writes
       cannot be simulated.
     - Medium
     - The project's own one-read, one-write model with the LEF's pins and the mask, named at both levels. The wrapper
       forwards a read of the word being written.
     - Sign-off's macro check (LEF, Liberty and model pins) and gate-level simulation at both levels.
   * - R10
     - 600 ps outside, 476 ps inside and 35 ps of uncertainty use the whole slice period, with nothing for OCV on the
       two clock branches or skew between the levels.
     - Low
     - 540 ps outside and 476 ps inside, keeping 60 ps.
     - Flat timing across both levels.
   * - R11
     - A rate write and a descriptor of one flow reach the slice by different queues, so "later descriptors use the new
       rate" cannot be checked at the ports.
     - Low
     - The flow-number write commits the staged rate, and its response comes once the operation is in the slice
       pipeline. A descriptor sent while the write is outstanding can use either rate.
     - AXI run with a descriptor sent in each cycle around the write response.
   * - R12
     - Two slices at a 55 to 45 split put 491 M/s on one slice, 9% over its 450 M/s.
     - Low
     - No slice may be offered more than 450 M/s. The workload run spreads its flows over all four slices.
     - Workload run.
   * - N1
     - The egress budget was said to leave out the clock latency.
     - Not a fault
     - Port budgets count from the mean clock arrival, so insertion delay is not part of the 356 ps. Port registers
       must be clocked within 30 ps of that mean.
     - Sign-off's clock check at the ports.
   * - S1
     - The synchronous ports had no clock at the boundary. A neighbour on another PLL from the same reference has an
       unknown phase to ``clk_core``, and ``clk_axi`` can start on either of two core edges.
     - High
     - ``clk_core_out`` and ``clk_axi_out`` leave the block after the bypass muxes, and the neighbours are specified
       to use them. The bench clocks every synchronous port with them. The clock tree gives each its own branch.
     - Every bench run (the bench is clocked by the forwarded clocks). On the routed top the flow reads -14.5 ps and
       +0.6 ps from the mean register arrival; sign-off has not timed them yet.
   * - S2
     - After reset the wheel is empty, half 0 is clear, and half 2 would count as migrated at once. A departure of
       16,500 ns then goes to fine slot 1, which is already due, and leaves 16 µs early.
     - High
     - Half M starts to migrate only when ``now`` has reached the start of half M - 1 and half M - 2 is clear.
     - Coarse-wheel run with a departure in half 2 just after reset.
   * - S3
     - A stale test against ``now`` + 0.52 ms rejected a clamped ``last``, which the horizon counted from M allows, so
       the third of three slow descriptors left 157 µs before the second.
     - Medium
     - ``last`` is stale only at or beyond ``L``, the limit the clamp uses.
     - Clamp run with three back-to-back descriptors of a slow flow.
   * - S4
     - After a long egress stall M stays behind ``now``, every new departure lies beyond the horizon and is clamped to a
       time already past, and a paced flow leaves as a burst.
     - Medium
     - While ``now`` is at or past the start of half M the slice issues no descriptors. Rate writes, scrub, release and
       migration continue.
     - Stall run checking a flow's spacing after a long egress stall.
   * - S5
     - A PLL reset asserted just after a rising edge can cut a clock pulse short, so some flops are clocked and others
       not while the state is meant to be kept.
     - High
     - Latch-based clock gates after the PLL, closed from the reference domain through a handshake before the PLL
       reset and opened after lock.
     - Relock run with the PLL model cutting a pulse short, and the relock unit bench. The slice's gate-level runs
       include the relock run with the top as RTL; the top's own netlist has not been simulated yet.
   * - S6
     - An AXI reset alone returned TIME_INCR to 1.111 ns while the dividers stayed at 800 MHz, and the paced flows ran
       at 89% of their rate.
     - Medium
     - Only the reference reset returns TIME_INCR to its reset value.
     - AXI and reset runs checking TIME_INCR after an AXI-only and a core-only reset.
   * - F1
     - Offers of one descriptor every two cycles to one slice put an insertion in stage 1 in every cycle A. The
       migration started only in a cycle A without one, so it came 236 cycles late and ``ingress_ready`` fell for
       165 cycles although the slice runs at its rated input rate.
     - High
     - The start waits only for a stage-1 descriptor bound for a slot of half M - 2 or for record M while it is
       empty. Every other insertion, appends to a record that already holds entries included, goes on beside the
       start.
     - ``rated`` run of the slice and top benches (run record Rated-rate migration), model cases of the start hold.
   * - M1
     - A fine insertion in stage 1 bound for half M - 2 in the cycle A in which ``now`` first reaches half M - 1. The
       cursor is registered from ``now``, so a descriptor placed in cycle B from the cursor of the cycle before still
       lands in the last slot of half M - 2. In the directed case ``now`` reaches 8,200 ns in cycle 393 (A), and an
       unpaced descriptor at 8,190 ns is in stage 1 for slot 127 of half 0. Record 2 holds one entry at 24,520 ns,
       which migrates into the same fine slot.
     - None
     - The start is held. The slot is set in cycle 394, released in 396 and closed in 397, half 0 is clear in 398,
       and the start follows in 399, six cycles after ``now`` reached half 1. With the half M - 2 term of the hold
       removed the migrated entry is linked behind the half 0 entry and leaves in cycle 402 at ``now`` 8,200 ns,
       16.3 µs early, and the release assertion fires. An insertion in stage 0 in the cycle B after the start cannot
       reach half M - 2, because its cursor comes from the ``now`` that judged the start.
     - Directed case with record M's entry in slot 127, and rounds 0 to 7 of the start hold phase of the slice
       bench's ``coarse`` run, which step ``now`` into half M - 1 at eight offsets behind unpaced descriptors for
       the last slot of half M - 2. Rounds 5 and 6 meet the hold. With the half M - 2 term removed, the run fails
       on the not-early check in both: ``descriptor 6301 released early: slot starts at 12722112 ns, now was
       12705800 ns``.
   * - M2
     - A coarse insertion in stage 1 bound for record M while it is empty. Without the hold the start would be an empty
       start and M would advance, and the append in the next cycle B would land in a record that now stands for half
       M + 2 × ``COARSE_SLOTS`` and leave one horizon (0.52 ms) late.
     - None
     - The start is held for one frame. The append makes the record non-empty, and in the next cycle A the start goes
       beside the following append. With this term removed the check that an append lies in the horizon fails
       in the first such start (cycle 333 of the directed case).
     - Directed case of a flow that opens record 2 at the full input rate across the start (offsets 9 and 10), and
       rounds 8 to 15 of the start hold phase of the ``coarse`` run, of which rounds 12 and 13 meet the hold. Each
       round also fails when a descriptor is left 300 cycles after ``now`` has passed its departure. With the term
       removed and the run built without assertions, as in the mutant check, it fails at the ports. The first error
       comes from the earlier phase at 256 ns a cycle, after the point where the append assertion stops a build with
       assertions: ``flow 142 released descriptor 478 ahead of 444``. The start hold rounds alone give ``flow 803
       released descriptor 729 ahead of 728`` and, with the error limit raised, ``descriptor 728 of flow 803 still
       held at 385624 ns, departure by 385440 ns``.
   * - M3
     - A start beside an append to a non-empty record M. The append is made in cycle B right after the start, before
       the walker's first step in the next cycle A, and the record holds a single entry.
     - None
     - The tail moves before the first step, so the head is issued as trusted and its link read takes the queued link
       write of that append. Later appends are met by the snoop as in release 1.0.
     - Directed case of 150 appends at the full input rate across the start, exact departures checked. The ``bypass``
       run starts 8 migrations this way and the ``coarse`` run 22.
   * - M4
     - A start beside a fine insertion into half M - 1, including a ``late`` descriptor behind the cursor and one
       placed at the clamped cursor while the migration itself is late.
     - None
     - Such a descriptor lands at or after the cursor, which never passes the last slot of half M - 1, so it writes the
       slots of parity M[0] + 1 and the migration those of parity M[0]. The release position is raised only to the
       start of half M - 1 and never passes that insertion.
     - Directed case of 150 insertions into half 1 across the start. The ``throughput`` run starts 2 migrations this
       way, ``coarse`` 28 and ``random +seed=2`` 3.
   * - M5
     - The finish cycle, record index wrap and the clamp. A record is cleared and M advances while an insertion for
       half M or for M + 2 × ``COARSE_SLOTS`` (the same record) is on its way, or a clamped departure lands in record
       M at its start.
     - None
     - The finish waits for a stage-1 insertion into half M (a full 19-bit compare). A clamped departure lies in half
       M + 2 × ``COARSE_SLOTS`` - 1 at the latest for the M the front end used, and M only moves forward, so no
       append reaches half M + 2 × ``COARSE_SLOTS`` before M has advanced. The record appended first after the wrap
       writes its head afresh. Every half compare is an equality or a signed difference modulo 2\ :sup:`19`, a
       multiple of the record count, so the wrap of ``now`` changes nothing.
     - ``coarse`` run (about 39 turns of the coarse wheel) and the append check in the coarse wheel. The wrap of
       ``now`` is not covered at the slice.
   * - M6
     - Core or reference reset during a migration and in its start cycle.
     - None
     - Every migration state is reset synchronously: M, ``migrating``, the walker's valid bits, the records (their clock
       gates are enabled during ``rst``), the occupancy bitmap and the link queues. The time base restarts from zero,
       so M = 2 holds again. A reference reset gives the slice three cycles of ``rst``, and one is enough here.
     - Directed case of a 40-entry record with the registered ``rst`` first high in the start cycle (549) and in each
       of the 20 cycles after it. No old descriptor comes out, and 8 new ones migrate and leave on time. The ``reset``
       run covers a reset with the wheels loaded.
   * - M7
     - Scan entered while a migration is active.
     - Low
     - In the RTL ``scan_en`` only opens the clock gates, and a migration continues unchanged. In shift the walker, the
       records and the bitmap take chain data and the migration is lost, and ``scan_mode`` holds every reset
       inactive. The integration notes (Scan) state that a core or reference reset must follow a scan session
       before traffic.
     - Directed case with ``scan_en`` high for 20 cycles in a 100-entry migration. Recovery from random state is
       covered by the reset-from-X runs at both levels.
   * - M8
     - The interface document (Departure time) still gives "no descriptor is in the first stage of the insertion" as
       a start condition, and says that at one descriptor every two cycles the start waits until the offers pause.
       The slice document (Coarse wheel and migration) gives the same condition and a late start from "an insertion in
       stage 1 in every cycle A".
     - Medium
     - Give the condition as the RTL has it: no insertion in stage 1 is bound for a fine slot of half M - 2, or for
       record M while it is empty. Such an insertion delays the start by one frame, or for half M - 2 until its slot
       has been released (six cycles in M1). Drop the sentence about offers pausing. Both documents were reworded in
       release 1.1.
     - Documents. The interface document gives the start to the cycle (Departure time, Migration start), and the
       slice bench times each start that its migration start model can predict against the first ``evt_migrate``
       (``start`` run and the others, Slice bench, section Migration start model). The model of the slice takes
       the start time only as a bound.
   * - M9
     - The model's ``start_held`` says that the start is held by a frame, takes the cursor as the slot of ``now`` and
       tests the half M - 2 case with ``now`` still in half M - 2, where no start can be judged.
       ``MIGRATION_START_HOLD_CYCLES`` is used nowhere.
     - Low
     - Take the cursor from ``now`` of the cycle before stage 0, test the half M - 2 case with ``now`` at the start of
       half M - 1, and give the hold as one frame or the release of that slot. Use the constant in the migration
       bound or drop it. The model was changed so in release 1.1 (the cursor is an argument and the constant is
       gone).
     - Model unit checks of the start hold.
   * - D1
     - A migration into empty fine slots opens a slot in every frame, and each opening drops the full search in
       flight. A one-entry slot early in half M - 1 that the lookahead has not read leaves 97 cycles after it came due
       while record M migrates 128 one-entry slots, and 154 cycles when it starts 128 ns into the half.
     - High
     - The full search keeps its result when every slot opened during it lies after the slot found. A migration start,
       an opening at or before the slot found, or any opening when nothing is found still repeats the search.
     - The release schedule model in all eleven runs: a copy that drops the full search for any opening fails
       ``coarse`` on it (row D11). The ``starve`` run (*d* + 2) reaches its slot by a switch and covers D2.
   * - D2
     - A switch into the lookahead's first slot is held in every cycle with a migration append that opens a slot, so
       during a migration the walk leaves each slot through a full search.
     - Medium
     - The switch is held only when the opened slot lies at or before the last slot of the lookahead, which must be
       walked first or restarts the lookahead.
     - ``starve`` run of the slice bench (*d* + 2), the release schedule model in all eleven runs, and the assertions that keep the lookahead's slots after the walk, in
       order and ending at the frontier.
   * - D3
     - A full search result is kept although a slot opened during the search lies at or before it. The found slot is
       rebuilt from the release position of the result cycle, and the search starts from the position of the request
       cycle, so a position that moves between the two could hide such a slot.
     - None
     - None needed. In the search state the position moves only to an opening earlier than itself or on a migration
       start, and both drop the result. No slot closes in the search state, because the walk leaves a slot only with
       an empty prefetch queue and a flush comes only before the slot's first release.
     - The checker tests each kept result against the bitmap and the opening of its cycle: 16,720 kept slots and 521
       kept empty results, 3,288 of them with an opening during the search, none wrong. The position moved in 1,282
       searches, all of them dropped, and no slot closed in the search state. A copy without ``search_opened`` fails
       34 of 39 runs, ``basic`` with ``ERROR cycle 3729: flow 5 released descriptor 29 ahead of 25``.
   * - D4
     - An opening in the request or result cycle of a full search. A head committed in cycle *c* is in the bitmap
       from *c* + 1, so the first level misses an opening in the request cycle *s* and both levels miss one in
       *s* + 1.
     - None
     - None needed. ``search_opened`` is loaded with the opening of cycle *s* and collects those of *s* + 1, and the
       opening of the result cycle is compared directly, so all three cycles are judged.
     - Checker as in D3, with 1,959 openings in a request cycle (1,093 results kept after one) and 1,380 results kept
       beside an opening in the result cycle.
   * - D5
     - An opening in the request cycle of the slot that the second level then finds, so the slot found is that
       opening's own head.
     - None
     - None needed. The compare is at or before, so the result is dropped and the search repeated three cycles later.
       Only an insertion, or a migration into half M whose slots wait for the migration to end, can cause it.
     - 53 such drops in the runs above.
   * - D6
     - Openings no longer make a search stale outside the fetch state. A lookahead search still in flight when the
       walk leaves, or a full search in flight at a direct load, could then be taken with an old result. Direct loads
       and flushes must still take an earlier opening.
     - None
     - None needed. Lookahead searches are requested only in the fetch state and full searches only in the search
       state. Every way out of the fetch state restarts the lookahead, which makes the search in flight stale, and a
       direct load in the search state leaves a full result that the fetch state never reads. Direct loads and
       flushes are unchanged.
     - Checker: no search in flight outside its own state without being stale, across 2,359 insertion and 2,565
       migration openings during full searches and 4,608 openings in the head state. The bench's exact latency and
       not-early checks pass in every run.
   * - D7
     - A migration start during a full search raises the position to the start of half M - 1 and can leave the slot
       found behind it.
     - None
     - None needed. A start in the request cycle or while the search runs makes it stale, and one in the result cycle
       blocks the result.
     - 138 starts in a result cycle in the runs above, none kept.
   * - D8
     - A switch into the lookahead's first slot in the cycle of a migration append that opens a slot beyond the
       frontier, and a switch that passes an opening between the walk and the frontier.
     - None
     - None needed. A migration opening at or before the frontier holds the switch, whether it lies behind the walk
       (flush or skip) or between the walk and the frontier (restart), so a restart never falls in a switch's cycle.
       One beyond the frontier is captured after the pop or makes the lookahead's search stale. Insertions commit
       only in cycle B and switches take place only in cycle A.
     - Checker at every switch: no occupied slot or opening between the walk and its new slot, and no restart in the
       cycle. 1,252 switches beside a migration opening beyond the frontier (41 with a capture, 298 on a close) and
       29 switches on close held. A copy that holds no switch for a migration opening fails 24 of 39 runs, 8 on the
       release's assertion that keeps the lookahead after the walk and ``random +seed=22`` with ``ERROR cycle 21120:
       flow 1023 released descriptor 3399 ahead of 3366``.
   * - D9
     - Every slot opened must be released, and a slot due during a migration must still leave in *d* + 2, although
       a full search can be dropped again and again.
     - None
     - None needed. A drop needs an opening at or before the slot found, and the next search finds that opening or
       an earlier slot, so a run of drops opens ever earlier slots and ends within the 256 slots of the wheel. A
       migration opens only slots of half M, which lie after every slot that can leave during it.
     - Drain checks of every run. ``starve`` with 16, 32, 64, 96 and 128 entries and the second slot 128 to 1,024 ns
       into the half gives 2 cycles in all 40 cases. At 64 ns both early slots share a slot and the bench reports
       ``descriptor 0 not held to the exact latency``, a limit of the stimulus.
   * - D10
     - The wrap of slot numbers, a reset during a search, and scan.
     - None
     - None needed. Every new compare takes the 26-bit signed difference of slots less than 256 apart, and
       ``found_slot`` adds its carry modulo 2\ :sup:`26`. ``search_opened`` and ``search_open_slot`` have no reset and
       are loaded by each request before its result can read them, since ``search_done`` is reset. Scan is
       unchanged.
     - ``reset`` run, and ``reset``, ``basic``, ``coarse``, ``starve`` and ``random`` seeds 3 and 4 in the four-state
       simulator with the checker. 278 kept results carried into the next 256 slots. The wrap itself is not covered,
       because the bench starts ``now`` at zero after every reset.
   * - D11
     - Row D1 gives the ``starve`` run as the cover of the kept full search, but ``starve`` never keeps a full search
       result beside an opening, because its second slot is reached by a switch on close. A copy of the release that
       drops a full search for any opening during it, as before the change, with the new switch rule kept, releases
       the slot in *d* + 2 in ``starve`` at all 40 slot counts and offsets of D9. It fails the other runs only on the
       release schedule model (``ERROR cycle 7863: release schedule: no release, the model releases descriptor 52``
       in ``coarse``). A variant of ``starve`` in a scratch bench that places flow 61 only after the migration has
       begun also passes on that copy, since the insertion is loaded directly.
     - Low
     - Closed first by naming the release schedule model in all runs as the cover of D1, whose ``coarse`` run fails
       on that copy. The ``search`` run, which the sign-off list runs after ``starve``'s own phase, now sends a
       one-entry slot of half M - 1 once record M has begun to migrate, behind the walk's slot, so that only a full
       search kept beside the migration's openings reaches it. On the copy it leaves 96 cycles late, and the release
       schedule check stops the run (``released in cycle 1833, its slot came due in cycle 1737 and the interface
       gives d + 2``).
     - ``search`` (runs: Release schedule check), ``starve`` variants, the nine named runs and ``random`` seeds 1 to
       30 on the copy (runs: Release review).
   * - E1
     - Descriptors of bank 0 in every frame, and one descriptor of bank 1 in each period, issued in frames 508 to 511.
       Every period uses two banks, which the interface (Slice ports) and the slice front-end document (Scrub) gave
       as enough to keep the scrub out of the descriptors' frames. Frames 0 to 506 still carry bank 0 alone, so the
       scrub takes frame 507 and the slice falls 2 cycles behind in each period, 23 of 24 periods in the ``edgebank``
       run.
     - Medium
     - No RTL change. The documents now give the condition as the RTL judges it: the first 507 frames of a period
       (its first 1,014 cycles) must carry two or more banks, which at the full rate fails only for 507 descriptors
       in a row of one bank. The plan and the interface's Ingress section say the same.
     - ``edgebank`` run of the review bench. The front-end unit bench's ``sustained`` run sends one
       descriptor of bank 3 in frame 300 of two one-bank periods and checks that the scrub takes frame 507 only in
       the other two. A second bank that comes only in frames 507 to 511 is not run in the project's benches.
   * - E2
     - The benches' own schedules still hold release 1.2's scrub in frame 0 of every 512. The top bench's
       ``rate_write`` run, built on the patched RTL, fails twice with ``RATE_FLOW write taken in cycle 13573 (frames
       from 268): axi_bvalid rose in cycle 13587, expected 13589``. The first frame from *w* + 7 is frame 0 of a
       period, which release 1.3 gives to the write, so the response comes 14 cycles after *w* as the interface
       states. The run passes on release 1.2. The slice bench's release schedule model and its rate write timing
       check also put the scrub in frame 0, and the slice front-end document's table of unit bench runs still has
       scrubs 1,024 cycles apart.
     - Medium
     - The RTL and the interface agree. The benches must take the release 1.3 rule: frame 507 of a period belongs to
       the scrub only when frames 0 to 506 carried descriptors or rate writes of one bank, and a visit in any other
       frame takes no operation slot. The unit bench table follows its new runs.
     - Top bench ``rate_write`` with the release 1.3 bench: 15 writes over a one-bank fill of slice 1, 2 of them
       behind the scrub's frame, and 15 over a two-bank fill, none behind it. Slice bench ``+test=sustained`` and
       ``scrub``.
   * - E3
     - In the patched ``pcr_flow_state``, ``assign scrub_pending = pending_banks(scrub_addr);`` (line 263) calls a
       function that reads ``s6_valid``, ``s6_flow`` and ``s6_banks`` other than through its argument. Synthesis
       warns that the netlist follows them at once and simulation may not, a warning that release 1.2 did not give,
       since its calls all stand in clocked blocks. Both simulators here re-evaluate the assignment. One that wakes
       it only when ``scrub_addr`` changes holds a stale ``scrub_pending``, misses a descriptor issued 2, 4 or 6
       cycles before a visit, and lets the scrub write over it. A copy built that way fails ``hazard`` from cycle
       2,325, where bank 2 word 2 is written by a visit that must leave it and flow 10 is left with the scrub's
       ``now`` in place of the descriptor's departure.
     - Low
     - ``scrub_pending`` is now computed in an ``always_comb`` block (patch 20). The netlist did not change, so the
       engineering change did not either.
     - Synthesis log of the slice without the warning, and the hazard runs in the four-state simulator.
   * - E4
     - The slice front-end document (Scrub) had the address advance at the start of frame 511. Read as the edge that
       starts frame 511, a visit in frame 507, whose write lands at stage 7 in the first cycle of frame 511, would
       write the next period's word. A copy that advances the address one frame early leaves the visited word stale
       (``bank 1 word 37 stale at its visit holds 0000000000000000``) and writes the old word's per-byte time over
       flow 169.
     - Low
     - The document now says that the address advances at the edge that ends the first cycle of frame 511, the
       edge at which that write lands, as ``pcr_slice_in`` does (line 152 of the patched RTL).
     - ``hazard`` run of the review bench (18 visits in frame 507). The front-end unit bench's ``scrub`` run, in
       which every period's visit of bank 0 falls in frame 507 and replaces an aged ``last``.
   * - E5
     - Row R7's case under release 1.3. One flow, or flows of one bank, at exactly one descriptor every two cycles
       fills frames 0 to 506 of every period, and the scrub takes frame 507. The slice falls 2 cycles behind in every
       1,024, and a sender holding 8 credits first waits in cycle 7,446 of the scratch slice bench's ``onebank``
       run. The interface's Ingress section promised one descriptor per cycle for such an offer. Release 2.1 holds
       the visit for up to 63 such periods in a row (rows H1 to H13), so the slice falls 2 cycles behind in every
       65,536.
     - Low
     - R7 holds: the visit interval is kept under one-bank load, since the bank left is visited in frame 507. At
       exactly the full rate any frame the scrub takes accumulates, and a bank busy in every frame has no free read
       cycle, so such traffic stays 2 cycles a period behind. The Ingress section now states the exception, and the
       README lists it as open. Release 2.1 takes one frame in 65,536 cycles under one-bank load, and the bound
       between two visits of a word grows to 16,778,230 cycles (slice front-end document, Scrub).
     - ``onebank`` runs of both scratch benches. The review bench counts 24 scrub frames in 24 periods, each with a
       descriptor waiting. The front-end unit bench's ``scrub`` run, which loads one bank and checks the visit
       interval, and the slice bench's ``+test=sustained``. Release 2.1's figure comes from the slice bench's
       ``throughput`` run, which offers one descriptor every two cycles of bank 2, and then of one flow, for 129
       periods each and counts the frames lost at the ports: 2 in each, frame 507 of the 64th and 128th period,
       ``cycles between takes: 65536`` (runs: Scrub hold review). The front-end unit bench's ``hold_round`` loads
       bank 1 for a round of 16,388 periods and loses 256 frames, one in every 64 periods.
   * - E6
     - A descriptor or rate write in flight to the visited word and bank, issued 2, 4 or 6 cycles before the visit.
       Its write lands 5, 3 or 1 cycle after the visit's read, so the word the scrub read is out of date.
     - None
     - None needed. The visit compares its address with stage 6 at its own stages 0, 2 and 4 (``scrub_busy``),
       which hold exactly these three operations, and does not write a bank found there. A descriptor then leaves
       its departure, and a rate write its new per-byte time with the old ``last``. A visit in frame 0 meets
       operations of frames 509 to 511 of the period before, on the new address.
     - ``hazard``: 18 cases (both kinds, 2, 4 and 6 cycles, visits in frames 0, 4 and 507), none written.
       ``longrandom``: 221, 35 and 5 descriptors and 41, 13 and 1 rate writes. A copy without ``scrub_busy`` writes
       all 18. The front-end unit bench's ``visits`` run issues both kinds 2, 4 and 6 cycles before the visit of
       frame 0, and the slice bench's ``scrub`` run meets a descriptor in stage 6 at a frame 0 visit (mutant 5).
   * - E7
     - A descriptor or rate write issued 2, 4 or 6 cycles after a visit that replaces its word's ``last``. The
       scrub's write lands 5, 3 or 1 cycle before the operation's own and is not forwarded, so the operation reads
       the old word.
     - None
     - None needed. The old ``last`` is more than 2\ :sup:`30` ns behind ``now`` and loses to it, as the scrub's
       ``now`` would, so the descriptor's departure is the one without a scrub, and its write lands last. A rate
       write writes the old ``last`` back for the next visit to replace. A rate write now keeps an old ``last``
       within 6 cycles after a visit as well as before it.
     - ``hazard``: 3 descriptors and 3 rate writes at each of 2, 4 and 6 cycles. ``longrandom``: 86, 92 and 93
       descriptors and 12, 16 and 21 rate writes. Every departure equals the model's without a scrub.
   * - E8
     - The period boundary: visits up to frame 507, the address advancing in frame 511, and the next period's
       frame 0.
     - None
     - None needed. A visit in frame 507 reads in cycle 1,015 of the period and writes in cycle 1,022 at the old
       address, which changes at the end of that cycle. The next visit of that bank reads in cycle 1 of the next
       period, so each bank's registers carry one visit at a time. Operations on the word in frames 508 to 510
       read the old word (E7), and one in frame 511 reads the scrub's.
     - ``hazard`` (18 visits in frame 507 with operations on the word from frame 503 to 511). Every revisit lies
       261,130 to 263,158 cycles after the last in ``random`` and ``longrandom`` (400 and 800 periods). Copies
       that advance the address a frame early or by two fail.
   * - E9
     - Frame 507 taken by the scrub while a rate write or a descriptor waits, and the rate write's credit and AXI
       response.
     - None
     - None needed. The waiting operation goes in frame 508. ``cfg_credit`` stands beside the rate write in the
       operation register, so the response comes 2 cycles later, as Rate writes against descriptors gives it.
     - ``onebank`` (24 frames with a descriptor waiting) and ``hazard`` (a rate write and a descriptor offered for
       frame 507). The credit check fails on a copy that pulses ``cfg_credit`` in the scrub's frame. Top bench
       ``rate_write`` after E2.
   * - E10
     - ``late`` or a lack of placement credits holds descriptors back while the scrub has banks left.
     - None
     - None needed. A frame that issues nothing visits every bank left.
     - ``late`` run: ``late`` high in 40% of cycles and placement pops up to 12 cycles late, 30 such frames, the
       frame rule checked in every frame.
   * - E11
     - ``rst`` during a visit and during the walk, the first period, and the walk kept apart from the visits.
     - None
     - None needed. ``visit1`` to ``visit5``, ``scrub_write6``, ``scrub_write7``, ``scrub_banks`` and
       ``scrub_left`` are reset and ``scrub_addr`` returns to 0, so no scrub write lands after the first cycle of
       ``rst``, and the walk rewrites every word. The frames and the visits wait for ``init_done``, which rises with
       the walk's last write. Descriptors queued during the walk go from frame 0, with the scrub around them.
     - ``reset`` run: ``rst`` first sampled 0 to 8 cycles after the stage 0 of a visit that replaces, once in the
       walk, and with 8 descriptors of bank 2 queued in the walk (bank 2 visited in frame 8). Every word is checked
       after the walk. Copies without the reset of ``scrub_addr``, or with frames before ``init_done``, fail. The front-end
       unit bench's ``visit_reset`` run.
   * - E12
     - Four-state start of the new registers, and scan.
     - None
     - None needed. ``scrub_word``, ``scrub_stale`` and ``scrub_busy`` have no reset, and each is loaded by its
       bank's visit before ``scrub_write6`` reads it through ``visit5``. Synthesis of the patched slice keeps all 36
       new flops as ``DFFHQN`` cells, which the layout swaps for scan flops, and infers no latch (8,387 flops, 36
       more than release 1.2). The engineering change inserts them as scan flops, and the slice's chains are
       2,098, 2,106, 2,095 and 2,088 long (integration notes, Scan).
     - The eight review bench runs in the four-state simulator, with no unknown control signal after ``rst``. A copy
       without the reset of ``scrub_banks`` fails there and passes in Verilator. Scan shift check of the changed
       netlist.
   * - C1
     - Record count and index at 32 slots. ``RECORDS`` is 64 and ``RECORD_BITS`` 6, so record M is ``half[5:0]`` and an
       append goes to ``ins_append_half[5:0]``. With M = 71 and ``now`` at 568,096 ns, ``L`` is 1,105,920 ns. A
       departure at ``L`` - 1 ns lies in half 134, record 6, which held half 70 and was cleared by the finish that moved
       M to 71. One at ``L`` - 8,193 ns lies in half 133, record 5.
     - None
     - None needed. Appends lie in halves M to M + 63, so a record never holds two halves, and the checks of this in
       ``pcr_coarse_wheel`` (line 313) and ``pcr_wheel_place`` (line 257) never fired. Each record is 43 bits behind its
       own clock gate, 64 gates in all. The record multiplexers grow from 32 to 64 inputs, and their timing was not
       checked in this review.
     - ``horizon_last`` of the review bench in three rounds (M = 2, 71 and 141): 78 descriptors with exact departures, 6
       of them clamped, all through the coarse wheel and released in order. The horizon-edge runs of the slice bench (a
       descriptor due in the last coarse slot).
   * - C2
     - ``COARSE_SLOTS`` = 24, which the plan allowed (16 to 64). ``RECORD_BITS`` is then ``$clog2(48)`` = 6, so the
       halves whose index modulo 64 is 48 to 63 map to records that do not exist, and 2\ :sup:`19` halves are no
       multiple of 48. A copy built at 24 slots, with the review bench at 48 halves, loses the descriptors in halves 48
       and 49 of ``horizon_last`` (M = 2, ``L`` at 409,600 ns): ``half 48 starts to migrate in cycle 6734, but no
       evt_migrate by cycle 6742``, then ``not drained within 60000 cycles: 17 descriptors unreleased``.
     - Low
     - No RTL change, since the derivative is built at 32. The plan and the slice document (Coarse wheel and migration)
       now allow 16, 32 or 64 only. From release 3.0's sources, ``pcr_coarse_wheel`` stops elaboration at any other
       value with a message that names the allowed ones.
     - ``horizon_last``, ``horizon_clamp`` and ``coarse`` of the review bench on the 24-slot copy, which all fail. The
       project's benches build the default alone. The coarse slots check of the test command elaborates the slice at
       16, 32 and 64 and stops on a copy at 24, in Verilator and in Yosys's reader.
   * - C3
     - Placement against M and the wrap of the half index. ``pcr_wheel_place`` takes a departure as coarse when
       ``head_half - horizon_half`` is not negative, 0 to 63 at 32 slots. A descriptor clamped to ``L`` - 1 ns with M =
       m can reach stage 0 after M has become m + 1, a departure at the start of half M goes to record M while that
       record may be migrating, and one 1 ns earlier goes to the fine wheel. The 19-bit half index wraps every
       2\ :sup:`32` ns.
     - None
     - None needed. That descriptor is then 62 halves ahead and goes to record m + 63, since M only moves forward. An
       append to record M during its migration is taken up by the walker as in row M3, and the finish waits for a
       stage-1 insertion into half M. 2\ :sup:`19` is a multiple of 64, so every record number and every half difference
       is the same across the wrap.
     - ``horizon_clamp`` (1,428 appends to half M + 63 while M moved on by about 29 halves) and ``horizon_cascade`` of
       the review bench, and ``coarse`` and ``random`` of the slice bench at 32 slots. The wrap of ``now`` is not
       covered at the slice, as in row M5.
   * - C4
     - The clamp limit in the flow-state pipeline. ``limit_half`` is ``horizon_half`` + 64, registered from stage 4
       (line 182 of ``pcr_flow_state``). Stage 5 compares both candidate departures and ``last`` with ``L``, and stage 6
       clamps to ``{limit_half - 1, 13'h1fff, 8'h00}``, that is ``L`` - 1 ns. One flow was sent departures of ``L`` - 1
       ns, ``L`` - 1/256 ns, ``L`` and ``L`` - 1 + 1/256 ns with M held. The third is clamped to ``L`` - 1 ns, 255/256
       ns below the departure before it, while the slice document (Lookahead) said that a flow's departures never
       decrease.
     - Low
     - No RTL change. The clamped entry lies in the same nanosecond and 64 ns slot as the one before and is linked
       behind it, so flow order and ``rel_time`` hold. The slice document now says that departures never decrease in
       whole nanoseconds and that only the clamp takes one back, by less than 1 ns.
     - ``horizon_last`` (flow 207 in each round), ``horizon_clamp`` (1,498 of 3,000 clamped, at 255.99 ns and 9 ns a
       byte) and ``horizon_cascade`` (455 clamps). A copy with the limit one half short fails all three,
       ``horizon_last`` with ``evt_clamp for descriptor 0, which cannot be clamped`` and ``horizon_cascade`` with
       ``descriptor 2047 of flow 900: rel_time 532479 ns outside 540671 to 540671 ns``. The front-end unit bench's
       ``clamp`` run at 64 halves. The horizon-edge runs of the slice bench (descriptors that clamp).
   * - C5
     - The stale ``last`` against the longer horizon. ``L`` now lies up to 540,672 ns ahead of ``now``. A ``last`` more
       than 2\ :sup:`31` ns old reads as ahead of ``now``, and one whose age lies within 540,672 ns of 2\ :sup:`32` ns
       reads as below ``L``, so it would be honoured and delay its flow by up to the horizon.
     - None
     - None needed. A ``last`` written by a descriptor lies at most 540,671 ns ahead of ``now``, far inside 2\ :sup:`30`
       ns, so the scrub's test (line 255 of ``pcr_flow_state``, an age over 2\ :sup:`30` and under 2\ :sup:`31` ns)
       never replaces a valid one. The scrub replaces every ``last`` whose age has passed 2\ :sup:`30` ns within 263,158
       cycles, and a word reaches 2\ :sup:`31` ns only if a rate write of its flow meets every visit in between, about
       3,700 of them at 1.111 ns a cycle. Even such a word is taken as stale by the descriptor path until its age passes
       2\ :sup:`32` ns less 540,672 ns. The slice front-end document (Departure, clamp and stale rule) now gives this
       bound.
     - Front-end unit bench at 32 slots with its limit at 64 halves, all eight runs: ``clamp`` with lasts that read as 2
       ms ahead, beyond ``L`` at 16 to 64 slots, and ``scrub``, ``sustained`` and ``visits``, whose final jump makes a
       missed ``last`` read as 100 µs ahead, inside ``L`` at every slot count. The slice bench's ``scrub`` run at 32
       slots.
   * - C6
     - Migration start and walk against a 16.4 µs coarse slot, with twice the records. A half is 8,192 ns and a coarse
       slot two halves at any slot count, so the window of 7,373 cycles and the bound of 4\ *n* + 4 cycles for a record
       of *n* entries (at most 1,024) do not change. The coarse wheel has no occupancy search. M steps one record at
       each start, an empty record in a single cycle A, and only once ``now`` has reached half M - 1.
     - None
     - None needed. The longer horizon lets an entry wait longer in the coarse wheel but adds no work to a half.
     - ``horizon_cascade`` of the review bench, with ``now`` moving about 1.11 ns a cycle and one descriptor every two
       cycles for 532,800 cycles (72 halves), 265,955 descriptors in all. One in 192 went to paced flows up to 0.59 ms
       ahead, and one in 2,048 was clamped. Every one of the 64 records took appends and migrated with entries at least
       twice while the insertion went on, ``late`` never rose and the allocator never ran empty. The release schedule
       model timed every release and migration with no difference. A copy whose record index is one bit short, so that
       halves M and M + 32 share a record, fails it on the release's assertion that nothing leaves before its slot is
       due (line 743 of ``pcr_release``). The horizon-edge runs of the slice bench (every coarse slot cascading at one
       descriptor every two cycles).
   * - C7
     - Release lookahead, ``rel_time`` and the top's merge. The release searches the 256 fine slots and holds half M by
       a 19-bit compare (``migrating_half``). It rebuilds ``rel_time`` from the 22-bit departure kept in the head and
       link words, which must lie within 2\ :sup:`21` ns of the slot's start. The top merges the four slices by the sign
       of the 32-bit difference of their ``rel_time``.
     - None
     - None needed. No field of the release or of the top is sized from the slot count. The walker places each entry in
       its own slot (``{M, departure[12:6]}``), so a migrated departure lies in the slot that it leaves from. Two
       released times are both due, so they differ by far less than 2\ :sup:`31` ns. ``pcr_top`` instantiates the slices
       without a parameter, so the default of ``pcr_slice`` sets all four.
     - The slice bench's runs at 32 slots, whose release schedule model times every release, and the not-early and
       ``rel_time`` checks of every run above. The top bench at 32 slots, whose ``workload`` and ``latency`` runs and
       eight more pass with its 16-slot constants left in it (row C10).
   * - C8
     - The interface (Departure time) said that M trails ``now`` by about two halves. M is one or two halves after the
       half that holds ``now``, since it advances only once ``now`` has reached half M - 1 and ``late`` rises once
       ``now`` reaches half M, so ``L`` lies 64 to 66 halves ahead. It also said that a departure more than ``L`` ahead
       of ``now`` is clamped, which takes the limit for a distance.
     - Low
     - The interface now gives M as one or two halves after the half of ``now``, ``L`` as more than 524,288 ns and at
       most 540,672 ns ahead of ``now``, and the clamp by its rule alone. The plan gives the same range.
     - Documents. ``horizon_last`` found ``L`` 537,824 to 539,872 ns ahead of ``now`` with M two halves after it.
   * - C9
     - The documents still gave the 16-slot figures. The plan had ``COARSE_SLOTS`` = 16 with 32 records over 0.26 ms and
       ``L`` at M + 32, the interface ``L`` at half M + 32 and 0.26 to 0.28 ms ahead of ``now``, the slice front-end
       document 32 halves from a default of 16, and rows M2 and M5 M + 32, M + 31, 262 µs and 32 records. A bench or
       model written from them clamps 32 halves early.
     - Medium
     - All now give 32 slots, 64 records, ``L`` at half M + 64 and 0.52 ms, and the slice document has a table of the
       coarse wheel's figures. The run records keep the figures of their own releases.
     - Documents. The horizon-edge runs of the slice bench check ``L`` at 64 halves.
   * - C10
     - The benches and the model still hold the 16-slot horizon. On the RTL with its default at 32 the slice bench
       (``HORIZON_HALVES`` = 32, and 32 records with a five-bit index and a limit of M + 32 in its release schedule
       model) fails ``coarse`` and ``random`` with seeds 1 and 2, first with ``ERROR cycle 7922: no evt_clamp for
       descriptor 74, which must be clamped``. The front-end unit bench fails ``forward``, ``clamp`` and ``random`` with
       a clamped departure 32 halves beyond its own (``got valid 1 time 0019dfff00 clamped 1`` against ``expected time
       0015dfff00``). The top bench fails ``coarse`` and ``review`` (``case 7: 12 descriptors not sent by cycle 6034``).
       With its own constant at 64 halves it still fails them, on the cases that the reference model wrote at
       ``COARSE_SLOTS`` = 16 (``flow 033: bench bounds 0008d37ff8..0008dd7ff8, model bounds 00051fff00..00053fff00``).
       Its ``records`` run passes, but was written for 32 records.
     - Medium
     - No RTL change. The slice bench, the top bench, the front-end unit bench and the model state the slot count
       once each (``COARSE_SLOTS`` = 32, 64 halves and 64 records), and the model's cases for the top bench were
       written again from it. Every run of each passes at 32 slots.
     - The slice, top and front-end unit benches and the model's check cases, and the slice bench's ``horizon`` run
       (runs: Horizon edges at 32 slots).
   * - H1
     - ``rst`` in the middle of a held run. Bank 1 fills frames 0 to 506 of 20 periods in a row, so ``scrub_wait``
       is 20, and ``rst`` comes in frame 300, in the cycle that decides ``scrub_open`` for frame 507 (``frame_cycle``
       1,013), or in the first cycle of frame 507 while ``scrub_open`` is low. The interface counts full periods from
       the reset, so bank 1 in every frame from frame 0 after the walk must lose frame 507 of period 63 and of no
       period before.
     - None
     - None needed. ``rst`` clears ``scrub_wait``, sets ``scrub_open`` and returns ``scrub_addr`` to 0, so the count
       and the address start again with the first period after the walk.
     - ``hold_reset`` of the front-end unit bench: four cuts, each followed by 64 periods of bank 1, and frame 507
       of period 63 taken after each. A copy without the reset of ``scrub_wait`` fails it with ``frame 507 of period
       43 visits banks 0010 (scrub_banks 0010), expected 0000 with banks 0000 left and operation bank 0000``, in
       Verilator and in the four-state simulator. Every other run of the three benches passes on that copy, because
       the first period after each of their resets is not held and clears the count before it reaches an output.
   * - H2
     - The walk and the first period. A second ``rst`` 100 cycles into the walk, and the new registers while the walk
       runs. ``scrub_open`` is decided from ``frame_cycle`` and read only in the first cycle of a frame, and
       ``scrub_wait`` counts only at the start of frame 507.
     - None
     - None needed. ``frame_cycle`` stays at 0 until ``init_done``, so no decision and no count falls into the walk,
       and ``scrub_open`` is loaded again in every cycle after ``rst``. Its reset value and the ``init_done`` term of
       its decision therefore change no output. The first period after the walk starts at frame 0 with word address
       0 and a count of 0 (H1).
     - ``hold_reset`` (its fourth cut, with ``rst`` again during the walk) and ``visit_reset``, which checks the
       walk's writes and the visits from frame 0 at word 0. Copies without the reset of ``scrub_open``, with a reset
       to 0, and without the ``init_done`` term pass all eleven runs of the front-end unit bench, as a copy that
       changes no output must.
   * - H3
     - The held visit. Bank 2 fills frames 0 to 506 and ``scrub_wait`` is below 63. ``scrub_open``, decided in the
       cycle before, is low in the first cycle of frame 507, where the mask therefore reads as empty. Frame 507 must
       carry the waiting operation, visit nothing and count the period. Release 2.0 took frame 507 in every such
       period.
     - None
     - None needed.
     - Front-end unit bench ``scrub`` (bank 0 in every frame for 130 periods), ``sustained`` (two single one-bank
       periods that lose no frame, then 60 and 65 one-bank periods with one other bank between) and ``hold_round``.
       Slice bench ``throughput`` (frames lost at the ports against its scrub model) and ``scrub`` (four single
       one-bank periods, none lost). Copies whose mask ignores ``scrub_open``, as release 2.0's did, or that decide
       it a cycle late fail five unit runs, ``scrub`` with ``frame 507 of period 17 visits banks 0001 (scrub_banks
       0001), expected 0000 with banks 0000 left and operation bank 0000``. A copy that keeps the held frame 507 from
       the operation without a visit fails ``sustained`` (``one bank in periods 0 and 2: 2 empty frames and 0 frames
       taken by the scrub, expected 0 and 0``), ``hold_round`` and ``hold_writers``, five slice bench runs
       (``throughput``: ``release schedule: ins_credit is 0, model 1``) and the top bench's ``rate_write``.
   * - H4
     - A rate write at the held visit. Rate writes chosen in frame 506 of a held period (of the held bank, so that
       the period stays held), in frame 507 (of the held bank or another) and in frame 508, and one that reaches its
       queue for frame 507 of the 64th held period. ``cfg_credit`` and the AXI response must follow the
       frame.
     - None
     - None needed. A held frame 507 is an ordinary frame, so a waiting rate write goes in it with ``cfg_credit``
       beside it, and the response comes 14 cycles after *w*. Only frame 507 of the 64th full period in a row
       belongs to the scrub and moves the write to frame 508 and the response to 16 cycles, as the interface (Rate
       writes against descriptors) gives it.
     - ``hold_writers``, which finds each rate write in the operation register in the second cycle of its frame.
       Slice bench ``throughput`` (writes chosen in the held frame 507 of periods 10 and 20 and behind the scrub's
       frame of periods 63 and 127) and top bench ``rate_write`` (fifteen writes around frame 507 of held periods 48
       to 62, one at the 64th). The copy of H3 that keeps the held frame 507 from the operation fails
       ``hold_writers`` (``hold writers: descriptor of flow 23 not issued in frame 509 of period 6``) and
       ``rate_write`` (``RATE_FLOW write taken in cycle 94459 (frames from 268): axi_bvalid rose in cycle 94475,
       expected 94473``).
   * - H5
     - A descriptor at the held visit. Frame 507 of a held period carries a descriptor of another bank's word at the
       held address, or of the held bank's word there after writes of it in frames 505 and 506, or nothing. The
       banks left have been dropped, so the frame must visit nothing, and the departure must be the one without a
       scrub.
     - None
     - None needed. The mask reads as empty in that cycle, so ``scrub_visit`` is empty whatever the frame carries.
       An empty frame 507 does not visit the bank left either, and the period still counts as held, since the
       interface judges a period by its frames 0 to 506.
     - ``hold_writers``: ten held frames 507 with a descriptor of another bank, nine with one of the held bank and
       ten empty, every departure checked. A copy that visits the banks left but the operation's in a held frame 507
       fails it alone, with ``frame 507 of period 11 visits banks 0001 (scrub_banks 0001), expected 0000 with banks
       0000 left and operation bank 0010``. The other unit runs put the held bank's own descriptor in frame 507, and
       the slice bench passes on that copy, because the extra visit changes no departure.
   * - H6
     - The address hold and advance. The address must stay after a held period and advance after every other
       period, so that the bank left is visited at its address before the address moves and no bank is skipped.
     - None
     - None needed. ``scrub_wait`` is settled at the start of frame 507, and the address advances at the edge that
       ends the first cycle of frame 511 only when it is 0, that is after a period that visited every bank, the
       scrub's own frame 507 included.
     - The front-end unit bench's address model in every run, with its checks that each bank not dropped is visited
       in each period and that two visits of a word lie at most 16,778,230 cycles apart, or 263,158 with no held
       period between (``hold_round`` reaches 16,778,230). Copies that advance in every period (release 2.0's line),
       that decide ``scrub_open`` a cycle early, or that count the wait in both cycles of frame 507 move on with the
       held bank unvisited and fail five unit runs, ``hold_reset`` with ``visit of bank 0 at word 2 (scrub_addr 2) in
       period 2, word 1 expected``. A copy whose wait is not cleared by a period that is not held fails the same five
       (``visit of bank 1 at word 17 (scrub_addr 17) in period 81, word 18 expected`` in ``scrub``). The slice bench
       passes on the first copy, since the address reaches its ports only through a ``last`` older than
       2\ :sup:`30` ns.
   * - H7
     - ``scrub_wait`` at 63 and its wrap. In the 64th held period the decision leaves ``scrub_open`` high, and frame
       507 belongs to the scrub, which visits the bank left, then ``scrub_wait`` returns to 0 and the address
       advances. The counter has 6 bits, so 63 + 1 wraps to 0.
     - None
     - None needed. The count returns to 0 in the period whose frame 507 the scrub takes, because ``scrub_held``
       needs ``scrub_open`` low. The wrap would give 0 as well, so that term of ``scrub_held`` changes no output, and
       a copy without it passes every unit run. The 128th held period in a row is taken again.
     - ``hold_round`` (256 frames taken, each in the 64th period at its address), ``scrub`` (the 64th and 128th),
       ``sustained``, slice bench ``throughput`` (takes 65,536 cycles apart) and top bench ``rate_write``. A copy that
       ends the wait at 62 fails five unit runs (``frame 507 of period 62 visits banks 0010 ...`` in ``hold_reset``),
       ``throughput`` (``release schedule: ins_credit is 0, model 1`` in cycle 149,786) and ``rate_write``
       (``axi_bvalid rose in cycle 102665, expected 102667``). A copy that never leaves ``scrub_open`` high fails the
       same unit runs (``operation in frame 507 of period 63, which the scrub takes for banks 0010``), and one that
       decides it a cycle early fails ``throughput`` (``cfg_credit of a rate write driven in cycle 150805 came in
       cycle 150810, expected 150812``).
   * - H8
     - Two or more banks. A period whose frames 0 to 506 carry two banks, or a free frame, must behave as in release
       2.0: no hold, no frame taken, and the address advances after it. Such a period also ends a held run.
     - None
     - None needed. Every bank is visited by frame 506, so ``scrub_held`` is false at frame 507, ``scrub_wait``
       returns to 0 and the address advances. The next one-bank period starts a new count.
     - Every run of the front-end unit bench, with the 263,158-cycle bound where no period was held, and
       ``sustained`` (two banks for 131,584 frames with no frame empty or taken, and the count started again by one
       period with another bank). Slice bench ``throughput`` (two banks for 65 periods: none held, 65 addresses of
       one period each, no frame lost). A copy whose ``scrub_held`` ignores the banks left counts every period and
       fails ten of the eleven unit runs (``visit of bank 0 at word 0 (scrub_addr 0) in period 1, word 1
       expected``).
   * - H9
     - Row E6 across held periods. The visit in frame 0 after a held period reads the same word address, so a
       descriptor or rate write of that word issued in frame 509, 510 or 511 of the held period is in stage 6 at the
       visit's stage 0, 2 or 4. In release 2.0 the address had moved on by then.
     - None
     - None needed. ``scrub_busy`` compares with ``scrub_addr`` as it stands, held or not.
     - ``hold_writers``: just after every ``last`` has aged past 2\ :sup:`30` ns, a descriptor, a rate write and a
       descriptor of the held word in banks 1, 2 and 3 go in frames 511, 510 and 509 of held period 1, and the
       visits of period 2 leave all three. A copy without ``scrub_busy`` fails it (``word of flow 21 holds
       0100004013549714, expected 010000401354a2a4``), as it fails ``scrub`` and ``visits``.
   * - H10
     - A rate write meeting an old word across held periods. The visit left to the rate write keeps the old
       ``last``, and the next visit must replace it. After a held period that visit comes in the next period at the
       same address, 1,024 cycles later. Otherwise it can come up to 16,778,230 cycles later, when one bank's load
       holds the following addresses.
     - None
     - None needed. Only the held bank's word goes unvisited in a held period. A word reaches 2\ :sup:`31` ns only if
       a rate write of its flow meets about 57 visits in a row at 900 MHz (slice front-end document, Scrub).
     - ``hold_writers``, whose rate write leaves the word of bank 2 old and which checks in frame 20 of period 3
       that the visit of period 3 replaced it. A copy whose ``scrub_busy`` is never cleared keeps the word old and
       fails it (``word of flow 22 holds 01000000123eda1c, expected 0100004013590714``), as well as ``scrub``,
       ``sustained``, ``visits`` and ``hold_round``. ``hold_round`` holds every word to the bound over a round of
       held addresses and replaces 1,020 aged words.
   * - H11
     - Scan. The seven new registers must be on the chains in the layout, and what a shift leaves in them must not
       disturb the function once ``scan_en`` has fallen.
     - Low
     - No RTL change. The engineering change puts the registers on spare flops, which are scan flops already on the
       slice's chains (run record Spare cells). After a shift they hold chain data, and the integration notes (Scan)
       require a core or reference reset after a scan session, which loads both (H1). Without that reset, a
       ``scrub_open`` left low outside frame 507 empties the mask for a cycle, so the banks left in that period go
       unvisited and the address can pass them once, and a ``scrub_wait`` left above 0 shortens only the first held
       run. Only such a state tells ``scrub_mask`` from ``scrub_left`` in the register's own hold, so a copy that
       holds ``scrub_left`` there passes every run.
     - The scan shift check of the ECO's final netlists (``make signoff``, own checks): the seven spare flops keep
       their places on the slice's chains under the registers' names, and all 4 slice chains and 20 top chains
       shift at their lengths. The state after a shift without a reset was judged from the RTL and not simulated.
   * - H12
     - The ID register reads 0x5043_5202 from release 2.1, and a bench or driver that holds release 2.0's revision
       must follow.
     - None
     - None needed. The interface (Registers) gives the value and the meaning of its fields.
     - Top bench ``axi_regs``, ``reset_alone``, ``reset_all`` and ``reset_xfer``, which read the ID. With release
       2.0's value they fail on the release 2.1 RTL (``read of 000: 50435202, expected 50435201 (mask ffffffff)``),
       and with release 2.1's they pass.
   * - H13
     - Documents that still give release 2.0's scrub. The slice front-end document's table of unit bench runs says
       that ``scrub`` makes the scrub take frame 507 of every period and that ``sustained`` expects it in two single
       one-bank periods, and it lacks ``hold_round``, ``hold_reset`` and ``hold_writers``. The verification plan
       (Sustained rate) has frame 507 taken exactly when one bank is left, and the README's Scrub row has every word
       visited once a period and at most 263,158 cycles apart.
     - Low
     - The slice front-end document, the verification plan and the README give release 2.1's rule, the bound of
       16,778,230 cycles and the new runs.
     - Documents.
   * - J1
     - The AXI reset falls a few tens of picoseconds before the edge that commits a TIME_INCR write, or before the
       edge at which a PLL_DIV request is issued. The AXI slave's load enables of TIME_INCR and of the request toggle
       and its payload took the synchronizer's output, which the pin clears at once, so the enables fell inside the
       setup window of registers that the AXI reset keeps: TIME_INCR could hold neither value, and the toggle could
       flip with a stale or mixed payload.
     - High
     - The AXI slave's logic reads a copy of the synchronized AXI reset registered on ``clk_axi``, and the
       synchronizer's output gates only the handshake pins (top, Resets). The other resets were traced and reach no
       enable of a register that they keep. The constraints give the reset pins' bound its true reason.
     - ``tests/check_axi_reset_edge.sh`` in the test command: the four-state run with the AXI reset unknown at the
       commit and issue edges fails on the earlier RTL and on a copy without the registered reset, and passes (run
       record AXI reset at a commit edge).
   * - J2
     - A scan pattern sets or reads a reset synchronizer, a stop-gate enable synchronizer, a PLL handshake
       synchronizer, the slices' reset register, ``hold_q`` or the request toggle. These 34 flops have no scan twin
       in the kit and were on no chain, and the floorplan check counted only ``DFFH`` masters as flops, so it could
       not see them.
     - High
     - The layout puts a scan mux in front of each flop without a scan twin and stitches it like a scan flop; any
       other sequential cell without a scan path stops the flow. The floorplan and scan shift checks count every
       sequential master (plan, Clock tree, power and scan).
     - Floorplan check case ``async`` (one such flop off the chains), which the earlier check passed, and scan
       shift case ``top_async``; the scan shift check of the final netlists through the top's chains at their
       lengths (run records Flops with an asynchronous set or reset on scan, Release 3.0).
