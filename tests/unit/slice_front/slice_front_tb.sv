module slice_front_tb;

  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_RATE = 2'd1;
  localparam logic [1:0] KIND_SCRUB = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;
  localparam logic signed [39:0] SCRUB_AGE = 40'sh40_0000_0000;
  localparam longint SCRUB_PERIOD = 1024;
  localparam int COARSE_SLOTS = 32;
  localparam logic [18:0] HORIZON_HALVES = 19'(2 * COARSE_SLOTS);
  localparam int SCRUB_LAST_FRAME = 507;
  localparam int SCRUB_HOLD_LIMIT = 63;
  localparam longint VISIT_BOUND = 16778230;
  localparam longint VISIT_BOUND_SHARED = 263158;
  localparam int SUSTAINED_CYCLES = 263168;
  localparam int MAX_ERRORS = 50;

  real period_ns;
  string test_name;
  int errors;
  bit trace;
  longint cycle;

  logic clk;
  logic rst;

  logic        ins_valid;
  logic [63:0] ins_data;
  logic        ins_credit;
  logic        cfg_valid;
  logic [9:0]  cfg_flow;
  logic [23:0] cfg_rate;
  logic        cfg_credit;
  logic        late;
  logic        place_pop;
  logic        init_done;
  logic [39:0] now;
  logic [18:0] horizon_half;

  logic        op_valid;
  logic [1:0]  op_kind;
  logic [9:0]  op_flow;
  logic [63:0] op_data;
  logic [3:0]  scrub_banks;
  logic [7:0]  scrub_addr;

  logic        dep_valid;
  logic [63:0] dep_desc;
  logic [39:0] dep_time;
  logic        dep_clamped;

  pcr_slice_in u_in (
    .clk        (clk),
    .rst        (rst),
    .ins_valid  (ins_valid),
    .ins_data   (ins_data),
    .ins_credit (ins_credit),
    .cfg_valid  (cfg_valid),
    .cfg_flow   (cfg_flow),
    .cfg_rate   (cfg_rate),
    .cfg_credit (cfg_credit),
    .late       (late),
    .place_pop  (place_pop),
    .init_done  (init_done),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_flow    (op_flow),
    .op_data    (op_data),
    .scrub_banks (scrub_banks),
    .scrub_addr  (scrub_addr)
  );

  pcr_flow_state u_state (
    .clk          (clk),
    .rst          (rst),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_flow      (op_flow),
    .op_data      (op_data),
    .scrub_banks  (scrub_banks),
    .scrub_addr   (scrub_addr),
    .now          (now),
    .horizon_half (horizon_half),
    .init_done    (init_done),
    .dep_valid    (dep_valid),
    .dep_desc     (dep_desc),
    .dep_time     (dep_time),
    .dep_clamped  (dep_clamped)
  );

  // bank activity at the bench's memory models
  logic [3:0]  ram_ce;
  logic [3:0]  ram_we;
  logic [7:0]  ram_addr [4];
  logic [63:0] ram_wdata [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_ram
    assign ram_ce[bank] = u_state.g_bank[bank].u_sram.u_macro.ce_in;
    assign ram_we[bank] = u_state.g_bank[bank].u_sram.u_macro.we_in;
    assign ram_addr[bank] = u_state.g_bank[bank].u_sram.u_macro.addr_in;
    assign ram_wdata[bank] = u_state.g_bank[bank].u_sram.u_macro.wd_in;
  end

  function automatic logic [63:0] stored_word(input logic [9:0] flow);
    case (flow[1:0])
      2'd0: return u_state.g_bank[0].u_sram.u_macro.mem[flow[9:2]];
      2'd1: return u_state.g_bank[1].u_sram.u_macro.mem[flow[9:2]];
      2'd2: return u_state.g_bank[2].u_sram.u_macro.mem[flow[9:2]];
      default: return u_state.g_bank[3].u_sram.u_macro.mem[flow[9:2]];
    endcase
  endfunction

  // clock and watchdog
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  longint watchdog_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $fatal(1, "slice front bench failed");
    end
  end

  // sequential reference
  logic [39:0] model_last [1024];
  logic [23:0] model_rate [1024];

  typedef struct {
    longint     issued;
    logic [1:0] kind;
    logic [9:0] flow;
    logic [63:0] data;
  } op_record_t;

  op_record_t pending_ops [$];
  logic [9:0] written_flows [$];
  int         words_checked;
  op_record_t issue_history [$];

  logic [39:0] now_history [16];
  logic [18:0] half_history [16];
  logic        late_history [16];

  function automatic int history_slot(input longint value);
    return int'(value & 64'd15);
  endfunction

  function automatic logic [39:0] product_of(input logic [15:0] length, input logic [23:0] rate);
    logic [39:0] full;
    full = {24'd0, length} * {16'd0, rate};
    return {8'd0, full[39:8]};
  endfunction

  function automatic logic [39:0] limit_of(input logic [18:0] half);
    logic [18:0] limit_half;
    limit_half = half + HORIZON_HALVES;
    return {limit_half, 21'd0};
  endfunction

  function automatic logic [39:0] clamp_of(input logic [18:0] half);
    logic [18:0] clamp_half;
    clamp_half = half + HORIZON_HALVES - 19'd1;
    return {clamp_half, 13'h1fff, 8'h00};
  endfunction

  int clamp_count;
  int stale_count;
  int scrub_replaced;
  int visit_busy;
  int desc_checked;

  // the word as it was before a visit replaced it, which a writer issued within 6 cycles still reads
  logic [39:0] visit_old [1024];
  longint      visit_replaced [1024];
  bit          visit_pending [1024];

  // A writer issued 2, 4 or 6 cycles after a visit that replaced its word reads the old word, because the scrub's
  // writes are not forwarded, and its own write lands after the scrub's.
  int reach_replaced_desc [3];
  int reach_replaced_rate [3];

  function automatic logic [39:0] read_last(input op_record_t op);
    longint distance;
    read_last = model_last[op.flow];
    if (visit_pending[op.flow]) begin
      distance = op.issued - visit_replaced[op.flow];
      if (distance <= 6) begin
        read_last = visit_old[op.flow];
        if (op.kind == KIND_RATE) begin
          reach_replaced_rate[distance / 2 - 1]++;
        end else begin
          reach_replaced_desc[distance / 2 - 1]++;
        end
      end
      visit_pending[op.flow] = 1'b0;
    end
  endfunction

  task automatic apply_op(input op_record_t op, input logic [39:0] stage7_now);
    logic [39:0] use_now;
    logic [39:0] limit;
    logic [39:0] last;
    logic [39:0] start;
    logic [39:0] departure;
    logic        clamped;
    use_now = now_history[history_slot(op.issued + 5)];
    limit = limit_of(half_history[history_slot(op.issued + 4)]);
    case (op.kind)
      KIND_INIT: begin
        for (int bank = 0; bank < 4; bank++) begin
          model_last[{op.flow[9:2], 2'(bank)}] = 40'd0;
          model_rate[{op.flow[9:2], 2'(bank)}] = 24'd0;
        end
        if (dep_valid) begin
          $display("BENCH FAIL cycle %0d: dep_valid for an initialization write", cycle);
          errors++;
        end
      end
      // A visit compares with the now of its stage 2 and writes the now of its stage 7, which is being driven now.
      // A writer issued 2, 4 or 6 cycles before it leaves the word to that writer.
      KIND_SCRUB: begin
        last = model_last[op.flow];
        if (op.data[0]) begin
          visit_busy++;
        end else if ($signed(now_history[history_slot(op.issued + 2)] - last) > SCRUB_AGE) begin
          visit_old[op.flow] = last;
          visit_replaced[op.flow] = op.issued;
          visit_pending[op.flow] = 1'b1;
          model_last[op.flow] = stage7_now;
          scrub_replaced++;
        end
      end
      KIND_RATE: begin
        last = read_last(op);
        model_rate[op.flow] = op.data[23:0];
        model_last[op.flow] = last;
        if (dep_valid) begin
          $display("BENCH FAIL cycle %0d: dep_valid for a rate write", cycle);
          errors++;
        end
      end
      default: begin
        last = read_last(op);
        if ($signed(last - use_now) > 0 && $signed(last - limit) < 0) begin
          start = last;
        end else begin
          start = use_now;
        end
        if ($signed(last - limit) >= 0) begin
          stale_count++;
        end
        departure = start + product_of(op.data[51:36], model_rate[op.flow]);
        clamped = $signed(departure - limit) >= 0;
        if (clamped) begin
          departure = clamp_of(half_history[history_slot(op.issued + 4)]);
          clamp_count++;
        end
        model_last[op.flow] = departure;
        desc_checked++;
        if (!dep_valid || dep_desc !== op.data || dep_time !== departure || dep_clamped !== clamped) begin
          $display("BENCH FAIL cycle %0d: flow %0d issued %0d: got valid %b time %h clamped %b desc %h, expected time %h clamped %b desc %h",
                   cycle, op.flow, op.issued, dep_valid, dep_time, dep_clamped, dep_desc, departure, clamped, op.data);
          errors++;
        end
      end
    endcase
  endtask

  // stimulus sources
  logic [63:0] send_desc [$];
  longint      send_desc_at [$];
  logic [33:0] send_cfg [$];
  longint      send_cfg_at [$];
  int  ins_credits;
  int  cfg_credits;
  int  backend_count;
  int  pop_percent;
  int  send_percent;
  int  desc_issued;
  int  rate_issued;
  logic [39:0] now_step;
  logic [39:0] now_next;
  logic [18:0] half_next;
  logic        late_next;

  // forwarding and conflict reach
  int reach_desc_desc [3];
  int reach_rate_desc [3];
  int reach_desc_rate [3];
  int reach_scrub_writer [3];
  int reach_writer_scrub [3];

  // scrub visits as the bench's memory models see them
  longint last_scrub_cycle;
  logic [7:0] last_scrub_addr;
  int scrub_count;
  bit scrub_seen [256];
  logic [3:0] visit_left;
  logic [3:0] visit_unseen;
  longint visit_cycle [4][256];
  int visit_held [4][256];
  logic [7:0] visit_addr;
  int visit_wait;
  bit visit_holding;
  logic [3:0] visit_dropped;
  int held_total;
  longint taken_periods [$];
  longint visit_longest;
  op_record_t visit_history [$];
  int visit_count;
  int frames_taken;
  int empty_frames;
  longint walk_write_last;
  longint first_visit;
  longint last_visit_read;
  int resets_in_visit;
  int rst_run;
  int init_count;
  longint init_done_cycle;
  int cfg_queue_model;
  int cfg_waiting;
  logic cfg_valid_previous;

  task automatic note_reach(input op_record_t op);
    foreach (visit_history[index]) begin
      automatic longint distance = op.issued - visit_history[index].issued;
      if (distance >= 2 && distance <= 6 && visit_history[index].flow == op.flow) begin
        reach_scrub_writer[int'(distance / 2) - 1]++;
      end
    end
    foreach (issue_history[index]) begin
      automatic op_record_t older = issue_history[index];
      automatic longint distance = op.issued - older.issued;
      automatic int slot = int'(distance / 2) - 1;
      if (distance >= 2 && distance <= 6 && older.kind != KIND_INIT) begin
        if (older.flow == op.flow && older.kind == KIND_DESC && op.kind == KIND_DESC) begin
          reach_desc_desc[slot]++;
        end else if (older.flow == op.flow && older.kind == KIND_RATE && op.kind == KIND_DESC) begin
          reach_rate_desc[slot]++;
        end else if (older.flow == op.flow && older.kind == KIND_DESC && op.kind == KIND_RATE) begin
          reach_desc_rate[slot]++;
        end
      end
    end
  endtask

  // Two visits of one word lie at most VISIT_BOUND cycles apart, and at most VISIT_BOUND_SHARED when no period
  // between them was held. The walk's write counts as a visit.
  function automatic longint visit_limit(input int bank, input int addr);
    return visit_held[bank][addr] == held_total ? VISIT_BOUND_SHARED : VISIT_BOUND;
  endfunction

  // the address of the visits in period, from the current one on, while no period is held in between
  function automatic logic [7:0] address_of(input longint period);
    return visit_addr + 8'(period - (cycle - init_done_cycle) / SCRUB_PERIOD);
  endfunction

  // The reads of the cycle that are not the operation's are the scrub's. In the second cycle of each frame from 0 to
  // 507 they must cover every bank left in the period but the operation's, at the scrub's word address. A bank left
  // at the end of frame 506 holds the visit: the banks left are dropped and the address is kept for the next period,
  // unless the visit has been held for 63 periods in a row, in which case frame 507 belongs to the scrub, carries no
  // operation and visits the banks left. The address advances after every period that is not held.
  task automatic check_visits();
    longint     frame_cycle;
    int         frame;
    longint     period;
    logic [3:0] op_bank;
    logic [3:0] reads;
    logic [3:0] expected;
    bit         taken;
    op_record_t visit;
    frame_cycle = cycle - init_done_cycle;
    frame = int'((frame_cycle / 2) % 512);
    period = frame_cycle / SCRUB_PERIOD;
    op_bank = op_valid && (op_kind == KIND_DESC || op_kind == KIND_RATE) ? 4'd1 << op_flow[1:0] : 4'd0;
    reads = ram_ce & ~ram_we & ~op_bank;
    if (frame_cycle % 2 == 0) begin
      if (scrub_banks != 4'd0 || reads != 4'd0) begin
        $display("BENCH FAIL cycle %0d: scrub_banks %b and reads %b in the first cycle of a frame", cycle, scrub_banks, reads);
        errors++;
      end
      return;
    end

    if (frame == 0) begin
      visit_left = 4'hf;
      visit_unseen = 4'hf;
      visit_holding = 1'b0;
      visit_dropped = 4'd0;
      last_scrub_cycle = cycle;
      last_scrub_addr = visit_addr;
      scrub_count++;
      foreach (visit_cycle[bank, addr]) begin
        if (visit_cycle[bank][addr] >= 0 && cycle - visit_cycle[bank][addr] > visit_limit(bank, addr)) begin
          $display("BENCH FAIL cycle %0d: word %0d of bank %0d not visited for %0d cycles, at most %0d", cycle, addr,
                   bank, cycle - visit_cycle[bank][addr], visit_limit(bank, addr));
          errors++;
          visit_cycle[bank][addr] = cycle;
        end
      end
    end
    taken = frame == SCRUB_LAST_FRAME && visit_left != 4'd0;
    expected = frame <= SCRUB_LAST_FRAME ? visit_left & ~op_bank : 4'd0;
    frames_taken += int'(taken);
    empty_frames += int'(!op_valid);
    if (taken) begin
      taken_periods.push_back(period);
    end
    if (taken && op_valid) begin
      $display("BENCH FAIL cycle %0d: operation in frame 507 of period %0d, which the scrub takes for banks %b", cycle,
               period, visit_left);
      errors++;
    end
    if (scrub_banks !== expected || reads !== expected) begin
      $display("BENCH FAIL cycle %0d: frame %0d of period %0d visits banks %b (scrub_banks %b), expected %b with banks %b left and operation bank %b",
               cycle, frame, period, reads, scrub_banks, expected, visit_left, op_bank);
      errors++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (!reads[bank]) begin
        continue;
      end
      if (ram_addr[bank] != visit_addr || scrub_addr != visit_addr) begin
        $display("BENCH FAIL cycle %0d: visit of bank %0d at word %0d (scrub_addr %0d) in period %0d, word %0d expected",
                 cycle, bank, ram_addr[bank], scrub_addr, period, visit_addr);
        errors++;
      end
      if (visit_cycle[bank][ram_addr[bank]] >= 0 && cycle - visit_cycle[bank][ram_addr[bank]] > visit_limit(bank, ram_addr[bank])) begin
        $display("BENCH FAIL cycle %0d: word %0d of bank %0d visited %0d cycles after its last visit, at most %0d", cycle,
                 ram_addr[bank], bank, cycle - visit_cycle[bank][ram_addr[bank]], visit_limit(bank, ram_addr[bank]));
        errors++;
      end
      if (visit_cycle[bank][ram_addr[bank]] >= 0 && cycle - visit_cycle[bank][ram_addr[bank]] > visit_longest) begin
        visit_longest = cycle - visit_cycle[bank][ram_addr[bank]];
      end
      if (first_visit < 0) begin
        first_visit = cycle;
        if (cycle <= walk_write_last) begin
          $display("BENCH FAIL cycle %0d: first visit before the walk's last write in cycle %0d", cycle, walk_write_last);
          errors++;
        end
      end
      visit_cycle[bank][ram_addr[bank]] = cycle;
      visit_held[bank][ram_addr[bank]] = held_total;
      last_visit_read = cycle;
      scrub_seen[ram_addr[bank]] = 1'b1;
      visit_count++;

      // the visit leaves its bank to a writer of the same word issued 2, 4 or 6 cycles before
      visit.issued = cycle;
      visit.kind = KIND_SCRUB;
      visit.flow = {ram_addr[bank], 2'(bank)};
      visit.data = 64'd0;
      foreach (issue_history[index]) begin
        if (issue_history[index].kind != KIND_INIT && issue_history[index].flow == visit.flow
            && cycle - issue_history[index].issued >= 2) begin
          visit.data[0] = 1'b1;
          reach_writer_scrub[int'((cycle - issue_history[index].issued) / 2) - 1]++;
        end
      end
      pending_ops.push_back(visit);
      visit_history.push_back(visit);
    end
    visit_left = visit_left & ~expected;
    visit_unseen = visit_unseen & ~reads;
    if (frame == SCRUB_LAST_FRAME - 1) begin
      if (visit_left != 4'd0 && visit_wait < SCRUB_HOLD_LIMIT) begin
        visit_wait++;
        held_total++;
        visit_holding = 1'b1;
        visit_dropped = visit_left;
        visit_left = 4'd0;
      end else begin
        visit_wait = 0;
      end
    end
    if (frame == SCRUB_LAST_FRAME + 1 && visit_unseen != visit_dropped) begin
      $display("BENCH FAIL cycle %0d: banks %b not visited in period %0d, %b held", cycle, visit_unseen, period,
               visit_dropped);
      errors++;
    end
    if (frame == 511 && !visit_holding) begin
      visit_addr++;
    end
  endtask

  // every check and drive happens at the falling edge, half a cycle clear of the registers
  always @(negedge clk) begin
    automatic op_record_t op;
    automatic bit pop_now;
    automatic bit desc_due;
    if (rst) begin
      // nothing in flight may reach a bank once rst has acted
      rst_run++;
      if (rst_run == 1 && last_visit_read >= 0 && cycle - last_visit_read <= 7) begin
        resets_in_visit++;
      end
      if (rst_run >= 2 && ram_we != 4'd0) begin
        $display("BENCH FAIL cycle %0d: bank write %b during rst", cycle, ram_we);
        errors++;
      end
      pending_ops.delete();
      written_flows.delete();
      issue_history.delete();
      visit_history.delete();
      visit_left = 4'hf;
      visit_unseen = 4'd0;
      visit_addr = 8'd0;
      visit_wait = 0;
      visit_holding = 1'b0;
      visit_dropped = 4'd0;
      held_total = 0;
      first_visit = -1;
      walk_write_last = -1;
      last_visit_read = -1;
      for (int flow = 0; flow < 1024; flow++) begin
        visit_pending[flow] = 1'b0;
        visit_cycle[flow % 4][flow / 4] = -1;
        visit_held[flow % 4][flow / 4] = 0;
      end
      ins_credits = 8;
      cfg_credits = 2;
      backend_count = 0;
      cfg_queue_model = 0;
      init_count = 0;
      scrub_count = 0;
      cfg_valid_previous = 1'b0;
    end else begin
      rst_run = 0;

      // the walk writes zero in all four banks
      if (!init_done && ram_we != 4'd0) begin
        walk_write_last = cycle;
        for (int bank = 0; bank < 4; bank++) begin
          if (ram_we[bank]) begin
            visit_cycle[bank][ram_addr[bank]] = cycle;
          end
          if (ram_we[bank] && ram_wdata[bank] !== 64'd0) begin
            $display("BENCH FAIL cycle %0d: bank %0d written with %h during the walk", cycle, bank, ram_wdata[bank]);
            errors++;
          end
        end
      end

      // no control signal is unknown once reset has acted
      if ($isunknown({op_valid, ins_credit, cfg_credit, init_done, dep_valid, dep_clamped, scrub_banks, u_state.bank_read, u_state.bank_write})) begin
        $display("BENCH FAIL cycle %0d: unknown control signal", cycle);
        errors++;
      end

      // operation choice
      cfg_waiting = cfg_queue_model;
      cfg_queue_model = cfg_queue_model + int'(cfg_valid_previous);
      if (op_valid) begin
        op.issued = cycle;
        op.kind = op_kind;
        op.flow = op_flow;
        op.data = op_data;
        pending_ops.push_back(op);
        if (trace) begin
          $display("cycle %0d: op kind %0d flow %0d data %h now %h", cycle, op_kind, op_flow, op_data, now);
        end
        note_reach(op);
        issue_history.push_back(op);
        if (op_kind != KIND_INIT && !init_done) begin
          $display("BENCH FAIL cycle %0d: operation before init_done", cycle);
          errors++;
        end
        if (op_kind == KIND_INIT) begin
          if (op_flow != {8'(init_count), 2'b00} || init_done) begin
            $display("BENCH FAIL cycle %0d: initialization write %0d at %h", cycle, init_count, op_flow);
            errors++;
          end
          init_count++;
        end
        if (op_kind == KIND_DESC) begin
          desc_issued++;
          if (late_history[history_slot(cycle - 1)]) begin
            $display("BENCH FAIL cycle %0d: descriptor issued while late", cycle);
            errors++;
          end
          if (cfg_waiting != 0) begin
            $display("BENCH FAIL cycle %0d: descriptor issued ahead of a waiting rate write", cycle);
            errors++;
          end
        end
        if (op_kind == KIND_RATE) begin
          rate_issued++;
          cfg_queue_model--;
        end
        if (op_kind == KIND_SCRUB) begin
          $display("BENCH FAIL cycle %0d: operation kind 2 issued", cycle);
          errors++;
        end
      end
      if (init_done && init_done_cycle < 0) begin
        init_done_cycle = cycle;
        foreach (visit_cycle[bank, addr]) begin
          if (visit_cycle[bank][addr] < 0) begin
            visit_cycle[bank][addr] = cycle;
          end
        end
      end
      if (init_done_cycle >= 0) begin
        check_visits();
      end
      while (issue_history.size() > 0 && cycle - issue_history[0].issued > 6) begin
        void'(issue_history.pop_front());
      end
      while (visit_history.size() > 0 && cycle - visit_history[0].issued > 6) begin
        void'(visit_history.pop_front());
      end
      if (ins_credit != (op_valid && op_kind == KIND_DESC) || cfg_credit != (op_valid && op_kind == KIND_RATE)) begin
        $display("BENCH FAIL cycle %0d: credit pulses %b %b for op %b kind %0d", cycle, ins_credit, cfg_credit, op_valid, op_kind);
        errors++;
      end

      // the words written at the last edge hold what the model holds
      while (written_flows.size() > 0) begin
        automatic logic [9:0] flow = written_flows.pop_front();
        automatic logic [63:0] word = stored_word(flow);
        words_checked++;
        if (word !== {model_rate[flow], model_last[flow]}) begin
          $display("BENCH FAIL cycle %0d: word of flow %0d holds %h, expected %h", cycle, flow, word,
                   {model_rate[flow], model_last[flow]});
          errors++;
        end
      end

      // departures, and the visits of the same frame
      desc_due = 1'b0;
      while (pending_ops.size() > 0 && pending_ops[0].issued == cycle - 7) begin
        op = pending_ops.pop_front();
        desc_due |= op.kind == KIND_DESC;
        apply_op(op, now_next);
        if (op.kind != KIND_INIT) begin
          written_flows.push_back(op.flow);
        end
      end
      if (!desc_due && dep_valid) begin
        $display("BENCH FAIL cycle %0d: dep_valid with no descriptor due", cycle);
        errors++;
      end

      // placement queue of the back end
      pop_now = backend_count > 0 && $urandom_range(99) < pop_percent;
      if (pop_now) begin
        backend_count--;
      end
      if (dep_valid) begin
        backend_count++;
      end
      if (backend_count > 8) begin
        $display("BENCH FAIL cycle %0d: placement queue overflow", cycle);
        errors++;
      end
      place_pop <= pop_now;

      // senders
      if (ins_credit) begin
        ins_credits++;
      end
      if (cfg_credit) begin
        cfg_credits++;
      end
      ins_valid <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_valid_previous = 1'b0;
      if (ins_credits > 0 && send_desc.size() > 0 && cycle >= send_desc_at[0] && $urandom_range(99) < send_percent) begin
        ins_valid <= 1'b1;
        ins_data <= send_desc.pop_front();
        void'(send_desc_at.pop_front());
        ins_credits--;
      end
      if (cfg_credits > 0 && send_cfg.size() > 0 && cycle >= send_cfg_at[0] && $urandom_range(99) < send_percent) begin
        automatic logic [33:0] entry = send_cfg.pop_front();
        void'(send_cfg_at.pop_front());
        cfg_valid <= 1'b1;
        cfg_flow <= entry[33:24];
        cfg_rate <= entry[23:0];
        cfg_credits--;
        cfg_valid_previous = 1'b1;
      end
    end

    // time base and horizon for this cycle
    now <= now_next;
    horizon_half <= half_next;
    late <= late_next;
    now_history[history_slot(cycle)] = now_next;
    half_history[history_slot(cycle)] = half_next;
    late_history[history_slot(cycle)] = late_next;
    now_next = now_next + now_step;
  end

  // stimulus tasks
  function automatic logic [63:0] descriptor(input logic [9:0] flow, input logic [15:0] length, input logic [35:0] handle);
    return {2'b01, flow, length, handle};
  endfunction

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 40) begin
      @(negedge clk);
      if (send_desc.size() == 0 && send_cfg.size() == 0 && pending_ops.size() == 0 && ins_credits == 8 && cfg_credits == 2) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  endtask

  task automatic reset_and_walk();
    rst = 1'b1;
    ins_valid = 1'b0;
    cfg_valid = 1'b0;
    place_pop = 1'b0;
    init_done_cycle = -1;
    run_cycles(4);
    rst = 1'b0;
    while (!init_done) begin
      @(negedge clk);
    end
    if (init_count != 256) begin
      $display("BENCH FAIL initialization wrote %0d words", init_count);
      errors++;
    end
    run_cycles(2);
  endtask

  task automatic send_rate(input logic [9:0] flow, input logic [23:0] rate, input longint at = 0);
    send_cfg.push_back({flow, rate});
    send_cfg_at.push_back(at);
  endtask

  task automatic send(input logic [9:0] flow, input logic [15:0] length, input longint at = 0);
    send_desc.push_back(descriptor(flow, length, 36'($urandom())));
    send_desc_at.push_back(at);
  endtask

  // tests
  task automatic test_forward();
    // back-to-back descriptors of one flow
    send_rate(10'd5, 24'h01_0000);
    drain();
    for (int index = 0; index < 12; index++) begin
      send(10'd5, 16'd1500);
    end
    drain();

    // rate writes and descriptors of one flow in every order
    for (int round = 0; round < 40; round++) begin
      automatic logic [9:0] flow = 10'(round % 3 == 0 ? 9 : round % 3 == 1 ? 13 : 17);
      send_percent = 100;
      if (round % 4 == 0) begin
        send(flow, 16'(100 + round));
        while (!(op_valid && op_kind == KIND_DESC && op_flow == flow)) begin
          @(negedge clk);
        end
        send_rate(flow, 24'($urandom_range(24'hff_ffff)));
        send(flow, 16'(200 + round));
      end else begin
        send_rate(flow, 24'($urandom_range(24'h03_ffff)));
        for (int index = 0; index < round % 4; index++) begin
          send(flow, 16'($urandom_range(9000)));
        end
        send_rate(flow, 24'($urandom_range(24'h00_ffff)));
        send(flow, 16'($urandom_range(64)));
      end
      run_cycles(round % 7);
    end
    drain();

    // the four flows of one word, interleaved, and length zero
    for (int index = 0; index < 64; index++) begin
      automatic logic [9:0] flow = 10'(32 + index % 4);
      if (index % 9 == 0) begin
        send_rate(flow, 24'($urandom_range(24'h0f_ffff)));
      end
      send(flow, index % 5 == 0 ? 16'd0 : 16'($urandom_range(4000)));
    end
    drain();

    // descriptors and rate writes around the scrub
    for (int round = 0; round < 6; round++) begin
      logic [7:0] next_addr;
      while (cycle - last_scrub_cycle < SCRUB_PERIOD - 14 + 2 * round) begin
        @(negedge clk);
      end
      next_addr = last_scrub_addr + 8'd1;
      for (int index = 0; index < 8; index++) begin
        if (index % 3 == 1) begin
          send_rate({next_addr, 2'(index)}, 24'($urandom_range(24'h0f_ffff)));
        end else begin
          send({next_addr, 2'(index)}, 16'($urandom_range(4000)));
        end
      end
      drain();
    end
  endtask

  task automatic test_clamp();
    logic [39:0] limit;
    logic [39:0] gap;
    int issued_before;
    int rates_before;

    // every departure beyond L is clamped, and later ones of the flow stay clamped
    send_rate(10'd1, 24'hff_ffff);
    send_rate(10'd2, 24'h00_0100);
    drain();
    for (int index = 0; index < 6; index++) begin
      send(10'd1, 16'hffff);
    end
    drain();

    // a horizon that moves between clamps
    for (int index = 0; index < 4; index++) begin
      half_next = half_next + 19'd1;
      send(10'd1, 16'hffff);
      drain();
    end

    // boundary: with now held, departures of exactly L - 1/256 ns and L
    now_step = 40'd0;
    gap = 40'd1000;
    limit = limit_of(half_next);
    now_next = limit - gap;
    run_cycles(20);
    send(10'd6, 16'd0);
    send_rate(10'd6, 24'h00_0100);
    drain();
    send(10'd6, 16'(gap - 40'd1));
    drain();
    send_rate(10'd7, 24'h00_0100);
    drain();
    send(10'd7, 16'(gap));
    drain();
    now_step = 40'd284;

    // now moves on by 2^32 ns less 2 ms, so that every stored last reads as 2 ms ahead, beyond L, and loses to now
    now_next = now_next - 40'h00_1e84_8000;
    half_next = now_next[39:21] - 19'd2;
    run_cycles(10);
    for (int flow = 1; flow < 8; flow++) begin
      send(10'(flow), 16'd10);
    end
    drain();

    // late and an empty placement queue hold descriptors, but not rate writes
    late_next = 1'b1;
    issued_before = desc_issued;
    rates_before = rate_issued;
    for (int index = 0; index < 12; index++) begin
      send(10'd2, 16'd100);
    end
    send_rate(10'd3, 24'h00_2000);
    run_cycles(300);
    if (desc_issued != issued_before || rate_issued != rates_before + 1) begin
      $display("BENCH FAIL late: %0d descriptors and %0d rate writes issued", desc_issued - issued_before, rate_issued - rates_before);
      errors++;
    end
    pop_percent = 0;
    late_next = 1'b0;
    run_cycles(200);
    if (desc_issued != issued_before + 8) begin
      $display("BENCH FAIL placement credits: %0d descriptors issued without pops", desc_issued - issued_before);
      errors++;
    end
    pop_percent = 100;
    drain();
  endtask

  task automatic test_scrub();
    logic [39:0] jump;
    logic [39:0] reference_last;
    longint period;
    int taken_before;

    // every flow gets 1 ns a byte and a recent last
    now_step = 40'd284;
    for (int flow = 0; flow < 1024; flow++) begin
      send_rate(10'(flow), 24'h01_0000);
      send(10'(flow), 16'd64);
    end
    drain();

    // all of them become more than 2^30 ns old, right after a scrub
    while (cycle - last_scrub_cycle != 100) begin
      @(negedge clk);
    end
    jump = 40'h40_0100_0000;
    reference_last = model_last[1];
    now_next = now_next + jump;
    half_next = now_next[39:21] - 19'd2;

    // the first write to an old word lands 2, 4 or 6 cycles before the scrub reaches it, and must survive
    for (int round = 0; round < 12; round++) begin
      logic [7:0] next_addr;
      while (cycle - last_scrub_cycle != SCRUB_PERIOD - 12 + longint'(round) % 6) begin
        @(negedge clk);
      end
      next_addr = last_scrub_addr + 8'd1;
      for (int bank = 1; bank < 4; bank++) begin
        if (round >= 6 && bank == 1) begin
          send_rate({next_addr, 2'(bank)}, 24'h02_0000);
        end else begin
          send({next_addr, 2'(bank)}, 16'd200);
        end
      end
      for (int bank = 1; bank < 4; bank++) begin
        send({next_addr, 2'(bank)}, 16'd200);
      end
      drain();
    end

    // Bank 0 busy in every frame for 130 periods, half of it on its word at the scrub's address, whose departures then
    // run ahead of now. The scrub holds the address and takes frame 507 of the 64th and 128th period.
    while (cycle - last_scrub_cycle != SCRUB_PERIOD - 40) begin
      @(negedge clk);
    end
    period = current_period() + 1;
    taken_before = taken_periods.size();
    for (int index = 0; index < 130 * 512 + 40; index++) begin
      automatic logic [7:0] addr = index % 2 == 0 ? 8'(index / 2 % 16) : visit_addr;
      while (send_desc.size() > 8) begin
        next_cycle();
      end
      send({addr, 2'b00}, index % 2 == 0 ? 16'd0 : 16'd16);
    end
    drain();
    expect_taken(taken_before, period, 2, "bank 0 in every frame");

    // a round with the banks to spare, so that every word is visited again
    while (current_period() < period + 130 + 257) begin
      next_cycle();
    end
    for (int addr = 0; addr < 256; addr++) begin
      if (!scrub_seen[addr]) begin
        $display("BENCH FAIL word %0d never scrubbed", addr);
        errors++;
      end
    end

    // a last that the scrub missed would now read as 100 us ahead
    while (cycle - last_scrub_cycle != 100) begin
      @(negedge clk);
    end
    now_next = reference_last - 40'h00_0186_a000;
    half_next = now_next[39:21] - 19'd2;
    run_cycles(10);
    for (int flow = 0; flow < 1024; flow++) begin
      if (flow % 4 != 0) begin
        send(10'(flow), 16'd64);
      end
    end
    drain();
  endtask

  // one cycle, with the horizon following now
  task automatic next_cycle();
    @(negedge clk);
    half_next = now_next[39:21] - 19'd2;
  endtask

  function automatic longint frame_start(input longint period, input int frame);
    return init_done_cycle + SCRUB_PERIOD * period + 2 * frame;
  endfunction

  function automatic longint current_period();
    return (cycle - init_done_cycle) / SCRUB_PERIOD;
  endfunction

  // every flow gets 1 ns a byte and a recent last, and then becomes more than 2^30 ns old right after a visit period
  // starts
  task automatic age_flows(output logic [39:0] reference_last);
    now_step = 40'd284;
    for (int flow = 0; flow < 1024; flow++) begin
      send_rate(10'(flow), 24'h01_0000);
      send(10'(flow), 16'd64);
    end
    drain();
    while (cycle - last_scrub_cycle != 100) begin
      @(negedge clk);
    end
    reference_last = model_last[1];
    now_next = now_next + 40'h40_0100_0000;
    half_next = now_next[39:21] - 19'd2;
  endtask

  // now goes back so that a last from before the aging that no visit replaced reads as 100 us ahead, and every flow
  // then departs once
  task automatic probe_flows(input logic [39:0] reference_last);
    while (cycle - last_scrub_cycle != 100) begin
      @(negedge clk);
    end
    now_next = reference_last - 40'h00_0186_a000;
    half_next = now_next[39:21] - 19'd2;
    run_cycles(10);
    for (int flow = 0; flow < 1024; flow++) begin
      send(10'(flow), 16'd64);
    end
    drain();
  endtask

  // One descriptor every two cycles from frame first_frame of period first_period for count frames, each issued in
  // the frame it is sent for. Phase 0 sends it one cycle before the frame starts and phase 1 two cycles before.
  // bank_of gives the flow's bank, or -1 for a flow in any bank.
  task automatic stream_frames(input int phase, input longint first_period, input int first_frame, input longint count,
                               input int bank, input longint other_frame = -1);
    longint target;
    logic [9:0] flow;
    target = frame_start(first_period, first_frame) - 1 - phase;
    for (longint index = 0; index < count; index++) begin
      while (target - cycle > 4) begin
        next_cycle();
      end
      if (bank < 0) begin
        flow = 10'($urandom_range(15));
      end else if (index == other_frame) begin
        flow = {8'($urandom_range(3)), 2'(bank + 1)};
      end else begin
        flow = {8'($urandom_range(3)), 2'(bank)};
      end
      send(flow, 16'($urandom_range(16)), target);
      target += 2;
    end
  endtask

  // the count of empty frames from the start of frame first_frame of period first_period to the end of count frames
  task automatic expect_empty(input longint first_period, input int first_frame, input longint count, input int expected,
                              input int taken_expected, input string label);
    int empty_before;
    int taken_before;
    while (cycle != frame_start(first_period, first_frame)) begin
      @(negedge clk);
    end
    empty_before = empty_frames;
    taken_before = frames_taken;
    while (cycle != frame_start(first_period, first_frame) + 2 * count) begin
      next_cycle();
    end
    $display("%s: %0d empty frames and %0d taken by the scrub in %0d frames", label, empty_frames - empty_before,
             frames_taken - taken_before, count);
    if (empty_frames - empty_before != expected || frames_taken - taken_before != taken_expected) begin
      $display("BENCH FAIL %s: %0d empty frames and %0d frames taken by the scrub, expected %0d and %0d", label,
               empty_frames - empty_before, frames_taken - taken_before, expected, taken_expected);
      errors++;
    end
  endtask

  // the frames taken since taken_before must be frame 507 of the 64th, 128th, ... period from first_period on
  task automatic expect_taken(input int taken_before, input longint first_period, input int count, input string label);
    int found;
    found = taken_periods.size() - taken_before;
    $display("%s: %0d frames taken by the scrub from period %0d, longest visit interval %0d cycles", label, found,
             first_period, visit_longest);
    if (found != count) begin
      $display("BENCH FAIL %s: %0d frames taken by the scrub, expected %0d", label, found, count);
      errors++;
    end
    for (int index = 0; index < found && index < count; index++) begin
      if (taken_periods[taken_before + index] != first_period + 64 * index + 63) begin
        $display("BENCH FAIL %s: frame 507 taken in period %0d, expected in period %0d", label,
                 taken_periods[taken_before + index], first_period + 64 * index + 63);
        errors++;
      end
    end
  endtask

  task automatic test_sustained();
    logic [39:0] reference_last;
    longint period;
    int held_before;
    int taken_before;
    age_flows(reference_last);

    // both phases of the frame, over the 16 flows of words 0 to 3, for a visit period and one scrub period more each
    for (int phase = 0; phase < 2; phase++) begin
      period = current_period() + 1;
      fork
        stream_frames(phase, period, 0, SUSTAINED_CYCLES / 2 + 8, -1);
        expect_empty(period, 4, SUSTAINED_CYCLES / 2, 0, 0, $sformatf("sustained phase %0d", phase));
      join
      drain();
    end

    // One bank in every frame of periods 0 and 2, and one descriptor of another bank in frame 300 of periods 1 and 3.
    // Periods 0 and 2 are held and the scrub takes no frame.
    period = current_period() + 1;
    held_before = held_total;
    fork
      begin
        stream_frames(0, period - 1, 492, 20, 2);
        for (int round = 0; round < 4; round++) begin
          stream_frames(0, period + round, 0, 512, 2, round % 2 == 1 ? 300 : -1);
        end
        stream_frames(0, period + 4, 0, 20, 2);
      end
      expect_empty(period, 0, 4 * 512, 0, 0, "one bank in periods 0 and 2");
    join
    if (held_total - held_before != 2) begin
      $display("BENCH FAIL one bank in periods 0 and 2: %0d periods held, expected 2", held_total - held_before);
      errors++;
    end
    drain();

    // 60 periods of one bank, one with another bank in frame 300, then 65 of one bank. The count of held periods
    // starts again after the period that is not held, so the scrub takes frame 507 of the 64th period of the second
    // run only.
    period = current_period() + 1;
    taken_before = taken_periods.size();
    fork
      begin
        stream_frames(0, period - 1, 492, 20, 2);
        stream_frames(0, period, 0, 60 * 512, 2);
        stream_frames(0, period + 60, 0, 512, 2, 300);
        stream_frames(0, period + 61, 0, 65 * 512, 2);
        stream_frames(0, period + 126, 0, 20, 2);
      end
      expect_empty(period, 0, 126 * 512, 1, 1, "one bank for 60 periods and for 65");
    join
    expect_taken(taken_before, period + 61, 1, "one bank for 60 periods and for 65");
    drain();
    probe_flows(reference_last);
  endtask

  // One bank in every frame for a whole round of held addresses, 64 periods at each of the 256 word addresses, after
  // every flow has aged past 2^30 ns. The scrub takes frame 507 of every 64th period, and replaces every word that
  // the load leaves alone.
  localparam longint ROUND_PERIODS = 64 * 256;

  task automatic test_hold_round();
    logic [39:0] reference_last;
    longint period;
    int taken_before;
    int replaced_before;
    age_flows(reference_last);
    period = current_period() + 1;
    taken_before = taken_periods.size();
    replaced_before = scrub_replaced;
    fork
      begin
        stream_frames(0, period - 1, 492, 20, 1);
        stream_frames(0, period, 0, (ROUND_PERIODS + 4) * 512, 1);
      end
      expect_empty(period, 0, (ROUND_PERIODS + 4) * 512, 256, 256, "one bank for a round of held addresses");
    join
    expect_taken(taken_before, period, 256, "one bank for a round of held addresses");
    if (scrub_replaced - replaced_before < 1020) begin
      $display("BENCH FAIL one bank for a round of held addresses: %0d words replaced, at least 1020 expected",
               scrub_replaced - replaced_before);
      errors++;
    end
    drain();
    probe_flows(reference_last);
  endtask

  // Writers of one word and bank 2, 4 and 6 cycles before and after the visit of frame 0, which visits every bank
  // because the frame carries nothing. A descriptor in flight must keep its departure, which runs 16 us ahead, and a
  // rate write in flight its per-byte time. A rate write after a visit that replaced its word puts the old last back,
  // and the next round's visit of the word must replace it again.
  task automatic test_visits();
    logic [39:0] reference_last;
    longint period;
    int distance;
    logic [9:0] flow;
    age_flows(reference_last);

    for (int round = 0; round < 12; round++) begin
      distance = 2 * (round % 3 + 1);
      period = current_period() + 2;
      flow = {address_of(period), 2'(round % 4)};
      if (round < 6) begin
        if (round < 3) begin
          send_rate(flow, 24'h10_0000, frame_start(period - 2, 300));
          send(flow, 16'd1000, frame_start(period, -distance / 2) - 1);
        end else begin
          send_rate(flow, 24'h02_0000, frame_start(period, -distance / 2) - 1);
        end
        send(flow, 16'd100, frame_start(period, 20) - 1);
      end else if (round < 9) begin
        send(flow, 16'd100, frame_start(period, distance / 2) - 1);
        send(flow, 16'd100, frame_start(period, 20) - 1);
      end else begin
        send_rate(flow, 24'h01_0000, frame_start(period, distance / 2) - 1);
      end
      while (current_period() < period + 1) begin
        next_cycle();
      end
    end

    // the next round's visits of the words whose old last came back
    while (current_period() < period + 257) begin
      next_cycle();
    end
    probe_flows(reference_last);
  endtask

  // A rst 0 to 6 cycles after the reads of the visit in frame 0 of period 1, with every last older than 2^30 ns, so
  // that the visit would replace each word. Nothing may be written once rst has acted, the walk writes zero, and the
  // visits start again at word 0.
  task automatic test_visit_reset();
    now_step = 40'd284;
    now_next = now_next + 40'h40_0100_0000;
    half_next = now_next[39:21] - 19'd2;
    for (int round = 0; round < 7; round++) begin
      reset_and_walk();
      for (int flow = 0; flow < 8; flow++) begin
        send(10'(flow), 16'd64, frame_start(0, 200));
      end
      while (cycle != frame_start(1, 0) + 1 + round) begin
        @(negedge clk);
      end
    end
    reset_and_walk();
    for (int flow = 0; flow < 8; flow++) begin
      send(10'(flow), 16'd64, frame_start(2, 0));
    end
    drain();
  endtask

  // One descriptor of bank a frame, on words other than avoid, for every frame from frame first_frame of first_period
  // that starts before stop. Each is sent one cycle before its frame starts.
  task automatic hold_stream(input longint first_period, input int first_frame, input int bank, input logic [7:0] avoid,
                             input longint stop);
    longint target;
    target = frame_start(first_period, first_frame) - 1;
    while (cycle < stop) begin
      while (target - cycle <= 4 && target < stop) begin
        send({avoid + 8'(1 + $urandom_range(3)), 2'(bank)}, 16'($urandom_range(16)), target);
        target += 2;
      end
      next_cycle();
    end
  endtask

  // A run of bank 1 in every frame cut by rst after 20 held periods: in frame 300, in the cycle that decides
  // scrub_open for frame 507, in the first cycle of frame 507 (scrub_open low), and in frame 300 with a second rst
  // during the walk. Eight descriptors of bank 1 queued during the walk and one a frame after it hold every period
  // from the first, so the scrub must take frame 507 of period 63 after each reset and of no period before.
  task automatic test_hold_reset();
    longint period;
    longint cut;
    int held_before;
    int held_expected;
    int taken_before;
    for (int round = 0; round < 4; round++) begin
      period = current_period() + 1;
      cut = round == 1 ? frame_start(period + 20, SCRUB_LAST_FRAME) - 1
          : round == 2 ? frame_start(period + 20, SCRUB_LAST_FRAME) : frame_start(period + 20, 300);
      held_before = held_total;
      hold_stream(period - 1, 492, 1, 8'd200, cut);

      // the bench counts a held period at the end of frame 506, the RTL at the start of frame 507
      held_expected = round == 2 ? 21 : 20;
      $display("hold reset %0d: rst from cycle %0d, frame %0d of period %0d, after %0d held periods", round, cut,
               (cut - init_done_cycle) / 2 % 512, current_period(), held_total - held_before);
      if (held_total - held_before != held_expected) begin
        $display("BENCH FAIL hold reset %0d: %0d periods held before rst, %0d expected", round,
                 held_total - held_before, held_expected);
        errors++;
      end
      send_desc.delete();
      send_desc_at.delete();

      rst = 1'b1;
      ins_valid = 1'b0;
      cfg_valid = 1'b0;
      place_pop = 1'b0;
      init_done_cycle = -1;
      run_cycles(4);
      rst = 1'b0;
      if (round == 3) begin
        run_cycles(100);
        rst = 1'b1;
        run_cycles(4);
        rst = 1'b0;
      end
      for (int index = 0; index < 8; index++) begin
        send({8'(index), 2'd1}, 16'd16);
      end
      while (init_done_cycle < 0) begin
        @(negedge clk);
      end
      taken_before = taken_periods.size();
      hold_stream(0, 8, 1, 8'd200, frame_start(64, 20));
      expect_taken(taken_before, 0, 1, $sformatf("hold reset %0d", round));
      drain();
    end
  endtask

  // Bank 0 in every frame from 0 to 506 of 64 periods, so that the visit is held at word A for 63 periods and frame
  // 507 of the 64th belongs to the scrub. In held periods, frame 507 carries a rate write or a descriptor of another
  // bank's word at A, or of bank 0's word at A after writes of it in frames 505 and 506, or stays empty, and it must
  // visit nothing. The flows age past 2^30 ns in frame 100 of period 1, and a descriptor, a rate write and a
  // descriptor of A in banks 1, 2 and 3 go in frames 511, 510 and 509 of that period, 2, 4 and 6 cycles before the
  // visits of period 2, which must leave them. The rate write keeps its old last, and the visit of period 3 at the
  // same address must replace it. A rate write aimed at frame 507 of the 64th period goes in frame 508.
  localparam int HOLD_WRITER_PERIODS = 64;

  typedef struct {
    int         at_period;
    int         frame;
    bit         rate;
    bit         empty;
    logic [9:0] flow;
  } hold_case_t;

  task automatic test_hold_writers();
    logic [39:0] reference_last;
    logic [39:0] last;
    longint period;
    longint stop;
    longint target;
    longint want;
    logic [7:0] word;
    int taken_before;
    int empty_before;
    int empty_expected;
    bit replace_checked;
    hold_case_t cases [$];

    now_step = 40'd284;
    for (int flow = 0; flow < 1024; flow++) begin
      send_rate(10'(flow), 24'h01_0000);
      send(10'(flow), 16'd64);
    end
    drain();
    reference_last = model_last[1];
    while (cycle - last_scrub_cycle != 100) begin
      next_cycle();
    end

    // the cases by period and frame
    period = current_period() + 1;
    word = address_of(period);
    cases.push_back('{1, 509, 1'b0, 1'b0, {word, 2'd3}});
    cases.push_back('{1, 510, 1'b1, 1'b0, {word, 2'd2}});
    cases.push_back('{1, 511, 1'b0, 1'b0, {word, 2'd1}});
    for (int round = 4; round < HOLD_WRITER_PERIODS - 1; round++) begin
      case (round % 6)
        0: cases.push_back('{round, SCRUB_LAST_FRAME, 1'b1, 1'b0, {word, 2'd1}});
        1: cases.push_back('{round, SCRUB_LAST_FRAME, 1'b0, 1'b0, {word, 2'd2}});
        2: cases.push_back('{round, SCRUB_LAST_FRAME, 1'b0, 1'b1, 10'd0});
        3: begin
          cases.push_back('{round, 505, 1'b0, 1'b0, {word, 2'd0}});
          cases.push_back('{round, 506, 1'b1, 1'b0, {word, 2'd0}});
          cases.push_back('{round, SCRUB_LAST_FRAME, 1'b0, 1'b0, {word, 2'd0}});
        end
        4: begin
          cases.push_back('{round, SCRUB_LAST_FRAME, 1'b1, 1'b0, {word, 2'd0}});
          cases.push_back('{round, 508, 1'b1, 1'b0, {word, 2'd3}});
        end
        default: ;
      endcase
    end
    cases.push_back('{HOLD_WRITER_PERIODS - 1, SCRUB_LAST_FRAME, 1'b1, 1'b0, {word, 2'd1}});
    empty_expected = 1;
    foreach (cases[index]) begin
      empty_expected += int'(cases[index].empty);
    end

    // the load, with each case in place of its frame's descriptor
    taken_before = taken_periods.size();
    empty_before = 0;
    replace_checked = 1'b0;
    stop = frame_start(period + HOLD_WRITER_PERIODS, 20);
    target = frame_start(period - 1, 492) - 1;
    while (cycle < stop) begin
      while (target - cycle <= 4 && target < stop) begin
        automatic longint frame_index = (target + 1 - frame_start(period, 0)) / 2;
        automatic bit replaced = 1'b0;
        foreach (cases[index]) begin
          if (frame_index >= 0 && cases[index].at_period == frame_index / 512 && cases[index].frame == frame_index % 512) begin
            replaced = 1'b1;
            if (cases[index].rate) begin
              send_rate(cases[index].flow, 24'h01_0000, target);
            end else if (!cases[index].empty) begin
              send(cases[index].flow, 16'd16, target);
            end
          end
        end
        if (!replaced) begin
          send({word + 8'(1 + $urandom_range(3)), 2'd0}, 16'($urandom_range(16)), target);
        end
        target += 2;
      end
      next_cycle();
      if (cycle == frame_start(period, 0)) begin
        empty_before = empty_frames;
      end

      // each case stands in the operation register in the second cycle of its frame, but the rate write that meets
      // the scrub's frame, which goes one frame later
      foreach (cases[index]) begin
        want = frame_start(period + cases[index].at_period, cases[index].frame) + 1;
        if (cases[index].at_period == HOLD_WRITER_PERIODS - 1) begin
          want += 2;
        end
        if (cycle == want && !cases[index].empty
            && !(op_valid && op_flow == cases[index].flow && op_kind == (cases[index].rate ? KIND_RATE : KIND_DESC))) begin
          $display("BENCH FAIL cycle %0d: hold writers: %s of flow %0d not issued in frame %0d of period %0d", cycle,
                   cases[index].rate ? "rate write" : "descriptor", cases[index].flow,
                   (want - 1 - init_done_cycle) / 2 % 512, current_period());
          errors++;
        end
      end

      // aging, and the old last that the rate write kept
      if (cycle == frame_start(period + 1, 100)) begin
        now_next = now_next + 40'h40_0100_0000;
        half_next = now_next[39:21] - 19'd2;
      end
      if (cycle == frame_start(period + 3, 20)) begin
        last = stored_word({word, 2'd2})[39:0];
        replace_checked = 1'b1;
        if ($signed(now - last) > SCRUB_AGE) begin
          $display("BENCH FAIL cycle %0d: hold writers: word %0d of bank 2 still holds last %h, now %h", cycle, word,
                   last, now);
          errors++;
        end
      end
    end
    expect_taken(taken_before, period, 1, "hold writers");
    $display("hold writers: %0d empty frames from period %0d", empty_frames - empty_before, period);
    if (empty_frames - empty_before != empty_expected || !replace_checked) begin
      $display("BENCH FAIL hold writers: %0d empty frames, %0d expected", empty_frames - empty_before, empty_expected);
      errors++;
    end
    drain();
    probe_flows(reference_last);
  endtask

  task automatic test_random();
    for (int index = 0; index < 20000; index++) begin
      automatic logic [9:0] flow = 10'({$urandom_range(2), 2'(index % 4 == 0 ? 0 : $urandom_range(3))});
      automatic int choice = $urandom_range(99);

      // a reset in the middle of traffic starts the walk again and drops what was in flight
      if (index == 10000) begin
        reset_and_walk();
      end
      if (choice < 2) begin
        send_rate(flow, 24'd0);
      end else if (choice < 8) begin
        send_rate(flow, 24'($urandom_range(24'h01_0000)));
      end else if (choice < 9) begin
        send_rate(flow, 24'($urandom()));
      end else if (choice < 12) begin
        send(flow, 16'($urandom()));
      end else begin
        send(flow, 16'($urandom_range(1500)));
      end
      if ($urandom_range(99) < 5) begin
        late_next = !late_next;
      end
      pop_percent = $urandom_range(99) < 10 ? 10 : 90;
      send_percent = $urandom_range(30, 100);
      if ($urandom_range(99) < 2) begin
        half_next = now_next[39:21] + 19'($urandom_range(4)) - 19'd3;
      end
      now_step = 40'($urandom_range(250, 350));
      while (send_desc.size() > 12) begin
        @(negedge clk);
        if ($urandom_range(99) < 5) begin
          late_next = 1'b0;
        end
      end
    end
    late_next = 1'b0;
    drain();
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    watchdog_cycles = $test$plusargs("test=hold_round") ? 18_000_000 : 2_000_000;
    desc_issued = 0;
    rate_issued = 0;
    clamp_count = 0;
    stale_count = 0;
    scrub_replaced = 0;
    desc_checked = 0;
    pop_percent = 100;
    send_percent = 100;
    now_step = 40'd284;
    now_next = 40'h00_1234_5600;
    half_next = now_next[39:21] - 19'd2;
    late_next = 1'b0;
    last_scrub_cycle = 0;
    last_scrub_addr = 8'd0;
    frames_taken = 0;
    visit_addr = 8'd0;
    visit_wait = 0;
    visit_holding = 1'b0;
    visit_dropped = 4'd0;
    held_total = 0;
    visit_longest = 0;
    empty_frames = 0;
    words_checked = 0;
    visit_left = 4'hf;
    visit_unseen = 4'd0;
    visit_count = 0;
    visit_busy = 0;
    rst_run = 0;
    resets_in_visit = 0;
    last_visit_read = -1;
    first_visit = -1;
    walk_write_last = -1;
    foreach (visit_cycle[bank, addr]) begin
      visit_cycle[bank][addr] = -1;
      visit_held[bank][addr] = 0;
    end
    for (int slot = 0; slot < 3; slot++) begin
      reach_desc_desc[slot] = 0;
      reach_rate_desc[slot] = 0;
      reach_desc_rate[slot] = 0;
      reach_scrub_writer[slot] = 0;
      reach_writer_scrub[slot] = 0;
      reach_replaced_desc[slot] = 0;
      reach_replaced_rate[slot] = 0;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "forward";
    end

    reset_and_walk();
    case (test_name)
      "forward": test_forward();
      "clamp": test_clamp();
      "scrub": test_scrub();
      "random": test_random();
      "sustained": test_sustained();
      "visits": test_visits();
      "visit_reset": test_visit_reset();
      "hold_round": test_hold_round();
      "hold_reset": test_hold_reset();
      "hold_writers": test_hold_writers();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        errors++;
      end
    endcase

    $display("descriptors %0d checked %0d, rate writes %0d, clamps %0d, stale %0d, periods %0d (%0d held), visits %0d, replacements %0d, left to a writer %0d, frames taken %0d, longest visit interval %0d",
             desc_issued, desc_checked, rate_issued, clamp_count, stale_count, scrub_count, held_total, visit_count,
             scrub_replaced, visit_busy, frames_taken, visit_longest);
    $display("words checked at the memory models %0d", words_checked);
    for (int slot = 0; slot < 3; slot++) begin
      $display("distance %0d: desc-desc %0d rate-desc %0d desc-rate %0d visit-writer %0d writer-visit %0d replaced-desc %0d replaced-rate %0d",
               2 * slot + 2, reach_desc_desc[slot], reach_rate_desc[slot], reach_desc_rate[slot], reach_scrub_writer[slot],
               reach_writer_scrub[slot], reach_replaced_desc[slot], reach_replaced_rate[slot]);
    end

    // each test must reach what it is meant to cover
    case (test_name)
      "forward": begin
        for (int slot = 0; slot < 3; slot++) begin
          if (reach_desc_desc[slot] == 0 || reach_rate_desc[slot] == 0 || reach_writer_scrub[slot] == 0 || reach_scrub_writer[slot] == 0) begin
            $display("BENCH FAIL forwarding at distance %0d not reached", 2 * slot + 2);
            errors++;
          end
        end
        if (reach_desc_rate[0] == 0) begin
          $display("BENCH FAIL rate write right after a descriptor not reached");
          errors++;
        end
      end
      "clamp": begin
        if (clamp_count < 10 || stale_count < 2) begin
          $display("BENCH FAIL clamp or stale case not reached");
          errors++;
        end
      end
      "sustained": begin
        if (scrub_replaced < 1000 || visit_count < 2 * 1024) begin
          $display("BENCH FAIL sustained run reached too little");
          errors++;
        end
      end
      "visits": begin
        for (int slot = 0; slot < 3; slot++) begin
          if (reach_writer_scrub[slot] == 0 || reach_replaced_desc[slot] == 0 || reach_replaced_rate[slot] == 0) begin
            $display("BENCH FAIL visit hazard at distance %0d not reached", 2 * slot + 2);
            errors++;
          end
        end
        if (visit_busy < 6) begin
          $display("BENCH FAIL only %0d visits left to a writer", visit_busy);
          errors++;
        end
      end
      "visit_reset": begin
        if (resets_in_visit < 7) begin
          $display("BENCH FAIL only %0d resets during a visit", resets_in_visit);
          errors++;
        end
      end
      "hold_reset": begin
        if (frames_taken < 4) begin
          $display("BENCH FAIL hold reset: only %0d frames taken by the scrub", frames_taken);
          errors++;
        end
      end
      "hold_writers": begin
        if (visit_busy < 3 || reach_writer_scrub[0] == 0 || reach_writer_scrub[1] == 0 || reach_writer_scrub[2] == 0) begin
          $display("BENCH FAIL hold writers: visits left to a writer not reached");
          errors++;
        end
      end
      "hold_round": begin
        if (scrub_count < ROUND_PERIODS) begin
          $display("BENCH FAIL hold round not completed");
          errors++;
        end
      end
      "scrub": begin
        if (scrub_count < 257 || scrub_replaced < 700 || reach_writer_scrub[0] == 0 || reach_writer_scrub[1] == 0 || reach_writer_scrub[2] == 0) begin
          $display("BENCH FAIL scrub round not completed");
          errors++;
        end
      end
      default: begin
        if (clamp_count == 0 || reach_desc_desc[0] == 0 || reach_rate_desc[0] == 0) begin
          $display("BENCH FAIL random run reached too little");
          errors++;
        end
      end
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "slice front bench failed");
    end
    $finish;
  end

endmodule
