module pcr_tb;

  localparam realtime DRIVE = 100ps;
  localparam realtime REF_HALF = 5ns;
  localparam realtime SCAN_HALF = 5ns;
  localparam logic [31:0] TIME_INCR_RESET = 32'h011C71C7;
  localparam logic [31:0] ID_VALUE = 32'h5043_5203;
  localparam int COARSE_SLOTS = 32;
  localparam logic [18:0] HORIZON_HALVES = 19'(2 * COARSE_SLOTS);
  localparam logic [31:0] PLL_DIV_RESET = 32'h0000_0212;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int REF_RESET_CYCLES = 8;
  localparam int INIT_CYCLES = 256;
  localparam int REF_ORIGIN_SLACK = 256;
  localparam int MAX_DESCRIPTORS = 1 << 17;
  localparam int MAX_ERRORS = 20;
  localparam int VECTOR_WORDS = 8 * 2048;
  localparam int SLICE_ENTRIES = 1024;
  localparam int RATE_ISSUE_CYCLES = 7;
  localparam int RATE_CREDIT_CYCLES = 5;
  localparam int FRAME_ORIGIN_BEFORE_READY = 3;
  localparam int SCRUB_PERIOD = 1024;
  localparam int SCRUB_LAST_FRAME = 507;
  localparam int SCRUB_HOLD_PERIODS = 64;
  localparam int MIGRATION_CYCLES_PER_ENTRY = 4;
  localparam int MIGRATION_FINISH_CYCLES = 4;

  // a relock stops the core clock for at least 45 reference cycles, made up of the stop
  // acknowledge synchronizer (2), the step out of STOP (1), the PLL reset (4), the lock time of
  // the PLL model (32), the lock synchronizer (2), the step out of WAIT_LOCK (1), the AXI gate
  // acknowledge (2) and the step out of OPEN_AXI (1)
  localparam realtime RELOCK_PAUSE_MIN = (2 + 1 + 4 + 32 + 2 + 1 + 2 + 1) * 2 * REF_HALF;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_TIME_INCR = 12'h008;
  localparam logic [11:0] A_RATE_TIME = 12'h010;
  localparam logic [11:0] A_RATE_FLOW = 12'h014;
  localparam logic [11:0] A_PLL_DIV = 12'h020;
  localparam logic [11:0] A_SLICE = 12'h100;
  localparam logic [11:0] A_INGRESS_COUNT = 12'h140;
  localparam logic [11:0] A_EGRESS_COUNT = 12'h144;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int OP_CASE = 1;
  localparam int OP_RATE = 2;
  localparam int OP_DESC = 3;
  localparam int OP_EGRESS = 4;
  localparam int OP_COUNT = 5;
  localparam int OP_END = 6;

  localparam int FLAG_CLAMP_CERTAIN = 1 << 0;
  localparam int FLAG_CLAMP_POSSIBLE = 1 << 1;
  localparam int FLAG_COARSE_CERTAIN = 1 << 2;
  localparam int FLAG_COARSE_POSSIBLE = 1 << 3;
  localparam int FLAG_ON_TIME = 1 << 4;
  localparam int FLAG_LATENCY = 1 << 5;

  // ports

  logic ref_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic ref_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic ingress_valid = 1'b0;
  logic [63:0] ingress_data = '0;
  logic egress_ready = 1'b0;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_rready = 1'b0;

  wire ingress_ready;
  wire egress_valid;
  wire [63:0] egress_data;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire [19:0] scan_out;
  wire clk_core_out;
  wire clk_axi_out;

  pcr_top dut (
    .ref_clk(ref_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .ref_rst_n(ref_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_ready(ingress_ready),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready),
    .scan_out(scan_out),
    .clk_core_out(clk_core_out),
    .clk_axi_out(clk_axi_out)
  );

  // reference and scan clocks

  initial forever #(REF_HALF) ref_clk = ~ref_clk;
  initial forever #(SCAN_HALF) scan_clk = ~scan_clk;

  // run state

  string test_name;
  int unsigned seed = 1;
  int errors = 0;
  int notes_late = 0;

  int edge_count = 0;
  int edge_total = 0;
  int core_epoch = 0;
  int axi_epoch = 0;
  int origin_slack = 0;
  logic [31:0] time_incr_register = TIME_INCR_RESET;
  logic [31:0] time_incr_active = TIME_INCR_RESET;
  logic [31:0] pll_div_register = PLL_DIV_RESET;
  logic [23:0] rate_staged = '0;
  int slack_cycles = 40;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %t cycle %0d: %s", $realtime, edge_count, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  // core cycle count, the time base origin

  always @(posedge clk_core_out) begin
    edge_total = edge_total + 1;
    if (core_rst_n && ref_rst_n)
      edge_count = edge_count + 1;
    else
      edge_count = 0;
  end

  function automatic logic [39:0] now_at(input int cycle);
    logic [63:0] value;
    if (cycle < 2)
      return '0;
    value = 64'(cycle - 2) * 64'(time_incr_active);
    return value[55:16];
  endfunction

  function automatic logic [39:0] now_low(input int cycle);
    return now_at(cycle - origin_slack);
  endfunction

  function automatic int first_cycle_at(input logic [39:0] time_q8);
    logic [63:0] target;
    target = 64'(time_q8[39:8]) << 24;
    if (time_q8[7:0] != 0)
      target = target + (64'd1 << 24);
    return 2 + int'((target + 64'(time_incr_active) - 1) / 64'(time_incr_active));
  endfunction

  // pacing rules

  function automatic logic signed [39:0] difference(input logic [39:0] a, input logic [39:0] b);
    return signed'(a - b);
  endfunction

  function automatic logic [39:0] half_start(input logic [18:0] half);
    return {half, 21'd0};
  endfunction

  function automatic logic [18:0] half_of(input logic [39:0] time_q8);
    return time_q8[39:21];
  endfunction

  function automatic logic [39:0] slot_start(input logic [39:0] time_q8);
    return {time_q8[39:14], 14'd0};
  endfunction

  function automatic logic [39:0] departure(input logic [39:0] now, input logic [39:0] last,
                                            input logic [15:0] length, input logic [23:0] rate,
                                            input logic [18:0] horizon,
                                            output logic [39:0] unclamped);
    logic [39:0] limit;
    logic [39:0] base;
    logic [39:0] step;
    limit = half_start(horizon + HORIZON_HALVES);
    if (difference(last, limit) >= 0)
      last = now;
    base = difference(last, now) > 0 ? last : now;
    step = 40'((64'(length) * 64'(rate)) >> 8);
    unclamped = base + step;
    if (difference(unclamped, limit) >= 0)
      return limit - 40'd256;
    return unclamped;
  endfunction

  // flow and scoreboard state

  logic [39:0] last_low [4096];
  logic [39:0] last_high [4096];
  logic [23:0] rate_low [4096];
  logic [23:0] rate_high [4096];
  int flow_in [4096];
  int flow_out [4096];
  bit flow_exact [4096];

  logic [63:0] sb_desc [MAX_DESCRIPTORS];
  logic [39:0] sb_low [MAX_DESCRIPTORS];
  logic [39:0] sb_high [MAX_DESCRIPTORS];
  int sb_accept [MAX_DESCRIPTORS];
  int sb_egress [MAX_DESCRIPTORS];
  int sb_sequence [MAX_DESCRIPTORS];
  int sb_state [MAX_DESCRIPTORS];
  int sb_flags [MAX_DESCRIPTORS];
  int sb_due [MAX_DESCRIPTORS];
  int sb_advance [MAX_DESCRIPTORS];
  int sb_on_time [MAX_DESCRIPTORS];
  int sb_offered [MAX_DESCRIPTORS];
  bit sb_clamp_maybe [MAX_DESCRIPTORS];
  int sb_index [logic [35:0]];
  int sb_count = 0;
  int outstanding = 0;

  int accepted [4];
  int sent [4];
  int coarse_certain [4];
  int coarse_possible [4];
  int clamp_certain [4];
  int clamp_possible [4];
  int ingress_total = 0;
  int egress_total = 0;

  localparam int PENDING = 0;
  localparam int SENT = 1;
  localparam int VOID = 2;

  task automatic clear_flow_state();
    for (int flow = 0; flow < 4096; flow++) begin
      last_low[flow] = '0;
      last_high[flow] = '0;
      rate_low[flow] = '0;
      rate_high[flow] = '0;
      flow_in[flow] = 0;
      flow_out[flow] = 0;
      flow_exact[flow] = 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      accepted[s] = 0;
      sent[s] = 0;
      coarse_certain[s] = 0;
      coarse_possible[s] = 0;
      clamp_certain[s] = 0;
      clamp_possible[s] = 0;
    end
    ingress_total = 0;
    egress_total = 0;
  endtask

  // a core reset drops every descriptor in flight and zeroes the flow state
  task automatic void_outstanding();
    for (int index = 0; index < sb_count; index++)
      if (sb_state[index] == PENDING)
        sb_state[index] = VOID;
    outstanding = 0;
    clear_flow_state();
    core_epoch++;
  endtask

  // ingress driver

  typedef struct {
    logic [63:0] desc;
    int not_before;
    int deadline;
    int flags;
    logic [39:0] model_low;
    logic [39:0] model_high;
    int due;
    int advance;
    bit from_vector;
  } ingress_item_t;

  ingress_item_t ingress_queue [$];
  bit ingress_busy = 1'b0;

  task automatic accept(input ingress_item_t item, input int cycle);
    logic [11:0] flow;
    logic [15:0] length;
    logic [1:0] slice_index;
    logic [39:0] low;
    logic [39:0] high;
    logic [39:0] raw_low;
    logic [39:0] raw_high;
    logic [39:0] now_min;
    logic [39:0] now_max;
    logic [18:0] horizon_low;
    logic [18:0] horizon_high;
    int index;

    flow = item.desc[63:52];
    length = item.desc[51:36];
    slice_index = flow[11:10];
    if (sb_index.exists(item.desc[35:0])) begin
      fail($sformatf("handle %h used twice by the bench", item.desc[35:0]));
      return;
    end
    if (sb_count >= MAX_DESCRIPTORS) begin
      fail("scoreboard full");
      return;
    end

    now_min = now_low(cycle);
    now_max = now_at(cycle + slack_cycles);
    horizon_low = half_of(now_min) + 19'd1;
    horizon_high = half_of(now_max) + 19'd2;
    low = departure(now_min, last_low[flow], length, rate_low[flow], horizon_low, raw_low);
    high = departure(now_max, last_high[flow], length, rate_high[flow], horizon_high, raw_high);
    last_low[flow] = low;
    last_high[flow] = high;

    index = sb_count;
    sb_count++;
    sb_index[item.desc[35:0]] = index;
    sb_desc[index] = item.desc;
    sb_low[index] = low;
    sb_high[index] = high;
    sb_accept[index] = cycle;
    sb_egress[index] = -1;
    sb_sequence[index] = flow_in[flow];
    sb_state[index] = PENDING;
    sb_flags[index] = item.flags;
    sb_due[index] = item.due;
    sb_advance[index] = item.advance;
    sb_on_time[index] = (cycle == item.not_before);
    sb_offered[index] = item.not_before;
    flow_in[flow]++;
    outstanding++;
    accepted[slice_index]++;
    ingress_total++;

    if (difference(raw_low, half_start(horizon_high + HORIZON_HALVES)) >= 0)
      clamp_certain[slice_index]++;
    sb_clamp_maybe[index] = difference(raw_high, half_start(horizon_low + HORIZON_HALVES)) >= 0;
    if (sb_clamp_maybe[index])
      clamp_possible[slice_index]++;
    if (difference(low, half_start(horizon_high)) >= 0)
      coarse_certain[slice_index]++;
    if (difference(high, half_start(horizon_low)) >= 0)
      coarse_possible[slice_index]++;

    if (item.from_vector) begin
      if (cycle != item.not_before) begin
        flow_exact[flow] = 1'b0;
        notes_late++;
      end
      if (flow_exact[flow] && origin_slack == 0) begin
        if (low != item.model_low || high != item.model_high)
          fail($sformatf("flow %h: bench bounds %h..%h, model bounds %h..%h", flow, low, high,
                         item.model_low, item.model_high));
      end else if (difference(low, item.model_low) < 0) begin
        fail($sformatf("flow %h: bench lower bound %h below the model's %h", flow, low,
                       item.model_low));
      end
      if ((item.flags & FLAG_LATENCY) != 0 && cycle != item.not_before)
        fail($sformatf("latency descriptor %h accepted in cycle %0d, scheduled %0d",
                       item.desc[35:0], cycle, item.not_before));
    end
    if (item.deadline != 0 && cycle > item.deadline)
      fail($sformatf("descriptor %h accepted in cycle %0d, deadline %0d", item.desc[35:0], cycle,
                     item.deadline));
  endtask

  initial begin : ingress_driver
    ingress_item_t item;
    bit holding;
    holding = 1'b0;
    forever begin
      @(posedge clk_core_out);
      #(DRIVE);
      if (!holding && ingress_queue.size() > 0 && edge_count >= ingress_queue[0].not_before) begin
        item = ingress_queue.pop_front();
        holding = 1'b1;
      end
      ingress_valid = holding;
      ingress_data = holding ? item.desc : {$urandom, $urandom};
      ingress_busy = holding || ingress_queue.size() > 0;
      @(negedge clk_core_out);
      if (holding && ingress_ready === 1'b1 && core_rst_n && ref_rst_n) begin
        accept(item, edge_count);
        holding = 1'b0;
      end
      ingress_busy = holding || ingress_queue.size() > 0;
    end
  end

  task automatic send(input logic [63:0] desc, input int not_before = 0);
    ingress_item_t item;
    item.desc = desc;
    item.not_before = not_before;
    item.deadline = 0;
    item.flags = 0;
    item.model_low = '0;
    item.model_high = '0;
    item.due = 0;
    item.advance = 0;
    item.from_vector = 1'b0;
    ingress_queue.push_back(item);
    ingress_busy = 1'b1;
  endtask

  int handle_next = 0;

  function automatic logic [63:0] make_desc(input logic [11:0] flow, input logic [15:0] length);
    logic [35:0] handle;
    handle = 36'h8_0000_0000 | 36'(handle_next);
    handle_next++;
    return {flow, length, handle};
  endfunction

  // egress monitor and ready control

  int egress_mode = 0;
  int egress_percent = 100;
  bit egress_hold = 1'b0;
  int egress_schedule_cycle [$];
  bit egress_schedule_ready [$];

  function automatic string describe(input int index);
    return $sformatf("descriptor %0d (%h, accepted %0d, %0d..%0d ns)", sb_sequence[index],
                     sb_desc[index][35:0], sb_accept[index], sb_low[index] >> 8,
                     sb_high[index] >> 8);
  endfunction

  task automatic order_error(input int index, input logic [11:0] flow, input int cycle);
    int expected;
    expected = -1;
    for (int other = index; other >= 0; other--)
      if (sb_desc[other][63:52] == flow && sb_sequence[other] == flow_out[flow] &&
          sb_state[other] == PENDING)
        expected = other;
    if (expected < 0) begin
      fail($sformatf("flow %h out of order: descriptor %0d of the flow sent, %0d expected", flow,
                     sb_sequence[index], flow_out[flow]));
      return;
    end
    fail($sformatf("flow %h out of order: %s sent before %s", flow, describe(index),
                   describe(expected)));
  endtask

  task automatic depart(input logic [63:0] data, input int cycle);
    int index;
    logic [11:0] flow;
    logic [39:0] start;
    if (^data === 1'bx) begin
      fail($sformatf("egress_data unknown with egress_valid: %h", data));
      return;
    end
    if (!sb_index.exists(data[35:0])) begin
      fail($sformatf("egress sent a descriptor never accepted: %h", data));
      return;
    end
    index = sb_index[data[35:0]];
    flow = data[63:52];
    if (sb_state[index] == SENT) begin
      fail($sformatf("descriptor %h sent twice", data));
      return;
    end
    if (sb_state[index] == VOID) begin
      fail($sformatf("descriptor %h accepted before a reset was sent after it", data));
      return;
    end
    if (data != sb_desc[index])
      fail($sformatf("egress data %h, accepted as %h", data, sb_desc[index]));
    if (sb_sequence[index] != flow_out[flow])
      order_error(index, flow, cycle);
    flow_out[flow] = sb_sequence[index] + 1;
    start = slot_start(sb_low[index]);
    if (difference(now_at(cycle), start) < 0)
      fail($sformatf("descriptor %h left early: now %0d ns, slot start %0d ns (accepted cycle %0d)",
                     data, now_at(cycle) >> 8, start >> 8, sb_accept[index]));
    sb_state[index] = SENT;
    sb_egress[index] = cycle;
    outstanding--;
    sent[flow[11:10]]++;
    egress_total++;
  endtask

  initial begin : egress_monitor
    bit waiting;
    logic [63:0] held;
    int held_epoch;
    waiting = 1'b0;
    forever begin
      @(negedge clk_core_out);
      if (core_rst_n && ref_rst_n && edge_count > 2 && egress_valid === 1'bx)
        fail("egress_valid unknown out of reset");
      if (core_rst_n && ref_rst_n && edge_count > 2 && ingress_ready === 1'bx)
        fail("ingress_ready unknown out of reset");
      if (waiting && held_epoch == core_epoch && (egress_valid !== 1'b1 || egress_data !== held))
        fail("egress_valid dropped or egress_data changed while egress_ready was low");
      waiting = 1'b0;
      if (egress_valid === 1'b1 && core_rst_n && ref_rst_n && edge_count > 0) begin
        if (egress_ready)
          depart(egress_data, edge_count);
        else begin
          waiting = 1'b1;
          held = egress_data;
          held_epoch = core_epoch;
        end
      end
    end
  end

  initial begin : egress_driver
    forever begin
      @(posedge clk_core_out);
      #(DRIVE);
      while (egress_schedule_cycle.size() > 0 && edge_count >= egress_schedule_cycle[0]) begin
        egress_hold = !egress_schedule_ready[0];
        void'(egress_schedule_cycle.pop_front());
        void'(egress_schedule_ready.pop_front());
      end
      if (egress_hold)
        egress_ready = 1'b0;
      else if (egress_mode == 0)
        egress_ready = 1'b1;
      else
        egress_ready = ($urandom_range(99) < egress_percent);
    end
  end

  // reset checks

  // the clock can fall in the same step as a reset pin, so the check waits for the reset to settle
  always @(negedge clk_core_out) begin
    #(10ps);
    if (!core_rst_n || !ref_rst_n) begin
      if (ingress_ready !== 1'b0 || egress_valid !== 1'b0)
        fail("ingress_ready or egress_valid not low in core reset");
    end else if (ingress_ready === 1'b1 && edge_count < INIT_CYCLES) begin
      fail($sformatf("ingress_ready high %0d cycles after a reset, before the initialization walk",
                     edge_count));
    end
  end

  function automatic bit axi_outputs_low();
    return axi_awready === 1'b0 && axi_wready === 1'b0 && axi_bvalid === 1'b0 &&
           axi_arready === 1'b0 && axi_rvalid === 1'b0;
  endfunction

  always @(negedge clk_axi_out) begin
    #(10ps);
    if (!axi_rst_n || !ref_rst_n) begin
      if (!axi_outputs_low())
        fail("an AXI ready or valid output is not low in AXI reset");
    end else if (axi_awready === 1'bx || axi_wready === 1'bx || axi_bvalid === 1'bx ||
                 axi_arready === 1'bx || axi_rvalid === 1'bx) begin
      fail("an AXI handshake output is unknown out of reset");
    end
  end

  always @(posedge ref_clk) begin
    if (!ref_rst_n && (!axi_outputs_low() || ingress_ready !== 1'b0 || egress_valid !== 1'b0))
      fail("a handshake output is not low in reference reset");
  end

  // glitch check on the forwarded clocks

  realtime core_edge_time = 0;
  bit ref_up = 1'b1;

  always @(negedge ref_rst_n)
    ref_up = 1'b0;

  always @(posedge clk_core_out)
    if (ref_rst_n)
      ref_up = 1'b1;

  realtime axi_edge_time = 0;

  // a reference reset stops the PLL at once, and a short pulse then is expected
  always @(clk_core_out) begin
    if ($realtime - core_edge_time < 0.45ns && core_edge_time > 0 && ref_rst_n && ref_up)
      fail($sformatf("clk_core_out pulse of %0.3f ns", ($realtime - core_edge_time) / 1ns));
    core_edge_time = $realtime;
  end

  always @(clk_axi_out) begin
    if ($realtime - axi_edge_time < 0.9ns && axi_edge_time > 0 && ref_rst_n && ref_up)
      fail($sformatf("clk_axi_out pulse of %0.3f ns", ($realtime - axi_edge_time) / 1ns));
    axi_edge_time = $realtime;
  end

  // longest pause of the core clock, for the relock sequence

  realtime core_rise_time = 0;
  realtime core_pause = 0;
  realtime core_period = 0;

  always @(posedge clk_core_out) begin
    core_period = $realtime - core_rise_time;
    if (core_rise_time > 0 && core_period > core_pause)
      core_pause = core_period;
    core_rise_time = $realtime;
  end

  realtime axi_rise_time = 0;
  realtime axi_period = 0;

  always @(posedge clk_axi_out) begin
    axi_period = $realtime - axi_rise_time;
    axi_rise_time = $realtime;
  end

  // frame origin, AXI edges and write responses, for the RATE_FLOW response time
  // The slices end their walks together, so the first cycle with ingress_ready high after a reset
  // fixes the frames of every slice.

  int ready_cycle = -1;
  int axi_edge_at [4096];
  int bvalid_rise = -1;
  bit bvalid_before = 1'b0;
  int axi_reset_cycle = -100000;
  bit read_active = 1'b0;
  int rate_checked = 0;

  always @(negedge clk_core_out) begin
    if (!core_rst_n || !ref_rst_n || edge_count == 0)
      ready_cycle = -1;
    else if (ready_cycle < 0 && ingress_ready === 1'b1)
      ready_cycle = edge_count;
  end

  // AXI edges are kept by a core edge count that no reset clears, so that no mark outlives a reset
  always @(posedge clk_axi_out) begin
    #(1ps);
    axi_edge_at[edge_total % 4096] = edge_total;
    if (axi_bvalid === 1'b1 && !bvalid_before)
      bvalid_rise = edge_count;
    bvalid_before = axi_bvalid === 1'b1;
  end

  function automatic bit frame_start(input int cycle, input int origin);
    return cycle >= origin && (cycle - origin) % 2 == 0;
  endfunction

  // Frame 507 of a period belongs to the scrub only in the 64th, 128th or later multiple of 64 of the periods in a
  // row whose frames up to frame 506 all carried a descriptor or rate write of one flow-state bank. The bench knows
  // that only while it fills slice 1 with descriptors of one bank, from the period that starts in scrub_fill_from to
  // scrub_fill_to, and no other run keeps a slice that busy with one bank for a whole period.
  int scrub_fill_from = -1;
  int rate_behind_scrub = 0;
  int scrub_fill_to = -1;
  int rate_taken_last = 0;

  function automatic bit scrub_frame(input int cycle, input int origin);
    int start;
    if ((cycle - origin) % SCRUB_PERIOD / 2 != SCRUB_LAST_FRAME)
      return 1'b0;
    start = cycle - (cycle - origin) % SCRUB_PERIOD;
    return scrub_fill_from >= 0 && scrub_fill_from <= start && scrub_fill_to >= cycle
           && ((start - scrub_fill_from) / SCRUB_PERIOD + 1) % SCRUB_HOLD_PERIODS == 0;
  endfunction

  // commit in the first frame from taken + 7 that is not the scrub's; axi_bvalid rises at the
  // second AXI edge from commit + 5
  task automatic check_rate_response(input int taken, input int origin);
    int commit;
    int credit;
    int expected;
    int edges;
    rate_taken_last = taken;
    commit = taken + RATE_ISSUE_CYCLES;
    while (!frame_start(commit, origin) || scrub_frame(commit, origin)) begin
      rate_behind_scrub += int'(frame_start(commit, origin));
      commit++;
    end
    credit = commit + RATE_CREDIT_CYCLES;
    expected = credit;
    edges = 0;
    while (edges < 2 && expected < credit + 8) begin
      if (axi_edge_at[(expected + edge_total - edge_count) % 4096] == expected + edge_total - edge_count)
        edges++;
      if (edges < 2)
        expected++;
    end
    rate_checked++;
    if (bvalid_rise != expected)
      fail($sformatf("RATE_FLOW write taken in cycle %0d (frames from %0d): axi_bvalid rose in cycle %0d, expected %0d",
                     taken, origin, bvalid_rise, expected));
  endtask

  // AXI4-Lite master

  int axi_timeout_cycles = 4000;
  int response_cycle = 0;
  bit axi_stall = 1'b0;
  bit write_active = 1'b0;

  // The payload of a channel is scrambled while its valid is low. The generator is the bench's own, so that the
  // random traffic of every run stays as it was.
  logic [31:0] scramble_state = 32'h1234_5678;

  function automatic logic [31:0] scramble();
    scramble_state = scramble_state * 32'd1664525 + 32'd1013904223;
    return scramble_state;
  endfunction

  always @(posedge clk_axi_out) begin
    #(DRIVE + 1ps);
    if (!axi_awvalid)
      axi_awaddr = 12'(scramble() >> 7);
    if (!axi_wvalid) begin
      axi_wdata = scramble();
      axi_wstrb = 4'(scramble() >> 13);
    end
    if (!axi_arvalid)
      axi_araddr = 12'(scramble() >> 9);
  end

  // a response is valid only while its transaction is outstanding, judged from the first reset of both domains on,
  // since a gate-level start leaves the response registers at any value until a reset has acted
  bit axi_reset_seen = 1'b0;
  bit ref_reset_seen = 1'b0;

  always @(negedge axi_rst_n)
    axi_reset_seen = 1'b1;

  always @(negedge ref_rst_n)
    ref_reset_seen = 1'b1;

  always @(negedge clk_axi_out) begin
    if (axi_reset_seen && ref_reset_seen && axi_rst_n && ref_rst_n) begin
      if (axi_bvalid === 1'b1 && !write_active)
        fail("axi_bvalid high with no write outstanding");
      if (axi_rvalid === 1'b1 && !read_active)
        fail("axi_rvalid high with no read outstanding");
    end
  end

  task automatic axi_step();
    @(posedge clk_axi_out);
    #(DRIVE);
  endtask

  // each channel has one process, so that the bus code exists once
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    int ticket;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int write_ticket = 0;
  int write_done = -1;
  int read_ticket = 0;
  int read_done = -1;
  logic [1:0] write_result;
  bit write_result_lost;
  logic [31:0] read_result;
  logic [1:0] read_result_response;
  bit read_result_lost;
  event write_posted;
  event write_finished;
  event read_posted;
  event read_finished;

  // order: 0 address and data together, 1 address first, 2 data first
  initial begin : axi_write_channel
    axi_request_t request;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit lost;
    logic [1:0] response;
    int waited;
    int epoch;
    int taken;
    int origin;
    int core_at;
    bit read_seen;
    logic [1:0] held_response;
    int stall;
    forever begin
      while (write_requests.size() == 0)
        @(write_posted);
      request = write_requests.pop_front();
      write_active = 1'b1;
      epoch = axi_epoch;
      lost = 1'b0;
      response = 2'bxx;
      axi_step();
      address_done = 1'b0;
      data_done = 1'b0;
      axi_awaddr = request.address;
      axi_wdata = request.data;
      axi_wstrb = request.strobe;
      axi_awvalid = (request.order != 2);
      axi_wvalid = (request.order != 1);
      axi_bready = !axi_stall;
      waited = 0;
      read_seen = read_active;
      while (!(address_done && data_done)) begin
        @(negedge clk_axi_out);
        address_fire = axi_awvalid && axi_awready === 1'b1;
        data_fire = axi_wvalid && axi_wready === 1'b1;
        axi_step();
        if (epoch != axi_epoch) begin
          lost = 1'b1;
          break;
        end
        if (address_fire) begin
          axi_awvalid = 1'b0;
          address_done = 1'b1;
        end
        if (data_fire) begin
          axi_wvalid = 1'b0;
          data_done = 1'b1;
        end
        if (address_done && !data_done) begin
          axi_wdata = request.data;
          axi_wstrb = request.strobe;
          axi_wvalid = 1'b1;
        end
        if (data_done && !address_done) begin
          axi_awaddr = request.address;
          axi_awvalid = 1'b1;
        end
        read_seen |= read_active;
        waited++;
        if (waited > axi_timeout_cycles) begin
          fail($sformatf("AXI write to %h not accepted", request.address));
          lost = 1'b1;
          break;
        end
      end
      taken = edge_count;
      origin = ready_cycle - FRAME_ORIGIN_BEFORE_READY;
      core_at = core_epoch;
      stall = -1;
      while (!lost) begin
        @(negedge clk_axi_out);
        read_seen |= read_active;
        if (stall >= 0 && (axi_bvalid !== 1'b1 || axi_bresp !== held_response))
          fail("axi_bvalid dropped or axi_bresp changed while axi_bready was low");
        if (axi_bvalid === 1'b1 && axi_bready) begin
          response = axi_bresp;
          @(posedge clk_axi_out);
          response_cycle = edge_count + 1;
          #(DRIVE);
          break;
        end
        if (axi_bvalid === 1'b1 && stall < 0) begin
          held_response = axi_bresp;
          stall = 1 + int'(scramble() >> 30);
        end
        axi_step();
        if (stall > 0)
          stall--;
        if (stall == 0)
          axi_bready = 1'b1;
        if (epoch != axi_epoch) begin
          lost = 1'b1;
          break;
        end
        waited++;
        if (waited > axi_timeout_cycles) begin
          fail($sformatf("AXI write to %h got no response", request.address));
          lost = 1'b1;
          break;
        end
      end
      if (!lost && response === OKAY && request.address == A_RATE_FLOW && ready_cycle > 0
          && core_at == core_epoch && !read_seen && taken - axi_reset_cycle > 64)
        check_rate_response(taken, origin);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      write_active = 1'b0;
      write_result = response;
      write_result_lost = lost;
      write_done = request.ticket;
      ->write_finished;
    end
  end

  initial begin : axi_read_channel
    axi_request_t request;
    bit address_fire;
    bit lost;
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    int epoch;
    logic [31:0] held_data;
    logic [1:0] held_response;
    int stall;
    forever begin
      while (read_requests.size() == 0)
        @(read_posted);
      request = read_requests.pop_front();
      read_active = 1'b1;
      epoch = axi_epoch;
      lost = 1'b0;
      data = 'x;
      response = 2'bxx;
      axi_step();
      axi_araddr = request.address;
      axi_arvalid = 1'b1;
      axi_rready = !axi_stall;
      waited = 0;
      while (1) begin
        @(negedge clk_axi_out);
        address_fire = axi_arready === 1'b1;
        axi_step();
        if (epoch != axi_epoch) begin
          lost = 1'b1;
          break;
        end
        if (address_fire) begin
          axi_arvalid = 1'b0;
          break;
        end
        waited++;
        if (waited > axi_timeout_cycles) begin
          fail($sformatf("AXI read of %h not accepted", request.address));
          lost = 1'b1;
          break;
        end
      end
      stall = -1;
      while (!lost) begin
        @(negedge clk_axi_out);
        if (stall >= 0 && (axi_rvalid !== 1'b1 || axi_rdata !== held_data || axi_rresp !== held_response))
          fail("axi_rvalid dropped or axi_rdata or axi_rresp changed while axi_rready was low");
        if (axi_rvalid === 1'b1 && axi_rready) begin
          data = axi_rdata;
          response = axi_rresp;
          axi_step();
          break;
        end
        if (axi_rvalid === 1'b1 && stall < 0) begin
          held_data = axi_rdata;
          held_response = axi_rresp;
          stall = 1 + int'(scramble() >> 30);
        end
        axi_step();
        if (stall > 0)
          stall--;
        if (stall == 0)
          axi_rready = 1'b1;
        if (epoch != axi_epoch) begin
          lost = 1'b1;
          break;
        end
        waited++;
        if (waited > axi_timeout_cycles) begin
          fail($sformatf("AXI read of %h got no data", request.address));
          lost = 1'b1;
          break;
        end
      end
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      read_result = data;
      read_result_response = response;
      read_result_lost = lost;
      read_active = 1'b0;
      read_done = request.ticket;
      ->read_finished;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, output logic [1:0] response,
                           output bit lost);
    axi_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.ticket = write_ticket;
    write_ticket++;
    write_requests.push_back(request);
    ->write_posted;
    while (write_done != request.ticket)
      @(write_finished);
    response = write_result;
    lost = write_result_lost;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit lost);
    axi_request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.order = 0;
    request.ticket = read_ticket;
    read_ticket++;
    read_requests.push_back(request);
    ->read_posted;
    while (read_done != request.ticket)
      @(read_finished);
    data = read_result;
    response = read_result_response;
    lost = read_result_lost;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input logic [3:0] strobe = 4'hF,
                              input int order = 0);
    logic [1:0] response;
    bit lost;
    axi_write(address, data, strobe, order, response, lost);
    if (lost)
      fail($sformatf("write to %h lost", address));
    else if (response !== expected)
      fail($sformatf("write to %h: response %0d, expected %0d", address, response, expected));
    if (!lost && response === OKAY) begin
      if (address == A_TIME_INCR)
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            time_incr_register[8 * b +: 8] = data[8 * b +: 8];
      if (address == A_RATE_TIME)
        for (int b = 0; b < 3; b++)
          if (strobe[b])
            rate_staged[8 * b +: 8] = data[8 * b +: 8];
      if (address == A_PLL_DIV && strobe[0])
        pll_div_register[7:0] = data[7:0];
      if (address == A_PLL_DIV && strobe[1])
        pll_div_register[11:8] = data[11:8];
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF,
                             input logic [1:0] response_expected = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    axi_read(address, data, response, lost);
    if (lost)
      fail($sformatf("read of %h lost", address));
    else if (response !== response_expected)
      fail($sformatf("read of %h: response %0d, expected %0d", address, response,
                     response_expected));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Every register against the bench's copy, in an order that puts a read of nonzero data ahead of each read that
  // must return 0.
  task automatic check_registers(input logic [31:0] status = 32'h3, input logic [31:0] status_mask = 32'hFFFF_FFFF);
    read_expect(A_RATE_TIME, {8'd0, rate_staged});
    read_expect(A_ID, ID_VALUE);
    read_expect(A_RATE_FLOW, 32'h0);
    read_expect(A_TIME_INCR, time_incr_register);
    read_expect(12'h00C, 32'h0, 32'hFFFF_FFFF, DECERR);
    read_expect(A_PLL_DIV, pll_div_register);
    read_expect(A_STATUS, status, status_mask);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit lost;
    axi_read(address, data, response, lost);
    if (lost || response !== OKAY)
      fail($sformatf("read of %h failed, response %0d", address, response));
  endtask

  // a rate write widens the flow's per-byte time until its response
  task automatic rate_write(input logic [11:0] flow, input logic [23:0] rate,
                            output logic [1:0] response, output bit lost);
    logic [23:0] old_low;
    logic [23:0] old_high;
    if (rate_staged !== rate)
      write_expect(A_RATE_TIME, {8'd0, rate}, OKAY);
    old_low = rate_low[flow];
    old_high = rate_high[flow];
    if (rate < rate_low[flow])
      rate_low[flow] = rate;
    if (rate > rate_high[flow])
      rate_high[flow] = rate;
    axi_write(A_RATE_FLOW, {20'd0, flow}, 4'hF, 0, response, lost);
    if (!lost && response === OKAY) begin
      rate_low[flow] = rate;
      rate_high[flow] = rate;
    end else if (!lost) begin
      rate_low[flow] = old_low;
      rate_high[flow] = old_high;
    end
  endtask

  task automatic set_rate(input logic [11:0] flow, input logic [23:0] rate);
    logic [1:0] response;
    bit lost;
    rate_write(flow, rate, response, lost);
    if (lost || response !== OKAY)
      fail($sformatf("rate write to flow %h failed, response %0d", flow, response));
  endtask

  // resets

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    @(posedge clk_core_out);
    #(DRIVE);
    core_rst_n = 1'b0;
    void_outstanding();
    #(10ps);
    if (ingress_ready !== 1'b0 || egress_valid !== 1'b0)
      fail("ingress_ready or egress_valid not low at once after core_rst_n fell");
    repeat (cycles) @(posedge clk_core_out);
    #(DRIVE);
    time_incr_active = time_incr_register;
    origin_slack = 0;
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles = AXI_RESET_CYCLES);
    @(posedge clk_axi_out);
    #(DRIVE);
    axi_rst_n = 1'b0;
    axi_epoch++;
    axi_reset_cycle = edge_count;
    rate_staged = '0;
    #(10ps);
    if (!axi_outputs_low())
      fail("an AXI ready or valid output is not low at once after axi_rst_n fell");
    repeat (cycles) @(posedge clk_axi_out);
    #(DRIVE);
    axi_rst_n = 1'b1;
  endtask

  task automatic ref_reset(input int cycles = REF_RESET_CYCLES);
    @(posedge ref_clk);
    #(DRIVE);
    ref_rst_n = 1'b0;
    void_outstanding();
    axi_epoch++;
    rate_staged = '0;
    time_incr_register = TIME_INCR_RESET;
    pll_div_register = PLL_DIV_RESET;
    #(10ps);
    if (!axi_outputs_low() || ingress_ready !== 1'b0 || egress_valid !== 1'b0)
      fail("a handshake output is not low at once after ref_rst_n fell");
    repeat (cycles) @(posedge ref_clk);
    #(DRIVE);
    time_incr_active = time_incr_register;
    origin_slack = REF_ORIGIN_SLACK;
    ref_rst_n = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core_out);
    #(DRIVE);
  endtask

  task automatic wait_ready(input int limit = 2000);
    int waited;
    waited = 0;
    while (ingress_ready !== 1'b1) begin
      @(negedge clk_core_out);
      waited++;
      if (waited > limit) begin
        fail("ingress_ready did not rise after reset");
        return;
      end
    end
    @(posedge clk_core_out);
    #(DRIVE);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int tries;
    wait_ready();
    tries = 0;
    do begin
      read_value(A_STATUS, status);
      tries++;
    end while (status[1] !== 1'b1 && tries < 50);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS %h after initialization, lock and core_ready expected", status));
  endtask

  // the bench waits for every accepted descriptor and then reads the counters
  task automatic drain(input int limit_cycles);
    int waited;
    waited = 0;
    while ((outstanding > 0 || ingress_busy) && waited < limit_cycles) begin
      @(posedge clk_core_out);
      waited++;
    end
    #(DRIVE);
    if (outstanding > 0 || ingress_busy) begin
      fail($sformatf("%0d descriptors not sent %0d cycles after the last was offered", outstanding,
                     limit_cycles));
      report_outstanding();
    end
    wait_core(20);
  endtask

  task automatic report_outstanding();
    int shown;
    shown = 0;
    for (int index = 0; index < sb_count && shown < 8; index++)
      if (sb_state[index] == PENDING) begin
        $display("  outstanding %h accepted cycle %0d departure %0d..%0d ns", sb_desc[index],
                 sb_accept[index], sb_low[index] >> 8, sb_high[index] >> 8);
        shown++;
      end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_expect(A_INGRESS_COUNT, ingress_total);
    read_expect(A_EGRESS_COUNT, egress_total);
    for (int s = 0; s < 4; s++) begin
      read_expect(A_SLICE + 12'(16 * s), accepted[s]);
      read_expect(A_SLICE + 12'(16 * s + 4), sent[s]);
      read_value(A_SLICE + 12'(16 * s + 8), value);
      if (value < coarse_certain[s] || value > coarse_possible[s])
        fail($sformatf("slice %0d MIGRATE %0d, expected %0d to %0d", s, value, coarse_certain[s],
                       coarse_possible[s]));
      read_value(A_SLICE + 12'(16 * s + 12), value);
      if (value < clamp_certain[s] || value > clamp_possible[s])
        fail($sformatf("slice %0d CLAMP %0d, expected %0d to %0d", s, value, clamp_certain[s],
                       clamp_possible[s]));
    end
    $display("counters: ingress %0d egress %0d, per slice %0d %0d %0d %0d", ingress_total,
             egress_total, accepted[0], accepted[1], accepted[2], accepted[3]);
  endtask

  // the resets fall after time zero, so that every asynchronous reset sees an edge
  task automatic start_up();
    #(1ps);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    fork
      begin
        #(16 * 1.111ns);
        core_rst_n = 1'b1;
      end
      begin
        #(8 * 2.222ns);
        axi_rst_n = 1'b1;
      end
      begin
        repeat (REF_RESET_CYCLES) @(posedge ref_clk);
        #(DRIVE);
        ref_rst_n = 1'b1;
      end
    join
    time_incr_active = TIME_INCR_RESET;
    origin_slack = REF_ORIGIN_SLACK;
    wait_core_ready();
  endtask

  task automatic fresh_core(input logic [31:0] time_incr);
    if (time_incr !== time_incr_register)
      write_expect(A_TIME_INCR, time_incr, OKAY);
    core_reset();
    wait_core_ready();
  endtask

  // random traffic

  logic [11:0] traffic_flows [$];
  int traffic_remaining = 0;
  int traffic_gap_percent = 0;
  bit traffic_balanced = 1'b0;

  function automatic logic [15:0] random_length();
    int pick;
    pick = $urandom_range(99);
    if (pick < 40)
      return 16'(64 + $urandom_range(64));
    if (pick < 80)
      return 16'(128 + $urandom_range(1372));
    return 16'(1500);
  endfunction

  initial begin : traffic_generator
    int turn;
    logic [11:0] flow;
    int tries;
    turn = 0;
    forever begin
      @(posedge clk_core_out);
      #(DRIVE + 10ps);
      while (traffic_remaining > 0 && ingress_queue.size() < 2 && traffic_flows.size() > 0) begin
        tries = 0;
        do begin
          flow = traffic_flows[$urandom_range(traffic_flows.size() - 1)];
          tries++;
        end while (traffic_balanced && flow[11:10] != 2'(turn) && tries < 64);
        turn++;
        if (traffic_gap_percent > 0 && $urandom_range(99) < traffic_gap_percent)
          send(make_desc(flow, random_length()), edge_count + 1 + $urandom_range(3));
        else
          send(make_desc(flow, random_length()), 0);
        traffic_remaining--;
      end
    end
  end

  task automatic traffic_wait();
    while (traffic_remaining > 0 || ingress_busy)
      wait_core(1);
  endtask

  task automatic configure_flows(input int per_slice, input int paced_per_slice,
                                 input logic [23:0] rate);
    traffic_flows.delete();
    for (int s = 0; s < 4; s++)
      for (int f = 0; f < per_slice; f++) begin
        traffic_flows.push_back(12'((s << 10) | (f + 16)));
        if (f < paced_per_slice)
          set_rate(12'((s << 10) | (f + 16)), rate + 24'(f * 700));
      end
  endtask

  // vector player

  logic [63:0] vector [VECTOR_WORDS];
  int latency_figure = -1;

  function automatic logic [63:0] field(input int record, input int word);
    return vector[8 * record + word];
  endfunction

  task automatic play_case(inout int record);
    logic [63:0] word;
    int op;
    int start;
    int drain_by;
    int counts [4][5];
    bit counts_seen;
    int case_id;
    ingress_item_t item;
    int first_record;
    logic [31:0] value;

    start = int'(field(record, 1));
    case_id = int'(field(record, 5));
    fresh_core(field(record, 2));
    slack_cycles = int'(field(record, 3));
    record++;
    while (int'(field(record, 0) & 64'hFF) == OP_RATE) begin
      set_rate(field(record, 2), field(record, 3));
      record++;
    end
    if (edge_count >= start - 4)
      fail($sformatf("case %0d: set-up ended in cycle %0d, the case starts in %0d", case_id,
                     edge_count, start));
    first_record = record;
    counts_seen = 1'b0;
    while (1) begin
      word = field(record, 0);
      op = int'(word & 64'hFF);
      if (op == OP_DESC) begin
        item.desc = field(record, 2);
        item.not_before = int'(field(record, 1));
        item.model_low = field(record, 3);
        item.model_high = field(record, 4);
        item.deadline = int'(field(record, 5));
        item.due = int'(field(record, 6));
        item.advance = int'(field(record, 7));
        item.flags = int'(word >> 8);
        item.from_vector = 1'b1;
        ingress_queue.push_back(item);
        ingress_busy = 1'b1;
      end else if (op == OP_EGRESS) begin
        egress_schedule_cycle.push_back(int'(field(record, 1)));
        egress_schedule_ready.push_back(field(record, 2) != 0);
      end else if (op == OP_COUNT) begin
        for (int w = 0; w < 5; w++)
          counts[int'(field(record, 2))][w] = int'(field(record, 3 + w));
        counts_seen = 1'b1;
      end else if (op == OP_END) begin
        drain_by = int'(field(record, 1));
        record++;
        break;
      end else begin
        fail($sformatf("bad vector record %0d, op %0d", record, op));
        record++;
        return;
      end
      record++;
    end

    while ((outstanding > 0 || ingress_busy || egress_schedule_cycle.size() > 0) &&
           edge_count < drain_by)
      wait_core(1);
    if (outstanding > 0 || ingress_busy) begin
      fail($sformatf("case %0d: %0d descriptors not sent by cycle %0d", case_id, outstanding,
                     drain_by));
      report_outstanding();
    end
    egress_schedule_cycle.delete();
    egress_schedule_ready.delete();
    egress_hold = 1'b0;
    wait_core(20);
    check_counters();
    if (counts_seen && notes_late == 0)
      for (int s = 0; s < 4; s++) begin
        if (accepted[s] != counts[s][0])
          fail($sformatf("case %0d slice %0d: %0d accepted, the model has %0d", case_id, s,
                         accepted[s], counts[s][0]));
        read_value(A_SLICE + 12'(16 * s + 8), value);
        if (value < counts[s][1] || value > counts[s][2])
          fail($sformatf("case %0d slice %0d: MIGRATE %0d, the model has %0d to %0d", case_id, s,
                         value, counts[s][1], counts[s][2]));
        read_value(A_SLICE + 12'(16 * s + 12), value);
        if (value < counts[s][3] || value > counts[s][4])
          fail($sformatf("case %0d slice %0d: CLAMP %0d, the model has %0d to %0d", case_id, s,
                         value, counts[s][3], counts[s][4]));
      end
    $display("case %0d done in cycle %0d, %0d descriptors, %0d accepted late", case_id, edge_count,
             ingress_total, notes_late);
    notes_late = 0;
  endtask

  string case_directory = "tests/cases";

  task automatic play_file(input string name);
    int record;
    string path;
    path = {case_directory, "/", name};
    for (int index = 0; index < VECTOR_WORDS; index++)
      vector[index] = '0;
    $readmemh(path, vector);
    record = 0;
    if (int'(field(0, 0) & 64'hFF) != OP_CASE)
      fail($sformatf("no case in %s", path));
    while (int'(field(record, 0) & 64'hFF) == OP_CASE)
      play_case(record);
    if (field(record, 0) != 0)
      fail($sformatf("%s: record %0d is not a case", path, record));
  endtask

  // latency figure

  task automatic latency_report();
    int through_min;
    int worst;
    int through;
    int after_due;
    int slot_due;
    through_min = 1 << 30;
    worst = -1;
    for (int index = 0; index < sb_count; index++)
      if ((sb_flags[index] & FLAG_LATENCY) != 0 && sb_state[index] == SENT)
        if (sb_egress[index] - sb_accept[index] < through_min)
          through_min = sb_egress[index] - sb_accept[index];
    for (int index = 0; index < sb_count; index++) begin
      if ((sb_flags[index] & FLAG_LATENCY) == 0)
        continue;
      if (slot_start(sb_low[index]) != slot_start(sb_high[index]))
        fail($sformatf("latency descriptor %h: slot not fixed by its bounds", sb_desc[index]));
      slot_due = first_cycle_at(slot_start(sb_low[index]));
      if (slot_due != sb_due[index])
        fail($sformatf("latency descriptor %h: due cycle %0d, the model has %0d", sb_desc[index],
                       slot_due, sb_due[index]));
      if (sb_state[index] != SENT)
        continue;
      through = sb_egress[index] - sb_accept[index];
      after_due = sb_egress[index] - slot_due;
      $display("latency advance %0d accepted %0d due %0d sent %0d due_to_egress %0d ingress_to_egress %0d",
               sb_advance[index], sb_accept[index], slot_due, sb_egress[index], after_due, through);
      if (through > through_min + 2 && after_due > worst)
        worst = after_due;
    end
    latency_figure = worst;
    $display("FIGURE due_to_egress_cycles %0d", worst);
    if (worst < 0)
      fail("no latency descriptor was placed ahead of its slot");
    else if (worst > 10)
      fail($sformatf("due_to_egress_cycles %0d is over the ten-cycle bound", worst));
  endtask

  // tests

  task automatic test_workload();
    int window_start;
    int window_end;
    int ingress_start;
    int egress_start;
    int far_flow;
    int window_cycles;
    window_cycles = 8000;
    void'($value$plusargs("window=%d", window_cycles));
    configure_flows(12, 4, 24'd1311);
    for (int s = 0; s < 4; s++)
      set_rate(12'((s << 10) | 1000), 24'h020000);
    for (int s = 0; s < 4; s++) begin
      far_flow = (s << 10) | 1000;
      send(make_desc(12'(far_flow), 16'd8400), 0);
    end
    for (int k = 0; k < 15; k++)
      for (int s = 0; s < 4; s++)
        send(make_desc(12'((s << 10) | 1000), 16'd64), 0);
    traffic_balanced = 1'b1;
    traffic_remaining = window_cycles + 3000;
    wait_core(1500);
    window_start = edge_count;
    ingress_start = ingress_total;
    egress_start = egress_total;
    wait_core(window_cycles);
    window_end = edge_count;
    $display("FIGURE ingress_per_kcycle %0d",
             (ingress_total - ingress_start) * 1000 / (window_end - window_start));
    $display("FIGURE egress_per_kcycle %0d",
             (egress_total - egress_start) * 1000 / (window_end - window_start));
    if ((ingress_total - ingress_start) * 1000 / (window_end - window_start) < 990 ||
        (egress_total - egress_start) * 1000 / (window_end - window_start) < 990)
      $display("NOTE throughput under the goal of 990 per 1,000 cycles");
    traffic_wait();
    drain(24000);
    check_counters();
    $display("FIGURE cycles %0d", edge_count);
  endtask

  task automatic test_latency();
    play_file("latency.hex");
    latency_report();
    egress_order();
  endtask

  task automatic background_traffic(input int count);
    traffic_gap_percent = 50;
    traffic_balanced = 1'b0;
    traffic_remaining = count;
  endtask

  task automatic stop_traffic();
    traffic_remaining = 0;
    traffic_wait();
  endtask

  task automatic test_reset_alone();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    egress_mode = 1;
    egress_percent = 80;
    configure_flows(6, 2, 24'd6000);
    write_expect(A_RATE_TIME, 32'h0000_1234, OKAY);

    // core reset with an access straight after it
    background_traffic(100000);
    wait_core(600 + $urandom_range(200));
    core_reset();
    fork
      begin
        logic [31:0] read_data;
        logic [1:0] read_response;
        bit read_lost;
        axi_read(A_INGRESS_COUNT, read_data, read_response, read_lost);
        if (read_lost || read_response !== SLVERR || read_data !== 32'h0)
          fail($sformatf("counter read while initializing: response %0d, data %h, SLVERR and 0 expected",
                         read_response, read_data));
        read_expect(A_STATUS, 32'h1, 32'h3);
      end
    join
    wait_core(900);
    stop_traffic();
    drain(4000);
    check_counters();
    check_registers();

    // AXI reset in the middle of a transfer
    background_traffic(100000);
    wait_core(200);
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          axi_read(A_EGRESS_COUNT, data, response, lost);
          if (lost)
            break;
        end
      end
      begin
        wait_core(10 + $urandom_range(30));
        axi_reset();
        read_expect(A_ID, ID_VALUE);
      end
    join
    check_registers();
    wait_core(400);
    stop_traffic();
    drain(4000);
    check_counters();

    // reference reset
    background_traffic(100000);
    wait_core(300 + $urandom_range(100));
    ref_reset();
    read_expect(A_ID, ID_VALUE);
    check_registers(32'h0, 32'hFFFF_FFFE);
    wait_core_ready();
    configure_flows(6, 2, 24'd6000);
    background_traffic(100000);
    wait_core(600);
    stop_traffic();
    drain(4000);
    check_counters();
  endtask

  task automatic all_resets_together();
    @(posedge clk_core_out);
    #(DRIVE);
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    void_outstanding();
    axi_epoch++;
    rate_staged = '0;
    time_incr_register = TIME_INCR_RESET;
    pll_div_register = PLL_DIV_RESET;
    #(10ps);
    if (!axi_outputs_low() || ingress_ready !== 1'b0 || egress_valid !== 1'b0)
      fail("a handshake output is not low at once after all resets fell");
    fork
      begin
        #(CORE_RESET_CYCLES * 1.111ns + $urandom_range(40) * 1ns);
        core_rst_n = 1'b1;
      end
      begin
        #(AXI_RESET_CYCLES * 2.222ns + $urandom_range(40) * 1ns);
        axi_rst_n = 1'b1;
      end
      begin
        repeat (REF_RESET_CYCLES) @(posedge ref_clk);
        #(DRIVE);
        ref_rst_n = 1'b1;
      end
    join
    time_incr_active = TIME_INCR_RESET;
    origin_slack = REF_ORIGIN_SLACK;
  endtask

  task automatic test_reset_all();
    egress_mode = 1;
    egress_percent = 90;
    for (int round = 0; round < 3; round++) begin
      configure_flows(4, 2, 24'd3000);
      background_traffic(100000);
      wait_core(300 + $urandom_range(500));
      all_resets_together();
      read_expect(A_ID, ID_VALUE);
      check_registers(32'h0, 32'hFFFF_FFFE);
      wait_core_ready();
      configure_flows(4, 2, 24'd3000);
      wait_core(400);
      stop_traffic();
      drain(4000);
      check_counters();
    end
  endtask

  // a rate write, and a reset in one cycle of its crossing
  task automatic rate_write_with_reset(input logic [11:0] flow, input logic [23:0] rate,
                                       input int delay_cycles, input bit axi_side);
    logic [1:0] response;
    bit lost;
    logic [23:0] old_rate;
    old_rate = rate_low[flow];
    if (rate_staged !== rate)
      write_expect(A_RATE_TIME, {8'd0, rate}, OKAY);
    fork
      begin
        rate_write(flow, rate, response, lost);
        if (!axi_side && lost)
          fail("rate write lost over a core reset");
        if (!lost && response !== OKAY && response !== SLVERR)
          fail($sformatf("rate write over a reset: response %0d", response));
      end
      begin
        @(posedge clk_axi_out);
        #(DRIVE);
        wait_core(delay_cycles);
        if (axi_side)
          axi_reset();
        else
          core_reset();
      end
    join
    if (!axi_side) begin
      wait_core_ready();
      rate_low[flow] = '0;
      rate_high[flow] = rate;
    end
  endtask

  task automatic test_reset_xfer();
    logic [1:0] response;
    bit lost;
    int issue;
    int span;
    logic [11:0] flow;
    egress_mode = 0;
    flow = 12'h405;
    set_rate(flow, 24'h010000);
    write_expect(A_RATE_TIME, 32'h0000_8000, OKAY);
    issue = edge_count;
    rate_write(flow, 24'h008000, response, lost);
    span = response_cycle - issue;
    $display("rate write: %0d core cycles from the first AXI cycle to the response", span);
    if (span < 2 || span > 400) begin
      fail($sformatf("rate write took %0d cycles", span));
      span = 40;
    end
    for (int delay = 0; delay <= span + 2; delay++) begin
      rate_write_with_reset(flow, (delay % 2) ? 24'h010000 : 24'h030000, delay, 1'b0);
      send(make_desc(flow, 16'd500), 0);
      traffic_wait();
      wait_core(40);
      set_rate(flow, 24'h020000);
      send(make_desc(flow, 16'd500), edge_count + 2);
      traffic_wait();
      drain(4000);
    end
    check_counters();
    for (int delay = 0; delay <= span + 2; delay++) begin
      rate_write_with_reset(flow, (delay % 2) ? 24'h010000 : 24'h030000, delay, 1'b1);
      read_expect(A_ID, ID_VALUE);
      read_expect(A_STATUS, 32'h3, 32'h7);
      send(make_desc(flow, 16'd500), 0);
      traffic_wait();
      wait_core(40);
      set_rate(flow, 24'h005000);
      send(make_desc(flow, 16'd500), edge_count + 2);
      traffic_wait();
      drain(4000);
    end
    check_counters();
  endtask

  task automatic test_axi_regs();
    logic [1:0] response;
    logic [31:0] data;
    bit lost;
    egress_mode = 0;
    axi_stall = 1'b1;
    check_registers();
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 4; k++)
        read_expect(A_SLICE + 12'(16 * s + 4 * k), 32'h0);
    read_expect(A_INGRESS_COUNT, 32'h0);
    read_expect(A_EGRESS_COUNT, 32'h0);

    // byte strobes, with the core idle and every register read after each write
    write_expect(A_TIME_INCR, 32'hA1B2_C3D4, OKAY);
    check_registers();
    write_expect(A_TIME_INCR, 32'h1122_3344, OKAY, 4'b0101);
    read_expect(A_TIME_INCR, 32'hA122_C344);
    check_registers();
    write_expect(A_TIME_INCR, 32'h5566_7788, OKAY, 4'b1000, 1);
    read_expect(A_TIME_INCR, 32'h5522_C344);
    check_registers();
    write_expect(A_TIME_INCR, TIME_INCR_RESET, OKAY, 4'hF, 2);
    check_registers();
    write_expect(A_RATE_TIME, 32'h00AB_CDEF, OKAY);
    check_registers();
    write_expect(A_RATE_TIME, 32'h0012_3456, OKAY, 4'b0010);
    read_expect(A_RATE_TIME, 32'h00AB_34EF);
    check_registers();
    write_expect(A_RATE_TIME, 32'h0077_0000, OKAY, 4'b0100, 2);
    read_expect(A_RATE_TIME, 32'h0077_34EF);
    check_registers();

    // read-only, write-only and unmapped addresses
    write_expect(A_ID, 32'h0, SLVERR);
    check_registers();
    write_expect(A_STATUS, 32'hFFFF_FFFF, SLVERR);
    check_registers();
    write_expect(A_INGRESS_COUNT, 32'h1234, SLVERR);
    write_expect(A_SLICE + 12'h14, 32'h1234, SLVERR);
    check_registers();
    read_expect(A_INGRESS_COUNT, 32'h0);
    read_expect(A_SLICE + 12'h14, 32'h0);
    read_expect(12'h00C, 32'h0, 32'hFFFF_FFFF, DECERR);
    read_expect(12'h018, 32'h0, 32'hFFFF_FFFF, DECERR);
    read_expect(12'h024, 32'h0, 32'hFFFF_FFFF, DECERR);
    read_expect(12'h0FC, 32'h0, 32'hFFFF_FFFF, DECERR);
    read_expect(12'h148, 32'h0, 32'hFFFF_FFFF, DECERR);
    read_expect(12'h800, 32'h0, 32'hFFFF_FFFF, DECERR);
    read_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, DECERR);
    write_expect(12'h00C, 32'h1, DECERR);
    write_expect(12'h148, 32'h1, DECERR, 4'hF, 1);
    write_expect(12'hFFC, 32'h1, DECERR, 4'hF, 2);
    check_registers();

    // a read and a write pending together: the write goes first
    fork
      write_expect(A_TIME_INCR, 32'h0123_4567, OKAY);
      begin
        axi_read(A_TIME_INCR, data, response, lost);
        if (lost || response !== OKAY || data !== 32'h0123_4567)
          fail($sformatf("read beside a write returned %h, response %0d", data, response));
      end
    join
    write_expect(A_TIME_INCR, TIME_INCR_RESET, OKAY);
    check_registers();

    // address first and data first, each to another register than the write before
    write_expect(A_RATE_TIME, 32'h0055_AA55, OKAY, 4'hF, 1);
    check_registers();
    write_expect(A_TIME_INCR, 32'h0246_8ACE, OKAY, 4'hF, 2);
    check_registers();
    write_expect(A_RATE_TIME, 32'h0000_0000, OKAY, 4'hF, 2);
    check_registers();
    write_expect(A_TIME_INCR, TIME_INCR_RESET, OKAY, 4'hF, 1);
    check_registers();

    // core-domain registers while in reset and while initializing
    @(posedge clk_core_out);
    #(DRIVE);
    core_rst_n = 1'b0;
    void_outstanding();
    wait_core(2);
    read_expect(A_INGRESS_COUNT, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(A_ID, ID_VALUE);
    read_expect(A_SLICE + 12'h08, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(A_RATE_FLOW, 32'h0000_0001, SLVERR);
    check_registers(32'h1);
    wait_core(CORE_RESET_CYCLES);
    time_incr_active = time_incr_register;
    origin_slack = 0;
    core_rst_n = 1'b1;
    wait_core(20);
    read_expect(A_EGRESS_COUNT, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(A_RATE_FLOW, 32'h0000_0002, SLVERR);
    check_registers(32'h1);
    wait_core_ready();
    check_registers();

    // counters after traffic
    configure_flows(4, 1, 24'd2000);
    traffic_remaining = 400;
    traffic_wait();
    drain(6000);
    check_counters();
  endtask

  task automatic test_rate_write();
    logic [1:0] response;
    bit lost;
    int issue;
    int span;
    int accept_cycle;
    int index;
    logic [11:0] flow;
    egress_mode = 0;
    for (int k = 0; k < 20; k++)
      set_rate(12'(((k % 4) << 10) | (k + 32)), 24'h010000);
    write_expect(A_RATE_TIME, 32'h0004_0000, OKAY);
    flow = 12'h040;
    issue = edge_count;
    rate_write(flow, 24'h040000, response, lost);
    span = response_cycle - issue;
    $display("rate write response %0d core cycles after the write started", span);
    for (int offset = -8; offset <= 8; offset++) begin
      int k;
      k = offset + 8;
      flow = 12'(((k % 4) << 10) | (k + 32));
      fork
        begin
          rate_write(flow, 24'h040000, response, lost);
          if (lost || response !== OKAY)
            fail("rate write failed");
        end
        begin
          @(posedge clk_axi_out);
          #(DRIVE);
          send(make_desc(flow, 16'd1000), edge_count + span + offset);
        end
      join
      traffic_wait();
      index = sb_count - 1;
      accept_cycle = sb_accept[index];
      if (accept_cycle > response_cycle && sb_low[index] - now_low(accept_cycle) < (40'd4000 << 8))
        fail("a descriptor accepted after the response is not held to the new rate");
      $display("rate write offset %0d: descriptor accepted %0d cycles after the response", offset,
               accept_cycle - response_cycle);
    end

    // writes back to back, the last one to a flow holds
    for (int k = 0; k < 8; k++) begin
      flow = 12'(((k % 4) << 10) | (k + 64));
      set_rate(flow, 24'h000000);
      set_rate(flow ^ 12'h001, 24'h000000);
      set_rate(flow, 24'h040000);
      send(make_desc(flow, 16'd1000), response_cycle + 1);
      traffic_wait();
    end
    drain(12000);
    rate_load();
    check_counters();
    scrub_frame_writes();
    counter_carry();
  endtask

  // INGRESS_COUNT and EGRESS_COUNT rest at 0xFFFF while every counter is read, and a few more descriptors carry
  // them into their high halves. The fill of the scrub frame writes brings them there, and descriptors are added
  // here only if it falls short.
  task automatic counter_carry();
    int remaining;
    drain(12000);
    remaining = 32'hFFFF - ingress_total;
    if (remaining < 0 || remaining > 30000) begin
      fail($sformatf("counter carry: %0d descriptors accepted, too far from 0xFFFF", ingress_total));
      return;
    end
    for (int k = 0; k < remaining; k++)
      send(make_desc(12'(((k % 4) << 10) | 101), 16'd64));
    traffic_wait();
    drain(4000);
    check_counters();
    for (int k = 0; k < 4; k++)
      send(make_desc(12'((k << 10) | 101), 16'd64));
    traffic_wait();
    drain(4000);
    check_counters();
  endtask

  // RATE_FLOW writes to bank 0 of slice 1 that the slice can first issue from four frames before frame 507 to three
  // frames after it, one a scrub period, while zero-length descriptors of two other flows fill slice 1 from 200 cycles
  // before the period starts until after frame 507. With the second flow in bank 1, frame 507 is an ordinary frame.
  // With both flows in bank 0 the fill goes on for 64 periods in a row. The scrub holds its visit in the first 63,
  // whose frame 507 stays an ordinary frame, and the fifteen writes go to periods 48 to 62. A last write is aimed at
  // frame 507 of the 64th period, which belongs to the scrub, from the lag of the write before it.
  // Unpaced descriptors of the other slices go between those of slice 1 in the long fill, as many as take
  // INGRESS_COUNT to 0xFFFF by its end (see counter_carry), with slice 1 still offered one every two cycles or more.
  localparam int SCRUB_FILL = 700;
  localparam int SCRUB_FILL_FIRST_WRITE = 48;

  task automatic scrub_frame_writes();
    int origin;
    int period;
    int start;
    int timed;
    int first;
    int behind;
    int call;
    int lag;
    int others;
    int last;
    logic [63:0] last_desc;
    write_expect(A_RATE_TIME, 32'h0002_0000, OKAY);
    timed = rate_checked;
    behind = rate_behind_scrub;

    // fill of two banks
    for (int offset = -18; offset <= -4; offset++) begin
      origin = ready_cycle - FRAME_ORIGIN_BEFORE_READY;
      period = (edge_count - origin) / SCRUB_PERIOD + 1;
      start = origin + period * SCRUB_PERIOD;
      while (edge_count < start - 200)
        wait_core(1);
      first = sb_count;
      for (int k = 0; k < SCRUB_FILL; k++)
        send(make_desc(12'((1 << 10) | (4 + k % 2)), 16'd0));
      while (edge_count < start + 2 * SCRUB_LAST_FRAME + offset)
        wait_core(1);
      set_rate(12'((1 << 10) | (4 * (40 + offset))), 24'h020000);
      traffic_wait();
      drain(12000);
      if (sb_accept[first] > start - 50 || sb_accept[first + SCRUB_FILL - 1] < start + 2 * SCRUB_LAST_FRAME + 1)
        fail($sformatf("scrub frame writes: the fill from cycle %0d to %0d does not cover frames 0 to 507 from cycle %0d",
                       sb_accept[first], sb_accept[first + SCRUB_FILL - 1], start));
    end
    $display("scrub frame writes, fill in 2 banks: %0d responses timed, %0d of them behind the scrub's frame",
             rate_checked - timed, rate_behind_scrub - behind);
    if (rate_checked - timed != 15)
      fail("scrub frame writes: a response was not timed");
    if (rate_behind_scrub != behind)
      fail("scrub frame writes: a write met a scrub's frame with the fill in 2 banks");
    timed = rate_checked;
    behind = rate_behind_scrub;

    // fill of one bank for 64 periods
    origin = ready_cycle - FRAME_ORIGIN_BEFORE_READY;
    period = (edge_count - origin) / SCRUB_PERIOD + 1;
    start = origin + period * SCRUB_PERIOD;
    while (edge_count < start - 200)
      wait_core(1);
    first = sb_count;
    others = 32'hFFFF - ingress_total - (SCRUB_HOLD_PERIODS * 512 + 200);
    for (int k = 0; k < SCRUB_HOLD_PERIODS * 512 + 200; k++) begin
      last_desc = make_desc(12'((1 << 10) | (4 + 4 * (k % 2))), 16'd0);
      send(last_desc);
      if (others > 0 && (k + 1) * others / (SCRUB_HOLD_PERIODS * 512 + 200) > k * others / (SCRUB_HOLD_PERIODS * 512 + 200))
        send(make_desc(12'(((k % 3 == 0 ? 0 : k % 3 + 1) << 10) | 101), 16'd0));
    end
    scrub_fill_from = start;
    scrub_fill_to = start + (SCRUB_HOLD_PERIODS - 1) * SCRUB_PERIOD + 2 * SCRUB_LAST_FRAME + 1;
    lag = 0;
    for (int offset = -18; offset <= -4; offset++) begin
      call = start + (SCRUB_FILL_FIRST_WRITE + offset + 18) * SCRUB_PERIOD + 2 * SCRUB_LAST_FRAME + offset;
      while (edge_count < call)
        wait_core(1);
      call = edge_count;
      set_rate(12'((1 << 10) | (4 * (40 + offset))), 24'h020000);
      lag = rate_taken_last - call;
    end

    // the earliest commit on frame 507 of the 64th period
    call = start + (SCRUB_HOLD_PERIODS - 1) * SCRUB_PERIOD + 2 * SCRUB_LAST_FRAME - RATE_ISSUE_CYCLES - lag;
    while (edge_count < call)
      wait_core(1);
    set_rate(12'((1 << 10) | (4 * 39)), 24'h020000);
    traffic_wait();
    drain(40000);
    last = sb_index[last_desc[35:0]];
    if (sb_accept[first] > start - 50 || sb_accept[last] < scrub_fill_to)
      fail($sformatf("scrub frame writes: the fill from cycle %0d to %0d does not cover frames 0 to 507 of 64 periods from cycle %0d",
                     sb_accept[first], sb_accept[last], start));
    scrub_fill_from = -1;
    $display("scrub frame writes, fill in 1 bank for 64 periods: %0d responses timed, %0d of them behind the scrub's frame",
             rate_checked - timed, rate_behind_scrub - behind);
    if (rate_checked - timed != 16)
      fail("scrub frame writes: a response was not timed");
    if (rate_behind_scrub - behind != 1)
      fail("scrub frame writes: the write aimed at frame 507 of the 64th period did not meet the scrub's frame");
  endtask

  // Each RATE_FLOW write takes one frame of its slice's front end, which otherwise issues a
  // descriptor in every frame. With one slice offered a descriptor every two cycles and four rate
  // writes of its other flows during that, the slice falls behind by four frames, which the queues
  // in front of it absorb, so every descriptor is accepted in the cycle it is offered. The scrub
  // takes no frame, because the writes use other banks.
  task automatic rate_load();
    localparam int COUNT = 300;
    int first;
    int base;
    int worst;
    logic [11:0] flow;
    drain(12000);
    flow = 12'((2 << 10) | 90);
    first = sb_count;
    base = edge_count + 4;
    for (int k = 0; k < COUNT; k++)
      send(make_desc(flow, 16'd64), base + 2 * k);
    wait_core(100);
    for (int k = 0; k < 4; k++)
      set_rate(flow + 12'(k + 1), 24'(k * 256 + 256));
    traffic_wait();
    worst = 0;
    for (int k = 0; k < COUNT; k++)
      if (sb_accept[first + k] - (base + 2 * k) > worst)
        worst = sb_accept[first + k] - (base + 2 * k);
    $display("rate load: %0d descriptors to one slice beside four rate writes, accepted at most %0d cycles late",
             COUNT, worst);
    if (worst > 4)
      fail($sformatf("rate load: a descriptor offered at one every two cycles waited %0d cycles", worst));
    drain(12000);
  endtask

  // the PLL model runs the core clock at 10 ns x out_div / fb_div, and the AXI clock at half its rate
  task automatic check_clock_periods();
    realtime expected;
    expected = 10ns * pll_div_register[11:8] / pll_div_register[7:0];
    wait_core(4);
    if (core_period < expected - 2ps || core_period > expected + 2ps ||
        axi_period < 2 * expected - 4ps || axi_period > 2 * expected + 4ps)
      fail($sformatf("PLL_DIV %h: clk_core_out period %0.3f ns and clk_axi_out %0.3f ns, %0.3f ns and %0.3f ns expected",
                     pll_div_register, core_period / 1ns, axi_period / 1ns, expected / 1ns, 2 * expected / 1ns));
  endtask

  task automatic relock(input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] status;
    int tries;
    core_pause = 0;
    write_expect(A_PLL_DIV, value, OKAY, strobe);
    wait_core(300);
    $display("relock to PLL_DIV %h: core clock stopped for %0.1f ns", pll_div_register, core_pause / 1ns);
    if (core_pause < RELOCK_PAUSE_MIN)
      fail($sformatf("core clock stopped for %0.1f ns in a relock, at least %0.1f ns expected",
                     core_pause / 1ns, RELOCK_PAUSE_MIN / 1ns));
    tries = 0;
    do begin
      read_value(A_STATUS, status);
      tries++;
    end while (status[0] !== 1'b1 && tries < 100);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS %h after relock", status));
    check_clock_periods();
  endtask

  task automatic test_relock();
    egress_mode = 1;
    egress_percent = 90;
    check_clock_periods();
    configure_flows(4, 4, 24'd20000);
    traffic_remaining = 300;
    wait_core(200);
    relock(32'h0000_0210, 4'hF);
    read_expect(A_PLL_DIV, 32'h210);
    read_expect(A_TIME_INCR, TIME_INCR_RESET);
    traffic_wait();
    drain(8000);
    check_counters();

    // each divider takes only its own byte strobe
    relock(32'h0000_0314, 4'b0010);
    check_registers();
    relock(32'h0000_0F14, 4'b0001);
    check_registers();
    relock(32'h0000_0210, 4'b0010);
    check_registers();

    // TIME_INCR for 800 MHz, kept through core and AXI resets
    write_expect(A_TIME_INCR, 32'h0140_0000, OKAY);
    core_reset();
    wait_core_ready();
    read_expect(A_TIME_INCR, 32'h0140_0000);
    configure_flows(4, 2, 24'd8000);
    traffic_remaining = 300;
    traffic_wait();
    drain(6000);
    check_counters();
    axi_reset();
    check_registers();

    // a reference reset returns the dividers and TIME_INCR together
    ref_reset();
    check_registers(32'h0, 32'hFFFF_FFFE);
    wait_core_ready();
    check_clock_periods();
    configure_flows(4, 2, 24'd8000);
    traffic_remaining = 300;
    traffic_wait();
    drain(6000);
    check_counters();
  endtask

  task automatic test_coarse();
    play_file("coarse.hex");
    fresh_core(32'h4000_0000);
    slack_cycles = 64;
    egress_mode = 1;
    egress_percent = 70;
    traffic_flows.delete();
    for (int s = 0; s < 4; s++)
      for (int f = 0; f < 4; f++) begin
        traffic_flows.push_back(12'((s << 10) | (f + 80)));
        set_rate(12'((s << 10) | (f + 80)), 24'(f * 24'h030000 + 24'h000800));
      end
    traffic_gap_percent = 60;
    traffic_balanced = 1'b0;
    traffic_remaining = 600;
    traffic_wait();
    drain(20000);
    check_counters();
  endtask

  task automatic test_review();
    play_file("review.hex");
    deep_backlog();
  endtask

  // every coarse record of every slice
  // At 32 ns a cycle, one flow a slice at 8 ns/B with 512-byte descriptors steps its departure by
  // 4,096 ns, so two descriptors fall in each half from now to the horizon and the last six are
  // clamped into the record of half M + HORIZON_HALVES - 1. Each record of each slice is appended
  // to while empty and while it holds entries, then migrates as the time base passes it. A second
  // round with another flow a slice starts 3,000 cycles later, while the records of the first still
  // hold entries, and a third once both have drained, so that every record is used a second time.
  // Each slice is offered one descriptor every four cycles, so no queue in front of a slice
  // backs up and the slice reads the flow state within 16 cycles of the acceptance. With the egress
  // always ready, each descriptor that cannot be clamped leaves within 8 cycles of its slot coming
  // due (the slot of its upper departure bound), plus 8 cycles for the four slices that share the
  // slot.
  task automatic test_records();
    localparam int LATE_LIMIT = 8 + 8;
    int first;
    int due;
    int checked;
    int worst;
    first = sb_count;
    fresh_core(32'h2000_0000);
    slack_cycles = 16;
    egress_mode = 0;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++)
        set_rate(12'((s << 10) | (40 + round)), 24'h080000);
      for (int k = 0; k < 2 * HORIZON_HALVES + 6; k++)
        for (int s = 0; s < 4; s++)
          send(make_desc(12'((s << 10) | (40 + round)), 16'd512), 0);
      traffic_wait();
      wait_core(3000 + 1400 * round);
    end
    drain(40000);
    check_counters();

    // once the wheel has turned, a third round takes every record again
    for (int s = 0; s < 4; s++)
      set_rate(12'((s << 10) | 42), 24'h080000);
    for (int k = 0; k < 2 * HORIZON_HALVES + 6; k++)
      for (int s = 0; s < 4; s++)
        send(make_desc(12'((s << 10) | 42), 16'd512), 0);
    traffic_wait();
    drain(40000);
    check_counters();
    checked = 0;
    worst = -1000;
    for (int index = first; index < sb_count; index++) begin
      if (sb_state[index] != SENT || sb_clamp_maybe[index])
        continue;
      checked++;
      due = first_cycle_at(slot_start(sb_high[index]));
      if (sb_egress[index] - due > worst)
        worst = sb_egress[index] - due;
      if (sb_egress[index] > due + LATE_LIMIT)
        fail($sformatf("records: %s left in cycle %0d, its slot came due by cycle %0d", describe(index),
                       sb_egress[index], due));
    end
    $display("records: %0d descriptors checked for lateness, the latest %0d cycles after its slot came due",
             checked, worst);
    migration_under_stall();
  endtask

  // Migration while the release competes
  // At 16 ns a cycle a half lasts 512 cycles and a slot 4. Slice 1 gets 24 entries in the last slots
  // of half T - 2, one entry in each of 124 slots of half T - 1 and 52 entries in record T. The egress
  // is held from 40 cycles before now reaches half T - 1 until 260 cycles after, so half T - 2 is not
  // empty and record T cannot start to migrate until the egress opens. Then the release works through
  // the backlog of due one-entry slots and takes a head read in every frame it can, while the walker
  // moves record T. The walker moves at least one entry in every two frames, so the record is certain
  // to migrate before now reaches half T when it starts at least 4 x 52 + 4 cycles earlier. An unpaced
  // flow of slice 1 is offered one descriptor every four cycles from the end of the stall on, and each
  // must be accepted within 4 cycles, because only a late migration holds the ingress back. One every
  // two cycles would leave an insertion in stage 1 in every cycle A, which keeps the migration from
  // starting at all.
  task automatic migration_under_stall();
    localparam int STALL = 260;
    localparam int OFFERS = 120;
    localparam int OFFER_GAP = 4;
    localparam int RECORD = 52;
    logic [18:0] target;
    logic [11:0] flow_before;
    logic [11:0] flow_slots;
    logic [11:0] flow_record;
    logic [11:0] flow_open;
    logic [63:0] open_desc [OFFERS];
    int first;
    int stall_start;
    int open_start;
    int start_limit;
    int late_cycle;
    int entries;
    int worst;
    int index;

    fresh_core(32'h1000_0000);
    slack_cycles = 16;
    egress_mode = 0;
    first = sb_count;
    flow_before = 12'((1 << 10) | 60);
    flow_slots = 12'((1 << 10) | 61);
    flow_record = 12'((1 << 10) | 62);
    flow_open = 12'((1 << 10) | 63);
    set_rate(flow_before, 24'h010000);
    set_rate(flow_slots, 24'h010000);
    set_rate(flow_record, 24'h010000);
    set_rate(flow_open, 24'h000000);
    target = half_of(now_at(edge_count)) + 19'd5;

    // one descriptor every four cycles, so no queue in front of the slice backs up
    send(make_desc(flow_before, 16'((half_start(target - 19'd1) - now_at(edge_count) - (40'd600 << 8)) >> 8)), 0);
    for (int k = 1; k < 24; k++)
      send(make_desc(flow_before, 16'd1), edge_count + 4 * k);
    traffic_wait();
    send(make_desc(flow_slots, 16'((half_start(target - 19'd1) - now_at(edge_count) + (40'd32 << 8)) >> 8)), 0);
    for (int k = 1; k < 124; k++)
      send(make_desc(flow_slots, 16'd64), edge_count + 4 * k);
    traffic_wait();
    send(make_desc(flow_record, 16'((half_start(target) - now_at(edge_count) + (40'd200 << 8)) >> 8)), 0);
    for (int k = 1; k < RECORD; k++)
      send(make_desc(flow_record, 16'd1), edge_count + 4 * k);
    traffic_wait();

    stall_start = first_cycle_at(half_start(target - 19'd1));
    open_start = stall_start + STALL;
    for (int k = 0; k < OFFERS; k++) begin
      open_desc[k] = make_desc(flow_open, 16'd0);
      send(open_desc[k], open_start + OFFER_GAP * k);
    end
    while (edge_count < stall_start - 40)
      wait_core(1);
    egress_hold = 1'b1;
    while (edge_count < open_start)
      wait_core(1);
    egress_hold = 1'b0;
    traffic_wait();
    drain(20000);
    check_counters();

    // the migration starts once now has reached half T - 1 and every entry of half T - 2 has left
    late_cycle = first_cycle_at(half_start(target));
    start_limit = stall_start + 4;
    // the unpaced flow departs at now, which is before half M whenever the slice takes a descriptor, so it never
    // enters a record
    entries = 0;
    for (int k = first; k < sb_count; k++) begin
      if (sb_desc[k][63:62] != 2'd1 || sb_state[k] != SENT)
        continue;
      if (sb_desc[k][63:52] == flow_open && difference(sb_low[k], half_start(target - 19'd1)) >= 0)
        continue;
      if (difference(sb_low[k], half_start(target - 19'd1)) < 0 && sb_egress[k] + 4 > start_limit)
        start_limit = sb_egress[k] + 4;
      if (difference(sb_high[k], half_start(target)) >= 0 && difference(sb_low[k], half_start(target + 19'd1)) < 0)
        entries++;
    end
    worst = 0;
    for (int k = 0; k < OFFERS; k++) begin
      index = sb_index.exists(open_desc[k][35:0]) ? sb_index[open_desc[k][35:0]] : -1;
      if (index >= 0 && sb_accept[index] - (open_start + OFFER_GAP * k) > worst)
        worst = sb_accept[index] - (open_start + OFFER_GAP * k);
    end
    $display("migration under stall: half T - 2 empty by cycle %0d, %0d entries in record T, half T from cycle %0d, ingress at most %0d cycles late",
             start_limit - stall_start, entries, late_cycle - stall_start, worst);
    if (start_limit + MIGRATION_CYCLES_PER_ENTRY * entries + MIGRATION_FINISH_CYCLES > late_cycle)
      fail($sformatf("migration under stall: %0d entries from cycle %0d may miss half T at cycle %0d, so the case checks nothing",
                     entries, start_limit, late_cycle));
    else if (worst > OFFER_GAP)
      fail($sformatf("migration under stall: a descriptor offered one every four cycles waited %0d cycles", worst));
  endtask

  // rated rate on one slice
  // Slice 1 is offered one descriptor every two cycles, and around each half boundary the other three slices take
  // the cycles in between, so the ingress carries one a cycle there. Outside those windows the egress catches up,
  // because at one a cycle it has no room for the record entries. At 16 ns the flow of slice 1 bunches 16
  // descriptors in one slot, since the release does not keep up with two in every 4-cycle slot. Every eighth offer
  // after the records goes to a flow of another bank, so that the scrub shares the slice's frames and no offer may
  // wait longer than the first ones.
  // The first offers of slice 1 fill the records of three halves, which then
  // migrate while the offers go on. SLICE1_MIGRATE is read over AXI throughout, since the walker is not visible at
  // the ports otherwise. The read samples the counter no earlier than the cycle it is requested in, and the count
  // trails the walker by the slice's event port, the counter's input register and the counter itself, which the
  // bench covers with 8 cycles.
  localparam int RATED_RECORDS = 3;
  localparam int RATED_ENTRIES = 24;
  localparam int RATED_START_SLACK = 4;
  localparam int RATED_COUNTER_DELAY = 8;
  localparam int RATED_WAIT = 4;

  bit rated_polling = 1'b0;
  int rated_poll_cycle [$];
  logic [31:0] rated_poll_value [$];

  task automatic rated_phase(input logic [31:0] time_incr, input bit bunched, input string label);
    logic [18:0] first_half;
    logic [11:0] flow_record [RATED_RECORDS];
    logic [11:0] flow_open;
    logic [11:0] flow_bank;
    logic [11:0] flow_other;
    logic [63:0] desc;
    logic [39:0] target;
    int first;
    int base;
    int offers;
    int stream_end;
    int window;
    int worst;
    int migrated;
    int entries;
    int boundary;
    int latest;
    int due;
    int need;
    int done_cycle;
    int late;
    int slot_late;
    int slot_due;
    bit reported;

    fresh_core(time_incr);
    slack_cycles = 16;
    egress_mode = 0;
    first = sb_count;
    flow_open = 12'((1 << 10) | 73);
    flow_bank = 12'((1 << 10) | 74);
    if (bunched)
      set_rate(flow_open, 24'h010000);
    for (int r = 0; r < RATED_RECORDS; r++) begin
      flow_record[r] = 12'((1 << 10) | (70 + r));
      set_rate(flow_record[r], 24'h010000);
    end
    first_half = half_of(now_at(edge_count)) + 19'd2;

    // offers, slice 1 in every other cycle
    base = first_cycle_at(half_start(first_half - 19'd1) - (40'd4000 << 8));
    if (base < edge_count + 8)
      base = edge_count + 8;
    stream_end = first_cycle_at(half_start(first_half + 19'd1) + (40'd4000 << 8));
    offers = (stream_end - base) / 2;
    window = (first_cycle_at(half_start(first_half)) - first_cycle_at(half_start(first_half - 19'd1))) / 8;
    for (int k = 0; k < offers; k++) begin
      if (k < RATED_RECORDS * RATED_ENTRIES) begin
        if (k % RATED_ENTRIES == 0) begin
          target = half_start(first_half + 19'(k / RATED_ENTRIES)) + (40'd4096 << 8);
          desc = make_desc(flow_record[k / RATED_ENTRIES], 16'((target - now_at(base + 2 * k)) >> 8));
        end else begin
          desc = make_desc(flow_record[k / RATED_ENTRIES], 16'd64);
        end
      end else if (k % 8 == 4) begin
        desc = make_desc(flow_bank, 16'd64);
      end else if (!bunched) begin
        desc = make_desc(flow_open, 16'd64);
      end else if (k == RATED_RECORDS * RATED_ENTRIES) begin
        desc = make_desc(flow_open, 16'd2048);
      end else begin
        desc = make_desc(flow_open, k % 16 == 0 ? 16'd512 : 16'd0);
      end
      send(desc, base + 2 * k);
      for (int r = 0; r < RATED_RECORDS; r++) begin
        boundary = first_cycle_at(half_start(first_half + 19'(r) - 19'd1));
        if (base + 2 * k >= boundary - window && base + 2 * k < boundary + window) begin
          flow_other = 12'(((k % 3 == 0 ? 0 : k % 3 + 1) << 10) | 73);
          send(make_desc(flow_other, 16'd64), base + 2 * k + 1);
        end
      end
    end

    rated_poll_cycle.delete();
    rated_poll_value.delete();
    rated_polling = 1'b1;
    fork
      begin
        logic [31:0] value;
        int at;
        while (rated_polling) begin
          at = edge_count;
          read_value(A_SLICE + 12'h018, value);
          rated_poll_cycle.push_back(at);
          rated_poll_value.push_back(value);
        end
      end
    join_none
    traffic_wait();
    drain(40000);
    rated_polling = 1'b0;
    check_counters();

    // acceptance
    worst = 0;
    reported = 1'b0;
    for (int k = first; k < sb_count; k++) begin
      if (sb_accept[k] - sb_offered[k] > worst)
        worst = sb_accept[k] - sb_offered[k];
      if (sb_accept[k] - sb_offered[k] > RATED_WAIT && !reported) begin
        fail($sformatf("rated %s: an offer in cycle %0d waited %0d cycles, at most %0d allowed", label,
                       sb_offered[k], sb_accept[k] - sb_offered[k], RATED_WAIT));
        reported = 1'b1;
      end
    end

    // migration of each record against its latest start
    migrated = 0;
    for (int r = 0; r < RATED_RECORDS; r++) begin
      boundary = first_cycle_at(half_start(first_half + 19'(r) - 19'd1));
      due = first_cycle_at(half_start(first_half + 19'(r)));
      latest = boundary;
      entries = 0;
      slot_late = 0;
      for (int k = first; k < sb_count; k++) begin
        if (sb_desc[k][63:62] != 2'd1 || sb_state[k] != SENT)
          continue;
        if (difference(sb_low[k], half_start(first_half + 19'(r) - 19'd1)) < 0 && sb_egress[k] > latest)
          latest = sb_egress[k];
        if (sb_desc[k][63:52] == flow_record[r]) begin
          entries++;
          slot_due = first_cycle_at(slot_start(sb_high[k]));
          if (sb_egress[k] - slot_due > slot_late)
            slot_late = sb_egress[k] - slot_due;
        end
      end
      latest = latest + RATED_START_SLACK;
      if (latest + MIGRATION_CYCLES_PER_ENTRY * entries + MIGRATION_FINISH_CYCLES > due)
        fail($sformatf("rated %s: %0d entries of half %0d from cycle %0d may miss the half at cycle %0d, so the case checks nothing",
                       label, entries, first_half + 19'(r), latest, due));
      done_cycle = -1;
      reported = 1'b0;
      foreach (rated_poll_cycle[p]) begin
        late = rated_poll_cycle[p] - RATED_COUNTER_DELAY - latest - MIGRATION_FINISH_CYCLES;
        need = migrated + (late / MIGRATION_CYCLES_PER_ENTRY > entries ? entries : late / MIGRATION_CYCLES_PER_ENTRY);
        if (late >= MIGRATION_CYCLES_PER_ENTRY && rated_poll_value[p] < need && !reported) begin
          fail($sformatf("rated %s: record of half %0d, SLICE1_MIGRATE %0d in cycle %0d, at least %0d due from a start by cycle %0d",
                         label, first_half + 19'(r), rated_poll_value[p], rated_poll_cycle[p], need, latest));
          reported = 1'b1;
        end
        if (done_cycle < 0 && rated_poll_value[p] >= migrated + entries)
          done_cycle = rated_poll_cycle[p];
      end
      $display("rated %s: half %0d, %0d entries, start by cycle %0d (half - 1 from %0d), done by cycle %0d (read), half from %0d, entries at most %0d cycles after their slot",
               label, first_half + 19'(r), entries, latest, boundary, done_cycle, due, slot_late);
      migrated += entries;
    end
    $display("rated %s: %0d offers to slice 1 from cycle %0d to %0d, %0d reads of SLICE1_MIGRATE, ingress at most %0d cycles late",
             label, offers, base, base + 2 * offers, rated_poll_cycle.size(), worst);
  endtask

  task automatic test_rated();
    rated_phase(TIME_INCR_RESET, 1'b0, "900 MHz");
    rated_phase(32'h1000_0000, 1'b1, "16 ns");
  endtask

  // egress order across slices
  // TIME_INCR of 2^-10 ns keeps now between 0.5 and 1 ns from cycle 514 to 1025, so every
  // departure is known to the nanosecond. A step of 1.5 ns then gives equal departures in all
  // four slices, and they wait in the receive buffers while egress is held.
  task automatic egress_order();
    localparam int PER_SLICE = 8;
    localparam int WARM_UP = 9;
    logic [11:0] flows [4];
    int batch [$];
    int sent_order [$];
    int first_slice [2];
    int groups [2];
    int first_pair;
    int pair_ties;
    int position;
    int index;
    logic [31:0] time_ns;
    logic [31:0] previous_ns;

    fresh_core(32'h0000_4000);
    egress_mode = 0;
    for (int s = 0; s < 4; s++) begin
      flows[s] = 12'((s << 10) | 500);
      set_rate(flows[s], 24'h008000);
    end
    while (edge_count < 520)
      wait_core(1);
    egress_hold = 1'b1;
    for (int k = 0; k < PER_SLICE; k++)
      for (int s = 0; s < 4; s++)
        send(make_desc(flows[s], 16'd3), 0);
    for (int k = 0; k < 4 * PER_SLICE; k++)
      batch.push_back(sb_count + k);
    traffic_wait();
    wait_core(60);
    if (edge_count > 1000)
      fail($sformatf("egress order: descriptors accepted by cycle %0d, before 1000 expected", edge_count));
    egress_hold = 1'b0;
    drain(2000);

    // order of sending
    batch.sort() with (sb_egress[item]);
    foreach (batch[i]) begin
      index = batch[i];
      if (sb_state[index] != SENT)
        return;
      if (sb_low[index][39:8] != sb_high[index][39:8])
        fail($sformatf("egress order: departure of %h not fixed (%0d..%0d ns)", sb_desc[index],
                       sb_low[index] >> 8, sb_high[index] >> 8));
      sent_order.push_back(index);
    end

    // earliest first
    previous_ns = '0;
    for (position = WARM_UP; position < sent_order.size(); position++) begin
      time_ns = sb_low[sent_order[position]][39:8];
      if (position > WARM_UP && time_ns < previous_ns)
        fail($sformatf("egress order: %s (%0d ns) sent after one of %0d ns", describe(sent_order[position]),
                       time_ns, previous_ns));
      previous_ns = time_ns;
    end

    // ties rotate within each pair of slices
    for (int p = 0; p < 2; p++) begin
      first_slice[p] = -1;
      groups[p] = 0;
    end
    for (position = WARM_UP; position < sent_order.size(); position++) begin
      int slice_index;
      int partner;
      int p;
      index = sent_order[position];
      slice_index = int'(sb_desc[index][63:62]);
      partner = slice_index ^ 1;
      p = slice_index / 2;
      for (int later = position + 1; later < sent_order.size(); later++) begin
        if (int'(sb_desc[sent_order[later]][63:62]) == partner &&
            sb_low[sent_order[later]][39:8] == sb_low[index][39:8]) begin
          if (first_slice[p] == slice_index)
            fail($sformatf("egress order: slice %0d went first at two ties with slice %0d in a row (%0d ns)",
                           slice_index, partner, sb_low[index] >> 8));
          first_slice[p] = slice_index;
          groups[p]++;
          break;
        end
      end
    end

    // ties between the pairs rotate as well
    first_pair = -1;
    pair_ties = 0;
    for (position = WARM_UP; position < sent_order.size(); position++) begin
      int p;
      index = sent_order[position];
      p = int'(sb_desc[index][63]);
      for (int later = position + 1; later < sent_order.size(); later++) begin
        if (int'(sb_desc[sent_order[later]][63]) != p && sb_low[sent_order[later]][39:8] == sb_low[index][39:8]) begin
          if (first_pair == p)
            fail($sformatf("egress order: slices %0d and %0d went first at two ties with the other pair in a row (%0d ns)",
                           2 * p, 2 * p + 1, sb_low[index] >> 8));
          first_pair = p;
          pair_ties++;
          break;
        end
      end
    end
    $display("egress order: %0d descriptors, ties within pairs %0d and %0d, between the pairs %0d", sent_order.size(),
             groups[0], groups[1], pair_ties);
    if (groups[0] < 2 || groups[1] < 2 || pair_ties < 2)
      fail("egress order: fewer than two ties seen in a pair of slices or between the pairs");
  endtask

  // deep backlog
  // With egress held every slice takes all its entries from the never-used pool, and the drain
  // returns them through the recycle buffers into the free lists. The second burst then
  // allocates from the lists while releases push onto them.
  task automatic deep_backlog();
    fresh_core(TIME_INCR_RESET);
    egress_mode = 0;
    held_backlog(600, SLICE_ENTRIES);

    egress_mode = 1;
    egress_percent = 70;
    for (int k = 0; k < 400; k++)
      for (int s = 0; s < 4; s++)
        send(make_desc(12'((s << 10) | (620 + k % 16)), 16'(64 + k % 32)), 0);
    drain(6000);
    check_counters();

    // more entries than three of the four banks hold, so every bank refills from its free list
    egress_mode = 0;
    held_backlog(640, SLICE_ENTRIES * 3 / 4 + 64);
    check_counters();
  endtask

  // entries of every slice taken with the egress held, then drained
  task automatic held_backlog(input int first_flow, input int per_slice);
    int waited;
    egress_hold = 1'b1;
    for (int k = 0; k < per_slice; k++)
      for (int s = 0; s < 4; s++)
        send(make_desc(12'((s << 10) | (first_flow + k % 16)), 16'(64 + k % 32)), 0);
    waited = 0;
    while (ingress_busy && waited < 12 * per_slice) begin
      wait_core(1);
      waited++;
    end
    wait_core(20);
    $display("deep backlog: %0d descriptors held with egress stopped", outstanding);
    if (ingress_busy)
      fail($sformatf("deep backlog: %0d of %0d descriptors accepted with the egress held", outstanding,
                     4 * per_slice));
    egress_hold = 1'b0;
    drain(6000);
  endtask

  // run selection and watchdog

  initial begin
    int watchdog_us;
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
    finish_bench();
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    void'($urandom(seed));
    clear_flow_state();
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_alone": test_reset_alone();
      "reset_all": test_reset_all();
      "reset_xfer": test_reset_xfer();
      "axi_regs": test_axi_regs();
      "rate_write": test_rate_write();
      "relock": test_relock();
      "coarse": test_coarse();
      "review": test_review();
      "records": test_records();
      "rated": test_rated();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d descriptors accepted, %0d core cycles since the last reset, %0d RATE_FLOW responses timed",
             test_name, sb_count, edge_count, rate_checked);
    finish_bench();
  end

endmodule
