`timescale 1ns/1ps

module tb_relock;

  logic ref_clk = 1'b0;
  logic scan_clk = 1'b0;
  always #5ns ref_clk = ~ref_clk;
  always #5ns scan_clk = ~scan_clk;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic ref_rst_n = 1'b0;

  logic        clk_core;
  logic        clk_axi;
  logic        core_rst_sync_n;
  logic        spine_rst_n;
  logic        axi_rst_sync_n;
  logic        axi_rst_reg_n;
  logic        incr_rst_n;
  logic        div_toggle = 1'b0;
  logic        div_write = 1'b0;
  logic [11:0] div_wdata = '0;
  logic [1:0]  div_wstrb = '0;
  logic        div_ack_toggle;
  logic [11:0] div_rdata;
  logic        pll_lock;

  pcr_clocking u_dut (
    .ref_clk         (ref_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .ref_rst_n       (ref_rst_n),
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .core_rst_sync_n (core_rst_sync_n),
    .spine_rst_n     (spine_rst_n),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .axi_rst_reg_n   (axi_rst_reg_n),
    .incr_rst_n      (incr_rst_n),
    .div_toggle      (div_toggle),
    .div_write       (div_write),
    .div_wdata       (div_wdata),
    .div_wstrb       (div_wstrb),
    .div_ack_toggle  (div_ack_toggle),
    .div_rdata       (div_rdata),
    .pll_lock        (pll_lock)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %s at %0t", what, $realtime);
    errors++;
  endtask

  // clock monitor: pulse widths, periods and edge alignment

  realtime core_rise = 0.0;
  realtime core_fall = 0.0;
  realtime core_period = 0.0;
  realtime axi_rise = 0.0;
  realtime axi_period = 0.0;
  realtime min_core_high = 1.0e9;
  realtime min_core_low = 1.0e9;
  realtime min_axi_high = 1.0e9;
  int      core_edges = 0;
  int      axi_edges = 0;
  logic    axi_misaligned = 1'b0;

  realtime core_free_rise = 0.0;
  realtime min_axi_time = 0.0;

  always @(posedge u_dut.clk_core_free) begin
    core_free_rise = $realtime;
  end

  always @(posedge clk_core) begin
    if (core_edges > 0 && $realtime - core_fall < min_core_low) begin
      min_core_low = $realtime - core_fall;
    end
    if (core_edges > 0 && $realtime - core_rise < 5.0) begin
      core_period = $realtime - core_rise;
    end
    core_rise = $realtime;
    core_edges++;
  end

  always @(negedge clk_core) begin
    core_fall = $realtime;
    if (core_edges > 0 && core_fall - core_rise < min_core_high) begin
      min_core_high = core_fall - core_rise;
    end
  end

  always @(posedge clk_axi) begin
    if (axi_edges > 0 && $realtime - axi_rise < 10.0) begin
      axi_period = $realtime - axi_rise;
    end
    axi_rise = $realtime;
    axi_edges++;
    #0.001;
    if (scan_mode == 1'b0 && core_free_rise != axi_rise) begin
      axi_misaligned = 1'b1;
    end
  end

  always @(negedge clk_axi) begin
    if (axi_edges > 0 && $realtime - axi_rise < min_axi_high) begin
      min_axi_high = $realtime - axi_rise;
      min_axi_time = $realtime;
    end
  end

  // the core and axi state is kept over a relock: the synchronized resets
  // must not move while one is running
  logic watch_resets = 1'b0;

  always @(negedge core_rst_sync_n or negedge axi_rst_sync_n or negedge incr_rst_n) begin
    if (watch_resets) begin
      fail("a synchronized reset asserted during the relock");
    end
  end

  // axi-side divider access, as the register file drives it; its toggle
  // follows the reference reset only

  always @(negedge incr_rst_n) begin
    div_toggle = 1'b0;
  end

  task automatic divider_access(input logic write, input logic [11:0] value, input logic [1:0] strobes,
                                output logic [11:0] result);
    @(posedge clk_axi);
    #0.1;
    div_write = write;
    div_wdata = value;
    div_wstrb = strobes;
    div_toggle = ~div_toggle;
    while (div_ack_toggle != div_toggle) @(posedge clk_axi);
    result = div_rdata;
  endtask

  task automatic expect_period(input string what, input realtime want);
    realtime start;
    repeat (20) @(posedge clk_core);
    if (core_period < want - 0.002 || core_period > want + 0.002) begin
      fail($sformatf("%s: core period %0.4f ns, want %0.4f", what, core_period, want));
    end
    if (axi_period < 2.0 * want - 0.004 || axi_period > 2.0 * want + 0.004) begin
      fail($sformatf("%s: axi period %0.4f ns, want %0.4f", what, axi_period, 2.0 * want));
    end
    start = $realtime;
  endtask

  logic [11:0] value;
  int          edges_before;
  realtime     ack_time;
  realtime     stop_time;
  realtime     first_axi;
  realtime     first_core;

  initial begin
    // power-up: every domain reset held until lock and running clocks
    repeat (8) @(posedge ref_clk);
    #1;
    if (core_rst_sync_n !== 1'b0 || axi_rst_sync_n !== 1'b0 || incr_rst_n !== 1'b0) begin
      fail("domain resets not asserted by the reference reset");
    end
    ref_rst_n = 1'b1;
    wait (core_rst_sync_n === 1'b1);
    if (!pll_lock && axi_edges < 2) begin
      fail("core released before the clocks ran");
    end
    if (axi_edges == 0 || core_edges < 2) begin
      fail("core reset released without core and axi edges");
    end
    wait (spine_rst_n === 1'b1);
    expect_period("reset dividers", 1.111);
    if (axi_misaligned) begin
      fail("clk_axi rising edge not on a clk_core rising edge");
    end

    divider_access(1'b0, 12'h000, 2'b00, value);
    if (value !== 12'h212) begin
      fail($sformatf("PLL_DIV after reset %h", value));
    end

    // relock to fb_div 20: the clocks run for 16 reference cycles after the
    // acknowledge, stop cleanly, and come back at 1.0 ns
    watch_resets = 1'b1;
    divider_access(1'b1, 12'h314, 2'b01, value);
    ack_time = $realtime;
    if (value !== 12'h214) begin
      fail($sformatf("PLL_DIV write acknowledge %h", value));
    end
    edges_before = core_edges;
    fork
      begin
        wait (u_dut.pll_reset === 1'b1);
        stop_time = $realtime;
      end
      begin
        #2us;
      end
    join_any
    disable fork;
    if (stop_time - ack_time < 140.0) begin
      fail($sformatf("clocks stopped %0.1f ns after the acknowledge", stop_time - ack_time));
    end
    if ($realtime - core_rise < 1.0 || $realtime - axi_rise < 1.0) begin
      fail("a gated clock still ran when the pll reset rose");
    end
    repeat (100) @(posedge ref_clk);
    expect_period("fb_div 20", 1.0);
    watch_resets = 1'b0;
    divider_access(1'b0, 12'h000, 2'b00, value);
    if (value !== 12'h214) begin
      fail($sformatf("PLL_DIV after relock %h", value));
    end

    // core reset while the clocks are stopped for a relock
    divider_access(1'b1, 12'h212, 2'b11, value);
    wait (u_dut.pll_reset === 1'b1);
    #1;
    core_rst_n = 1'b0;
    #1;
    if (core_rst_sync_n !== 1'b0) begin
      fail("core reset not asserted while the clocks were stopped");
    end
    wait (u_dut.core_enable === 1'b1);
    repeat (16) @(posedge clk_core);
    #0.1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #0.1;
    if (core_rst_sync_n !== 1'b1) begin
      fail("core reset not released two edges after core_rst_n");
    end
    expect_period("back to fb_div 18", 1.111);

    // no short pulse on either gated clock through the relocks
    if (min_core_high < 0.45 || min_core_low < 0.45 || min_axi_high < 0.9) begin
      fail($sformatf("short pulse on a gated clock: core high %0.3f low %0.3f, axi high %0.3f at %0t",
                     min_core_high, min_core_low, min_axi_high, min_axi_time));
    end

    // reference reset returns the dividers
    divider_access(1'b1, 12'h314, 2'b01, value);
    repeat (100) @(posedge ref_clk);
    #1;
    ref_rst_n = 1'b0;
    repeat (8) @(posedge ref_clk);
    #1;
    ref_rst_n = 1'b1;
    wait (spine_rst_n === 1'b1);
    expect_period("after reference reset", 1.111);
    divider_access(1'b0, 12'h000, 2'b00, value);
    if (value !== 12'h212) begin
      fail($sformatf("PLL_DIV after reference reset %h", value));
    end


    // shift mode: scan_clk at all muxes, resets held inactive
    #1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge scan_clk);
    #1;
    if (core_rst_sync_n !== 1'b1 || axi_rst_sync_n !== 1'b1 || spine_rst_n !== 1'b1 || incr_rst_n !== 1'b1) begin
      fail("a reset asserted in shift mode");
    end
    edges_before = core_edges;
    repeat (4) @(posedge scan_clk);
    #1;
    if (core_edges - edges_before != 4) begin
      fail("clk_core does not follow scan_clk in shift mode");
    end

    if (errors == 0) begin
      $display("PASS tb_relock");
    end else begin
      $error("tb_relock: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #50us;
    $error("tb_relock: time-out");
    $finish;
  end

endmodule
