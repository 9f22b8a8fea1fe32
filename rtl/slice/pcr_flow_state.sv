module pcr_flow_state #(
  parameter int COARSE_SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [9:0]  op_flow,
  input  logic [63:0] op_data,
  input  logic [3:0]  scrub_banks,
  input  logic [7:0]  scrub_addr,

  input  logic [39:0] now,
  input  logic [18:0] horizon_half,

  output logic        init_done,
  output logic        dep_valid,
  output logic [63:0] dep_desc,
  output logic [39:0] dep_time,
  output logic        dep_clamped
);

  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_RATE = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd3;

  // pipeline registers
  logic        s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid, s7_valid;
  logic [1:0]  s1_kind, s2_kind, s3_kind, s4_kind, s5_kind, s6_kind, s7_kind;
  logic [9:0]  s1_flow, s2_flow, s3_flow, s4_flow, s5_flow, s6_flow;
  logic [7:0]  s7_addr;
  logic [23:0] s1_value;
  logic [15:0] s2_length;
  logic [23:0] s2_rate, s3_rate, s4_rate, s5_rate, s6_rate, s7_rate;
  logic [39:0] s2_last, s3_last, s4_last, s5_last, s7_last;
  logic [2:0]  s1_rate_hit;
  logic        s1_hit, s3_hit, s5_hit;
  logic [27:0] s3_part [4];
  logic [23:0] s4_pair_low;
  logic [31:0] s4_pair_high;
  logic [31:0] s5_product;
  logic [39:0] s6_sum_last, s6_sum_now;
  logic        s6_over_last, s6_over_now, s6_use_now;
  logic [18:0] s6_clamp_half;
  logic [3:0]  s6_banks, s7_banks;
  logic [39:0] s6_chosen;
  logic        s6_over;
  logic        s7_clamped;
  logic        s7_desc;

  // scrub state, one visit of a bank at a time
  logic [3:0]  visit1, visit2, visit3, visit4, visit5;
  logic [3:0]  scrub_write6, scrub_write7;
  logic [63:0] scrub_word [4];
  logic [3:0]  scrub_stale;
  logic [3:0]  scrub_busy;

  logic [18:0] limit_half;

  // bank interface
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [63:0] bank_rdata [4];

  logic        s0_writer, s2_writer, s4_writer, s6_writer;

  assign s0_writer = op_valid && (op_kind == KIND_DESC || op_kind == KIND_RATE);
  assign s2_writer = s2_valid && (s2_kind == KIND_DESC || s2_kind == KIND_RATE);
  assign s4_writer = s4_valid && (s4_kind == KIND_DESC || s4_kind == KIND_RATE);
  assign s6_writer = s6_valid && (s6_kind == KIND_DESC || s6_kind == KIND_RATE);

  // banks that the stage 6 entry will write, seen from a word address
  function automatic logic [3:0] pending_banks(input logic [7:0] addr);
    pending_banks = s6_valid && s6_flow[9:2] == addr ? s6_banks : 4'd0;
  endfunction

  function automatic logic pending_hit(input logic [9:0] flow);
    logic [3:0] banks;
    banks = pending_banks(flow[9:2]);
    pending_hit = banks[flow[1:0]];
  endfunction

  // descriptor payload
  logic [63:0] payload [4];
  logic [1:0]  payload_write_ptr;
  logic [1:0]  payload_read_ptr;

  // at most four descriptors are between stages 1 and 7, because operations are two cycles apart
  always_ff @(posedge clk) begin
    if (op_valid && op_kind == KIND_DESC) begin
      payload[payload_write_ptr] <= op_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_write_ptr <= 2'd0;
      payload_read_ptr <= 2'd0;
    end else begin
      if (op_valid && op_kind == KIND_DESC) begin
        payload_write_ptr <= payload_write_ptr + 2'd1;
      end
      if (s7_desc) begin
        payload_read_ptr <= payload_read_ptr + 2'd1;
      end
    end
  end

  // flow-state banks; the scrub reads and writes its own word address in the banks of its visit
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign bank_read[bank] = (s0_writer && op_flow[1:0] == bank) || scrub_banks[bank];
    assign bank_write[bank] = (s7_valid && s7_banks[bank]) || scrub_write7[bank];

    always_comb begin
      if (scrub_write7[bank] || scrub_banks[bank]) begin
        addr = scrub_addr;
      end else if (bank_write[bank]) begin
        addr = s7_addr;
      end else begin
        addr = op_flow[9:2];
      end
      wdata = scrub_write7[bank] ? {scrub_word[bank][63:40], now} : {s7_rate, s7_last};
    end

    pcr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_read[bank] || bank_write[bank]),
      .we    (bank_write[bank]),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s7_desc <= 1'b0;
      s7_clamped <= 1'b0;
      init_done <= 1'b0;
      visit1 <= 4'd0;
      visit2 <= 4'd0;
      visit3 <= 4'd0;
      visit4 <= 4'd0;
      visit5 <= 4'd0;
      scrub_write6 <= 4'd0;
      scrub_write7 <= 4'd0;
    end else begin
      s1_valid <= op_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s7_desc <= s6_valid && s6_kind == KIND_DESC;
      s7_clamped <= s6_valid && s6_over;
      visit1 <= scrub_banks;
      visit2 <= visit1;
      visit3 <= visit2;
      visit4 <= visit3;
      visit5 <= visit4;
      scrub_write6 <= visit5 & scrub_stale & ~scrub_busy;
      scrub_write7 <= scrub_write6;
      if (s7_valid && s7_kind == KIND_INIT && s7_addr == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    limit_half <= horizon_half + 19'(2 * COARSE_SLOTS);
  end

  // stage 0: matches against the entry that stage 7 will hold
  always_ff @(posedge clk) begin
    s1_kind <= op_kind;
    s1_flow <= op_flow;
    s1_value <= op_kind == KIND_RATE ? op_data[23:0] : {8'd0, op_data[51:36]};
    s1_rate_hit[0] <= s0_writer && s2_writer && s2_flow == op_flow;
    s1_rate_hit[1] <= s0_writer && s4_writer && s4_flow == op_flow;
    s1_rate_hit[2] <= s0_writer && s6_writer && s6_flow == op_flow;
    s1_hit <= s0_writer && pending_hit(op_flow);
  end

  // stage 1: read data, per-byte time and last
  logic [63:0] s1_word;
  logic [23:0] s1_rate;
  logic [39:0] s1_last;

  assign s1_word = bank_rdata[s1_flow[1:0]];

  always_comb begin
    if (s1_kind == KIND_RATE) begin
      s1_rate = s1_value;
    end else if (s1_rate_hit[0]) begin
      s1_rate = s3_rate;
    end else if (s1_rate_hit[1]) begin
      s1_rate = s5_rate;
    end else if (s1_rate_hit[2]) begin
      s1_rate = s7_rate;
    end else begin
      s1_rate = s1_word[63:40];
    end
    s1_last = s1_hit ? s7_last : s1_word[39:0];
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_flow <= s1_flow;
    s2_length <= s1_kind == KIND_DESC ? s1_value[15:0] : 16'd0;
    s2_rate <= s1_kind == KIND_INIT ? 24'd0 : s1_rate;
    s2_last <= s1_kind == KIND_INIT ? 40'd0 : s1_last;
    for (int bank = 0; bank < 4; bank++) begin
      if (visit1[bank]) begin
        scrub_word[bank] <= bank_rdata[bank];
      end
    end
  end

  // stage 2: partial products, scrub age compare
  logic [39:0] scrub_age [4];

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_flow <= s2_flow;
    s3_rate <= s2_rate;
    s3_last <= s2_last;
    s3_hit <= s2_writer && pending_hit(s2_flow);
    for (int digit = 0; digit < 4; digit++) begin
      s3_part[digit] <= s2_length[4 * digit +: 4] * s2_rate;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      scrub_age[bank] = now - scrub_word[bank][39:0];
    end
  end

  // a word is stale when now - last > 2^30 ns, which is 2^38 in Q32.8
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (visit2[bank]) begin
        scrub_stale[bank] <= !scrub_age[bank][39] && scrub_age[bank][38] && scrub_age[bank][37:0] != 38'd0;
      end
    end
  end

  // banks with a newer write still in flight are left to that write
  logic [3:0] scrub_pending;

  // the function reads stage 6 directly, so a continuous assignment would miss its changes
  always_comb begin
    scrub_pending = pending_banks(scrub_addr);
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (scrub_banks[bank]) begin
        scrub_busy[bank] <= scrub_pending[bank];
      end else if (visit2[bank] || visit4[bank]) begin
        scrub_busy[bank] <= scrub_busy[bank] | scrub_pending[bank];
      end
    end
  end

  // stage 3: product pairs
  logic [39:0] s3_last_forward;

  assign s3_last_forward = s3_hit ? s7_last : s3_last;

  always_ff @(posedge clk) begin
    s4_kind <= s3_kind;
    s4_flow <= s3_flow;
    s4_rate <= s3_rate;
    s4_last <= s3_last_forward;
    s4_pair_low <= 24'(({4'd0, s3_part[0]} + {s3_part[1], 4'd0}) >> 8);
    s4_pair_high <= {4'd0, s3_part[2]} + {s3_part[3], 4'd0};
  end

  // stage 4: product, truncated to Q24.8
  always_ff @(posedge clk) begin
    s5_kind <= s4_kind;
    s5_flow <= s4_flow;
    s5_rate <= s4_rate;
    s5_last <= s4_last;
    s5_product <= s4_pair_high + {8'd0, s4_pair_low};
    s5_hit <= s4_writer && pending_hit(s4_flow);
  end

  // stage 5: both candidate departures and their compares
  logic [39:0] s5_last_forward;
  logic [39:0] s5_product_wide;
  logic [39:0] s5_limit_inverse;
  logic [38:0] s5_carry_last;
  logic [38:0] s5_carry_now;
  logic [39:0] s5_half_sum_last;
  logic [39:0] s5_half_sum_now;
  logic        s5_desc;

  assign s5_last_forward = s5_hit ? s7_last : s5_last;
  assign s5_product_wide = {8'd0, s5_product};
  assign s5_limit_inverse = ~{limit_half, 21'd0};
  assign s5_desc = s5_kind == KIND_DESC;

  // departure - L in carry-save form, so that each clamp compare is one carry chain after a full-adder row
  assign s5_half_sum_last = s5_last_forward ^ s5_product_wide ^ s5_limit_inverse;
  assign s5_half_sum_now = now ^ s5_product_wide ^ s5_limit_inverse;
  assign s5_carry_last = (s5_last_forward[38:0] & s5_product_wide[38:0]) | (s5_last_forward[38:0] & s5_limit_inverse[38:0]) | (s5_product_wide[38:0] & s5_limit_inverse[38:0]);
  assign s5_carry_now = (now[38:0] & s5_product_wide[38:0]) | (now[38:0] & s5_limit_inverse[38:0]) | (s5_product_wide[38:0] & s5_limit_inverse[38:0]);

  always_ff @(posedge clk) begin
    s6_kind <= s5_kind;
    s6_flow <= s5_flow;
    s6_rate <= s5_rate;
    s6_sum_last <= s5_last_forward + s5_product_wide;
    s6_sum_now <= now + s5_product_wide;
    s6_over_last <= s5_desc && $signed(s5_half_sum_last + {s5_carry_last, 1'b1}) >= 40'sd0;
    s6_over_now <= s5_desc && $signed(s5_half_sum_now + {s5_carry_now, 1'b1}) >= 40'sd0;
    s6_use_now <= s5_desc && ($signed(s5_last_forward - now) < 40'sd0 || $signed(s5_last_forward[39:21] - limit_half) >= 19'sd0);
    s6_clamp_half <= limit_half - 19'd1;
    if (s5_kind == KIND_INIT) begin
      s6_banks <= 4'hf;
    end else begin
      s6_banks <= 4'd1 << s5_flow[1:0];
    end
  end

  // stage 6: start, clamp and write register

  assign s6_chosen = s6_use_now ? s6_sum_now : s6_sum_last;
  assign s6_over = s6_use_now ? s6_over_now : s6_over_last;

  always_ff @(posedge clk) begin
    s7_kind <= s6_kind;
    s7_addr <= s6_flow[9:2];
    s7_rate <= s6_rate;
    s7_last <= s6_over ? {s6_clamp_half, 13'h1fff, 8'h00} : s6_chosen;
    s7_banks <= s6_banks;
  end

  assign dep_valid = s7_desc;
  assign dep_desc = payload[payload_read_ptr];
  assign dep_time = s7_last;
  assign dep_clamped = s7_clamped;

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

  // one operation per frame outside the walk, and no bank read and written at once
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      assert (!(op_valid && s1_valid && op_kind != KIND_INIT));
      assert ((bank_read & bank_write) == 4'd0);
      assert (!(s0_writer && scrub_banks[op_flow[1:0]]));
      assert (!(scrub_banks != 4'd0 && visit1 != 4'd0));
      assert (!(s7_valid && (s7_banks & scrub_write7) != 4'd0));
    end
  end

endmodule
