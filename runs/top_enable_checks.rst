Top bench checks for enable faults
==================================

Release 3.0 is a power release. It will change register enables and clock gates in the top, after the top bench has
been frozen, so the bench must already fail when a register keeps its value where it should load, or loads where it
should keep it. The bench was read unit by unit against the interface document for the cycles in which each unit's
outputs reach the top's ports, and checks were added to the existing twelve runs where a faulty enable could pass.
The RTL was not changed.

Each added check was first given faulty copies of the RTL with one enable held off or held on
(``tests/faults/top_*.patch``, listed in ``signoff/pcr_top_c32_faults.toml``). The copies were run against the bench
as it stood at 70ecd09 (``build/faults_old`` of a clean clone of that commit for ten of them, a local Verilator build
of all twelve runs for the other three), then against the bench with the checks at 0d626c1 (``build/faults_top2``) and again at a4ecb6b
(``build/faults_top3``), with the same runs and error lines.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Unit
     - Compared at the ports, and when
     - Added
     - What can still escape, and why
   * - Ingress and link queues
     - Every accepted descriptor's 64 bits at the egress, once and in flow order. ``ingress_ready`` low in reset and
       for 256 cycles after it. ``ingress_data`` is random while ``ingress_valid`` is low. Acceptance in the scheduled
       cycle (``latency``), within 4 cycles (rate load, ``rated``, migration under stall) and by the drain limit
       elsewhere.
     - Nothing. Every held-off enable of the path loses or corrupts a descriptor, and the queues' credit counts are
       covered by the acceptance bounds.
     - A queue write at the free entry, ``ins_data`` and the rate-write payload toward a slice loaded without their
       valid. Nothing reads them in those cycles, so they cannot be seen at the ports.
   * - Time base
     - ``now`` only through departures: not early, flow order, the model's bounds in the vector cases, the latency
       figure and the drain limits. TIME_INCR from 1/1024 ns to 64 ns a cycle.
     - Nothing.
     - A TIME_INCR retiming register that loads only in core reset, because the bench changes TIME_INCR only across a
       core reset.
   * - Egress merge
     - Every beat's whole data against the scoreboard. ``egress_valid`` and ``egress_data`` held while
       ``egress_ready`` is low. Earliest first and tie rotation within each slice pair in the egress order part.
     - Tie rotation between the two pairs at the final merge (``latency``).
     - ``egress_data`` while ``egress_valid`` is low, which the interface leaves open.
   * - AXI registers
     - Each register read back after its own writes, reset values, responses of every kind.
     - The register model: all registers read after every write of ``axi_regs`` and after every reset and relock,
       all 32 bits, with zero reads placed behind nonzero ones, SLVERR reads compared with 0, and address-first and
       data-first writes to another register than the write before. Payload scrambled while its valid is low,
       ``axi_rready`` and ``axi_bready`` withheld 1 to 4 cycles in ``axi_regs`` with the response held, and
       ``axi_bvalid`` and ``axi_rvalid`` only while a transaction is outstanding (every run).
     - STATUS bit 2 is read only as 0, because no read is served while a RATE_FLOW write is outstanding.
   * - Counters
     - INGRESS_COUNT, EGRESS_COUNT, SLICEn_INSERT and SLICEn_RELEASE exactly after every drain, MIGRATE and CLAMP
       between the certain and possible counts, cleared by a core reset, SLVERR while initializing.
     - INGRESS_COUNT and EGRESS_COUNT rest at 0xFFFF and carry into their high halves (``rate_write``).
     - The carry of the sixteen slice counters, none of which reaches 65,536 events in a run.
   * - Clocking and PLL control
     - Forwarded clocks without short pulses, the relock pause, PLL_DIV read back after a full write, reset values
       after a reference reset, STATUS lock.
     - PLL_DIV writes with one byte strobe each, and the periods of ``clk_core_out`` and ``clk_axi_out`` after every
       relock against 10 ns x ``out_div`` / ``fb_div`` (``relock``).
     - Scan mode, which every run holds off.

The review run also ends with a second held backlog of 832 descriptors a slice, more than three of the four banks of
a slice hold, so every bank must refill from its free list. It answers a survivor of the mutant check (below) and is
not an enable check of the top.

Faults
------

``signoff run signoff/pcr_top_c32_faults.toml --only faults -j 3 --out build/faults_top3`` at a4ecb6b: faults
passed 12 of 12 in 364 s. The error line is the first of the run that the check reports. The old bench is the one at
70ecd09.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 40 20

   * - Patch
     - Enable
     - Caught by
     - First error line
     - Old bench
   * - ``top_egress_favour_off``
     - off
     - ``latency``
     - egress order: slices 0 and 1 went first at two ties with the other pair in a row (6 ns)
     - passes
   * - ``top_egress_favour_on``
     - on
     - ``latency``
     - egress order: slices 0 and 1 went first at two ties with the other pair in a row (6 ns)
     - passes
   * - ``top_axi_rdata_off``
     - off
     - ``reset_alone`` (also ``axi_regs``, ``relock``, ``reset_all``)
     - counter read while initializing: response 2, data 00000003, SLVERR and 0 expected
     - passes
   * - ``top_axi_rate_time_on``
     - on
     - ``axi_regs``
     - read of 010: 00000000, expected 007734ef
     - passes (local run)
   * - ``top_axi_awaddr_off``
     - off
     - ``axi_regs``
     - read of 010: 007734ef, expected 0055aa55
     - passes (local run)
   * - ``top_axi_araddr_on``
     - on
     - ``workload`` and every other run
     - read of 140: 00000000, expected 00002b38
     - passes
   * - ``top_axi_rready_on``
     - on
     - ``axi_regs``
     - axi_rvalid dropped or axi_rdata or axi_rresp changed while axi_rready was low
     - passes
   * - ``top_axi_bvalid_off``
     - off
     - ``workload`` and every other run
     - RATE_FLOW write taken in cycle 295 (frames from 268): axi_bvalid rose in cycle 289, expected 315
     - fails in every run (local run)
   * - ``top_pll_out_div_off``
     - off
     - ``relock``
     - PLL_DIV 00000310: clk_core_out period 1.250 ns and clk_axi_out 2.500 ns, 1.875 ns and 3.750 ns expected
     - passes
   * - ``top_pll_fb_div_on``
     - on
     - ``relock``
     - PLL_DIV 00000310: clk_core_out period 1.500 ns and clk_axi_out 3.000 ns, 1.875 ns and 3.750 ns expected
     - passes
   * - ``top_counter_carry_off``
     - off
     - ``rate_write``
     - read of 140: 00000003, expected 00010003
     - passes
   * - ``top_counter_carry_on``
     - on
     - ``rate_write``
     - read of 140: 0068ffff, expected 0000ffff
     - passes

The faults run on the old bench (``build/faults_old``) passed 1 of 10: nine copies passed every run. The tenth was a
first version of ``top_axi_rate_time_on`` in which TIME_INCR writes also loaded RATE_TIME. The old ``rated`` run
already caught it (descriptor 44639108000035a8 left early: now 6240 ns, slot start 20480 ns), so the patch was
replaced by RATE_TIME loaded on writes answered with SLVERR or DECERR, which the old bench passes.

The payload scrambling and the R and B stalls find loads in the wrong cycle. An enable of those registers held off
fails at the first transfer that needs it, so the held-off fault of that check, ``top_axi_bvalid_off``, was already
caught by the old bench through the RATE_FLOW response time, and is listed to show that the new check
(``axi_bvalid high with no write outstanding``) fails on it too.

Survivors
---------

The mutant check of the main line (26 of 30 over all modules, 16 of 20 in control logic) left eight survivors, all in
slice modules. The draw comes from each expression's text and the RTL is unchanged, so the same mutants were drawn
again.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Mutant
     - Change
     - Verdict
   * - 0 (all)
     - rtl/slice/pcr_coarse_wheel.sv:280: u_slice2.u_coarse_wheel.ins_append stuck at 1 in 'ins_append &&
       record_ins == RECORD_BITS'(record)', in the logic of u_slice2.u_coarse_wheel.g_record[15].head_dep
     - Equivalent. The record's head is written only while its clock runs, which is in reset, on its own append and
       when it finishes migrating, and a record that finishes is never empty (Verification, section Mutants).
   * - 22 (all)
     - rtl/slice/pcr_release.sv:405: u_slice2.u_coarse_wheel.rst stuck at 1 as the condition of 'if (rst) begin',
       in the logic of u_slice2.u_release.skipped
     - Equivalent. ``skipped`` is set only when an entry opens a slot earlier than a walk that has released, which
       neither an insertion nor a migration can do, so the flag never leaves its reset value.
   * - 23 (all)
     - bit 0 of a constant inverted in 'memwr_v2', in the logic of u_slice2.u_desc_store.queue_data (Yosys's
       $memwr_v2, pin ADDR, bit 0 of 2)
     - Equivalent. It moves only the fourth entry of a bank's link write queue, and a bank holds at most three.
   * - 27 (all)
     - rtl/slice/pcr_desc_store.sv:340: bit 0 of a constant inverted in 'refill_hit_data[bank]', in the logic of
       u_slice2.u_desc_store.refill_link (Yosys's $memrd_v2, pin ADDR, bit 0 of 2)
     - Equivalent. A refill is requested only while its bank's queue is empty, so its bypass never hits and the
       bypass data is never used.
   * - 91 (control)
     - rtl/slice/pcr_release.sv:274: u_slice0.u_release.direct_load inverted in '!direct_load', in the logic of
       u_slice0.u_release.skip_event
     - Equivalent. It differs from the design only on the event behind mutant 22, which does not occur.
   * - 98 (control)
     - rtl/slice/pcr_desc_store.sv:160: '!(staging_to_list && staging_bank == 2'(bank))' inverted, in the logic of
       u_slice0.u_desc_store.refill_read
     - Caught by ``review`` (``build/mut_top2``: deep backlog: 3205 of 3328 descriptors accepted with the egress
       held). The inverted term asks for a full recycle buffer where the refill asks for one that holds at most
       one pointer, so the bank never refills from its free list. In the old review run every allocation after the
       lists filled came with the egress running, and the freed pointers kept the recycle buffers supplied. A last
       held backlog of 256 entries a slice still passed in the check's first run (``build/mut_top_first``), because
       the mutant acts in one bank's copy of the unrolled loop and the other banks supplied the entries. With 832,
       more than three banks hold, a copy of the RTL without the refill in bank 0 of every slice stops at the same count.
   * - 108 (control)
     - rtl/slice/pcr_fine_wheel.sv:165: the value after 'if (rst) begin' stuck at 1, in the logic of
       u_slice3.u_fine_wheel.head_re
     - Equivalent. The head register file is read in every reset cycle, which loads only its output and its
       bypass registers. The release uses the head read data only in the cycle that ``head_pending[1]`` or
       ``head_ahead[1]`` marks, two cycles after a read it requested itself, and both are cleared in reset. That
       read loads the output and the bypass registers again, so no output can differ.
   * - 111 (control)
     - rtl/slice/pcr_release.sv:207: u_slice0.u_release.ins_before_position stuck at 0
     - Undecided at the top. While the release searches, a head insertion behind the search position is no
       longer loaded directly. The position moves back to the opened slot in both designs (``position_next``), the
       search result at or after the opened slot is dropped (``open_found``), and the next search finds the slot, so
       the slot is released one search later. The top bench bounds a descriptor placed after its
       slot came due only by the drain limit, and the interface gives no cycle for it at the ports. The slice
       bench's release schedule model is where such a cycle is compared.

Mutants 0, 22, 23, 27 and 91 are each kept by an assertion in the slice RTL (``record invariants``, ``walk
invariants`` and ``queue invariants``), armed in every run of both benches (Verification, section Mutants).

Figures
-------

``signoff run signoff/pcr_top_c32.toml --only coverage,mutants -j 4 --out build/mut_top2`` at a4ecb6b, against
the main line's run (``build/own30_top`` of the main line):

.. list-table::
   :header-rows: 1

   * - Figure
     - Main line
     - a4ecb6b
   * - Mutants, all modules (bar 26 of 30)
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic (bar 14 of 20)
     - 16 of 20
     - 17 of 20
   * - Lines
     - 98.0 %
     - 98.0 % (1,677 of 1,711)
   * - Branches
     - 97.3 %
     - 97.3 % (710 of 730)
   * - Simulation of the twelve runs
     - 10.0 s (``build/base_bench``)
     - 13.0 s (``build/bench_final2``)

The survivors left are 0, 22, 23 and 27 over all modules and 91, 108 and 111 in control logic, as argued above.
The simulation time was measured while the slice bench's faults run shared the machine. The ``latency`` run, whose
simulation changed only in the checks after its drain, took 1.00 s there against 0.59 s in ``build/base_bench``, so
part of the growth is load. On a quiet machine the runs with the checks and a 256-entry last backlog took 11.7 s
(``build/bench_final``). ``rate_write`` grew from 2.8 s to 3.4 s and ``review`` from 0.8 s to 1.5 s, and the
``workload`` run kept its figures (``FIGURE cycles 17969``, 1,000 and 999 descriptors in 1,000 cycles).

Before the last change to ``review`` the same check (``build/mut_top_first``, at 0d626c1) also gave 26 of 30 and
16 of 20, with 98 alive.

Gate-level runs
---------------

Sign-off's gate-level runs of the bench on the synthesis of the main line's RTL (``make gatesim-synth``, the placed
netlist standing in for the final one) failed every run from the all-ones start at a4ecb6b, 0 of 24 items::

    fail synth/test=workload: fails from ones: BENCH FAIL 2 errors in workload, after: ERROR     0.000 ns cycle 0:
    axi_bvalid high with no write outstanding

The check of responses outside a transaction judged ``axi_bvalid`` and ``axi_rvalid`` while the reset pins still
stood at their initial high, before any reset had acted, and a gate-level start leaves the response registers at any
value. The check now starts once both ``axi_rst_n`` and ``ref_rst_n`` have been asserted. At 39b2832 the twelve runs
pass on the RTL and sign-off's gate-level runs pass 24 of 24 items on the synthesis in 120 s.

Not checked
-----------

* TIME_INCR written without a core reset, so a retiming register that loads only in core reset passes.
* The carry of the sixteen slice counters, STATUS bit 2 read as 1, and ``egress_data`` while ``egress_valid`` is low.
* Enables that load where nothing reads (the ingress queues, ``ins_data`` and the rate-write payload toward a slice),
  which no bench can see at the ports.
* The unit benches of ``tests/unit/top`` were not run, because they were not touched.
* Three copies (``top_axi_rate_time_on``, ``top_axi_awaddr_off``, ``top_axi_bvalid_off``) were run against the old
  bench in a local build of all twelve runs, not in a faults run.
