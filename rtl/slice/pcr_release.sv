module pcr_release (
  input  logic        clk,
  input  logic        rst,
  input  logic        cycle_b,
  input  logic [25:0] now_slot,
  input  logic [25:0] cursor,
  input  logic [18:0] horizon_half,

  output logic        rel_valid,
  output logic [63:0] rel_data,
  output logic [31:0] rel_time,
  input  logic        rel_credit,
  output logic        evt_release,

  output logic        search,
  output logic        search_chain,
  output logic        search_exclusive,
  output logic [7:0]  search_base,
  input  logic        search_done,
  input  logic        search_found,
  input  logic [7:0]  search_slot,

  output logic        head_read,
  output logic [7:0]  head_read_slot,
  input  logic        mig_refused,
  input  logic [9:0]  head_ptr,
  input  logic [21:0] head_dep,
  input  logic [9:0]  head_tail,
  output logic        close,
  output logic [7:0]  close_slot,

  output logic        fetch_read,
  output logic [9:0]  fetch_ptr,
  input  logic [63:0] fetch_desc,
  input  logic [31:0] fetch_link,

  output logic        free,
  output logic [9:0]  free_ptr,
  input  logic        free_ready,

  input  logic        ins_target,
  input  logic [25:0] ins_target_slot,
  input  logic        ins_fine,
  input  logic [25:0] ins_fine_slot,
  input  logic        ins_open_next,
  input  logic [25:0] ins_open_next_slot,
  input  logic        ins_commit,
  input  logic        ins_commit_head,
  input  logic [25:0] ins_commit_slot,
  input  logic [9:0]  ins_commit_ptr,
  input  logic [21:0] ins_commit_dep,
  input  logic [31:0] ins_commit_time,
  input  logic [63:0] ins_commit_desc,

  input  logic        mig_write,
  input  logic        mig_write_head,
  input  logic [25:0] mig_write_slot,
  input  logic        mig_commit,
  input  logic        mig_commit_head,
  input  logic [25:0] mig_commit_slot,
  input  logic [9:0]  mig_commit_ptr,
  input  logic [21:0] mig_commit_dep,
  input  logic        mig_start,
  input  logic [25:0] mig_start_slot
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_SEARCH = 2'd1;
  localparam logic [1:0] STATE_HEAD = 2'd2;
  localparam logic [1:0] STATE_FETCH = 2'd3;
  localparam int QUEUE_DEPTH = 3;
  localparam int AHEAD_DEPTH = 4;

  typedef struct packed {
    logic [25:0] slot;
    logic [9:0]  ptr;
    logic [21:0] dep;
    logic [9:0]  tail;
    logic        requested;
    logic        loaded;
  } ahead_entry_t;

  logic [1:0]  state;
  logic [25:0] position;
  logic [25:0] slot;
  logic [9:0]  slot_tail;
  logic        slot_started;
  logic        walk_final;
  logic        skipped;

  // search and head read in flight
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

  // list walk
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

  // prefetch queue, entry 0 next out
  logic [9:0]  queue_ptr [QUEUE_DEPTH];
  logic [25:0] queue_slot [QUEUE_DEPTH];
  logic [31:0] queue_time [QUEUE_DEPTH];
  logic [63:0] queue_desc [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [1:0]  queue_count;

  // slots found ahead of the walk, in slot order
  ahead_entry_t ahead [AHEAD_DEPTH];
  ahead_entry_t ahead_next [AHEAD_DEPTH];
  logic [2:0]  ahead_count;
  logic [2:0]  ahead_count_next;
  logic [25:0] frontier;
  logic        chain_end;

  logic [3:0]  credits;
  logic        pending;
  logic [9:0]  pending_ptr;
  logic [25:0] pending_slot;
  logic        pending_last;
  logic        ins_ahead;
  logic        mig_ahead;
  logic        ins_earlier;
  logic        migrating_half;

  logic        fetch_return;
  logic        candidate_valid;
  logic [9:0]  candidate_ptr;
  logic [21:0] candidate_dep;
  logic        candidate_trust;
  logic        room;
  logic        due;
  logic        fire;
  logic        bookkeep;
  logic        close_now;
  logic        close_walk;
  logic        ins_append_here;
  logic        mig_append_here;
  logic        successor_append;
  logic        ins_before;
  logic        ins_before_position;
  logic        mig_before;
  logic        direct_load;
  logic        mig_flush;
  logic        push;
  logic [31:0] push_time;
  logic [25:0] found_slot;
  logic        search_take;
  logic        open_found;
  logic        open_event;
  logic [25:0] position_next;
  logic        sealed;
  logic        final_fetch;
  logic        skip_event;

  // lookahead control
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
  logic        enter_fetch;
  logic        restart;
  logic [25:0] restart_frontier;
  logic        main_search;
  logic        fresh_search;
  logic        ahead_take;
  logic [25:0] result_slot;
  logic [7:0]  result_offset;
  logic [7:0]  result_limit;
  logic        result_valid;
  logic        stale_event;
  logic        main_head_read;
  logic        ahead_read;
  logic        ahead_unrequested;
  logic [1:0]  ahead_read_index;
  logic        main_return;
  logic        ahead_return;

  function automatic logic earlier(input logic [25:0] first, input logic [25:0] second);
    return $signed(first - second) < 0;
  endfunction

  // a 22-bit departure rebuilt around the start of its slot
  function automatic logic [31:0] full_time(input logic [25:0] slot_number, input logic [21:0] dep);
    logic [21:0] start;
    logic        below;
    logic        wrapped;
    logic [9:0]  upper;
    start = {slot_number[15:0], 6'd0};
    below = dep < start;
    wrapped = $signed(dep - start) < 0;
    upper = slot_number[25:16];
    if (below && !wrapped) begin
      upper = upper + 10'd1;
    end else if (!below && wrapped) begin
      upper = upper - 10'd1;
    end
    return {upper, dep};
  endfunction

  // due detection straight into the release register
  assign due = $signed(now_slot - queue_slot[0]) >= 0;
  assign bookkeep = pending && !cycle_b && free_ready;
  assign fire = queue_count != 2'd0 && due && credits != 4'd0 && (!pending || bookkeep) && !ins_ahead && !mig_ahead
                && !ins_earlier && !migrating_half;

  // A late migration moves entries in list order, not in time order, so it can still open a slot of half M before
  // one already released. The slots of half M therefore wait until its migration has finished and M has moved on.
  assign migrating_half = queue_slot[0][25:7] == horizon_half;

  // The cursor lags now by a cycle, so an insertion in stage 0 or 1 can still target a slot before the one that has
  // just come due. The first release of the later slot waits, or a later descriptor of the same flow could leave first.
  assign ins_earlier = !slot_started && ((ins_target && earlier(ins_target_slot, queue_slot[0]))
                                         || (ins_fine && earlier(ins_fine_slot, queue_slot[0])));

  // appends to the current slot
  assign ins_append_here = ins_commit && !ins_commit_head && state == STATE_FETCH && ins_commit_slot[7:0] == slot[7:0];
  assign mig_append_here = mig_commit && !mig_commit_head && (state == STATE_FETCH || state == STATE_HEAD)
                           && mig_commit_slot[7:0] == slot[7:0];

  // an append links behind the entry whose successor the walk waits for
  assign successor_append = (ins_append_here || mig_append_here) && (at_tail || (fetch_read && !candidate_trust));

  // a sealed slot's tail leaves with its mark; the walk's own slot empties when its tail leaves,
  // unless a migration links behind that tail in this cycle
  assign close_now = bookkeep && (pending_last
                                  || (pending_ptr == slot_tail && pending_slot[7:0] == slot[7:0] && !mig_append_here));
  assign close_walk = close_now && pending_slot[7:0] == slot[7:0];
  assign close = close_now;
  assign close_slot = pending_slot[7:0];
  assign free = bookkeep;
  assign free_ptr = pending_ptr;

  // an entry that opens an earlier slot
  assign ins_before = earlier(ins_commit_slot, slot);
  assign ins_before_position = earlier(ins_commit_slot, position);
  assign mig_before = earlier(mig_commit_slot, slot);
  assign direct_load = ins_commit && ins_commit_head
                       && (state == STATE_IDLE || (state == STATE_SEARCH && ins_before_position)
                           || ((state == STATE_HEAD || state == STATE_FETCH) && !slot_started && ins_before));
  assign mig_flush = mig_commit && mig_commit_head && (state == STATE_HEAD || state == STATE_FETCH) && !slot_started
                     && mig_before;
  assign open_event = (ins_commit && ins_commit_head) || (mig_commit && mig_commit_head) || mig_start;

  // an earlier slot opened behind a started walk is left to a search from the position
  assign skip_event = (state == STATE_HEAD || state == STATE_FETCH)
                      && ((ins_commit && ins_commit_head && !direct_load && ins_before)
                          || (mig_commit && mig_commit_head && !mig_flush && mig_before));

  // walk: the held entry, or the one named by the link just read
  assign fetch_return = fetch_pending[1];

  always_comb begin
    candidate_valid = 1'b0;
    candidate_ptr = next_ptr;
    candidate_dep = next_dep;
    if (next_valid) begin
      candidate_valid = 1'b1;
    end else if (fetch_return && fetch_entry_trust[1]) begin
      candidate_valid = 1'b1;
      candidate_ptr = fetch_link[31:22];
      candidate_dep = fetch_link[21:0];
    end
  end

  assign candidate_trust = candidate_ptr != slot_tail;
  assign room = {1'b0, queue_count} + {2'd0, fetch_pending[0]} + {2'd0, fetch_pending[1]} < 3'(QUEUE_DEPTH);
  assign fetch_read = cycle_b && state == STATE_FETCH && candidate_valid && room;
  assign fetch_ptr = candidate_ptr;

  // a slot behind the cursor takes no more appends, so a tail fetched then is its last entry
  assign sealed = earlier(slot, cursor);
  assign final_fetch = fetch_read && !candidate_trust && !successor_append && sealed;

  // queue push from the walk
  assign push = fetch_return && state == STATE_FETCH && !direct_load && !mig_flush;
  assign push_time = full_time(fetch_entry_slot[1], fetch_entry_dep[1]);

  // slot openings seen by the lookahead
  assign open_any = (ins_commit && ins_commit_head) || (mig_commit && mig_commit_head);
  assign open_slot = ins_commit && ins_commit_head ? ins_commit_slot : mig_commit_slot;
  assign open_ptr = ins_commit && ins_commit_head ? ins_commit_ptr : mig_commit_ptr;
  assign open_dep = ins_commit && ins_commit_head ? ins_commit_dep : mig_commit_dep;
  assign open_beyond = state == STATE_FETCH && open_any && earlier(frontier, open_slot);
  assign open_between = state == STATE_FETCH && open_any && earlier(slot, open_slot) && earlier(open_slot, frontier);
  assign capture = open_beyond && chain_end;

  // a capture needs room after the pop of a switch in the same cycle
  assign capture_push = capture && (ahead_count != 3'(AHEAD_DEPTH) || switch_slot);

  // the walk moves to the first slot ahead without a new search
  assign ahead_ready = ahead_count != 3'd0 && ahead[0].loaded;

  // A migration append that opens a slot up to the last one known must be walked first or restarts the lookahead,
  // so it holds the switch. One beyond it is taken in or left to the search as usual.
  assign switch_sealed = !cycle_b && state == STATE_FETCH && at_tail && walk_final && !skipped && ahead_ready
                         && !close_walk && !earlier(cursor, ahead[0].slot)
                         && !(ins_open_next && earlier(ins_open_next_slot, ahead[0].slot))
                         && !(mig_commit && mig_commit_head && !earlier(frontier, mig_commit_slot));
  assign switch_close = close_walk && state == STATE_FETCH && !skipped && ahead_ready
                        && !(mig_commit && mig_commit_head && !earlier(frontier, mig_commit_slot));
  assign switch_slot = switch_sealed || switch_close;
  assign switch_tail = mig_commit && !mig_commit_head && mig_commit_slot[7:0] == ahead[0].slot[7:0] ? mig_commit_ptr
                                                                                                  : ahead[0].tail;
  assign walk_leave = close_walk && !switch_close;

  // a new walk slot, or an opening inside the known slots, starts the lookahead again
  assign enter_fetch = state == STATE_HEAD && main_return;
  assign restart = direct_load || mig_flush || walk_leave || enter_fetch || open_between;
  assign restart_frontier = direct_load ? ins_commit_slot : slot;

  // search requests: from the position while searching, else chained on from the frontier
  assign main_search = state == STATE_SEARCH && !search_busy;
  assign search_chain = state == STATE_FETCH && search_done && search_ahead && !search_stale && search_found
                        && !chain_end && ahead_count < 3'(AHEAD_DEPTH - 1);
  assign fresh_search = state == STATE_FETCH && !search_busy && !chain_end && ahead_count < 3'(AHEAD_DEPTH);
  assign search = main_search || search_chain || fresh_search;
  assign search_exclusive = state == STATE_FETCH;
  assign search_base = state == STATE_FETCH ? frontier[7:0] : position[7:0];
  assign found_slot = {position[25:8] + {17'd0, search_slot < position[7:0]}, search_slot};

  // A full search can miss a slot opened while it runs. The result is dropped only when such a slot can lie at or
  // before the one found, because a migration opens a slot in every frame and would otherwise hold off every search.
  assign open_found = (search_opened && (!search_found || !earlier(found_slot, search_open_slot)))
                      || (open_any && (!search_found || !earlier(found_slot, open_slot)));
  assign search_take = search_done && !search_ahead && !search_stale && !mig_start && !open_found;

  // a result that wrapped into the slots behind the walk means nothing lies ahead
  assign result_slot = {search_from[25:8] + {17'd0, search_slot < search_from[7:0]}, search_slot};
  assign result_offset = search_slot - search_from[7:0];
  assign result_limit = search_position - search_from[7:0] - 8'd1;
  assign result_valid = search_found && result_offset <= result_limit;

  // a close during the search can empty the group chosen by its first level, so an empty result is retried
  assign ahead_take = search_done && search_ahead && !search_stale && state == STATE_FETCH && !open_any && !restart
                      && (search_found || !search_closed);
  assign stale_event = (open_any && state == STATE_FETCH) || mig_start || restart
                       || (search_done && search_ahead && !result_valid);

  // head reads: the found slot while searching, else the first slot ahead not yet read
  always_comb begin
    ahead_unrequested = 1'b0;
    ahead_read_index = 2'd0;
    for (int i = AHEAD_DEPTH - 1; i >= 0; i--) begin
      if (i < int'(ahead_count) && !ahead[i].requested) begin
        ahead_unrequested = 1'b1;
        ahead_read_index = 2'(i);
      end
    end
  end

  assign main_head_read = state == STATE_HEAD && !head_requested && !cycle_b;
  assign ahead_read = state == STATE_FETCH && !cycle_b && ahead_unrequested && !mig_refused;
  assign head_read = main_head_read || ahead_read;
  assign head_read_slot = state == STATE_HEAD ? slot[7:0] : ahead[ahead_read_index].slot[7:0];
  assign main_return = head_pending[1] && !head_ahead[1];
  assign ahead_return = head_ahead[1];

  // release position: moved on by a close, raised to the fine window, pulled back by an entry that opens earlier
  always_comb begin
    position_next = position;
    if (close_now && !skipped) begin
      position_next = pending_slot + 26'd1;
    end
    if (mig_start && earlier(position_next, mig_start_slot)) begin
      position_next = mig_start_slot;
    end
    if (mig_commit && mig_commit_head && (state == STATE_IDLE || earlier(mig_commit_slot, position_next))) begin
      position_next = mig_commit_slot;
    end
    if (ins_commit && ins_commit_head && (direct_load || earlier(ins_commit_slot, position_next))) begin
      position_next = ins_commit_slot;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      position <= 26'd0;
      slot_started <= 1'b0;
      skipped <= 1'b0;
      search_busy <= 1'b0;
      search_stale <= 1'b0;
      search_ahead <= 1'b0;
      head_requested <= 1'b0;
      head_pending <= 2'd0;
      head_ahead <= 2'd0;
    end else begin
      position <= position_next;

      if (search) begin
        search_busy <= 1'b1;
        search_stale <= stale_event;
        search_ahead <= state == STATE_FETCH;
      end else begin
        if (search_done) begin
          search_busy <= 1'b0;
        end
        if (search_busy && stale_event) begin
          search_stale <= 1'b1;
        end
      end

      head_pending <= {head_pending[0] && !direct_load && !mig_flush, head_read};
      head_ahead <= {head_ahead[0] && !restart, ahead_read};

      if (direct_load || mig_flush || walk_leave) begin
        skipped <= 1'b0;
      end else if (skip_event) begin
        skipped <= 1'b1;
      end

      if (fire && !switch_slot) begin
        slot_started <= 1'b1;
      end

      if (direct_load) begin
        state <= STATE_FETCH;
        slot <= ins_commit_slot;
        slot_started <= 1'b0;
      end else if (mig_flush || walk_leave) begin
        state <= STATE_SEARCH;
      end else if (switch_slot) begin
        slot <= ahead[0].slot;
        slot_started <= switch_sealed;
      end else if (state == STATE_IDLE && open_event) begin
        state <= STATE_SEARCH;
      end else if (state == STATE_SEARCH && search_take) begin
        if (search_found) begin
          state <= STATE_HEAD;
          slot <= found_slot;
          slot_started <= 1'b0;
          head_requested <= 1'b0;
        end else begin
          state <= STATE_IDLE;
        end
      end else if (state == STATE_HEAD) begin
        if (head_read) begin
          head_requested <= 1'b1;
        end
        if (main_return) begin
          state <= STATE_FETCH;
        end
      end
    end

    if (search) begin
      search_from <= search_chain ? result_slot : frontier;
      search_position <= position[7:0];
      search_closed <= close_now;
    end else if (close_now) begin
      search_closed <= 1'b1;
    end

    // earliest slot opened during a full search
    if (search) begin
      search_opened <= open_any;
      search_open_slot <= open_slot;
    end else if (open_any && (!search_opened || earlier(open_slot, search_open_slot))) begin
      search_opened <= 1'b1;
      search_open_slot <= open_slot;
    end
    head_slot[0] <= head_read_slot;
    head_slot[1] <= head_slot[0];
  end

  // list walk
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      at_tail <= 1'b0;
      walk_final <= 1'b0;
      fetch_pending <= 2'd0;
    end else begin
      fetch_pending <= {fetch_pending[0] && !direct_load && !mig_flush, fetch_read && !direct_load && !mig_flush};

      if (direct_load || mig_flush || walk_leave) begin
        next_valid <= 1'b0;
        at_tail <= direct_load;
      end else if (switch_slot) begin
        next_valid <= 1'b1;
        at_tail <= 1'b0;
      end else if (state == STATE_HEAD && main_return) begin
        next_valid <= 1'b1;
        at_tail <= 1'b0;
      end else if (successor_append) begin
        next_valid <= 1'b1;
        at_tail <= 1'b0;
      end else if (fetch_read) begin
        next_valid <= 1'b0;
        at_tail <= !candidate_trust;
      end else if (candidate_valid && state == STATE_FETCH) begin
        next_valid <= 1'b1;
      end

      if (direct_load || mig_flush || walk_leave || switch_slot || enter_fetch) begin
        walk_final <= 1'b0;
      end else if (final_fetch) begin
        walk_final <= 1'b1;
      end
    end

    if (switch_slot) begin
      next_ptr <= ahead[0].ptr;
      next_dep <= ahead[0].dep;
    end else if (state == STATE_HEAD && main_return) begin
      next_ptr <= head_ptr;
      next_dep <= head_dep;
    end else if (successor_append && ins_append_here) begin
      next_ptr <= ins_commit_ptr;
      next_dep <= ins_commit_dep;
    end else if (successor_append) begin
      next_ptr <= mig_commit_ptr;
      next_dep <= mig_commit_dep;
    end else if (!fetch_read) begin
      next_ptr <= candidate_ptr;
      next_dep <= candidate_dep;
    end

    if (direct_load) begin
      slot_tail <= ins_commit_ptr;
    end else if (switch_slot) begin
      slot_tail <= switch_tail;
    end else if (ins_append_here) begin
      slot_tail <= ins_commit_ptr;
    end else if (mig_append_here) begin
      slot_tail <= mig_commit_ptr;
    end else if (state == STATE_HEAD && main_return) begin
      slot_tail <= head_tail;
    end

    fetch_entry_ptr[0] <= candidate_ptr;
    fetch_entry_dep[0] <= candidate_dep;
    fetch_entry_trust[0] <= candidate_trust;
    fetch_entry_slot[0] <= slot;
    fetch_entry_last[0] <= final_fetch;
    fetch_entry_ptr[1] <= fetch_entry_ptr[0];
    fetch_entry_dep[1] <= fetch_entry_dep[0];
    fetch_entry_trust[1] <= fetch_entry_trust[0];
    fetch_entry_slot[1] <= fetch_entry_slot[0];
    fetch_entry_last[1] <= fetch_entry_last[0];
  end

  // lookahead: entry updates first, then the pop of a switch, then a new slot at the end
  always_comb begin
    ahead_next = ahead;
    ahead_count_next = ahead_count;
    for (int i = 0; i < AHEAD_DEPTH; i++) begin
      if (ahead_read && i == int'(ahead_read_index)) begin
        ahead_next[i].requested = 1'b1;
      end
      if (ahead_return && ahead[i].requested && !ahead[i].loaded && ahead[i].slot[7:0] == head_slot[1]) begin
        ahead_next[i].loaded = 1'b1;
        ahead_next[i].ptr = head_ptr;
        ahead_next[i].dep = head_dep;
        ahead_next[i].tail = head_tail;
      end
      if ((ahead[i].loaded || ahead_return) && ins_commit && !ins_commit_head
          && ins_commit_slot[7:0] == ahead[i].slot[7:0]) begin
        ahead_next[i].tail = ins_commit_ptr;
      end
      if ((ahead[i].loaded || ahead_return) && mig_commit && !mig_commit_head
          && mig_commit_slot[7:0] == ahead[i].slot[7:0]) begin
        ahead_next[i].tail = mig_commit_ptr;
      end
    end
    if (switch_slot) begin
      for (int i = 0; i < AHEAD_DEPTH - 1; i++) begin
        ahead_next[i] = ahead_next[i + 1];
      end
      ahead_count_next = ahead_count_next - 3'd1;
    end
    if (ahead_take && result_valid) begin
      ahead_next[ahead_count_next[1:0]] = '{slot: result_slot, ptr: 10'd0, dep: 22'd0, tail: 10'd0,
                                            requested: 1'b0, loaded: 1'b0};
      ahead_count_next = ahead_count_next + 3'd1;
    end else if (capture_push) begin
      ahead_next[ahead_count_next[1:0]] = '{slot: open_slot, ptr: open_ptr, dep: open_dep, tail: open_ptr,
                                            requested: 1'b1, loaded: 1'b1};
      ahead_count_next = ahead_count_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      ahead_count <= 3'd0;
      chain_end <= 1'b0;
      frontier <= restart_frontier;
    end else begin
      ahead_count <= ahead_count_next;
      if (ahead_take && result_valid) begin
        frontier <= result_slot;
      end else if (capture_push) begin
        frontier <= open_slot;
      end
      if (ahead_take && !result_valid) begin
        chain_end <= 1'b1;
      end else if (capture && !capture_push) begin
        chain_end <= 1'b0;
      end
    end
    ahead <= ahead_next;
  end

  // an entry that may load the queue next cycle holds the release for that cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ins_ahead <= 1'b0;
      mig_ahead <= 1'b0;
    end else begin
      ins_ahead <= ins_open_next && (state == STATE_HEAD || state == STATE_FETCH) && !slot_started
                   && earlier(ins_open_next_slot, slot);
      mig_ahead <= mig_write && mig_write_head
                   && (direct_load || ((state == STATE_HEAD || state == STATE_FETCH) && !slot_started
                                       && earlier(mig_write_slot, slot)));
    end
  end

  // prefetch queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else if (direct_load || mig_flush) begin
      queue_count <= {1'b0, direct_load};
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, fire};
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (direct_load) begin
        if (i == 0) begin
          queue_ptr[i] <= ins_commit_ptr;
          queue_slot[i] <= ins_commit_slot;
          queue_time[i] <= ins_commit_time;
          queue_desc[i] <= ins_commit_desc;
          queue_last[i] <= 1'b0;
        end
      end else if (fire) begin
        if (i < QUEUE_DEPTH - 1) begin
          queue_ptr[i] <= queue_ptr[i + 1];
          queue_slot[i] <= queue_slot[i + 1];
          queue_time[i] <= queue_time[i + 1];
          queue_desc[i] <= queue_desc[i + 1];
          queue_last[i] <= queue_last[i + 1];
        end
        if (push && i == int'(queue_count) - 1) begin
          queue_ptr[i] <= fetch_entry_ptr[1];
          queue_slot[i] <= fetch_entry_slot[1];
          queue_time[i] <= push_time;
          queue_desc[i] <= fetch_desc;
          queue_last[i] <= fetch_entry_last[1];
        end
      end else if (push && i == int'(queue_count)) begin
        queue_ptr[i] <= fetch_entry_ptr[1];
        queue_slot[i] <= fetch_entry_slot[1];
        queue_time[i] <= push_time;
        queue_desc[i] <= fetch_desc;
        queue_last[i] <= fetch_entry_last[1];
      end
    end
  end

  // release register and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      evt_release <= 1'b0;
      credits <= 4'd8;
      pending <= 1'b0;
    end else begin
      rel_valid <= fire;
      evt_release <= fire;
      credits <= credits - {3'd0, fire} + {3'd0, rel_credit};
      if (fire) begin
        pending <= 1'b1;
      end else if (bookkeep) begin
        pending <= 1'b0;
      end
    end
    if (fire) begin
      rel_data <= queue_desc[0];
      rel_time <= queue_time[0];
      pending_ptr <= queue_ptr[0];
      pending_slot <= queue_slot[0];
      pending_last <= queue_last[0];
    end
  end

  // release checks
  logic [25:0] fired_now;

  always_ff @(posedge clk) begin
    fired_now <= now_slot;
  end

  // Only the checks read these flags, so synthesis drops them. They start at zero and arm the checks after three
  // cycles of rst in a row, because at power-up a single rst cycle can come from a random register.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] rst_run = 2'd0;
  logic       checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst) begin
      rst_run <= 2'd0;
    end else if (rst_run != 2'd2) begin
      rst_run <= rst_run + 2'd1;
    end
    if (rst && rst_run == 2'd2) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      assert (!(rel_valid && $signed(fired_now - rel_time[31:6]) < 0));
      assert (!(fire && direct_load));
      assert (!(close_walk && queue_count != 2'd0));
      assert (!(push && queue_count == 2'(QUEUE_DEPTH) && !fire));
      assert (!(credits == 4'd8 && rel_credit && !fire));
      assert (!(fetch_read && (state != STATE_FETCH)));
      assert (!(switch_slot && successor_append));
      assert (!(walk_final && successor_append));
      assert (!(ahead_take && result_valid && ahead_count == 3'(AHEAD_DEPTH) && !switch_slot));
      for (int i = 0; i < AHEAD_DEPTH; i++) begin
        assert (!(state == STATE_FETCH && i < int'(ahead_count) && !earlier(slot, ahead[i].slot)));
        assert (!(state == STATE_FETCH && i > 0 && i < int'(ahead_count) && !earlier(ahead[i - 1].slot, ahead[i].slot)));
      end
      assert (!(state == STATE_FETCH && ahead_count != 3'd0 && ahead[ahead_count[1:0] - 2'd1].slot != frontier));
    end
  end

  // walk invariants
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      assert (!((state == STATE_HEAD || state == STATE_FETCH) && slot_started
                && ((ins_commit && ins_commit_head && earlier(ins_commit_slot, slot))
                    || (mig_commit && mig_commit_head && earlier(mig_commit_slot, slot)))));
    end
  end

endmodule
