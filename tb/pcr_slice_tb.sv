`timescale 1ns / 1ps

module pcr_slice_tb;

  localparam int     MAX_DESC = 16384;
  localparam int     HISTORY = 8192;
  localparam int     INIT_CYCLES = 266;
  localparam int     MAX_ERRORS = 20;
  localparam int     TRAIN_CYCLES = 16;
  localparam longint NS = 256;
  localparam int     COARSE_SLOTS = 32;
  localparam logic [18:0] HORIZON_HALVES = 19'(2 * COARSE_SLOTS);

  localparam logic [23:0] RATE_QUARTER = 24'h004000;
  localparam logic [23:0] RATE_HALF = 24'h008000;
  localparam logic [23:0] RATE_ONE = 24'h010000;
  localparam logic [23:0] RATE_THREE = 24'h030000;
  localparam logic [23:0] RATE_EIGHT = 24'h080000;
  localparam logic [23:0] RATE_SLOWEST = 24'hFFFFFF;

  logic        clk;
  logic        rst;
  logic        ins_valid;
  logic [63:0] ins_data;
  logic        ins_credit;
  logic        cfg_valid;
  logic [9:0]  cfg_flow;
  logic [23:0] cfg_rate;
  logic        cfg_credit;
  logic [39:0] now;
  logic        rel_valid;
  logic [63:0] rel_data;
  logic [31:0] rel_time;
  logic        rel_credit;
  logic        evt_insert;
  logic        evt_release;
  logic        evt_migrate;
  logic        evt_clamp;
  logic        init_done;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  pcr_slice dut (
    .clk         (clk),
    .rst         (rst),
    .ins_valid   (ins_valid),
    .ins_data    (ins_data),
    .ins_credit  (ins_credit),
    .cfg_valid   (cfg_valid),
    .cfg_flow    (cfg_flow),
    .cfg_rate    (cfg_rate),
    .cfg_credit  (cfg_credit),
    .now         (now),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_time    (rel_time),
    .rel_credit  (rel_credit),
    .evt_insert  (evt_insert),
    .evt_release (evt_release),
    .evt_migrate (evt_migrate),
    .evt_clamp   (evt_clamp),
    .init_done   (init_done),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // release schedule model
  pcr_slice_schedule #(.RECORDS(2 * COARSE_SLOTS)) schedule (
    .clk         (clk),
    .rst         (rst),
    .ins_valid   (ins_valid),
    .ins_data    (ins_data),
    .cfg_valid   (cfg_valid),
    .cfg_flow    (cfg_flow),
    .cfg_rate    (cfg_rate),
    .now         (now),
    .rel_credit  (rel_credit),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_time    (rel_time),
    .ins_credit  (ins_credit),
    .evt_insert  (evt_insert),
    .evt_migrate (evt_migrate)
  );

  // release schedule check from the interface's rules
  pcr_slice_release_check release_check (
    .clk        (clk),
    .rst        (rst),
    .ins_valid  (ins_valid),
    .ins_data   (ins_data),
    .ins_credit (ins_credit),
    .evt_insert (evt_insert),
    .now        (now),
    .rel_valid  (rel_valid),
    .rel_data   (rel_data),
    .rel_time   (rel_time),
    .rel_credit (rel_credit)
  );

  // clock
  real period_ns;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // run state
  string  test_name;
  int     errors;
  int     cycle;
  int     epoch;
  bit     rst_level;
  bit     reset_seen;
  int     rst_rise_cycle;
  int     rst_fall_cycle;
  int     init_cycle;
  longint now_abs;
  longint now_step;
  longint now_history [HISTORY];
  int     pops_history [HISTORY];
  int unsigned random_state;

  // credits and the receive buffer
  int ins_credits;
  int cfg_credits;
  int rel_buffer;
  bit rel_hold;
  int pop_percent;
  int pops_total;
  int releases_total;
  int last_release_cycle;
  int buffer_full_cycle;
  int rate_issue_cycle;

  typedef struct {
    logic [63:0] data;
    int          earliest;
    int          cfg_need;
    bit          behind_rate;
  } ins_item_t;

  typedef struct {
    logic [9:0]  flow;
    logic [23:0] rate;
    int          earliest;
    int          ins_need;
    int          sent;
  } cfg_item_t;

  ins_item_t pending_ins [$];
  cfg_item_t pending_cfg [$];
  cfg_item_t cfg_wait [$];
  int        credit_wait [$];
  int        insert_wait [$];
  int        resolve_wait [$];

  // model of each flow
  longint      flow_last_lo [1024];
  longint      flow_last_hi [1024];
  int          flow_last_owner [1024];
  logic [23:0] flow_rate [1024];
  logic [23:0] flow_rate_sent [1024];
  int          flow_queue [1024][$];
  int          ins_pushed [1024];
  int          ins_credited [1024];
  int          cfg_pushed [1024];
  int          cfg_credited [1024];

  // model of each descriptor
  int          next_index;
  logic [63:0] desc_data [MAX_DESC];
  int          desc_epoch [MAX_DESC];
  int          desc_dispatch [MAX_DESC];
  int          desc_insert [MAX_DESC];
  longint      desc_now_lo [MAX_DESC];
  longint      desc_m_lo [MAX_DESC];
  logic [23:0] desc_rate [MAX_DESC];
  longint      desc_dep_lo [MAX_DESC];
  longint      desc_dep_hi [MAX_DESC];
  longint      desc_key [MAX_DESC];
  bit          desc_resolved [MAX_DESC];
  bit          desc_released [MAX_DESC];
  bit          desc_clamp_sure [MAX_DESC];
  bit          desc_clamp_maybe [MAX_DESC];
  bit          desc_coarse_maybe [MAX_DESC];
  bit          desc_exact [MAX_DESC];
  int          desc_offer [MAX_DESC];
  int          desc_release [MAX_DESC];
  int          rated_migrate [$];
  bit          rated_watch;

  int     half_count [longint];
  bit     unreleased [int];
  int     half_enter [longint];
  longint m_sure;
  longint quiet_half;
  int     quiet_since;

  // event counts of the current reset epoch
  int dispatched;
  int inserted;
  int released;
  int rel_pulses;
  int release_events;

  // release port as left by the last release since rst
  bit          port_loaded;
  logic [63:0] port_data;
  logic [31:0] port_time;
  int migrate_events;
  int clamp_events;
  int clamp_sure;
  int clamp_maybe;
  int coarse_sure;
  int coarse_maybe;

  // the scrub as the credits show the operations of each frame: banks left, periods held, word address and visits
  localparam int SCRUB_HOLD_LIMIT = 63;
  localparam int SCRUB_LAST_FRAME = 507;
  localparam int VISIT_BOUND = 16778230;
  localparam int VISIT_BOUND_SHARED = 263158;

  logic [3:0] scrub_left;
  int         scrub_next_frame;
  bit         scrub_took [int];
  int         scrub_frames;
  int         scrub_wait;
  bit         scrub_holding;
  int         scrub_address;
  int         scrub_stay;
  int         scrub_held;
  int         scrub_stays [$];
  int         scrub_stay_end [$];
  int         scrub_taken [$];
  int         visit_cycle [4][256];
  int         visit_held [4][256];
  int         visit_from;
  int         visit_longest;
  int         visit_longest_shared;

  // port view of the frames: descriptors sent, credits seen, and frames lost while a descriptor waited
  int sent_total;
  int credit_total;
  int sent_history [HISTORY];
  int credit_history [HISTORY];
  bit issue_history [HISTORY];
  bit lost_watch;
  int lost_frames [$];

  // run totals
  int exact_checks;
  int rate_checks;
  int rate_scrub_waits;
  int train_flow;
  int train_worst;
  int total_released;

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $error("stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic longint half_of(longint time_q8);
    return time_q8 >>> 21;
  endfunction

  function automatic longint maximum(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint minimum(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint now_at(int at_cycle);
    if (at_cycle < rst_fall_cycle) begin
      return 0;
    end
    return now_history[at_cycle % HISTORY];
  endfunction

  function automatic int pops_through(int at_cycle);
    if (at_cycle < rst_fall_cycle) begin
      return 0;
    end
    return pops_history[at_cycle % HISTORY];
  endfunction

  // departure rule, in the slice's own 40-bit Q32.8 arithmetic
  function automatic logic [39:0] departure(input logic [39:0] now_q8, input logic [39:0] last_q8,
                                            input logic [18:0] m, input logic [15:0] length,
                                            input logic [23:0] rate, output bit clamped);
    logic [39:0] product;
    logic [39:0] limit;
    logic [39:0] start;
    logic [39:0] result;
    logic [39:0] gap_now;
    logic [39:0] gap_limit;
    logic [39:0] gap_result;
    product = 40'((64'(length) * 64'(rate)) >> 8);
    limit = {m + HORIZON_HALVES, 21'd0};
    gap_now = last_q8 - now_q8;
    gap_limit = last_q8 - limit;
    start = (!gap_now[39] && gap_now != 40'd0 && gap_limit[39]) ? last_q8 : now_q8;
    result = start + product;
    gap_result = result - limit;
    clamped = !gap_result[39];
    if (clamped) begin
      result = {m + HORIZON_HALVES - 19'd1, 13'h1FFF, 8'h00};
    end
    return result;
  endfunction

  function automatic longint to_absolute(longint reference, logic [39:0] value);
    logic [39:0] gap;
    gap = value - reference[39:0];
    return reference + longint'($signed(gap));
  endfunction

  // departure bounds over the now, last and M that the slice can have used
  function automatic void resolve(int index, longint now_hi);
    logic [9:0]  flow;
    logic [15:0] length;
    longint      now_lo;
    longint      m_lo;
    longint      m_hi;
    longint      nows [2];
    longint      ms [2];
    longint      lasts [3];
    longint      low;
    longint      high;
    longint      limit;
    longint      result;
    logic [39:0] value;
    bit          clamped;
    bit          all_clamped;
    bit          any_clamped;
    int          count;
    flow = desc_data[index][61:52];
    length = desc_data[index][51:36];
    now_lo = desc_now_lo[index];
    now_hi = maximum(now_hi, now_lo);
    m_lo = maximum(desc_m_lo[index], half_of(now_at(desc_dispatch[index] - 2)) + 1);
    m_hi = maximum(2, half_of(now_hi) + 2);
    m_lo = minimum(m_lo, m_hi);
    nows[0] = now_lo;
    nows[1] = now_hi;
    ms[0] = m_lo;
    ms[1] = m_hi;
    low = 0;
    high = 0;
    all_clamped = 1'b1;
    any_clamped = 1'b0;
    count = 0;
    foreach (nows[i]) begin
      foreach (ms[j]) begin
        limit = (ms[j] + HORIZON_HALVES) << 21;
        lasts[0] = flow_last_lo[flow];
        lasts[1] = flow_last_hi[flow];
        lasts[2] = limit - 1;
        for (int k = 0; k < 3; k++) begin
          if (k == 2 && !(lasts[0] < lasts[2] && lasts[2] < lasts[1])) begin
            continue;
          end
          value = departure(nows[i][39:0], lasts[k][39:0], ms[j][18:0], length, desc_rate[index], clamped);
          result = to_absolute(nows[i], value);
          if (count == 0 || result < low) begin
            low = result;
          end
          if (count == 0 || result > high) begin
            high = result;
          end
          all_clamped &= clamped;
          any_clamped |= clamped;
          count++;
        end
      end
    end
    desc_dep_lo[index] = low;
    desc_dep_hi[index] = high;
    desc_clamp_sure[index] = all_clamped;
    desc_clamp_maybe[index] = any_clamped;
    desc_coarse_maybe[index] = any_clamped || half_of(high) >= m_lo;
    desc_resolved[index] = 1'b1;
    clamp_sure += int'(all_clamped);
    clamp_maybe += int'(any_clamped);
    coarse_sure += int'(all_clamped || half_of(low) >= m_hi);
    coarse_maybe += int'(desc_coarse_maybe[index]);
    flow_last_lo[flow] = low;
    flow_last_hi[flow] = high;
    flow_last_owner[flow] = index;
    move_key(index, half_of(low));
  endfunction

  function automatic void move_key(int index, longint key);
    longint old_key;
    old_key = desc_key[index];
    half_count[old_key]--;
    if (half_count[old_key] == 0) begin
      half_count.delete(old_key);
    end
    desc_key[index] = key;
    if (half_count.exists(key)) begin
      half_count[key]++;
    end else begin
      half_count[key] = 1;
    end
  endfunction

  function automatic void resolve_through(int index, longint now_hi);
    int next;
    while (resolve_wait.size() > 0 && !desc_resolved[index]) begin
      next = resolve_wait.pop_front();
      resolve(next, now_hi);
    end
  endfunction

  // model reset
  function automatic void clear_model();
    epoch++;
    pending_ins.delete();
    pending_cfg.delete();
    cfg_wait.delete();
    credit_wait.delete();
    insert_wait.delete();
    resolve_wait.delete();
    half_count.delete();
    unreleased.delete();
    for (int f = 0; f < 1024; f++) begin
      flow_last_lo[f] = 0;
      flow_last_hi[f] = 0;
      flow_last_owner[f] = -1;
      flow_rate[f] = 24'd0;
      flow_rate_sent[f] = 24'd0;
      flow_queue[f].delete();
      ins_pushed[f] = 0;
      ins_credited[f] = 0;
      cfg_pushed[f] = 0;
      cfg_credited[f] = 0;
    end
    ins_credits = 8;
    cfg_credits = 2;
    rel_buffer = 0;
    m_sure = 2;
    quiet_half = -1;
    quiet_since = 0;
    dispatched = 0;
    inserted = 0;
    released = 0;
    rel_pulses = 0;
    release_events = 0;
    port_loaded = 1'b0;
    migrate_events = 0;
    clamp_events = 0;
    clamp_sure = 0;
    clamp_maybe = 0;
    coarse_sure = 0;
    coarse_maybe = 0;
    last_release_cycle = -100000;
    buffer_full_cycle = -100000;
    rate_issue_cycle = -100000;
    init_cycle = -1;
    scrub_left = 4'hf;
    scrub_next_frame = 0;
    scrub_took.delete();
    scrub_wait = 0;
    scrub_holding = 1'b0;
    scrub_address = 0;
    scrub_stay = 0;
    scrub_held = 0;
    scrub_stays.delete();
    scrub_stay_end.delete();
    scrub_taken.delete();
  endfunction

  // stimulus queues
  function automatic int push_desc(int flow, int length, int delay = 0);
    ins_item_t item;
    int index;
    // a long run reuses the slot of a descriptor that has left
    index = next_index % MAX_DESC;
    if (next_index >= MAX_DESC && desc_epoch[index] == epoch && !desc_released[index]) begin
      error("descriptor table full");
      return 0;
    end
    next_index++;
    item.data = {2'(random_next()), 10'(flow), 16'(length), 16'(random_next()), 20'(index)};
    item.earliest = cycle + delay;
    item.cfg_need = cfg_pushed[flow];
    item.behind_rate = 1'b0;
    desc_offer[index] = item.earliest;
    ins_pushed[flow]++;
    desc_data[index] = item.data;
    desc_epoch[index] = epoch;
    desc_resolved[index] = 1'b0;
    desc_released[index] = 1'b0;
    desc_exact[index] = 1'b0;
    pending_ins.push_back(item);
    return index;
  endfunction

  // Sent after a rate write of its flow without waiting for its cfg_credit. Rate writes are issued first, so the
  // descriptor meets the write in the pipeline and must take the new rate from the forwarding.
  function automatic int push_behind_rate(int flow, int length, int delay);
    int index;
    index = push_desc(flow, length, delay);
    pending_ins[$].cfg_need = 0;
    pending_ins[$].behind_rate = 1'b1;
    return index;
  endfunction

  function automatic void push_rate(int flow, logic [23:0] rate, int delay = 0);
    cfg_item_t item;
    item.flow = 10'(flow);
    item.rate = rate;
    item.earliest = cycle + delay;
    item.ins_need = ins_pushed[flow];
    cfg_pushed[flow]++;
    pending_cfg.push_back(item);
  endfunction

  // outputs of one cycle
  function automatic void observe(int at);
    int index;
    cfg_item_t item;
    if (!reset_seen) begin
      return;
    end
    if (at < rst_fall_cycle) begin
      if (at >= rst_rise_cycle + 2 && (rel_valid !== 1'b0 || ins_credit !== 1'b0 || cfg_credit !== 1'b0
          || evt_insert !== 1'b0 || evt_release !== 1'b0 || evt_migrate !== 1'b0 || evt_clamp !== 1'b0
          || init_done !== 1'b0)) begin
        error("an output is not low during rst");
      end
      return;
    end

    if ($isunknown({rel_valid, ins_credit, cfg_credit, evt_insert, evt_release, evt_migrate, evt_clamp, init_done,
                    scan_out})) begin
      error("a control output is unknown after rst");
      return;
    end

    // initialization walk, 264 edges of the registered rst plus the init_done port register
    if (init_done !== (at - rst_fall_cycle >= INIT_CYCLES)) begin
      error($sformatf("init_done is %b %0d cycles after rst fell", init_done, at - rst_fall_cycle));
    end
    if (init_done && init_cycle < 0) begin
      init_cycle = at;
    end

    // descriptor and rate credits
    if (ins_credit) begin
      if (credit_wait.size() == 0) begin
        error("ins_credit with no descriptor in the slice queue");
      end else begin
        index = credit_wait.pop_front();
        credit_total++;
        scrub_account(at - 2, int'(desc_data[index][53:52]));
        ins_credited[desc_data[index][61:52]]++;
        ins_credits++;
      end
    end
    if (cfg_credit) begin
      if (cfg_wait.size() == 0) begin
        error("cfg_credit with no rate write in the slice queue");
      end else begin
        item = cfg_wait.pop_front();
        check_rate_timing(at, item.sent);
        scrub_account(at - 2, int'(item.flow[1:0]));
        flow_rate[item.flow] = item.rate;
        cfg_credited[item.flow]++;
        cfg_credits++;
      end
    end

    // insertion and clamp events
    if (evt_insert) begin
      if (insert_wait.size() == 0) begin
        error("evt_insert with no descriptor in the front end");
      end else begin
        index = insert_wait.pop_front();
        resolve_through(index, now_at(at));
        desc_insert[index] = at;
        inserted++;
        if (evt_clamp && !desc_clamp_maybe[index]) begin
          error($sformatf("evt_clamp for descriptor %0d, which cannot be clamped", index));
        end
        if (!evt_clamp && desc_clamp_sure[index]) begin
          error($sformatf("no evt_clamp for descriptor %0d, which must be clamped", index));
        end
      end
    end else if (evt_clamp) begin
      error("evt_clamp without evt_insert");
    end
    clamp_events += int'(evt_clamp);

    if (evt_migrate) begin
      migrate_events++;
      if (rated_watch) begin
        rated_migrate.push_back(at);
      end
      if (migrate_events > coarse_maybe) begin
        error($sformatf("%0d migrations but only %0d descriptors can have gone to the coarse wheel",
                        migrate_events, coarse_maybe));
      end
    end

    // release port held between releases
    if (rel_valid) begin
      check_release(at);
      port_loaded = 1'b1;
      port_data = rel_data;
      port_time = rel_time;
    end else if (port_loaded && (rel_data !== port_data || rel_time !== port_time)) begin
      error($sformatf("rel_data or rel_time changed without a release: %h %0d ns, released %h %0d ns", rel_data,
                      rel_time, port_data, port_time));
      port_data = rel_data;
      port_time = rel_time;
    end
    release_events += int'(evt_release);
    if (release_events > rel_pulses + 2 || release_events < rel_pulses - 2) begin
      error($sformatf("%0d release events against %0d releases", release_events, rel_pulses));
    end
  endfunction

  // Frames up to the one chosen in cycle choice, with the bank of its descriptor or rate write (-1 for none).
  // Frames between credits carried nothing, so they visit every bank left. A bank left at the end of frame 506 holds
  // the visit at its address for up to 63 periods in a row, and then frame 507 belongs to the scrub, which visits the
  // banks left. A visit is counted at the first cycle of its frame, and the walk as a visit at the counter's start.
  function automatic void scrub_account(int choice, int bank);
    int         frame;
    int         number;
    int         at;
    int         b;
    logic [3:0] visits;
    if (init_cycle < 0 || choice < init_cycle - 1) begin
      return;
    end
    frame = (choice - init_cycle + 1) / 2;
    while (scrub_next_frame <= frame) begin
      number = scrub_next_frame % 512;
      at = init_cycle - 1 + 2 * scrub_next_frame;
      b = scrub_next_frame == frame ? bank : -1;
      if (scrub_next_frame == 0) begin
        foreach (visit_cycle[i, j]) begin
          visit_cycle[i][j] = at;
          visit_held[i][j] = 0;
        end
      end
      if (number == 0) begin
        scrub_left = 4'hf;
        scrub_holding = 1'b0;
        visit_ages(at);
      end
      if (number == 507) begin
        scrub_took[scrub_next_frame / 512] = scrub_left != 4'd0;
        if (scrub_left != 4'd0) begin
          scrub_frames++;
          scrub_taken.push_back(at);
          if (b >= 0) begin
            error($sformatf("an operation of bank %0d issued in cycle %0d, in frame 507, which belongs to the scrub", b,
                            choice));
          end
        end
      end
      if (number <= 507) begin
        visits = b >= 0 && !(number == 507 && scrub_left != 4'd0) ? scrub_left & ~(4'd1 << b) : scrub_left;
        for (int i = 0; i < 4; i++) begin
          if (visits[i]) begin
            visit(i, at);
          end
        end
        scrub_left &= ~visits;
      end
      if (number == 506) begin
        if (scrub_left != 4'd0 && scrub_wait < SCRUB_HOLD_LIMIT) begin
          scrub_wait++;
          scrub_held++;
          scrub_holding = 1'b1;
          scrub_left = 4'd0;
        end else begin
          scrub_wait = 0;
        end
      end
      if (number == 511) begin
        scrub_stay++;
        if (!scrub_holding) begin
          scrub_stays.push_back(scrub_stay);
          scrub_stay_end.push_back(scrub_next_frame / 512);
          scrub_stay = 0;
          scrub_address = (scrub_address + 1) % 256;
        end
      end
      scrub_next_frame++;
    end
  endfunction

  // Two visits of one word lie at most VISIT_BOUND cycles apart, and at most VISIT_BOUND_SHARED when no period
  // between them was held.
  function automatic int visit_limit(int bank, int address);
    return visit_held[bank][address] == scrub_held ? VISIT_BOUND_SHARED : VISIT_BOUND;
  endfunction

  function automatic void visit(int bank, int at);
    int interval;
    interval = at - visit_cycle[bank][scrub_address];
    if (interval > visit_limit(bank, scrub_address)) begin
      error($sformatf("word %0d of bank %0d visited %0d cycles after its last visit, at most %0d", scrub_address, bank,
                      interval, visit_limit(bank, scrub_address)));
    end
    if (at >= visit_from) begin
      visit_longest = maximum(visit_longest, interval);
      if (visit_held[bank][scrub_address] == scrub_held) begin
        visit_longest_shared = maximum(visit_longest_shared, interval);
      end
    end
    visit_cycle[bank][scrub_address] = at;
    visit_held[bank][scrub_address] = scrub_held;
  endfunction

  // no word may wait for its next visit longer than the bound
  function automatic void visit_ages(int at);
    foreach (visit_cycle[i, j]) begin
      if (at - visit_cycle[i][j] > visit_limit(i, j)) begin
        error($sformatf("word %0d of bank %0d not visited for %0d cycles, at most %0d", j, i, at - visit_cycle[i][j],
                        visit_limit(i, j)));
        visit_cycle[i][j] = at;
      end
    end
  endfunction

  // A frame that starts in cycle c lost at the ports: a descriptor had reached the queue (sent by c - 2) and no
  // credit came in c + 2. Called once c + 2 has been observed.
  function automatic void frame_lost(int c);
    int origin;
    origin = init_cycle - 1;
    if (init_cycle < 0 || c < origin + 4 || (c - origin) % 2 != 0) begin
      return;
    end
    if (sent_history[(c - 2) % HISTORY] > credit_history[(c + 1) % HISTORY] && !issue_history[(c + 2) % HISTORY]) begin
      lost_frames.push_back(c);
    end
  endfunction

  // whether the frame that starts in cycle at, after the frames accounted, belongs to the scrub
  function automatic bit scrub_frame(int at);
    int frame;
    frame = (at - init_cycle + 1) / 2;
    if (frame % 512 != 507) begin
      return 1'b0;
    end
    if (frame < scrub_next_frame) begin
      return scrub_took.exists(frame / 512) && scrub_took[frame / 512];
    end
    return scrub_next_frame == frame && scrub_left != 4'd0;
  endfunction

  // A rate write reaches the queue two edges after it is driven (pin register, queue write) and is chosen in the
  // first cycle of the next frame that does not belong to the scrub. The frame counter starts one cycle before the
  // init_done port, and the credit leaves through the operation register and the port register.
  function automatic void check_rate_timing(int at, int sent);
    int choice;
    int frame_origin;
    frame_origin = init_cycle - 1;
    if (init_cycle < 0) begin
      error("cfg_credit before init_done");
      return;
    end
    scrub_account(at - 4, -1);
    choice = maximum(sent + 2, maximum(frame_origin, rate_issue_cycle + 1));
    while ((choice - frame_origin) % 2 != 0 || scrub_frame(choice)) begin
      rate_scrub_waits += int'((choice - frame_origin) % 2 == 0);
      choice++;
    end
    rate_checks++;
    if (at != choice + 2) begin
      error($sformatf("cfg_credit of a rate write driven in cycle %0d came in cycle %0d, expected %0d (frame %0d)",
                      sent, at, choice + 2, (choice - frame_origin) / 2));
    end
    rate_issue_cycle = at - 2;
  endfunction

  function automatic void check_release(int at);
    logic [9:0] flow;
    int         index;
    int         expected;
    int         due;
    int         held;
    int         previous_release;
    longint     time_ns;
    longint     slot_start;
    bit         clean;
    flow = rel_data[61:52];
    index = int'(rel_data[19:0]);
    held = releases_total + 1 - pops_through(at - 2);
    if (held > 8) begin
      error($sformatf("release with no credit left (%0d outstanding)", held));
    end
    previous_release = last_release_cycle;
    rel_pulses++;
    releases_total++;
    rel_buffer++;
    last_release_cycle = at;
    if ($isunknown({rel_data, rel_time})) begin
      error("rel_data or rel_time unknown with rel_valid");
      return;
    end
    if (index >= next_index || desc_data[index] !== rel_data) begin
      error($sformatf("released descriptor %h was never sent", rel_data));
      return;
    end
    if (desc_epoch[index] != epoch) begin
      error($sformatf("descriptor %0d from before the last rst released", index));
      return;
    end
    if (desc_released[index]) begin
      error($sformatf("descriptor %0d released twice", index));
      return;
    end
    if (flow_queue[flow].size() == 0 || !unreleased.exists(index)) begin
      error($sformatf("descriptor %0d released before it was sent", index));
      return;
    end
    expected = flow_queue[flow][0];
    if (expected != index) begin
      error($sformatf("flow %0d released descriptor %0d ahead of %0d", flow, index, expected));
    end
    resolve_through(index, now_at(at));

    // departure
    time_ns = (now_at(at) >>> 8) + longint'($signed(rel_time - 32'(now_at(at) >>> 8)));
    if (time_ns < (desc_dep_lo[index] >>> 8) || time_ns > (desc_dep_hi[index] >>> 8)) begin
      error($sformatf("descriptor %0d of flow %0d: rel_time %0d ns outside %0d to %0d ns", index, flow, time_ns,
                      desc_dep_lo[index] >>> 8, desc_dep_hi[index] >>> 8));
    end

    // release time
    slot_start = (time_ns & ~longint'(63)) * NS;
    if (now_at(at - 2) < slot_start) begin
      error($sformatf("descriptor %0d released early: slot starts at %0d ns, now was %0d ns", index,
                      slot_start >>> 8, now_at(at - 2) >>> 8));
    end else begin
      due = at - 2;
      while (due > at - HISTORY + 1 && due > rst_fall_cycle && now_at(due - 1) >= slot_start) begin
        due--;
      end
      if (int'(flow) == train_flow) begin
        train_worst = int'(maximum(train_worst, at - due));
      end
      clean = due > rst_fall_cycle + 1 && desc_insert[index] <= due - 3 && previous_release < due - 16
              && buffer_full_cycle < due - 16;
      if (clean && desc_coarse_maybe[index]) begin
        clean = previous_release < due - 512 && buffer_full_cycle < due - 512
                && half_enter.exists(half_of(slot_start) - 1) && half_enter[half_of(slot_start) - 1] <= due - 512;
      end
      if (clean) begin
        foreach (unreleased[other]) begin
          if (other != index && (desc_resolved[other] ? desc_dep_lo[other] : desc_now_lo[other]) < slot_start + 64 * NS) begin
            clean = 1'b0;
          end
        end
      end
      if (clean) begin
        exact_checks++;
        desc_exact[index] = 1'b1;
        if (at != due + 2) begin
          error($sformatf("descriptor %0d released %0d cycles after its slot came due, expected 2", index, at - due));
        end
      end
    end

    // bookkeeping
    if (expected == index) begin
      void'(flow_queue[flow].pop_front());
    end else begin
      foreach (flow_queue[flow][i]) begin
        if (flow_queue[flow][i] == index) begin
          flow_queue[flow].delete(i);
          break;
        end
      end
    end
    if (flow_last_owner[flow] == index) begin
      flow_last_lo[flow] = maximum(flow_last_lo[flow], time_ns * NS);
      flow_last_hi[flow] = minimum(flow_last_hi[flow], time_ns * NS + NS - 1);
    end
    half_count[desc_key[index]]--;
    if (half_count[desc_key[index]] == 0) begin
      half_count.delete(desc_key[index]);
    end
    unreleased.delete(index);
    desc_released[index] = 1'b1;
    desc_release[index] = at;
    released++;
    total_released++;
  endfunction

  // inputs of one cycle
  task automatic drive(int at);
    ins_item_t item;
    cfg_item_t config_item;
    int        index;
    int        flow;
    longint    key;
    longint    half_now;

    ins_valid <= 1'b0;
    cfg_valid <= 1'b0;
    rel_credit <= 1'b0;
    rst <= rst_level;

    if (rst_level) begin
      now_abs = 0;
    end else begin
      now_abs += now_step;
    end
    now <= now_abs[39:0];
    now_history[at % HISTORY] = now_abs;
    half_now = half_of(now_abs);
    if (!half_enter.exists(half_now)) begin
      half_enter[half_now] = at;
    end

    // release credits back to the slice
    if (!rst_level && !rel_hold && rel_buffer > 0 && random_range(0, 99) < pop_percent) begin
      rel_credit <= 1'b1;
      rel_buffer--;
      pops_total++;
    end
    pops_history[at % HISTORY] = pops_total;
    if (rel_buffer >= 8) begin
      buffer_full_cycle = at;
    end

    // horizon certainly advanced once the halves behind now are empty for long enough
    if (!rst_level) begin
      if (half_count.first(key) == 0) begin
        key = half_now;
      end
      if (half_count.size() == 0 || key >= half_now) begin
        if (quiet_half != half_now) begin
          quiet_half = half_now;
          quiet_since = at;
        end else if (m_sure < half_now + 2
                     && at - quiet_since >= 256 + 4 * unreleased.size() + 16 * int'(minimum(half_now + 2 - m_sure, 128))) begin
          m_sure = half_now + 2;
        end
      end else begin
        quiet_half = -1;
      end
    end

    if (rst_level) begin
      return;
    end

    // descriptors
    if (pending_ins.size() > 0 && ins_credits > 0) begin
      item = pending_ins[0];
      flow = int'(item.data[61:52]);
      if (at >= item.earliest && cfg_credited[flow] >= item.cfg_need) begin
        void'(pending_ins.pop_front());
        index = int'(item.data[19:0]);
        ins_valid <= 1'b1;
        ins_data <= item.data;
        ins_credits--;
        desc_dispatch[index] = at;
        desc_insert[index] = 1 << 30;
        desc_now_lo[index] = now_abs;
        desc_m_lo[index] = m_sure;
        desc_rate[index] = item.behind_rate ? flow_rate_sent[flow] : flow_rate[flow];
        desc_key[index] = half_now;
        if (half_count.exists(half_now)) begin
          half_count[half_now]++;
        end else begin
          half_count[half_now] = 1;
        end
        unreleased[index] = 1'b1;
        flow_queue[flow].push_back(index);
        credit_wait.push_back(index);
        insert_wait.push_back(index);
        resolve_wait.push_back(index);
        dispatched++;
        sent_total++;
      end
    end
    sent_history[at % HISTORY] = sent_total;

    // rate writes
    if (pending_cfg.size() > 0 && cfg_credits > 0) begin
      config_item = pending_cfg[0];
      if (at >= config_item.earliest && ins_credited[config_item.flow] >= config_item.ins_need) begin
        void'(pending_cfg.pop_front());
        cfg_valid <= 1'b1;
        cfg_flow <= config_item.flow;
        cfg_rate <= config_item.rate;
        flow_rate_sent[config_item.flow] = config_item.rate;
        cfg_credits--;
        config_item.sent = at;
        cfg_wait.push_back(config_item);
      end
    end
  endtask

  // one process checks and drives every cycle, so the scenarios below only wait for it
  event stepped;

  always @(posedge clk) begin
    cycle++;
    observe(cycle - 1);
    credit_history[(cycle - 1) % HISTORY] = credit_total;
    issue_history[(cycle - 1) % HISTORY] = ins_credit === 1'b1 || cfg_credit === 1'b1;
    if (lost_watch) begin
      frame_lost(cycle - 3);
    end
    start_observe(cycle - 1);
    drive(cycle);
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  task automatic run_until(int at);
    while (cycle < at) begin
      step();
    end
  endtask

  task automatic apply_reset(int cycles);
    rst_level = 1'b1;
    reset_seen = 1'b1;
    rst_rise_cycle = cycle + 1;
    rst_fall_cycle = 1 << 30;
    clear_model();
    rel_hold = 1'b0;
    run(cycles);
    rst_level = 1'b0;
    rst_fall_cycle = cycle + 1;
  endtask

  task automatic wait_init();
    while (init_cycle < 0) begin
      step();
    end
  endtask

  task automatic wait_inserted();
    int limit;
    limit = cycle + 4000;
    while ((pending_ins.size() > 0 || insert_wait.size() > 0) && cycle < limit) begin
      step();
    end
    if (cycle >= limit) begin
      error("descriptors not inserted within 4000 cycles");
    end
  endtask

  task automatic wait_horizon(longint target);
    int limit;
    limit = cycle + 20000;
    while (m_sure < target && cycle < limit) begin
      step();
    end
    if (cycle >= limit) begin
      error($sformatf("horizon not known to reach half %0d", target));
    end
  endtask

  task automatic drain(int limit_cycles);
    int limit;
    limit = cycle + limit_cycles;
    while ((pending_ins.size() > 0 || pending_cfg.size() > 0 || unreleased.size() > 0 || credit_wait.size() > 0
            || cfg_wait.size() > 0) && cycle < limit) begin
      step();
    end
    run(8);
    if (cycle >= limit) begin
      error($sformatf("not drained within %0d cycles: %0d descriptors unreleased, %0d unsent",
                      limit_cycles, unreleased.size(), pending_ins.size()));
    end
    check_counts();
  endtask

  // drain, keeping in train_worst how late the slots of one flow left
  task automatic drain_watching(int flow, longint step_q8, int limit_cycles);
    train_flow = flow;
    train_worst = 0;
    now_step = step_q8;
    drain(limit_cycles);
    train_flow = -1;
  endtask

  function automatic void check_counts();
    if (inserted != dispatched) begin
      error($sformatf("%0d insert events for %0d descriptors", inserted, dispatched));
    end
    if (release_events != rel_pulses) begin
      error($sformatf("%0d release events for %0d releases", release_events, rel_pulses));
    end
    if (clamp_events < clamp_sure || clamp_events > clamp_maybe) begin
      error($sformatf("%0d clamp events, expected %0d to %0d", clamp_events, clamp_sure, clamp_maybe));
    end
    if (migrate_events < coarse_sure || migrate_events > coarse_maybe) begin
      error($sformatf("%0d migrate events, expected %0d to %0d", migrate_events, coarse_sure, coarse_maybe));
    end
    if (ins_credits != 8 || cfg_credits != 2) begin
      error($sformatf("credits not returned: %0d descriptor, %0d rate", ins_credits, cfg_credits));
    end
    $display("drained at cycle %0d: %0d descriptors, %0d clamped (%0d to %0d), %0d migrated (%0d to %0d)",
             cycle, dispatched, clamp_events, clamp_sure, clamp_maybe, migrate_events, coarse_sure, coarse_maybe);
  endfunction

  function automatic longint now_ns();
    return now_abs >>> 8;
  endfunction

  function automatic longint half_start_ns(longint half);
    return half * 8192;
  endfunction

  // runs
  task automatic run_basic();
    int flow;
    int leads [16] = '{20, 30, 40, 50, 64, 80, 100, 150, 200, 300, 500, 1000, 2000, 4000, 9000, 20000};
    now_step = 284;
    apply_reset(20);
    push_rate(1, RATE_ONE);
    push_rate(2, RATE_QUARTER);
    push_rate(6, 24'h038000);
    push_rate(517, RATE_HALF);
    push_rate(1023, 24'h000100);
    for (int i = 0; i < 4; i++) begin
      void'(push_desc(1, 100));
    end
    void'(push_desc(2, 1500));
    for (int i = 0; i < 3; i++) begin
      void'(push_desc(3, 64));
    end
    void'(push_desc(6, 1000));
    void'(push_desc(517, 200));
    void'(push_desc(1023, 9000));
    void'(push_desc(700, 0));
    wait_init();
    drain(20000);

    // descriptors sent while now stands still
    now_step = 0;
    for (int i = 0; i < 12; i++) begin
      void'(push_desc(4 + i % 4, 40 + 30 * i));
    end
    push_rate(4, RATE_ONE);
    push_rate(5, RATE_QUARTER);
    push_rate(7, RATE_ONE);
    for (int i = 0; i < 8; i++) begin
      void'(push_desc(4 + i % 4, 700 - 50 * i));
    end
    void'(push_desc(7, 0));
    void'(push_desc(7, 0));
    wait_inserted();
    now_step = 284;
    drain(20000);

    // rate writes around descriptors of their flows
    void'(push_desc(1, 300));
    push_rate(1, 24'h020000);
    void'(push_desc(1, 300));
    void'(push_desc(1, 300));
    push_rate(2, RATE_ONE);
    push_rate(2, RATE_THREE);
    void'(push_desc(2, 100));
    void'(push_desc(9, 500));
    push_rate(9, RATE_ONE);
    void'(push_desc(9, 500));
    push_rate(9, 24'd0);
    void'(push_desc(9, 500));
    for (int i = 0; i < 16; i++) begin
      void'(push_desc(20 + i, 64 * i, 3 * i));
    end
    drain(20000);

    // latency, one descriptor at a time
    push_rate(10, RATE_ONE);
    foreach (leads[i]) begin
      void'(push_desc(10, leads[i]));
      drain(40000);
      run(random_range(1, 90));
    end
    for (int i = 0; i < 24; i++) begin
      flow = 11 + i % 3;
      push_rate(flow, RATE_ONE);
      void'(push_desc(flow, random_range(20, 3000)));
      drain(40000);
    end
    if (exact_checks < 8) begin
      error($sformatf("only %0d releases checked for exact latency", exact_checks));
    end
    run_cursor_lag();
    run_train();
    run_gapped();
    run_search_wrap();
    run_behind_rate();
  endtask

  // Descriptors issued 2 and 4 cycles behind a rate write of their flow. It runs last, so that the phases before
  // keep the cycles in which they meet their cases.
  task automatic run_behind_rate();
    int flow;
    now_step = 284;
    for (int i = 0; i < 8; i++) begin
      flow = 880 + i % 4;
      push_rate(flow, 24'(i + 1) * 24'h008000);
      if (i % 2 == 0) begin
        void'(push_behind_rate(flow, 1000, 2));
      end else begin
        void'(push_desc(884, 0, 2));
        void'(push_behind_rate(flow, 1000, 3));
      end
      drain(20000);
    end
  endtask

  // One-entry slots back to back, placed long before they come due one every two frames. After the first, every
  // slot change goes through the lookahead, so each must leave within a full search path of its slot coming due.
  task automatic run_train();
    longint first_ns;
    now_step = 0;
    push_rate(50, RATE_ONE);
    first_ns = (now_ns() & ~longint'(63)) + 1024;
    place_at(50, first_ns + 1);
    for (int k = 0; k < 120; k++) begin
      void'(push_desc(50, 64));
    end
    wait_inserted();
    drain_watching(50, 4096, 20000);
    if (train_worst > TRAIN_CYCLES) begin
      error($sformatf("a slot of the one-entry train left %0d cycles after it came due, %0d allowed", train_worst,
                      TRAIN_CYCLES));
    end
  endtask

  // release schedule: a backlog of one-entry slots with one to six empty slots between them, held behind a full
  // receive buffer until now has passed them all
  localparam int GAPPED_SLOTS = 32;

  task automatic run_gapped();
    longint first_ns;
    longint last_ns;
    int     first_release;
    int     released_before;
    int     count;
    now_step = 0;
    push_rate(51, RATE_ONE);
    first_ns = (now_ns() & ~longint'(63)) + 1024;
    last_ns = first_ns + 1;
    place_at(51, last_ns);
    for (int k = 1; k < GAPPED_SLOTS; k++) begin
      void'(push_desc(51, 64 * random_range(2, 7)));
    end
    wait_inserted();
    for (int k = 0; k < GAPPED_SLOTS; k++) begin
      last_ns = maximum(last_ns, desc_dep_hi[next_index - 1 - k] >>> 8);
    end
    rel_hold = 1'b1;
    move_now(last_ns + 64, 4096);
    released_before = total_released;
    first_release = -1;
    rel_hold = 1'b0;
    while (unreleased.size() > 0 && cycle < last_release_cycle + 2000) begin
      step();
      if (first_release < 0 && total_released > released_before) begin
        first_release = last_release_cycle;
      end
    end
    drain(4000);
    count = total_released - released_before;
    $display("gapped backlog: %0d releases after the stall, from cycle %0d to %0d", count, first_release,
             last_release_cycle);
    $display("FIGURE gapped_backlog_cycles_per_release %0d.%0d", (last_release_cycle - first_release) / (count - 1),
             10 * ((last_release_cycle - first_release) % (count - 1)) / (count - 1));
  endtask

  // Lookahead search that wraps within its group. With no release credit left, a one-entry slot at offset 5 of a
  // group is loaded directly while a slot one to four slots later is already open, and it is the only slot below
  // the later one in the group. The credit comes back 2 to 9 cycles after the first slot's ins_credit, so that in
  // some rounds the slot leaves just as the lookahead's search from the later slot wraps to it. The later slot is
  // then reached by a full search, whose cycle depends on that wrapped result.
  localparam int WRAP_OFFSET = 5;

  task automatic run_search_wrap();
    longint group_ns;
    int     credited;
    now_step = 0;
    pop_percent = 100;
    push_rate(58, RATE_ONE);
    for (int k = 1; k <= 4; k++) begin
      for (int credit_lag = 2; credit_lag < 10; credit_lag++) begin
        group_ns = ((now_ns() >>> 10) + 2) << 10;
        move_now(group_ns + 64 * WRAP_OFFSET + 10, 65535);

        // the receive buffer takes the slice's 8 credits
        rel_hold = 1'b1;
        for (int i = 0; i < 8; i++) begin
          void'(push_desc(56, 0));
        end
        while (rel_buffer < 8) begin
          step();
        end

        void'(push_desc(58, 64 * k));
        wait_inserted();
        credited = ins_credited[57];
        void'(push_desc(57, 0));
        while (ins_credited[57] == credited) begin
          step();
        end
        for (int at = 1; at < 10; at++) begin
          step();
          if (at == 4) begin
            now_step = 65535;
          end
          if (at == credit_lag) begin
            rel_hold = 1'b0;
          end
        end
        drain(4000);
        now_step = 0;
      end
    end
  endtask

  // An unpaced flow sent in pairs a few cycles before each of 32 slots with 8 waiting entries comes due, so that
  // the first of a pair can still be bound for the slot before while the later one is appended to the due slot.
  task automatic run_cursor_lag();
    longint first_ns;
    longint target;
    int     lead;
    now_step = 0;
    first_ns = (now_ns() & ~longint'(63)) + 512;
    for (int f = 0; f < 8; f++) begin
      push_rate(40 + f, RATE_ONE);
    end
    push_rate(48, 24'd0);
    for (int f = 0; f < 8; f++) begin
      place_at(40 + f, first_ns + 1 + f);
      for (int k = 0; k < 31; k++) begin
        void'(push_desc(40 + f, 256));
      end
    end
    wait_inserted();

    now_step = 284;
    for (int k = 0; k < 32; k++) begin
      target = (first_ns + 256 * k) * NS;
      lead = 2 + k % 16;
      while (now_abs + lead * now_step < target) begin
        step();
      end
      void'(push_desc(48, 0));
      void'(push_desc(48, 0));
    end
    drain(20000);
  endtask

  task automatic run_throughput();
    int start_cycle;
    int end_cycle;
    int credits_start;
    int credits_end;
    int released_start;
    int released_end;
    int sent;
    int credit_pulses;
    now_step = 284;
    apply_reset(20);
    for (int f = 16; f < 48; f++) begin
      push_rate(f, 24'(16 * (f - 15)));
    end
    for (int f = 48; f < 64; f++) begin
      push_rate(f, RATE_ONE);
    end
    wait_init();
    for (int i = 0; i < 256; i++) begin
      void'(push_desc(48 + i % 16, i < 16 ? 17000 + 100 * i : 8));
    end
    sent = 0;
    credit_pulses = 0;
    start_cycle = 0;
    end_cycle = 0;
    while (sent < 8000 && cycle < 40000) begin
      if (pending_ins.size() < 4) begin
        if (sent % 2 == 0) begin
          void'(push_desc(random_range(0, 15), random_range(64, 1500)));
        end else begin
          void'(push_desc(random_range(16, 47), random_range(64, 1500)));
        end
        sent++;
      end
      step();
      credit_pulses += int'(ins_credit);
      if (sent == 1000 && start_cycle == 0) begin
        start_cycle = cycle;
        credits_start = credit_pulses;
        released_start = total_released;
      end
      if (sent == 7000 && end_cycle == 0) begin
        end_cycle = cycle;
        credits_end = credit_pulses;
        released_end = total_released;
      end
    end
    if (end_cycle == 0) begin
      error("sustained load did not get through 7000 descriptors");
      return;
    end
    $display("FIGURE slice_in_per_kcycle %0d", 1000 * (credits_end - credits_start) / (end_cycle - start_cycle));
    $display("FIGURE slice_out_per_kcycle %0d", 1000 * (released_end - released_start) / (end_cycle - start_cycle));
    if (1000 * (credits_end - credits_start) < 490 * (end_cycle - start_cycle)) begin
      error("descriptors taken at less than 0.49 a cycle");
    end
    if (1000 * (released_end - released_start) < 490 * (end_cycle - start_cycle)) begin
      error("descriptors released at less than 0.49 a cycle");
    end
    drain(40000);
    if (migrate_events < 200) begin
      error($sformatf("only %0d entries migrated during the sustained load", migrate_events));
    end
    run_scrub_hold();
    drain(4000);
  endtask

  task automatic place_at(int flow, longint target_ns);
    void'(push_desc(flow, int'(target_ns - now_ns())));
  endtask

  // rates of the flows sent while the coarse wheel turns at 256 ns a cycle
  task automatic turning_rates();
    for (int f = 140; f < 172; f++) begin
      case (f % 4)
        0: push_rate(f, 24'd0);
        1: push_rate(f, RATE_HALF);
        2: push_rate(f, 24'h020000);
        default: push_rate(f, 24'h090000);
      endcase
    end
    push_rate(172, RATE_SLOWEST);
  endtask

  task automatic run_coarse();
    longint half_now;
    longint boundary;
    int     clamps_before;
    now_step = 1024;
    apply_reset(20);
    for (int f = 100; f < 116; f++) begin
      push_rate(f, RATE_ONE);
    end
    wait_init();

    // departures in half 2 right after reset
    run_until(cycle + 500);
    now_step = 0;
    place_at(100, 16500);
    place_at(101, 20000);
    place_at(102, 24276);
    place_at(103, 15984);
    wait_inserted();
    now_step = 1024;
    drain(20000);

    // a slot loaded past its release capacity at a half boundary
    now_step = 0;
    half_now = half_of(now_abs);
    boundary = half_start_ns(half_now + 2);
    place_at(110, boundary - 60);
    for (int i = 0; i < 39; i++) begin
      void'(push_desc(110, 1));
    end
    place_at(111, boundary + 16384 - 54);
    place_at(112, boundary + 8192 + 5);
    place_at(113, boundary + 8192 + 100);
    place_at(114, boundary + 8192 - 44);
    place_at(115, boundary + 16384 + 3);
    wait_inserted();
    now_step = 4096;
    drain(20000);

    // release stalled across half boundaries
    now_step = 16384;
    for (int i = 0; i < 24; i++) begin
      void'(push_desc(104 + i % 4, random_range(200, 2000)));
    end
    // the rate follows the horizon, so that most of the departures 1 to 2 horizons ahead are clamped
    for (int f = 180; f < 192; f++) begin
      push_rate(f, 24'(HORIZON_HALVES) << 14);
    end
    run(40);
    rel_hold = 1'b1;
    for (int i = 0; i < 6; i++) begin
      void'(push_desc(180 + i, 32000 + 6000 * i));
      run(70);
    end
    rel_hold = 1'b0;
    for (int i = 0; i < 6; i++) begin
      void'(push_desc(186 + i, 32000 + 6000 * i));
      void'(push_desc(121, 64 * i));
      run(20);
    end
    drain(20000);

    // a paced flow through a long stall
    now_step = 4096;
    push_rate(122, RATE_ONE);
    for (int i = 0; i < 20; i++) begin
      void'(push_desc(122, 500));
    end
    run(200);
    rel_hold = 1'b1;
    for (int i = 0; i < 48; i++) begin
      void'(push_desc(122, 500));
    end
    run(2050);
    rel_hold = 1'b0;
    for (int i = 0; i < 20; i++) begin
      void'(push_desc(122, 500));
    end
    drain(20000);

    // three slow descriptors at the clamp
    now_step = 0;
    clamps_before = clamp_events;
    push_rate(130, RATE_SLOWEST);
    // the rate follows the horizon, so that the first 20,000 bytes of flow 132 fit below L and the second are clamped
    push_rate(132, 24'(HORIZON_HALVES) << 14);
    wait_horizon(half_of(now_abs) + 2);
    for (int i = 0; i < 3; i++) begin
      void'(push_desc(130, 65535));
    end
    void'(push_desc(131, 100));
    void'(push_desc(132, 20000));
    void'(push_desc(132, 20000));
    void'(push_desc(131, 100));
    wait_inserted();
    if (clamp_events - clamps_before != 4 || clamp_sure - clamps_before != 4) begin
      error($sformatf("%0d clamps at the horizon, expected 4", clamp_events - clamps_before));
    end
    now_step = 65535;
    drain(20000);

    // the coarse wheel turning at 256 ns a cycle
    turning_rates();
    for (int i = 0; i < 3000; i++) begin
      if (i % 50 == 7) begin
        void'(push_desc(172, random_range(2000, 9000)));
      end else begin
        void'(push_desc(random_range(140, 171), random_range(0, 9000)));
      end
      run(12);
    end
    drain(20000);

    // The same after a rst with uneven gaps, for other spreads of slots in the lookahead. The phase draws from a
    // seed of its own, so that the slots it makes do not change with the phases before it.
    apply_reset(20);
    turning_rates();
    random_state = 32'h9E3779B8;
    wait_init();
    for (int i = 0; i < 3000; i++) begin
      if (i % 50 == 7) begin
        void'(push_desc(172, random_range(2000, 9000)));
      end else begin
        void'(push_desc(random_range(140, 171), random_range(0, 9000)));
      end
      run(random_range(1, 23));
    end
    drain(20000);
    run_backlog();
    run_start_hold();
  endtask

  task automatic run_scrub();
    int visit;
    int flow;
    now_step = 4096;
    apply_reset(20);
    for (int w = 2; w < 256; w++) begin
      push_rate(4 * w + w % 4, RATE_THREE);
    end
    wait_init();
    for (int w = 2; w < 256; w++) begin
      flow = 4 * w + w % 4;
      visit = init_cycle + 1024 * w;
      run_until(visit - 400);
      void'(push_desc(flow, 65535));
      run_until(visit - 10);
      for (int k = 0; k < 4; k++) begin
        if (k != w % 4) begin
          void'(push_desc(4 * w + k, 200));
        end
      end
      if (w % 8 == 3) begin
        push_rate(flow, RATE_ONE);
      end
      // an idle flow's rate write that reaches the queue around frame 0 of the visit's period
      push_rate(w % 4, RATE_ONE, 7 - w % 4);
      run_until(visit + 400);
      void'(push_desc(flow, 1000));
    end
    drain(40000);
    run_scrub_frames();
    run_scrub_stale();
  endtask

  // A word of bank 0 gone stale since rst, written by a descriptor that is in stage 6 as the scrub visits the word.
  // The newer write must stand, so the flow's next descriptor starts at the first one's departure. At the fastest
  // step the last written at rst is 2^30 ns behind now after 4,194,320 cycles, in scrub period 4,096.
  localparam int STALE_PERIOD = 4097;

  // The scrub replaces the stale words 2 to 5 in the four periods after, keeping each flow's per-byte time, which
  // only a descriptor sent afterwards shows.
  localparam int KEPT_FIRST_WORD = 2;
  localparam int KEPT_WORDS = 4;

  function automatic logic [23:0] kept_rate(int flow);
    return 24'(flow - 4 * KEPT_FIRST_WORD + 1) * 24'h004000;
  endfunction

  task automatic run_scrub_stale();
    int origin;
    int visit;
    int flow;
    now_step = 65535;
    apply_reset(20);
    flow = 4 * (STALE_PERIOD % 256);
    push_rate(flow, RATE_ONE);
    for (int f = 4 * KEPT_FIRST_WORD; f < 4 * (KEPT_FIRST_WORD + KEPT_WORDS); f++) begin
      push_rate(f, kept_rate(f));
    end
    wait_init();
    drain(4000);

    // chosen in frame 509 of the period before, so in stage 6 when frame 0 visits the word
    origin = init_cycle - 1;
    visit = origin + 1024 * STALE_PERIOD;
    run_until(visit - 6 - 3);
    void'(push_desc(flow, 20000));
    run_until(visit + 20);
    void'(push_desc(flow, 20000));
    drain(4000);

    // rates kept by the scrub's writes
    run_until(origin + 1024 * (STALE_PERIOD - 1 + KEPT_FIRST_WORD + KEPT_WORDS) + 20);
    for (int f = 4 * KEPT_FIRST_WORD; f < 4 * (KEPT_FIRST_WORD + KEPT_WORDS); f++) begin
      void'(push_desc(f, 20000));
    end
    drain(4000);
  endtask

  // Zero-length descriptors of two flows of bank 0 in every frame of a period, and a rate write of another flow of
  // bank 0 that reaches the queue in one of the four cycles from frame 506 on. Each period is the first of its kind in
  // a row, so the scrub holds its visit and takes no frame, and two of the rate writes are chosen in frame 507.
  task automatic run_scrub_frames();
    int taken;
    int origin;
    int period_start;
    int send_at;
    int stop;
    taken = scrub_frames;
    now_step = 284;
    lost_frames.delete();
    lost_watch = 1'b1;
    for (int round = 0; round < 4; round++) begin
      origin = init_cycle - 1;
      period_start = origin + 1024 * ((cycle - origin) / 1024 + 1);
      run_until(period_start - 100);
      send_at = period_start + 2 * 506 - 2 + round;
      stop = period_start + 2 * 512;
      while (cycle < stop) begin
        if (pending_ins.size() < 4) begin
          void'(push_desc(4 * random_range(0, 1), 0));
        end
        if (cycle == send_at - 1) begin
          push_rate(4 * (40 + round), RATE_ONE);
        end
        step();
      end
      drain(4000);
    end
    lost_watch = 1'b0;
    if (scrub_frames - taken != 0 || lost_frames.size() != 0) begin
      error($sformatf("the scrub took %0d frames (%0d lost at the ports) in four single periods of one bank, none expected",
                      scrub_frames - taken, lost_frames.size()));
    end
  endtask

  // Sustained rate. The slice is offered one descriptor every two cycles for a scrub visit period and one scrub
  // period more, first so that each reaches the queue as a frame starts and then one cycle later, over flows of all
  // four banks whose departures stay close to now. No offer may wait longer than the first of its phase, and no more
  // than 3 descriptors may be sent and not yet credited.
  localparam int SUSTAINED_CYCLES = 263168;
  localparam int SUSTAINED_OUTSTANDING = 3;

  task automatic sustained_phase(int phase);
    int offered [$];
    int origin;
    int first;
    int stop;
    int index;
    int delay;
    int first_wait;
    int worst_wait;
    int outstanding;
    int worst_outstanding;
    int count;
    bit wait_reported;
    bit bound_reported;

    // an offer of cycle c is sent in cycle c + 1 and reaches the queue two edges later
    origin = init_cycle - 1;
    run(2);
    while ((cycle + 1 - origin) % 2 != phase) begin
      step();
    end
    first = cycle + 1;
    stop = cycle + SUSTAINED_CYCLES;
    first_wait = -1;
    worst_wait = 0;
    worst_outstanding = 0;
    wait_reported = 1'b0;
    bound_reported = 1'b0;
    count = 0;
    while (cycle < stop) begin
      if ((cycle + 1 - origin) % 2 == phase) begin
        count++;
        if (count % 2 == 0) begin
          offered.push_back(push_desc(random_range(0, 15), random_range(64, 1500)));
        end else begin
          offered.push_back(push_desc(random_range(16, 47), random_range(64, 1500)));
        end
      end
      step();

      outstanding = 8 - ins_credits;
      worst_outstanding = maximum(worst_outstanding, outstanding);
      if (outstanding > SUSTAINED_OUTSTANDING && !bound_reported) begin
        error($sformatf("sustained phase %0d: %0d descriptors sent and not credited, at most %0d", phase, outstanding,
                        SUSTAINED_OUTSTANDING));
        bound_reported = 1'b1;
      end
      while (offered.size() > pending_ins.size()) begin
        index = offered.pop_front();
        delay = desc_dispatch[index] - desc_offer[index];
        worst_wait = maximum(worst_wait, delay);
        if (first_wait < 0) begin
          first_wait = delay;
        end else if (delay > first_wait && !wait_reported) begin
          error($sformatf("sustained phase %0d: offer of cycle %0d waited %0d cycles, the first one %0d", phase,
                          desc_offer[index], delay, first_wait));
          wait_reported = 1'b1;
        end
      end
    end
    $display("sustained phase %0d: offers sent from cycle %0d to %0d, waits of %0d to %0d cycles, at most %0d sent and not credited",
             phase, first, cycle, first_wait, worst_wait, worst_outstanding);
  endtask

  task automatic run_sustained();
    now_step = 284;
    apply_reset(20);
    for (int f = 16; f < 48; f++) begin
      push_rate(f, 24'(16 * (f - 15)));
    end
    wait_init();
    drain(4000);
    sustained_phase(0);
    drain(40000);
    sustained_phase(1);
    drain(40000);
  endtask

  task automatic run_reset();
    now_step = 284;
    apply_reset(20);
    for (int f = 200; f < 208; f++) begin
      push_rate(f, 24'(RATE_ONE * (f - 199)));
    end
    wait_init();
    for (int i = 0; i < 40; i++) begin
      void'(push_desc(200 + i % 8, random_range(100, 4000)));
    end
    void'(push_desc(300, 0));
    run(150);
    rel_hold = 1'b1;
    run(150);

    // reset in the middle of traffic, then access in its first cycle
    apply_reset(16);
    void'(push_desc(200, 3000));
    push_rate(201, RATE_ONE);
    void'(push_desc(201, 600));
    run(100);

    // reset during the walk
    apply_reset(16);
    void'(push_desc(202, 1000));
    wait_init();
    drain(20000);

    // reset in the cycle init_done rises
    apply_reset(16);
    push_rate(203, RATE_ONE);
    for (int i = 0; i < 6; i++) begin
      void'(push_desc(203, 100));
    end
    run(INIT_CYCLES - 1);
    apply_reset(17);
    push_rate(204, RATE_HALF);
    for (int i = 0; i < 30; i++) begin
      void'(push_desc(204 + i % 2, random_range(0, 2000)));
    end
    wait_init();
    drain(20000);
  endtask

  task automatic run_random();
    int flows [24] = '{0, 1, 2, 3, 4, 5, 6, 7, 512, 513, 514, 515, 1020, 1021, 1022, 1023, 300, 301, 302, 303,
                       44, 45, 46, 47};
    logic [23:0] rates [6] = '{24'd0, 24'h000100, RATE_QUARTER, RATE_ONE, RATE_EIGHT, RATE_SLOWEST};
    longint steps [7] = '{0, 64, 284, 284, 1024, 4096, 16384};
    int lengths [6] = '{0, 1, 64, 1500, 9000, 65535};
    int phase_end;
    now_step = 284;
    pop_percent = 100;
    apply_reset(16 + random_range(0, 8));
    wait_init();
    phase_end = cycle;
    for (int i = 0; i < 20000; i++) begin
      if (cycle >= phase_end) begin
        now_step = steps[random_range(0, 6)];
        pop_percent = random_range(30, 100);
        rel_hold = random_range(0, 9) == 0;
        phase_end = cycle + random_range(100, 1500);
      end
      if (random_range(0, 199) == 0) begin
        push_rate(flows[random_range(0, 23)], rates[random_range(0, 5)]);
      end
      if (pending_ins.size() < 12 && random_range(0, 99) < 35) begin
        if (random_range(0, 3) == 0) begin
          void'(push_desc(flows[random_range(0, 23)], lengths[random_range(0, 5)]));
        end else begin
          void'(push_desc(flows[random_range(0, 23)], random_range(0, 3000)));
        end
      end
      step();
    end
    rel_hold = 1'b0;
    pop_percent = 100;
    now_step = 16384;
    drain(60000);
  endtask

  task automatic move_now(longint target_ns, longint step_q8);
    while (now_abs < target_ns * NS) begin
      now_step = minimum(step_q8, target_ns * NS - now_abs);
      step();
    end
    now_step = 0;
  endtask

  task automatic run_backlog();
    longint half_now;
    int     sent;
    int     flow;
    now_step = 0;
    for (int f = 600; f < 606; f++) begin
      push_rate(f, RATE_ONE);
    end

    // more than 512 entries in the coarse wheel, so that pointers of 512 and above migrate
    for (int i = 0; i < 640; i++) begin
      flow = 600 + i % 4;
      void'(push_desc(flow, i < 4 ? 20000 + 37 * i : 150));
    end
    wait_inserted();
    now_step = 1024;
    drain(40000);

    // appends to record M while it migrates, with the release running through a backlog of one-entry slots
    half_now = half_of(now_abs) + 1;
    move_now(half_start_ns(half_now) + 100, 4096);
    wait_horizon(half_now + 2);
    place_at(604, half_start_ns(half_now + 1) + 10);
    for (int i = 0; i < 160; i++) begin
      void'(push_desc(604, 48));
    end
    place_at(605, half_start_ns(half_now + 2) + 100);
    for (int i = 0; i < 8; i++) begin
      void'(push_desc(605, 2));
    end
    wait_inserted();
    rel_hold = 1'b1;
    now_step = 1024;
    while (now_ns() < half_start_ns(half_now + 1) - 100) begin
      step();
    end
    now_step = 284;
    sent = 0;
    while (sent < 2000) begin
      if (pending_ins.size() < 8) begin
        void'(push_desc(605, 2));
        sent++;
      end
      if (now_ns() >= half_start_ns(half_now + 1) + 600) begin
        rel_hold = 1'b0;
      end
      step();
    end
    rel_hold = 1'b0;
    now_step = 1024;
    drain(40000);
  endtask

  // Insertions in stage 1 that must hold the start of record M when now steps into half M - 1. Rounds 0 to 7 fill
  // the last fine slot of half M - 2 with unpaced descriptors while record M holds one entry for the same fine slot,
  // rounds 8 to 15 open an empty record M with a flow at the full input rate. The step of now comes 6 to 13 cycles
  // after the descriptors are queued, so that some round meets the start's frame at either parity.
  task automatic run_start_hold();
    longint half_now;
    longint target;
    int     index;
    push_rate(801, RATE_ONE);
    push_rate(803, RATE_ONE);
    for (int round = 0; round < 16; round++) begin
      half_now = half_of(now_abs) + 1;
      move_now(half_start_ns(half_now + 1) - (round < 8 ? 2 : 192), 65535);
      wait_horizon(half_now + 2);
      if (round < 8) begin
        place_at(801, half_start_ns(half_now + 2) + 8136);
        wait_inserted();
        run(30);
        for (int i = 0; i < 60; i++) begin
          void'(push_desc(802, 64));
        end
        target = half_start_ns(half_now + 3) + 8;
      end else begin
        place_at(803, half_start_ns(half_now + 2) + 216);
        for (int i = 0; i < 59; i++) begin
          void'(push_desc(803, 1));
        end
        target = half_start_ns(half_now + 2) + 600;
      end
      run(6 + round % 8);
      move_now(half_start_ns(half_now + 1) + 8, 65535);

      // the rest of the queue is placed before now moves on, since descriptors spread over many slots take a slot
      // search each to leave
      wait_inserted();
      run(40);

      // every departure has passed, so nothing may still be held a few hundred cycles later
      move_now(target, 65535);
      run(300);
      if (unreleased.first(index)) begin
        error($sformatf("start hold round %0d: descriptor %0d of flow %0d still held at %0d ns, departure by %0d ns",
                        round, index, desc_data[index][61:52], now_ns(), desc_dep_hi[index] >>> 8));
      end
      drain(4000);
    end
  endtask

  // descriptors of one flow at the full input rate, with a rate write of an idle flow every gap_cycles cycles, which
  // takes the front end's frame and leaves a frame without an insertion
  task automatic stream(int flow, int length, int cycles, int gap_cycles);
    int stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      if (pending_ins.size() < 4) begin
        void'(push_desc(flow, length));
      end
      if (gap_cycles > 0 && cycle % gap_cycles == 0) begin
        push_rate(960 + (cycle / gap_cycles) % 64, RATE_ONE);
      end
      step();
    end
  endtask

  // Link reads that find their word still in a link write queue. The release reads a tail's link in the frame after
  // an insertion linked behind it when it trails a stream of due descriptors by one entry and the walker reads the
  // same bank in between. The migration walker reads an entry's link in the frame after an append linked behind it
  // when it trails the appends to record M by one entry; each rate write between the appends lets it gain one entry,
  // so it passes through that distance before it catches up.
  localparam int BYPASS_STREAM_DELAYS [2] = '{0, 5};

  task automatic run_bypass();
    longint half_now;
    int     flow;

    // The release trails zero-length descriptors in the cursor's slot, with the release credits returned slowly,
    // while the walker reads the links of a long record M. The 1,016 entries of record M are the first taken after
    // rst, so the zero-length descriptors use the last never-used pointers of each bank. The phase runs twice, with
    // the stream starting 0 and 5 cycles later, so that its rate writes every 14 cycles meet the release's trail and
    // the free list's link writes at other points.
    foreach (BYPASS_STREAM_DELAYS[k]) begin
      now_step = 284;
      apply_reset(20);
      for (int f = 700; f < 764; f++) begin
        push_rate(f, RATE_ONE);
      end
      wait_init();
      half_now = half_of(now_abs);
      wait_horizon(half_now + 2);
      move_now(half_start_ns(half_now + 1) - 40, 4096);
      place_at(710, half_start_ns(half_now + 2) + 100);
      for (int i = 0; i < 1015; i++) begin
        void'(push_desc(710, 2));
      end
      wait_inserted();
      move_now(half_start_ns(half_now + 1) + 20, 4096);
      run(BYPASS_STREAM_DELAYS[k]);
      pop_percent = 45;
      stream(720, 0, 2400, 14);
      pop_percent = 100;
      now_step = 1024;
      drain(20000);
    end

    for (int round = 0; round < 8; round++) begin
      flow = 700 + round;
      half_now = half_of(now_abs);
      wait_horizon(half_now + 2);
      move_now(half_start_ns(half_now + 1) - 40, 4096);
      place_at(flow, half_start_ns(half_now + 2) + 100);
      stream(flow, 2, 40 + 8 * round, 0);
      now_step = 1024;
      stream(flow, 2, 1200, 16 + 2 * (round % 4));
      drain(20000);
    end
  endtask

  // Rated rate. The slice is offered one descriptor every two cycles, and its first offers fill the records of three
  // halves, which migrate while the offers go on. The k-th entry of a record must show on evt_migrate by the latest
  // start plus 4k + 4 cycles and the port delay (the now input register and the event register). After the records
  // every offer is of one flow, so the scrub may take frame 507 of every 64th period in a row, a frame that offers at
  // exactly this rate never give back, and the allowed wait grows by 2 cycles in every 65,536.
  localparam int RATED_RECORDS = 3;
  localparam int RATED_ENTRIES = 24;
  localparam int RATED_START_SLACK = 4;
  localparam int RATED_PORT_DELAY = 2;
  localparam int RATED_WAIT = 4;
  localparam int RATED_SCRUB_CYCLES = 2;
  localparam int SCRUB_PERIOD = 1024;
  localparam int SCRUB_TAKE_CYCLES = 64 * SCRUB_PERIOD;
  localparam int MIGRATION_CYCLES_PER_ENTRY = 4;
  localparam int MIGRATION_FINISH_CYCLES = 4;

  task automatic rated_phase(longint step_q8, bit bunched, string label);
    longint first_half;
    longint boundary_ns;
    int     flow_open;
    int     first;
    int     base;
    int     offers;
    int     index;
    int     worst;
    int     allowed;
    int     boundary;
    int     latest;
    int     due;
    int     migrated;
    int     entries;
    int     deadline;
    int     done_cycle;
    bit     reported;

    // records of halves M to M + 2, with M known
    first_half = half_of(now_abs) + 1;
    move_now(half_start_ns(first_half) + 100, 4096);
    wait_horizon(first_half + 2);
    first_half = first_half + 2;
    flow_open = bunched ? 803 : 804;
    for (int r = 0; r < RATED_RECORDS; r++) begin
      push_rate(800 + r, RATE_ONE);
    end
    if (bunched) begin
      push_rate(flow_open, RATE_ONE);
    end
    run(20);
    move_now(half_start_ns(first_half - 1) - 4000, 4096);

    // offers
    first = next_index;
    migrated = 0;
    rated_migrate.delete();
    rated_watch = 1'b1;
    now_step = step_q8;
    base = cycle;
    offers = 0;
    while (now_ns() < half_start_ns(first_half + 1) + 4000) begin
      if ((cycle - base) % 2 == 0) begin
        if (offers < RATED_RECORDS * RATED_ENTRIES) begin
          if (offers % RATED_ENTRIES == 0) begin
            place_at(800 + offers / RATED_ENTRIES, half_start_ns(first_half + offers / RATED_ENTRIES) + 4096);
          end else begin
            void'(push_desc(800 + offers / RATED_ENTRIES, 64));
          end
        end else if (!bunched) begin
          void'(push_desc(flow_open, 64));
        end else if (offers == RATED_RECORDS * RATED_ENTRIES) begin
          void'(push_desc(flow_open, 2048));
        end else begin
          void'(push_desc(flow_open, offers % 16 == 0 ? 512 : 0));
        end
        offers++;
      end
      step();
    end
    drain(40000);
    rated_watch = 1'b0;

    // acceptance
    worst = 0;
    reported = 1'b0;
    for (int k = first; k < next_index; k++) begin
      worst = maximum(worst, desc_dispatch[k] - desc_offer[k]);
      allowed = RATED_WAIT + RATED_SCRUB_CYCLES * ((desc_offer[k] - base) / SCRUB_TAKE_CYCLES + 1);
      if (desc_dispatch[k] - desc_offer[k] > allowed && !reported) begin
        error($sformatf("rated %s: offer of cycle %0d waited %0d cycles, at most %0d allowed", label, desc_offer[k],
                        desc_dispatch[k] - desc_offer[k], allowed));
        reported = 1'b1;
      end
    end

    // migration of each record against its latest start
    for (int r = 0; r < RATED_RECORDS; r++) begin
      boundary_ns = half_start_ns(first_half + r - 1);
      boundary = half_enter[first_half + r - 1];
      due = half_enter[first_half + r];
      latest = boundary;
      entries = 0;
      for (int k = first; k < next_index; k++) begin
        if ((desc_dep_lo[k] >>> 8) < boundary_ns) begin
          latest = maximum(latest, desc_release[k]);
        end
        entries += int'(desc_data[k][61:52] == 10'(800 + r));
      end
      latest += RATED_START_SLACK;
      if (latest + MIGRATION_CYCLES_PER_ENTRY * entries + MIGRATION_FINISH_CYCLES > due) begin
        error($sformatf("rated %s: %0d entries of half %0d from cycle %0d may miss the half at cycle %0d, so the case checks nothing",
                        label, entries, first_half + r, latest, due));
      end
      done_cycle = -1;
      reported = 1'b0;
      for (int j = 1; j <= entries; j++) begin
        deadline = latest + MIGRATION_CYCLES_PER_ENTRY * j + MIGRATION_FINISH_CYCLES + RATED_PORT_DELAY;
        if (migrated + j > rated_migrate.size()) begin
          error($sformatf("rated %s: entry %0d of half %0d never migrated", label, j, first_half + r));
          break;
        end
        done_cycle = rated_migrate[migrated + j - 1];
        if (done_cycle > deadline && !reported) begin
          error($sformatf("rated %s: entry %0d of half %0d migrated in cycle %0d, due by cycle %0d from a start by cycle %0d",
                          label, j, first_half + r, done_cycle, deadline, latest));
          reported = 1'b1;
        end
      end
      $display("rated %s: half %0d, %0d entries, start by cycle %0d (half - 1 from %0d), first moved %0d, last moved %0d, half from %0d",
               label, first_half + r, entries, latest, boundary,
               rated_migrate.size() > migrated ? rated_migrate[migrated] : -1, done_cycle, due);
      migrated += entries;
    end
    $display("rated %s: %0d offers from cycle %0d to %0d, ins_valid at most %0d cycles after the offer", label, offers,
             base, base + 2 * offers, worst);
  endtask

  task automatic run_rated();
    now_step = 284;
    apply_reset(20);
    wait_init();
    rated_phase(284, 1'b0, "900 MHz");
    rated_phase(4096, 1'b1, "16 ns");
  endtask

  // Scrub holds. One descriptor every two cycles from frame 0 of the next period for a number of periods, each sent so
  // that it reaches the queue as a frame starts, over the flows given. The frames lost at the ports while a descriptor
  // waited must be exactly those that the scrub takes, frame 507 of the 64th, 128th period in a row whose frames 0 to
  // 506 carry one bank. Rate writes of rate_flows reach the queue one or two cycles into frame 506 of periods 10 and
  // 20, which are held, so that they are chosen in frame 507, and of periods 63 and 127, where they wait behind the
  // scrub's frame.
  localparam int HOLD_PERIODS = 129;
  localparam int SHARED_PERIODS = 65;
  localparam int HOLD_TAKE_PERIOD = 64;

  task automatic hold_phase(string label, int flows [$], int periods, int taken_expected, int rate_flows [$] = {});
    int origin;
    int first_period;
    int period_start;
    int stop;
    int count;
    int held_before;
    int waits_before;
    int rate_periods [4] = '{10, 20, HOLD_TAKE_PERIOD - 1, 2 * HOLD_TAKE_PERIOD - 1};
    int rate_at [$];
    int taken [$];
    int stays [$];
    int stay_low;
    int stay_high;
    string gaps;

    origin = init_cycle - 1;
    first_period = (cycle - origin) / SCRUB_PERIOD + 1;
    period_start = origin + first_period * SCRUB_PERIOD;
    stop = period_start + periods * SCRUB_PERIOD;
    // sent in the cycle after rate_at, one or two cycles before frame 506 starts
    foreach (rate_flows[i]) begin
      rate_at.push_back(period_start + rate_periods[i] * SCRUB_PERIOD + 2 * 506 - 2 + i % 2);
    end
    run_until(period_start - 24);
    held_before = scrub_held;
    waits_before = rate_scrub_waits;
    visit_from = period_start;
    visit_longest = 0;
    visit_longest_shared = 0;
    lost_frames.delete();
    lost_watch = 1'b1;
    count = 0;
    while (cycle < stop) begin
      if ((cycle + 1 - origin) % 2 == 0) begin
        void'(push_desc(flows[random_range(0, flows.size() - 1)], random_range(64, 1500)));
        count++;
      end
      foreach (rate_at[i]) begin
        if (cycle == rate_at[i]) begin
          push_rate(rate_flows[i], RATE_ONE);
        end
      end
      step();
    end
    drain(4000);
    lost_watch = 1'b0;
    scrub_account(cycle - 4, -1);

    // frames lost at the ports against the frames that the scrub's model takes
    foreach (scrub_taken[i]) begin
      if (scrub_taken[i] >= period_start && scrub_taken[i] < stop) begin
        taken.push_back(scrub_taken[i]);
      end
    end
    foreach (lost_frames[i]) begin
      if (i >= taken.size() || lost_frames[i] != taken[i]) begin
        error($sformatf("%s: frame %0d of period %0d lost at the ports, where the scrub takes no frame", label,
                        (lost_frames[i] - origin) / 2 % 512, (lost_frames[i] - origin) / SCRUB_PERIOD));
        break;
      end
    end
    if (lost_frames.size() != taken.size() || lost_frames.size() != taken_expected) begin
      error($sformatf("%s: %0d frames lost at the ports and %0d taken by the scrub, %0d expected", label,
                      lost_frames.size(), taken.size(), taken_expected));
    end
    gaps = "";
    foreach (lost_frames[i]) begin
      if (lost_frames[i] - period_start != ((i + 1) * HOLD_TAKE_PERIOD - 1) * SCRUB_PERIOD + 2 * SCRUB_LAST_FRAME) begin
        error($sformatf("%s: frame lost in cycle %0d, in period %0d of the phase, frame 507 of period %0d expected",
                        label, lost_frames[i], (lost_frames[i] - period_start) / SCRUB_PERIOD,
                        (i + 1) * HOLD_TAKE_PERIOD - 1));
      end
      if (i > 0) begin
        gaps = {gaps, i > 1 ? ", " : "", $sformatf("%0d", lost_frames[i] - lost_frames[i - 1])};
        if (lost_frames[i] - lost_frames[i - 1] < SCRUB_TAKE_CYCLES) begin
          error($sformatf("%s: two frames lost %0d cycles apart, at most one in %0d", label,
                          lost_frames[i] - lost_frames[i - 1], SCRUB_TAKE_CYCLES));
        end
      end
    end
    if (rate_flows.size() > 0 && rate_scrub_waits - waits_before != 2) begin
      error($sformatf("%s: %0d rate writes waited behind the scrub's frame, 2 expected", label,
                      rate_scrub_waits - waits_before));
    end

    // periods at each word address that both began and ended in the phase
    stay_low = 0;
    stay_high = 0;
    foreach (scrub_stays[i]) begin
      if (scrub_stay_end[i] - scrub_stays[i] + 1 >= first_period && scrub_stay_end[i] < first_period + periods) begin
        stays.push_back(scrub_stays[i]);
        stay_low = stays.size() == 1 ? scrub_stays[i] : int'(minimum(stay_low, scrub_stays[i]));
        stay_high = int'(maximum(stay_high, scrub_stays[i]));
      end
    end
    if (stays.size() == 0 || stay_low != (taken_expected > 0 ? HOLD_TAKE_PERIOD : 1)
        || stay_high != stay_low) begin
      error($sformatf("%s: %0d addresses visited, %0d to %0d periods at each, %0d expected", label, stays.size(), stay_low,
                      stay_high, taken_expected > 0 ? HOLD_TAKE_PERIOD : 1));
    end
    if (taken_expected == 0 && scrub_held != held_before) begin
      error($sformatf("%s: %0d periods held", label, scrub_held - held_before));
    end
    $display("scrub hold, %s: %0d offers over %0d periods from cycle %0d, %0d frames taken by the scrub and %0d lost at the ports, cycles between takes: %s, %0d periods held, %0d addresses of %0d periods, longest visit interval %0d cycles (%0d with no period held between)",
             label, count, periods, period_start, taken.size(), lost_frames.size(), gaps == "" ? "none" : gaps,
             scrub_held - held_before, stays.size(), stay_high, visit_longest, visit_longest_shared);
    visit_from = 1 << 30;
  endtask

  // Two banks, then one bank (flows of bank 2, with rate writes of other flows of bank 2), then one flow
  task automatic run_scrub_hold();
    hold_phase("two banks", '{0, 1, 4, 5, 8, 9, 12, 13}, SHARED_PERIODS, 0);
    drain(4000);
    hold_phase("one bank", '{2, 6, 10, 14}, HOLD_PERIODS, 2, '{34, 38, 42, 46});
    drain(4000);
    hold_phase("one flow", '{3}, HOLD_PERIODS, 2);
  endtask

  // Two one-entry slots early in half M - 1, then record M filled with one-entry slots, so that its migration opens a
  // fine slot in every frame. The second slot comes due while the migration runs.
  task automatic run_starve();
    longint half_now;
    longint record_ns;
    int     entries;
    int     lead_ns;
    int     first;
    entries = 128;
    lead_ns = 192;
    void'($value$plusargs("entries=%d", entries));
    void'($value$plusargs("lead_ns=%d", lead_ns));
    now_step = 284;
    apply_reset(20);
    push_rate(60, RATE_ONE);
    push_rate(61, RATE_ONE);
    push_rate(62, RATE_ONE);
    wait_init();

    // record M filled with now still, 600 ns before half M - 1
    half_now = half_of(now_abs);
    wait_horizon(half_now + 2);
    move_now(half_start_ns(half_now + 1) - 600, 4096);
    record_ns = half_start_ns(half_now + 2);
    first = next_index;
    place_at(60, record_ns - 8192 + 64 + 1);
    place_at(61, record_ns - 8192 + lead_ns + 1);
    place_at(62, record_ns + 1);
    for (int k = 1; k < entries; k++) begin
      void'(push_desc(62, 64));
    end
    wait_inserted();
    drain_watching(61, 284, 40000);
    $display("starve: the slot of flow 61 left %0d cycles after it came due", train_worst);

    // the exact latency check must have judged both early slots, as it reports the miss
    for (int index = first; index < first + 2; index++) begin
      if (!desc_exact[index]) begin
        error($sformatf("descriptor %0d not held to the exact latency", index));
      end
    end
  endtask

  // A one-entry slot of half M - 1 sent once record M has begun to migrate, behind the walk's slot and before the
  // slots that the migration opens in every frame, so that only a full search from the release position reaches it.
  task automatic run_search();
    longint half_now;
    longint record_ns;
    int     entries;
    int     lead_ns;
    int     delay;
    int     first;
    entries = 128;
    lead_ns = 192;
    delay = 8;
    void'($value$plusargs("entries=%d", entries));
    void'($value$plusargs("lead_ns=%d", lead_ns));
    void'($value$plusargs("delay=%d", delay));
    now_step = 284;
    apply_reset(20);
    push_rate(60, RATE_ONE);
    push_rate(61, RATE_ONE);
    push_rate(62, RATE_ONE);
    wait_init();

    half_now = half_of(now_abs);
    wait_horizon(half_now + 2);
    move_now(half_start_ns(half_now + 1) - 600, 4096);
    record_ns = half_start_ns(half_now + 2);
    place_at(60, record_ns - 8192 + 64 + 1);
    place_at(62, record_ns + 1);
    for (int k = 1; k < entries; k++) begin
      void'(push_desc(62, 64));
    end
    wait_inserted();

    // the slot of flow 61 is sent once now is in half M - 1
    rated_migrate.delete();
    rated_watch = 1'b1;
    move_now(record_ns - 8192, 284);
    now_step = 284;
    run(delay);
    first = next_index;
    place_at(61, record_ns - 8192 + lead_ns + 1);
    drain_watching(61, 284, 40000);
    rated_watch = 1'b0;
    $display("search: the slot of flow 61 left %0d cycles after it came due, %0d entries migrated from cycle %0d to %0d",
             train_worst, rated_migrate.size(), rated_migrate.size() > 0 ? rated_migrate[0] : -1,
             rated_migrate.size() > 0 ? rated_migrate[$] : -1);
    if (!desc_exact[first]) begin
      error($sformatf("descriptor %0d not held to the exact latency", first));
    end
    if (rated_migrate.size() == 0 || rated_migrate[$] <= desc_release[first] - train_worst) begin
      error("record M had finished migrating when the slot of flow 61 came due");
    end
  endtask

  // Horizon edges. L lies HORIZON_HALVES halves past M, so the last coarse slot holds halves M + HORIZON_HALVES - 2
  // and M + HORIZON_HALVES - 1. With now still and M known every departure below is exact.
  localparam logic [23:0] RATE_SIXTEEN = 24'h100000;
  localparam longint      EDGE_FAST_STEP = 65535;
  localparam longint      EDGE_SLOW_STEP = 1024;
  localparam longint      EDGE_REMAINDER_NS = 8000;
  localparam int          EDGE_SLOW_HALVES = 4;
  localparam longint      CASCADE_STEP = 16384;
  localparam int          CASCADE_LEAD = 16;
  localparam int          CASCADE_OFFERS = 24;
  localparam int          CASCADE_FAR = 4;
  localparam int          CASCADE_WAIT = 4;
  localparam int          RECORD_FLOW = 512;
  localparam int          FAR_FLOW = 768;

  // rel_time of each descriptor, sampled as the checks sample it
  logic [31:0] edge_rel_time [MAX_DESC];

  always @(posedge clk) begin
    if (rel_valid === 1'b1 && rel_data[19:0] < MAX_DESC) begin
      edge_rel_time[rel_data[19:0]] = rel_time;
    end
  end

  // rst, then now held in the given half with M known
  task automatic edge_reset(longint half);
    now_step = 284;
    apply_reset(20);
    wait_init();
    move_now(half_start_ns(half) + 1000, EDGE_FAST_STEP);
    wait_horizon(half + 2);
  endtask

  function automatic longint limit_q8();
    return (m_sure + longint'(HORIZON_HALVES)) << 21;
  endfunction

  // Two descriptors that leave the flow's last exactly at target_q8. The first, at 16 ns/B, stops 8 us short and the
  // second covers the rest with 256 bytes, whose product is the per-byte time itself.
  task automatic place_exact(int flow, longint target_q8);
    longint gap;
    int     length;
    gap = target_q8 - now_abs;
    length = int'((gap - EDGE_REMAINDER_NS * NS) / 4096);
    push_rate(flow, RATE_SIXTEEN);
    void'(push_desc(flow, length));
    push_rate(flow, 24'(gap - 4096 * longint'(length)));
    void'(push_desc(flow, 256));
  endtask

  // Now runs fast to a few halves before the given time, then slowly enough past it that a coarse descriptor can be
  // held to the exact latency there.
  task automatic approach(longint target_q8);
    move_now(half_start_ns(half_of(target_q8) - EDGE_SLOW_HALVES), EDGE_FAST_STEP);
    now_step = EDGE_SLOW_STEP;
    while (now_abs < target_q8 + 64 * NS) begin
      step();
    end
    now_step = 0;
  endtask

  // first cycle in which now has reached the given time, which it has by now
  function automatic int due_cycle(longint time_q8);
    int at;
    at = cycle;
    while (at > rst_fall_cycle + 1 && now_at(at - 1) >= time_q8) begin
      at--;
    end
    return at;
  endfunction

  task automatic expect_exact(int index, string label);
    if (!desc_released[index] || !desc_exact[index]) begin
      error($sformatf("%s: descriptor %0d of flow %0d not held to the exact latency", label, index,
                      desc_data[index][61:52]));
    end
  endtask

  task automatic expect_clamps(int start_count, int count, string label);
    if (clamp_events - start_count != count || clamp_sure - start_count != count) begin
      error($sformatf("%s: %0d clamps (%0d certain), expected %0d", label, clamp_events - start_count,
                      clamp_sure - start_count, count));
    end
  endtask

  // The first and the last instant of the last coarse slot, and a point in its second half, each released exactly
  // 2 cycles after its slot comes due. L - 1/256 ns is the last departure that is not clamped.
  task automatic run_horizon_last();
    longint limit;
    longint targets [3];
    int     first;
    int     clamps;
    edge_reset(40);
    limit = limit_q8();
    targets[0] = limit - (longint'(2) << 21);
    targets[1] = limit - (longint'(1) << 21) + 4096 * NS;
    targets[2] = limit - 1;
    first = next_index;
    clamps = clamp_events;
    foreach (targets[i]) begin
      place_exact(900 + i, targets[i]);
    end
    wait_inserted();
    expect_clamps(clamps, 0, "last coarse slot");
    approach(limit);
    drain(4000);
    foreach (targets[i]) begin
      expect_exact(first + 2 * i + 1, "last coarse slot");
      $display("horizon last: descriptor %0d at %0d ns, L at %0d ns, released in cycle %0d", first + 2 * i + 1,
               edge_rel_time[first + 2 * i + 1], limit >>> 8, desc_release[first + 2 * i + 1]);
    end
  endtask

  // Departures at L - 1 ns, at L and far beyond it, each leaving at L - 1 ns in flow order. Behind a clamped last, one
  // byte clamps again and zero bytes stay at L - 1 ns. Three halves later the clamp follows the new M, while a
  // zero-length descriptor of a flow whose last lies at the old L - 1 ns still departs there. The six descriptors of
  // the slot at L - 1 ns leave one a frame, the first within TRAIN_CYCLES of the slot coming due.
  task automatic run_horizon_clamp();
    longint limit;
    longint later_limit;
    int     first;
    int     clamps;
    int     order [$];
    int     previous;
    int     due;
    edge_reset(40);
    limit = limit_q8();
    first = next_index;
    clamps = clamp_events;
    place_exact(910, limit - NS);
    place_exact(911, limit);
    push_rate(912, RATE_SLOWEST);
    void'(push_desc(912, 65535));
    void'(push_desc(912, 1));
    void'(push_desc(912, 0));
    for (int i = 0; i < 4; i++) begin
      void'(push_desc(913, 100));
    end
    wait_inserted();
    expect_clamps(clamps, 3, "clamp");

    move_now(now_ns() + 3 * 8192, EDGE_FAST_STEP);
    wait_horizon(half_of(now_abs) + 2);
    later_limit = limit_q8();
    void'(push_desc(912, 65535));
    void'(push_desc(910, 0));
    wait_inserted();
    expect_clamps(clamps, 4, "clamp after M moved");

    approach(limit);
    due = due_cycle(limit - 64 * NS);
    approach(later_limit);
    drain(4000);

    for (int index = first; index < next_index; index++) begin
      if (desc_dep_lo[index] >>> 8 == (limit >>> 8) - 1) begin
        order.push_back(index);
      end
    end
    order.sort() with (desc_release[item]);
    if (order.size() != 6) begin
      error($sformatf("clamp: %0d descriptors at L - 1 ns, expected 6", order.size()));
    end else begin
      if (desc_release[order[0]] > due + TRAIN_CYCLES) begin
        error($sformatf("clamp: the slot at L - 1 ns came due in cycle %0d, its first descriptor left in cycle %0d", due,
                        desc_release[order[0]]));
      end
      previous = desc_release[order[0]];
      foreach (order[i]) begin
        if (desc_release[order[i]] > previous + 2) begin
          error($sformatf("clamp: descriptor %0d left %0d cycles after the one before at L - 1 ns", order[i],
                          desc_release[order[i]] - previous));
        end
        previous = desc_release[order[i]];
      end
      $display("horizon clamp: %0d descriptors at %0d ns, slot due in cycle %0d, released in cycles %0d to %0d",
               order.size(), (limit >>> 8) - 1, due, desc_release[order[0]], previous);
    end
    expect_exact(next_index - 2, "clamp after M moved");
  endtask

  // Every record holds entries from one chain and from a flow of its own. Now then turns the whole coarse wheel at
  // 64 ns a cycle. From CASCADE_LEAD cycles before each record starts to migrate, a descriptor is offered every two
  // cycles: appends to that record's flow, and a few to a far flow in the last coarse slot, whose two records have
  // just migrated. No offer may wait, and every descriptor must leave within a full search of its slot coming due,
  // 2 cycles more for each release in between.
  task automatic run_horizon_cascade();
    longint m;
    longint boundary;
    longint origin_now;
    longint slot_q8;
    int     origin;
    int     first;
    int     stream;
    int     clamps;
    int     flow;
    int     wait_worst;
    int     late;
    int     late_worst;
    int     ahead;
    int     count;
    int     released_at [$];
    bit     reported;
    now_step = 284;
    apply_reset(20);
    push_rate(920, RATE_EIGHT);
    for (int j = 0; j < HORIZON_HALVES; j++) begin
      push_rate(RECORD_FLOW + j, RATE_SIXTEEN);
      push_rate(FAR_FLOW + j, RATE_SIXTEEN);
    end
    wait_init();
    move_now(half_start_ns(40) + 1000, EDGE_FAST_STEP);
    wait_horizon(42);
    m = m_sure;

    // two chain entries and one of the record's own flow in each record
    first = next_index;
    clamps = clamp_events;
    void'(push_desc(920, int'((half_start_ns(m) + 100 - now_ns()) / 8)));
    for (int k = 1; k < 2 * HORIZON_HALVES; k++) begin
      void'(push_desc(920, 512));
    end
    for (int j = 0; j < HORIZON_HALVES; j++) begin
      void'(push_desc(RECORD_FLOW + j, int'((half_start_ns(m + j) + 6000 - now_ns()) / 16)));
    end
    wait_inserted();
    expect_clamps(clamps, 0, "cascade");

    // record m + j starts to migrate once now has reached half m + j - 1
    stream = next_index;
    now_step = CASCADE_STEP;
    origin = cycle + 1;
    origin_now = now_abs + CASCADE_STEP;
    for (int j = 0; j < HORIZON_HALVES; j++) begin
      boundary = half_start_ns(m + j - 1) * NS;
      while (now_abs + CASCADE_LEAD * CASCADE_STEP < boundary) begin
        step();
      end
      for (int k = 0; k < CASCADE_OFFERS; k++) begin
        flow = k % 2 == 1 && k < 2 * CASCADE_FAR ? FAR_FLOW + j : RECORD_FLOW + j;
        if (k == 1) begin
          void'(push_desc(flow, int'((half_start_ns(half_of(now_abs) + HORIZON_HALVES) + 1000 - now_ns()) / 16)));
        end else begin
          void'(push_desc(flow, 0));
        end
        run(2);
      end
    end
    drain(20000);
    expect_clamps(clamps, 0, "cascade");

    // offers
    wait_worst = 0;
    reported = 1'b0;
    for (int index = stream; index < next_index; index++) begin
      wait_worst = maximum(wait_worst, desc_dispatch[index] - desc_offer[index]);
      if (desc_dispatch[index] - desc_offer[index] > CASCADE_WAIT && !reported) begin
        error($sformatf("cascade: offer of cycle %0d waited %0d cycles", desc_offer[index],
                        desc_dispatch[index] - desc_offer[index]));
        reported = 1'b1;
      end
    end

    // lateness, with now at a constant step from cycle origin on
    for (int index = first; index < next_index; index++) begin
      released_at.push_back(desc_release[index]);
    end
    released_at.sort();
    late_worst = 0;
    count = 0;
    reported = 1'b0;
    for (int index = first; index < next_index; index++) begin
      slot_q8 = longint'(edge_rel_time[index] & ~32'd63) * NS;
      late = desc_release[index] - origin - int'((slot_q8 - origin_now + CASCADE_STEP - 1) / CASCADE_STEP);
      ahead = 0;
      foreach (released_at[i]) begin
        ahead += int'(released_at[i] >= desc_release[index] - late && released_at[i] < desc_release[index]);
      end
      late_worst = maximum(late_worst, late - 2 * ahead);
      count++;
      if (late > TRAIN_CYCLES + 2 * ahead && !reported) begin
        error($sformatf("cascade: descriptor %0d left %0d cycles after its slot came due, %0d releases in between",
                        index, late, ahead));
        reported = 1'b1;
      end
    end
    $display("horizon cascade: %0d descriptors, %0d offered one every two cycles and sent at most %0d cycles late, released at most %0d cycles after the slot came due beyond 2 a release in between",
             count, next_index - stream, wait_worst, late_worst);
  endtask

  task automatic run_horizon();
    run_horizon_last();
    run_horizon_clamp();
    run_horizon_cascade();
  endtask

  // migration start model
  localparam int START_LAG = 3;
  localparam int START_FIRST_MOVE = 6;
  localparam int START_REFUSAL = 2;
  localparam int START_CLEAR_CYCLES = 8;
  localparam int START_RELEASE_QUIET = 16;
  localparam int START_WIDE_HALVES = 4;

  // each descriptor's steps and the halves it can reach
  int     start_issue [MAX_DESC];
  int     start_stage1 [MAX_DESC];
  bit     start_fine [MAX_DESC];
  bit     start_coarse [MAX_DESC];
  longint start_target_low [MAX_DESC];
  longint start_target_high [MAX_DESC];
  longint start_dep_low [MAX_DESC];
  longint start_dep_high [MAX_DESC];
  longint start_final_low [MAX_DESC];
  longint start_final_high [MAX_DESC];

  // exact departures
  longint start_departure [MAX_DESC];
  bit     start_departure_known [MAX_DESC];
  longint start_last [1024];
  longint start_last_high [1024];
  bit     start_last_known [1024];
  int     start_departure_checks;

  // descriptors by half and record
  int     start_members [longint][$];
  int     start_wide [$];
  int     start_record_sure [longint];
  int     start_record_maybe [longint];

  // front end
  int     start_front [$];
  int     start_rates [$];
  int     start_rate_banks [$];
  logic [3:0] start_scrub_left;
  int     start_scrub_wait;
  int     start_credit_seen [$];
  int     start_issued [$];
  int     start_place_credit;
  bit     start_issued_last;
  int     start_previous_go;
  int     start_issue_taken;
  int     start_last_hold;
  int     start_stage1_owner [HISTORY];
  int     start_stage1_cycle [HISTORY];

  // horizon
  bit     start_exact;
  longint start_half;
  longint start_low;
  bit     start_moving;
  longint start_moving_half;
  int     start_moving_begin;
  longint start_m_low_history [HISTORY];
  longint start_m_high_history [HISTORY];
  longint start_sure_history [HISTORY];
  bit     start_pending;
  longint start_pending_half;
  int     start_pending_idle;
  int     start_pending_by;
  int     start_done;
  int     start_last_release;

  // first entry of a started record
  bit     start_expect;
  int     start_expect_cycle;
  bit     start_expect_refusal;
  longint start_expect_half;

  // counts
  int     start_timed;
  int     start_timed_empty;
  int     start_timed_refusal;
  int     start_untimed_release;
  int     start_untimed_insertion;
  int     start_untimed_record;
  int     start_untimed_finish;
  int     start_untimed_horizon;
  int     start_cursor_case;
  int     start_relocks;
  int     start_followed;
  int     start_issue_checks;
  int     start_issue_untimed;
  int     start_insert_checks;
  int     start_place_holds;

  function automatic void start_clear();
    start_members.delete();
    start_wide.delete();
    start_record_sure.delete();
    start_record_maybe.delete();
    start_front.delete();
    start_rates.delete();
    start_rate_banks.delete();
    start_scrub_left = 4'hf;
    start_scrub_wait = 0;
    start_credit_seen.delete();
    start_issued.delete();
    start_place_credit = 8;
    start_issued_last = 1'b0;
    start_previous_go = -100;
    start_issue_taken = -100;
    start_last_hold = -100;
    start_exact = 1'b1;
    start_half = 2;
    start_low = 2;
    start_moving = 1'b0;
    start_pending = 1'b0;
    start_expect = 1'b0;
    start_last_release = -100000;
    for (int f = 0; f < 1024; f++) begin
      start_last[f] = 0;
      start_last_high[f] = 0;
      start_last_known[f] = 1'b1;
    end
    foreach (start_stage1_cycle[i]) begin
      start_stage1_cycle[i] = -1;
    end
  endfunction

  function automatic void start_m_at(int at_cycle, output longint low, output longint high);
    if (at_cycle <= rst_fall_cycle) begin
      low = 2;
      high = 2;
    end else begin
      low = start_m_low_history[at_cycle % HISTORY];
      high = start_m_high_history[at_cycle % HISTORY];
    end
  endfunction

  function automatic bit start_cycle_a(int at_cycle);
    return (at_cycle - rst_fall_cycle - 1) % 2 == 0;
  endfunction

  // The start of record half is left open from cycle idle on. The model follows it until the start is certain to
  // have come and its migration to have ended, and takes M up again from there.
  function automatic void start_lose(longint half, longint low, int idle, ref int reason);
    if (start_exact) begin
      reason++;
      start_exact = 1'b0;
      start_low = low;
      start_pending = idle >= 0;
      start_pending_half = half;
      start_pending_idle = idle;
      start_pending_by = -1;
    end
  endfunction

  function automatic void start_follow(int t);
    longint h;
    h = start_pending_half;
    if (!start_pending || start_pending_by >= 0 || t < start_pending_idle || half_of(now_at(t - 1)) < h - 1) begin
      return;
    end
    if (start_clear_state(h, t) == 1 && start_hold_state(h, t) == 0) begin
      start_pending_by = t;
    end
  endfunction

  // The stage-1 descriptor of cycle c is known at the evt_insert of cycle c + 3. Its stage 0 is the cycle before,
  // with the M and the cursor of that cycle.
  function automatic void start_insert(int at);
    int     index;
    int     go;
    int     expected;
    longint m_low;
    longint m_high;
    longint last_low;
    longint last_high;
    longint now_slot;
    longint cursor_low;
    longint cursor_high;
    longint dep_slot_low;
    longint dep_slot_high;
    if (start_issued.size() == 0) begin
      error("evt_insert with no descriptor issued in the migration start model");
      return;
    end
    index = start_issued.pop_front();
    go = at - 4;
    expected = int'(maximum(start_issue[index] + 9, start_previous_go + 2));
    start_insert_checks++;
    if (go < expected) begin
      error($sformatf("evt_insert of descriptor %0d in cycle %0d, no earlier than %0d", index, at, expected + 4));
    end else if (go > expected) begin
      start_place_holds++;
      start_last_hold = go + 1;
    end
    start_previous_go = go;
    start_stage1[index] = go + 1;
    start_stage1_owner[(go + 1) % HISTORY] = index;
    start_stage1_cycle[(go + 1) % HISTORY] = go + 1;

    // departure from the now and M of the flow-state pipeline's stage 5, five cycles after the issue
    start_exact_departure(index);

    // fine or coarse, and the target slot
    start_m_at(go, m_low, m_high);
    start_m_at(go - 1, last_low, last_high);
    now_slot = now_at(go - 2) >>> 14;
    cursor_low = minimum(now_slot, (last_low - 1) * 128 + 127);
    cursor_high = minimum(now_slot, (last_high - 1) * 128 + 127);
    dep_slot_low = (start_departure_known[index] ? start_departure[index] : desc_dep_lo[index]) >>> 14;
    dep_slot_high = (start_departure_known[index] ? start_departure[index] : desc_dep_hi[index]) >>> 14;
    start_dep_low[index] = dep_slot_low >>> 7;
    start_dep_high[index] = dep_slot_high >>> 7;
    start_fine[index] = start_dep_low[index] < m_high;
    start_coarse[index] = start_dep_high[index] >= m_low;
    start_target_low[index] = maximum(dep_slot_low, cursor_low) >>> 7;
    start_target_high[index] = maximum(dep_slot_high, cursor_high) >>> 7;
    if (!start_coarse[index]) begin
      start_final_low[index] = start_target_low[index];
      start_final_high[index] = start_target_high[index];
    end else if (!start_fine[index]) begin
      start_final_low[index] = start_dep_low[index];
      start_final_high[index] = start_dep_high[index];
    end else begin
      start_final_low[index] = minimum(start_target_low[index], start_dep_low[index]);
      start_final_high[index] = maximum(start_target_high[index], start_dep_high[index]);
    end
    if (start_final_high[index] - start_final_low[index] > START_WIDE_HALVES) begin
      start_wide.push_back(index);
    end else begin
      for (longint h = start_final_low[index]; h <= start_final_high[index]; h++) begin
        start_members[h].push_back(index);
      end
    end
    if (start_coarse[index]) begin
      for (longint h = maximum(start_dep_low[index], m_low); h <= start_dep_high[index]; h++) begin
        if (!start_fine[index] && start_dep_low[index] == start_dep_high[index]) begin
          start_record_sure[h] = start_record_sure.exists(h) ? start_record_sure[h] + 1 : 1;
        end
        start_record_maybe[h] = start_record_maybe.exists(h) ? start_record_maybe[h] + 1 : 1;
        if (h - start_dep_low[index] > START_WIDE_HALVES) begin
          break;
        end
      end
    end
  endfunction

  function automatic int start_record_count(bit sure, longint h);
    if (sure) begin
      return start_record_sure.exists(h) ? start_record_sure[h] : 0;
    end
    return start_record_maybe.exists(h) ? start_record_maybe[h] : 0;
  endfunction

  function automatic void start_exact_departure(int index);
    int          flow;
    longint      now_used;
    longint      m_low;
    longint      m_high;
    logic [39:0] value;
    bit          clamped;
    flow = int'(desc_data[index][61:52]);
    now_used = now_at(start_issue[index] + 5);
    start_m_at(start_issue[index] + 5, m_low, m_high);
    start_departure_known[index] = 1'b0;
    if (m_low == m_high && (start_last_known[flow] || start_last_high[flow] <= now_used)) begin
      value = departure(now_used[39:0], start_last[flow][39:0], m_low[18:0], desc_data[index][51:36],
                        desc_rate[index], clamped);
      start_departure[index] = to_absolute(now_used, value);
      start_departure_known[index] = 1'b1;
      start_last[flow] = start_departure[index];
      start_last_high[flow] = start_departure[index];
      start_last_known[flow] = 1'b1;
    end else begin
      start_last_high[flow] = maximum(start_last_high[flow], desc_dep_hi[index]);
      start_last_known[flow] = 1'b0;
    end
  endfunction

  // 1 when every fine slot of half h - 2 is clear in cycle t, 0 when one is certainly occupied, 2 when a release
  // close to t decides it
  function automatic int start_clear_state(longint h, int t);
    int result;
    int count;
    int index;
    result = 1;
    count = start_members.exists(h - 2) ? start_members[h - 2].size() : 0;
    for (int i = 0; i < count + start_wide.size(); i++) begin
      index = i < count ? start_members[h - 2][i] : start_wide[i - count];
      if (start_stage1[index] > t - 2 || start_final_low[index] > h - 2 || start_final_high[index] < h - 2) begin
        continue;
      end
      if (!desc_released[index] || desc_release[index] > t) begin
        if (start_final_low[index] == h - 2 && start_final_high[index] == h - 2) begin
          return 0;
        end
        result = 2;
      end else if (desc_release[index] > t - START_CLEAR_CYCLES) begin
        result = 2;
      end
    end
    return result;
  endfunction

  // 1 when record h is empty in cycle t, 0 when it holds an entry, 2 when unknown
  function automatic int start_record_state(longint h, int t);
    int result;
    int count;
    int index;
    result = 1;
    count = start_members.exists(h) ? start_members[h].size() : 0;
    for (int i = 0; i < count + start_wide.size(); i++) begin
      index = i < count ? start_members[h][i] : start_wide[i - count];
      if (!start_coarse[index] || start_stage1[index] > t - 2 || start_dep_low[index] > h || start_dep_high[index] < h) begin
        continue;
      end
      if (!start_fine[index] && start_dep_low[index] == h && start_dep_high[index] == h) begin
        return 0;
      end
      result = 2;
    end
    return result;
  endfunction

  // 1 when the stage-1 descriptor of cycle t holds the start of record h, 0 when it does not, 2 when unknown
  function automatic int start_hold_state(longint h, int t);
    int index;
    int record;
    bit fine_maybe;
    bit fine_sure;
    bit coarse_maybe;
    bit coarse_sure;
    if (start_issued.size() > 0 && maximum(start_issue[start_issued[0]] + 10, start_previous_go + 3) <= t) begin
      return 2;
    end
    if (start_issue_taken >= t - 12 || start_last_hold >= t - 16) begin
      return 2;
    end
    if (start_stage1_cycle[t % HISTORY] != t) begin
      return 0;
    end
    index = start_stage1_owner[t % HISTORY];
    fine_maybe = start_fine[index] && start_target_low[index] <= h - 2 && h - 2 <= start_target_high[index];
    fine_sure = fine_maybe && !start_coarse[index] && start_target_low[index] == start_target_high[index];
    record = start_record_state(h, t);
    coarse_maybe = start_coarse[index] && start_dep_low[index] <= h && h <= start_dep_high[index] && record != 0;
    coarse_sure = coarse_maybe && !start_fine[index] && start_dep_low[index] == start_dep_high[index] && record == 1;
    if (fine_sure || coarse_sure) begin
      return 1;
    end
    if (fine_maybe || coarse_maybe) begin
      return 2;
    end
    return 0;
  endfunction

  // whether the release can read a head in the cycle of the walker's first tail read
  function automatic bit start_refusal_possible(longint h, int t);
    if (start_last_release >= t - START_RELEASE_QUIET && start_last_release <= t + 1) begin
      return 1'b1;
    end
    foreach (unreleased[index]) begin
      if (start_stage1[index] <= t - 4 && (start_fine[index] || start_dep_low[index] < h)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void start_decide(int t);
    int     index;
    longint h;
    int     finish_low;
    int     finish_high;
    int     clear;
    int     hold;
    int     record;
    if (start_moving) begin
      finish_low = start_moving_begin + 2 + 2 * int'(maximum(1, start_record_count(1'b1, start_moving_half)));
      finish_high = start_moving_begin + 4 * start_record_count(1'b0, start_moving_half) + 4;
      if (t < finish_low + 2) begin
        return;
      end
      if (half_of(now_at(t - 1)) >= start_moving_half) begin
        start_lose(start_moving_half + 1, start_moving_half, finish_high + 2, start_untimed_finish);
      end
      return;
    end
    h = start_half;
    if (half_of(now_at(t - 1)) < h - 1) begin
      return;
    end
    clear = start_clear_state(h, t);
    hold = start_hold_state(h, t);
    if (clear == 0 || hold == 1) begin
      return;
    end
    if (clear == 2) begin
      start_lose(h, h, t, start_untimed_release);
      return;
    end
    if (hold == 2) begin
      start_lose(h, h, t, start_untimed_insertion);
      return;
    end
    record = start_record_state(h, t);
    if (record == 2) begin
      start_lose(h, h, t, start_untimed_record);
      return;
    end
    start_timed++;
    if (start_stage1_cycle[t % HISTORY] == t) begin
      index = start_stage1_owner[t % HISTORY];
      start_cursor_case += int'(start_fine[index] && !start_coarse[index] && start_dep_high[index] == h - 2
                                && start_target_low[index] == h - 1);
    end
    if (record == 1) begin
      start_timed_empty++;
      start_half = h + 1;
    end else begin
      start_moving = 1'b1;
      start_moving_half = h;
      start_moving_begin = t;
      start_expect = 1'b1;
      start_expect_cycle = t + START_FIRST_MOVE;
      start_expect_refusal = start_refusal_possible(h, t);
      start_expect_half = h;
    end
  endfunction

  // M of cycle c, before the start decision of that cycle
  function automatic void start_horizon(int c);
    int     finish_low;
    int     finish_high;
    longint low;
    longint high;
    longint sure;
    sure = start_sure_history[c % HISTORY];
    if (start_exact) begin
      low = start_half;
      high = start_half;
      if (start_moving) begin
        finish_low = start_moving_begin + 2 + 2 * int'(maximum(1, start_record_count(1'b1, start_moving_half)));
        finish_high = start_moving_begin + 4 * start_record_count(1'b0, start_moving_half) + 4;
        low = start_moving_half;
        high = start_moving_half + int'(c > finish_low);
        if (c > finish_high) begin
          low = high;
          start_moving = 1'b0;
          start_half = high;
        end
      end
      if (sure > high) begin
        error($sformatf("migration start model has M at most %0d in cycle %0d, the horizon is known to be %0d", high,
                        c, sure));
        start_lose(sure, sure, -1, start_untimed_horizon);
      end
    end
    if (!start_exact) begin
      low = maximum(start_low, sure);
      if (start_pending && c >= start_pending_idle - 1) begin
        low = maximum(low, start_pending_half);
      end
      if (start_pending && start_pending_by >= 0
          && c > start_pending_by + 4 * start_record_count(1'b0, start_pending_half) + 4) begin
        low = maximum(low, start_pending_half + 1);
        if (low == start_pending_half + 1 && half_of(now_at(c - 1)) < low - 1) begin
          start_relocks++;
          start_exact = 1'b1;
        end else begin
          start_followed++;
          start_pending_half = low;
          start_pending_idle = c;
          start_pending_by = -1;
        end
      end
      high = maximum(low, half_of(now_at(c - 2)) + 2);
      start_low = low;
      if (low == high && sure == high) begin
        start_exact = 1'b1;
      end
      if (start_exact) begin
        start_half = low;
        start_moving = 1'b0;
        start_pending = 1'b0;
        high = low;
      end
    end
    start_m_low_history[c % HISTORY] = low;
    start_m_high_history[c % HISTORY] = high;
  endfunction

  // One operation a frame, in its first cycle. Frame 507 of every 512 belongs to the scrub when a bank that it has
  // not visited in the period is left and its visit has been held for 63 periods in a row, and every other frame goes
  // to a waiting rate write, then to a descriptor while a placement credit is left and migration is not late. The
  // scrub visits the banks left but the operation's.
  function automatic void start_front_end(int c);
    int     origin;
    int     number;
    int     bank;
    bit     frame;
    bit     scrub;
    bit     waiting;
    bit     observed;
    int     late;
    int     predicted;
    int     index;
    longint m_low;
    longint m_high;
    if (start_stage1_cycle[(c - 1) % HISTORY] == c - 1) begin
      start_place_credit++;
    end
    if (start_issued_last) begin
      start_place_credit--;
    end
    start_issued_last = 1'b0;

    origin = rst_fall_cycle + INIT_CYCLES - 1;
    frame = c >= origin && (c - origin) % 2 == 0;
    number = ((c - origin) / 2) % 512;
    if (frame && number == 0) begin
      start_scrub_left = 4'hf;
    end
    scrub = frame && number == 507 && start_scrub_left != 4'd0;
    bank = -1;
    if (frame && !scrub && start_rates.size() > 0 && start_rates[0] <= c - 2) begin
      void'(start_rates.pop_front());
      bank = start_rate_banks.pop_front();
      frame = 1'b0;
    end
    waiting = start_front.size() > 0 && desc_dispatch[start_front[0]] <= c - 2;
    start_m_at(c - 1, m_low, m_high);
    late = half_of(now_at(c - 2)) >= m_high ? 1 : (half_of(now_at(c - 2)) >= m_low ? 2 : 0);
    if (!frame || scrub || !waiting || start_place_credit == 0 || late == 1) begin
      predicted = 0;
    end else begin
      predicted = late == 0 ? 1 : 2;
    end

    while (start_credit_seen.size() > 0 && start_credit_seen[0] < c + 2) begin
      void'(start_credit_seen.pop_front());
    end
    observed = start_credit_seen.size() > 0 && start_credit_seen[0] == c + 2;
    if (predicted == 2) begin
      start_issue_untimed += int'(observed);
      if (observed) begin
        start_issue_taken = c;
      end
    end else begin
      start_issue_checks += int'(observed || predicted == 1);
      if (observed && predicted == 0) begin
        error($sformatf("ins_credit in cycle %0d, but the front end cannot issue a descriptor in cycle %0d", c + 2, c));
      end else if (!observed && predicted == 1) begin
        error($sformatf("no ins_credit in cycle %0d, but the front end must issue a descriptor in cycle %0d", c + 2,
                        c));
      end
    end
    if (observed) begin
      void'(start_credit_seen.pop_front());
      if (start_front.size() > 0) begin
        index = start_front.pop_front();
        bank = int'(desc_data[index][53:52]);
        start_issue[index] = c;
        start_stage1[index] = 1 << 30;
        start_issued.push_back(index);
        start_issued_last = 1'b1;
      end
    end
    if (c >= origin && (c - origin) % 2 == 0 && number <= 507) begin
      start_scrub_left = bank >= 0 && !scrub ? start_scrub_left & (4'd1 << bank) : 4'd0;
    end
    if (c >= origin && (c - origin) % 2 == 0 && number == 506) begin
      if (start_scrub_left != 4'd0 && start_scrub_wait < SCRUB_HOLD_LIMIT) begin
        start_scrub_wait++;
        start_scrub_left = 4'd0;
      end else begin
        start_scrub_wait = 0;
      end
    end
  endfunction

  function automatic void start_observe(int at);
    int c;
    if (!reset_seen) begin
      return;
    end
    if (rst === 1'b1) begin
      start_clear();
      start_done = at;
      return;
    end
    if (start_done < rst_fall_cycle) begin
      start_done = rst_fall_cycle;
    end

    // outputs of cycle at
    if (ins_credit) begin
      start_credit_seen.push_back(at);
    end
    if (rel_valid) begin
      start_last_release = at;
      if (rel_data[19:0] < next_index && start_departure_known[rel_data[19:0]]
          && desc_data[rel_data[19:0]] === rel_data) begin
        start_departure_checks++;
        if (rel_time !== 32'(start_departure[rel_data[19:0]] >>> 8)) begin
          error($sformatf("descriptor %0d: rel_time %0d ns, departure %0d ns", rel_data[19:0], rel_time,
                          32'(start_departure[rel_data[19:0]] >>> 8)));
        end
      end
    end
    if (evt_insert) begin
      start_insert(at);
    end
    if (start_expect && evt_migrate) begin
      if (at != start_expect_cycle && !(start_expect_refusal && at == start_expect_cycle + START_REFUSAL)) begin
        error($sformatf("half %0d starts to migrate in cycle %0d, first evt_migrate in cycle %0d, expected in %0d%s",
                        start_expect_half, start_expect_cycle - START_FIRST_MOVE, at, start_expect_cycle,
                        start_expect_refusal ? " or 2 later" : ""));
      end
      start_timed_refusal += int'(at != start_expect_cycle);
      start_expect = 1'b0;
    end
    if (start_expect && at >= start_expect_cycle + (start_expect_refusal ? START_REFUSAL : 0)) begin
      error($sformatf("half %0d starts to migrate in cycle %0d, but no evt_migrate by cycle %0d", start_expect_half,
                      start_expect_cycle - START_FIRST_MOVE, at));
      start_expect = 1'b0;
    end

    // inputs driven in cycle at
    if (ins_valid) begin
      start_front.push_back(int'(ins_data[19:0]));
      // the slot may still hold the departure of an earlier descriptor
      start_departure_known[ins_data[19:0]] = 1'b0;
    end
    if (cfg_valid) begin
      start_rates.push_back(at);
      start_rate_banks.push_back(int'(cfg_flow[1:0]));
    end
    start_sure_history[at % HISTORY] = m_sure;

    for (c = start_done + 1; c <= at - START_LAG; c++) begin
      start_horizon(c);
      if (start_cycle_a(c)) begin
        if (start_exact) begin
          start_decide(c);
        end else begin
          start_follow(c);
        end
      end
      start_front_end(c);
      start_done = c;
    end
  endfunction

  final begin
    $display("migration starts: %0d timed (%0d of empty records, %0d after a refused first read), not timed: %0d waiting for a release, %0d beside an insertion held in placement or issued while late was open, %0d with the record's content open, %0d after an open finish, %0d with M open; %0d beside a descriptor from half M - 2 in the cursor's slot; M followed through %0d more starts and taken up again %0d times",
             start_timed, start_timed_empty, start_timed_refusal, start_untimed_release, start_untimed_insertion,
             start_untimed_record, start_untimed_finish, start_untimed_horizon, start_cursor_case, start_followed,
             start_relocks);
    $display("front end: %0d issues timed, %0d taken from ins_credit while late was open, %0d insertions timed, %0d held in placement, %0d departures exact",
             start_issue_checks, start_issue_untimed, start_insert_checks, start_place_holds, start_departure_checks);
  end

  // Each round opens an empty record M with one descriptor and sends three unpaced ones behind it while now still
  // lies in the last slot of half M - 2, then steps now into half M - 1 6 to 13 cycles later. In some rounds the
  // second descriptor takes its now before the step and reaches stage 0 after the cursor has moved, so it is placed
  // in the cursor's slot of half M - 1 and is in stage 1 in the cycle A after the record's first entry.
  task automatic run_start();
    longint half_now;
    int     cases;
    now_step = 284;
    apply_reset(20);
    push_rate(810, RATE_ONE);
    wait_init();
    cases = start_cursor_case;
    for (int round = 0; round < 16; round++) begin
      half_now = half_of(now_abs) + 1;
      move_now(half_start_ns(half_now + 1) - 40 - 20 * (round / 8), 4096);
      wait_horizon(half_now + 2);
      place_at(810, half_start_ns(half_now + 2) + 300);
      for (int i = 0; i < 3; i++) begin
        void'(push_desc(811, 64));
      end
      run(6 + round % 8);
      move_now(half_start_ns(half_now + 1) + 60, 65535);
      wait_inserted();
      run(40);
      move_now(half_start_ns(half_now + 2) + 400, 4096);
      drain(4000);
    end
    if (start_cursor_case - cases < 2) begin
      error($sformatf("only %0d migration starts beside a descriptor from half M - 2 in the cursor's slot",
                      start_cursor_case - cases));
    end
  endtask

  // run selection
  initial begin
    int seed;
    test_name = "basic";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ 32'(seed);
    errors = 0;
    cycle = 0;
    epoch = 0;
    next_index = 0;
    exact_checks = 0;
    rate_checks = 0;
    rate_scrub_waits = 0;
    scrub_frames = 0;
    sent_total = 0;
    credit_total = 0;
    lost_watch = 1'b0;
    visit_from = 1 << 30;
    visit_longest = 0;
    visit_longest_shared = 0;
    train_flow = -1;
    train_worst = 0;
    total_released = 0;
    rst_level = 1'b1;
    reset_seen = 1'b0;
    rated_watch = 1'b0;
    rst_fall_cycle = 1 << 30;
    rst_rise_cycle = 0;
    now_abs = 0;
    now_step = 284;
    rel_hold = 1'b0;
    pop_percent = 100;
    pops_total = 0;
    releases_total = 0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    rst = 1'b1;
    ins_valid = 1'b0;
    ins_data = 64'd0;
    cfg_valid = 1'b0;
    cfg_flow = 10'd0;
    cfg_rate = 24'd0;
    rel_credit = 1'b0;
    now = 40'd0;
    clear_model();
    run(4);

    case (test_name)
      "basic": run_basic();
      "throughput": run_throughput();
      "coarse": run_coarse();
      "scrub": run_scrub();
      "reset": run_reset();
      "random": run_random();
      "bypass": run_bypass();
      "rated": run_rated();
      "starve": begin
        run_starve();
        run_search();
      end
      "search": run_search();
      "horizon": run_horizon();
      "horizon_last": run_horizon_last();
      "horizon_clamp": run_horizon_clamp();
      "horizon_cascade": run_horizon_cascade();
      "start": run_start();
      "sustained": run_sustained();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d released, %0d exact latency checks, %0d rate writes timed (%0d behind a scrub), %0d frames taken by the scrub",
             test_name, cycle, total_released, exact_checks, rate_checks, rate_scrub_waits, scrub_frames);
    $display("release schedule: %0d releases, %0d insertions and %0d migrations timed, %0d differences",
             schedule.released, schedule.inserted, schedule.migrated, schedule.errors);
    release_check.report();
    if (errors == 0 && schedule.errors == 0 && release_check.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    string name;
    int    watchdog_us;
    name = "basic";
    void'($value$plusargs("test=%s", name));
    // the stale scrub phase alone runs 4.7 ms at the default period
    watchdog_us = name == "scrub" ? 8000 : 1000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: %s not finished after %0d us", test_name, watchdog_us);
    $display("BENCH FAIL watchdog in %s", test_name);
    $error("watchdog");
    $finish;
  end

endmodule

// release schedule model
module pcr_slice_schedule #(
  parameter int RECORDS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ins_valid,
  input  logic [63:0] ins_data,
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_flow,
  input  logic [23:0] cfg_rate,
  input  logic [39:0] now,
  input  logic        rel_credit,
  input  logic        rel_valid,
  input  logic [63:0] rel_data,
  input  logic [31:0] rel_time,
  input  logic        ins_credit,
  input  logic        evt_insert,
  input  logic        evt_migrate
);

  localparam int RECORD_BITS = $clog2(RECORDS);
  localparam int MAX_ERRORS = 20;

  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_RATE = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd3;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_SEARCH = 2'd1;
  localparam logic [1:0] STATE_HEAD = 2'd2;
  localparam logic [1:0] STATE_FETCH = 2'd3;

  localparam logic [1:0] MODE_HIGH = 2'd0;
  localparam logic [1:0] MODE_FULL = 2'd1;
  localparam logic [1:0] MODE_LOW = 2'd2;

  typedef struct {
    logic [25:0] slot;
    logic [9:0]  ptr;
    logic [21:0] dep;
    logic [9:0]  tail;
    logic        requested;
    logic        loaded;
  } ahead_t;

  typedef struct {
    bit          valid;
    logic [1:0]  kind;
    logic [9:0]  flow;
    logic [23:0] rate;
    logic [63:0] data;
    logic [39:0] time_q8;
    bit          clamped;
  } operation_t;

  int errors;
  int cycle;
  int released;
  int inserted;
  int migrated;
  bit armed;

  // port registers and outputs
  logic        rst_q;
  logic        ins_valid_q;
  logic [63:0] ins_data_q;
  logic        cfg_valid_q;
  logic [9:0]  cfg_flow_q;
  logic [23:0] cfg_rate_q;
  logic [39:0] now_q;
  logic        rel_credit_q;
  logic        cycle_b;
  logic        out_ins_credit;
  logic        out_evt_insert;
  logic        out_evt_migrate;
  logic        out_rel_valid;
  logic [63:0] out_rel_data;
  logic [31:0] out_rel_time;

  // front end
  logic [63:0] input_queue [$];
  logic [9:0]  rate_queue_flow [$];
  logic [23:0] rate_queue_rate [$];
  logic        walk_active;
  logic [7:0]  walk_addr;
  logic [9:0]  frame_cycle;
  logic [3:0]  scrub_left;
  logic [5:0]  scrub_wait;
  logic [3:0]  place_credit;
  logic        init_done;
  logic        credit_front;
  operation_t  stage [8];
  logic [39:0] flow_last [1024];
  logic [23:0] flow_rate [1024];
  logic [18:0] limit_half;

  // placement
  operation_t  place_queue [$];
  logic        place_pop;
  logic        stage1_valid;
  logic        stage1_fine;
  logic [25:0] stage1_slot;
  logic [18:0] stage1_half;
  logic [9:0]  stage1_ptr;
  logic [31:0] stage1_time;
  logic [63:0] stage1_data;
  logic        stage2_valid;
  logic        stage2_fine;
  logic        stage2_head;
  logic [25:0] stage2_slot;
  logic [18:0] stage2_half;
  logic [9:0]  stage2_ptr;
  logic [31:0] stage2_time;
  logic [63:0] stage2_data;
  logic        insert_event;
  logic [9:0]  ins_tail_read [2];

  // fine wheel
  logic [25:0]  cursor;
  logic [255:0] occupied;
  logic [15:0]  group_any;
  logic [9:0]   head_ptr_mem [256];
  logic [21:0]  head_dep_mem [256];
  logic [9:0]   tail_mem [256];
  logic [7:0]   ins_slot;
  logic [7:0]   mig_slot;
  logic         ins_set;
  logic [7:0]   ins_set_slot;
  logic         mig_set;
  logic [7:0]   mig_set_slot;
  logic         level1_valid;
  logic         level1_found;
  logic [3:0]   level1_group;
  logic [1:0]   level1_mode;
  logic [3:0]   level1_offset;
  logic         level1_exclusive;
  logic         search_done;
  logic         search_found;
  logic [7:0]   search_slot;
  logic [9:0]   rel_head_ptr_read [2];
  logic [21:0]  rel_head_dep_read [2];
  logic [9:0]   rel_tail_read [2];
  logic [9:0]   mig_tail_read [2];

  // coarse wheel
  logic [18:0] half;
  logic        migrating;
  logic        late;
  logic [9:0]  record_head_ptr [RECORDS];
  logic [21:0] record_head_dep [RECORDS];
  logic [9:0]  record_tail [RECORDS];
  logic        record_nonempty [RECORDS];
  logic        walk_next_valid;
  logic [9:0]  walk_next_ptr;
  logic [21:0] walk_next_dep;
  logic        wait_valid;
  logic [9:0]  wait_ptr;
  logic        step_b_valid;
  logic [9:0]  step_b_ptr;
  logic [21:0] step_b_dep;
  logic        step_b_trust;
  logic        step_c_valid;
  logic [9:0]  step_c_ptr;
  logic [21:0] step_c_dep;
  logic        step_c_trust;
  logic        step_c_head;
  logic        mig_refused;
  logic        migrate_event;
  logic [31:0] mig_link_read [2];

  // descriptor store
  logic [2:0]  link_count [4];
  logic [7:0]  link_addr [4][4];
  logic [31:0] link_word [1024];
  logic [63:0] desc_word [1024];
  logic [7:0]  buffer_addr [4][4];
  logic [2:0]  buffer_count [4];
  logic [8:0]  never_used [4];
  logic [7:0]  list_head [4];
  logic [8:0]  list_count [4];
  logic [1:0]  alloc_rotate;
  logic        staging_valid;
  logic [9:0]  staging_ptr;
  logic        refill_pending [4][2];
  logic [31:0] refill_word [4][2];

  // release
  logic [1:0]  state;
  logic [25:0] position;
  logic [25:0] slot;
  logic [9:0]  slot_tail;
  logic        slot_started;
  logic        walk_final;
  logic        skipped;
  logic        search_busy;
  logic        search_stale;
  logic        search_ahead;
  logic [25:0] search_from;
  logic [7:0]  search_position;
  logic        search_closed;
  logic        search_opened;
  logic [25:0] search_open_slot;
  logic        head_requested;
  logic [1:0]  head_pending;
  logic [1:0]  head_ahead;
  logic [7:0]  head_slot [2];
  logic        next_valid;
  logic [9:0]  next_ptr;
  logic [21:0] next_dep;
  logic        at_tail;
  logic [1:0]  fetch_pending;
  logic [9:0]  fetch_entry_ptr [2];
  logic [21:0] fetch_entry_dep [2];
  logic        fetch_entry_trust [2];
  logic [25:0] fetch_entry_slot [2];
  logic        fetch_entry_last [2];
  logic [31:0] fetch_link_read [2];
  logic [63:0] fetch_desc_read [2];
  logic [9:0]  queue_ptr [3];
  logic [25:0] queue_slot [3];
  logic [31:0] queue_time [3];
  logic [63:0] queue_data [3];
  logic        queue_last [3];
  logic [1:0]  queue_count;
  ahead_t      ahead [4];
  logic [2:0]  ahead_count;
  logic [25:0] frontier;
  logic        chain_end;
  logic [3:0]  credits;
  logic        pending;
  logic [9:0]  pending_ptr;
  logic [25:0] pending_slot;
  logic        pending_last;
  logic        ins_ahead;
  logic        mig_ahead;

  function automatic logic earlier(input logic [25:0] first, input logic [25:0] second);
    return $signed(first - second) < 0;
  endfunction

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    for (int i = 0; i < 16; i++) begin
      if (bits[i]) begin
        return 4'(i);
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [31:0] full_time(input logic [25:0] slot_number, input logic [21:0] dep);
    logic [21:0] start;
    logic [9:0]  upper;
    start = {slot_number[15:0], 6'd0};
    upper = slot_number[25:16];
    if (dep < start && !($signed(dep - start) < 0)) begin
      upper = upper + 10'd1;
    end else if (!(dep < start) && $signed(dep - start) < 0) begin
      upper = upper - 10'd1;
    end
    return {upper, dep};
  endfunction

  // departure of flow-state stage 5, with L from the horizon of the cycle before
  function automatic logic [39:0] departure(input logic [39:0] now_q8, input logic [39:0] last_q8,
                                            input logic [18:0] limit, input logic [15:0] length,
                                            input logic [23:0] rate, output logic clamped);
    logic [39:0] product;
    logic [39:0] sum;
    product = 40'((64'(length) * 64'(rate)) >> 8);
    if ($signed(last_q8 - now_q8) < 0 || $signed(last_q8[39:21] - limit) >= 0) begin
      sum = now_q8 + product;
    end else begin
      sum = last_q8 + product;
    end
    clamped = $signed(sum - {limit, 21'd0}) >= 0;
    return clamped ? {limit - 19'd1, 13'h1FFF, 8'h00} : sum;
  endfunction

  function automatic void mismatch(string message);
    errors++;
    $display("ERROR cycle %0d: release schedule: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d release schedule errors", errors);
      $error("stopped after %0d release schedule errors", errors);
      $finish;
    end
  endfunction

  // one cycle: every decision from the registers and the pins of the cycle, then the next registers
  task automatic step();
    operation_t  head;
    operation_t  operation;
    logic        frame_start;
    logic        init_done_old;
    logic [3:0]  left;
    logic [3:0]  op_bank;
    logic        issue_scrub;
    logic        issue_rate;
    logic        issue_desc;
    logic [3:0]  alloc_ready;
    logic [1:0]  alloc_bank;
    logic        alloc_valid;
    logic [9:0]  alloc_ptr;
    logic        link_room;
    logic        free_ready;
    logic        go;
    logic [31:0] head_ns;
    logic [18:0] head_half;
    logic [18:0] head_ahead_half;
    logic        head_fine;
    logic [25:0] queue_head_slot;
    logic [25:0] target_slot;
    logic        ins_target;
    logic        stage1_empty;
    logic        ins_fine;
    logic        ins_open_next;
    logic        fine_link;
    logic [9:0]  fine_link_ptr;
    logic        ins_append;
    logic [RECORD_BITS-1:0] record_ins;
    logic        ins_commit;
    logic        ins_commit_head;
    logic [25:0] now_slot;
    logic [18:0] now_half;
    logic [RECORD_BITS-1:0] record_m;
    logic [18:0] horizon;
    logic        mig_commit;
    logic        mig_commit_head;
    logic [25:0] mig_commit_slot;
    logic        reached;
    logic        half_clear;
    logic        ins_blocks;
    logic        mig_start;
    logic        start_empty;
    logic        finish;
    logic        snoop;
    logic        walk_valid;
    logic [9:0]  walk_ptr;
    logic [21:0] walk_dep;
    logic        issue;
    logic        mig_write;
    logic        mig_write_head;
    logic        mig_link;
    logic        bookkeep;
    logic [9:0]  free_ptr;
    logic        mig_append_here;
    logic        ins_append_here;
    logic        close_now;
    logic        close_walk;
    logic        due;
    logic        migrating_half;
    logic        ins_earlier;
    logic        fire;
    logic        fetch_return;
    logic        candidate_valid;
    logic [9:0]  candidate_ptr;
    logic [21:0] candidate_dep;
    logic        candidate_trust;
    logic        room;
    logic        fetch_read;
    logic        successor_append;
    logic        sealed;
    logic        final_fetch;
    logic        direct_load;
    logic        mig_flush;
    logic        open_event;
    logic        skip_event;
    logic        push;
    logic        open_any;
    logic [25:0] open_slot;
    logic [9:0]  open_ptr;
    logic [21:0] open_dep;
    logic        open_beyond;
    logic        open_between;
    logic        capture;
    logic        capture_push;
    logic        ahead_ready;
    logic        switch_sealed;
    logic        switch_close;
    logic        switch_slot;
    logic [9:0]  switch_tail;
    logic        walk_leave;
    logic        main_return;
    logic        ahead_return;
    logic        enter_fetch;
    logic        restart;
    logic        search_chain;
    logic        search;
    logic [7:0]  search_base;
    logic        search_exclusive;
    logic        search_take;
    logic        open_found;
    logic [25:0] found_slot;
    logic [25:0] result_slot;
    logic [7:0]  result_offset;
    logic [7:0]  result_limit;
    logic        result_valid;
    logic        ahead_take;
    logic        stale_event;
    logic        ahead_unrequested;
    logic [1:0]  ahead_index;
    logic        ahead_read;
    logic        head_read;
    logic [7:0]  head_read_slot;
    logic [25:0] position_next;
    ahead_t      ahead_next [4];
    logic [2:0]  ahead_count_next;
    logic [3:0]  bank_read;
    logic [1:0]  staging_bank;
    logic        staging_to_buffer;
    logic        staging_to_list;
    logic [3:0]  refill_read;
    logic [3:0]  drain;
    logic        enqueue;
    logic [9:0]  enqueue_ptr;
    logic [31:0] enqueue_word;
    logic [7:0]  base;
    logic [15:0] word;
    logic [15:0] above;
    logic [15:0] below;
    logic [255:0] occupied_next;
    logic [1:0]  queue_count_next;
    logic [39:0] time_q8;
    logic        clamped;

    // compare the ports with the model
    if (armed && !rst_q) begin
      if (rel_valid === 1'b1 && !out_rel_valid) begin
        mismatch($sformatf("descriptor %0d released, none in the model", int'(rel_data[19:0])));
      end else if (rel_valid !== 1'b1 && out_rel_valid) begin
        mismatch($sformatf("no release, the model releases descriptor %0d", int'(out_rel_data[19:0])));
      end else if (rel_valid && rel_data[19:0] !== out_rel_data[19:0]) begin
        mismatch($sformatf("descriptor %0d released, model %0d", int'(rel_data[19:0]), int'(out_rel_data[19:0])));
      end else if (rel_valid && rel_time !== out_rel_time) begin
        mismatch($sformatf("descriptor %0d released with rel_time %0d ns, model %0d ns", int'(rel_data[19:0]),
                           rel_time, out_rel_time));
      end
      if (evt_insert !== out_evt_insert) begin
        mismatch($sformatf("evt_insert is %b, model %b", evt_insert, out_evt_insert));
      end
      if (evt_migrate !== out_evt_migrate) begin
        mismatch($sformatf("evt_migrate is %b, model %b", evt_migrate, out_evt_migrate));
      end
      if (ins_credit !== out_ins_credit) begin
        mismatch($sformatf("ins_credit is %b, model %b", ins_credit, out_ins_credit));
      end
      released += int'(out_rel_valid);
      inserted += int'(out_evt_insert);
      migrated += int'(out_evt_migrate);
    end
    if (rst_q) begin
      armed = 1'b1;
    end

    // front end
    init_done_old = init_done;
    frame_start = init_done && !frame_cycle[0];
    left = frame_cycle[9:1] == 9'd0 ? 4'hf : scrub_left;
    issue_scrub = frame_start && frame_cycle[9:1] == 9'd507 && left != 4'd0;
    issue_rate = frame_start && !issue_scrub && rate_queue_flow.size() != 0;
    issue_desc = frame_start && !issue_scrub && rate_queue_flow.size() == 0 && input_queue.size() != 0
                 && place_credit != 4'd0 && !late;
    op_bank = issue_rate ? 4'd1 << rate_queue_flow[0][1:0] : issue_desc ? 4'd1 << input_queue[0][53:52] : 4'd0;

    // allocator and store handshakes
    for (int bank = 0; bank < 4; bank++) begin
      alloc_ready[bank] = buffer_count[bank] != 3'd0 || never_used[bank] != 9'd256;
    end
    alloc_bank = alloc_rotate;
    for (int offset = 3; offset >= 0; offset--) begin
      if (alloc_ready[2'(alloc_rotate + 2'(offset))]) begin
        alloc_bank = 2'(alloc_rotate + 2'(offset));
      end
    end
    alloc_valid = alloc_ready != 4'd0;
    alloc_ptr = buffer_count[alloc_bank] != 3'd0 ? {buffer_addr[alloc_bank][2'(buffer_count[alloc_bank] - 3'd1)], alloc_bank}
                                                 : {never_used[alloc_bank][7:0], alloc_bank};
    link_room = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (link_count[bank] > 3'd1) begin
        link_room = 1'b0;
      end
    end
    free_ready = !staging_valid;

    // insertion stage 0
    go = cycle_b && place_queue.size() != 0 && alloc_valid && link_room;
    head = place_queue.size() != 0 ? place_queue[0] : '{default: '0};
    head_ns = head.time_q8[39:8];
    head_half = head_ns[31:13];
    head_ahead_half = head_half - half;
    head_fine = head_ahead_half[18];
    queue_head_slot = head_ns[31:6];
    target_slot = $signed(queue_head_slot - cursor) < 0 ? cursor : queue_head_slot;
    ins_target = go && head_fine;

    // migration commit and the release's close
    now_slot = now_q[39:14];
    now_half = now_q[39:21];
    record_m = half[RECORD_BITS-1:0];
    horizon = half;
    mig_commit = !cycle_b && step_c_valid;
    mig_commit_head = step_c_head;
    mig_commit_slot = {half, step_c_dep[12:6]};
    bookkeep = pending && !cycle_b && free_ready;
    free_ptr = pending_ptr;
    mig_append_here = mig_commit && !mig_commit_head && (state == STATE_FETCH || state == STATE_HEAD)
                      && mig_commit_slot[7:0] == slot[7:0];
    close_now = bookkeep && (pending_last || (pending_ptr == slot_tail && pending_slot[7:0] == slot[7:0]
                                               && !mig_append_here));
    close_walk = close_now && pending_slot[7:0] == slot[7:0];

    // insertion stages 1 and 2
    stage1_empty = !occupied[ins_slot] || (close_now && pending_slot[7:0] == stage1_slot[7:0]);
    ins_fine = stage1_valid && stage1_fine;
    ins_open_next = ins_fine && stage1_empty;
    fine_link = stage2_valid && stage2_fine && !stage2_head;
    fine_link_ptr = ins_tail_read[1];
    ins_append = stage2_valid && !stage2_fine;
    record_ins = stage2_half[RECORD_BITS-1:0];
    ins_commit = stage2_valid && stage2_fine;
    ins_commit_head = stage2_head;

    // migration start
    reached = $signed(now_half - (half - 19'd1)) >= 0;
    half_clear = half[0] ? occupied[255:128] == 128'd0 : occupied[127:0] == 128'd0;
    ins_blocks = stage1_valid && (!stage1_fine ? stage1_half == half && !record_nonempty[record_m]
                                               : stage1_slot[25:7] == half - 19'd2);
    mig_start = !cycle_b && !migrating && reached && half_clear && !ins_blocks;
    start_empty = mig_start && !record_nonempty[record_m];

    // release: due and fire
    due = $signed(now_slot - queue_slot[0]) >= 0;
    migrating_half = queue_slot[0][25:7] == half;
    ins_earlier = !slot_started && ((ins_target && earlier(target_slot, queue_slot[0]))
                                    || (ins_fine && earlier(stage1_slot, queue_slot[0])));
    fire = queue_count != 2'd0 && due && credits != 4'd0 && (!pending || bookkeep) && !ins_ahead && !mig_ahead
           && !ins_earlier && !migrating_half;

    // release: walk
    ins_append_here = ins_commit && !ins_commit_head && state == STATE_FETCH && stage2_slot[7:0] == slot[7:0];
    fetch_return = fetch_pending[1];
    candidate_valid = 1'b0;
    candidate_ptr = next_ptr;
    candidate_dep = next_dep;
    if (next_valid) begin
      candidate_valid = 1'b1;
    end else if (fetch_return && fetch_entry_trust[1]) begin
      candidate_valid = 1'b1;
      candidate_ptr = fetch_link_read[1][31:22];
      candidate_dep = fetch_link_read[1][21:0];
    end
    candidate_trust = candidate_ptr != slot_tail;
    room = {1'b0, queue_count} + {2'd0, fetch_pending[0]} + {2'd0, fetch_pending[1]} < 3'd3;
    fetch_read = cycle_b && state == STATE_FETCH && candidate_valid && room;
    successor_append = (ins_append_here || mig_append_here) && (at_tail || (fetch_read && !candidate_trust));
    sealed = earlier(slot, cursor);
    final_fetch = fetch_read && !candidate_trust && !successor_append && sealed;

    // release: entries that open an earlier slot
    direct_load = ins_commit && ins_commit_head
                  && (state == STATE_IDLE || (state == STATE_SEARCH && earlier(stage2_slot, position))
                      || ((state == STATE_HEAD || state == STATE_FETCH) && !slot_started && earlier(stage2_slot, slot)));
    mig_flush = mig_commit && mig_commit_head && (state == STATE_HEAD || state == STATE_FETCH) && !slot_started
                && earlier(mig_commit_slot, slot);
    open_event = (ins_commit && ins_commit_head) || (mig_commit && mig_commit_head) || mig_start;
    skip_event = (state == STATE_HEAD || state == STATE_FETCH)
                 && ((ins_commit && ins_commit_head && !direct_load && earlier(stage2_slot, slot))
                     || (mig_commit && mig_commit_head && !mig_flush && earlier(mig_commit_slot, slot)));
    push = fetch_return && state == STATE_FETCH && !direct_load && !mig_flush;

    // release: lookahead
    open_any = (ins_commit && ins_commit_head) || (mig_commit && mig_commit_head);
    open_slot = ins_commit && ins_commit_head ? stage2_slot : mig_commit_slot;
    open_ptr = ins_commit && ins_commit_head ? stage2_ptr : step_c_ptr;
    open_dep = ins_commit && ins_commit_head ? stage2_time[21:0] : step_c_dep;
    open_beyond = state == STATE_FETCH && open_any && earlier(frontier, open_slot);
    open_between = state == STATE_FETCH && open_any && earlier(slot, open_slot) && earlier(open_slot, frontier);
    capture = open_beyond && chain_end;
    ahead_ready = ahead_count != 3'd0 && ahead[0].loaded;
    switch_sealed = !cycle_b && state == STATE_FETCH && at_tail && walk_final && !skipped && ahead_ready
                    && !close_walk && !earlier(cursor, ahead[0].slot)
                    && !(ins_open_next && earlier(stage1_slot, ahead[0].slot))
                    && !(mig_commit && mig_commit_head && !earlier(frontier, mig_commit_slot));
    switch_close = close_walk && state == STATE_FETCH && !skipped && ahead_ready
                   && !(mig_commit && mig_commit_head && !earlier(frontier, mig_commit_slot));
    switch_slot = switch_sealed || switch_close;
    capture_push = capture && (ahead_count != 3'd4 || switch_slot);
    switch_tail = mig_commit && !mig_commit_head && mig_commit_slot[7:0] == ahead[0].slot[7:0] ? step_c_ptr
                                                                                           : ahead[0].tail;
    walk_leave = close_walk && !switch_close;
    main_return = head_pending[1] && !head_ahead[1];
    ahead_return = head_ahead[1];
    enter_fetch = state == STATE_HEAD && main_return;
    restart = direct_load || mig_flush || walk_leave || enter_fetch || open_between;

    // release: searches
    search_chain = state == STATE_FETCH && search_done && search_ahead && !search_stale && search_found
                   && !chain_end && ahead_count < 3'd3;
    search = (state == STATE_SEARCH && !search_busy) || search_chain
             || (state == STATE_FETCH && !search_busy && !chain_end && ahead_count < 3'd4);
    search_exclusive = state == STATE_FETCH;
    search_base = search_exclusive ? frontier[7:0] : position[7:0];
    found_slot = {position[25:8] + {17'd0, search_slot < position[7:0]}, search_slot};
    open_found = (search_opened && (!search_found || !earlier(found_slot, search_open_slot)))
                 || (open_any && (!search_found || !earlier(found_slot, open_slot)));
    search_take = search_done && !search_ahead && !search_stale && !mig_start && !open_found;
    result_slot = {search_from[25:8] + {17'd0, search_slot < search_from[7:0]}, search_slot};
    result_offset = search_slot - search_from[7:0];
    result_limit = search_position - search_from[7:0] - 8'd1;
    result_valid = search_found && result_offset <= result_limit;
    ahead_take = search_done && search_ahead && !search_stale && state == STATE_FETCH && !open_any && !restart
                 && (search_found || !search_closed);
    stale_event = (open_any && state == STATE_FETCH) || mig_start || restart
                  || (search_done && search_ahead && !result_valid);

    // release: head reads
    ahead_unrequested = 1'b0;
    ahead_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (i < int'(ahead_count) && !ahead[i].requested) begin
        ahead_unrequested = 1'b1;
        ahead_index = 2'(i);
      end
    end
    ahead_read = state == STATE_FETCH && !cycle_b && ahead_unrequested && !mig_refused;
    head_read = (state == STATE_HEAD && !head_requested && !cycle_b) || ahead_read;
    head_read_slot = state == STATE_HEAD ? slot[7:0] : ahead[ahead_index].slot[7:0];

    // release position
    position_next = position;
    if (close_now && !skipped) begin
      position_next = pending_slot + 26'd1;
    end
    if (mig_start && earlier(position_next, {half - 19'd1, 7'd0})) begin
      position_next = {half - 19'd1, 7'd0};
    end
    if (mig_commit && mig_commit_head && (state == STATE_IDLE || earlier(mig_commit_slot, position_next))) begin
      position_next = mig_commit_slot;
    end
    if (ins_commit && ins_commit_head && (direct_load || earlier(stage2_slot, position_next))) begin
      position_next = stage2_slot;
    end

    // migration walker
    finish = !cycle_b && migrating && wait_valid && !walk_next_valid && !step_b_valid
             && (!step_c_valid || (!step_c_trust && step_c_ptr == wait_ptr)) && wait_ptr == record_tail[record_m]
             && !(stage1_valid && !stage1_fine && stage1_half == half);
    snoop = cycle_b && ins_append && record_ins == record_m && record_nonempty[record_m] && wait_valid
            && record_tail[record_m] == wait_ptr;
    walk_valid = 1'b0;
    walk_ptr = walk_next_ptr;
    walk_dep = walk_next_dep;
    if (walk_next_valid) begin
      walk_valid = 1'b1;
    end else if (step_c_valid && step_c_trust) begin
      walk_valid = 1'b1;
      walk_ptr = mig_link_read[1][31:22];
      walk_dep = mig_link_read[1][21:0];
    end
    issue = !cycle_b && migrating && walk_valid && !head_read && link_room;
    mig_write = cycle_b && step_b_valid;
    mig_write_head = !occupied[mig_slot];
    mig_link = !cycle_b && step_c_valid && !step_c_head;

    // link banks and free pools
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = (fetch_read && candidate_ptr[1:0] == 2'(bank)) || (issue && walk_ptr[1:0] == 2'(bank));
    end
    staging_bank = staging_ptr[1:0];
    staging_to_buffer = 1'b0;
    staging_to_list = 1'b0;
    if (staging_valid) begin
      if (buffer_count[staging_bank] != 3'd4 && !refill_pending[staging_bank][1]) begin
        staging_to_buffer = 1'b1;
      end else if (buffer_count[staging_bank] == 3'd4 && !fine_link && !(ins_append && record_nonempty[record_ins])
                   && !mig_link && !refill_pending[staging_bank][0] && !refill_pending[staging_bank][1]
                   && link_count[staging_bank] <= 3'd1) begin
        staging_to_list = 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      refill_read[bank] = buffer_count[bank] <= 3'd1 && never_used[bank] == 9'd256 && list_count[bank] != 9'd0
                          && !refill_pending[bank][0] && !refill_pending[bank][1] && link_count[bank] == 3'd0
                          && !bank_read[bank] && !(staging_to_list && staging_bank == 2'(bank));
      drain[bank] = link_count[bank] != 3'd0 && !bank_read[bank];
    end
    enqueue = 1'b1;
    enqueue_ptr = 10'd0;
    enqueue_word = 32'd0;
    if (fine_link) begin
      enqueue_ptr = fine_link_ptr;
      enqueue_word = {stage2_ptr, stage2_time[21:0]};
    end else if (ins_append && record_nonempty[record_ins]) begin
      enqueue_ptr = record_tail[record_ins];
      enqueue_word = {stage2_ptr, stage2_time[21:0]};
    end else if (mig_link) begin
      enqueue_ptr = mig_tail_read[1];
      enqueue_word = {step_c_ptr, step_c_dep};
    end else if (staging_to_list) begin
      enqueue_ptr = staging_ptr;
      enqueue_word = {list_head[staging_bank], staging_bank, 22'd0};
    end else begin
      enqueue = 1'b0;
    end

    // occupancy
    occupied_next = occupied;
    if (close_now) begin
      occupied_next[pending_slot[7:0]] = 1'b0;
    end
    if (ins_set) begin
      occupied_next[ins_set_slot] = 1'b1;
    end
    if (mig_set) begin
      occupied_next[mig_set_slot] = 1'b1;
    end

    // lookahead entries: updates, then the pop of a switch, then a new slot at the end
    ahead_next = ahead;
    ahead_count_next = ahead_count;
    for (int i = 0; i < 4; i++) begin
      if (ahead_read && i == int'(ahead_index)) begin
        ahead_next[i].requested = 1'b1;
      end
      if (ahead_return && ahead[i].requested && !ahead[i].loaded && ahead[i].slot[7:0] == head_slot[1]) begin
        ahead_next[i].loaded = 1'b1;
        ahead_next[i].ptr = rel_head_ptr_read[1];
        ahead_next[i].dep = rel_head_dep_read[1];
        ahead_next[i].tail = rel_tail_read[1];
      end
      if ((ahead[i].loaded || ahead_return) && ins_commit && !ins_commit_head && stage2_slot[7:0] == ahead[i].slot[7:0]) begin
        ahead_next[i].tail = stage2_ptr;
      end
      if ((ahead[i].loaded || ahead_return) && mig_commit && !mig_commit_head && mig_commit_slot[7:0] == ahead[i].slot[7:0]) begin
        ahead_next[i].tail = step_c_ptr;
      end
    end
    if (switch_slot) begin
      for (int i = 0; i < 3; i++) begin
        ahead_next[i] = ahead_next[i + 1];
      end
      ahead_count_next = ahead_count_next - 3'd1;
    end
    if (ahead_take && result_valid) begin
      ahead_next[ahead_count_next[1:0]] = '{slot: result_slot, ptr: 10'd0, dep: 22'd0, tail: 10'd0, requested: 1'b0,
                                            loaded: 1'b0};
      ahead_count_next = ahead_count_next + 3'd1;
    end else if (capture_push) begin
      ahead_next[ahead_count_next[1:0]] = '{slot: open_slot, ptr: open_ptr, dep: open_dep, tail: open_ptr,
                                            requested: 1'b1, loaded: 1'b1};
      ahead_count_next = ahead_count_next + 3'd1;
    end

    // outputs of the next cycle
    out_rel_valid = !rst_q && fire;
    if (fire) begin
      out_rel_data = queue_data[0];
      out_rel_time = queue_time[0];
    end
    out_ins_credit = !rst_q && credit_front;
    credit_front = !rst_q && issue_desc;
    out_evt_insert = !rst_q && insert_event;
    insert_event = !rst_q && stage2_valid;
    out_evt_migrate = !rst_q && migrate_event;
    migrate_event = !rst_q && mig_commit;

    // head and tail writes of this cycle, then the reads, which see them
    if (ins_fine) begin
      if (stage1_empty) begin
        head_ptr_mem[ins_slot] = stage1_ptr;
        head_dep_mem[ins_slot] = stage1_time[21:0];
      end
      tail_mem[ins_slot] = stage1_ptr;
    end
    if (mig_write) begin
      if (mig_write_head) begin
        head_ptr_mem[mig_slot] = step_b_ptr;
        head_dep_mem[mig_slot] = step_b_dep;
      end
      tail_mem[mig_slot] = step_b_ptr;
    end
    ins_tail_read[1] = ins_tail_read[0];
    rel_head_ptr_read[1] = rel_head_ptr_read[0];
    rel_head_dep_read[1] = rel_head_dep_read[0];
    rel_tail_read[1] = rel_tail_read[0];
    mig_tail_read[1] = mig_tail_read[0];
    if (ins_target) begin
      ins_tail_read[0] = tail_mem[target_slot[7:0]];
    end
    if (head_read) begin
      rel_head_ptr_read[0] = head_ptr_mem[head_read_slot];
      rel_head_dep_read[0] = head_dep_mem[head_read_slot];
      rel_tail_read[0] = tail_mem[head_read_slot];
    end
    if (issue) begin
      mig_tail_read[0] = tail_mem[walk_dep[13:6]];
    end

    // link and descriptor reads see the writes queued before this cycle
    fetch_link_read[1] = fetch_link_read[0];
    fetch_desc_read[1] = fetch_desc_read[0];
    mig_link_read[1] = mig_link_read[0];
    if (fetch_read) begin
      fetch_link_read[0] = link_word[candidate_ptr];
      fetch_desc_read[0] = desc_word[candidate_ptr];
    end
    if (issue) begin
      mig_link_read[0] = link_word[walk_ptr];
    end
    for (int bank = 0; bank < 4; bank++) begin
      refill_word[bank][1] = refill_word[bank][0];
      refill_word[bank][0] = link_word[{list_head[bank], 2'(bank)}];
    end

    // release register and credits
    if (rst_q) begin
      credits = 4'd8;
    end else begin
      credits = credits - {3'd0, fire} + {3'd0, rel_credit_q};
    end
    if (fire) begin
      pending_ptr = queue_ptr[0];
      pending_slot = queue_slot[0];
      pending_last = queue_last[0];
    end
    if (rst_q) begin
      pending = 1'b0;
    end else if (fire) begin
      pending = 1'b1;
    end else if (bookkeep) begin
      pending = 1'b0;
    end

    // prefetch queue
    if (direct_load) begin
      queue_ptr[0] = stage2_ptr;
      queue_slot[0] = stage2_slot;
      queue_time[0] = stage2_time;
      queue_data[0] = stage2_data;
      queue_last[0] = 1'b0;
    end else begin
      queue_count_next = queue_count;
      if (fire) begin
        for (int i = 0; i < 2; i++) begin
          queue_ptr[i] = queue_ptr[i + 1];
          queue_slot[i] = queue_slot[i + 1];
          queue_time[i] = queue_time[i + 1];
          queue_data[i] = queue_data[i + 1];
          queue_last[i] = queue_last[i + 1];
        end
        queue_count_next = queue_count - 2'd1;
      end
      if (push) begin
        queue_ptr[queue_count_next] = fetch_entry_ptr[1];
        queue_slot[queue_count_next] = fetch_entry_slot[1];
        queue_time[queue_count_next] = full_time(fetch_entry_slot[1], fetch_entry_dep[1]);
        queue_data[queue_count_next] = fetch_desc_read[1];
        queue_last[queue_count_next] = fetch_entry_last[1];
      end
    end
    if (rst_q) begin
      queue_count = 2'd0;
    end else if (direct_load || mig_flush) begin
      queue_count = {1'b0, direct_load};
    end else begin
      queue_count = queue_count + {1'b0, push} - {1'b0, fire};
    end

    // holds for an entry that may load the queue next cycle
    if (rst_q) begin
      ins_ahead = 1'b0;
      mig_ahead = 1'b0;
    end else begin
      ins_ahead = ins_open_next && (state == STATE_HEAD || state == STATE_FETCH) && !slot_started
                  && earlier(stage1_slot, slot);
      mig_ahead = mig_write && mig_write_head
                  && (direct_load || ((state == STATE_HEAD || state == STATE_FETCH) && !slot_started
                                      && earlier({half, step_b_dep[12:6]}, slot)));
    end

    // lookahead registers
    if (rst_q || restart) begin
      ahead_count = 3'd0;
      chain_end = 1'b0;
      frontier = direct_load ? stage2_slot : slot;
    end else begin
      ahead_count = ahead_count_next;
      if (ahead_take && result_valid) begin
        frontier = result_slot;
      end else if (capture_push) begin
        frontier = open_slot;
      end
      if (ahead_take && !result_valid) begin
        chain_end = 1'b1;
      end else if (capture && !capture_push) begin
        chain_end = 1'b0;
      end
    end

    // list walk
    fetch_entry_ptr[1] = fetch_entry_ptr[0];
    fetch_entry_dep[1] = fetch_entry_dep[0];
    fetch_entry_trust[1] = fetch_entry_trust[0];
    fetch_entry_slot[1] = fetch_entry_slot[0];
    fetch_entry_last[1] = fetch_entry_last[0];
    fetch_entry_ptr[0] = candidate_ptr;
    fetch_entry_dep[0] = candidate_dep;
    fetch_entry_trust[0] = candidate_trust;
    fetch_entry_slot[0] = slot;
    fetch_entry_last[0] = final_fetch;
    if (direct_load) begin
      slot_tail = stage2_ptr;
    end else if (switch_slot) begin
      slot_tail = switch_tail;
    end else if (ins_append_here) begin
      slot_tail = stage2_ptr;
    end else if (mig_append_here) begin
      slot_tail = step_c_ptr;
    end else if (state == STATE_HEAD && main_return) begin
      slot_tail = rel_tail_read[1];
    end
    if (switch_slot) begin
      next_ptr = ahead[0].ptr;
      next_dep = ahead[0].dep;
    end else if (state == STATE_HEAD && main_return) begin
      next_ptr = rel_head_ptr_read[1];
      next_dep = rel_head_dep_read[1];
    end else if (successor_append && ins_append_here) begin
      next_ptr = stage2_ptr;
      next_dep = stage2_time[21:0];
    end else if (successor_append) begin
      next_ptr = step_c_ptr;
      next_dep = step_c_dep;
    end else if (!fetch_read) begin
      next_ptr = candidate_ptr;
      next_dep = candidate_dep;
    end
    if (rst_q) begin
      next_valid = 1'b0;
      at_tail = 1'b0;
      walk_final = 1'b0;
      fetch_pending = 2'd0;
    end else begin
      fetch_pending = {fetch_pending[0] && !direct_load && !mig_flush, fetch_read && !direct_load && !mig_flush};
      if (direct_load || mig_flush || walk_leave) begin
        next_valid = 1'b0;
        at_tail = direct_load;
      end else if (switch_slot || (state == STATE_HEAD && main_return) || successor_append) begin
        next_valid = 1'b1;
        at_tail = 1'b0;
      end else if (fetch_read) begin
        next_valid = 1'b0;
        at_tail = !candidate_trust;
      end else if (candidate_valid && state == STATE_FETCH) begin
        next_valid = 1'b1;
      end
      if (direct_load || mig_flush || walk_leave || switch_slot || enter_fetch) begin
        walk_final = 1'b0;
      end else if (final_fetch) begin
        walk_final = 1'b1;
      end
    end

    // release state
    if (search) begin
      search_from = search_chain ? result_slot : frontier;
      search_position = position[7:0];
      search_closed = close_now;
    end else if (close_now) begin
      search_closed = 1'b1;
    end
    if (search) begin
      search_opened = open_any;
      search_open_slot = open_slot;
    end else if (open_any && (!search_opened || earlier(open_slot, search_open_slot))) begin
      search_opened = 1'b1;
      search_open_slot = open_slot;
    end
    head_slot[1] = head_slot[0];
    head_slot[0] = head_read_slot;
    if (rst_q) begin
      state = STATE_IDLE;
      position = 26'd0;
      slot_started = 1'b0;
      skipped = 1'b0;
      search_busy = 1'b0;
      search_stale = 1'b0;
      search_ahead = 1'b0;
      head_requested = 1'b0;
      head_pending = 2'd0;
      head_ahead = 2'd0;
    end else begin
      if (search) begin
        search_busy = 1'b1;
        search_stale = stale_event;
        search_ahead = state == STATE_FETCH;
      end else begin
        if (search_done) begin
          search_busy = 1'b0;
        end
        if (search_busy && stale_event) begin
          search_stale = 1'b1;
        end
      end
      head_pending = {head_pending[0] && !direct_load && !mig_flush, head_read};
      head_ahead = {head_ahead[0] && !restart, ahead_read};
      if (direct_load || mig_flush || walk_leave) begin
        skipped = 1'b0;
      end else if (skip_event) begin
        skipped = 1'b1;
      end
      if (fire && !switch_slot) begin
        slot_started = 1'b1;
      end
      if (direct_load) begin
        state = STATE_FETCH;
        slot = stage2_slot;
        slot_started = 1'b0;
      end else if (mig_flush || walk_leave) begin
        state = STATE_SEARCH;
      end else if (switch_slot) begin
        slot = ahead[0].slot;
        slot_started = switch_sealed;
      end else if (state == STATE_IDLE && open_event) begin
        state = STATE_SEARCH;
      end else if (state == STATE_SEARCH && search_take) begin
        if (search_found) begin
          state = STATE_HEAD;
          slot = found_slot;
          slot_started = 1'b0;
          head_requested = 1'b0;
        end else begin
          state = STATE_IDLE;
        end
      end else if (state == STATE_HEAD) begin
        if (head_read) begin
          head_requested = 1'b1;
        end
        if (main_return) begin
          state = STATE_FETCH;
        end
      end
      position = position_next;
    end
    ahead = ahead_next;

    // search, second level then first, since the first reads the slot that the second returns
    base = search_chain ? search_slot : search_base;
    word = occupied[16 * level1_group +: 16];
    if (level1_mode == MODE_HIGH) begin
      word = word & (level1_exclusive ? 16'hFFFE << level1_offset : 16'hFFFF << level1_offset);
    end else if (level1_mode == MODE_LOW) begin
      word = word & ~(16'hFFFF << level1_offset);
    end
    search_done = !rst_q && level1_valid;
    search_found = level1_found && word != 16'd0;
    search_slot = {level1_group, lowest_set(word)};
    word = occupied[16 * base[7:4] +: 16];
    for (int group = 0; group < 16; group++) begin
      above[group] = group_any[group] && 4'(group) > base[7:4];
      below[group] = group_any[group] && 4'(group) < base[7:4];
    end
    level1_valid = !rst_q && search;
    level1_offset = base[3:0];
    level1_exclusive = search_exclusive;
    level1_found = 1'b1;
    if ((word & (search_exclusive ? 16'hFFFE << base[3:0] : 16'hFFFF << base[3:0])) != 16'd0) begin
      level1_group = base[7:4];
      level1_mode = MODE_HIGH;
    end else if (above != 16'd0) begin
      level1_group = lowest_set(above);
      level1_mode = MODE_FULL;
    end else if (below != 16'd0) begin
      level1_group = lowest_set(below);
      level1_mode = MODE_FULL;
    end else begin
      level1_group = base[7:4];
      level1_mode = MODE_LOW;
      level1_found = (word & ~(16'hFFFF << base[3:0])) != 16'd0;
    end

    // occupancy and cursor
    if (rst_q) begin
      occupied = 256'd0;
      group_any = 16'd0;
    end else begin
      occupied = occupied_next;
      for (int group = 0; group < 16; group++) begin
        group_any[group] = occupied_next[16 * group +: 16] != 16'd0;
      end
    end
    cursor = $signed(now_slot - {half - 19'd1, 7'h7F}) > 0 ? {half - 19'd1, 7'h7F} : now_slot;
    ins_set_slot = ins_slot;
    mig_set_slot = mig_slot;
    ins_set = !rst_q && ins_fine;
    mig_set = !rst_q && mig_write;
    if (ins_target) begin
      ins_slot = target_slot[7:0];
    end
    if (issue) begin
      mig_slot = walk_dep[13:6];
    end

    // migration walker
    if (rst_q || !migrating) begin
      mig_refused = 1'b0;
    end else if (!cycle_b && walk_valid && link_room) begin
      mig_refused = head_read;
    end
    if (mig_start) begin
      walk_next_ptr = record_head_ptr[record_m];
      walk_next_dep = record_head_dep[record_m];
    end else if (snoop) begin
      walk_next_ptr = stage2_ptr;
      walk_next_dep = stage2_time[21:0];
    end else if (!cycle_b && walk_valid) begin
      walk_next_ptr = walk_ptr;
      walk_next_dep = walk_dep;
    end
    if (cycle_b) begin
      step_c_ptr = step_b_ptr;
      step_c_dep = step_b_dep;
      step_c_trust = step_b_trust;
      step_c_head = mig_write_head;
    end
    if (issue) begin
      wait_ptr = walk_ptr;
      step_b_ptr = walk_ptr;
      step_b_dep = walk_dep;
      step_b_trust = walk_ptr != record_tail[record_m];
    end
    if (rst_q) begin
      half = 19'd2;
      migrating = 1'b0;
      walk_next_valid = 1'b0;
      wait_valid = 1'b0;
      step_b_valid = 1'b0;
      step_c_valid = 1'b0;
      late = 1'b0;
    end else begin
      late = $signed(now_half - half) >= 0;
      if (mig_start && !start_empty) begin
        walk_next_valid = 1'b1;
      end else if (snoop) begin
        walk_next_valid = 1'b1;
      end else if (!cycle_b && walk_valid) begin
        walk_next_valid = !issue;
      end
      if (issue) begin
        wait_valid = 1'b1;
      end else if (snoop || finish) begin
        wait_valid = 1'b0;
      end else if (!cycle_b && step_c_valid && step_c_trust) begin
        wait_valid = 1'b0;
      end
      step_c_valid = cycle_b && step_b_valid;
      step_b_valid = issue;
      if (mig_start && !start_empty) begin
        migrating = 1'b1;
      end else if (finish) begin
        migrating = 1'b0;
      end
      if (start_empty || finish) begin
        half = half + 19'd1;
      end
    end
    for (int record = 0; record < RECORDS; record++) begin
      if (rst_q) begin
        record_nonempty[record] = 1'b0;
      end else if (ins_append && record_ins == RECORD_BITS'(record)) begin
        if (!record_nonempty[record]) begin
          record_head_ptr[record] = stage2_ptr;
          record_head_dep[record] = stage2_time[21:0];
        end
        record_nonempty[record] = 1'b1;
        record_tail[record] = stage2_ptr;
      end else if (finish && record_m == RECORD_BITS'(record)) begin
        record_nonempty[record] = 1'b0;
      end
    end


    // descriptor store, with a free never coming while a pointer is staged
    if (stage1_valid) begin
      desc_word[stage1_ptr] = stage1_data;
    end
    if (enqueue) begin
      link_word[enqueue_ptr] = enqueue_word;
    end
    for (int bank = 0; bank < 4; bank++) begin
      logic       refill_done;
      logic       push_buffer;
      logic       pop_buffer;
      logic [2:0] position_in_buffer;
      refill_done = refill_pending[bank][1];
      push_buffer = (staging_to_buffer && staging_bank == 2'(bank)) || refill_done;
      pop_buffer = go && alloc_bank == 2'(bank) && buffer_count[bank] != 3'd0;
      position_in_buffer = pop_buffer ? buffer_count[bank] - 3'd1 : buffer_count[bank];
      if (push_buffer) begin
        buffer_addr[bank][position_in_buffer[1:0]] = refill_done ? list_head[bank] : staging_ptr[9:2];
      end
      if (rst_q) begin
        buffer_count[bank] = 3'd0;
        never_used[bank] = 9'd0;
        list_count[bank] = 9'd0;
        link_count[bank] = 3'd0;
        refill_pending[bank][0] = 1'b0;
        refill_pending[bank][1] = 1'b0;
      end else begin
        if (go && alloc_bank == 2'(bank) && buffer_count[bank] == 3'd0) begin
          never_used[bank] = never_used[bank] + 9'd1;
        end
        buffer_count[bank] = buffer_count[bank] + {2'd0, push_buffer} - {2'd0, pop_buffer};
        if (staging_to_list && staging_bank == 2'(bank)) begin
          list_count[bank] = list_count[bank] + 9'd1;
        end else if (refill_done) begin
          list_count[bank] = list_count[bank] - 9'd1;
        end
        link_count[bank] = link_count[bank] + {2'd0, enqueue && enqueue_ptr[1:0] == 2'(bank)} - {2'd0, drain[bank]};
        refill_pending[bank][1] = refill_pending[bank][0];
        refill_pending[bank][0] = refill_read[bank];
      end
      if (staging_to_list && staging_bank == 2'(bank)) begin
        list_head[bank] = staging_ptr[9:2];
      end else if (refill_done) begin
        list_head[bank] = refill_word[bank][1][31:24];
      end
    end
    if (rst_q) begin
      alloc_rotate = 2'd0;
      staging_valid = 1'b0;
    end else begin
      if (go) begin
        alloc_rotate = alloc_bank + 2'd1;
      end
      if (bookkeep) begin
        staging_valid = 1'b1;
      end else if (staging_to_buffer || staging_to_list) begin
        staging_valid = 1'b0;
      end
    end
    if (bookkeep) begin
      staging_ptr = free_ptr;
    end

    // insertion stages
    if (stage1_valid) begin
      stage2_fine = stage1_fine;
      stage2_head = stage1_empty;
      stage2_slot = stage1_slot;
      stage2_half = stage1_half;
      stage2_ptr = stage1_ptr;
      stage2_time = stage1_time;
      stage2_data = stage1_data;
    end
    stage2_valid = !rst_q && stage1_valid;
    if (go) begin
      stage1_fine = head_fine;
      stage1_slot = target_slot;
      stage1_half = head_half;
      stage1_ptr = alloc_ptr;
      stage1_time = head_ns;
      stage1_data = head.data;
    end
    stage1_valid = !rst_q && go;

    // placement queue and the flow-state pipeline
    if (rst_q) begin
      place_queue.delete();
    end else begin
      if (go) begin
        void'(place_queue.pop_front());
      end
      if (stage[7].valid && stage[7].kind == KIND_DESC) begin
        place_queue.push_back(stage[7]);
      end
    end
    if (stage[5].valid && stage[5].kind == KIND_DESC) begin
      time_q8 = departure(now_q, flow_last[stage[5].flow], limit_half, stage[5].data[51:36],
                          flow_rate[stage[5].flow], clamped);
      stage[5].time_q8 = time_q8;
      stage[5].clamped = clamped;
      flow_last[stage[5].flow] = time_q8;
    end else if (stage[5].valid && stage[5].kind == KIND_RATE) begin
      flow_rate[stage[5].flow] = stage[5].rate;
    end
    if (rst_q) begin
      init_done = 1'b0;
    end else if (stage[7].valid && stage[7].kind == KIND_INIT && stage[7].flow[9:2] == 8'd255) begin
      init_done = 1'b1;
    end
    limit_half = horizon + 19'(RECORDS);
    for (int i = 7; i > 0; i--) begin
      stage[i] = stage[i - 1];
      stage[i].valid = !rst_q && stage[i - 1].valid;
    end

    // front end
    operation = '{default: '0};
    operation.valid = !rst_q && (walk_active || issue_rate || issue_desc);
    if (walk_active) begin
      operation.kind = KIND_INIT;
      operation.flow = {walk_addr, 2'b00};
    end else if (issue_rate) begin
      operation.kind = KIND_RATE;
      operation.flow = rate_queue_flow[0];
      operation.rate = rate_queue_rate[0];
    end else if (issue_desc) begin
      operation.kind = KIND_DESC;
      operation.data = input_queue[0];
      operation.flow = input_queue[0][61:52];
    end
    stage[0] = operation;
    if (rst_q) begin
      input_queue.delete();
      rate_queue_flow.delete();
      rate_queue_rate.delete();
      walk_active = 1'b1;
      walk_addr = 8'd0;
      frame_cycle = 10'd0;
      scrub_left = 4'hf;
      scrub_wait = 6'd0;
      place_credit = 4'd8;
      for (int flow = 0; flow < 1024; flow++) begin
        flow_last[flow] = 40'd0;
        flow_rate[flow] = 24'd0;
      end
    end else begin
      if (issue_desc) begin
        void'(input_queue.pop_front());
      end
      if (issue_rate) begin
        void'(rate_queue_flow.pop_front());
        void'(rate_queue_rate.pop_front());
      end
      if (ins_valid_q) begin
        input_queue.push_back(ins_data_q);
      end
      if (cfg_valid_q) begin
        rate_queue_flow.push_back(cfg_flow_q);
        rate_queue_rate.push_back(cfg_rate_q);
      end
      if (frame_start && frame_cycle[9:1] <= 9'd507) begin
        scrub_left = left & op_bank;
      end
      // a bank left at the end of frame 506 holds the visit for up to 63 periods in a row
      if (frame_start && frame_cycle[9:1] == 9'd506) begin
        if (scrub_left != 4'd0 && scrub_wait != 6'd63) begin
          scrub_wait = scrub_wait + 6'd1;
          scrub_left = 4'd0;
        end else begin
          scrub_wait = 6'd0;
        end
      end
      if (init_done_old) begin
        frame_cycle = frame_cycle + 10'd1;
      end
      place_credit = place_credit + {3'd0, place_pop} - {3'd0, issue_desc};
      if (walk_active) begin
        walk_active = walk_addr != 8'd255;
        walk_addr = walk_addr + 8'd1;
      end
    end
    place_pop = !rst_q && go;

    // port registers and frame
    cycle_b = !rst_q && !cycle_b;
    rst_q = rst;
    now_q = now;
    ins_valid_q = !rst && ins_valid;
    ins_data_q = ins_data;
    cfg_valid_q = !rst && cfg_valid;
    cfg_flow_q = cfg_flow;
    cfg_rate_q = cfg_rate;
    rel_credit_q = !rst && rel_credit;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    released = 0;
    inserted = 0;
    migrated = 0;
    armed = 1'b0;
    rst_q = 1'b1;
    cycle_b = 1'b0;
    credit_front = 1'b0;
    insert_event = 1'b0;
    migrate_event = 1'b0;
    out_ins_credit = 1'b0;
    out_evt_insert = 1'b0;
    out_evt_migrate = 1'b0;
    out_rel_valid = 1'b0;
    out_rel_data = 64'd0;
    out_rel_time = 32'd0;
    ins_slot = 8'd0;
    mig_slot = 8'd0;
    slot = 26'd0;
    for (int i = 0; i < 8; i++) begin
      stage[i] = '{default: '0};
    end
    for (int i = 0; i < 4; i++) begin
      ahead[i] = '{slot: 26'd0, ptr: 10'd0, dep: 22'd0, tail: 10'd0, requested: 1'b0, loaded: 1'b0};
    end
  end

  always @(posedge clk) begin
    step();
    cycle++;
  end

endmodule
