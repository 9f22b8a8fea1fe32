module pcr_release (
  input  logic        clk,
  input  logic        rst,
  input  logic        cycle_b,
  input  logic [25:0] now_slot,

  output logic        rel_valid,
  output logic [63:0] rel_data,
  output logic [31:0] rel_time,
  input  logic        rel_credit,
  output logic        evt_release,

  output logic        search,
  output logic [7:0]  search_base,
  input  logic        search_done,
  input  logic        search_found,
  input  logic [7:0]  search_slot,

  output logic        head_read,
  output logic [7:0]  head_read_slot,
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

  logic [1:0]  state;
  logic [25:0] position;
  logic [25:0] slot;
  logic [9:0]  slot_tail;
  logic        slot_started;

  // search and head read in flight
  logic        search_busy;
  logic        search_stale;
  logic        head_requested;
  logic [1:0]  head_pending;

  // list walk
  logic        next_valid;
  logic [9:0]  next_ptr;
  logic [21:0] next_dep;
  logic        at_tail;
  logic [1:0]  fetch_pending;
  logic [9:0]  fetch_entry_ptr [2];
  logic [21:0] fetch_entry_dep [2];
  logic        fetch_entry_trust [2];

  // prefetch queue, entry 0 next out
  logic [9:0]  queue_ptr [QUEUE_DEPTH];
  logic [25:0] queue_slot [QUEUE_DEPTH];
  logic [31:0] queue_time [QUEUE_DEPTH];
  logic [63:0] queue_desc [QUEUE_DEPTH];
  logic [1:0]  queue_count;

  logic [3:0]  credits;
  logic        pending;
  logic [9:0]  pending_ptr;
  logic        ins_ahead;
  logic        mig_ahead;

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
  logic        open_event;
  logic [25:0] position_next;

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
  assign fire = queue_count != 2'd0 && due && credits != 4'd0 && (!pending || bookkeep) && !ins_ahead && !mig_ahead;

  // appends to the current slot
  assign ins_append_here = ins_commit && !ins_commit_head && state == STATE_FETCH && ins_commit_slot[7:0] == slot[7:0];
  assign mig_append_here = mig_commit && !mig_commit_head && (state == STATE_FETCH || state == STATE_HEAD)
                           && mig_commit_slot[7:0] == slot[7:0];

  // an append links behind the entry whose successor the walk waits for
  assign successor_append = (ins_append_here || mig_append_here) && (at_tail || (fetch_read && !candidate_trust));

  // the slot empties when its tail leaves, unless a migration links behind that tail in this cycle
  assign close_now = bookkeep && pending_ptr == slot_tail && !mig_append_here;
  assign close = close_now;
  assign close_slot = slot[7:0];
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

  // search requests
  assign search = state == STATE_SEARCH && !search_busy;
  assign search_base = position[7:0];
  assign search_take = search_done && !search_stale && !open_event;
  assign found_slot = {position[25:8] + {17'd0, search_slot < position[7:0]}, search_slot};

  assign head_read = state == STATE_HEAD && !head_requested && !cycle_b;
  assign head_read_slot = slot[7:0];

  // queue push from the walk
  assign push = fetch_return && state == STATE_FETCH && !direct_load && !mig_flush;
  assign push_time = full_time(slot, fetch_entry_dep[1]);

  // release position: moved on by a close, raised to the fine window, pulled back by an entry that opens earlier
  always_comb begin
    position_next = position;
    if (close_now) begin
      position_next = slot + 26'd1;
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
      search_busy <= 1'b0;
      search_stale <= 1'b0;
      head_requested <= 1'b0;
      head_pending <= 2'd0;
    end else begin
      position <= position_next;

      if (search) begin
        search_busy <= 1'b1;
      end else if (search_done) begin
        search_busy <= 1'b0;
      end
      if (search_done) begin
        search_stale <= 1'b0;
      end else if ((search_busy || search) && open_event) begin
        search_stale <= 1'b1;
      end

      head_pending <= {head_pending[0] && !direct_load && !mig_flush, head_read};

      if (direct_load) begin
        state <= STATE_FETCH;
        slot <= ins_commit_slot;
        slot_started <= 1'b0;
      end else if (mig_flush || close_now) begin
        state <= STATE_SEARCH;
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
        if (head_pending[1]) begin
          state <= STATE_FETCH;
        end
      end

      if (fire) begin
        slot_started <= 1'b1;
      end
    end
  end

  // list walk
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      at_tail <= 1'b0;
      fetch_pending <= 2'd0;
    end else begin
      fetch_pending <= {fetch_pending[0] && !direct_load && !mig_flush, fetch_read && !direct_load && !mig_flush};

      if (direct_load || mig_flush || close_now) begin
        next_valid <= 1'b0;
        at_tail <= direct_load;
      end else if (state == STATE_HEAD && head_pending[1]) begin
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
    end

    if (state == STATE_HEAD && head_pending[1]) begin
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
    end else if (ins_append_here) begin
      slot_tail <= ins_commit_ptr;
    end else if (mig_append_here) begin
      slot_tail <= mig_commit_ptr;
    end else if (state == STATE_HEAD && head_pending[1]) begin
      slot_tail <= head_tail;
    end

    fetch_entry_ptr[0] <= candidate_ptr;
    fetch_entry_dep[0] <= candidate_dep;
    fetch_entry_trust[0] <= candidate_trust;
    fetch_entry_ptr[1] <= fetch_entry_ptr[0];
    fetch_entry_dep[1] <= fetch_entry_dep[0];
    fetch_entry_trust[1] <= fetch_entry_trust[0];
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
        end
      end else if (fire) begin
        if (i < QUEUE_DEPTH - 1) begin
          queue_ptr[i] <= queue_ptr[i + 1];
          queue_slot[i] <= queue_slot[i + 1];
          queue_time[i] <= queue_time[i + 1];
          queue_desc[i] <= queue_desc[i + 1];
        end
        if (push && i == int'(queue_count) - 1) begin
          queue_ptr[i] <= fetch_entry_ptr[1];
          queue_slot[i] <= slot;
          queue_time[i] <= push_time;
          queue_desc[i] <= fetch_desc;
        end
      end else if (push && i == int'(queue_count)) begin
        queue_ptr[i] <= fetch_entry_ptr[1];
        queue_slot[i] <= slot;
        queue_time[i] <= push_time;
        queue_desc[i] <= fetch_desc;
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
    end
  end

  // release checks
  logic [25:0] fired_now;

  always_ff @(posedge clk) begin
    fired_now <= now_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rel_valid && $signed(fired_now - rel_time[31:6]) < 0));
      assert (!(fire && direct_load));
      assert (!(close_now && queue_count != 2'd0));
      assert (!(push && queue_count == 2'(QUEUE_DEPTH) && !fire));
      assert (!(credits == 4'd8 && rel_credit && !fire));
      assert (!(fetch_read && (state != STATE_FETCH)));
    end
  end

endmodule
