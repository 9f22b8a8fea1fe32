`timescale 1ns/1ps

module tb_power_up;

  logic ref_clk = 1'b0;
  logic scan_clk = 1'b0;
  always #5ns ref_clk = ~ref_clk;
  always #5ns scan_clk = ~scan_clk;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic ref_rst_n = 1'b1;

  logic        clk_core;
  logic        clk_axi;
  logic        core_rst_sync_n;
  logic        spine_rst_n;
  logic        ingress_rst_n;
  logic        egress_rst_n;
  logic [3:0]  slice_rst;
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
    .ingress_rst_n   (ingress_rst_n),
    .egress_rst_n    (egress_rst_n),
    .slice_rst       (slice_rst),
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

  function automatic bit all_in_reset();
    return core_rst_sync_n === 1'b0 && spine_rst_n === 1'b0 && ingress_rst_n === 1'b0 &&
           egress_rst_n === 1'b0 && slice_rst === 4'b1111 && axi_rst_sync_n === 1'b0 &&
           incr_rst_n === 1'b0;
  endfunction

  // gated clock pulses, measured once the reference reset is released
  logic    watch_clocks = 1'b0;
  realtime core_change = 0.0;
  realtime axi_change = 0.0;
  int      core_edges = 0;
  int      axi_edges = 0;

  always @(clk_core) begin
    if (watch_clocks && core_edges > 0 && $realtime - core_change < 0.45) begin
      fail($sformatf("clk_core pulse of %0.3f ns", $realtime - core_change));
    end
    core_change = $realtime;
    if (watch_clocks && clk_core === 1'b1) begin
      core_edges++;
    end
  end

  always @(clk_axi) begin
    if (watch_clocks && axi_edges > 0 && $realtime - axi_change < 0.9) begin
      fail($sformatf("clk_axi pulse of %0.3f ns", $realtime - axi_change));
    end
    axi_change = $realtime;
    if (watch_clocks && clk_axi === 1'b1) begin
      axi_edges++;
    end
  end

  // every domain reset stays asserted until its own clock has run
  always @(posedge core_rst_sync_n) begin
    if (watch_clocks && core_edges < 2) begin
      fail($sformatf("core reset released after %0d core edges", core_edges));
    end
  end

  always @(posedge axi_rst_sync_n or posedge incr_rst_n) begin
    if (watch_clocks && axi_edges < 2) begin
      fail($sformatf("axi reset released after %0d axi edges", axi_edges));
    end
  end

  task automatic divider_read(output logic [11:0] result);
    @(posedge clk_axi);
    #0.1;
    div_write = 1'b0;
    div_toggle = ~div_toggle;
    while (div_ack_toggle != div_toggle) @(posedge clk_axi);
    result = div_rdata;
  endtask

  logic [11:0] value = '0;

  initial begin
    // all three resets fall together just after time zero, from whatever
    // state the flops and latches powered up in
    #1ps;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #9ps;
    if (!all_in_reset()) begin
      fail("a synchronized reset not asserted 10 ps after the reset ports");
    end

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
        repeat (8) @(posedge ref_clk);
        #0.1;
        ref_rst_n = 1'b1;
      end
    join
    watch_clocks = 1'b1;
    if (!all_in_reset()) begin
      fail("a synchronized reset not held through the reference reset");
    end

    fork
      begin
        wait (spine_rst_n === 1'b1 && axi_rst_sync_n === 1'b1 && incr_rst_n === 1'b1);
      end
      begin
        #5us;
        fail("resets not released 5 us after the reference reset");
      end
    join_any
    disable fork;
    if (pll_lock !== 1'b1) begin
      fail("resets released without lock");
    end

    // the dividers are the reset values, so no request survived from power-up
    divider_read(value);
    if (value !== 12'h212) begin
      fail($sformatf("PLL_DIV after power-up %h", value));
    end
    repeat (200) @(posedge clk_core);

    if (errors == 0) begin
      $display("PASS tb_power_up");
    end else begin
      $error("tb_power_up: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("tb_power_up: time-out");
    $finish;
  end

endmodule
