`timescale 1ns / 1ps

module slice_back_tb;

  localparam int MAX_DESC = 8192;
  localparam logic [39:0] ONE_NS = 40'd256;

  logic        clk;
  logic        rst;
  logic        ins_valid;
  logic [63:0] ins_data;
  logic        ins_credit;
  logic        cfg_valid;
  logic [9:0]  cfg_flow;
  logic [23:0] cfg_rate;
  logic        cfg_credit;
  logic [39:0] now;
  logic        rel_valid;
  logic [63:0] rel_data;
  logic [31:0] rel_time;
  logic        rel_credit;
  logic        evt_insert;
  logic        evt_release;
  logic        evt_migrate;
  logic        evt_clamp;
  logic        init_done;
  logic [3:0]  scan_out;

  pcr_slice u_dut (
    .clk         (clk),
    .rst         (rst),
    .ins_valid   (ins_valid),
    .ins_data    (ins_data),
    .ins_credit  (ins_credit),
    .cfg_valid   (cfg_valid),
    .cfg_flow    (cfg_flow),
    .cfg_rate    (cfg_rate),
    .cfg_credit  (cfg_credit),
    .now         (now),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_time    (rel_time),
    .rel_credit  (rel_credit),
    .evt_insert  (evt_insert),
    .evt_release (evt_release),
    .evt_migrate (evt_migrate),
    .evt_clamp   (evt_clamp),
    .init_done   (init_done),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // bench state
  int          cycle;
  logic [39:0] now_step;
  logic [39:0] now_value;
  logic        now_load;
  logic [39:0] now_history [0:3];
  int          ins_credits;
  int          cfg_credits;
  int          rel_held;
  bit          rel_stall;
  int          sent;
  int          released;
  int          inserted_events;
  int          migrated_events;
  int          clamped_events;
  int          late_cycles;
  int          errors;
  int          flow_of [MAX_DESC];
  longint      expect_time [MAX_DESC];
  bit          is_sent [MAX_DESC];
  bit          is_released [MAX_DESC];
  int          last_handle [1024];
  longint      last_time [1024];
  int          release_cycle [MAX_DESC];
  logic [23:0] flow_rate [1024];
  bit          in_use [1024];
  int          last_alloc_bank;
  int          same_bank_allocs;
  int          allocs;

  string       test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // time base and credits, driven at the falling edge
  // cycle counts rising edges, so at a falling edge it names the current cycle
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    now_history[3] <= now_history[2];
    now_history[2] <= now_history[1];
    now_history[1] <= now_history[0];
    now_history[0] <= now;
  end

  // release checks
  always @(negedge clk) begin
    if (!rst && rel_valid) begin
      int handle;
      int flow;
      logic [39:0] seen;
      handle = int'(rel_data[35:0]);
      flow = int'(rel_data[61:52]);
      seen = now_history[1];
      released++;
      if (handle >= MAX_DESC || !is_sent[handle]) begin
        fail($sformatf("released unknown handle %0d", handle));
      end else if (is_released[handle]) begin
        fail($sformatf("handle %0d released twice", handle));
      end else begin
        is_released[handle] = 1'b1;
        release_cycle[handle] = cycle;
        if (flow_of[handle] != flow) begin
          fail($sformatf("handle %0d flow %0d, expected %0d", handle, flow, flow_of[handle]));
        end
        if (expect_time[handle] >= 0 && longint'(rel_time) != expect_time[handle]) begin
          fail($sformatf("handle %0d time %0d, expected %0d", handle, rel_time, expect_time[handle]));
        end
      end
      if ($signed(seen[39:14] - rel_time[31:6]) < 0) begin
        fail($sformatf("handle %0d at time %0d released early, now %0d ns", handle, rel_time, seen[39:8]));
      end
      if (last_handle[flow] >= 0 && handle < last_handle[flow]) begin
        fail($sformatf("flow %0d: handle %0d after %0d", flow, handle, last_handle[flow]));
      end
      if (last_handle[flow] >= 0 && $signed(rel_time - 32'(last_time[flow])) < 0) begin
        fail($sformatf("flow %0d: time %0d after %0d", flow, rel_time, last_time[flow]));
      end
      last_handle[flow] = handle;
      last_time[flow] = longint'(rel_time);
    end
    if (!rst) begin
      inserted_events += int'(evt_insert);
      migrated_events += int'(evt_migrate);
      clamped_events += int'(evt_clamp);
      late_cycles += int'(u_dut.late);
    end
  end

  // pointer ownership, seen at the allocator and the free port
  always @(posedge clk) begin
    if (!rst && !u_dut.rst_q) begin
      if (u_dut.u_desc_store.alloc_take) begin
        int pointer;
        pointer = int'(u_dut.u_desc_store.alloc_ptr);
        if (in_use[pointer]) begin
          fail($sformatf("pointer %0d allocated while in use", pointer));
        end
        in_use[pointer] = 1'b1;
        if (int'(pointer % 4) == last_alloc_bank) begin
          same_bank_allocs++;
        end
        last_alloc_bank = pointer % 4;
        allocs++;
      end
      if (u_dut.u_desc_store.free) begin
        int pointer;
        pointer = int'(u_dut.u_desc_store.free_ptr);
        if (!in_use[pointer]) begin
          fail($sformatf("pointer %0d freed while free", pointer));
        end
        in_use[pointer] = 1'b0;
      end
    end
  end

  // release credits: returned two cycles after use unless the receiver is held
  always @(negedge clk) begin
    rel_credit <= 1'b0;
    if (rst) begin
      rel_held = 0;
    end else begin
      if (rel_valid) begin
        rel_held++;
      end
      if (!rel_stall && rel_held > 0) begin
        rel_credit <= 1'b1;
        rel_held--;
      end
    end
  end

  // now changes at the rising edge, after the slice has sampled it
  always @(posedge clk) begin
    if (now_load) begin
      now <= now_value;
    end else if (!rst) begin
      now <= now + now_step;
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      ins_credits += int'(ins_credit);
      cfg_credits += int'(cfg_credit);
    end
  end

  task automatic set_now(input longint value_ns);
    now_value = 40'(value_ns) * ONE_NS;
    now_load = 1'b1;
    @(negedge clk);
    now_load = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_slice();
    rst = 1'b1;
    ins_valid = 1'b0;
    cfg_valid = 1'b0;
    ins_data = 64'd0;
    cfg_flow = 10'd0;
    cfg_rate = 24'd0;
    now_value = 40'd0;
    now_load = 1'b1;
    now_step = 40'd284;
    rel_stall = 1'b0;
    ins_credits = 8;
    cfg_credits = 2;
    for (int flow = 0; flow < 1024; flow++) begin
      last_handle[flow] = -1;
      flow_rate[flow] = 24'd0;
      in_use[flow] = 1'b0;
    end
    last_alloc_bank = -1;
    repeat (20) @(negedge clk);
    now_load = 1'b0;
    rst = 1'b0;
    while (!init_done) begin
      @(negedge clk);
    end
  endtask

  task automatic set_rate(input int flow, input logic [23:0] rate);
    while (cfg_credits == 0) begin
      @(negedge clk);
    end
    cfg_valid = 1'b1;
    cfg_flow = 10'(flow);
    cfg_rate = rate;
    cfg_credits--;
    flow_rate[flow] = rate;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // send one descriptor; expected time is given when now is frozen, else -1
  task automatic send(input int flow, input int length, input longint expected);
    while (ins_credits == 0) begin
      @(negedge clk);
    end
    ins_valid = 1'b1;
    ins_data = {2'b00, 10'(flow), 16'(length), 36'(sent)};
    flow_of[sent] = flow;
    expect_time[sent] = expected;
    is_sent[sent] = 1'b1;
    sent++;
    ins_credits--;
    @(negedge clk);
    ins_valid = 1'b0;
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while (released < sent && cycle - start < limit) begin
      @(negedge clk);
    end
    if (released != sent) begin
      fail($sformatf("%0d of %0d descriptors released after %0d cycles", released, sent, limit));
      for (int handle = 0; handle < sent; handle++) begin
        if (!is_released[handle]) begin
          $display("  not released: handle %0d flow %0d", handle, flow_of[handle]);
        end
      end
    end
  endtask

  task automatic wait_commit(output int commit_cycle);
    while (!u_dut.u_wheel_place.ins_commit) begin
      @(negedge clk);
    end
    commit_cycle = cycle;
  endtask

  // departures of flows with one nanosecond a byte, now frozen
  task automatic frozen_send(input int flow, input longint frozen_ns, input int length);
    send(flow, length, frozen_ns + longint'(length));
  endtask

  task automatic test_basic();
    now_step = 40'd284;
    for (int flow = 0; flow < 32; flow++) begin
      set_rate(flow, 24'(flow * 4096));
    end
    wait_cycles(40);
    for (int i = 0; i < 400; i++) begin
      send($urandom_range(31), $urandom_range(64, 1500), -1);
    end
    drain(40000);
  endtask

  task automatic test_throughput();
    int start_sent;
    int start_released;
    int start_cycle;
    now_step = 40'd284;
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          send(i % 256, 64, -1);
        end
      end
      begin
        wait_cycles(1000);
        start_sent = sent;
        start_released = released;
        start_cycle = cycle;
        wait_cycles(4000);
        $display("FIGURE slice_in_per_kcycle %0d", (sent - start_sent) * 1000 / (cycle - start_cycle));
        $display("FIGURE slice_out_per_kcycle %0d", (released - start_released) * 1000 / (cycle - start_cycle));
        if ((sent - start_sent) * 1000 / (cycle - start_cycle) < 495) begin
          fail("input below one descriptor every two cycles");
        end
        if ((released - start_released) * 1000 / (cycle - start_cycle) < 495) begin
          fail("release below one descriptor every two cycles");
        end
      end
    join
    drain(20000);
  endtask

  task automatic test_migration();
    now_step = 40'd2048;
    for (int flow = 0; flow < 64; flow++) begin
      set_rate(flow, 24'h010000);
    end
    wait_cycles(40);
    for (int i = 0; i < 800; i++) begin
      if (i % 2 == 0) begin
        send(i % 64, $urandom_range(1000, 30000), -1);
      end else begin
        send(64 + i % 64, 100, -1);
      end
    end
    drain(200000);
    if (migrated_events == 0) begin
      fail("no entry migrated");
    end
    $display("migrated %0d entries", migrated_events);
  endtask

  task automatic test_bank_spread();
    now_step = 40'd284;
    for (int i = 0; i < 64; i++) begin
      send(i, 64, -1);
    end
    drain(2000);
    if (same_bank_allocs != 0) begin
      fail($sformatf("%0d of %0d allocations in the bank of the previous one", same_bank_allocs, allocs));
    end
    $display("last release at cycle %0d after %0d descriptors", release_cycle[sent - 1] - release_cycle[0], sent);
    if (release_cycle[sent - 1] - release_cycle[0] > 2 * sent + 8) begin
      fail("back-to-back descriptors released slower than one every two cycles");
    end
  endtask

  // a slot loaded past its release capacity at the end of half 1, with half 3 waiting to migrate
  task automatic test_half_boundary();
    longint frozen;
    frozen = 16000;
    for (int flow = 0; flow < 160; flow++) begin
      set_rate(flow, 24'h010000);
    end
    now_step = 40'd0;
    set_now(frozen);
    wait_cycles(40);
    for (int flow = 0; flow < 60; flow++) begin
      frozen_send(flow, frozen, 370);
    end
    for (int flow = 60; flow < 80; flow++) begin
      frozen_send(flow, frozen, 400 + flow);
    end
    for (int flow = 100; flow < 160; flow++) begin
      frozen_send(flow, frozen, 8600 + flow);
    end
    wait_cycles(100);
    now_step = 40'd284;
    drain(40000);
  endtask

  // release held for more than a half, across a half boundary, while far departures keep coming
  task automatic test_release_stall();
    now_step = 40'd1024;
    for (int flow = 0; flow < 32; flow++) begin
      set_rate(flow, 24'h010000);
    end
    for (int flow = 32; flow < 48; flow++) begin
      set_rate(flow, 24'hFF0000);
    end
    wait_cycles(40);
    for (int i = 0; i < 100; i++) begin
      send(i % 32, $urandom_range(100, 12000), -1);
    end
    rel_stall = 1'b1;
    fork
      begin
        for (int i = 0; i < 100; i++) begin
          send(32 + i % 16, $urandom_range(1900, 2100), -1);
          send(i % 32, $urandom_range(100, 3000), -1);
        end
      end
      begin
        wait_cycles(12000);
        rel_stall = 1'b0;
      end
    join
    drain(600000);
    $display("clamped %0d departures, migration late for %0d cycles", clamped_events, late_cycles);
    if (late_cycles == 0) begin
      fail("the stall never made migration late");
    end
  endtask

  // one entry in each of many consecutive slots, all due at once, must leave one every two cycles
  task automatic test_slot_run();
    longint frozen;
    int count;
    int first;
    int span;
    frozen = 100;
    count = 120;
    for (int flow = 0; flow < count; flow++) begin
      set_rate(flow, 24'h010000);
    end
    now_step = 40'd0;
    set_now(frozen);
    wait_cycles(40);
    for (int flow = 0; flow < count; flow++) begin
      frozen_send(flow, frozen, 64 * (flow + 1) + 10);
    end
    while (inserted_events < sent) begin
      @(negedge clk);
    end
    wait_cycles(20);
    first = sent;
    set_now(frozen + 64 * (count + 2));
    drain(4000);
    first = release_cycle[0];
    span = 0;
    for (int handle = 0; handle < sent; handle++) begin
      if (release_cycle[handle] - first > span) begin
        span = release_cycle[handle] - first;
      end
      if (handle > 0 && release_cycle[handle] <= release_cycle[handle - 1]) begin
        fail($sformatf("handle %0d released before the entry of the slot ahead of it", handle));
      end
    end
    $display("FIGURE slot_run_cycles %0d for %0d one-entry slots", span, sent);
    if (span > 2 * sent + 8) begin
      fail("one-entry slots released slower than one every two cycles");
    end
  endtask

  task automatic check_latency(input int handle, input int due_cycle, input string label);
    while (!is_released[handle] && cycle < due_cycle + 20) begin
      @(negedge clk);
    end
    if (!is_released[handle]) begin
      fail($sformatf("%s: handle %0d not released", label, handle));
    end else begin
      $display("%s: released %0d cycles after now reached its slot", label, release_cycle[handle] - due_cycle);
      if (release_cycle[handle] - due_cycle != 1) begin
        fail($sformatf("%s: released %0d cycles after now reached its slot, not 1", label,
                       release_cycle[handle] - due_cycle));
      end
    end
  endtask

  task automatic wait_stage1(output int stage1_cycle);
    while (!u_dut.u_wheel_place.ins_open_next) begin
      @(negedge clk);
    end
    stage1_cycle = cycle;
  endtask

  // the due cycle is the first in which the slice's registered now holds the slot start, two cycles after set_now
  task automatic test_latency();
    longint frozen;
    int mark;
    int handle;
    frozen = 50000;
    set_rate(0, 24'h010000);
    set_rate(1, 24'h010000);
    set_rate(2, 24'h010000);
    now_step = 40'd0;
    set_now(frozen);
    wait_cycles(40);

    // placed one cycle before due, empty wheel
    handle = sent;
    frozen_send(0, frozen, 1000);
    wait_stage1(mark);
    set_now(64 * ((frozen + 1000) / 64));
    check_latency(handle, mark + 2, "placed 1 cycle before due");

    // placed two cycles before due
    frozen = (frozen + 1000) / 64 * 64 + 64;
    set_now(frozen);
    wait_cycles(10);
    handle = sent;
    frozen_send(1, frozen, 1000);
    wait_commit(mark);
    set_now(64 * ((frozen + 1000) / 64));
    check_latency(handle, mark + 2, "placed 2 cycles before due");

    // a later slot prefetched, then an earlier one placed one cycle before due
    frozen = (frozen + 1000) / 64 * 64 + 64;
    set_now(frozen);
    wait_cycles(10);
    frozen_send(2, frozen, 3000);
    wait_cycles(40);
    handle = sent;
    frozen_send(0, frozen, 1000);
    wait_stage1(mark);
    set_now(64 * ((frozen + 1000) / 64));
    check_latency(handle, mark + 2, "earlier slot, placed 1 cycle before due");

    // the prefetched slot, placed long before
    wait_cycles(30);
    mark = cycle;
    set_now(64 * ((frozen + 3000) / 64));
    check_latency(handle - 1, mark + 2, "placed long before due");
    drain(2000);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    sent = 0;
    released = 0;
    inserted_events = 0;
    migrated_events = 0;
    clamped_events = 0;
    late_cycles = 0;
    same_bank_allocs = 0;
    allocs = 0;
    rel_credit = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    reset_slice();
    case (test_name)
      "basic": test_basic();
      "throughput": test_throughput();
      "migration": test_migration();
      "bank_spread": test_bank_spread();
      "half_boundary": test_half_boundary();
      "release_stall": test_release_stall();
      "latency": test_latency();
      "slot_run": test_slot_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    if (inserted_events != sent) begin
      fail($sformatf("evt_insert counted %0d, sent %0d", inserted_events, sent));
    end
    $display("test %s: sent %0d, released %0d, migrated %0d, errors %0d", test_name, sent, released,
             migrated_events, errors);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $error("FAIL %s", test_name);
    end
    $finish;
  end

endmodule
