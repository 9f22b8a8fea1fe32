`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime REF_PERIOD = 10.0ns;
  localparam realtime CORE_PERIOD = 1.111ns;
  localparam int RUN_CYCLES = 600;

  logic checking = 1'b0;

`ifdef TOP_LEVEL
  localparam int CONTROLS = 9;
  localparam string NAMES [CONTROLS] = '{"ingress_ready", "egress_valid", "axi_awready", "axi_wready", "axi_bvalid",
                                        "axi_arready", "axi_rvalid", "clk_core_out", "clk_axi_out"};

  logic ref_clk = 1'b0;
  logic ref_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  wire  ingress_ready, egress_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire  clk_core_out, clk_axi_out;
  wire  [63:0] egress_data;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_bresp, axi_rresp;
  wire  [19:0] scan_out;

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
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .clk_core_out  (clk_core_out),
    .clk_axi_out   (clk_axi_out)
  );

  wire [CONTROLS-1:0] controls = {clk_axi_out, clk_core_out, axi_rvalid, axi_arready, axi_bvalid, axi_wready,
                                  axi_awready, egress_valid, ingress_ready};
  wire [133:0] data = {egress_data, axi_rdata, axi_bresp, axi_rresp, scan_out};
  wire ready = ingress_ready;
  localparam string READY = "ingress_ready";

  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;

  // the reference reset also holds the core and axi domains until lock, but each port reset is kept low for
  // its own minimum length of running clock after the clocks start
  task automatic apply_reset();
    // the handshake outputs are low from the moment a reset is asserted, so they are judged from power-up on
    #(REF_PERIOD / 4);
    checking = 1'b1;
    repeat (16) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    $display("%0.3f ns  ref_rst_n released", $realtime);
    fork
      begin
        repeat (32) @(posedge clk_core_out);
        $display("%0.3f ns  clk_core_out running", $realtime);
      end
      begin
        #5us;
        $fatal(1, "clk_core_out has not run 32 cycles 5 us after ref_rst_n rose");
      end
    join_any
    disable fork;
    @(negedge clk_core_out);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("%0.3f ns  core_rst_n and axi_rst_n released", $realtime);
    repeat (RUN_CYCLES) @(posedge clk_core_out);
  endtask
`else
  localparam int CONTROLS = 8;
  localparam string NAMES [CONTROLS] = '{"ins_credit", "cfg_credit", "rel_valid", "evt_insert", "evt_release",
                                        "evt_migrate", "evt_clamp", "init_done"};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [39:0] now = '0;
  wire  ins_credit, cfg_credit, rel_valid, evt_insert, evt_release, evt_migrate, evt_clamp, init_done;
  wire  [63:0] rel_data;
  wire  [31:0] rel_time;
  wire  [3:0]  scan_out;

  pcr_slice dut (
    .clk         (clk),
    .rst         (rst),
    .ins_valid   (1'b0),
    .ins_data    (64'd0),
    .ins_credit  (ins_credit),
    .cfg_valid   (1'b0),
    .cfg_flow    (10'd0),
    .cfg_rate    (24'd0),
    .cfg_credit  (cfg_credit),
    .now         (now),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_time    (rel_time),
    .rel_credit  (1'b0),
    .evt_insert  (evt_insert),
    .evt_release (evt_release),
    .evt_migrate (evt_migrate),
    .evt_clamp   (evt_clamp),
    .init_done   (init_done),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  wire [CONTROLS-1:0] controls = {init_done, evt_clamp, evt_migrate, evt_release, evt_insert, rel_valid, cfg_credit,
                                  ins_credit};
  wire [99:0] data = {rel_data, rel_time, scan_out};
  wire ready = init_done;
  localparam string READY = "init_done";

  always #(CORE_PERIOD / 2) clk = ~clk;

  // the time base advances by one core period (Q32.8 ns) as the top's does
  always @(posedge clk) begin
    if (!rst) begin
      now <= now + 40'd284;
    end
  end

  // the slice documents no output value while rst is high, so the outputs are judged from its release on
  task automatic apply_reset();
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    $display("%0.3f ns  rst released", $realtime);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
  endtask
`endif

  realtime first_unknown [CONTROLS];
  realtime ready_time = -1.0;

  function automatic string pad(string name);
    while (name.len() < 14) begin
      name = {name, " "};
    end
    return name;
  endfunction

  function automatic void judge_controls();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index]) && first_unknown[index] < 0.0) begin
        first_unknown[index] = $realtime;
      end
    end
  endfunction

  always @(controls or posedge checking) begin
    if (checking) begin
      judge_controls();
    end
  end

  always @(ready) begin
    if (ready === 1'b1 && ready_time < 0.0) begin
      ready_time = $realtime;
    end
  end

  initial begin
    int failures;
    int unknown_data;

    foreach (first_unknown[index]) begin
      first_unknown[index] = -1.0;
    end
    apply_reset();
    judge_controls();

    failures = 0;
    $display("output          final  verdict");
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] < 0.0) begin
        $display("%s  %b      pass", pad(NAMES[index]), controls[index]);
      end else begin
        $display("%s  %b      FAIL (unknown at %0.3f ns)", pad(NAMES[index]), controls[index], first_unknown[index]);
        failures++;
      end
    end

    unknown_data = 0;
    foreach (data[bit_index]) begin
      unknown_data += $isunknown(data[bit_index]);
    end
    $display("data outputs unknown at the end: %0d of %0d bits (not judged)", unknown_data, $bits(data));
    if (ready_time < 0.0) begin
      $display("%s never rose (not judged)", READY);
    end else begin
      $display("%s rose at %0.3f ns (not judged)", READY, ready_time);
    end
    $display("control outputs: %0d known, %0d unknown", CONTROLS - failures, failures);
    if (failures > 0) begin
      $error("%0d control outputs were unknown after reset", failures);
    end
    $finish;
  end

endmodule
