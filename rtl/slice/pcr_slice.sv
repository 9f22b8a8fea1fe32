module pcr_slice #(
  parameter int COARSE_SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        ins_valid,
  input  logic [63:0] ins_data,
  output logic        ins_credit,

  input  logic        cfg_valid,
  input  logic [9:0]  cfg_flow,
  input  logic [23:0] cfg_rate,
  output logic        cfg_credit,

  input  logic [39:0] now,

  output logic        rel_valid,
  output logic [63:0] rel_data,
  output logic [31:0] rel_time,
  input  logic        rel_credit,

  output logic        evt_insert,
  output logic        evt_release,
  output logic        evt_migrate,
  output logic        evt_clamp,
  output logic        init_done,

  input  logic        scan_en,
  // the chains are stitched in the layout, so the RTL leaves scan_in unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // input port registers
  logic        rst_q;
  logic        ins_valid_q;
  logic [63:0] ins_data_q;
  logic        cfg_valid_q;
  logic [9:0]  cfg_flow_q;
  logic [23:0] cfg_rate_q;
  logic [39:0] now_q;
  logic        rel_credit_q;

  logic        cycle_b;

  // front end
  logic        ins_credit_front;
  logic        cfg_credit_front;
  logic        init_done_front;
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
  logic        place_pop;
  logic [18:0] horizon_half;
  logic        late;

  // placement
  logic        alloc_valid;
  logic [9:0]  alloc_ptr;
  logic        alloc_take;
  logic        link_room;
  logic [25:0] cursor;
  logic        ins_read;
  logic [7:0]  ins_read_slot;
  logic        ins_occupied;
  logic [9:0]  ins_tail;
  logic        ins_write;
  logic        ins_write_head;
  logic [9:0]  ins_write_ptr;
  logic [21:0] ins_write_dep;
  logic        desc_write;
  logic [9:0]  desc_write_ptr;
  logic [63:0] desc_write_data;
  logic        fine_link;
  logic [9:0]  fine_link_ptr;
  logic [31:0] fine_link_data;
  logic        ins_append;
  logic [18:0] ins_append_half;
  logic [9:0]  ins_append_ptr;
  logic [21:0] ins_append_dep;
  logic        ins_busy;
  logic        ins_busy_coarse;
  logic [18:0] ins_busy_half;
  logic        ins_target;
  logic [25:0] ins_target_slot;
  logic        ins_fine;
  logic [25:0] ins_fine_slot;
  logic        ins_open_next;
  logic [25:0] ins_open_next_slot;
  logic        ins_commit;
  logic        ins_commit_head;
  logic [25:0] ins_commit_slot;
  logic [9:0]  ins_commit_ptr;
  logic [21:0] ins_commit_dep;
  logic [31:0] ins_commit_time;
  logic [63:0] ins_commit_desc;
  logic        place_insert;
  logic        place_clamp;

  // migration
  logic [1:0]  half_clear;
  logic        coarse_link;
  logic [9:0]  coarse_link_ptr;
  logic [31:0] coarse_link_data;
  logic        mig_read;
  logic [7:0]  mig_read_slot;
  logic        mig_read_grant;
  logic        mig_occupied;
  logic        mig_write;
  logic        mig_write_head;
  logic [9:0]  mig_write_ptr;
  logic [21:0] mig_write_dep;
  logic [25:0] mig_write_slot;
  logic [9:0]  mig_tail;
  logic        mig_link_read;
  logic [9:0]  mig_link_read_ptr;
  logic [31:0] mig_read_link;
  logic        mig_link;
  logic [9:0]  mig_link_ptr;
  logic [31:0] mig_link_data;
  logic        mig_commit;
  logic        mig_commit_head;
  logic [25:0] mig_commit_slot;
  logic [9:0]  mig_commit_ptr;
  logic [21:0] mig_commit_dep;
  logic        mig_start;
  logic [25:0] mig_start_slot;
  logic        wheel_migrate;

  // release
  logic        search;
  logic        search_chain;
  logic        search_exclusive;
  logic [7:0]  search_base;
  logic        mig_refused;
  logic        search_done;
  logic        search_found;
  logic [7:0]  search_slot;
  logic        head_read;
  logic [7:0]  head_read_slot;
  logic [9:0]  head_ptr;
  logic [21:0] head_dep;
  logic [9:0]  head_tail;
  logic        close;
  logic [7:0]  close_slot;
  logic        fetch_read;
  logic [9:0]  fetch_ptr;
  logic [63:0] fetch_desc;
  logic [31:0] fetch_link;
  logic        free;
  logic [9:0]  free_ptr;
  logic        free_ready;
  logic        release_event;

  // port registers
  always_ff @(posedge clk) begin
    rst_q <= rst;
    ins_data_q <= ins_data;
    cfg_flow_q <= cfg_flow;
    cfg_rate_q <= cfg_rate;
    now_q <= now;
    // cleared by rst at the pin rather than rst_q, so that an access in the first cycle after rst falls is kept
    if (rst) begin
      ins_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      rel_credit_q <= 1'b0;
    end else begin
      ins_valid_q <= ins_valid;
      cfg_valid_q <= cfg_valid;
      rel_credit_q <= rel_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ins_credit <= 1'b0;
      cfg_credit <= 1'b0;
      init_done <= 1'b0;
      evt_insert <= 1'b0;
      evt_release <= 1'b0;
      evt_migrate <= 1'b0;
      evt_clamp <= 1'b0;
    end else begin
      ins_credit <= ins_credit_front;
      cfg_credit <= cfg_credit_front;
      init_done <= init_done_front;
      evt_insert <= place_insert;
      evt_release <= release_event;
      evt_migrate <= wheel_migrate;
      evt_clamp <= place_clamp;
    end
  end

  assign scan_out = 4'd0;

  // frame: cycle A after reset, then B
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cycle_b <= 1'b0;
    end else begin
      cycle_b <= !cycle_b;
    end
  end

  pcr_slice_in u_slice_in (
    .clk        (clk),
    .rst        (rst_q),
    .ins_valid  (ins_valid_q),
    .ins_data   (ins_data_q),
    .ins_credit (ins_credit_front),
    .cfg_valid  (cfg_valid_q),
    .cfg_flow   (cfg_flow_q),
    .cfg_rate   (cfg_rate_q),
    .cfg_credit (cfg_credit_front),
    .late       (late),
    .place_pop  (place_pop),
    .init_done  (init_done_front),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_flow    (op_flow),
    .op_data    (op_data),
    .scrub_banks(scrub_banks),
    .scrub_addr (scrub_addr)
  );

  pcr_flow_state #(
    .COARSE_SLOTS (COARSE_SLOTS)
  ) u_flow_state (
    .clk          (clk),
    .rst          (rst_q),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_flow      (op_flow),
    .op_data      (op_data),
    .scrub_banks  (scrub_banks),
    .scrub_addr   (scrub_addr),
    .now          (now_q),
    .horizon_half (horizon_half),
    .init_done    (init_done_front),
    .dep_valid    (dep_valid),
    .dep_desc     (dep_desc),
    .dep_time     (dep_time),
    .dep_clamped  (dep_clamped)
  );

  pcr_wheel_place #(
    .COARSE_SLOTS (COARSE_SLOTS)
  ) u_wheel_place (
    .clk                (clk),
    .rst                (rst_q),
    .cycle_b            (cycle_b),
    .dep_valid          (dep_valid),
    .dep_desc           (dep_desc),
    .dep_time           (dep_time),
    .dep_clamped        (dep_clamped),
    .place_pop          (place_pop),
    .horizon_half       (horizon_half),
    .cursor             (cursor),
    .alloc_valid        (alloc_valid),
    .alloc_ptr          (alloc_ptr),
    .alloc_take         (alloc_take),
    .link_room          (link_room),
    .ins_read           (ins_read),
    .ins_read_slot      (ins_read_slot),
    .ins_occupied       (ins_occupied),
    .ins_tail           (ins_tail),
    .ins_write          (ins_write),
    .ins_write_head     (ins_write_head),
    .ins_write_ptr      (ins_write_ptr),
    .ins_write_dep      (ins_write_dep),
    .rel_close          (close),
    .rel_close_slot     (close_slot),
    .desc_write         (desc_write),
    .desc_write_ptr     (desc_write_ptr),
    .desc_write_data    (desc_write_data),
    .fine_link          (fine_link),
    .fine_link_ptr      (fine_link_ptr),
    .fine_link_data     (fine_link_data),
    .ins_append         (ins_append),
    .ins_append_half    (ins_append_half),
    .ins_append_ptr     (ins_append_ptr),
    .ins_append_dep     (ins_append_dep),
    .ins_busy           (ins_busy),
    .ins_busy_coarse    (ins_busy_coarse),
    .ins_busy_half      (ins_busy_half),
    .ins_target         (ins_target),
    .ins_target_slot    (ins_target_slot),
    .ins_fine           (ins_fine),
    .ins_fine_slot      (ins_fine_slot),
    .ins_open_next      (ins_open_next),
    .ins_open_next_slot (ins_open_next_slot),
    .ins_commit         (ins_commit),
    .ins_commit_head    (ins_commit_head),
    .ins_commit_slot    (ins_commit_slot),
    .ins_commit_ptr     (ins_commit_ptr),
    .ins_commit_dep     (ins_commit_dep),
    .ins_commit_time    (ins_commit_time),
    .ins_commit_desc    (ins_commit_desc),
    .evt_insert         (place_insert),
    .evt_clamp          (place_clamp)
  );

  pcr_fine_wheel u_fine_wheel (
    .clk            (clk),
    .rst            (rst_q),
    .cycle_b        (cycle_b),
    .now_slot       (now_q[39:14]),
    .horizon_half   (horizon_half),
    .cursor         (cursor),
    .half_clear     (half_clear),
    .ins_read       (ins_read),
    .ins_read_slot  (ins_read_slot),
    .ins_occupied   (ins_occupied),
    .ins_tail       (ins_tail),
    .ins_write      (ins_write),
    .ins_write_head (ins_write_head),
    .ins_write_ptr  (ins_write_ptr),
    .ins_write_dep  (ins_write_dep),
    .mig_read       (mig_read),
    .mig_read_slot  (mig_read_slot),
    .mig_read_grant (mig_read_grant),
    .mig_occupied   (mig_occupied),
    .mig_tail       (mig_tail),
    .mig_write      (mig_write),
    .mig_write_head (mig_write_head),
    .mig_write_ptr  (mig_write_ptr),
    .mig_write_dep  (mig_write_dep),
    .rel_read       (head_read),
    .rel_read_slot  (head_read_slot),
    .rel_head_ptr   (head_ptr),
    .rel_head_dep   (head_dep),
    .rel_tail       (head_tail),
    .rel_close      (close),
    .rel_close_slot (close_slot),
    .search           (search),
    .search_chain     (search_chain),
    .search_exclusive (search_exclusive),
    .search_base      (search_base),
    .search_done    (search_done),
    .search_found   (search_found),
    .search_slot    (search_slot)
  );

  pcr_coarse_wheel #(
    .COARSE_SLOTS (COARSE_SLOTS)
  ) u_coarse_wheel (
    .clk               (clk),
    .rst               (rst_q),
    .cycle_b           (cycle_b),
    .scan_en           (scan_en),
    .now_half          (now_q[39:21]),
    .horizon_half      (horizon_half),
    .late              (late),
    .ins_append        (ins_append),
    .ins_append_half   (ins_append_half),
    .ins_append_ptr    (ins_append_ptr),
    .ins_append_dep    (ins_append_dep),
    .ins_busy          (ins_busy),
    .ins_busy_coarse   (ins_busy_coarse),
    .ins_busy_half     (ins_busy_half),
    .coarse_link       (coarse_link),
    .coarse_link_ptr   (coarse_link_ptr),
    .coarse_link_data  (coarse_link_data),
    .half_clear        (half_clear),
    .mig_read          (mig_read),
    .mig_read_slot     (mig_read_slot),
    .mig_read_grant    (mig_read_grant),
    .mig_refused       (mig_refused),
    .mig_occupied      (mig_occupied),
    .mig_write         (mig_write),
    .mig_write_head    (mig_write_head),
    .mig_write_ptr     (mig_write_ptr),
    .mig_write_dep     (mig_write_dep),
    .mig_write_slot    (mig_write_slot),
    .mig_tail          (mig_tail),
    .mig_link_read     (mig_link_read),
    .mig_link_read_ptr (mig_link_read_ptr),
    .mig_read_link     (mig_read_link),
    .mig_link          (mig_link),
    .mig_link_ptr      (mig_link_ptr),
    .mig_link_data     (mig_link_data),
    .link_room         (link_room),
    .mig_commit        (mig_commit),
    .mig_commit_head   (mig_commit_head),
    .mig_commit_slot   (mig_commit_slot),
    .mig_commit_ptr    (mig_commit_ptr),
    .mig_commit_dep    (mig_commit_dep),
    .mig_start         (mig_start),
    .mig_start_slot    (mig_start_slot),
    .evt_migrate       (wheel_migrate)
  );

  pcr_desc_store u_desc_store (
    .clk              (clk),
    .rst              (rst_q),
    .cycle_b          (cycle_b),
    .ins_write        (desc_write),
    .ins_write_ptr    (desc_write_ptr),
    .ins_write_data   (desc_write_data),
    .rel_read         (fetch_read),
    .rel_read_ptr     (fetch_ptr),
    .rel_read_desc    (fetch_desc),
    .rel_read_link    (fetch_link),
    .mig_read         (mig_link_read),
    .mig_read_ptr     (mig_link_read_ptr),
    .mig_read_link    (mig_read_link),
    .fine_link        (fine_link),
    .fine_link_ptr    (fine_link_ptr),
    .fine_link_data   (fine_link_data),
    .coarse_link      (coarse_link),
    .coarse_link_ptr  (coarse_link_ptr),
    .coarse_link_data (coarse_link_data),
    .mig_link         (mig_link),
    .mig_link_ptr     (mig_link_ptr),
    .mig_link_data    (mig_link_data),
    .link_room        (link_room),
    .alloc_valid      (alloc_valid),
    .alloc_ptr        (alloc_ptr),
    .alloc_take       (alloc_take),
    .free             (free),
    .free_ptr         (free_ptr),
    .free_ready       (free_ready)
  );

  pcr_release u_release (
    .clk                (clk),
    .rst                (rst_q),
    .cycle_b            (cycle_b),
    .now_slot           (now_q[39:14]),
    .cursor             (cursor),
    .horizon_half       (horizon_half),
    .rel_valid          (rel_valid),
    .rel_data           (rel_data),
    .rel_time           (rel_time),
    .rel_credit         (rel_credit_q),
    .evt_release        (release_event),
    .search             (search),
    .search_chain       (search_chain),
    .search_exclusive   (search_exclusive),
    .search_base        (search_base),
    .search_done        (search_done),
    .search_found       (search_found),
    .search_slot        (search_slot),
    .head_read          (head_read),
    .head_read_slot     (head_read_slot),
    .mig_refused        (mig_refused),
    .head_ptr           (head_ptr),
    .head_dep           (head_dep),
    .head_tail          (head_tail),
    .close              (close),
    .close_slot         (close_slot),
    .fetch_read         (fetch_read),
    .fetch_ptr          (fetch_ptr),
    .fetch_desc         (fetch_desc),
    .fetch_link         (fetch_link),
    .free               (free),
    .free_ptr           (free_ptr),
    .free_ready         (free_ready),
    .ins_target         (ins_target),
    .ins_target_slot    (ins_target_slot),
    .ins_fine           (ins_fine),
    .ins_fine_slot      (ins_fine_slot),
    .ins_open_next      (ins_open_next),
    .ins_open_next_slot (ins_open_next_slot),
    .ins_commit         (ins_commit),
    .ins_commit_head    (ins_commit_head),
    .ins_commit_slot    (ins_commit_slot),
    .ins_commit_ptr     (ins_commit_ptr),
    .ins_commit_dep     (ins_commit_dep),
    .ins_commit_time    (ins_commit_time),
    .ins_commit_desc    (ins_commit_desc),
    .mig_write          (mig_write),
    .mig_write_head     (mig_write_head),
    .mig_write_slot     (mig_write_slot),
    .mig_commit         (mig_commit),
    .mig_commit_head    (mig_commit_head),
    .mig_commit_slot    (mig_commit_slot),
    .mig_commit_ptr     (mig_commit_ptr),
    .mig_commit_dep     (mig_commit_dep),
    .mig_start          (mig_start),
    .mig_start_slot     (mig_start_slot)
  );

endmodule
