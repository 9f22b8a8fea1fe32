`timescale 1ns/1ps

module tb_egress_merge;

  localparam realtime HALF = 0.5555ns;

  logic clk = 1'b0;
  always #(HALF) clk = ~clk;

  logic             rst_n = 1'b0;
  logic [3:0]       rel_valid = '0;
  logic [3:0][63:0] rel_data = '0;
  logic [3:0][31:0] rel_time = '0;
  logic [3:0]       rel_credit;
  logic             egress_valid;
  logic             egress_ready = 1'b0;
  logic [63:0]      egress_data;
  logic             sent;

  pcr_egress u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (rst_n),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_time     (rel_time),
    .rel_credit   (rel_credit),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .egress_data  (egress_data),
    .sent         (sent)
  );

  int errors = 0;
  int cycle = 0;

  // slice stand-ins: each sends its queued entries while it holds a credit

  logic [31:0] pending_time [4][$];
  logic [63:0] pending_data [4][$];
  int          credit [4];
  logic [63:0] received [$];
  int          sent_count [4];
  logic        hold_start = 1'b0;
  int          last_seq [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a descriptor carries its slice in [63:62], a sequence number in
  // [47:32] and its time in [31:0]
  function automatic logic [63:0] make(input int slice, input int seq, input logic [31:0] t);
    return {2'(slice), 14'd0, 16'(seq), t};
  endfunction

  task automatic queue_entry(input int slice, input logic [31:0] t);
    pending_data[slice].push_back(make(slice, sent_count[slice], t));
    pending_time[slice].push_back(t);
    sent_count[slice]++;
  endtask

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rel_credit[k]) begin
        credit[k]++;
        if (credit[k] > 8) begin
          $display("FAIL slice %0d got more than 8 credits back", k);
          errors++;
        end
      end
    end
    #0.1;
    for (int k = 0; k < 4; k++) begin
      rel_valid[k] = 1'b0;
      if (!hold_start && credit[k] > 0 && pending_data[k].size() > 0) begin
        rel_valid[k] = 1'b1;
        rel_data[k] = pending_data[k].pop_front();
        rel_time[k] = pending_time[k].pop_front();
        credit[k]--;
      end
    end
  end

  // egress monitor: protocol and per-slice order

  logic        was_stalled = 1'b0;
  logic [63:0] stalled_data;

  always @(posedge clk) begin
    if (was_stalled && (!egress_valid || egress_data !== stalled_data)) begin
      $display("FAIL egress changed while not ready at cycle %0d", cycle);
      errors++;
    end
    was_stalled <= egress_valid & ~egress_ready;
    stalled_data <= egress_data;
    if (egress_valid && egress_ready) begin
      received.push_back(egress_data);
    end
  end

  task automatic reset_all();
    #0.1;
    rst_n = 1'b0;
    egress_ready = 1'b0;
    for (int k = 0; k < 4; k++) begin
      credit[k] = 8;
      sent_count[k] = 0;
      pending_data[k].delete();
      pending_time[k].delete();
    end
    received.delete();
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic expect_order(input string what, input logic [63:0] want [$]);
    if (received.size() != want.size()) begin
      $display("FAIL %s: %0d received, %0d expected", what, received.size(), want.size());
      errors++;
    end else begin
      for (int i = 0; i < want.size(); i++) begin
        if (received[i] !== want[i]) begin
          $display("FAIL %s: entry %0d is %h, want %h", what, i, received[i], want[i]);
          errors++;
        end
      end
    end
  endtask

  logic [63:0] want [$];
  int          start_cycle;
  int          latency;
  logic [31:0] t;

  initial begin
    for (int k = 0; k < 4; k++) begin
      credit[k] = 8;
      sent_count[k] = 0;
    end

    // latency: slice output register at count 3, egress_valid at count 8
    for (int k = 0; k < 4; k++) begin
      reset_all();
      egress_ready = 1'b1;
      @(posedge clk);
      queue_entry(k, 32'd1000);
      @(posedge clk);
      start_cycle = cycle;
      while (!egress_valid) @(posedge clk);
      latency = cycle - start_cycle + 3;
      if (latency != 8) begin
        $display("FAIL slice %0d due-to-egress count %0d, want 8", k, latency);
        errors++;
      end
      repeat (2) @(posedge clk);
    end

    // all four slices full at once: the output is a sorted merge
    reset_all();
    hold_start = 1'b1;
    for (int i = 0; i < 8; i++) begin
      queue_entry(0, 32'(100 + 40 * i));
      queue_entry(1, 32'(110 + 40 * i));
      queue_entry(2, 32'(120 + 40 * i));
      queue_entry(3, 32'(130 + 40 * i));
    end
    want.delete();
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        want.push_back(make(k, i, 32'(100 + 10 * k + 40 * i)));
      end
    end
    @(posedge clk);
    #0.1 hold_start = 1'b0;
    repeat (20) @(posedge clk);
    #0.1 egress_ready = 1'b1;
    repeat (60) @(posedge clk);
    expect_order("sorted merge", want);

    // ties between the slices of a pair alternate, starting with the left
    reset_all();
    hold_start = 1'b1;
    for (int i = 0; i < 4; i++) begin
      queue_entry(0, 32'd500);
      queue_entry(1, 32'd500);
    end
    want.delete();
    for (int i = 0; i < 4; i++) begin
      want.push_back(make(0, i, 32'd500));
      want.push_back(make(1, i, 32'd500));
    end
    @(posedge clk);
    #0.1 hold_start = 1'b0;
    repeat (20) @(posedge clk);
    #0.1 egress_ready = 1'b1;
    repeat (40) @(posedge clk);
    expect_order("pair ties", want);

    // ties across the final stage alternate too
    reset_all();
    hold_start = 1'b1;
    for (int i = 0; i < 4; i++) begin
      queue_entry(1, 32'd700);
      queue_entry(3, 32'd700);
    end
    want.delete();
    for (int i = 0; i < 4; i++) begin
      want.push_back(make(1, i, 32'd700));
      want.push_back(make(3, i, 32'd700));
    end
    @(posedge clk);
    #0.1 hold_start = 1'b0;
    repeat (20) @(posedge clk);
    #0.1 egress_ready = 1'b1;
    repeat (40) @(posedge clk);
    expect_order("final ties", want);

    // times compare modulo 2^32
    reset_all();
    hold_start = 1'b1;
    queue_entry(0, 32'h0000_0010);
    queue_entry(1, 32'hFFFF_FFF0);
    queue_entry(2, 32'h0000_0100);
    queue_entry(3, 32'hFFFF_FF00);
    want.delete();
    want.push_back(make(3, 0, 32'hFFFF_FF00));
    want.push_back(make(1, 0, 32'hFFFF_FFF0));
    want.push_back(make(0, 0, 32'h0000_0010));
    want.push_back(make(2, 0, 32'h0000_0100));
    @(posedge clk);
    #0.1 hold_start = 1'b0;
    repeat (20) @(posedge clk);
    #0.1 egress_ready = 1'b1;
    repeat (20) @(posedge clk);
    expect_order("wrapping compare", want);

    // random traffic and random egress_ready: nothing lost, doubled or
    // reordered within a slice
    reset_all();
    for (int k = 0; k < 4; k++) begin
      t = 32'($urandom_range(0, 1000));
      for (int i = 0; i < 150; i++) begin
        t = t + 32'($urandom_range(0, 60));
        queue_entry(k, t);
      end
    end
    for (int c = 0; c < 2000; c++) begin
      @(posedge clk);
      #0.1 egress_ready = ($urandom_range(0, 3) != 0);
    end
    #0.1 egress_ready = 1'b1;
    repeat (100) @(posedge clk);
    if (received.size() != 600) begin
      $display("FAIL random traffic: %0d of 600 received", received.size());
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      last_seq[k] = -1;
    end
    foreach (received[i]) begin
      if (int'(received[i][47:32]) != last_seq[received[i][63:62]] + 1) begin
        $display("FAIL random traffic: slice %0d entry %0d out of order", received[i][63:62], received[i][47:32]);
        errors++;
      end
      last_seq[received[i][63:62]] = int'(received[i][47:32]);
    end

    if (errors == 0) begin
      $display("PASS tb_egress_merge");
    end else begin
      $error("tb_egress_merge: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("tb_egress_merge: time-out");
    $finish;
  end

endmodule
