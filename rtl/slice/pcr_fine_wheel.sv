module pcr_fine_wheel (
  input  logic        clk,
  input  logic        rst,
  input  logic        cycle_b,
  input  logic [25:0] now_slot,
  input  logic [18:0] horizon_half,
  output logic [25:0] cursor,
  output logic [1:0]  half_clear,

  input  logic        ins_read,
  input  logic [7:0]  ins_read_slot,
  output logic        ins_occupied,
  output logic [9:0]  ins_tail,
  input  logic        ins_write,
  input  logic        ins_write_head,
  input  logic [9:0]  ins_write_ptr,
  input  logic [21:0] ins_write_dep,

  input  logic        mig_read,
  input  logic [7:0]  mig_read_slot,
  output logic        mig_read_grant,
  output logic        mig_occupied,
  output logic [9:0]  mig_tail,
  input  logic        mig_write,
  input  logic        mig_write_head,
  input  logic [9:0]  mig_write_ptr,
  input  logic [21:0] mig_write_dep,

  input  logic        rel_read,
  input  logic [7:0]  rel_read_slot,
  output logic [9:0]  rel_head_ptr,
  output logic [21:0] rel_head_dep,
  output logic [9:0]  rel_tail,
  input  logic        rel_close,
  input  logic [7:0]  rel_close_slot,

  input  logic        search,
  input  logic        search_chain,
  input  logic        search_exclusive,
  input  logic [7:0]  search_base,
  output logic        search_done,
  output logic        search_found,
  output logic [7:0]  search_slot
);

  localparam logic [1:0] MODE_HIGH = 2'd0;
  localparam logic [1:0] MODE_FULL = 2'd1;
  localparam logic [1:0] MODE_LOW = 2'd2;

  logic [255:0] occupied;
  logic [25:0]  last_slot;
  logic [255:0] occupied_next;
  logic [15:0]  group_any;

  // slot pipelines
  logic [7:0]  ins_slot [2];
  logic [7:0]  mig_slot [2];
  logic [7:0]  rel_slot [2];

  // macro interface registers
  logic        head_re;
  logic [6:0]  head_raddr;
  logic [63:0] head_rdata;
  logic        head_we;
  logic [6:0]  head_waddr;
  logic [63:0] head_wdata;
  logic [63:0] head_wmask;
  logic        tail_re;
  logic [6:0]  tail_raddr;
  // a tail lane holds a 10-bit pointer in 32 bits, so the upper bits are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tail_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tail_we;
  logic [6:0]  tail_waddr;
  logic [63:0] tail_wdata;
  logic [63:0] tail_wmask;
  logic        ins_set;
  logic [7:0]  ins_set_slot;
  logic        mig_set;
  logic [7:0]  mig_set_slot;

  // search stages
  logic        stage1_valid;
  logic        stage1_found;
  logic [3:0]  stage1_group;
  logic [1:0]  stage1_mode;
  logic [3:0]  stage1_offset;
  logic        stage1_exclusive;
  logic [7:0]  base;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [63:0] lane_mask(input logic lane);
    return lane ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
  endfunction

  pcr_rf_128x64 u_heads (
    .clk   (clk),
    .re    (head_re),
    .raddr (head_raddr),
    .rdata (head_rdata),
    .we    (head_we),
    .waddr (head_waddr),
    .wdata (head_wdata),
    .wmask (head_wmask)
  );

  pcr_rf_128x64 u_tails (
    .clk   (clk),
    .re    (tail_re),
    .raddr (tail_raddr),
    .rdata (tail_rdata),
    .we    (tail_we),
    .waddr (tail_waddr),
    .wdata (tail_wdata),
    .wmask (tail_wmask)
  );

  // cursor
  assign last_slot = {horizon_half - 19'd1, 7'h7F};

  always_ff @(posedge clk) begin
    if ($signed(now_slot - last_slot) > 0) begin
      cursor <= last_slot;
    end else begin
      cursor <= now_slot;
    end
  end

  assign half_clear[0] = occupied[127:0] == 128'd0;
  assign half_clear[1] = occupied[255:128] == 128'd0;

  // requests
  assign mig_read_grant = !rel_read;
  assign ins_occupied = occupied[ins_slot[0]];
  assign mig_occupied = occupied[mig_slot[0]];

  always_ff @(posedge clk) begin
    if (ins_read) begin
      ins_slot[0] <= ins_read_slot;
    end
    ins_slot[1] <= ins_slot[0];
    if (mig_read) begin
      mig_slot[0] <= mig_read_slot;
    end
    mig_slot[1] <= mig_slot[0];
    if (rel_read) begin
      rel_slot[0] <= rel_read_slot;
    end
    rel_slot[1] <= rel_slot[0];
  end

  // read ports: insertion in cycle A, release or migration in cycle B
  always_ff @(posedge clk) begin
    if (rst) begin
      head_re <= 1'b0;
      tail_re <= 1'b0;
    end else begin
      head_re <= rel_read;
      tail_re <= ins_read || rel_read || (mig_read && mig_read_grant);
    end
    head_raddr <= rel_read_slot[7:1];
    if (ins_read) begin
      tail_raddr <= ins_read_slot[7:1];
    end else if (rel_read) begin
      tail_raddr <= rel_read_slot[7:1];
    end else begin
      tail_raddr <= mig_read_slot[7:1];
    end
  end

  assign ins_tail = ins_slot[1][0] ? tail_rdata[41:32] : tail_rdata[9:0];
  assign mig_tail = mig_slot[1][0] ? tail_rdata[41:32] : tail_rdata[9:0];
  assign rel_tail = rel_slot[1][0] ? tail_rdata[41:32] : tail_rdata[9:0];
  assign rel_head_ptr = rel_slot[1][0] ? head_rdata[63:54] : head_rdata[31:22];
  assign rel_head_dep = rel_slot[1][0] ? head_rdata[53:32] : head_rdata[21:0];

  // write ports: migration in cycle A, insertion in cycle B
  always_ff @(posedge clk) begin
    if (rst) begin
      head_we <= 1'b0;
      tail_we <= 1'b0;
      ins_set <= 1'b0;
      mig_set <= 1'b0;
    end else begin
      head_we <= (ins_write && ins_write_head) || (mig_write && mig_write_head);
      tail_we <= ins_write || mig_write;
      ins_set <= ins_write;
      mig_set <= mig_write;
    end
    if (ins_write) begin
      head_waddr <= ins_slot[0][7:1];
      head_wdata <= {2{ins_write_ptr, ins_write_dep}};
      head_wmask <= lane_mask(ins_slot[0][0]);
      tail_waddr <= ins_slot[0][7:1];
      tail_wdata <= {2{22'd0, ins_write_ptr}};
      tail_wmask <= lane_mask(ins_slot[0][0]);
    end else begin
      head_waddr <= mig_slot[0][7:1];
      head_wdata <= {2{mig_write_ptr, mig_write_dep}};
      head_wmask <= lane_mask(mig_slot[0][0]);
      tail_waddr <= mig_slot[0][7:1];
      tail_wdata <= {2{22'd0, mig_write_ptr}};
      tail_wmask <= lane_mask(mig_slot[0][0]);
    end
    ins_set_slot <= ins_slot[0];
    mig_set_slot <= mig_slot[0];
  end

  // occupancy bitmap and group bits
  always_comb begin
    occupied_next = occupied;
    if (rel_close) begin
      occupied_next[rel_close_slot] = 1'b0;
    end
    if (ins_set) begin
      occupied_next[ins_set_slot] = 1'b1;
    end
    if (mig_set) begin
      occupied_next[mig_set_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= 256'd0;
      group_any <= 16'd0;
    end else begin
      occupied <= occupied_next;
      for (int group = 0; group < 16; group++) begin
        group_any[group] <= occupied_next[16 * group +: 16] != 16'd0;
      end
    end
  end

  // a chained search starts from the slot that the previous one found
  assign base = search_chain ? search_slot : search_base;

  // search, first level: the group
  // an exclusive search leaves the base slot itself to the end, so it is never found
  always_ff @(posedge clk) begin
    logic [15:0] base_word;
    logic [15:0] high_mask;
    logic [15:0] low_mask;
    logic [15:0] above;
    logic [15:0] below;
    base_word = occupied[16 * base[7:4] +: 16];
    low_mask = ~(16'hFFFF << base[3:0]);
    high_mask = search_exclusive ? 16'hFFFE << base[3:0] : 16'hFFFF << base[3:0];
    above = 16'd0;
    below = 16'd0;
    for (int group = 0; group < 16; group++) begin
      above[group] = group_any[group] && 4'(group) > base[7:4];
      below[group] = group_any[group] && 4'(group) < base[7:4];
    end
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= search;
    end
    stage1_offset <= base[3:0];
    stage1_exclusive <= search_exclusive;
    stage1_found <= 1'b1;
    if ((base_word & high_mask) != 16'd0) begin
      stage1_group <= base[7:4];
      stage1_mode <= MODE_HIGH;
    end else if (above != 16'd0) begin
      stage1_group <= lowest_set(above);
      stage1_mode <= MODE_FULL;
    end else if (below != 16'd0) begin
      stage1_group <= lowest_set(below);
      stage1_mode <= MODE_FULL;
    end else begin
      stage1_group <= base[7:4];
      stage1_mode <= MODE_LOW;
      stage1_found <= (base_word & low_mask) != 16'd0;
    end
  end

  // search, second level: the slot within the group
  always_ff @(posedge clk) begin
    logic [15:0] word;
    logic [15:0] high_mask;
    word = occupied[16 * stage1_group +: 16];
    high_mask = stage1_exclusive ? 16'hFFFE << stage1_offset : 16'hFFFF << stage1_offset;
    if (stage1_mode == MODE_HIGH) begin
      word = word & high_mask;
    end else if (stage1_mode == MODE_LOW) begin
      word = word & ~(16'hFFFF << stage1_offset);
    end
    if (rst) begin
      search_done <= 1'b0;
    end else begin
      search_done <= stage1_valid;
    end
    search_found <= stage1_found && word != 16'd0;
    search_slot <= {stage1_group, lowest_set(word)};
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

  // port checks
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      assert (!(ins_read && (rel_read || mig_read)));
      assert (!(ins_read && cycle_b == 1'b0));
      assert (!(rel_read && cycle_b == 1'b1));
      assert (!(mig_read && cycle_b == 1'b1));
      assert (!(ins_write && mig_write));
      assert (!(ins_write && cycle_b == 1'b1));
      assert (!(mig_write && cycle_b == 1'b0));
      assert (!(rel_close && cycle_b == 1'b1));
      assert (!(mig_set && rel_close && mig_set_slot == rel_close_slot));
    end
  end

endmodule
