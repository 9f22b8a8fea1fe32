Verification
============

The design is verified at the top level by one self-checking testbench,
``pcr_tb`` in ``tb/pcr_tb.sv``, which instantiates ``pcr_top`` as ``dut`` with
the PLL model and the SRAM models. The bench is written from the
specification, not from the RTL. A Python reference model (``model/``) of the
pacing rules generates the directed vectors in ``tests/cases/`` together with
the departure bounds that the bench holds the design to. The bench runs in
Verilator (``--binary --timing``) for sign-off and in the four-state simulator
for the X checks, with no DPI, no file writes and no reference into ``dut``.

Testbench
---------

The bench drives ``ref_clk`` and ``scan_clk`` at 10 ns and takes the core and
AXI clocks from ``clk_core_out`` and ``clk_axi_out``. Every synchronous input
changes 100 ps after a rising edge of its forwarded clock, and every output is
sampled at the falling edge, so the bench has no race with the design at the
edge. A cycle is numbered by the core edge that starts it. The cycle count
``e`` restarts at every core or reference reset and follows the origin rule of
the specification, so the time base in cycle ``e`` is
``now = (e - 2) x TIME_INCR`` and the bench needs no view of it.

Descriptors are offered from a queue, each no earlier than a given cycle, and
held until accepted. Every accepted descriptor is entered in a scoreboard under
its queue handle, which is unique in a run. The egress monitor looks each sent
descriptor up by its handle. The egress ready input is held high, toggled at
random, or held low over the cycles that a directed case gives.

A rate write is staged with RATE_TIME and committed with RATE_FLOW. From the
first cycle of the RATE_FLOW write until its response the bench allows either
the old or the new per-byte time for that flow, and from the response on only
the new one. The bench never changes the rate of a flow that has a descriptor
accepted in the last 40 cycles. TIME_INCR is written only while no descriptor
is in flight and takes effect for the bench at the next core reset.

Departure bounds
----------------

A departure depends on ``now`` in the cycle in which the slice reads the flow
state, which is not visible at the ports. The bench therefore keeps a lower and
an upper bound for every flow's ``last`` and every descriptor's departure.

* The lower bound takes ``now`` of the acceptance cycle, which no slice can
  have passed when it processes the descriptor.
* The upper bound takes ``now`` of the acceptance cycle plus a slack of 40
  cycles (64 cycles in the random part of the coarse run). The upper bound is
  used only for the MIGRATE and CLAMP counter bounds and for the slot of a
  latency descriptor, and a descriptor that waits longer inside the design
  can make those checks fail.
* M, the next half to migrate, lies between ``half(now) + 1`` and
  ``half(now) + 2``, because a half only migrates once ``now`` has reached the
  half before it and no descriptor is issued while ``now`` is at or past the
  start of half M. The clamp limit L follows from each end.

The departure is monotonic in ``now``, ``last``, the per-byte time and M, so
each bound is the specified computation (maximum, Q24.8 product, clamp to
L - 1 ns) at one corner. The stale rule needs 2^31 ns of simulated time and is
covered by the model's unit checks only. After a reference reset the core
starts after a PLL lock that the bench cannot time to the cycle, so the lower
bound is taken from 256 cycles earlier until the next core reset.

Checks in every run
-------------------

=============================  ==============================================================
check                          rule
=============================  ==============================================================
not early                      ``now`` in the egress cycle is not before the 64 ns slot start
                               of the descriptor's lower departure bound
flow order                     each flow's descriptors leave in the order they were accepted
no loss                        every descriptor accepted since the last core reset leaves
                               before the run's drain limit
no duplicate or stray          a descriptor leaves once, is one that was accepted, carries its
                               accepted 64 bits, and was not accepted before a later reset
egress handshake               ``egress_valid`` and ``egress_data`` hold while ``egress_ready``
                               is low
AXI handshake                  the master scrambles ``axi_awaddr``, ``axi_wdata``, ``axi_wstrb``
                               and ``axi_araddr`` while their valid is low, and ``axi_bvalid``
                               and ``axi_rvalid`` are never high without a write or read
                               outstanding
counters                       INGRESS_COUNT, EGRESS_COUNT, SLICEn_INSERT and SLICEn_RELEASE
                               equal the bench's counts after every drain, and SLICEn_MIGRATE
                               and SLICEn_CLAMP lie between the certain and the possible counts
reset gating                   ``ingress_ready``, ``egress_valid`` and the AXI ready and valid
                               outputs are low 10 ps after their reset falls, in every cycle of
                               it, and are never unknown out of reset
initialization                 ``ingress_ready`` stays low for 256 cycles after a core reset
forwarded clocks               no pulse of ``clk_core_out`` under 0.45 ns or of ``clk_axi_out``
                               under 0.9 ns, including across a relock
RATE_FLOW response             ``axi_bvalid`` rises in exactly the cycle that the frame schedule
                               gives (see below), for every write that meets its conditions
=============================  ==============================================================

Runs
----

================  ====================================================================  ============
run               what it does and checks                                               findings
================  ====================================================================  ============
``workload``      one descriptor a cycle, rotated over all four slices, 48 flows        R2, R12
                  with 16 paced, egress always ready; 64 descriptors placed at
                  17 to 19 us so that half 2 migrates inside the 8,000-cycle
                  window. Prints ``FIGURE ingress_per_kcycle``,
                  ``FIGURE egress_per_kcycle`` and ``FIGURE cycles``, and gives the
                  activity for power
``latency``       descriptors from the vectors, placed 0 to 128 cycles and 256 to       R5
                  4,000 cycles before their slot comes due, one at a time, and two
                  placed 16,000 and 18,000 cycles ahead, which migrate from the
                  coarse wheel. Prints a line per descriptor and
                  ``FIGURE due_to_egress_cycles``. Then the egress order run
                  described below
``reset_alone``   in random traffic: a core reset of 16 cycles followed by a            R1
                  counter read (SLVERR, core_ready low) in its first AXI cycle; an
                  AXI reset of 8 cycles in the middle of a read, then an ID read
                  in its first cycle, RATE_TIME back to zero and TIME_INCR kept; a
                  reference reset of 8 cycles, then ID, PLL_DIV and TIME_INCR reads
                  and ingress offered from its first cycle
``reset_all``     all three resets at their minimum lengths from power-up and three     R1, R8
                  more times together in traffic, released in random order; the
                  dividers and TIME_INCR return to their reset values
``reset_xfer``    a core reset, then an AXI reset, starting in each core cycle of       R1, R8
                  a RATE_FLOW write from its first cycle to two cycles past its
                  response; the write ends with OKAY or SLVERR (core) or is lost
                  (AXI), the slave answers at once, and a following rate write and
                  descriptor behave as specified
``axi_regs``      every register with its reset value, WSTRB on TIME_INCR and           R11
                  RATE_TIME, the three AW and W orders, SLVERR on read-only
                  registers and on core registers in reset and in initialization,
                  DECERR on unmapped addresses, a read beside a write. After
                  every write all registers are read (see Register model), and
                  ``axi_rready`` and ``axi_bready`` are held low for 1 to 4
                  cycles of each response, which must hold
``rate_write``    seventeen RATE_FLOW writes, each with one descriptor of its flow      R11
                  offered from eight cycles before to eight cycles after the
                  response; a descriptor accepted after the response must take the
                  new rate (1 ns/B to 4 ns/B over 1,000 bytes). Then eight rounds
                  of three writes back to back (a flow to 0, its neighbour to 0,
                  the flow to 4 ns/B) with a descriptor of the flow right after
                  the last response, which must take the last rate. Then the
                  rate load described below and 31 writes around frame 507
                  of slice 1 (see Rate write response), with INGRESS_COUNT and
                  EGRESS_COUNT carried past 0xFFFF (see Counter carry)
``relock``        a PLL_DIV write (fb_div 16) with descriptors in the wheels, which     R1, R8
                  must all leave on time after the relock, and a core clock pause
                  of at least 450 ns (see below); three more relocks with one
                  byte strobe each and the forwarded clock periods after every
                  relock (see Divider strobes); TIME_INCR for 800 MHz
                  kept through a core reset and an AXI reset; a reference reset
                  returns PLL_DIV to 0x212 and TIME_INCR to 0x011C71C7
``coarse``        the vectors of the slot overload and release stall cases at 16        R3, R4
                  and 64 ns per cycle, then 600 random descriptors over 16 flows
                  of up to 9 ns/B at 64 ns per cycle with random egress ready, so
                  that the wheels turn. Only the release stall case clamps
``review``        the vectors of the second review: a departure in half 2 right         R2, R7
                  after reset, three back-to-back descriptors of a slow flow at
                  the clamp, a paced flow through a 2,050-cycle egress stall,
                  256 back-to-back descriptors over four slices then 64 into one,
                  and one descriptor a cycle over all slices after reset. Then
                  the deep backlog described below
``records``       every coarse record of every slice, then a migration beside the       --
                  release, both described below
``rated``         one descriptor every two cycles to slice 1 across three half          F1
                  boundaries, at 900 MHz and at 16 ns a cycle, with SLICE1_MIGRATE
                  read throughout (see Rated rate below)
================  ====================================================================  ============

R6, R9 and R10 are covered by the floorplan, macro and timing checks, not by the
bench. R7 is covered only for the rule that the descriptor path applies: the
scrub's visit interval is not measured at the ports.

Directed cases
--------------

``model/pcr_model.py`` holds the pacing rules in the specification's formats.
``model/check_cases.py`` builds the cases from it and writes them to
``tests/cases/`` with ``--write``. Without options it rebuilds them in memory,
runs the model's unit checks and fails when a committed file differs. With
``--self-test`` it also corrupts one departure bound of a fresh copy and fails
unless the comparison catches it. The vector files say that they are generated
and by what.

Each case starts with a write of its TIME_INCR, a core reset and the rate
writes, and its descriptors are offered from a fixed cycle after the reset.
For a descriptor accepted in its scheduled cycle the bench's bounds must equal
the model's, which checks the bench's arithmetic against the model. A
descriptor held back by the design keeps the model's lower bound.

===================  ==========  ===============================================================
case                 TIME_INCR   content
===================  ==========  ===============================================================
latency              1.111 ns    39 descriptors, each alone in its slot, at 1 ns/B with the
                                 length chosen so that both departure bounds fall in one slot
half2_after_reset    4 ns        departures 200 ns into half 2, at 20 us, 300 ns before half 3
                                 and 400 ns before half 2, sent about 3 us after reset
clamp_order          128 ns      three back-to-back 65,535-byte descriptors at 255.99 ns/B, a
                                 flow clamped on its second descriptor, an unpaced flow beside
stall_spacing        16 ns       20 descriptors 500 ns apart, egress held low for 2,050 cycles
                                 with 48 more descriptors behind it, 20 after it
back_to_back         1.111 ns    256 descriptors in 256 cycles over four slices, each accepted
                                 within 16 cycles of its turn, then 64 into slice 2, the k-th
                                 accepted by cycle 2k + 24 of the burst, then 16 pairs of one
                                 flow in consecutive cycles
mixed_after_reset    1.111 ns    400 descriptors in 400 cycles over 16 flows of all four slices,
                                 one flow a slice at 0.03 ns/B, from about 140 cycles after the
                                 initialization walk
slot_overload        16 ns       40 descriptors in the last 200 to 900 ns before a half boundary
                                 in slice 0, which take 80 cycles to release against 4 cycles a
                                 slot, with entries two halves later in the same slice
release_stall        64 ns       egress held low for 420 cycles (27 us, three halves) with
                                 24 due descriptors in slice 0, and departures 256 to 512 us
                                 ahead offered during and after the stall
===================  ==========  ===============================================================

Latency figure
--------------

For a latency descriptor the due cycle is the first cycle in which
``now`` is at or after its slot start, and the count is the egress cycle minus
the due cycle. A descriptor accepted too close to its slot is placed after the
slot is due and leaves as fast as the path from ingress allows. Such a
descriptor is recognized by its ingress-to-egress count, which is within two
cycles of the smallest in the run, and is left out of the figure.
``FIGURE due_to_egress_cycles`` is the largest count over the others, and the
run fails above 10. A prefetch that misses a slot filled one or two cycles
before it comes due shows as a count of 11 or 12 with a longer
ingress-to-egress count, and is not left out.

Egress order
------------

The ``latency`` run ends with a core reset at a TIME_INCR of 2\ :sup:`-10` ns.
From cycle 514 to cycle 1025 ``now`` lies between 0.5 and 1 ns, so every
departure in that window is known to the nanosecond although the slice's read
cycle is not. One flow a slice is set to 0.5 ns/B, and eight 3-byte descriptors
a slice are offered, rotated over the slices, with ``egress_ready`` low. Each
flow's departures then step by 1.5 ns, and the four slices have equal
departures at every step. Once all 32 are in the receive buffers the egress
opens. The first nine descriptors sent were chosen while the rest were still
arriving and are not checked. After them the bench checks:

* the departures in ns never decrease from one descriptor sent to the next,
* for each merge pair of slices (0 and 1, 2 and 3), the slice that goes first at
  a tie is never the slice that went first at the pair's previous tie,
* between the pairs the same holds: a descriptor of one pair that is followed
  later by one of the other pair with the same departure is a tie, and the pair
  that goes first at a tie is never the one that went first at the previous tie,
* every departure is fixed by its bounds, and each pair, and the two pairs
  together, saw at least two ties.

A slice that reads the fraction of ``now`` wrongly moves half of its departures
by 1 ns, which breaks the tie sequence of its pair. The design gives 6 and 5
ties within the pairs and 17 between them.

Relock pause
------------

The longest pause of ``clk_core_out`` in the relock is measured and must be at
least 45 reference cycles (450 ns). The count is the stop acknowledge
synchronizer and the step out of STOP (3), the PLL reset (4), the lock time of
the PLL model (32), the lock synchronizer (2) and the steps through WAIT_LOCK
and OPEN_AXI with the AXI gate acknowledge (4). The design pauses for 461.5 ns.
A PLL reset pulse shortened to one cycle gives 431.5 ns.

Divider strobes
---------------

After the first relock the ``relock`` run writes PLL_DIV three more times, each with one byte strobe: 0x0314 with
WSTRB 0b0010 (output divider 3, feedback divider kept at 16), 0x0F14 with 0b0001 (feedback divider 20, output divider
kept) and 0x0210 with 0b0010. After each relock all registers are read against the bench's copy, whose PLL_DIV
follows the strobes, and the periods of the forwarded clocks are measured. The PLL model runs ``clk_core_out`` at
10 ns x ``out_div`` / ``fb_div`` and ``clk_axi_out`` at twice that period, and both must match within 2 ps and 4 ps
at the start of the run, after every relock and after the reference reset. The settings keep every half period
above the glitch check's limits.

Register model
--------------

The bench keeps a copy of TIME_INCR, RATE_TIME and PLL_DIV that follows every write answered with OKAY and its
strobes, and the resets as the interface document gives them. A register check reads, in this order, RATE_TIME, ID,
RATE_FLOW, TIME_INCR, the unmapped address 0x00C, PLL_DIV and STATUS, and compares all 32 bits of each with the copy,
so that a write that reaches the wrong register shows in the next check. The order puts a read of nonzero data ahead
of each read that must return 0 (RATE_FLOW and DECERR), and the counter reads answered with SLVERR are compared with
0 as well, so a read data register that keeps its last value is caught. The ``axi_regs`` run checks after each of its
writes, and ``reset_alone``, ``reset_all`` and ``relock`` after each reset and relock.

Deep backlog
------------

The ``review`` run ends with 1,024 descriptors a slice over 16 unpaced flows
with ``egress_ready`` low, which takes every entry of every slice from its
never-used pool. The bench checks that all 4,096 are accepted. The egress then
opens and the drain returns the entries through the recycle buffers into the
free lists. A second burst of 400 descriptors a slice, with ``egress_ready``
high 70% of the time, allocates from the free lists while releases push onto
them. A last backlog of 832 descriptors a slice with ``egress_ready`` low then
takes more entries than three of the four banks of a slice hold (256 each), so
every bank must refill from its free list, because its recycle buffer holds only
four. All 3,328 must be accepted within 9,984 cycles.
Flow order, loss and the counters are checked as in every run.

Counter carry
-------------

A counter is two 16-bit halves, so its high half moves only after 65,536 events. The long fill of the ``rate_write``
run's scrub frame writes interleaves unpaced zero-length descriptors of slices 0, 2 and 3 between those of slice 1,
as many as bring INGRESS_COUNT and EGRESS_COUNT to exactly 0xFFFF by its end (21,742), while slice 1 is still offered
one descriptor every two cycles or more. After the drain both counters rest at 0xFFFF while all counters are read,
and four more descriptors must read as 0x1_0003. The run keeps its 64 periods of one bank and its timed responses,
and takes 3.3 s instead of 2.8 s.

Rate load
---------

The ``rate_write`` run ends with 300 descriptors of one flow of slice 2, offered one every two cycles, with four
RATE_FLOW writes to other flows of slice 2 in their midst. A rate write takes one frame of its slice's front end
(slice front end, Operations and frames), so the slice falls four frames and at most a scrub frame behind, which
the queues in front of it hold. The interface document has the block accept one descriptor a cycle while no
slice is offered more than one every two cycles, so the run fails when any of the 300 is accepted more than four
cycles after it was offered; the design accepts each in the cycle it is offered. A RATE_FLOW write that reached
the slice more than once would take a frame each time and hold the ingress back.

Coarse records
--------------

The ``records`` run sets TIME_INCR to 32 ns and gives one flow a slice 8 ns/B. With the horizon of 64 halves that
32 coarse slots give, 134 512-byte descriptors a slice (2 × 64 + 6) then step each flow's departure by 4,096 ns, so
two fall in every half from ``now`` to the horizon and the last six are clamped into the record of half M + 63:
every one of the 64 records of every slice takes an append while empty and one while it holds an entry, and
migrates as the time base passes it. The bench states the slot count once (``COARSE_SLOTS``), and the count of
descriptors follows it. A second round with another flow a slice starts 3,000 cycles later, while the records of
the first still hold entries, and a third once both have drained, so that every record of every slice takes
appends a second time after it has migrated. Each slice is offered one descriptor every four cycles, so the
slice reads the flow state within 16 cycles of the acceptance (interface document, Departure time) and the run
uses a slack of 16 cycles for the upper bound. With the egress always ready, each descriptor that cannot have
been clamped must leave within 16 cycles of the first cycle in which ``now`` reaches the 64 ns slot of its upper
departure bound: 8 cycles of latency and 8 for the four slices, whose departures coincide. The design's latest
is 3 cycles. A record that migrated from a wrong head would move its first entry to a later slot, 4 µs late.

Horizon edges
-------------

The top bench knows ``now`` and M at a slice only within bounds, so it checks the horizon through the records run
above and the clamp counters. The edges of the 0.52 ms horizon are checked at the slice, whose ``horizon`` run holds
``now`` still with M known: departures at the first and last instants of the last coarse slot, departures at ``L``
and far beyond it, and all 64 records moving into the fine wheel while descriptors are offered every two cycles
(Slice bench, section Runs). Each phase fails on the RTL with 16 coarse slots and passes with 32 (runs: Horizon edges
at 32 slots).

Migration beside the release
----------------------------

The ``records`` run ends at 16 ns a cycle, where a half lasts 512 cycles and a slot 4. Slice 1 gets 24 descriptors in
the last slots of a half T - 2, one in each of 124 slots of half T - 1 and 52 in record T, all sent one every four
cycles while ``now`` is still in half T - 3 or earlier. The egress is held from 40 cycles before ``now`` reaches half
T - 1 until 260 cycles after, so 8 descriptors of half T - 2 wait in the receive buffer and the rest keep half T - 2
from being empty. Once the egress opens, the release drains half T - 2 and goes on through the backlog of due
one-entry slots of half T - 1, one slot a frame if it could, while the walker moves record T. An unpaced flow of slice
1 is offered one descriptor every four cycles from the end of the stall for 480 cycles.

After the drain the bench takes the latest possible start of the migration, the first cycle in which ``now`` has
reached half T - 1 plus 4 cycles or the egress cycle of the last descriptor that may lie before half T - 1 plus 4
cycles, whichever is later, and counts the descriptors that may lie in half T, leaving out the unpaced flow, which
departs at ``now`` and so never enters a record. When the start plus 4 cycles for each of these entries plus 4 is
not after the cycle in which ``now`` reaches half T (interface document, Departure time), the migration cannot be
late, and every descriptor of the unpaced flow must be accepted within 4 cycles of its offer. The run fails when that
condition is not met, because the phase would then check nothing. The bench's latest start is cycle 296 of half
T - 1, which with 52 entries gives 296 + 4 × 52 + 4 = 508, inside the 512 cycles of the half. The design starts in
cycle 290, finishes record T 202 cycles later and accepts every offer in its cycle.

The phase offers one descriptor every four cycles because it was written for release 1.0, whose start waited for a
cycle A with no insertion in stage 1. With offers every two cycles (and 50 entries) that design started 236 cycles
late and held the ingress back by 165 cycles. The ``rated`` run of both benches now holds the start to its rule at
one descriptor every two cycles (Rated rate).

Rated rate
----------

The ``rated`` run offers slice 1 one descriptor every two cycles across three half boundaries whose records hold 24
entries each, at 900 MHz and at 16 ns a cycle, with the other slices taking the cycles in between around each
boundary. SLICE1_MIGRATE is read throughout, and each read must show the entries that the latest start (as in the
``records`` run) and 4 cycles an entry plus 4 give, with 8 cycles for the counter path. The run fails on the 1.0 RTL,
whose start waits for a cycle A without an insertion (runs: Rated-rate migration).

In release 1.3 every offer must be taken within 4 cycles. After the records, every eighth offer goes to a flow of
another flow-state bank (flow 74 of slice 1 beside flow 73), so that the scrub shares the frames of slice 1 and takes
none of its own (slice front end, Scrub). Release 1.2's bench allows 2 cycles more a scrub period, because release
1.2 reserves frame 0 of every 512 for the scrub, and the run with the release 1.3 rule fails on the release 1.2 RTL
(runs: Sustained rate).

Rate write response
-------------------

The bench marks every rising edge of ``clk_axi_out`` by the core edge that it falls on, and the first cycle in which
``ingress_ready`` is high after each reset, which fixes the frames of every slice. For a RATE_FLOW write answered
with OKAY, it takes *w* as the cycle in which address and data had both been taken and computes the cycle of
``axi_bvalid``'s rise as the interface document gives it (Rate writes against descriptors). The write is checked
when no read was in service from its start to its response, no core or reference reset fell in it and no AXI reset
came within 64 core cycles before *w*. The ``rate_write`` run ends with 31 writes, one a scrub period, that a slice can
first issue from four frames before frame 507 to three frames after it. The runs of release 2.1's bench time 363
responses together (``build/so_top_rel``), in both phases of ``clk_axi_out``, across the relock and in the scrub's
frame.

From release 2.1 a frame belongs to the scrub only when it is frame 507 of the 64th, 128th or a later multiple of 64
of the periods in a row whose frames 0 to 506 all carried a descriptor or rate write of one bank (interface document,
Rate writes against descriptors). In release 1.3 it was frame 507 of every such period. The bench cannot see a
slice's frames, so it takes frame 507 as the scrub's only while it fills slice 1 itself. For each of fifteen writes,
700 zero-length descriptors of two flows of slice 1, in banks 0 and 1, are offered from 200 cycles before a period
starts, more than the slice takes by frame 507, and the write goes to a third flow of bank 0 from 18 to 4 cycles
before frame 507 starts. Frame 507 is then an ordinary frame. Next, two flows of bank 0 fill slice 1 for 64 periods
in a row (32,968 descriptors). The scrub holds its visit in the first 63, and fifteen more writes are timed the same
way in periods 48 to 62, where frame 507 stays an ordinary frame. A last write is aimed so that its earliest commit
falls on frame 507 of the 64th period, from the lag between the start and the address and data cycle *w* of the
write before it. The run fails when a fill was not accepted from at least 50 cycles before its first period to the
end of frame 507 of its last, when a write met a scrub's frame with the fill in two banks, or when the aimed write
did not meet it. No other run keeps a slice busy with one bank for a whole period, so elsewhere no frame belongs to
the scrub. The reference model's ``rate_response_cycle`` takes the full periods as an argument and counts each run of
them in a row.

Both new checks were seen to fail on the mutants of the sign-off draw that move these times, run by hand with their
repeat commands: the walk of slice 1 flagged as ended one cycle after its reset moves the frames of that slice, and
its responses come two cycles late (``rate_write``, ``reset_xfer`` and ``records`` fail), a frame counter that
starts at 2 after reset moves the scrub's frame one frame earlier, and a write issued there comes two cycles late
(``rate_write`` fails), and the walker's refusal
flag of slice 1 held low lets the release take the tail read in every frame, so record T finishes 104 cycles later
than in the design, 84 cycles into half T, and an offer waits 43 cycles (``records`` fails).

Sustained rate
--------------

Release 1.3 lets the scrub share the slice's frames, so that a slice sent exactly one descriptor every two cycles
keeps up for good (interface document, Slice ports). Three benches check it:

* The slice bench's ``sustained`` run sends one descriptor every two cycles for a visit period of the scrub and one
  period more in each phase of the frame, and fails when an offer waits longer than the first one or when more
  than 3 descriptors are sent and not credited (Slice bench, section Runs).
* The top bench's ``rated`` run allows no wait beyond 4 cycles (Rated rate).
* The slice front-end unit bench reads the scrub's visits at its memory models: every bank in every period that is
  not held, no frame taken while the load uses two banks, frame 507 taken in the 64th period in a row with one
  bank left (from release 2.1, see Scrub hold), the hazards of a writer 2, 4 or 6 cycles before or after a visit,
  and ``rst`` in the middle of a visit (Slice front end, section Unit benches).

The benches in the repository are release 2.1's, with the ID register's revision of release 3.0 (0x03). Release 2.1
made them from release 2.0's with a patch of the benches, applied ahead of the RTL's, and both patches stand at
release 2.1's commit. The slice bench's ``sustained`` run and the top
bench's ``rated`` run failed on the release 1.2 RTL and passed on release 1.3 (runs: Sustained rate).

Scrub hold
----------

From release 2.1 the scrub holds a visit that the traffic of one bank keeps out of frames 0 to 506 at its word address
for up to 63 periods in a row, and takes frame 507 only in the 64th (slice front end, Scrub). Under such a load a
slice falls 2 cycles behind in 65,536 at most, and two visits of a word lie at most 16,778,230 cycles apart, or
263,158 while every period leaves the scrub a frame for every bank. Four checks follow the rule, each written from
the documents:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds the design to
     - Release 2.0's RTL
   * - Slice front-end unit bench, every run
     - The visits at the memory models: the word address kept through a held period, the banks left dropped, frame
       507 taken and visited only in the 64th held period in a row, and two visits of a word (the walk's write
       counted as one) within 16,778,230 cycles, or 263,158 with no held period between, as is every word's age at
       each period start. ``scrub`` and ``sustained`` load one bank for 130 and 126 periods, and ``hold_round`` for a
       whole round of held addresses (16,388 periods), in which every word must be replaced
     - ``scrub``, ``sustained`` and ``hold_round`` fail
   * - Slice bench, every run
     - The frames of its three models (scrub frames, migration start, release schedule) and the visit bound on the
       visits derived from the credits. ``throughput`` ends with 65 periods of two banks, where no frame may be
       lost at the ports, and 129 periods each of flows of one bank and of one flow, where frames are lost exactly
       in the 64th and 128th period, 65,536 cycles apart (Slice bench, section Runs)
     - ``throughput``, ``coarse``, ``scrub``, ``bypass`` and ``rated`` fail
   * - Top bench, ``rate_write``
     - The RATE_FLOW response with frame 507 ordinary in the first 63 periods of a one-bank fill of slice 1 and the
       scrub's in the 64th (Rate write response), and the ID register's revision 0x02 in every run that reads it
     - ``rate_write``, ``axi_regs``, ``reset_alone``, ``reset_all`` and ``reset_xfer`` fail
   * - Reference model, unit checks
     - ``scrub_frame`` counts full periods in a row, and ``visit_bound`` gives both bounds
     - Four of the new cases fail with release 2.0's rule

The visits themselves are seen only by the unit bench. The slice and top benches see a held period only through
the frames that it leaves to the traffic, so a front end that advances the address after a held period passes both,
and fails the unit bench (runs: Scrub hold). At the slice ports such a skip would show only about 2\ :sup:`32` ns
after the skipped word was written, 16.8 million cycles at the fastest step, which no run can afford (runs: Slice
bench checks for enable faults).

Release at the slice ports
--------------------------

The slice bench holds every release of the slice to the cycle with its release schedule model, which keeps the
structure of the RTL. Two further items judge the release from the interface document alone (Slice bench, section
Release schedule check):

.. list-table::
   :header-rows: 1

   * - Check or run
     - What it holds the slice to
     - Seen failing on
   * - Release schedule check, every run of the slice bench
     - The release rules of the interface (Release timing): not before the slot, a credit held, the spacing, flow,
       slot and list order, *d* + 2 for a slot that comes due after a quiet spell, 14 cycles plus the allowance for
       migration starts from a release to the next due descriptor, 3 cycles from a credit pulse, and every
       descriptor released by the end of the run
     - Six copies of the release with one fault each, every one in at least four runs (runs: Release schedule check)
   * - ``search`` run of the slice bench
     - A slot due while record M migrates, reached only through a full search that sees the migration's openings,
       leaves in *d* + 2 (design review row D11)
     - A copy of the release that drops a full search for any opening and keeps the new switch rule, where the slot
       leaves 96 cycles after it came due

Enable faults at the slice ports
--------------------------------

A register that loads when it should hold, or holds when it should load, shows at the slice ports only where the
bench compares an output in the cycles that the fault changes. Three checks of the slice bench were added for such
faults (Slice bench, sections Checks and Runs):

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds the slice to
     - Seen failing on
   * - Release port held, every run
     - ``rel_data`` and ``rel_time`` keep the last release's 96 bits in every cycle without one (Slice, the release
       register)
     - The release register loading in every cycle, which passed every run before
   * - Rate forwarding, ``basic``
     - A descriptor issued 2 or 4 cycles behind a rate write of its flow takes the new per-byte time
     - Either forwarding select held off, which passed every run before, because the bench used to send a
       descriptor only after the write's ``cfg_credit``, 6 cycles or more behind it
   * - Rate kept by the scrub, ``scrub``
     - A stale word that the scrub replaces keeps its per-byte time
     - The scrub word's rate field never loaded, or loaded in every cycle, both of which passed every run before

The faulty copies are planted by ``signoff run signoff/pcr_slice_c32_faults.toml --only faults`` (runs: Slice bench
checks for enable faults). The event ``evt_release`` is counted, within 2 of the releases in every cycle and exactly
after every drain, but not timed to the cycle.

Enable faults at the top's ports
--------------------------------

The register model, the AXI handshake checks, the tie rotation between the slice pairs, the divider strobes and the
counter carry were added so that a register that keeps its value where it should load, or loads where it should keep
it, fails the bench in every unit of the top. ``signoff/pcr_top_c32_faults.toml`` lists twelve faulty copies of the
RTL (``tests/faults/top_*.patch``), each with one enable held off or on, and each fails at least one run. All but
``top_axi_bvalid_off`` passed the bench before these checks (runs: Top bench checks for enable faults).

AXI reset at a commit edge
--------------------------

The top bench cannot place a reset inside a setup window, so ``tests/check_axi_reset_edge.sh`` runs a small bench of
its own on the top's RTL in the four-state simulator. It writes TIME_INCR and issues a PLL_DIV write and read, and
forces the AXI reset synchronizer's output unknown from 100 ps before the commit or issue edge to 100 ps after it,
then holds the reset for 10 AXI cycles. The load enables of TIME_INCR and of the request toggle and its payload must
be known 50 ps before the edge, TIME_INCR must read back old or new, and a flipped toggle must carry its own access's
payload. The script also runs the bench on a copy in which the AXI slave reads the synchronizer's output, which must
fail as recorded (runs: AXI reset at a commit edge).

Limits
------

The order across slices is checked only in the egress order part of the
``latency`` run, because elsewhere the release times are known only as bounds.
Lateness is checked only by the latency figure and by
each run's drain limit, so a descriptor that leaves late by less than the drain
limit passes. Scan mode is held off, TIME_INCR changes only across a core
reset, and the scrub's visit interval is not measured. Cases with a long egress
stall hold descriptors back at ingress on purpose, and those descriptors are
checked against the model's lower bound only.

Because TIME_INCR changes only across a core reset, a retiming register of
TIME_INCR in the time base that loads only in core reset passes the bench.
``egress_data`` is not compared while ``egress_valid`` is low, which the
interface leaves open. STATUS bit 2 is read only as 0, because the slave serves
no read while a RATE_FLOW write is outstanding. Only INGRESS_COUNT and
EGRESS_COUNT reach their high halves, so the carry of the sixteen slice counters
is not exercised. Registers that load in cycles in which nothing reads them
(the ingress queues at a free entry, ``ins_data`` and the rate-write payload
toward a slice without their valid) cannot be seen at the ports at all.

The top bench does not check the release of a slot that comes due within 16
cycles of another release of its slice to the cycle. The slice bench does: its
release schedule model gives the cycle of every release, insertion and migration
of the slice from the bench's inputs, and every run compares them exactly (Slice
bench, section Release schedule model). Because that model keeps the RTL's
structure, the bench's release schedule check judges the same releases again
from the interface's rules at the ports. The reference model gives the departure
rule, the placement and the bounds on M, ``last`` and the migration time, and has
no model of the release's search chain, lookahead or prefetch queue.

One-entry slots in a row are released at one a frame, which the slice bench's
slot train checks. With gaps of one to six empty slots between them, a variant
of that phase, run by hand and not kept, released 120 such slots at one every
14 to 15 cycles. The slice's release schedule explains it: once the walk has
entered a one-entry slot through a full search, the slot closes one cycle before
the lookahead has the next slot ready, so each following one-entry slot also
needs a full search (14 cycles). The lookahead's chain of searches does find one
slot every two cycles, but it restarts with each walk that begins with a full
search. After a long stall the same gaps drain at 2.3 cycles a release, as the
``basic`` run of the slice bench measures.

In release 1.1 the slice dropped every full search and held its switches
while a migration moved entries into empty fine slots, so a slot that came due
then waited for the migration to end. The slice bench's ``starve`` run found
this, with the second of two one-entry slots released 97 cycles after it came
due where the exact latency check requires 2. The release now keeps a search
whose result lies before every slot opened during it, ``starve`` releases the
slot after 2 cycles, and the run is in the slice's sign-off run list (runs:
Release starved by migration, Release during migration). ``starve`` reaches its
second slot by a switch, and the slice bench's ``search`` run adds a slot that
only a kept full search reaches during the migration (runs: Release schedule check).

Mutants
-------

The mutant check of ``pcr_top`` (seed as configured) runs these benches with one mutant at a time. The
``records`` run catches the coarse record heads written on the wrong appends (slices 0 and 2), the release that
ignores slots opened by the migration (slice 1) and, in its migration beside a competing release, the walker's
refusal flag of slice 1 never set (an offer waits 43 cycles). The rate load catches the ingress taking one RATE_FLOW
write again in every cycle until its response, and the response time of every RATE_FLOW write catches the flow-state
walk of slice 1 flagged as ended one cycle after its reset (``axi_bvalid`` two cycles late). With them the check
catches 26 of 30 mutants of the draw over all modules (bar 26) and 16 of 20 in control logic (bar 14).

With 32 coarse slots the draw holds records 45 and 46, which the records run used only once until its third round
was added. That round catches the control mutants of the nonempty flag of record 46 of slice 1 and of record 45 of
slice 3 (never cleared after it migrates), and the check again catches 26 of 30 and 16 of 20 (runs: Horizon edges
at 32 slots). The control survivors 108 and 111 of the draw at 32 slots are argued in the run record Top bench
checks for enable faults: 108 reads the head register file in reset, whose data the release uses only after a read
of its own, and 111 releases a slot opened behind a search one search later, a cycle that the ports do not bound. The
third, 98 (no refill from the free list in one bank of slice 0), is caught by the last held backlog of the
``review`` run, and the check catches 26 of 30 and 17 of 20 (``build/mut_top2``).

At release 2.1 (``signoff run signoff/pcr_top_c32.toml --release -j 4 --out build/so_top_rel``) the check again
catches 26 of 30 and 16 of 20, with the same survivors as at release 2.0 (0, 22, 23 and 27 over all modules, 91, 98,
108 and 111 in control logic). Lines and branches are 98.0 % and 97.3 %, and the twelve runs take 10.3 s of
simulation.

The check reads the RTL without its assertions, so an assertion cannot catch a mutant there. Where a survivor is
claimed to change no output or to need an event that no legal stimulus makes, the invariant behind the claim is an
assertion in the slice RTL, armed in every run of this bench and of the slice bench, in Verilator and in the
four-state simulator. The groups are named below and described with the slice bench (Slice bench, section Mutants
left). These four survive the draw over all modules:

* The coarse record head written when another record is appended to (slice 2, record 15). The mutant writes the
  head of an empty record whenever the record's clock runs and the append's half selects the record. The clock runs
  only in reset, on the record's own append and when the record finishes migrating, and a record that finishes is
  never empty. The mutant is equivalent. Kept by ``record invariants`` in ``pcr_coarse_wheel``.
* The release's ``skipped`` flag held at its reset value (slice 2). The flag is set only when an entry opens a
  slot earlier than a walk that has released from its slot. An insertion cannot do so, because the release does
  not start a slot while an insertion in stage 0 or 1 targets an earlier one and the cursor never moves back, and
  the migration writes only half M, whose slots are not released until it has finished. Kept by ``walk
  invariants`` in ``pcr_release``, which asserts that no head insertion or migration opens a slot earlier than a
  walk slot that has released. Coverage agrees, because the line that sets the flag is never reached. The same
  assertion stands for the control draw's survivor that inverts ``direct_load`` in the skip condition, which
  differs from the design only on the same event.
* A link queue write of slice 2 put into the wrong bank's fourth entry. It needs four link writes queued in one
  bank. The insertion starts in cycle B and the walker issues in cycle A only while every queue holds at most one
  write, and each queues its link write two cycles later. A freed pointer joins its list only while its bank
  holds at most one, and at most one write is queued a cycle. The walker's read, the only one in cycle A, also
  needs that room, so in a cycle A every bank that holds two or more writes drains one. Only the release's read in
  cycle B can hold a bank back, so a bank holds at most three. In the runs of both benches no bank holds more than
  two, and none holds four even with the room check removed from a copy of the RTL. Kept by ``queue invariants``
  in ``pcr_desc_store``: no bank ever holds four.
* The free-list refill taking the bypass data of the wrong bank (slice 2). A refill read is requested only while
  its bank's queue is empty, and its bypass match is taken in the same cycle, so the bypass never hits on a refill
  and its data is never used. The mutant is equivalent. Kept by ``queue invariants``: a finished refill never
  takes the bypass.

The slice level is judged at a release on the slice bench alone, which is the
slice's design bench, and this bench is its extra bench. In the whole run
``slice_final_6`` of release 1.1 the slice bench catches 24 of 30 mutants over
all modules (bar 26) and 16 of 20 in control logic (bar 14), and this bench
adds none. The slice bench's rate write timing catches the scrub frame never
chosen and the frame counter reset to 2, which only this bench's rate write
response caught before. Its cursor-lag phase catches the missing hold for an
insertion bound for an earlier slot, and its slot train the lookahead's switch
on close turned off. Since that run the slice bench has gained its migration
start model, which catches the start hold judged on the departure's half, and
its release schedule model, which also catches the fine-wheel search mask and
the control survivor that searches every empty result again
(``search_closed`` held high). In the whole sign-off run ``slice_final_7`` of
release 1.2 the slice bench catches 27 of 30 and 17 of 20, above both bars.
The survivors, three over all modules and three in control logic, are given
with the slice bench (Slice bench, section Mutants left).
At release 2.1 the slice bench alone catches 27 of 30 and 17 of 20 (``build/so_slice_rel``), once its ``bypass``
run had been given a second pass for a mutant of the link bypass that the new frame schedule had let survive (Slice
bench, sections Mutants left and Release 2.1).
With its checks for enable faults the slice bench alone again catches 27 of 30 and 17 of 20
(``build/own_enable2``), and each of the six survivors, 29, 32 and 33 over all modules and 93, 98 and 111 in control
logic, is argued there to change no output (runs: Slice bench checks for enable faults).

Running
-------

The sign-off command builds and runs the bench from the configuration in
``designs/pcr_top.json``, which must list ``tests/cases`` among the bench's
data, because the bench reads its vectors from there relative to the project
root. An extra bench has no data entry, so as the slice's extra bench it relies
on its runs starting in the project root, which its repeat commands show
(each changes to the project root first). Without ``tests/cases`` those runs
fail with "no case in". The vectors are checked with::

    python3 model/check_cases.py
    python3 model/check_cases.py --self-test

Each run is one plusargs entry, such as ``+test=workload``, with ``+seed=N`` for
the random runs and ``+watchdog_us=N`` for the watchdog (400 us of simulated
time by default). The last line of a passing run is ``BENCH PASS``. Errors
are printed as ``ERROR`` lines, and a failing run ends with ``BENCH FAIL`` and
``$error``. The run stops after 20 errors.
