`timescale 1ns/1ps

module axi_reset_edge_tb;

  localparam realtime REF_HALF = 5ns;
  localparam realtime DRIVE = 100ps;
  localparam realtime WINDOW = 100ps;
  localparam int AXI_RESET_CYCLES = 10;

  localparam logic [11:0] TIME_INCR = 12'h008;
  localparam logic [11:0] PLL_DIV = 12'h020;
  localparam logic [31:0] TIME_INCR_RESET = 32'h011C_71C7;
  localparam logic [31:0] TIME_INCR_NEW = 32'h0140_0000;
  localparam logic [31:0] DIVIDERS = 32'h0000_0212;

  logic ref_clk = 1'b0;
  logic ref_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;

  wire ingress_ready, egress_valid;
  wire [63:0] egress_data;
  wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0] axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  wire [19:0] scan_out;
  wire clk_core_out, clk_axi_out;

  pcr_top dut (
    .ref_clk       (ref_clk),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .ref_rst_n     (ref_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .ingress_valid (1'b0),
    .ingress_ready (ingress_ready),
    .ingress_data  (64'd0),
    .egress_valid  (egress_valid),
    .egress_ready  (1'b1),
    .egress_data   (egress_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .clk_core_out  (clk_core_out),
    .clk_axi_out   (clk_axi_out)
  );

  realtime axi_period;
  int failures = 0;

  always #(REF_HALF) ref_clk = ~ref_clk;

  initial begin
    #20us;
    $fatal(1, "FAIL  the run did not end within 20 us");
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL  %s", message);
  endtask

  task automatic axi_edge();
    @(posedge clk_axi_out);
    #(DRIVE);
  endtask

  // axi master

  task automatic send_write(input logic [11:0] address, input logic [31:0] data);
    axi_edge();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    while (axi_awvalid || axi_wvalid) begin
      automatic logic address_taken = axi_awvalid && axi_awready;
      automatic logic data_taken = axi_wvalid && axi_wready;
      axi_edge();
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
    end
  endtask

  task automatic send_read(input logic [11:0] address);
    axi_edge();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready)
      axi_edge();
    axi_edge();
    axi_arvalid = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data);
    send_write(address, data);
    while (!axi_bvalid)
      axi_edge();
    if (axi_bresp !== 2'd0)
      fail($sformatf("write to %h answered %b", address, axi_bresp));
    axi_edge();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    send_read(address);
    while (!axi_rvalid)
      axi_edge();
    data = axi_rdata;
    if (axi_rresp !== 2'd0)
      fail($sformatf("read of %h answered %b", address, axi_rresp));
    axi_edge();
  endtask

  // reset inside the window of an edge
  // an X on axi_rst_n never reaches the synchronizer's output in RTL, since a flop
  // with an unknown asynchronous clear takes its clocked branch; the output is
  // therefore forced to X from just before the edge to just after it, for a clear
  // that lands at an unknown moment in the edge's window, and the pin then falls
  // and clears the synchronizer before the force is released
  // an if on an unknown condition keeps the old value, where flops whose enable
  // moves inside their setup window can each take either one, so the load enables
  // of TIME_INCR and of the request are judged at the edge too

  task automatic reset_at_next_edge(input string name);
    realtime forced;
    @(negedge clk_axi_out);
    #(axi_period / 2 - WINDOW);
    force dut.u_clocking.axi_rst_q = 1'bx;
    forced = $realtime;
    #(WINDOW / 2);
    if ($isunknown(dut.u_axi_regs.write_time_incr))
      fail($sformatf("%s: TIME_INCR load enable unknown at the edge", name));
    if ($isunknown(dut.u_axi_regs.div_issue))
      fail($sformatf("%s: request load enable unknown at the edge", name));
    @(posedge clk_axi_out);
    if ($realtime - forced > WINDOW + 1ps)
      fail($sformatf("%s: the edge came %0.3f ns after the force", name, ($realtime - forced) / 1ns));
    #(WINDOW);
    axi_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    #(WINDOW);
    release dut.u_clocking.axi_rst_q;
    repeat (AXI_RESET_CYCLES)
      @(posedge clk_axi_out);
    #(DRIVE);
    axi_rst_n = 1'b1;
    while (!axi_awready)
      axi_edge();
  endtask

  // edges of the slave

  task automatic commit_edge();
    do
      axi_edge();
    while (!(dut.u_axi_regs.state.name() == "IDLE" && dut.u_axi_regs.aw_have && dut.u_axi_regs.w_have &&
             dut.u_axi_regs.awaddr_q == TIME_INCR));
  endtask

  task automatic issue_edge();
    do
      axi_edge();
    while (dut.u_axi_regs.div_issue !== 1'b1);
  endtask

  // judgement after each case

  task automatic check_request(input string name, input logic toggle_before, input bit access, input logic write);
    logic toggle;
    logic [14:0] payload;
    logic [14:0] expected;
    toggle = dut.u_axi_regs.div_toggle_q;
    payload = {dut.u_axi_regs.div_write, dut.u_axi_regs.div_wdata, dut.u_axi_regs.div_wstrb};
    // a read carries the held write data along, and only its write bit counts
    expected = write ? {1'b1, DIVIDERS[11:0], 2'b11} : {1'b0, payload[13:0]};
    if ($isunknown(toggle) || $isunknown(payload))
      fail($sformatf("%s: request toggle %b, payload write %b, data %h, strobe %b unknown", name, toggle, payload[14],
                     payload[13:2], payload[1:0]));
    else if (toggle == toggle_before && access)
      $display("%s: request lost", name);
    else if (toggle != toggle_before && !access)
      fail($sformatf("%s: request toggle flipped without a PLL_DIV access", name));
    else if (toggle != toggle_before && payload !== expected)
      fail($sformatf("%s: request issued with payload write %b, data %h, strobe %b", name, payload[14],
                     payload[13:2], payload[1:0]));
    else if (access)
      $display("%s: request issued", name);
  endtask

  task automatic check_time_incr(input string name, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] value;
    read_register(TIME_INCR, value);
    if ($isunknown(value))
      fail($sformatf("%s: TIME_INCR unknown (%h)", name, value));
    else if (value !== old_value && value !== new_value)
      fail($sformatf("%s: TIME_INCR %h is neither %h nor %h", name, value, old_value, new_value));
    else
      $display("%s: TIME_INCR %h", name, value);
  endtask

  initial begin
    logic [31:0] value;
    logic toggle;

    // bring-up
    // the resets fall after time zero, so that every asynchronous clear sees an edge
    #1ps;
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (16) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    repeat (32) @(posedge clk_axi_out);
    @(negedge clk_core_out);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge clk_axi_out);
    axi_period = $realtime;
    @(posedge clk_axi_out);
    axi_period = $realtime - axi_period;
    $display("%0.3f ns  clocks running, clk_axi_out period %0.3f ns", $realtime, axi_period);

    // known payload and old value
    read_register(TIME_INCR, value);
    if (value !== TIME_INCR_RESET)
      fail($sformatf("TIME_INCR %h after the reference reset", value));
    write_expect(PLL_DIV, DIVIDERS);

    // TIME_INCR write, reset at its commit edge
    toggle = dut.u_axi_regs.div_toggle_q;
    fork
      send_write(TIME_INCR, TIME_INCR_NEW);
      commit_edge();
    join
    reset_at_next_edge("time_incr write");
    check_request("time_incr write", toggle, 1'b0, 1'b1);
    check_time_incr("time_incr write", TIME_INCR_RESET, TIME_INCR_NEW);

    // PLL_DIV write, reset at its issue edge
    read_register(TIME_INCR, value);
    toggle = dut.u_axi_regs.div_toggle_q;
    fork
      send_write(PLL_DIV, DIVIDERS);
      issue_edge();
    join
    reset_at_next_edge("pll_div write");
    check_request("pll_div write", toggle, 1'b1, 1'b1);
    check_time_incr("pll_div write", value, value);

    // PLL_DIV read, reset at its issue edge
    toggle = dut.u_axi_regs.div_toggle_q;
    fork
      send_read(PLL_DIV);
      issue_edge();
    join
    reset_at_next_edge("pll_div read");
    check_request("pll_div read", toggle, 1'b1, 1'b0);
    check_time_incr("pll_div read", value, value);

    if (failures == 0)
      $display("PASS  axi reset at the commit and issue edges");
    else
      $error("FAIL  axi reset at the commit and issue edges: %0d failures", failures);
    $finish;
  end

endmodule
