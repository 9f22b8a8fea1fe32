module pcr_wheel_place #(
  parameter int COARSE_SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cycle_b,

  input  logic        dep_valid,
  input  logic [63:0] dep_desc,
  input  logic [39:0] dep_time,
  input  logic        dep_clamped,
  output logic        place_pop,

  input  logic [18:0] horizon_half,
  input  logic [25:0] cursor,

  input  logic        alloc_valid,
  input  logic [9:0]  alloc_ptr,
  output logic        alloc_take,
  input  logic        link_room,

  output logic        ins_read,
  output logic [7:0]  ins_read_slot,
  input  logic        ins_occupied,
  input  logic [9:0]  ins_tail,
  output logic        ins_write,
  output logic        ins_write_head,
  output logic [9:0]  ins_write_ptr,
  output logic [21:0] ins_write_dep,
  input  logic        rel_close,
  input  logic [7:0]  rel_close_slot,

  output logic        desc_write,
  output logic [9:0]  desc_write_ptr,
  output logic [63:0] desc_write_data,
  output logic        fine_link,
  output logic [9:0]  fine_link_ptr,
  output logic [31:0] fine_link_data,

  output logic        ins_append,
  output logic [18:0] ins_append_half,
  output logic [9:0]  ins_append_ptr,
  output logic [21:0] ins_append_dep,
  output logic        ins_busy,
  output logic        ins_busy_coarse,
  output logic [18:0] ins_busy_half,

  output logic        ins_target,
  output logic [25:0] ins_target_slot,
  output logic        ins_fine,
  output logic [25:0] ins_fine_slot,
  output logic        ins_open_next,
  output logic [25:0] ins_open_next_slot,
  output logic        ins_commit,
  output logic        ins_commit_head,
  output logic [25:0] ins_commit_slot,
  output logic [9:0]  ins_commit_ptr,
  output logic [21:0] ins_commit_dep,
  output logic [31:0] ins_commit_time,
  output logic [63:0] ins_commit_desc,

  output logic        evt_insert,
  output logic        evt_clamp
);

  localparam int RECORDS = 2 * COARSE_SLOTS;

  // placement queue
  logic [63:0] queue_desc [8];
  logic [39:0] queue_time [8];
  logic        queue_clamped [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;

  // stage 0
  logic        go;
  logic [31:0] head_ns;
  logic [18:0] head_half;
  logic [18:0] head_ahead;
  logic        head_behind;
  logic        head_fine;
  logic [25:0] head_slot;
  logic [25:0] target_slot;

  // stage 1
  logic        stage1_valid;
  logic        stage1_fine;
  logic [25:0] stage1_slot;
  logic [18:0] stage1_half;
  logic [9:0]  stage1_ptr;
  logic [31:0] stage1_time;
  logic [63:0] stage1_desc;
  logic        stage1_clamped;
  logic        stage1_empty;

  // stage 2
  logic        stage2_valid;
  logic        stage2_fine;
  logic        stage2_head;
  logic [25:0] stage2_slot;
  logic [18:0] stage2_half;
  logic [9:0]  stage2_ptr;
  logic [31:0] stage2_time;
  logic [63:0] stage2_desc;
  logic        stage2_clamped;

  // placement queue
  always_ff @(posedge clk) begin
    if (dep_valid) begin
      queue_desc[queue_write] <= dep_desc;
      queue_time[queue_write] <= dep_time;
      queue_clamped[queue_write] <= dep_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      place_pop <= 1'b0;
    end else begin
      if (dep_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (go) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, dep_valid} - {3'd0, go};
      place_pop <= go;
    end
  end

  // stage 0: fine or coarse, and the target slot
  assign go = cycle_b && queue_count != 4'd0 && alloc_valid && link_room;
  assign head_ns = queue_time[queue_read][39:8];
  assign head_half = head_ns[31:13];
  assign head_ahead = head_half - horizon_half;
  assign head_fine = head_ahead[18];
  assign head_slot = head_ns[31:6];
  assign head_behind = $signed(head_slot - cursor) < 0;
  assign target_slot = head_behind ? cursor : head_slot;

  assign alloc_take = go;
  assign ins_target = go && head_fine;
  assign ins_target_slot = target_slot;
  assign ins_read = go && head_fine;
  assign ins_read_slot = target_slot[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= go;
    end
    if (go) begin
      stage1_fine <= head_fine;
      stage1_slot <= target_slot;
      stage1_half <= head_half;
      stage1_ptr <= alloc_ptr;
      stage1_time <= head_ns;
      stage1_desc <= queue_desc[queue_read];
      stage1_clamped <= queue_clamped[queue_read];
    end
  end

  // stage 1: occupancy, with a release closing the slot in this cycle taken as empty
  assign stage1_empty = !ins_occupied || (rel_close && rel_close_slot == stage1_slot[7:0]);

  assign ins_write = stage1_valid && stage1_fine;
  assign ins_write_head = stage1_empty;
  assign ins_write_ptr = stage1_ptr;
  assign ins_write_dep = stage1_time[21:0];

  assign desc_write = stage1_valid;
  assign desc_write_ptr = stage1_ptr;
  assign desc_write_data = stage1_desc;

  assign ins_busy = stage1_valid;
  assign ins_busy_coarse = !stage1_fine;
  assign ins_busy_half = stage1_fine ? stage1_slot[25:7] : stage1_half;

  assign ins_fine = stage1_valid && stage1_fine;
  assign ins_fine_slot = stage1_slot;
  assign ins_open_next = stage1_valid && stage1_fine && stage1_empty;
  assign ins_open_next_slot = stage1_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    if (stage1_valid) begin
      stage2_fine <= stage1_fine;
      stage2_head <= stage1_empty;
      stage2_slot <= stage1_slot;
      stage2_half <= stage1_half;
      stage2_ptr <= stage1_ptr;
      stage2_time <= stage1_time;
      stage2_desc <= stage1_desc;
      stage2_clamped <= stage1_clamped;
    end
  end

  // stage 2: link behind the old tail, or append to the half-list
  assign fine_link = stage2_valid && stage2_fine && !stage2_head;
  assign fine_link_ptr = ins_tail;
  assign fine_link_data = {stage2_ptr, stage2_time[21:0]};

  assign ins_append = stage2_valid && !stage2_fine;
  assign ins_append_half = stage2_half;
  assign ins_append_ptr = stage2_ptr;
  assign ins_append_dep = stage2_time[21:0];

  assign ins_commit = stage2_valid && stage2_fine;
  assign ins_commit_head = stage2_head;
  assign ins_commit_slot = stage2_slot;
  assign ins_commit_ptr = stage2_ptr;
  assign ins_commit_dep = stage2_time[21:0];
  assign ins_commit_time = stage2_time;
  assign ins_commit_desc = stage2_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_insert <= 1'b0;
      evt_clamp <= 1'b0;
    end else begin
      evt_insert <= stage2_valid;
      evt_clamp <= stage2_valid && stage2_clamped;
    end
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

  // placement checks
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      assert (!(dep_valid && queue_count == 4'd8 && !go));
      assert (!(go && !head_fine && head_ahead >= 19'(RECORDS)));
      assert (!(go && head_fine && target_slot[25:7] != horizon_half - 19'd1 && target_slot[25:7] != horizon_half - 19'd2));
    end
  end

endmodule
