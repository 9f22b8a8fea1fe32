`timescale 1ns/1ps

module tb_axi_regs;

  localparam realtime HALF = 0.5555ns;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;

  always begin
    #(HALF);
    clk_core = 1'b1;
    clk_axi = ~clk_axi;
    #(HALF);
    clk_core = 1'b0;
  end

  logic axi_rst_n = 1'b0;
  logic incr_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic [31:0] time_incr;
  logic        core_ready;
  logic        cfg_req;
  logic [11:0] cfg_flow;
  logic [23:0] cfg_rate;
  logic        cfg_taken;
  logic        cfg_done;
  logic        rd_req;
  logic [4:0]  rd_index;
  logic        rd_done;
  logic [31:0] rd_data;
  logic        div_toggle;
  logic        div_write;
  logic [11:0] div_wdata;
  logic [1:0]  div_wstrb;
  logic        div_ack_toggle = 1'b0;
  logic [11:0] div_rdata = 12'h212;

  logic             ingress_valid = 1'b0;
  logic [63:0]      ingress_data = '0;
  logic             ingress_ready;
  logic [3:0]       ins_valid;
  logic [3:0][63:0] ins_data;
  logic [3:0]       ins_credit;
  logic [3:0]       init_done = '0;
  logic [3:0]       slice_cfg_valid;
  logic [9:0]       slice_cfg_flow;
  logic [23:0]      slice_cfg_rate;
  logic [3:0]       cfg_credit;
  logic             accepted;

  int errors = 0;

  pcr_axi_regs u_dut (
    .clk            (clk_axi),
    .rst_n          (axi_rst_n),
    .port_rst_n     (axi_rst_n),
    .incr_rst_n     (incr_rst_n),
    .axi_awvalid    (awvalid),
    .axi_awready    (awready),
    .axi_awaddr     (awaddr),
    .axi_wvalid     (wvalid),
    .axi_wready     (wready),
    .axi_wdata      (wdata),
    .axi_wstrb      (wstrb),
    .axi_bvalid     (bvalid),
    .axi_bready     (bready),
    .axi_bresp      (bresp),
    .axi_arvalid    (arvalid),
    .axi_arready    (arready),
    .axi_araddr     (araddr),
    .axi_rvalid     (rvalid),
    .axi_rready     (rready),
    .axi_rdata      (rdata),
    .axi_rresp      (rresp),
    .time_incr      (time_incr),
    .core_ready     (core_ready),
    .cfg_req        (cfg_req),
    .cfg_flow       (cfg_flow),
    .cfg_rate       (cfg_rate),
    .cfg_taken      (cfg_taken),
    .cfg_done       (cfg_done),
    .rd_req         (rd_req),
    .rd_index       (rd_index),
    .rd_done        (rd_done),
    .rd_data        (rd_data),
    .div_toggle     (div_toggle),
    .div_write      (div_write),
    .div_wdata      (div_wdata),
    .div_wstrb      (div_wstrb),
    .div_ack_toggle (div_ack_toggle),
    .div_rdata      (div_rdata),
    .pll_lock       (1'b1)
  );

  pcr_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .port_rst_n      (core_rst_n),
    .ingress_valid   (ingress_valid),
    .ingress_data    (ingress_data),
    .ingress_ready   (ingress_ready),
    .ins_valid       (ins_valid),
    .ins_data        (ins_data),
    .ins_credit      (ins_credit),
    .init_done       (init_done),
    .core_ready      (core_ready),
    .cfg_req         (cfg_req),
    .cfg_flow        (cfg_flow),
    .cfg_rate        (cfg_rate),
    .cfg_taken       (cfg_taken),
    .cfg_done        (cfg_done),
    .slice_cfg_valid (slice_cfg_valid),
    .slice_cfg_flow  (slice_cfg_flow),
    .slice_cfg_rate  (slice_cfg_rate),
    .cfg_credit      (cfg_credit),
    .accepted        (accepted)
  );

  pcr_counters u_counters (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .evt_insert  (4'd0),
    .evt_release (4'd0),
    .evt_migrate (4'd0),
    .evt_clamp   (4'd0),
    .accepted    (accepted),
    .sent        (1'b0),
    .core_ready  (core_ready),
    .rd_req      (rd_req),
    .rd_index    (rd_index),
    .rd_done     (rd_done),
    .rd_data     (rd_data)
  );

  // slice stand-in: credits come back a few cycles after each operation

  logic [3:0][3:0] ins_delay = '0;
  logic [3:0][5:0] cfg_delay = '0;
  int cfg_seen = 0;
  logic [9:0] cfg_seen_flow;
  logic [23:0] cfg_seen_rate;
  int cfg_seen_slice;

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      ins_delay[k] <= {ins_delay[k][2:0], ins_valid[k]};
      cfg_delay[k] <= {cfg_delay[k][4:0], slice_cfg_valid[k]};
      if (slice_cfg_valid[k]) begin
        cfg_seen <= cfg_seen + 1;
        cfg_seen_flow <= slice_cfg_flow;
        cfg_seen_rate <= slice_cfg_rate;
        cfg_seen_slice <= k;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ins_credit[k] = ins_delay[k][3];
      cfg_credit[k] = cfg_delay[k][5];
    end
  end

  // reference-side stand-in for PLL_DIV

  logic [11:0] dividers = 12'h212;

  initial begin
    forever begin
      @(posedge clk_axi);
      if (div_toggle != div_ack_toggle) begin
        repeat (9) @(posedge clk_axi);
        if (div_write) begin
          if (div_wstrb[0]) dividers[7:0] = div_wdata[7:0];
          if (div_wstrb[1]) dividers[11:8] = div_wdata[11:8];
        end
        div_rdata <= dividers;
        div_ack_toggle <= ~div_ack_toggle;
      end
    end
  end

  // master

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got 0x%08h, want 0x%08h", what, got, want);
      errors++;
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    logic aw_done;
    logic w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    #0.1;
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    while (!(aw_done && w_done)) begin
      @(posedge clk_axi);
      if (awvalid && awready) aw_done = 1'b1;
      if (wvalid && wready) w_done = 1'b1;
      #0.1;
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end
    bready = 1'b1;
    do @(posedge clk_axi); while (!bvalid);
    resp = bresp;
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    #0.1;
    arvalid = 1'b1;
    araddr = addr;
    do @(posedge clk_axi); while (!arready);
    #0.1;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge clk_axi); while (!rvalid);
    data = rdata;
    resp = rresp;
    #0.1;
    rready = 1'b0;
  endtask

  logic [31:0] data;
  logic [1:0]  resp;
  int          cfg_before;
  time         start;

  initial begin
    repeat (8) @(posedge clk_axi);
    #0.1;
    axi_rst_n = 1'b1;
    incr_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // identification and reset values
    axi_read(12'h000, data, resp);
    check("ID", data, 32'h5043_5203);
    check("ID resp", 32'(resp), 0);
    axi_read(12'h008, data, resp);
    check("TIME_INCR reset", data, 32'h011C_71C7);
    axi_read(12'h020, data, resp);
    check("PLL_DIV reset", data, 32'h0000_0212);

    // core still initializing
    axi_read(12'h004, data, resp);
    check("STATUS initializing", data, 32'h1);
    axi_write(12'h014, 32'h0000_0005, 4'hF, resp);
    check("RATE_FLOW while initializing", 32'(resp), 2);
    axi_read(12'h140, data, resp);
    check("counter while initializing", 32'(resp), 2);
    axi_read(12'h014, data, resp);
    check("RATE_FLOW read while initializing", 32'(resp), 0);
    check("cfg op while initializing", cfg_seen, 0);

    init_done = 4'hF;
    repeat (4) @(posedge clk_axi);
    axi_read(12'h004, data, resp);
    check("STATUS ready", data, 32'h3);

    // writes with strobes
    axi_write(12'h008, 32'hAABB_CCDD, 4'b0011, resp);
    check("TIME_INCR write resp", 32'(resp), 0);
    axi_read(12'h008, data, resp);
    check("TIME_INCR strobed", data, 32'h011C_CCDD);
    check("TIME_INCR output", time_incr, 32'h011C_CCDD);
    axi_write(12'h010, 32'hFF12_3456, 4'hF, resp);
    axi_read(12'h010, data, resp);
    check("RATE_TIME", data, 32'h0012_3456);

    // rate commit: response only after the slice returned its cfg credit
    axi_write(12'h014, 32'h0000_0C07, 4'hF, resp);
    check("RATE_FLOW resp", 32'(resp), 0);
    check("cfg ops", cfg_seen, 1);
    check("cfg slice", cfg_seen_slice, 3);
    check("cfg flow", 32'(cfg_seen_flow), 32'h007);
    check("cfg rate", 32'(cfg_seen_rate), 32'h12_3456);
    axi_read(12'h014, data, resp);
    check("RATE_FLOW reads zero", data, 0);
    check("RATE_FLOW read resp", 32'(resp), 0);

    // read-only, unmapped and unaligned addresses
    axi_write(12'h000, 32'h1, 4'hF, resp);
    check("write ID", 32'(resp), 2);
    axi_write(12'h030, 32'h1, 4'hF, resp);
    check("write unmapped", 32'(resp), 3);
    axi_read(12'h030, data, resp);
    check("read unmapped resp", 32'(resp), 3);
    check("read unmapped data", data, 0);
    axi_read(12'h148, data, resp);
    check("read past counters", 32'(resp), 3);
    axi_read(12'h009, data, resp);
    check("read unaligned", 32'(resp), 3);

    // PLL_DIV through the reference crossing
    axi_write(12'h020, 32'h0000_0314, 4'b0001, resp);
    check("PLL_DIV write resp", 32'(resp), 0);
    axi_read(12'h020, data, resp);
    check("PLL_DIV strobed", data, 32'h0000_0214);

    // ingress count through the core read port
    @(posedge clk_core);
    for (int i = 0; i < 5; i++) begin
      #0.1;
      ingress_valid = 1'b1;
      ingress_data = {2'(i), 62'(i)};
      do @(posedge clk_core); while (!ingress_ready);
    end
    #0.1;
    ingress_valid = 1'b0;
    repeat (6) @(posedge clk_core);
    axi_read(12'h140, data, resp);
    check("INGRESS_COUNT", data, 5);
    check("INGRESS_COUNT resp", 32'(resp), 0);

    // read and write together: the write goes first
    #0.1;
    awvalid = 1'b1;
    awaddr = 12'h008;
    wvalid = 1'b1;
    wdata = 32'h0100_0000;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 12'h008;
    bready = 1'b1;
    rready = 1'b1;
    fork
      begin
        do @(posedge clk_axi); while (!(awvalid && awready));
        #0.1 awvalid = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (!(wvalid && wready));
        #0.1 wvalid = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (!(arvalid && arready));
        #0.1 arvalid = 1'b0;
      end
      begin
        do @(posedge clk_axi); while (!rvalid);
        data = rdata;
      end
    join
    #0.1;
    bready = 1'b0;
    rready = 1'b0;
    check("read after write", data, 32'h0100_0000);

    // axi reset while a rate write waits: the slice still gets it, and the
    // next write after the reset completes normally
    cfg_before = cfg_seen;
    fork
      axi_write(12'h014, 32'h0000_0001, 4'hF, resp);
      begin
        @(posedge cfg_req);
        @(posedge clk_axi);
        #0.1;
        axi_rst_n = 1'b0;
        repeat (8) @(posedge clk_axi);
        #0.1;
        axi_rst_n = 1'b1;
      end
    join_any
    disable fork;
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    repeat (20) @(posedge clk_axi);
    check("cfg op across axi reset", cfg_seen, cfg_before + 1);
    axi_read(12'h010, data, resp);
    check("RATE_TIME after axi reset", data, 0);
    axi_read(12'h008, data, resp);
    check("TIME_INCR kept over axi reset", data, 32'h0100_0000);
    axi_write(12'h014, 32'h0000_0402, 4'hF, resp);
    check("RATE_FLOW after axi reset", 32'(resp), 0);
    check("cfg op after axi reset", cfg_seen, cfg_before + 2);
    check("cfg slice after axi reset", cfg_seen_slice, 1);

    // core reset while a counter read or rate write waits gives SLVERR
    fork
      axi_write(12'h014, 32'h0000_0003, 4'hF, resp);
      begin
        @(posedge cfg_req);
        #0.1;
        core_rst_n = 1'b0;
        init_done = 4'h0;
      end
    join
    check("RATE_FLOW across core reset", 32'(resp), 2);
    repeat (16) @(posedge clk_core);
    #0.1;
    core_rst_n = 1'b1;
    axi_read(12'h144, data, resp);
    check("counter during init", 32'(resp), 2);
    init_done = 4'hF;
    repeat (4) @(posedge clk_axi);
    axi_read(12'h140, data, resp);
    check("INGRESS_COUNT cleared", data, 0);
    check("INGRESS_COUNT cleared resp", 32'(resp), 0);

    // reference reset alone returns TIME_INCR
    #0.1;
    incr_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge clk_axi);
    #0.1;
    incr_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_read(12'h008, data, resp);
    check("TIME_INCR after reference reset", data, 32'h011C_71C7);

    // a read in the first cycle after an axi reset
    #0.1;
    axi_rst_n = 1'b0;
    arvalid = 1'b1;
    araddr = 12'h000;
    repeat (8) @(posedge clk_axi);
    if (arready) begin
      $display("FAIL arready high in reset");
      errors++;
    end
    #0.1;
    axi_rst_n = 1'b1;
    start = $time;
    rready = 1'b1;
    do @(posedge clk_axi); while (!(arvalid && arready));
    #0.1 arvalid = 1'b0;
    do @(posedge clk_axi); while (!rvalid);
    check("ID after axi reset", rdata, 32'h5043_5203);
    #0.1 rready = 1'b0;

    if (errors == 0) begin
      $display("PASS tb_axi_regs");
    end else begin
      $error("tb_axi_regs: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("tb_axi_regs: time-out");
    $finish;
  end

endmodule
