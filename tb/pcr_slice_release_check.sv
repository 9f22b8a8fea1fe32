`timescale 1ns / 1ps

module pcr_slice_release_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        ins_valid,
  input  logic [63:0] ins_data,
  input  logic        ins_credit,
  input  logic        evt_insert,
  input  logic [39:0] now,
  input  logic        rel_valid,
  input  logic [63:0] rel_data,
  input  logic [31:0] rel_time,
  input  logic        rel_credit
);

  localparam int HISTORY = 65536;
  localparam int WINDOW = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int CREDITS = 8;

  // bounds of the interface's release timing
  localparam int DUE_TO_RELEASE = 2;
  localparam int FIRST_INSERT_LEAD = 3;
  localparam int FIRST_QUIET = 16;
  localparam int COARSE_QUIET = 512;
  localparam int SEARCH_INTERVAL = 14;
  localparam int CUT_CYCLES = 3;
  localparam int CREDIT_TO_RELEASE = 3;

  // insertion schedule: stage 0 four cycles before evt_insert, the cursor from the now two cycles before stage 0
  localparam int CURSOR_LAG = 6;
  localparam int HOLD_REACH = 3;
  localparam int KNOWN_LEAD = 2;

  typedef struct {
    longint slot;
    longint seq;
    int     cycle;
    logic [63:0] data;
  } mark_t;

  typedef struct {
    int     due;
    int     cycle;
    longint slot_end_ns;
    longint sent_before;
    int     waiting;
    longint seq;
    logic [63:0] data;
  } first_t;

  int     cycle;
  int     errors;
  bit     armed;
  bit     running;
  int     origin;

  // time base and credits
  longint now_abs;
  logic [39:0] now_previous;
  longint now_ring [HISTORY];
  longint m_low_ring [HISTORY];
  longint m_low;
  int     pulses;
  int     pulses_ring [4];
  int     releases;
  int     credit_count;
  int     no_credit_last;

  // descriptors since rst, by the order in which they were sent
  longint sent;
  longint issued;
  longint inserted;
  longint released;
  longint seq_of [logic [63:0]];
  longint flow_queue [1024][$];
  int     issue_cycle [WINDOW];
  int     insert_cycle [WINDOW];
  longint cursor_slot [WINDOW];

  // releases
  int     last_release;
  int     before_last_release;
  mark_t  marks [$];
  first_t firsts [$];

  // counts over the run
  int     checked_releases;
  int     checked_firsts;
  int     checked_intervals;
  int     checked_credit_returns;
  int     widest_interval;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: release check: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d release check errors", errors);
      $error("stopped after %0d release check errors", errors);
      $finish;
    end
  endfunction

  function automatic longint now_at(int at);
    if (at < origin) begin
      return 0;
    end
    return now_ring[at % HISTORY];
  endfunction

  function automatic longint m_low_at(int at);
    if (at < origin) begin
      return 2;
    end
    return m_low_ring[at % HISTORY];
  endfunction

  function automatic longint half_of(longint time_q8);
    return time_q8 >>> 21;
  endfunction

  function automatic longint slot_of(longint time_q8);
    return time_q8 >>> 14;
  endfunction

  function automatic longint slot_start(longint slot);
    return slot <<< 14;
  endfunction

  function automatic string name(logic [63:0] data, longint seq);
    if (seq < 0) begin
      return $sformatf("flow %0d handle %h", data[61:52], data[35:0]);
    end
    return $sformatf("flow %0d handle %h (sent %0d)", data[61:52], data[35:0], seq);
  endfunction

  // first cycle at which the driven now reached a time, or origin - 1 once that lies beyond the history
  function automatic int reached(longint time_q8, int by);
    int low;
    int high;
    int middle;
    low = origin > by - HISTORY + 1 ? origin : by - HISTORY + 1;
    high = by;
    if (now_at(high) < time_q8) begin
      return by + 1;
    end
    if (now_at(low) >= time_q8) begin
      return low == origin ? origin : origin - 1;
    end
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      if (now_at(middle) >= time_q8) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    return high;
  endfunction

  function automatic bit key_before(longint slot_a, longint seq_a, longint slot_b, longint seq_b);
    return slot_a < slot_b || (slot_a == slot_b && seq_a < seq_b);
  endfunction

  // search starts that can fall between two cycles, from the rise of M (at most half(now) + 2)
  function automatic int starts_between(int from, int to);
    longint count;
    count = half_of(now_at(to)) + 2 - m_low_at(from);
    return count < 0 ? 0 : int'(count);
  endfunction

  function automatic int interval_bound(int cuts);
    int bound;
    bound = SEARCH_INTERVAL + CUT_CYCLES * cuts;
    return bound + bound % 2;
  endfunction

  function automatic void clear();
    running = 1'b0;
    origin = 1 << 30;
    now_abs = 0;
    now_previous = 40'd0;
    m_low = 2;
    pulses = 0;
    pulses_ring = '{default: 0};
    releases = 0;
    credit_count = CREDITS;
    no_credit_last = -(1 << 30);
    sent = 0;
    issued = 0;
    inserted = 0;
    released = 0;
    seq_of.delete();
    foreach (flow_queue[f]) begin
      flow_queue[f].delete();
    end
    last_release = -(1 << 30);
    before_last_release = -(1 << 30);
    marks.delete();
    firsts.delete();
  endfunction

  // the first release of a slot under the interface's rules, judged once every descriptor waiting beside it is out
  function automatic void judge_first(first_t first);
    checked_firsts++;
    if (first.cycle != first.due + DUE_TO_RELEASE) begin
      fail($sformatf("%s released in cycle %0d, its slot came due in cycle %0d and the interface gives d + 2",
                     name(first.data, first.seq), first.cycle, first.due));
    end
  endfunction

  function automatic void settle_firsts(longint seq, longint dep_ns);
    int i;
    i = 0;
    while (i < firsts.size()) begin
      if (seq < firsts[i].sent_before) begin
        if (dep_ns < firsts[i].slot_end_ns) begin
          firsts.delete(i);
          continue;
        end
        firsts[i].waiting--;
        if (firsts[i].waiting == 0) begin
          judge_first(firsts[i]);
          firsts.delete(i);
          continue;
        end
      end
      i++;
    end
  endfunction

  function automatic void release_seen(int r);
    longint seq;
    longint now_ns;
    longint dep_ns;
    longint slot;
    longint slot_high;
    bit     fine;
    int     w;
    int     low;
    int     high;
    int     middle;
    int     due;
    int     quiet;
    int     cuts;
    int     bound;
    int     pulse;
    first_t first;

    if (!seq_of.exists(rel_data)) begin
      fail($sformatf("released %s in cycle %0d, which was not sent since rst", name(rel_data, -1), r));
      return;
    end
    seq = seq_of[rel_data];
    seq_of.delete(rel_data);
    w = int'(seq % WINDOW);
    released++;
    checked_releases++;
    if (seq >= inserted) begin
      fail($sformatf("%s released in cycle %0d before its evt_insert", name(rel_data, seq), r));
      return;
    end

    // each flow in the order sent
    if (flow_queue[rel_data[61:52]].size() > 0 && flow_queue[rel_data[61:52]][0] != seq) begin
      fail($sformatf("%s released in cycle %0d ahead of the descriptor sent %0d of its flow", name(rel_data, seq), r,
                     flow_queue[rel_data[61:52]][0]));
    end
    foreach (flow_queue[rel_data[61:52]][i]) begin
      if (flow_queue[rel_data[61:52]][i] == seq) begin
        flow_queue[rel_data[61:52]].delete(i);
        break;
      end
    end

    now_ns = now_at(r) >>> 8;
    dep_ns = now_ns + longint'($signed(rel_time - now_ns[31:0]));
    slot = dep_ns >>> 6;
    slot_high = cursor_slot[w] > slot ? cursor_slot[w] : slot;
    fine = half_of(dep_ns <<< 8) <= half_of(now_at(issue_cycle[w] - 2));

    // not before its slot
    if (now_at(r - DUE_TO_RELEASE) < slot_start(slot)) begin
      fail($sformatf("%s released in cycle %0d before its slot: slot starts at %0d ns, now was %0d ns in cycle %0d",
                     name(rel_data, seq), r, slot << 6, now_at(r - DUE_TO_RELEASE) >>> 8, r - DUE_TO_RELEASE));
    end

    // a credit held in the cycle before
    if (credit_count < 1) begin
      fail($sformatf("%s released in cycle %0d with no release credit held in cycle %0d", name(rel_data, seq), r,
                     r - 1));
    end

    // two cycles apart, or one for the first two after a pause
    if (r - last_release == 1 && last_release - before_last_release < 2) begin
      fail($sformatf("%s released in cycle %0d, the releases before in cycles %0d and %0d", name(rel_data, seq), r,
                     last_release, before_last_release));
    end

    // slot order, and list order inside a slot, against every release since this descriptor could hold the slice
    low = 0;
    high = marks.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (marks[middle].cycle < insert_cycle[w] - HOLD_REACH) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    if (low < marks.size() && key_before(slot_high, seq, marks[low].slot, marks[low].seq)) begin
      fail($sformatf("%s (slot of %0d ns) released in cycle %0d, after %s (slot of %0d ns) in cycle %0d",
                     name(rel_data, seq), slot_high << 6, r, name(marks[low].data, marks[low].seq),
                     marks[low].slot << 6, marks[low].cycle));
    end
    while (marks.size() > 0 && key_before(marks[$].slot, marks[$].seq, slot, seq)) begin
      void'(marks.pop_back());
    end
    marks.push_back('{slot: slot, seq: seq, cycle: r, data: rel_data});

    // interval after the previous release, for a descriptor known and due by then
    if (fine && last_release >= origin && insert_cycle[w] <= last_release - KNOWN_LEAD
        && now_at(last_release) >= slot_start(slot_high)) begin
      cuts = starts_between(last_release - 1, r);
      bound = interval_bound(cuts);
      pulse = no_credit_last - 1;
      if (no_credit_last < last_release) begin
        checked_intervals++;
        widest_interval = r - last_release > widest_interval ? r - last_release : widest_interval;
        if (r - last_release > bound) begin
          fail($sformatf("%s released in cycle %0d, %0d cycles after the release before, known and due since then %s",
                         name(rel_data, seq), r, r - last_release,
                         $sformatf("(bound %0d with %0d migration starts)", bound, cuts)));
        end
      end else if (pulse + 1 >= last_release + bound) begin
        checked_credit_returns++;
        if (r != pulse + CREDIT_TO_RELEASE) begin
          fail($sformatf("%s released in cycle %0d, waiting only for the credit of the pulse in cycle %0d",
                         name(rel_data, seq), r, pulse));
        end
      end
    end

    // the first descriptor of a slot that comes due after a quiet spell
    settle_firsts(seq, dep_ns);
    due = reached(slot_start(slot), r);
    quiet = fine ? FIRST_QUIET : COARSE_QUIET;
    if (due >= origin && insert_cycle[w] <= due - FIRST_INSERT_LEAD && last_release < due - quiet
        && no_credit_last < due - quiet
        && (fine || now_at(due - COARSE_QUIET) >= (half_of(slot_start(slot)) - 1) <<< 21)) begin
      first = '{due: due, cycle: r, slot_end_ns: (slot + 1) << 6, sent_before: sent, waiting: int'(sent - released),
                seq: seq, data: rel_data};
      if (first.waiting == 0) begin
        judge_first(first);
      end else begin
        firsts.push_back(first);
      end
    end

    before_last_release = last_release;
    last_release = r;
    releases++;
  endfunction

  function automatic void observe(int at);
    longint seq;
    int     w;
    if (rst !== 1'b0) begin
      armed = armed || rst === 1'b1;
      clear();
      return;
    end
    if (!armed) begin
      return;
    end
    if (!running) begin
      running = 1'b1;
      origin = at;
      now_abs = longint'(now);
      now_previous = now;
    end

    // time base, unwrapped
    now_abs += longint'($signed(now - now_previous));
    now_previous = now;
    now_ring[at % HISTORY] = now_abs;

    if (ins_credit === 1'b1) begin
      if (issued >= sent) begin
        fail("ins_credit with no descriptor sent");
      end else begin
        w = int'(issued % WINDOW);
        issue_cycle[w] = at - 2;
        if (half_of(now_at(at - 4)) + 1 > m_low) begin
          m_low = half_of(now_at(at - 4)) + 1;
        end
        issued++;
      end
    end
    m_low_ring[at % HISTORY] = m_low;

    if (evt_insert === 1'b1) begin
      if (inserted >= issued) begin
        fail("evt_insert with no descriptor issued");
      end else begin
        w = int'(inserted % WINDOW);
        insert_cycle[w] = at;
        cursor_slot[w] = slot_of(now_at(at - CURSOR_LAG));
        inserted++;
      end
    end

    if (rel_valid === 1'b1) begin
      release_seen(at);
    end

    if (ins_valid === 1'b1) begin
      if (sent - released >= WINDOW) begin
        fail($sformatf("more than %0d descriptors in the slice", WINDOW));
      end
      seq = sent;
      w = int'(seq % WINDOW);
      seq_of[ins_data] = seq;
      flow_queue[ins_data[61:52]].push_back(seq);
      issue_cycle[w] = 1 << 30;
      insert_cycle[w] = 1 << 30;
      cursor_slot[w] = 0;
      sent++;
    end

    // credits: 8 after rst, one a release, one back from the second cycle after each pulse
    pulses += int'(rel_credit === 1'b1);
    pulses_ring[at % 4] = pulses;
    credit_count = CREDITS - releases + (at - 2 >= origin ? pulses_ring[(at - 2) % 4] : 0);
    if (credit_count < 1) begin
      no_credit_last = at;
    end
  endfunction

  function automatic void report();
    if (running && sent != released) begin
      fail($sformatf("%0d descriptors sent since rst were never released", sent - released));
    end
    $display("release check: %0d releases, %0d first releases held to d + 2, %0d intervals bounded %s, %0d errors",
             checked_releases, checked_firsts, checked_intervals,
             $sformatf("(widest %0d cycles), %0d credit returns", widest_interval, checked_credit_returns), errors);
  endfunction

  initial begin
    cycle = 0;
    errors = 0;
    armed = 1'b0;
    checked_releases = 0;
    checked_firsts = 0;
    checked_intervals = 0;
    checked_credit_returns = 0;
    widest_interval = 0;
    clear();
  end

  always @(posedge clk) begin
    cycle++;
    observe(cycle - 1);
  end

endmodule
