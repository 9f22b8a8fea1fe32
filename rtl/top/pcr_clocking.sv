module pcr_clocking (
  input  logic        ref_clk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        ref_rst_n,
  output logic        clk_core,
  output logic        clk_axi,
  output logic        core_rst_sync_n,
  output logic        spine_rst_n,
  output logic        ingress_rst_n,
  output logic        egress_rst_n,
  output logic [3:0]  slice_rst,
  output logic        axi_rst_sync_n,
  output logic        axi_rst_reg_n,
  output logic        incr_rst_n,
  input  logic        div_toggle,
  input  logic        div_write,
  input  logic [11:0] div_wdata,
  input  logic [1:0]  div_wstrb,
  output logic        div_ack_toggle,
  output logic [11:0] div_rdata,
  output logic        pll_lock
);

  logic       pll_reset;
  logic [7:0] fb_div;
  logic [3:0] out_div;
  logic       pll_clk_core;
  logic       pll_clk_axi;
  logic       pll_locked;

  logic clk_ref;
  logic clk_core_free;
  logic clk_axi_free;
  logic core_run;
  logic axi_run;
  logic core_enable;
  logic axi_enable;
  logic hold;
  logic hold_n;

  logic ref_sync_rst_n;
  logic ref_rst_q;
  logic ref_rst_sync_n;
  logic core_sync_rst_n;
  logic core_rst_q;
  logic axi_sync_rst_n;
  logic axi_rst_q;
  logic axi_rst_reg_q;
  logic incr_rst_q;
  logic ingress_rst_q;
  logic egress_rst_q;
  logic [3:0] spine_count;
  logic       spine_rst_q;

  // pll

  pcr_pll u_pll (
    .ref_clk  (ref_clk),
    .reset    (pll_reset),
    .fb_div   (fb_div),
    .out_div  (out_div),
    .clk_core (pll_clk_core),
    .clk_axi  (pll_clk_axi),
    .lock     (pll_locked)
  );

  // bypass muxes

  pcr_clock_mux u_ref_mux (
    .clk0 (ref_clk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk_ref)
  );

  pcr_clock_mux u_core_mux (
    .clk0 (pll_clk_core),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk_core_free)
  );

  pcr_clock_mux u_axi_mux (
    .clk0 (pll_clk_axi),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk_axi_free)
  );

  // stop gates
  // the mux sits ahead of the gate so that the enable synchronizers run on
  // scan_clk in shift mode and stay on the chains

  pcr_sync u_core_enable_sync (
    .clk   (clk_core_free),
    .rst_n (ref_sync_rst_n),
    .d     (core_run),
    .q     (core_enable)
  );

  pcr_sync u_axi_enable_sync (
    .clk   (clk_axi_free),
    .rst_n (ref_sync_rst_n),
    .d     (axi_run),
    .q     (axi_enable)
  );

  pcr_clock_gate u_core_gate (
    .clk     (clk_core_free),
    .en      (core_enable),
    .test_en (scan_en),
    .gclk    (clk_core)
  );

  pcr_clock_gate u_axi_gate (
    .clk     (clk_axi_free),
    .en      (axi_enable),
    .test_en (scan_en),
    .gclk    (clk_axi)
  );

  // reference reset

  assign ref_sync_rst_n = ref_rst_n | scan_mode;

  pcr_sync u_ref_rst_sync (
    .clk   (clk_ref),
    .rst_n (ref_sync_rst_n),
    .d     (1'b1),
    .q     (ref_rst_q)
  );

  assign ref_rst_sync_n = ref_rst_q | scan_mode;

  // pll sequence and dividers

  pcr_pll_ctrl u_pll_ctrl (
    .clk_ref        (clk_ref),
    .rst_n          (ref_rst_sync_n),
    .sync_rst_n     (ref_sync_rst_n),
    .clk_axi        (clk_axi),
    .axi_sync_rst_n (ref_sync_rst_n),
    .lock           (pll_locked),
    .pll_reset      (pll_reset),
    .fb_div         (fb_div),
    .out_div        (out_div),
    .hold           (hold),
    .core_run       (core_run),
    .axi_run        (axi_run),
    .core_running   (core_enable),
    .axi_running    (axi_enable),
    .div_toggle     (div_toggle),
    .div_write      (div_write),
    .div_wdata      (div_wdata),
    .div_wstrb      (div_wstrb),
    .div_ack_toggle (div_ack_toggle),
    .div_rdata      (div_rdata),
    .lock_axi       (pll_lock)
  );

  // core and axi resets
  // the reset pins are driven from the ports alone, so that a port reset is an
  // edge at every pin from any power-up state. The hold keeps the synchronizers
  // low until lock through their data input.

  assign core_sync_rst_n = (core_rst_n & ref_rst_n) | scan_mode;
  assign axi_sync_rst_n = (axi_rst_n & ref_rst_n) | scan_mode;
  assign hold_n = ~hold;

  pcr_sync u_core_rst_sync (
    .clk   (clk_core),
    .rst_n (core_sync_rst_n),
    .d     (hold_n),
    .q     (core_rst_q)
  );

  pcr_sync u_axi_rst_sync (
    .clk   (clk_axi),
    .rst_n (axi_sync_rst_n),
    .d     (hold_n),
    .q     (axi_rst_q)
  );

  pcr_sync u_incr_rst_sync (
    .clk   (clk_axi),
    .rst_n (ref_sync_rst_n),
    .d     (hold_n),
    .q     (incr_rst_q)
  );

  // port copies of the core reset
  // each port gate reads its own copy of the synchronizer, which can sit next to
  // the pin after placement, so the gate is one cell behind a lightly loaded flop

  pcr_sync u_ingress_rst_sync (
    .clk   (clk_core),
    .rst_n (core_sync_rst_n),
    .d     (hold_n),
    .q     (ingress_rst_q)
  );

  pcr_sync u_egress_rst_sync (
    .clk   (clk_core),
    .rst_n (core_sync_rst_n),
    .d     (hold_n),
    .q     (egress_rst_q)
  );

  assign core_rst_sync_n = core_rst_q | scan_mode;
  assign ingress_rst_n = ingress_rst_q | scan_mode;
  assign egress_rst_n = egress_rst_q | scan_mode;

  // slice resets
  // set asynchronously with the synchronizer, so that every slice samples its
  // reset high from the first core edge after the clock starts

  always_ff @(posedge clk_core or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      slice_rst <= 4'b1111;
    end else begin
      slice_rst <= {4{~core_rst_sync_n}};
    end
  end

  assign axi_rst_sync_n = axi_rst_q | scan_mode;
  assign incr_rst_n = incr_rst_q | scan_mode;

  // registered axi reset
  // The AXI slave's logic reads this copy, so that a reset asserted between two
  // edges cannot reach the load enables of TIME_INCR and the divider request,
  // which the AXI reset keeps. The synchronizer's output gates the handshake
  // outputs alone.

  always_ff @(posedge clk_axi) begin
    axi_rst_reg_q <= axi_rst_q;
  end

  assign axi_rst_reg_n = axi_rst_reg_q | scan_mode;

  // spine reset
  // the spine stays in reset for ten core cycles more, until the slices have
  // seen their registered reset and their outputs are quiet

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      spine_count <= 4'd0;
      spine_rst_q <= 1'b0;
    end else if (!spine_rst_q) begin
      spine_count <= spine_count + 4'd1;
      spine_rst_q <= spine_count == 4'd9;
    end
  end

  assign spine_rst_n = (spine_rst_q & core_rst_sync_n) | scan_mode;

endmodule
