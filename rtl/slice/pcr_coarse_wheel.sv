module pcr_coarse_wheel #(
  parameter int COARSE_SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cycle_b,
  input  logic        scan_en,
  input  logic [18:0] now_half,
  output logic [18:0] horizon_half,
  output logic        late,

  input  logic        ins_append,
  input  logic [18:0] ins_append_half,
  input  logic [9:0]  ins_append_ptr,
  input  logic [21:0] ins_append_dep,
  input  logic        ins_busy,
  input  logic        ins_busy_coarse,
  input  logic [18:0] ins_busy_half,
  output logic        coarse_link,
  output logic [9:0]  coarse_link_ptr,
  output logic [31:0] coarse_link_data,

  input  logic [1:0]  half_clear,
  output logic        mig_read,
  output logic [7:0]  mig_read_slot,
  input  logic        mig_read_grant,
  output logic        mig_refused,
  input  logic        mig_occupied,
  output logic        mig_write,
  output logic        mig_write_head,
  output logic [9:0]  mig_write_ptr,
  output logic [21:0] mig_write_dep,
  output logic [25:0] mig_write_slot,
  input  logic [9:0]  mig_tail,

  output logic        mig_link_read,
  output logic [9:0]  mig_link_read_ptr,
  input  logic [31:0] mig_read_link,
  output logic        mig_link,
  output logic [9:0]  mig_link_ptr,
  output logic [31:0] mig_link_data,
  input  logic        link_room,

  output logic        mig_commit,
  output logic        mig_commit_head,
  output logic [25:0] mig_commit_slot,
  output logic [9:0]  mig_commit_ptr,
  output logic [21:0] mig_commit_dep,
  output logic        mig_start,
  output logic [25:0] mig_start_slot,
  output logic        evt_migrate
);

  localparam int RECORDS = 2 * COARSE_SLOTS;
  localparam int RECORD_BITS = $clog2(RECORDS);

  // the records are indexed by a half's number modulo RECORDS, which is whole only when RECORDS is a power of two that
  // divides 2^19 halves; the specification allows 16, 32 or 64 slots (design review row C2)
  if (COARSE_SLOTS != 16 && COARSE_SLOTS != 32 && COARSE_SLOTS != 64) begin : g_coarse_slots_check
    $fatal(1, "pcr_coarse_wheel: COARSE_SLOTS = %0d is not allowed; the allowed values are 16, 32 and 64",
           COARSE_SLOTS);
  end

  // half-list records, one clock gate each
  logic [9:0]  record_head_ptr [RECORDS];
  logic [21:0] record_head_dep [RECORDS];
  logic [9:0]  record_tail [RECORDS];
  logic        record_nonempty [RECORDS];
  logic        record_clock [RECORDS];
  logic        record_enable [RECORDS];

  logic [18:0] half;
  logic        migrating;
  logic [RECORD_BITS-1:0] record_m;
  logic [RECORD_BITS-1:0] record_ins;

  // walker
  logic        next_valid;
  logic [9:0]  next_ptr;
  logic [21:0] next_dep;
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

  logic        reached;
  logic        ins_blocks;
  logic        start;
  logic        start_empty;
  logic        finish;
  logic        candidate_valid;
  logic [9:0]  candidate_ptr;
  logic [21:0] candidate_dep;
  logic        issue;
  logic        snoop;

  assign record_m = half[RECORD_BITS-1:0];
  assign record_ins = ins_append_half[RECORD_BITS-1:0];
  assign horizon_half = half;

  // start rule: now has reached half M-1 and the fine slots of half M-2 are clear
  assign reached = $signed(now_half - (half - 19'd1)) >= 0;
  assign start = !cycle_b && !migrating && reached && half_clear[half[0]] && !ins_blocks;

  // An insertion in stage 1 still writes half M-2's slots or an empty record M after the start has judged them, so
  // it holds the start back by a frame. Any other insertion carries on beside the migration, as later appends do.
  assign ins_blocks = ins_busy && (ins_busy_coarse ? ins_busy_half == half && !record_nonempty[record_m]
                                                   : ins_busy_half == half - 19'd2);
  assign start_empty = start && !record_nonempty[record_m];

  // the list ends at the record's tail unless an insertion into this record is still in stage 1
  assign finish = !cycle_b && migrating && wait_valid && !next_valid && !step_b_valid
                  && (!step_c_valid || (!step_c_trust && step_c_ptr == wait_ptr))
                  && wait_ptr == record_tail[record_m]
                  && !(ins_busy && ins_busy_coarse && ins_busy_half == half);

  assign snoop = cycle_b && ins_append && record_ins == record_m && record_nonempty[record_m] && wait_valid
                 && record_tail[record_m] == wait_ptr;

  // next entry to move: a held one, or straight from the link just read
  always_comb begin
    candidate_valid = 1'b0;
    candidate_ptr = next_ptr;
    candidate_dep = next_dep;
    if (next_valid) begin
      candidate_valid = 1'b1;
    end else if (step_c_valid && step_c_trust) begin
      candidate_valid = 1'b1;
      candidate_ptr = mig_read_link[31:22];
      candidate_dep = mig_read_link[21:0];
    end
  end

  assign issue = !cycle_b && migrating && candidate_valid && mig_read_grant && link_room;

  // requests
  assign mig_read = issue;
  assign mig_read_slot = candidate_dep[13:6];
  assign mig_link_read = issue;
  assign mig_link_read_ptr = candidate_ptr;

  assign mig_write = cycle_b && step_b_valid;
  assign mig_write_head = !mig_occupied;
  assign mig_write_ptr = step_b_ptr;
  assign mig_write_dep = step_b_dep;
  assign mig_write_slot = {half, step_b_dep[12:6]};

  assign mig_link = !cycle_b && step_c_valid && !step_c_head;
  assign mig_link_ptr = mig_tail;
  assign mig_link_data = {step_c_ptr, step_c_dep};

  assign mig_commit = !cycle_b && step_c_valid;
  assign mig_commit_head = step_c_head;
  assign mig_commit_slot = {half, step_c_dep[12:6]};
  assign mig_commit_ptr = step_c_ptr;
  assign mig_commit_dep = step_c_dep;

  assign mig_start = start;
  assign mig_start_slot = {half - 19'd1, 7'd0};

  assign coarse_link = ins_append && record_nonempty[record_ins];
  assign coarse_link_ptr = record_tail[record_ins];
  assign coarse_link_data = {ins_append_ptr, ins_append_dep};

  // horizon and walker
  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 19'd2;
      migrating <= 1'b0;
      next_valid <= 1'b0;
      wait_valid <= 1'b0;
      step_b_valid <= 1'b0;
      step_c_valid <= 1'b0;
      evt_migrate <= 1'b0;
    end else begin
      evt_migrate <= mig_commit;
      if (start_empty || finish) begin
        half <= half + 19'd1;
      end
      if (start && !start_empty) begin
        migrating <= 1'b1;
      end else if (finish) begin
        migrating <= 1'b0;
      end

      step_b_valid <= issue;
      if (cycle_b) begin
        step_c_valid <= step_b_valid;
      end else begin
        step_c_valid <= 1'b0;
      end

      if (start && !start_empty) begin
        next_valid <= 1'b1;
      end else if (snoop) begin
        next_valid <= 1'b1;
      end else if (!cycle_b && candidate_valid) begin
        next_valid <= !issue;
      end

      if (issue) begin
        wait_valid <= 1'b1;
      end else if (snoop || finish) begin
        wait_valid <= 1'b0;
      end else if (!cycle_b && step_c_valid && step_c_trust) begin
        wait_valid <= 1'b0;
      end
    end

    if (start) begin
      next_ptr <= record_head_ptr[record_m];
      next_dep <= record_head_dep[record_m];
    end else if (snoop) begin
      next_ptr <= ins_append_ptr;
      next_dep <= ins_append_dep;
    end else if (!cycle_b && candidate_valid) begin
      next_ptr <= candidate_ptr;
      next_dep <= candidate_dep;
    end

    if (issue) begin
      wait_ptr <= candidate_ptr;
      step_b_ptr <= candidate_ptr;
      step_b_dep <= candidate_dep;
      step_b_trust <= candidate_ptr != record_tail[record_m];
    end
    if (cycle_b) begin
      step_c_ptr <= step_b_ptr;
      step_c_dep <= step_b_dep;
      step_c_trust <= step_b_trust;
      step_c_head <= !mig_occupied;
    end
  end

  // the release lets a refused walker have the next tail read
  always_ff @(posedge clk) begin
    if (rst || !migrating) begin
      mig_refused <= 1'b0;
    end else if (!cycle_b && candidate_valid && link_room) begin
      mig_refused <= !mig_read_grant;
    end
  end

  // migration is late once now has reached half M
  always_ff @(posedge clk) begin
    if (rst) begin
      late <= 1'b0;
    end else begin
      late <= $signed(now_half - half) >= 0;
    end
  end

  // records
  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    assign record_enable[record] = rst || (ins_append && record_ins == RECORD_BITS'(record))
                                   || (finish && record_m == RECORD_BITS'(record));

    pcr_clock_gate u_gate (
      .clk     (clk),
      .en      (record_enable[record]),
      .test_en (scan_en),
      .gclk    (record_clock[record])
    );

    logic [9:0]  head_ptr;
    logic [21:0] head_dep;
    logic [9:0]  tail;
    logic        nonempty;

    always_ff @(posedge record_clock[record]) begin
      if (rst) begin
        nonempty <= 1'b0;
      end else if (ins_append && record_ins == RECORD_BITS'(record)) begin
        nonempty <= 1'b1;
        tail <= ins_append_ptr;
        if (!nonempty) begin
          head_ptr <= ins_append_ptr;
          head_dep <= ins_append_dep;
        end
      end else if (finish && record_m == RECORD_BITS'(record)) begin
        nonempty <= 1'b0;
      end
    end

    assign record_head_ptr[record] = head_ptr;
    assign record_head_dep[record] = head_dep;
    assign record_tail[record] = tail;
    assign record_nonempty[record] = nonempty;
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

  // walker checks
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      assert (!(ins_append && !cycle_b));
      assert (!(ins_append && ins_append_half - half >= 19'(RECORDS)));
      assert (!(step_c_valid && cycle_b));
      assert (!(step_b_valid && !cycle_b));
    end
  end

  // record invariants
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      assert (!(finish && !record_nonempty[record_m]));
      assert (!(mig_write && !($past(issue) && mig_write_ptr == $past(candidate_ptr))));
      assert (!(mig_commit && !($past(issue, 2) && mig_commit_ptr == $past(candidate_ptr, 2))));
    end
  end

endmodule
