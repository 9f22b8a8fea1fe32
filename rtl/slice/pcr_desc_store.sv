module pcr_desc_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        cycle_b,

  input  logic        ins_write,
  input  logic [9:0]  ins_write_ptr,
  input  logic [63:0] ins_write_data,

  input  logic        rel_read,
  input  logic [9:0]  rel_read_ptr,
  output logic [63:0] rel_read_desc,
  output logic [31:0] rel_read_link,

  input  logic        mig_read,
  input  logic [9:0]  mig_read_ptr,
  output logic [31:0] mig_read_link,

  input  logic        fine_link,
  input  logic [9:0]  fine_link_ptr,
  input  logic [31:0] fine_link_data,
  input  logic        coarse_link,
  input  logic [9:0]  coarse_link_ptr,
  input  logic [31:0] coarse_link_data,
  input  logic        mig_link,
  input  logic [9:0]  mig_link_ptr,
  input  logic [31:0] mig_link_data,
  output logic        link_room,

  output logic        alloc_valid,
  output logic [9:0]  alloc_ptr,
  input  logic        alloc_take,

  input  logic        free,
  input  logic [9:0]  free_ptr,
  output logic        free_ready
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BUFFER_DEPTH = 4;

  // link write queues, entry 0 oldest
  logic [7:0]  queue_addr [4][QUEUE_DEPTH];
  logic [31:0] queue_data [4][QUEUE_DEPTH];
  logic [2:0]  queue_count [4];

  // free pools
  logic [7:0]  buffer_addr [4][BUFFER_DEPTH];
  logic [2:0]  buffer_count [4];
  logic [8:0]  never_used [4];
  logic [7:0]  list_head [4];
  logic [8:0]  list_count [4];
  logic [1:0]  alloc_rotate;
  logic        staging_valid;
  logic [9:0]  staging_ptr;

  // macro interface registers
  logic        desc_ce [4];
  logic        desc_we [4];
  logic [7:0]  desc_addr [4];
  logic [63:0] desc_wdata [4];
  logic [63:0] desc_rdata [4];
  logic        link_ce [4];
  logic        link_we [4];
  logic [7:0]  link_addr [4];
  logic [31:0] link_wdata [4];
  logic [31:0] link_rdata [4];

  // read return tracking
  logic        rel_pending [2];
  logic [1:0]  rel_bank [2];
  logic        rel_hit [2];
  logic [31:0] rel_hit_data [2];
  logic        mig_pending [2];
  logic [1:0]  mig_bank [2];
  logic        mig_hit [2];
  logic [31:0] mig_hit_data [2];
  logic        refill_pending [4][2];
  logic        refill_hit [4][2];
  logic [31:0] refill_hit_data [4][2];

  logic [3:0]  bank_read;
  logic [3:0]  refill_read;
  logic [3:0]  drain;
  logic [3:0]  enqueue;
  logic [7:0]  enqueue_addr;
  logic [31:0] enqueue_data;
  logic        staging_to_buffer;
  logic        staging_to_list;
  logic [1:0]  staging_bank;
  logic [3:0]  alloc_ready;
  logic [1:0]  alloc_bank;
  logic [1:0]  alloc_top;
  logic [3:0]  take_bank;
  logic [3:0]  refill_done;
  logic [31:0] refill_link [4];
  logic [3:0]  buffer_push;
  logic [7:0]  buffer_push_addr [4];
  logic [3:0]  buffer_pop;
  logic [2:0]  buffer_slot [4];

  function automatic logic queue_match(input logic [7:0] addr_list [QUEUE_DEPTH], input logic [2:0] count,
                                       input logic [7:0] addr);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i < int'(count) && addr_list[i] == addr) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic [31:0] queue_youngest(input logic [7:0] addr_list [QUEUE_DEPTH],
                                                 input logic [31:0] data_list [QUEUE_DEPTH],
                                                 input logic [2:0] count, input logic [7:0] addr);
    logic [31:0] data;
    data = 32'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i < int'(count) && addr_list[i] == addr) begin
        data = data_list[i];
      end
    end
    return data;
  endfunction

  // macros
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pcr_sram_256x64 u_desc (
      .clk   (clk),
      .ce    (desc_ce[bank]),
      .we    (desc_we[bank]),
      .addr  (desc_addr[bank]),
      .wdata (desc_wdata[bank]),
      .rdata (desc_rdata[bank])
    );

    pcr_sram_256x32 u_link (
      .clk   (clk),
      .ce    (link_ce[bank]),
      .we    (link_we[bank]),
      .addr  (link_addr[bank]),
      .wdata (link_wdata[bank]),
      .rdata (link_rdata[bank])
    );
  end

  // reads requested this cycle
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = (rel_read && rel_read_ptr[1:0] == 2'(bank)) || (mig_read && mig_read_ptr[1:0] == 2'(bank));
    end
  end

  // refills take a bank with an empty queue and no other read
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      refill_read[bank] = buffer_count[bank] <= 3'd1 && never_used[bank] == 9'd256 && list_count[bank] != 9'd0
                          && !refill_pending[bank][0] && !refill_pending[bank][1] && queue_count[bank] == 3'd0
                          && !bank_read[bank] && !(staging_to_list && staging_bank == 2'(bank));
      drain[bank] = queue_count[bank] != 3'd0 && !bank_read[bank];
    end
  end

  // staging of a freed pointer
  assign staging_bank = staging_ptr[1:0];

  always_comb begin
    staging_to_buffer = 1'b0;
    staging_to_list = 1'b0;
    if (staging_valid) begin
      if (buffer_count[staging_bank] != 3'(BUFFER_DEPTH) && !refill_done[staging_bank]) begin
        staging_to_buffer = 1'b1;
      end else if (buffer_count[staging_bank] == 3'(BUFFER_DEPTH) && !fine_link && !coarse_link && !mig_link
                   && !refill_pending[staging_bank][0] && !refill_pending[staging_bank][1]
                   && queue_count[staging_bank] <= 3'd1) begin
        staging_to_list = 1'b1;
      end
    end
  end

  assign free_ready = !staging_valid;

  // one enqueue a cycle: insertion in cycle B, migration or a list push in cycle A
  always_comb begin
    enqueue = 4'd0;
    enqueue_addr = 8'd0;
    enqueue_data = 32'd0;
    if (fine_link) begin
      enqueue[fine_link_ptr[1:0]] = 1'b1;
      enqueue_addr = fine_link_ptr[9:2];
      enqueue_data = fine_link_data;
    end else if (coarse_link) begin
      enqueue[coarse_link_ptr[1:0]] = 1'b1;
      enqueue_addr = coarse_link_ptr[9:2];
      enqueue_data = coarse_link_data;
    end else if (mig_link) begin
      enqueue[mig_link_ptr[1:0]] = 1'b1;
      enqueue_addr = mig_link_ptr[9:2];
      enqueue_data = mig_link_data;
    end else if (staging_to_list) begin
      enqueue[staging_bank] = 1'b1;
      enqueue_addr = staging_ptr[9:2];
      enqueue_data = {list_head[staging_bank], staging_bank, 22'd0};
    end
  end

  // every queue must keep room for the writes already in flight
  always_comb begin
    link_room = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (queue_count[bank] > 3'd1) begin
        link_room = 1'b0;
      end
    end
  end

  // link write queues
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        queue_count[bank] <= 3'd0;
      end else begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (drain[bank]) begin
            if (i < QUEUE_DEPTH - 1) begin
              queue_addr[bank][i] <= queue_addr[bank][i + 1];
              queue_data[bank][i] <= queue_data[bank][i + 1];
            end
            if (enqueue[bank] && i == int'(queue_count[bank]) - 1) begin
              queue_addr[bank][i] <= enqueue_addr;
              queue_data[bank][i] <= enqueue_data;
            end
          end else if (enqueue[bank] && i == int'(queue_count[bank])) begin
            queue_addr[bank][i] <= enqueue_addr;
            queue_data[bank][i] <= enqueue_data;
          end
        end
        queue_count[bank] <= queue_count[bank] + {2'd0, enqueue[bank]} - {2'd0, drain[bank]};
      end
    end
  end

  // descriptor interface registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        desc_ce[bank] <= 1'b0;
        desc_we[bank] <= 1'b0;
      end else begin
        desc_ce[bank] <= (ins_write && ins_write_ptr[1:0] == 2'(bank)) || (rel_read && rel_read_ptr[1:0] == 2'(bank));
        desc_we[bank] <= ins_write && ins_write_ptr[1:0] == 2'(bank);
      end
      if (ins_write && ins_write_ptr[1:0] == 2'(bank)) begin
        desc_addr[bank] <= ins_write_ptr[9:2];
        desc_wdata[bank] <= ins_write_data;
      end else if (rel_read && rel_read_ptr[1:0] == 2'(bank)) begin
        desc_addr[bank] <= rel_read_ptr[9:2];
      end
    end
  end

  // link interface registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        link_ce[bank] <= 1'b0;
        link_we[bank] <= 1'b0;
      end else begin
        link_ce[bank] <= bank_read[bank] || refill_read[bank] || drain[bank];
        link_we[bank] <= !bank_read[bank] && !refill_read[bank] && drain[bank];
      end
      if (rel_read && rel_read_ptr[1:0] == 2'(bank)) begin
        link_addr[bank] <= rel_read_ptr[9:2];
      end else if (mig_read && mig_read_ptr[1:0] == 2'(bank)) begin
        link_addr[bank] <= mig_read_ptr[9:2];
      end else if (refill_read[bank]) begin
        link_addr[bank] <= list_head[bank];
      end else if (drain[bank]) begin
        link_addr[bank] <= queue_addr[bank][0];
        link_wdata[bank] <= queue_data[bank][0];
      end
    end
  end

  // read returns with the queue bypass
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_pending[0] <= 1'b0;
      rel_pending[1] <= 1'b0;
      mig_pending[0] <= 1'b0;
      mig_pending[1] <= 1'b0;
    end else begin
      rel_pending[0] <= rel_read;
      rel_pending[1] <= rel_pending[0];
      mig_pending[0] <= mig_read;
      mig_pending[1] <= mig_pending[0];
    end
    rel_bank[0] <= rel_read_ptr[1:0];
    rel_bank[1] <= rel_bank[0];
    rel_hit[0] <= queue_match(queue_addr[rel_read_ptr[1:0]], queue_count[rel_read_ptr[1:0]], rel_read_ptr[9:2]);
    rel_hit[1] <= rel_hit[0];
    rel_hit_data[0] <= queue_youngest(queue_addr[rel_read_ptr[1:0]], queue_data[rel_read_ptr[1:0]],
                                      queue_count[rel_read_ptr[1:0]], rel_read_ptr[9:2]);
    rel_hit_data[1] <= rel_hit_data[0];
    mig_bank[0] <= mig_read_ptr[1:0];
    mig_bank[1] <= mig_bank[0];
    mig_hit[0] <= queue_match(queue_addr[mig_read_ptr[1:0]], queue_count[mig_read_ptr[1:0]], mig_read_ptr[9:2]);
    mig_hit[1] <= mig_hit[0];
    mig_hit_data[0] <= queue_youngest(queue_addr[mig_read_ptr[1:0]], queue_data[mig_read_ptr[1:0]],
                                      queue_count[mig_read_ptr[1:0]], mig_read_ptr[9:2]);
    mig_hit_data[1] <= mig_hit_data[0];
  end

  assign rel_read_desc = desc_rdata[rel_bank[1]];
  assign rel_read_link = rel_hit[1] ? rel_hit_data[1] : link_rdata[rel_bank[1]];
  assign mig_read_link = mig_hit[1] ? mig_hit_data[1] : link_rdata[mig_bank[1]];

  // free-list refills
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        refill_pending[bank][0] <= 1'b0;
        refill_pending[bank][1] <= 1'b0;
      end else begin
        refill_pending[bank][0] <= refill_read[bank];
        refill_pending[bank][1] <= refill_pending[bank][0];
      end
      refill_hit[bank][0] <= queue_match(queue_addr[bank], queue_count[bank], list_head[bank]);
      refill_hit[bank][1] <= refill_hit[bank][0];
      refill_hit_data[bank][0] <= queue_youngest(queue_addr[bank], queue_data[bank], queue_count[bank],
                                                 list_head[bank]);
      refill_hit_data[bank][1] <= refill_hit_data[bank][0];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      refill_done[bank] = refill_pending[bank][1];
      refill_link[bank] = refill_hit[bank][1] ? refill_hit_data[bank][1] : link_rdata[bank];
    end
  end

  // allocator
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      alloc_ready[bank] = buffer_count[bank] != 3'd0 || never_used[bank] != 9'd256;
    end
  end

  always_comb begin
    alloc_bank = alloc_rotate;
    for (int step = 3; step >= 0; step--) begin
      if (alloc_ready[2'(alloc_rotate + 2'(step))]) begin
        alloc_bank = 2'(alloc_rotate + 2'(step));
      end
    end
  end

  assign alloc_valid = alloc_ready != 4'd0;
  assign alloc_top = 2'(buffer_count[alloc_bank] - 3'd1);
  assign alloc_ptr = buffer_count[alloc_bank] != 3'd0 ? {buffer_addr[alloc_bank][alloc_top], alloc_bank}
                                                       : {never_used[alloc_bank][7:0], alloc_bank};

  always_comb begin
    take_bank = 4'd0;
    if (alloc_take) begin
      take_bank[alloc_bank] = 1'b1;
    end
  end

  // free pools
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_rotate <= 2'd0;
      staging_valid <= 1'b0;
    end else begin
      if (alloc_take) begin
        alloc_rotate <= alloc_bank + 2'd1;
      end
      if (free) begin
        staging_valid <= 1'b1;
      end else if (staging_to_buffer || staging_to_list) begin
        staging_valid <= 1'b0;
      end
    end
    if (free) begin
      staging_ptr <= free_ptr;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      buffer_push[bank] = (staging_to_buffer && staging_bank == 2'(bank)) || refill_done[bank];
      buffer_push_addr[bank] = refill_done[bank] ? list_head[bank] : staging_ptr[9:2];
      buffer_pop[bank] = take_bank[bank] && buffer_count[bank] != 3'd0;
      buffer_slot[bank] = buffer_pop[bank] ? buffer_count[bank] - 3'd1 : buffer_count[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        buffer_count[bank] <= 3'd0;
        never_used[bank] <= 9'd0;
        list_count[bank] <= 9'd0;
      end else begin
        buffer_count[bank] <= buffer_count[bank] + {2'd0, buffer_push[bank]} - {2'd0, buffer_pop[bank]};
        if (take_bank[bank] && buffer_count[bank] == 3'd0) begin
          never_used[bank] <= never_used[bank] + 9'd1;
        end
        if (staging_to_list && staging_bank == 2'(bank)) begin
          list_count[bank] <= list_count[bank] + 9'd1;
        end else if (refill_done[bank]) begin
          list_count[bank] <= list_count[bank] - 9'd1;
        end
      end
      if (buffer_push[bank]) begin
        buffer_addr[bank][buffer_slot[bank][1:0]] <= buffer_push_addr[bank];
      end
      if (staging_to_list && staging_bank == 2'(bank)) begin
        list_head[bank] <= staging_ptr[9:2];
      end else if (refill_done[bank]) begin
        list_head[bank] <= refill_link[bank][31:24];
      end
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

  // schedule and pool checks
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(rel_read && rel_read_ptr[1:0] == 2'(bank) && mig_read && mig_read_ptr[1:0] == 2'(bank)));
        assert (!(ins_write && rel_read && ins_write_ptr[1:0] == 2'(bank) && rel_read_ptr[1:0] == 2'(bank)));
        assert (!(enqueue[bank] && !drain[bank] && queue_count[bank] == 3'(QUEUE_DEPTH)));
        assert (!(take_bank[bank] && !alloc_ready[bank]));
        for (int i = 0; i < BUFFER_DEPTH; i++) begin
          assert (!(staging_to_buffer && staging_bank == 2'(bank) && i < int'(buffer_count[bank])
                    && buffer_addr[bank][i] == staging_ptr[9:2]));
        end
      end
      assert (!(free && staging_valid));
      assert (int'(fine_link) + int'(coarse_link) + int'(mig_link) <= 1);
      assert (!(rel_read && cycle_b == 1'b0));
      assert (!(mig_read && cycle_b == 1'b1));
      assert (!(ins_write && cycle_b == 1'b1));
    end
  end

  // queue invariants
  /* verilator lint_off PROCASSINIT */
  logic [3:0] since_rst = 4'd0;
  /* verilator lint_on PROCASSINIT */
  logic quiet;

  // No link is queued, read or allocated from the second cycle of rst to the tenth cycle after it, so a queue
  // left full by rst would drain into the memory before any new link is written or read.
  assign quiet = rst ? rst_run != 2'd0 : since_rst < 4'd10;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_rst <= 4'd0;
    end else if (since_rst != 4'd15) begin
      since_rst <= since_rst + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (checked) begin
      assert (!(quiet && (enqueue != 4'd0 || bank_read != 4'd0 || alloc_take)));
    end
    if (checked && !rst) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(since_rst == 4'd0 && queue_count[bank] != 3'd0));
        assert (queue_count[bank] <= 3'd3);
        assert (!(refill_done[bank] && refill_hit[bank][1]));
      end
    end
  end

endmodule
